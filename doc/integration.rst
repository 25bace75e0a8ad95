Kingaroy-RBE integration
========================

Kingaroy-RBE (``rbe_top``) sits between the host-side ports and the device-side ports of the switch fabric and carries CXL.mem headers only. Data takes the fabric's own data path, which must follow the header order and marks described here. The block is a rectangle of 185.76 um by 943.92 um. It holds eight placements of the hardened partition ``rbe_port`` (151.2 um by 105.84 um) in one column, ``u_port0`` at the south, with the lower-left corner of ``u_port<k>`` at (21.6, 10.8 + 116.64 k) um. Its outline, layers and power grid are given in the Kingaroy-RBE specification, section Floorplan, and its ports, formats and registers in the Kingaroy-RBE interface document.

Runs are named by the titles of their records. Where a figure names no run, it comes from the partition's first full sign-off ("First full sign-off of the partition"), the top's first full sign-off ("First full sign-off of the top") or the first hand-off build ("Hand-off views, first build"). The top's timing, flat timing and hand-off reads come from "Top sign-off with the port budgets counted from the mean as a number". The hand-off views are written from the same two routed databases that sign-off judged. Both levels are signed off on these layouts (SIGNOFF PASS). The block is not released, because a rebuild from a clean checkout has not yet repeated them.

Pins
----

Signal pins are 0.24 um long, inside the die. Pins on the west and east edges are on M4 and those on the south and north edges on M5, on the routing tracks of those layers. Each host and device pin of the top stands at the height of the partition pin that its port register faces.

.. list-table:: ``rbe_top`` pins (hand-off LEF)
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - layer
     - pins
     - contents
   * - west
     - M4
     - 1,745
     - every ``host_`` channel of the eight ports (1,744 pins), and ``core_clk`` at mid-height (y = 471.95 um)
   * - east
     - M4
     - 1,752
     - every ``dev_`` channel of the eight ports, with ``dev_flush_req`` and ``dev_flush_ack``
   * - south
     - M5
     - 321
     - ``ring_clk`` (x = 1.07 um), ``ring_rst_n``, ``core_rst_n``, ``ring_in_``, ``ring_out_``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (108 each), in that order from the west
   * - north
     - none
     - 0
     -

.. list-table:: ``rbe_port`` pins (the abstract the top was built on)
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - layer
     - pins
     - contents
   * - west
     - M4
     - 302
     - ``host_`` channels, ``coord_``, ``core_clk`` (y = 52.91 um), ``core_rst_n``, ``ring_rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
   * - east
     - M4
     - 219
     - ``dev_`` channels and the flush handshake
   * - south
     - M5
     - 53
     - ``ring_clk`` (x = 65.58 um), ``ring_rst_n``, ``core_rst_ring_n``, ``ring_in_``
   * - north
     - M5
     - 50
     - ``ring_out_``, each bit above its ``ring_in_`` bit, so the ring crosses each channel in straight wires

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - pin
     - source
   * - ``core_clk``
     - west edge, at mid-height, in the channel between ``u_port3`` and ``u_port4``
     - the core clock that also times the fabric's host-side and device-side port logic, to which the port budgets are synchronous, 909 ps in functional operation
   * - ``ring_clk``
     - south edge, at the south-west corner
     - the chip's register-ring clock, 10 ns, asynchronous to ``core_clk``

In scan shift, the tester drives both clocks at 100 MHz in phase. The port budgets below count from the mean clock arrival at the block's port registers, which the hand-off SDC gives as a number at each corner. The specification requires every port register to be clocked within 45 ps of that mean.

The top's clock trees are designed from the floorplan, as described in the Kingaroy-RBE specification, section Top clock trees. ``core_clk`` runs from the pin through a binary trunk of equal branches in the west strip, whose branch points lie at channel heights, to eight taps at the centres of the partition rows. Each tap feeds its partition's ``core_clk`` pin through one buffer, its row's west delay line, and a feed along the channel below to the row's east delay line. A delay line clocks the top's registers of the row together with the partition's port registers, which are clocked the partition's insertion after its pin, so the top's insertion is set by the partition's. After detailed routing the layout is extracted once more, the early partitions' pins get line-stage delay buffers, and the clock gates and leaf drivers whose registers stand more than 15 ps from their partition's move along their lines before the layout is routed again. ``ring_clk`` runs up the west strip to a tree of the same kind, whose eight taps feed the partitions' ``ring_clk`` pins along the channels below them, so that neighbours on the ring are clocked together.

