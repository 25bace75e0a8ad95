Top sign-off with the port budgets counted from the mean as a number
====================================================================

The layout is the one of the eleventh routed ECO round (``runs/top_mend_round.rst``), unchanged: no stage ran, and every stage's hash is as before. What changed is the SDC that sign-off, flat timing and the hand-off read for the top, ``constraints/rbe_top_signoff.sdc`` (commit d64326a).

Cause
-----

The top's slack stayed open after three ECO attempts at -1.4 ps of setup at SS and -8.5 ps of hold at FF, all on host input paths. The input budgets of ``constraints/rbe_top.sdc`` take sign-off's ``at_mean_arrival``, which names the port register nearest the mean clock arrival as the ``-reference_pin`` of each input delay. OpenSTA derates that register's clock path late for setup and early for hold and credits no reconvergence between it and the capturing register (0.0 ps on the worst hold path at FF, against 53.9 ps on a register-to-register path from the same register), so the 5% derates act on the whole insertion of both registers (design review E33). The outside launch never passes through the block's tree. The specification counts the budgets from the mean clock arrival, and the review of the clock insertion change found that the reference register charges the outside launch about 35 ps at SS and 22 ps at FF (design review C3).

Fix
---

``constraints/rbe_top_signoff.sdc`` equals the flow's SDC except in two places. Each input delay adds, and each output delay subtracts, the mean clock arrival of its clock at the session's corner, as a number and with ``-clock`` alone. The mean was first sign-off's ``mean_clock_arrival`` and is now the same average over the top's own registers (``top_mean_arrival``, below). The flow's own mode is left out. Sign-off runs one corner a session, as do flat timing and the hand-off's SDC writer, so one number serves each session. The flow's sessions hold the slow and the fast corner together, where ``mean_clock_arrival`` needs a corner named, so the flow keeps the reference register. That form is the stricter of the two, and the committed layout was built against it.

The means, from the effective SDC of each corner of sign-off's func sessions:

.. code-block:: text

   set_input_delay 0.697084 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {dev_birsp_ready[0]}]   (SS)
   set_input_delay 0.528481 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {dev_birsp_ready[0]}]   (TT)
   set_input_delay 0.430949 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {dev_birsp_ready[0]}]   (FF)
   set_input_delay 0.894430 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {ring_in_data[0]}]     (SS)

``signoff/rbe_top.toml`` names the new SDC for both modes, ``scripts/flat_timing.tcl`` takes it as its default, and ``make handoff`` passes it to the top's SDC writer (``SDC_FILES``); the top's Liberty views are written with the flow's SDC in its own mode, as before. The flat timing failure case ``tests/cases/flat_tight.sdc`` sources it. The hand-off's first build with it stopped on ``rbe_top_signoff.sdc: unknown mode flow`` in the Liberty writer, which is why the Liberty keeps the flow's SDC (commit 50796b7).

Sign-off
--------

