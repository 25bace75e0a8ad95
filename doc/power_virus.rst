Kingaroy-RBE power virus
========================

The power virus is the run ``+test=power_virus`` of the top-level testbench. It drives every port of ``rbe_top`` at its full rate while all eight ports rebind, and it is the workload that sign-off's power check simulates on the final netlist of each level. What it must reach is set in the Kingaroy-RBE specification, section Power-virus workload.

Mapping
-------

After a power-on reset and the table clear, every port is loaded with the same three decoder entries and enabled. ``HOST_BASE`` stays zero.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 16 50

   * - host
     - window
     - slice
     - DPA offset
     - use
   * - 5
     - 5
     - 21 (0x15)
     - 0x15555
     - MemRdData requests and half of the snoops
   * - A
     - A
     - 10 (0x0A)
     - 0x0AAAA
     - MemWr requests and the other half of the snoops
   * - 3
     - 3
     - 3
     - 0x0AAAA
     - no traffic, moved to host C, window C and DPA offset 0x15555 on every port

A snoop's host line address has zero in bits 45 to 26, while every request has 0x55555 or 0xAAAAA there. No request therefore matches a live BI entry, and every request reads the decoder tables.

Stimulus
--------

Each port sees this in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - channel
     - stimulus
   * - ``host_req_``
     - one request, alternately a MemRdData from host 5 to line ``{0x55555, 5, 0x155555}`` and a MemWr from host A to line ``{0xAAAAA, A, 0x2AAAAA}``. Address bits 3 to 0 count every second request. The tag is the port's request count, inverted on MemWr. Meta field, meta value and traffic class alternate between 01 and 10.
   * - ``dev_rsp_``
     - one response, 14 cycles after each request leaves on ``dev_req_``: a DRS for a MemRdData and an NDR for a MemWr, with the other fields random
   * - ``dev_bisnp_``
     - one snoop offered, to slice 21 or 10 at random, with a random line, opcode and a fresh device tag. It is taken while the tracker has a free entry.
   * - ``host_birsp_``
     - the owner's answer to each BISnp, 25 cycles after it arrives, up to the hold described below. In every cycle without a due answer, a BIRsp with a stale epoch, alternately with ``bi_tag`` 0x555 and 0xAAA, opcode 5 and A, and low address 01 and 10.
   * - ``dev_req_``, ``host_rsp_``, ``host_bisnp_``, ``dev_birsp_``
     - ready

The stale BIRsps fail the epoch check and are dropped and counted in BIRSP_DROPS. The port still reads the payload memory for each of them.

Both request kinds are tracked, so every SRAM of every partition is accessed in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - memory
     - access
   * - two ``fakeram_256x64`` (decoder tables)
     - both read for each request
   * - three ``fakeregfile_128x64`` (tag trackers)
     - all three read for each response, and the request's tracker written for each request (MemRdData in the Req pool, MemWr in the RwD pool)
   * - ``fakeregfile_32x46`` (BI payload)
     - read for each host BIRsp, and written for each snoop taken

Sequence
--------

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - action
   * - 1
     - both resets for 100 cycles, the table clear, the loads, PORT_CTRL.enable, and one move a port written to MOVE_A and MOVE_B
   * - 2
     - full traffic for 200 cycles, with each snoop answered and retired
   * - 3
     - the hosts hold their answer to every BISnp that reaches them from here to the end of the window. Each tracker fills, and BI_LIVE of every port must read 0xFFFFFFFF.
   * - 4
     - the window opens when the batch start is written to BATCH_CTRL. BI_LIVE of port 0 is read during the batch and must read 0xFFFFFFFF.
   * - 5
     - the window closes 400 cycles after BATCH_CTRL reads done. BI_LIVE of every port must again read 0xFFFFFFFF.
   * - 6
     - the hosts release their answers, the traffic stops, and the testbench drains every port and checks that nothing is left open

A tracker that turns a snoop over every cycle holds only 30 of its 32 entries, because a retired entry is taken again two edges later at the earliest. The hosts therefore hold their answers, so no entry retires in the window. A full tracker holds ``dev_bisnp_ready`` low, so in the window no snoop is taken and ``dev_birsp_`` is idle. The stale BIRsps keep the payload memory busy instead.

The testbench counts a port's live entries from its ports. An entry counts from the transfer of its BISnp on ``host_bisnp_`` until a BIRsp that retires it is accepted on ``host_birsp_``. Both events follow the tracker's own by a few cycles, so the count is never above the number of live entries, and a count of 32 means a full tracker. It is sampled at every ``core_clk`` edge of the window.

