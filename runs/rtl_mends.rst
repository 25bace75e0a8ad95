RTL mends of dffe72e, the ring clock of the testbench, and the bump pitch
=========================================================================

Commit dffe72e changes the RTL of both levels in three places and the top's IR feed in one. None of the changes could be made as an ECO on a routed database, because the machine had been replaced once more and every build folder was gone. Both levels are therefore built afresh from a clean clone of dffe72e (``/work/rel``, ``build`` a link to ``/var/cache/kingaroy/rel/build``), by ``make stages-port`` and then ``make stages-top``, with the flow unchanged.

The faults
----------

Opcodes. The package took Req opcode 4 as BIConflict and 5 as MemWrFwd. In CXL 3.0, Req 4 is MemWrFwd, which has no completion, Req 5 is reserved, and BIConflict is RwD opcode 4 (CXL 3.0, tables M2S Req memory opcodes and M2S RwD memory opcodes). A MemWrFwd therefore took a Req tag that no device ever frees, and after 256 of them the port stopped forwarding reads. ``OP_MEM_WR_FWD`` is now Req 4, ``OP_BI_CONFLICT`` RwD 4, and ``rbe_req_pipe`` takes the never-fenced BIConflict from RwD headers. Req 5 falls under the reserved codes (NDR, Req pool).

MOVE and LOAD registers. ``rbe_coordinator`` wrote ``move``, ``move_dpa``, ``load`` and ``load_dpa`` in a block without a reset, so they read random values after power-on and the old values after a core reset. They now reset with the core reset.

Input readies at a core reset. ``rbe_skid_in`` cleared its ready flop with the same synchronous reset as its entries, so the ready was still high on the edge at which the entries were cleared (the fourth ``core_clk`` edge after ``core_rst_n`` falls), and a header taken on that edge was lost. Its ready flop now has a reset of its own one stage earlier, from a per-port stage of ``rbe_reset_ctrl`` fed by the pipeline's second stage. A gate on the ready output would have added a reset path to the host-side output budget. In the partition, the four input readies were cleared by the registered reset together with the logic behind them, and are now cleared from the ``core_rst_n`` pin, one edge earlier.

Bump pitch. ``scripts/power_sources.tcl`` placed a bump column over every second pair of M9 straps, so the columns stood 20 um apart, nine across the top with 86 VDD and 85 VSS bumps. The specification puts the bumps on a 50 um pitch. The script now places its columns 50 um apart, four across the top (76 bumps), each over a strap pair.

The ring clock
--------------

Seven of the eleven testbench runs set ``ring_clk`` to 2.5 ns. From dffe72e every run uses the specified 10 ns. Before the testbench was brought to the new opcodes, the eleven runs of the top took 46 s together at 10 ns, against the 40 s that sign-off allows for all runs.

The partition
-------------

``make stages-port`` at dffe72e, 10 threads, from an empty build folder, took from 21:19 to 00:18, two hours of it in detailed routing, whose last markers needed six passes of about six minutes each on one thread:

.. code-block:: text

   worst slack at placement: 39.7 ps, target -45 ps
   [INFO DPL-0020] Mirrored 16101 instances            (tree stage)
   global route slow: setup WNS 17.2 TNS 0.0, hold WNS 32.6 TNS 0.0 ps
   detailed route, markers by pass: 13446 2855 2166 84 21 15 14 14 0
   final slow: setup WNS -21.2 TNS -40.9, hold WNS 25.8 TNS 0.0 ps
   final fast: setup WNS 240.7 TNS 0.0, hold WNS 2.5 TNS 0.0 ps

Seven endpoints missed setup at SS, all from ``u_bi.birsp[9]`` (the entry field of the registered BIRsp) through a BUFx10 that drives 47 loads. The wire from that buffer to one OA211x2 added about 170 ps, where global route had estimated a shorter one. Sign-off's slack check on this layout (``signoff run signoff/rbe_port.toml --only parasitics,slack``) read the same figure:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 244 s
           fail setup/func/SS: -0.021208 ns (at least 0), u_bi.birsp[9]$_DFF_P_/QN to u_bi.free_count[3]$_SDFF_PN0_/D; 7 of 14372 endpoints miss, by 0.04086 ns in all

A flavour round was added between detailed route and the final stage (f7fe4d1). It extracts the routed partition and runs ``flow/eco_swap.tcl`` on it with a setup target of +5 ps: the cells of each short path are taken to a faster threshold flavour, one at a time from the endpoint back, no wire moves, and hold is kept. It swapped six cells. Within the round, the timer's incremental update after the swaps read -439.8 ps on one endpoint, the misread of design review E32. The final stage, which extracts and times from scratch, reads the layout as met:

