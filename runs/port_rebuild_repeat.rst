Partition rebuilt from a clean clone, and the top on it
=======================================================

The partition was built again from a clean clone of b9737a0 in an empty build folder, with ``make abstract-port gds-port THREADS=10``, the thread count of the committed build, at the lowest priority beside the top's sign-off and CI. Its stages' logs and databases were compared with the committed build's (the flow of 21efbda, whose partition stages hash the same inputs).

Synthesis, floorplan, power grid and placement repeated exactly: the placed DEFs are identical and the placement logs differ only in run times. The tree stage did not. Its log differs in one line, from ``optimize_mirroring`` (``flow/cts.tcl``), and its DEF in one cell:

.. code-block:: text

   committed  [INFO DPL-0020] Mirrored 16354 instances      hold9726 BUFx2_ASAP7_75t_R ... PLACED ( 918 8640 ) N
   rebuild    [INFO DPL-0020] Mirrored 16355 instances      hold9726 BUFx2_ASAP7_75t_R ... PLACED ( 918 8640 ) FN

From there the stages drift apart. The rebuild took 1 h 36 min, most of it in the detailed route at the lowest priority.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - committed build
     - rebuild
   * - global route, total usage
     - 428,369
     - 428,370
   * - hold buffers added at global route
     - 23
     - 24
   * - detailed route, markers by iteration
     - 12,912  2,604  2,053  59  2  2  0
     - 12,982  2,577  2,015  75  19  18  18  0
   * - final setup WNS at SS (flow's report)
     - +13.7 ps
     - +15.5 ps
   * - final hold WNS at FF (flow's report)
     - +6.9 ps
     - +7.0 ps
   * - mean clock arrival of the port registers at SS (the views)
     - 264.80 ps
     - 264.84 ps

The tree stage was then run four more times on the committed placement, each into a scratch folder, three side by side and one alone, while a rebuild of the top ran its first stages: twice at 10 threads, which mirrored 16,354 instances as the committed build had, and twice at one thread, which mirrored 16,355 as the rebuild had under load. The step's result thus depends on how its threads are scheduled, and at one thread it repeated. Why the threaded step differs, whether in ``detailed_placement`` or in ``optimize_mirroring`` itself, was not looked into. The abstract LEF is identical, and the three Liberty views differ in their figures. A clean rebuild of the block therefore gives figures close to, but not equal to, those of the committed incremental build, and the top, whose stages hash the partition's views, is built afresh on them. Running the legalization and ``optimize_mirroring`` of the placement and tree stages at one thread would be the first change before a release run. It changes the layout and rebuilds both levels, so it was not made here.

The top on the rebuilt partition
--------------------------------

In the same clone, pulled to 7de6134 (which adds ``mk/threads.mk`` and changes no stage's inputs), ``make gds-top`` then built the top on the rebuilt partition's views from 07:47, at the lowest priority but one, each stage at its pinned thread count. Every stage ran, from synthesis on. Against the committed build, on the flow's own reports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - committed build
     - rebuild
   * - worst setup slack at placement (ideal clocks)
     - +42.8 ps
     - +45.6 ps
   * - global route, setup and hold at SS
     - -6.1 ps, -11.7 ps
     - -10.0 ps, -17.6 ps
   * - first routed ECO, setup at SS and hold at SS and FF
     - -47.8 ps, -43.1 ps, -32.6 ps
     - -30.8 ps, -82.9 ps, -60.3 ps
   * - fourth routed round, setup at SS and hold at SS and FF
     - -9.3 ps, -5.1 ps, -12.3 ps
     - -38.5 ps, -9.2 ps, -23.0 ps
   * - fourth routed round, ``core_clk`` port registers about their mean at SS
     - -8.3 to +10.5 ps
     - -7.6 to +7.8 ps

Every stage ran to its end without an error, and both routes ended with 0 markers. The later rounds were tuned on the committed build's figures, and the rebuild reaches them from a different start: its fourth round ends 29 ps further from setup at SS. The sixth round then ended at -249.3 ps of setup at SS (TNS -378.3 ps) and -19.2 ps of hold at FF, with 11 slew pins up to 462.3 ps (``place7880/A``) and 1 capacitance pin, against the committed build's -47.1 ps, -12.0 ps and 11 slew pins, and the seventh at -249.3 ps; the run was stopped in the eighth round, and the final stage and sign-off did not run. The paths are read in the next section.

The top's setup miss
--------------------

The rebuild's seventh-round database (``5_9_swap.odb``) was timed later in a scratch session with the slow libraries, the sixth round's extraction and the flow's SDC in func (OpenROAD, two threads). The miss lies on two endpoints only, both on the coordinator's generation broadcast:

.. code-block:: text

   u_coord.gen$_SDFFCE_PN0P_ -> u_port7/coord_gen   -249.3 ps
   u_coord.gen$_SDFFCE_PN0P_ -> u_port6/coord_gen   -110.0 ps
   host_bisnp_ready[3] -> g_port_regs[3].u_host_bisnp.out_data[54]   -1.2 ps

   Fanout  Cap   Slew   Delay    Time
        1  18.0  302.6  159.2  1026.9 ^ place8138/Y (HB3xp67_ASAP7_75t_SL)
        1  24.1  402.7  191.0  1431.0 ^ place8135/Y (HB3xp67_ASAP7_75t_SL)

Both cells were BUFx3 LVT repeaters in the fourth round's database (``5_6_vt.odb``) and are HB3xp67 SLVT hold buffers in the sixth round's (``5_8_close.odb``), read from the databases by odb. No other cell outside the hold pads changed so, and the committed layout holds no such cell. Within the sixth round they changed in its setup repair, whose worst endpoint was ``u_port7/coord_gen``:

.. code-block:: text

       0* |  0 |  0 | 0 | 0 | 0 | +0.0% |  -38.456 |  -58.8 | -182.4 | 59 | u_port7/coord_gen
      74+ |  0 | 13 | 0 | 0 | 0 | +0.0% |   -1.759 |   -1.8 |   -1.8 |  1 | u_port7/coord_gen
    final |  0 | 21 | 0 | 0 | 0 | +0.0% | -178.508 | -178.5 | -222.3 |  2 | u_port7/coord_gen
   [INFO RSZ-0051] Resized 21 instances: 10 up, 0 up match, 0 down, 11 VT

The repair was run again in a scratch session on the rebuild's fourth-round database and extraction, with the round's dont-use list and margins and the clock-leaf split left out (``repair_design``, then ``repair_timing``; OpenROAD at three threads). It gave the same table and the same final -178.5 ps, and comparing every instance's master before and after showed five swaps across cell families:

.. code-block:: text

   after timing: eco_hold_30273030081 HB3xp67_ASAP7_75t_SL -> BUFx2_ASAP7_75t_R
   after timing: eco_hold_30273730088 HB3xp67_ASAP7_75t_SL -> BUFx2_ASAP7_75t_R
   after timing: eco_hold_30275330104 HB3xp67_ASAP7_75t_SL -> BUFx2_ASAP7_75t_R
   after timing: place8135 BUFx3_ASAP7_75t_L -> HB3xp67_ASAP7_75t_SL
   after timing: place8138 BUFx3_ASAP7_75t_L -> HB3xp67_ASAP7_75t_SL

``report_equiv_cells`` on the database lists only the BUFx sizes and flavours as equivalent to BUFx3, so these are not moves that the resizer offers; three hold pads and two repeaters appear to have exchanged masters when it restored its state. With the five cells returned to their earlier masters and the timing updated from scratch:

.. code-block:: text

   routed ECO repro_timing slow: setup WNS -178.5 TNS -222.3, hold WNS -9.2 TNS -102.0 ps
   routed ECO repro_reverted slow: setup WNS 0.9 TNS 0.0, hold WNS -9.2 TNS -102.0 ps

``get_property dont_use`` read 0 for HB3xp67 after the round's ``set_dont_use``, so the dont-use list does not show whether the resizer would have chosen it. Design review E36 records the finding. The flow now does so: ``repair_timing_checked`` (``flow/pnr_setup.tcl``) takes the place of ``repair_timing`` in every stage. Run in the same scratch session in place of the plain repair, it printed ``repair check: 5 cells returned to their masters`` and left +0.9 ps of setup at SS. The scratch scripts (``build/scratch/r12/close_repro.tcl`` and ``close_repro2.tcl``) are not kept.

Rebuild with the flow of 053eee2
--------------------------------

``make signoff`` was started at 14:03 in a clean clone of 053eee2 with an empty build folder (``nice -n 10``, beside the top's sign-off runs, flat timing, the hand-off build and CI). Its first step, ``signoff-port``, built the partition and ran its sign-off in 73 min 30 s:

.. code-block:: text

   [INFO DPL-0020] Mirrored 16355 instances            (tree stage, one thread)
   repair check: 0 cells returned to their masters     (tree stage and global route)
   final slow: setup WNS 15.5 TNS 0.0, hold WNS 23.0 TNS 0.0 ps
   final fast: setup WNS 271.6 TNS 0.0, hold WNS 7.0 TNS 0.0 ps
   SIGNOFF PASS rbe_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS signoff-port (4410 s)

Its abstract LEF, its three Liberty views, its clock file and its routed DEF are byte for byte those of the earlier rebuild above, which mirrored 16,355 cells at 10 threads under load. Two builds of the partition thus agree exactly, and the committed partition (16,354 cells mirrored) is the odd one. The sign-off figures lie within 2% of ``runs/signoff.csv`` (its ``record`` check passed). ``lock`` was not applicable in the clone, because the clone stood outside the project's work folder, where the locked limits are compared. The top's stages followed, against the earlier rebuild on the same partition views (flow's own reports):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - earlier rebuild (7de6134)
     - this rebuild (053eee2)
   * - placement, setup at SS
     - +45.6 ps
     - +45.6 ps
   * - tree, setup at SS and hold at SS after repair
     - +14.0 ps, -54.7 ps
     - +13.9 ps, -54.7 ps
   * - global route, setup and hold at SS
     - -10.0 ps, -17.6 ps
     - -2.8 ps, -24.4 ps
   * - first routed ECO, setup at SS and hold at SS and FF
     - -30.8 ps, -82.9 ps, -60.3 ps
     - -35.4 ps, -73.5 ps, -55.9 ps

Every repair so far printed ``repair check: 0 cells returned to their masters``. The one-thread legalization moves the top off the earlier rebuild's path from the tree stage on, so the two top builds are not compared cell for cell. At 17:10 the fourth routed round was running; the rest of the top's stages, its sign-off and the project's scripts had not run when this was written.