Printed lines
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``BI trackers full``
     - cycles from the start of the hold until every port counts 32 live entries
   * - ``power virus window``
     - length of the window in ``core_clk`` cycles
   * - ``FIGURE virus_window_start_ns``, ``FIGURE virus_window_end_ns``
     - simulation time of the window's first and last edge
   * - ``FIGURE requests_per_port_cycle``
     - requests accepted on ``host_req_``, per port and cycle of the window
   * - ``FIGURE responses_per_port_cycle``
     - beats delivered on ``host_rsp_``, per port and cycle of the window
   * - ``FIGURE request_latency_cycles``
     - longest latency from ``host_req_`` to ``dev_req_`` of a MemRdData or MemWr, from the start of traffic to the end of the window
   * - ``FIGURE birsps_per_port_cycle``
     - BIRsps accepted on ``host_birsp_``, retiring or dropped, per port and cycle of the window
   * - ``FIGURE bi_live_min_portN``, ``FIGURE bi_live_mean_portN``
     - least and mean live count of port N over the window
   * - ``port 0 BI_LIVE``
     - BI_LIVE of port 0, read during the batch
   * - ``SRAM macros``
     - macro cycles in the window with an enable high and with none, summed over the 48 macros by their simulation models

The run fails when the trackers are not full 1,000 cycles after the hold starts, when a BI_LIVE read is not 0xFFFFFFFF, when any port counts fewer than 32 live entries at any edge of the window, when any macro is idle in a cycle of the window, or when either rate is below 0.99. Every header, mark and register value is also checked against the reference model, as in every run.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``signoff run signoff/rbe_top.toml --only design,bench``
     - all eleven runs on the RTL. The virus's log is ``bench/run.test=power_virus.log`` in the run's folder.
   * - ``make activity``
     - sign-off's power check of the top (``--only power``), which simulates the virus on the final netlist, then a copy of its ``activity/activity.tcl`` and of that run's log into ``build/handoff/activity``
   * - ``make activity-copy ACTIVITY_RUN=build/signoff/rbe_top``
     - the same copy from a run made earlier

``make activity`` fails when the power check fails. Both targets fail when the activity file is missing or empty, or when the netlist run did not print BENCH PASS. ``activity.tcl`` holds, for every pin, the toggle rate and the share of time spent high, with the Tcl that sets them in OpenSTA. The sign-off configurations name no window for power, so the activity is averaged over the whole run, of which the window is about a twentieth. The two window figures give its edges in the form that ``power.from_ns`` and ``power.to_ns`` accept.

Results
-------

The first column is the virus as it was before the hold, in the bench check of the top's first full sign-off run, where the hosts answered every snoop. The second is the virus described here, in ``signoff run signoff/rbe_top.toml --only design,bench``, which passed all eleven runs (15 of 15 items) in 19.6 s of wall time.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - every snoop answered
     - answers held
   * - window (``core_clk`` cycles)
     - 1,452
     - 1,454
   * - requests per port and cycle
     - 1.0000
     - 1.0000
   * - responses per port and cycle
     - 1.0000
     - 1.0000
   * - request latency (cycles)
     - 6
     - 6
   * - host BIRsps per port and cycle
     - 1.0000, all retiring
     - 1.0000, all dropped
   * - least live count, each port
     - not printed
     - 32
   * - mean live count, each port
     - not printed
     - 32.000
   * - BI_LIVE of port 0 during the batch
     - 0xF9FFFFFF (30 entries)
     - 0xFFFFFFFF (32 entries)
   * - idle macro cycles in the window
     - 0 of 69,696
     - 0 of 69,792
   * - window in the run (ns)
     - not printed
     - 22,005.010 to 23,328.315 of 25,395.8

Each check was seen to fail on a copy of the testbench built outside the project. Without the hold, the trackers never filled and BI_LIVE read 30 entries on every port. Without the stale BIRsps, 11,632 macro cycles of the window were idle. With one stale BIRsp replaced by a retiring one, the least live count fell to 31 on every port. In all of these copies, a probe of each tracker's live vector never held fewer entries than the testbench counted.

``make activity`` ran sign-off's power check of the top with this version. The virus passed on the final netlist, and the top drew 154.3 mW over the whole run of 25,395.8 ns (153.0 mW in the first full sign-off run). Each partition counted there with the 16.34 mW of its own earlier run, because the partition's power check was not run again. The gate-level runs of both levels and the IR checks have not been run with this version.