.. code-block:: text

   swap pass 1: 6 cells faster for setup, 0 cells slower for hold
   final slow: setup WNS 5.1 TNS 0.0, hold WNS 25.8 TNS 0.0 ps
   final fast: setup WNS 240.7 TNS 0.0, hold WNS 2.5 TNS 0.0 ps

The bump pitch
--------------

``scripts/power_sources.tcl`` ran on the top's floorplan of this build and wrote 38 VDD and 38 VSS bumps in four columns (48f512b), against nine columns with 86 and 85 before. The partition's feed points did not change. Sign-off's IR analysis of the top has not run on the new feed, because the top was not finished. ``scripts/strap_ir_estimate.py`` models the two strap layers alone, with every node under a pad held and the rail's 0.233 A drawn evenly:

.. code-block:: text

   columns 20 um apart, straps 2 um every 10 um: 2.01 mV worst, 172 nodes held
   columns 50 um apart, straps 2 um every 10 um: 5.40 mV worst, 76 nodes held
   columns 50 um apart, straps 1.5 um every 5 um: 2.79 mV worst, 456 nodes held

On this model the drop across M8 and M9 rises by about 3.4 mV. Added to the 5.74 mV that sign-off measured on VSS with the old feed, that is about 9.1 mV, or 1.3% of 0.7 V, under the top's 2.0%. The model leaves out M7, the vias and the cells, so the figure only guides. The grid was not changed ahead of sign-off's figure. If sign-off finds the top over its share, straps of 1.5 um every 5 um on M8 and M9 (the spacing rule for 1 um wires is 1 um) put three straps of each net under every pad, which the model puts at about half the drop of the present straps.

