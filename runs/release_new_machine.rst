Rebuild on a new machine: make signoff at fded954 and dff471b
=============================================================

This record follows ``runs/release_rebuild.rst``. The build folder of that record was on a machine that has since been replaced, and the layouts that it describes (ffe294f, 05cd80c) no longer exist. The build below is on a new machine of the same kind (15 cores, 48 GB), in a clean clone of the project with its ``build`` a link to an empty folder (``/var/cache/kingaroy/rel/build``), nothing else running beside it but short scratch sessions.

make signoff runs side by side (fded954)
----------------------------------------

``make signoff`` ran its steps one after the other: the partition's sign-off waited for nothing but blocked the top's stages for about 15 minutes, and the partition's scripts waited for the top. From fded954, ``scripts/make_signoff.sh`` runs them in three phases: the partition's stages, then its sign-off and scripts (``-j 3``) beside the top's stages, then the top's sign-off (``-j 11``) beside its SLVT, channel, scan-shift and four-state scripts, and flat timing and the IR budget, which read both levels' sign-off folders, last. Each level's stages are steps of their own (``stages-port``, ``stages-top``), so the summary counts 13 steps. ``SIGNOFF_FLAGS=--record`` passes ``--record`` to both sign-off runs. The order was tried with a stand-in for ``make`` that ends each step after a short wait and fails one (``signoff: 12 passed, 1 failed``, exit 1, every step's status in the summary). The stages' inputs do not change, so the stages are the same as before.

``make signoff SIGNOFF_FLAGS=--record`` started at 02:48 in the clean clone of fded954:

.. code-block:: text

   PASS stages-port (3890 s)
   PASS signoff-port (2442 s)
   PASS utilization-port (3 s)
   PASS scan-shift-port (57 s)
   PASS four-state-port (10 s)

The partition
-------------

The partition's stages took 65 minutes at 10 threads, 37 of them in detailed routing (0 markers). Its figures differ from the rebuild of 053eee2 on the first machine, and equal those of the layout committed before the rebuilds:

.. code-block:: text

   [INFO DPL-0020] Mirrored 16354 instances            (tree stage, one thread; 16,355 twice on the first machine)
   repair check: 0 cells returned to their masters     (tree stage and global route)
   final slow: setup WNS 13.7 TNS 0.0, hold WNS 22.7 TNS 0.0 ps
   final fast: setup WNS 271.4 TNS 0.0, hold WNS 6.9 TNS 0.0 ps

Its sign-off, in the same ``make signoff``, at three cores beside the top's stages (``build/signoff/rbe_port/report.json``):

.. code-block:: text

   SIGNOFF PASS rbe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed in this clone. Setup +13.7 ps at SS, hold +22.7 ps at SS, +15.3 ps at TT and +6.9 ps at FF, the port skew figure 52.7 ps and clock slew 52.7 ps (both checks passed), 17.65 mW, IR drop 0.316% (2.21 mV), 29 of 30 and 18 of 20 mutants, 100% of lines and 99.6% of branches, utilization 51.1%, 28,641 cells without buffers and ties. The first machine's rebuild gave +15.5 ps of setup and +7.0 ps of hold at FF. Legalization and mirroring run on one thread since 053eee2 and repeated twice on the first machine; on the second, the same flow gives the other result. One machine repeats its own build; two machines of one kind need not (design review E35). The top built on this partition therefore differs from the top of the first machine, whose twelfth round listed endpoints by name.

Sign-off's view in the twelfth round (dff471b)
----------------------------------------------

Design review E37 had left the cause open: the flow's timing read the top's outputs about 45 ps looser than sign-off. A scratch session on this build's tree-stage database (``build/lead/e37_probe.tcl``, not committed; OpenSTA in OpenROAD, slow corner, ``report_checks -format full_clock_expanded``) timed ``host_rsp_data[83]`` with each SDC:

.. code-block:: text

   flow's SDC (reference register g_port_regs[0].u_dev_req.out_data[0])
      launch:  31.09   45.72 ^ core_clk_root/Y (BUFx12_ASAP7_75t_L)
      capture: 31.09  954.72 ^ core_clk_root/Y (BUFx12_ASAP7_75t_L)   ... 1722.71 reference register CLK
                0.00 1695.71   clock reconvergence pessimism
             -590.00 1105.71   output external delay               slack 225.73
   sign-off SDC (mean as a number)
                0.00  909.00   clock network delay (propagated)
             -164.84  717.16   output external delay               slack -162.82
   a register-to-register path in the flow's session
      launch:  31.09   45.72 ^ core_clk_root/Y
      capture: 27.12  948.35 ^ core_clk_root/Y
               26.65 1325.58   clock reconvergence pessimism

The capture path to the reference register carries the launch's late-derated delays and no reconvergence credit, where a register's capture path gets the early derate and its credit. OpenSTA takes the reference register's arrival at the path's own side of the derate: late for setup, early for hold. On an output that side is the capture, and it favours the check; on an input it is the launch, and it hurts it. (On this unbalanced tree-stage database the two SDCs lie far apart; the final layout's difference was about 45 ps.)

The twelfth round therefore also reads sign-off's view of its own layout. ``flow/settle_view.tcl`` reads the eleventh round's database and extraction with ``constraints/rbe_top_signoff.sdc``, one mode and one corner a session (func and shift, setup at SS and hold at FF, four sessions of three threads side by side), and writes the endpoints under 4 ps. ``flow/eco_settle.tcl`` adds them to its list, worst first, up to 40, and mends them as before. Its list keeps only the flat-timing endpoint ``u_port7/coord_gen``; the six endpoints of the first machine's sign-off are dropped. The mechanics were tried in a scratch copy on this build's first-ECO database (route before the ECO, its extraction):

.. code-block:: text

   settle view func fast: 61 endpoints under 4.0 ps of hold, worst -38.0 ps
   settle view func slow: 8 endpoints under 4.0 ps of setup, worst -31.5 ps
   settle view shift fast: 61 endpoints under 4.0 ps of hold, worst -38.0 ps
   settle view shift slow: 0 endpoints under 4.0 ps of setup, worst 612.2 ps
   settle: 7 listed endpoints, 5 more from sign-off's view, 64 under the margin left out
   settle: 10 cells took another flavour, 12 endpoints, 7 short of what was asked

(That trial had the old list of seven and a limit of five.) On that database the input hold paths read -66.8 ps in the flow's timing and -38.0 ps in sign-off's view, the other side of E37. About 10 s went to each endpoint.

The ``make signoff`` of fded954 was stopped when the top's first routed ECO had ended (05:43), the clone was moved to dff471b, which changes the twelfth round and documents only, and ``make signoff SIGNOFF_FLAGS=--record`` was started again there. Its stages up to the first ECO have the same inputs at both commits and were taken as built (``PASS stages-port (1 s)``); the partition's sign-off ran again.

An out-of-memory stop, and a fault of the side-by-side steps
------------------------------------------------------------

In the run at dff471b the partition's sign-off passed again (``PASS signoff-port (2492 s)``, its three scripts too). The top's fourth round ended, and its sixth round's router was stopped at 06:11 by the kernel (``Out of memory: Killed process 30274 (openroad.bin) ... anon-rss:36499792kB``). It held 36.5 GB while the partition's sign-off and a CI run of the project (``.ci/run`` from a clean clone at the lowest priority, 1,568 s, ``ci: 6 passed, 0 failed``) ran beside it on the 48 GB machine. ``stages-top`` failed. The top's sign-off step and its scripts' step then both started the sixth round again, in two makes on one build folder: one removed the other's folder, and the second router was stopped for memory too (``Killed process 31005 ... anon-rss:19044476kB``). The round's third start, by the SLVT step's make, ran alone. That run will end with its top's sign-off, flat timing and IR budget failed, since they ran before the top was built.

From a2db733, a step whose level's stages did not pass is reported failed without running (``stages-top did not pass, so signoff-top was not run``), so no two makes build one stage. Tried with the stand-in for ``make``, failing ``stages-top``: ``signoff: 5 passed, 8 failed``, each top step named with the step that it waited for. The top's routing rounds need up to 37 GB, so nothing larger than the partition's sign-off may run beside them.

The partition's pictures of this build
--------------------------------------

``make runs/rbe_port_ir_VDD.png runs/rbe_port_ir_VSS.png runs/rbe_port_routed.png`` in the clone (dff471b), from the final DEF and the voltage tables of the partition's sign-off at dff471b: the two IR maps came out byte for byte equal to the committed ones, which were drawn from the layout committed before the rebuilds, and the routed picture replaces the one of the first machine's rebuild.

The top's rounds, as far as they had run
----------------------------------------

The flow's own report after each round of this build (the flow's SDC, slow and fast corners in one session):

.. code-block:: text

   routed ECO after slow: setup WNS -47.8 TNS -6528.7, hold WNS -43.1 TNS -11855.0 ps        (first ECO)
   routed ECO vt_after slow: setup WNS -9.3 TNS -415.8, hold WNS -5.1 TNS -26.3 ps           (fourth round)
   routed ECO vt_after fast: setup WNS 107.9 TNS 0.0, hold WNS -12.3 TNS -502.6 ps
   routed ECO close_after slow: setup WNS -47.1 TNS -73.4, hold WNS -1.9 TNS -1.9 ps         (sixth round)
   routed ECO swap_pass3 slow: setup WNS -2.2 TNS -12.0, hold WNS 3.7 TNS 0.0 ps             (seventh round)
   routed ECO swap_pass3 fast: setup WNS 105.2 TNS 0.0, hold WNS -12.0 TNS -397.2 ps
   routed ECO tune_pass2 slow: setup WNS -1.8 TNS -5.3, hold WNS -1.0 TNS -1.0 ps           (ninth round)
   routed ECO short_after slow: setup WNS -1.8 TNS -5.3, hold WNS -1.0 TNS -1.0 ps          (tenth round)
   routed ECO short_after fast: setup WNS 107.8 TNS 0.0, hold WNS -8.6 TNS -225.4 ps

The sixth round's seam passes went from 312 to 110 to 66 markers not in the first ECO's layout in their first three passes. In the eighth round the router stopped on three pins without access point (``u_ring.answer_data[16]/D``, ``u_coord.batch_dpa[98]/D``, ``g_port_regs[5].u_host_birsp.skid_data[23]/SI``), the same three pins as on the first machine, and the round's second attempt routed those nets again. The eleventh round was running at 09:20. The twelfth round, the final stage, the top's sign-off, flat timing and ``--release`` of both levels had not run when this section was written, and at the rounds' pace (about 35 minutes a routed round) the top's sign-off could not end within this working session. The build folder is outside the repository; if it is lost, ``make signoff`` from a clean clone rebuilds it in about 7 hours on this machine (65 minutes for the partition, about 5 hours for the top's rounds, 45 minutes for the top's sign-off).

The twelfth round with sign-off's view, and the top's sign-off started
----------------------------------------------------------------------

The eleventh round ended with the flow's view at setup -0.3 ps at SS and hold -7.7 ps at FF, and 0 slew violations. The twelfth round of dff471b (``build/rbe_top/5_14_settle*.log``):

.. code-block:: text

   settle view func fast: 4 endpoints under 4.0 ps of hold, worst 2.2 ps
   settle view func slow: 2 endpoints under 4.0 ps of setup, worst -6.9 ps
   settle view shift fast: 4 endpoints under 4.0 ps of hold, worst 2.2 ps
   settle view shift slow: 0 endpoints under 4.0 ps of setup, worst 599.2 ps
   settle: 1 listed endpoints, 6 more from sign-off's view, 0 under the margin left out
   settle: setup u_port7/coord_gen, sign-off -18.3 ps; here 56.3 -> 79.8 ps, asked 78.6 ps; place8138 BUFx24_ASAP7_75t_L>SL, place8139 BUFx2_ASAP7_75t_L>SL, place8140 BUFx3_ASAP7_75t_L>SL
   settle: setup host_rsp_data[45], sign-off -6.9 ps; here 37.7 -> 63.5 ps, asked 48.5 ps; _21541_ INVx1_ASAP7_75t_R>L
   settle: hold g_port_regs[5].u_dev_req.skid_data[71]$_DFF_P_/SI, sign-off 2.2 ps; here 2.2 -> 12.9 ps, asked 6.2 ps; g_port_regs\[6\].u_dev_rsp.out_data\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L>R
   settle: hold g_port_regs[5].u_dev_req.skid_data[54]$_DFF_P_/SI, sign-off 2.5 ps; here 2.5 -> 13.0 ps, asked 6.5 ps; g_port_regs\[6\].u_dev_rsp.out_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L>R
   settle: setup host_rsp_data[11], sign-off 2.7 ps; here 47.2 -> 76.7 ps, asked 51.2 ps; _22992_ INVx1_ASAP7_75t_R>L
   settle: hold g_port_regs[2].u_host_bisnp.out_data[52]$_DFF_P_/SI, sign-off 2.7 ps; here 2.7 -> 2.7 ps, asked 6.7 ps; no swap
   settle: hold g_port_regs[3].u_host_rsp.out_data[5]$_DFF_P_/SI, sign-off 3.1 ps; here 3.1 -> 3.1 ps, asked 7.1 ps; no swap
   settle: 7 cells took another flavour, 7 endpoints, 2 short of what was asked

(In these lines "sign-off" is the slack in sign-off's view, on the flow's extraction.) The view found the output ``host_rsp_data[45]`` at -6.9 ps, where the flow's own timing read +37.7 ps: the same 45 ps of design review E37, on an output that no hand list named. Two scan links stayed at +2.7 and +3.1 ps in the view, since no flavour swap on their paths gained. The final stage and GDS ended at 09:32. A watcher then started ``make signoff SIGNOFF_FLAGS=--record`` in the clone at 557fba8, whose stages are those of dff471b (its move to the head of main stopped on a changed picture in the clone): ``stages-top (14 s)``, ``slvt-final``, ``channels-top`` and ``scan-shift-top`` passed, and the top's sign-off was running when this section was written (09:40). Its verdict, flat timing, the IR budget and ``--release`` are not in this record.

At 10:00 the top's sign-off in that run (``build/signoff/signoff-top.log``) had passed 25 checks, none failed: lock, design, size, placement, structure, equiv, grid, bench, parasitics, electrical, slack (36 of 36 items), corners, crossings, coverage, macros, rtl, power, lvs, routing, gatesim, ir, exceptions, clocks, constrained and sdc. drc, mutants and the rest were still running, and the verdict is not in this record.

The top's verdict, and a fault of the side-by-side steps
--------------------------------------------------------

The top's sign-off ended ``SIGNOFF FAIL rbe_top (not signed off): 28 passed; failed: levels`` (2,429 s), with ``fail rbe_port: no run of its own has judged this GDS``. Every other check passed, drc and mutants included: setup +5.8 ps and hold +2.7 ps, 21.68 mW as recorded, 49,884 timed endpoints. ``levels`` failed because the partition's sign-off of the same ``make signoff`` ran beside it and had emptied its own folder, so no finished partition run was there to read. From this commit, the top's sign-off waits for the partition's steps. ``make signoff`` ended ``signoff: 10 passed, 3 failed`` (top sign-off, flat timing and the IR budget not run). The top's row in ``runs/signoff.csv`` is from this run. Flat timing, the IR budget, ``--release`` and version 1.0 have not run on this layout.