The measured figures are those of the third closure build's routed layouts; they were not measured again on the fourth closure build, whose routed rounds aligned the top's groups by clock-buffer flavour and split two long ``ring_clk`` leaves (its ``core_clk`` port registers -8.5 to +10.3 ps and its ``ring_clk`` port registers -8.0 to +29.9 ps of their means at SS on the flow's extraction; port skew and clock slew pass at sign-off).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - SS
     - TT
     - FF
   * - partition ``core_clk`` tree path in its Liberty, least to greatest (ps)
     - 203.0 to 312.1
     - 155.1 to 234.7
     - 127.4 to 190.3
   * - partition ``ring_clk`` tree path in its Liberty (ps)
     - 129.0 to 141.9
     - 95.9 to 105.5
     - 77.3 to 86.0
   * - partition mean ``core_clk`` arrival at its port registers, after its pin (ps)
     - 264.8
     - 199.8
     - 162.3
   * - partition port skew, greatest distance of a port register from the mean (ps)
     - 35.1
     - 24.5
     - 18.3
   * - top mean ``core_clk`` arrival at its registers (ps)
     - 705.6
     - 535.7
     - 437.5
   * - top mean ``ring_clk`` arrival at its registers (ps)
     - 939.7
     - 723.2
     - 597.6
   * - top port skew (ps)
     - 51.7
     - 35.7
     - 26.9

The Liberty figures and the partition's means come from the partition's views, which the top was built on, and the rest from the two sign-off runs. Sign-off's arrivals include the SDC's driving cell on the clock port, which the Liberty views leave out.

Port budgets
------------

Each budget is the external delay of the chip side, counted from the mean clock arrival at the port registers, and the minimum external delay is 0 ps on every port in both modes. The time left inside the block is derived in the Kingaroy-RBE specification, section Timing budgets. In both modes every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

The hand-off SDC adds the mean to each input delay and subtracts it from each output delay. The means of the release layout, from the hand-off SDC files built at ffe294f (``runs/release_rebuild.rst``), are:

.. list-table:: mean clock arrival at the top's port registers (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 693.8
     - 529.1
     - 433.8
   * - ``ring_clk``
     - 905.5
     - 701.3
     - 583.8

The block's own constraints for implementation (``constraints/rbe_top.sdc``) refer each budget to the port register nearest the mean instead, because the flow's sessions hold two corners. That form is stricter by the derates of the reference register's clock path (Kingaroy-RBE specification, section Timing budgets).

.. list-table:: ``rbe_top``
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - func, input and output (ps)
     - shift, input and output (ps)
   * - ``host_``
     - ``core_clk``
     - 590 and 590
     - 4,000 and 4,000
   * - ``dev_``
     - ``core_clk``
     - 360 and 410
     - 4,000 and 4,000
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 4,000 and 4,000
     - 4,000 and 4,000
   * - ``scan_out``, chains 12k + 1 to 12k + 11
     - ``core_clk``
     - output 100
     - 4,000
   * - ``scan_in``, ``scan_out``, chains 12k
     - ``ring_clk``
     - ``scan_in`` held at 0, output 100
     - 4,000
   * - other ``scan_in``, ``scan_en``
     - ``core_clk``
     - held at 0
     - 4,000
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - at most 909 to the synchronizers, no hold
     - the same

The clock periods are 909 ps for ``core_clk`` in func, and 10 ns for both clocks in shift and for ``ring_clk`` in func. Clock uncertainty is 27 ps for setup and 8 ps for hold, and the derates are 5% on cells and nets and 10% on the SRAM macros. In func, paths between ``core_clk`` and ``ring_clk`` are bounded to 909 ps without clock latency and have no hold check. In shift they keep their setup check at the shift period and have no hold check, because each capture pulses one clock only.

The partition's own budgets, which the top meets at its pins, are 320 ps on the ``host_`` and ``dev_`` channels, 455 ps on ``coord_``, ``core_rst_n`` and ``ring_rst_core_n``, 4 ns on the ring and its resets and 100 ps on ``scan_out`` in func, and 4.5 ns on every pin in shift.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block. Each must be held long enough to pass its synchronizers and the reset pipeline to the partitions. The minimum width and the edge on which each domain leaves reset are given in the Kingaroy-RBE interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - use
   * - both together
     - power on, and after scan test. The epoch starts at zero. Then follow the sequence after a core reset.
   * - ``core_rst_n`` alone
     - recovers the traffic logic while the devices and hosts keep running. Every core port closes, and software must rebuild the mapping.
   * - ``ring_rst_n`` alone
     - recovers the register ring. Traffic and every core register other than BATCH_CTRL.aborted are unaffected, but a frame on the ring at that time is lost and must be sent again.

A write frame lost to a ring reset may or may not have reached its register. Rewriting a table load, a move or a counter clear is harmless, but a batch start is not. BATCH_CTRL cannot tell a lost start from one that ran and finished, because done stays set after an earlier batch. Every batch flips GENERATION, so software reads GENERATION before each start. After a ring reset it takes busy set or a changed GENERATION as a start that landed, and neither as a lost one.

After a core reset, software brings each device port back in this order:

#. Poll PORT_STATUS until clear done is set. The decoder clear takes 256 cycles.
#. Poll PORT_STATUS until flush done is set. This needs the data path's ``dev_flush_ack``.
#. Read BATCH_CTRL, and if aborted is set, clear it and note that the batch in progress did not take effect.
#. Reload every window of the device with LOAD_A and LOAD_B.
#. Write HOST_BASE.
#. Cancel or reissue every back-invalidate snoop that the device had outstanding before the reset. Their BIRsps are dropped by the block and counted in BIRSP_DROPS.
#. Set PORT_CTRL.enable, and check that PORT_STATUS reports the port open.

Until the last step the port accepts nothing on any channel.

Data path
---------

The data path pairs data beats with headers in header order on each port and direction. Its duties are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - duty
   * - RwD header on ``dev_req_``
     - send that RwD's data to the device, in header order
   * - ``dev_req_drop`` high
     - discard the data of one RwD, which was completed locally and does not go to the device
   * - ``host_rsp_`` DRS header
     - deliver the next device data beat to the host
   * - ``host_rsp_local`` high on a DRS
     - supply one poisoned data beat to the host and take no device data
   * - ``host_rsp_drop`` high
     - discard one device data beat, whose DRS was dropped
   * - ``dev_flush_req`` high
     - discard every beat held for the port, then raise ``dev_flush_ack``

Local completions and device responses share ``host_rsp_`` and their order is free, so the data path must follow the marks beat by beat and not assume any order between them.

Register ring
-------------

The ring carries one 49-bit frame (``ring_frame_t``) at a time on ``ring_in_`` and returns it on ``ring_out_``, both on ``ring_clk``. A frame is addressed by hop count. Software sets ``node`` to the number of the target, and every node passes the frame on with ``node`` one less. The node that receives it with ``node`` zero and status PENDING serves it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - node
     - target
   * - 0
     - the top (batch, move, load and generation registers)
   * - 1 to 8
     - ``u_port0`` to ``u_port7`` (port control, status and counters of device ports 0 to 7)

Software sends a frame with status PENDING and waits until it returns before sending the next. It then reads the status.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - status
     - meaning
   * - DONE
     - the access took place, and a read returns its data in ``data``
   * - ERROR
     - unknown address, a refused load or batch start, or a core register while the core domain is in reset
   * - BUSY
     - the frame reached its node while that node held another frame, so more than one frame was on the ring
   * - PENDING
     - no node served the frame, because ``node`` named no node

Rebinding
---------

A batch moves at most one slice on each device. Software runs it as follows:

#. Read BATCH_CTRL and check that busy is clear.
#. For each device with a move, write MOVE_B(d) with the new DPA offset and MOVE_A(d) with valid set, the slice, the old host and window, and the new host and window. Write MOVE_A(d) with valid clear for every other device.
#. Write BATCH_CTRL with bit 0 set. A start is refused with ERROR while a batch is busy.
#. Poll BATCH_CTRL until busy clears. Done means the flip and the resync are complete and GENERATION shows the new value. Aborted means a core reset ended the batch, which must be run again after the sequence above.

From the fence until the flip, requests to a moving slice are completed locally with an error, except those of the old owner to a line that a live snoop has asked for. Host software should therefore stop the old host's use of the window before it starts the batch. The new host's window is valid from the flip on.

Scan
----

The block has 108 scan chains, twelve in the top and twelve in each partition, on ``scan_in`` and ``scan_out``. Chain 12 + 12p + j of the top runs through chain j of ``u_port<p>``. Every flop except the synchronizers is a mux-D scan flop on its own functional clock. The first chain of each twelve (bits 0 and 12 + 12p) holds the ``ring_clk`` flops and the other eleven the ``core_clk`` flops, so each chain shifts on one clock.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - top
     - each partition
   * - ``ring_clk`` chain
     - 201 flops
     - 145 flops
   * - each ``core_clk`` chain
     - 728 or 729 flops
     - 622 or 623 flops

No chain holds more than 800 flops. The scan flop has only an inverted output, so a chain inverts at every stage. The chains are stitched by location after placement and threaded again, each keeping its flops, after the clock tree, so their order changes with every layout and the stitching report written at placement no longer gives it. The tester takes the order from the hand-off netlist of each level, tracing each chain from ``scan_out`` back through ``SI`` as the scan shift simulation does.

The tester drives both clocks at 100 MHz in phase during shift, holds ``test_mode`` high for the whole test and raises ``scan_en`` to shift. Each capture pulses one clock only, because hold between ``ring_clk`` and ``core_clk`` is not closed (the clocks are asynchronous in functional operation). ``test_mode`` releases the internal resets and holds every SRAM disabled, so the SRAM contents are neither tested nor disturbed. After scan test both resets must be asserted together before functional use. In functional operation ``scan_en`` and ``test_mode`` must be tied low.

Power
-----

The block has one supply, VDD, and one ground, VSS. The top's supply pins are its M9 straps, 2 um wide at a 10 um pitch for each net, each VDD strap 1 um from a VSS strap, running the full height of the block. M8 carries power only, in straps of the same size. The top's M7 straps (0.544 um at a 5.4 um pitch) run over the partitions, whose supply pins are their own M6 straps, and the two grids meet in vias at every crossing. Every row stretch of the channels whose rails would run more than 10.8 um between straps is kept free of cells.

Bumps stand on a 50 um pitch, VDD and VSS in a checkerboard, with 16 um pads, so each rail's bumps stand 100 um apart along a row. Across the top's 185.76 um width that is four bump columns (76 bumps). Each column is centred on a pair of M9 straps, and each bump feeds the M9 strap of its own net at points under its pad (``signoff/rbe_top.sources.toml``, written by ``scripts/power_sources.tcl``).

The limit is a static drop of 3% per rail at 1.25 times the power of the power-virus run (the testbench run ``+test=power_virus``), shared between the levels as the Kingaroy-RBE specification, section Power and IR drop, sets out. Sign-off analyses the drop at the typical corner's 0.7 V, so every percentage below is of 0.7 V. The figures are those of the third closure build's full sign-off runs, which fed the top at 86 VDD and 85 VSS bumps.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - level
     - share at virus power
     - measured VDD
     - measured VSS
   * - ``rbe_port``, from the top's M7 straps to its cells
     - 0.4%
     - 0.316% (2.21 mV, at a delay buffer of its tree in the north-east corner)
     - 0.243% (1.70 mV, at the same buffer)
   * - ``rbe_top``, from the bumps to the partition pins and its own cells
     - 2.0%
     - 0.711% (4.98 mV, at a cell of the east strip)
     - 0.820% (5.74 mV, at ``u_port5``)

The power under the virus is 17.65 mW a partition and 162.5 mW for the block with its eight partitions.

``make ir-budget`` (``scripts/ir_budget.py``) adds the partition's worst drop on each rail to the top's drop over each placement, scales the sum by 1.25 and compares it with 3%.

.. list-table:: IR budget at 1.25 times virus power, partition worst 2.209 mV on VDD and 1.701 mV on VSS
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - placement
     - VDD top (mV)
     - VDD sum (%)
     - VSS top (mV)
     - VSS sum (%)
   * - ``u_port0``
     - 4.704
     - 1.234
     - 5.623
     - 1.308
   * - ``u_port1``
     - 4.691
     - 1.232
     - 5.707
     - 1.323
   * - ``u_port2``
     - 4.763
     - 1.245
     - 5.694
     - 1.321
   * - ``u_port3``
     - 4.823
     - 1.256
     - 5.622
     - 1.308
   * - ``u_port4``
     - 4.856
     - 1.262
     - 5.675
     - 1.317
   * - ``u_port5``
     - 4.856
     - 1.262
     - 5.743
     - 1.329
   * - ``u_port6``
     - 4.749
     - 1.242
     - 5.702
     - 1.322
   * - ``u_port7``
     - 4.659
     - 1.226
     - 5.609
     - 1.305

Every sum passes, the worst 1.329% on VSS at ``u_port5``.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/rbe_port`` and ``build/handoff/rbe_top`` from the routed databases that the GDS targets leave, and then reads the top's views with the tools that use them. The views are built, never kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - ``rbe_top`` with the GDS of its eight partitions merged, and ``rbe_port``, each with the kit's cell layouts. The SRAM macros have no layout in the kit, so their cells are empty.
   * - LEF
     - the abstract of ``rbe_top``, and the abstract of ``rbe_port`` that the top was placed against, copied from the partition's build
   * - Liberty
     - timing models of both levels at SS, TT and FF. Each is written in an OpenROAD session with that corner alone, in the flow's own mode (func with the scan ports free and timed for hold only), from the routed database with its extracted parasitics and without the clock port's driving cell. The top's models read the partition's model of the same corner. The partition's are the ones the top was timed against, and each of their data inputs carries a ``max_transition`` of 150 ps, which ``write_timing_model`` leaves out and ``flow/abstract.tcl`` adds: the partition was closed with a ``BUFx2`` edge at its inputs, and a slower edge at a pin slows its first input cell (693 ps of slew made one take 324 ps in flat timing of the third closure build). The clock pins keep the sign-off's clock slew limit.
   * - netlist
     - scan-inserted Verilog of both levels, without fill, decap and tap cells
   * - SPEF
     - parasitics of both levels. The kit has one set of extraction rules, so one SPEF a level serves every corner.
   * - SDC
     - constraints of both levels for func and shift, one file for each mode and corner (``LEVEL_MODE_CORNER.sdc``), written by OpenSTA from the level's sign-off SDC with the mode set and the extracted parasitics read. The files of one mode differ only in the mean clock arrival that the port budgets count from: a number at that corner for the top, and the port register nearest the mean for the partition.

The reads of the top's views of the release build (``make handoff HANDOFF_STAGES= THREADS=4`` at ffe294f, ``runs/release_rebuild.rst``) found every instance linked, every driver annotated and every port of the netlist in the top's Liberty. Their worst slacks, below, equal those of the top's sign-off run on the same layout, and the means in the written SDC files equal sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +0.7
     - +8.9
   * - func
     - TT
     - +97.0
     - +9.5
   * - func
     - FF
     - +130.5
     - +0.3
   * - shift
     - SS
     - +580.7
     - +8.9
   * - shift
     - TT
     - +666.7
     - +9.5
   * - shift
     - FF
     - +707.8
     - +0.3

KLayout reads the top's GDS as one top cell with 221 cells on 45 layers, eight placements of ``rbe_port`` and empty cells only for the three SRAM macros, and the top's LEF as one macro of 185.76 um by 943.92 um with 3,820 pins. The power-virus stimulus and the per-rail IR maps at virus power are handed over with the views.

Open items
----------

Both levels are signed off (SIGNOFF PASS), and flat timing of the nine netlists passes in every mode and corner. The items below stay open.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - level
     - item and figure
     - run
   * - block
     - a rebuild from a clean checkout has not repeated these layouts, and the block has no release run. On the first machine, a rebuild by ``make signoff`` from a clean clone passed both levels' sign-off once the top's twelfth round had mended six endpoints that its sign-off found short (top SIGNOFF PASS, setup +0.7 ps at SS, output hold +0.3 ps at FF). On a new machine of the same kind the partition came out with the figures of the committed layout (setup +13.7 ps at SS, hold +6.9 ps at FF, SIGNOFF PASS), so the top built on it is a new layout; its sign-off had not run when this note was written.
     - "Rebuild of both levels by make signoff from a clean clone, and the top's twelfth round"; "Rebuild on a new machine: make signoff at fded954 and dff471b"
   * - top
     - the flow's own constraints count the port budgets from a reference register, about 35 ps at SS and 22 ps at FF stricter than the hand-off SDC on host inputs and about 45 ps looser on outputs, because the flow's sessions hold two corners and the timer takes that register's arrival at the path's own side of the derate; the top's last round reads the sign-off SDC's view as well
     - "Top sign-off with the port budgets counted from the mean as a number"