The partition's sign-off at f5c6830, with the testbench brought to the new opcodes and every run at the 10 ns ring clock (``signoff run signoff/rbe_port.toml -j 5 --record`` in the clean clone, beside the top's build):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 3259 s
   PASS  gatesim      22 of 22 items passed, 3385 s
   PASS  mutants      2 of 2 items passed, 3719 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rbe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - RTL before dffe72e (new machine, fded954)
     - RTL of dffe72e (f5c6830)
   * - setup at SS
     - +13.7 ps
     - +5.1 ps
   * - hold at SS and FF
     - +22.7 ps, +6.9 ps
     - +25.8 ps, +2.5 ps
   * - IR drop (VDD)
     - 0.316% (2.21 mV)
     - 0.348% (2.44 mV)
   * - power under the virus
     - 17.65 mW
     - 17.58 mW
   * - cells in synthesis
     - 30,706
     - 30,398
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - lines and branches
     - 100%, 99.6%
     - 100%, 100% (100%, 99.6% by the top's testbench alone)

The survivors are the three of the earlier runs (6, 108 and 109), argued in the Kingaroy-RBE test scripts document, section Surviving mutants. The partition's own bench (``tb/rbe_port_reset_tb.sv``) is an extra bench of this configuration, so a release run does not count it, and at a release the partition's input readies at a core reset are checked by no bench.

The project's own checks of the partition on the same layout, in the clean clone at f5c6830 (``make utilization-port scan-shift-port four-state-port``):

.. code-block:: text

   routed_utilization PASS: 50.8% (7988.5 of 15726.6 um2, 40800 instances, 52226 fill cells left out), target 52% within 1.5 points
   scan_shift rbe_port: PASS, 12 chains, 6995 scan flops of rbe_port, 2128 shift cycles, 83 s
   four_state rbe_port: PASS, 15 control outputs, 400 cycles after release, 21 s
   slvt_share: PASS: SLVT 11.0%, limit 25.0%          (tclsh scripts/slvt_share.tcl on build/rbe_port/6_final.v)

CI at f5c6830
-------------

``.ci/run`` from a clean clone of f5c6830 with an empty HOME, at the lowest priority beside the partition's sign-off and the top's build:

.. code-block:: text

   PASS ci-function (2113 s)
   PASS ci-coverage (2811 s)
   PASS ci-mutants (3440 s)
   PASS ci-flow-port (609 s)
   PASS ci-floorplan-negative (13 s)
   ci: 6 passed, 0 failed
   rc=0 seconds=3727

Its time is far over the 20-minute aim. The partition's bench check alone took 1,746 s under that load, most of it in building the bench. Sign-off notes a bench whose runs take over 40 s together, and none of this session's sign-off runs gave that note. CI was not timed on an idle machine.

The partition's release run
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started in the clean clone at 9ada18e (03:07), on the same build folder. Its partition steps found their stages unchanged and ran sign-off and the partition's scripts again on the layout above, beside the top's build. A run with the release bars followed in the same clone, into a folder of its own (``signoff run signoff/rbe_port.toml -j 3 --release --out build/signoff/rbe_port_release``):

.. code-block:: text

   PASS signoff-port (4726 s)          SIGNOFF PASS rbe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS utilization-port (4 s)
   PASS scan-shift-port (9 s)
   PASS four-state-port (27 s)
   PASS  mutants      2 of 2 items passed, 4921 s     (release run)
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS rbe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures did not move (``runs/signoff.csv`` unchanged). With the release bars, mutants and coverage count the top's testbench alone, and both pass.

The top
-------

The top's clean build on this partition started at 00:30 in the clean clone, and the resumed ``make signoff`` took it on from its first ECO. Detailed routing ended clean in 1 h 26 min at 12 threads, and the rounds of the flow followed, unchanged. The flow's own report after each stage (its SDC, SS and FF in one session, budgets counted from a reference register):

.. code-block:: text

   worst slack at placement: 44.6 ps, target -45 ps
   repaired slow: setup WNS 4.9 TNS 0.0, hold WNS -207.6 TNS -3328.0 ps          (tree stage)
   global route slow: setup WNS 9.5 TNS 0.0, hold WNS -47.0 TNS -16181.7 ps
   global route fast: setup WNS 137.1 TNS 0.0, hold WNS -38.4 TNS -38077.6 ps
   detailed route: 0 markers
   routed ECO after slow: setup WNS -34.6 TNS -6158.3, hold WNS -55.9 TNS -13679.4 ps
   routed ECO after fast: setup WNS 95.2 TNS 0.0, hold WNS -41.1 TNS -23460.0 ps
   routed ECO: 0 markers
   routed ECO vt_after slow: setup WNS -18.9 TNS -574.9, hold WNS -4.1 TNS -7.4 ps     (fourth round)
   routed ECO vt_after fast: setup WNS 106.4 TNS 0.0, hold WNS -13.9 TNS -352.3 ps
   kept route: 0 markers after the last pass
   routed ECO close_padded slow: setup WNS -4.3 TNS -45.3, hold WNS 1.9 TNS 0.0 ps    (sixth round, before its route)
   routed ECO close_padded fast: setup WNS 108.2 TNS 0.0, hold WNS -13.9 TNS -318.5 ps
   routed close, seam check of pass 1: 328 markers not in the first ECO's layout, on 520 signal nets
   routed close, seam check of pass 2: 119 markers not in the first ECO's layout, on 132 signal nets
   routed close, seam check of pass 3: 70 markers not in the first ECO's layout, on 73 signal nets
   routed close, seam check of pass 4: 49 markers not in the first ECO's layout, on 39 signal nets
   routed close, seam check of pass 7: 26 markers not in the first ECO's layout, on 11 signal nets
   routed ECO close_after slow: setup WNS -12.7 TNS -147.9, hold WNS 0.8 TNS 0.0 ps     (sixth round, routed)
   routed ECO close_after fast: setup WNS 104.7 TNS 0.0, hold WNS -13.8 TNS -288.2 ps
   routed ECO swap_pass2 slow: setup WNS -7.8 TNS -27.3, hold WNS 2.9 TNS 0.0 ps       (seventh round, no wire moved)
   routed ECO swap_pass2 fast: setup WNS 104.6 TNS 0.0, hold WNS -13.8 TNS -273.4 ps
   routed ECO mend_long slow: setup WNS -3.1 TNS -16.5, hold WNS 1.9 TNS 0.0 ps        (eighth round, before its route)
   routed ECO mend_long fast: setup WNS 105.2 TNS 0.0, hold WNS -11.9 TNS -133.1 ps

These figures are close to those of the last clean build of the old RTL (first ECO -47.8 ps of setup, hold -43.1 and -32.6 ps; ``runs/release_new_machine.rst``). Its sixth round's seam passes went from 312 to 110 to 66 markers, and here from 328 to 119 to 70, each pass taking about 15 minutes; after the seventh pass 26 markers stood on 11 nets, left to the later rounds as in the earlier builds. In the seventh round's first pass the timer's incremental update read -958.5 ps at SS after the swaps, which its second pass, timed again, put at -7.8 ps (design review E32).

The top's eighth round, resumed
-------------------------------

The checkout that held the clean clone was replaced between two working sessions, and the build folder under ``/var/cache`` was kept. A new clone of a305d56, whose changes since 9ada18e are documents only, was linked to the same build folder. ``make stages-top`` found every stage up to the seventh round unchanged by content and started the eighth round again at its edit step. That step empties the round's folder, so the list of nets that the earlier run's attempts had named (``mend/access.txt``) was lost. The edit step repeated its figures (-3.1 ps of setup at SS and hold +1.9 and -11.9 ps before the route).

With that list empty, the route would have repeated the earlier run's three attempts of about an hour each. The run was stopped, the list was written with the three nets that the earlier run's log names (``_11223_``, ``scan_enable_net_west3_leaf143`` and ``scan_enable_net_west5_leaf278``), and the route step was resumed on the new edit database (``make mend-top MEND_FROM=route``), which gives the input of the earlier run's third attempt. Two more attempts stopped in the router's second repair iteration, each on the scan-enable pin of a port register's scan flop, about 50 minutes into the attempt. The third attempt, with five nets routed again, ran through its iterations:

.. code-block:: text

   routed mend: 3 nets of earlier attempts' pins without access point routed again
   [ERROR DRT-1231] Pin g_port_regs\[4\].u_dev_req.out_data\[30\]$_DFF_P_/SE does not have access point
   routed mend: 4 nets of earlier attempts' pins without access point routed again
   [ERROR DRT-1231] Pin g_port_regs\[6\].u_dev_rsp.skid_data\[15\]$_DFF_P_/SE does not have access point
   routed mend: 5 nets of earlier attempts' pins without access point routed again
   markers after the router's iterations 0 to 5: 4849 860 669 628 628 628

Every pin that the router named in both runs but the first is the SE pin of an ``SDFHx1_ASAP7_75t_L`` on a scan-enable leaf net, a net that the round did not change and that the router's repair tried to route again. In a scratch session on the edit step's database, ``pin_access`` alone (two threads, 16 minutes) gave each of the three SE pins named here and in the earlier run one preferred access point, and left 4,992 of 144,751 signal pins with none. The cause of the router's stop was not found. The 628 markers that the repair leaves are those that the round's comment describes (metal spacing on M1 and M2 that the repair does not reduce), and sign-off's routing and drc checks judge the layout.

The round ended at 15:19:

.. code-block:: text

   routed ECO mend_after slow: setup WNS -2.0 TNS -10.2, hold WNS 1.8 TNS 0.0 ps
   routed ECO mend_after fast: setup WNS 106.0 TNS 0.0, hold WNS -11.2 TNS -116.9 ps
   routed ECO mend_after: 4 slew and 0 capacitance violations
   port registers of core_clk, eco_mend_after round 1: 5196, mean 683.9 ps, from -14.8 to +13.4 ps
   routed mend: register clock pins' slew at SS up to 328.9 ps

The ninth round (``flow/eco_tune.tcl``, no route) took three registers to another flavour in six minutes, and the tenth round (``flow/eco_short.tcl``) started at 15:25 with one driver changed and four nets to route again. Its router took about 20 minutes an iteration on the whole layout (725 markers after the first, 627 after the second):

.. code-block:: text

   tune: 63 registers within 1.0 ps of a miss at the data pin, 3 took another flavour
   routed ECO tune_pass1 slow: setup WNS -1.9 TNS -3.6, hold WNS 1.8 TNS 0.0 ps
   routed ECO tune_pass1 fast: setup WNS 106.0 TNS 0.0, hold WNS -11.2 TNS -117.0 ps
   routed short: driver place8827 of net8826 back to BUFx3_ASAP7_75t_L
   routed short: 1 drivers changed, 4 nets to route again

The tenth round ended at 16:40 with setup -1.9 ps at SS, hold +1.8 ps at SS and -11.2 ps at FF, and 626 router markers after its last iteration.

The eleventh round stopped
--------------------------

The eleventh round (``flow/eco_repeat.tcl``) stopped at its edit step. Of the four input pins over their slew limit at SS on the tenth round's extraction, none is a partition input, and all four are on the ring clock's gated branch in the west strip. The round gives the driver of such a pin the SLVT flavour, and this driver already has it:

.. code-block:: text

   clone_1__38695_/CLK                   320.00  338.92  -18.92 (VIOLATED)
   u_ring.in_frame[1]$_DFF_P_/CLK        320.00  328.86   -8.86 (VIOLATED)
   u_ring.in_frame[25]$_DFF_P_/CLK       320.00  328.45   -8.45 (VIOLATED)
   clone_1__38648_/GCLK                  320.00  325.79   -5.79 (VIOLATED)
   routed repeat: 4 input pins over their slew limit
   [ERROR FLW-0730] routed repeat: driver ring_clk_ring0_7_gates0 of clone_1__38695_/CLK is BUFx12_ASAP7_75t_SL, with no faster flavour

``clone_1__38648_`` and ``clone_1__38695_`` are copies of clock gates made in the tree stage. They are not in the synthesized netlist or the placement log, the project's own copies of clock gates are named after their group, and the stage's ``repair_timing`` cloned no gate, so they come from the tree builder. A scratch session on the tenth round's database found their nets:

.. code-block:: text

   clone_1__38648_/GCLK: ICGx1_ASAP7_75t_R at (11.7, 294.3) drives u_ring.in_frame[1] and [25], y 233.1 to 354.6 um
   clone_1__38648_/CLK:  BUFx12_ASAP7_75t_L ring_clk_tap0_regates19, y 63.9 to 294.5 um
   clone_1__38695_/CLK:  BUFx12_ASAP7_75t_SL ring_clk_ring0_7_gates0, y 48.7 to 294.1 um

The tree stage's own report already had these pins over the limit (``clone_1__38648_/GCLK`` 348.7 ps, ``u_ring.in_frame[1]`` 350.1 ps at SS). The first ECO's clock re-cut then hung ``clone_1__38648_`` on the ring clock's first stage (``clock recut 1: gate clone_1__38648_, 2 port registers +224.9 / +125.4 ps (slow / fast), stage 7 to 0``), so that its two ring port registers come within the port-skew window, over 230 um of wire. The sixth round splits long clock leaves but leaves a net driven by a clock gate as it is (``routed close: clock net clonenet_1__21053_ (328.9 ps) is driven by ICGx1_ASAP7_75t_R, left as it is``). No round mends these pins, and sign-off's electrical check, whose limit is the same 320 ps, would fail them. The last clean build of the old RTL had no register clock pin over 58.1 ps at SS.

A mend belongs in the eleventh round, which the final stage takes, so that only the rounds from the eleventh on run again: a stronger clock gate for ``clone_1__38648_`` (its two registers hang on 121 um of wire from an ICGx1), and a clock repeater near ``clone_1__38695_`` on its 245 um input wire, each checked against the ring clock's port-skew window (its port registers now stand -6.8 to +28.2 ps from their mean at SS). A scratch session on the tenth round's database and extraction (the flow's SDC, SS, masters swapped in place and no wire changed) measured the two levers:

.. code-block:: text

   clone_1__38648_ as     in_frame[1]/CLK slew   arrival     ring_clk port registers from their mean
   ICGx1 (as built)       328.9 ps               954.7 ps    -6.8 to +28.2 ps
   ICGx2                  176.3 ps               892.0 ps    -57.2 to +29.4 ps
   ICGx3                  127.9 ps               875.6 ps    -72.4 to +29.7 ps
   ICGx4                  105.1 ps               870.0 ps    -77.6 to +29.8 ps

   ring_clk_ring0_7_gates0 as    clone_1__38695_/CLK slew
   BUFx12_ASAP7_75t_SL (as built)  338.9 ps
   BUFx16f_ASAP7_75t_SL            332.9 ps
   BUFx24_ASAP7_75t_SL             328.0 ps

A stronger gate mends the slew of its two registers but brings them about 60 ps earlier, out of the 45.45 ps port-skew window, so it needs delay ahead of the gate as well. A stronger driver does not mend ``clone_1__38695_/CLK``, whose slew its 245 um wire sets, so that pin needs a repeater. A second scratch trial, on placement estimates for every net (which put the gate's registers at 351.9 ps and 1,238.4 ps against 328.9 ps and 954.7 ps on the extraction), put a BUFx12f_ASAP7_75t_SL at the output of ``clone_1__38648_`` to drive both registers: their slew fell to 44.8 ps and their clock came 107 ps earlier, so that buffer needs delay ahead of it as well. The mend was not written in this session.

The eleventh round with the clock mend
--------------------------------------

Commit 8654b2d gives the eleventh round (``flow/eco_repeat.tcl``) a step ahead of its repeaters and flavours for clock nets: each net that drives a register clock pin over 60 ps of slew at SS, and each clock net among the pins over their slew limit, is mended by its driver's kind. A net driven by a clock gate gets one ``BUFx12f_ASAP7_75t_SL`` beside the gate's output, which drives all the gate's loads; a net from a buffer to one load gets clock repeaters evenly along the line between them, one for each 130 um beyond the first; any other clock net stops the round (FLW-0734). New clock nets longer than 40 um are routed globally on M4 and above. The 45.45 ps port-skew window in the section above is ``core_clk``'s: sign-off's clock check allows the port registers of a clock 5% of its period from their mean, which is 500 ps for the 10 ns ring clock, so the earlier clock of these registers needs no delay ahead of the new buffers.

A scratch session on the tenth round's database and extraction, before the round ran, read the hold slack of every path launched by the four registers at FF: 59.8 ps or more (``u_ring.in_frame[1]`` to ``u_ring.holding``), with the gate's own delay at FF 58.4 ps. The edit step on placement estimates moved those registers 108 ps earlier at SS and 36.5 ps earlier at FF, and the worst of those hold paths lost 43 ps on the same estimates.

The round resumed the build at a305d56's folder with the flow of 8654b2d (``make repeat-top``, 13 threads, then ``make stages-top``): the edit at 17:59, the route from 18:00 to 19:21 (its detailed route 75.7 minutes for three cleared nets, since the router runs over the whole layout), extraction and timing by 19:28. The route's first attempt routed; no pin was without access point. From the round's logs:

.. code-block:: text

   routed repeat: 3 clock nets to mend
   routed repeat: clock net clonenet_1__21053_ (...) driven by gate clone_1__38648_ (ICGx1_ASAP7_75t_R): eco_repeat_clock_0_1 beside its output drives its 2 loads
   routed repeat: clock net clonenet_1__21100_ (...) driven by gate clone_1__38695_ (ICGx1_ASAP7_75t_R): eco_repeat_clock_1_2 beside its output drives its 2 loads
   routed repeat: clock net clknet_ring_clk_ring0_7_gates0 (pins clone_1__38695_/CLK, 253.9 um from ring_clk_ring0_7_gates0, BUFx12_ASAP7_75t_SL): repeater eco_repeat_clock_2_3 of 1 at (14.57, 171.44)
   routed repeat: 3 cells added (eco_repeat_clock 3), 62826 cells kept in place
   routed repeat: wires of 3 nets cleared
   routed repeat: 137 nets routed globally, 4 of them on M4 and above
   routed repeat: 626 markers after the detailed route, 0 of them shorts
   routed ECO repeat_after slow: setup WNS -1.9 TNS -3.6, hold WNS 1.9 TNS 0.0 ps
   routed ECO repeat_after fast: setup WNS 105.7 TNS 0.0, hold WNS -11.6 TNS -134.2 ps
   routed ECO repeat_after: 0 slew and 0 capacitance violations
   port registers of core_clk, eco_repeat_after round 1: 5196, mean 683.9 ps, from -14.9 to +13.4 ps
   port registers of ring_clk, eco_repeat_after round 1: 101, mean 897.4 ps, from -89.8 to +30.1 ps
   routed repeat: 0 register clock pins over 60.0 ps at SS after the round
   routed repeat: mended clock pin u_ring.in_frame\[1\]$_DFF_P_/CLK at 47.5 ps of slew, arrival 859.5 ps at SS
   routed repeat: mended clock pin u_ring.in_frame\[25\]$_DFF_P_/CLK at 44.0 ps of slew, arrival 857.7 ps at SS
   routed repeat: mended clock pin u_ring.ring_out_data\[1\]$_DFF_P_/CLK at 44.7 ps of slew, arrival 1062.6 ps at SS
   routed repeat: mended clock pin u_ring.ring_out_data\[25\]$_DFF_P_/CLK at 49.7 ps of slew, arrival 1065.1 ps at SS
   routed repeat: mended clock pin clone_1__38695_/CLK at 131.9 ps of slew, arrival 974.8 ps at SS
   routed repeat: mended clock pin clone_1__38648_/GCLK at 42.3 ps of slew, arrival 821.3 ps at SS

The three registers whose clock arrival was read before the round came 95.2 to 97.8 ps earlier at SS on the extraction (``in_frame[1]`` and ``[25]`` from 954.7 and 953.5 ps, ``ring_out_data[1]`` from 1,160.4 ps), and the slew of all four fell from 291.5 to 328.9 ps to 44.0 to 49.7 ps. The round's hold at FF in the flow's view went from -11.2 to -11.6 ps (TNS -116.9 to -134.2 ps).

The twelfth round, final stage and GDS
--------------------------------------

``make stages-top`` then ran the twelfth round (``flow/eco_settle.tcl``), the final stage and GDS, from 19:28 to 19:34. Sign-off's view of the eleventh round's extraction (the sign-off SDC, one mode and corner a session) had 4 endpoints under 4.0 ps of hold at FF, the worst at 0.4 ps, and none under 4.0 ps of setup at SS (worst 7.4 ps in func). The round gave seven cells another flavour, no wire moved:

.. code-block:: text

   settle: setup u_port7/coord_gen, sign-off -18.3 ps; here 9.4 -> 36.8 ps, asked 31.7 ps; wire26992 BUFx2_ASAP7_75t_L>SL, wire25568 BUFx2_ASAP7_75t_L>SL, place8478 BUFx3_ASAP7_75t_L>SL
   settle: hold ring_out_data[45]$_DFF_P_/SI, sign-off 0.4 ps; here 0.4 -> 10.7 ps, asked 4.4 ps; ring_out_data\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L>R
   settle: hold u_coord.batch_dpa[32]$_DFF_P_/D, sign-off 1.5 ps; here 1.5 -> 9.2 ps, asked 5.5 ps; u_coord.move_dpa\[32\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L>R
   settle: hold u_coord.move_dpa[67]$_SDFF_PN0_/SI, sign-off 2.8 ps; here 2.8 -> 13.1 ps, asked 6.8 ps; u_coord.load\[13\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L>R
   settle: hold u_coord.batch_dpa[25]$_DFF_P_/D, sign-off 3.5 ps; here 3.5 -> 11.4 ps, asked 7.5 ps; u_coord.move_dpa\[25\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L>R
   settle: 7 cells took another flavour, 5 endpoints, 0 short of what was asked
   final slow: setup WNS -1.9 TNS -3.6, hold WNS 1.9 TNS 0.0 ps
   final fast: setup WNS 105.7 TNS 0.0, hold WNS -11.6 TNS -134.2 ps

The first listed endpoint (``u_port7/coord_gen``, -18.3 ps at sign-off) is a sign-off miss of an earlier build in ``flow/rbe_top/settle_endpoints.tcl``. The flow's own view keeps -1.9 ps of setup at SS and -11.6 ps of hold at FF, where sign-off's view of the same extraction read +7.4 ps and +0.4 ps before the round (design review E37).

The top's sign-off and the project's checks
-------------------------------------------

On the twelfth round's layout (the flow of 8654b2d), in the clone of 8654b2d with the build folder kept, the top's steps of ``make signoff`` ran one by one. ``make signoff-top SIGNOFF_FLAGS=--record`` (``signoff run signoff/rbe_top.toml -j 11 --record``) ran from 19:41 to 21:04, most of it the deck's drc over 361 windows:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 626 s
   PASS  electrical   13 of 13 items passed, 623 s
   PASS  lvs          7 of 7 items passed, 1281 s
   PASS  power        4 of 4 items passed, 1315 s
   PASS  routing      6 of 6 items passed, 1883 s
   PASS  gatesim      22 of 22 items passed, 2037 s
   PASS  ir           2 of 2 items passed, 2188 s
   PASS  clocks       16 of 16 items passed, 2539 s
   PASS  mutants      2 of 2 items passed, 3170 s
   SIGNOFF PASS rbe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its items, from ``build/signoff/rbe_top/report.json``:

.. code-block:: text

   setup/func/SS        0.007352 ns, u_ring.reg_addr[9]$_DFF_P_/QN to _38708_/ENA
   hold/func/SS         0.003258 ns, u_coord.batch_dpa[62]$_DFF_P_/QN to u_coord.cmd_data[4][23]$_DFF_P_/D
   hold/func/FF         0.004171 ns, u_coord.flushed_q[5]$_DFF_P_/QN to u_coord.coord_cmd_valid[7]$_SDFF_PN0_/SI
   output_setup/func/SS 0.033526 ns, g_port_regs[1].u_host_bisnp.out_data[42]$_DFF_P_/QN to host_bisnp_data[106]
   output_hold/func/FF  0.0101 ns, g_port_regs[3].u_host_rsp.out_data[25]$_DFF_P_/QN to host_rsp_data[121]
   port_skew/func/SS/core_clk | 0.014983 ns (at most 0.04545); 0 of 5192 port registers over
   port_skew/func/SS/ring_clk | 0.091229 ns (at most 0.5), u_ring.in_frame[25]$_DFF_P_/CLK at 0.8076, mean 0.8988; 0 of 100 port registers over
   slew/func/TT | 43.357 ps (at most 60), u_ring.ring_out_data[25]$_DFF_P_/CLK; 0 of 8252 pins over
   electrical slew/func/SS | 0 pins over; worst place8582/A 0.2953 ns (at most 0.32)
   electrical slew/func/TT | 0 pins over; worst u_port5/coord_cmd_data[21] 0.118 ns (at most 0.15)
   drop/VDD | 1.1726 % (at most 2), 8.21 mV at u_port4 (97.2, 530.097)
   drop/VSS | 1.2773 % (at most 2), 8.94 mV at u_port1 (97.2, 179.793)
   power total | 162.3 mW on the run test=power_virus, mode func, corner TT
   drc deck | ran 258 rules; 0 violations
   routing | 0 violations, 0 shorts, 0 of 52604 signal nets open
   mutants 96.7% (29 of 30), control 95.0% (19 of 20); lines 99.8%, branches 98.9%

The IR drop is on the 50 um bump feed (sign-off's 114 source points a rail), against 0.694% and 0.820% on the old feed of bumps 20 um apart. The ring clock's port registers stand within 91.2 ps of their mean at SS, against the 500 ps that sign-off allows that clock; ``u_ring.in_frame[25]``, behind the eleventh round's clock buffer, is the earliest.

The project's checks on the same layout, run beside sign-off in the same clone:

.. code-block:: text

   make slvt-final        slvt_share: PASS: SLVT 11.0% (partition), 10.8% (top), limit 25.0%
   make channels-top      channel_widths PASS: 8 partitions in one column, widest channel 10.80 um, limit 12 um
   make scan-shift-top    scan_shift rbe_top: PASS, 108 chains, 8214 scan flops of rbe_top, 6995 in each partition, 2128 shift cycles, 394 s
   make four-state-top    four_state rbe_top: PASS, 10 control outputs, 400 cycles after release, 757 s
   make flat-timing       flat timing: 4 passed, 0 failed
                          func slow: setup worst 6.4 ps (u_coord.gen to u_port7/u_ctrl.gen_pin, top > u_port7), hold worst 3.3 ps
                          func fast: setup worst 132.5 ps, hold worst 3.9 ps (boundary hold 16.2 ps, u_port3 > top)
   make ir-budget         ir_budget PASS: 16 of 16 sums within 3%, worst 1.984% on VSS at u_port1
   make handoff HANDOFF_STAGES= THREADS=4
                          handoff_read_sta func slow: setup WNS 7.4 ps, hold WNS 3.3 ps; func fast: setup WNS 132.5 ps, hold WNS 4.2 ps
                          all six mode and corner sessions PASS; handoff_read_layout PASS (rbe_top 185.76 x 943.92 um)

``runs/rbe_top_routed.png`` (``make runs/rbe_top_routed.png``) and ``runs/rbe_top_ir_VDD.png`` and ``runs/rbe_top_ir_VSS.png`` (worst 8.03 mV and 8.94 mV on the map's grid) are drawn from this layout and run. ``runs/signoff.csv`` holds the record of this run.

The top's release run
---------------------

``signoff run signoff/rbe_top.toml -j 11 --release --out build/signoff/rbe_top_release`` ran from 21:04 to 22:25 in the same clone (the tree of 8654b2d with the ``runs/signoff.csv`` of the record run above, as committed in 1358632), beside nothing else but the hand-off reads:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 563 s
   PASS  bench        15 of 15 items passed, 740 s
   PASS  coverage     3 of 3 items passed, 1636 s
   PASS  ir           2 of 2 items passed, 2111 s
   PASS  clocks       16 of 16 items passed, 2520 s
   PASS  mutants      2 of 2 items passed, 3262 s
   PASS  drc          3 of 3 items passed, 4470 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS rbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the partition's ``--release`` run at 9ada18e (SIGNOFF PASS, 29 passed), both levels pass the release bars on this build.

CI at 0f991f3
-------------

``.ci/run`` from a clean clone of 0f991f3 with an empty HOME, on the build machine with nothing else running, took 890 s:

.. code-block:: text

   PASS ci-function (778 s)
   PASS ci-coverage (844 s)
   PASS ci-mutants (889 s)
   PASS ci-flow-port (481 s)
   PASS ci-floorplan-negative (8 s)
   PASS ci-early (385 s)
   ci: 6 passed, 0 failed
   rc=0 elapsed=890 s

CI at a305d56
-------------

The project's CI run on the landing of a305d56 passed in 836 s, within the 20-minute aim. On the build machine, ``.ci/run`` from a clean clone of a305d56 with an empty HOME, at the lowest priority beside the top's 13-thread route, took 2,390 s:

.. code-block:: text

   PASS ci-function (2063 s)
   PASS ci-coverage (2340 s)
   PASS ci-mutants (2374 s)
   PASS ci-flow-port (1128 s)
   PASS ci-floorplan-negative (6 s)
   PASS ci-early (1256 s)
   ci: 6 passed, 0 failed
   rc=0 elapsed=2390 s

What did not run
----------------

``make signoff`` as one command was not run on this build: its steps ran one by one, in several runs of make on one build folder, and the partition's sign-off stands from 9ada18e (``--record``) and its ``--release`` run. The Murphi models were not run again.