``signoff run signoff/rbe_top.toml -j 12 --record`` on the working tree of d64326a, 31 min 39 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 277 s
   FAIL  slack        36 of 37 items passed, 277 s
           fail pending/*: nothing fails under the pending row rbe_top:slack: remove the row
   PASS  clocks       16 of 16 items passed, 1231 s
   PASS  constrained  19 of 19 items passed, 1231 s
   PASS  sdc          21 of 21 items passed, 1234 s
   SIGNOFF FAIL rbe_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every timing item passes. The only failed item is the pending row that no longer covers a miss, so the row ``rbe_top:slack`` was removed and the run repeated as a whole (below).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - reference register (eleventh round's sign-off)
     - mean as a number (this run)
   * - setup, func, SS
     - -1.4 ps (4 endpoints, ``host_rsp_ready[4]``)
     - +6.4 ps (``u_coord.load[1]`` to a clock gate's enable)
   * - output setup, func, SS
     - met
     - +2.6 ps (``host_rsp_data[11]``)
   * - setup, func, TT and FF
     - +74.1 and +107.9 ps
     - +107.4 and +135.3 ps
   * - hold, func, SS
     - -0.8 ps (1 endpoint)
     - +14.8 ps
   * - hold, func, TT
     - -3.6 ps (6 endpoints)
     - +11.0 ps
   * - hold, func, FF
     - -8.5 ps (68 endpoints)
     - +2.2 ps (a scan link between port registers)
   * - output hold, func, FF
     - met
     - +5.5 ps (``host_rsp_data[233]``)
   * - shift, every corner
     - met
     - met (setup +4.24 ns at SS, hold as in func)

A second whole run, started once the row was removed, was stopped after 18 minutes, because the first run's flat timing (below) showed that the mean also has to be taken over the top's own registers, so the SDC was changed once more (commit 72b883e), which in the top's own sessions, where every register is the top's, gives the same numbers. ``signoff run signoff/rbe_top.toml -j 11 --record`` on the working tree of 72b883e, without the pending row, 33 min 18 s:

.. code-block:: text

   SIGNOFF PASS rbe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slack items are those of the first run to the last digit, and ``runs/signoff.csv`` holds its figures (setup 0.00259 ns, hold 0.002192 ns).

Flat timing
-----------

``make flat-timing`` read the nine netlists with the first run's extraction (a copy of its ``layout`` and ``parasitics`` folders, ``FLAT_TOP``) and the new SDC. Func setup at SS passed at +6.4 ps (from -10.8 ps), but hold failed at FF in func and shift, -6.3 ps on 137 endpoints, all output ports:

.. code-block:: text

   Startpoint: g_port_regs[7].u_host_rsp.out_data[9]$_DFF_P_
   Endpoint: host_rsp_data[233] (output port clocked by core_clk)
                  442.7  450.7   output external delay
                          -6.3   slack (VIOLATED)

The flat session's ``mean_clock_arrival`` averages every ``core_clk`` register, and the netlist holds the partitions' 56,000 registers beside the top's, so the mean at FF read 442.7 ps against the top's 430.9 ps. The budgets belong to the top's port registers, so the SDC now averages sign-off's per-register latencies (``::clock_arrival::measure``) over the registers outside the partitions (``top_mean_arrival``). With that, func passed at SS and FF (setup +2.6 ps at SS, hold +2.2 ps at FF), as the top's sign-off does. ``make flat-timing`` then ran on the final sign-off run's own extraction at 72b883e, 7 min 55 s:

.. code-block:: text

   flat func slow: setup worst 2.6 ps, TNS 0.0 ps, 0 violating endpoints
   flat func fast: hold worst 2.2 ps, TNS 0.0 ps, 0 violating endpoints
   flat shift slow: setup worst 599.2 ps, TNS 0.0 ps, 0 violating endpoints
   flat shift fast: hold worst 2.2 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: 4 passed, 0 failed

The crossings keep their figures (the coordinator's broadcast into ``u_port7`` +34.5 ps, boundary hold +15.6 ps), and ``make flat-timing-negative`` still fails both of its bad cases, the 400 ps uncertainty now at -370.4 ps. The ``flat_timing`` row of ``signoff/pending`` is removed.

Hand-off
--------

``make handoff HANDOFF_STAGES= THREADS=4`` at 50796b7's mk rules (6 min 52 s) wrote the views from the committed databases and read them. The top's SDC files hold the same means as sign-off's sessions (``set_input_delay 697.0840 -clock [get_clocks {core_clk}] -min`` at SS, 528.4805 at TT, 430.9493 at FF), and the reads give sign-off's slacks:

.. code-block:: text

   handoff_read_sta func slow: setup WNS 2.6 ps, hold WNS 14.8 ps
   handoff_read_sta func typical: setup WNS 104.9 ps, hold WNS 11.0 ps
   handoff_read_sta func fast: setup WNS 135.2 ps, hold WNS 2.2 ps
   handoff_read_layout PASS

What was not run
----------------

The flow was not run with the new form, and the committed layout was not built again. The partition's SDC keeps the reference register in the flow and in sign-off: its budgets are met with it (SIGNOFF PASS), and its views carry no port budget to the top. The scratch sessions that first measured the form (``runs/top_mend_round.rst``) are not repeated here.
