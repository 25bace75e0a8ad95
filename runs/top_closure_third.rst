Top, third closure build
========================

The top was rebuilt from its floorplan by ``make gds-top THREADS=8`` on the views of the partition of ``runs/port_closure_third.rst`` (port-register mean 265.6 ps at SS and 162.8 ps at FF). Against the second build it carries the slew and capacitance margins of the global-route repair (commit 28ad960) and a new stage after detailed routing, the routed ECO (``flow/eco_recut.tcl`` and ``flow/eco.tcl``, commits 68d2c08 to ca9f1ff), and it leaves out the clock re-cut at global route.

The cause
---------

The second build's top missed port skew at SS by 9 ps and hold on its input paths by 74 ps at SS, while its global-route estimates had held every port register within -27.0 and +18.7 ps of the mean. Per group of registers, the extraction and the estimates disagreed by strip. On the second build's routed layout, the mean arrival at SS of each group's registers stood against the mean of all the top's ``core_clk`` registers as follows (the estimate from global route run again on ``5_1_grt.odb``, mean 687.9 ps; the extraction from sign-off's run, mean 653.9 ps):

.. list-table::
   :header-rows: 1

   * - group
     - global-route estimate (ps)
     - sign-off extraction (ps)
   * - west 0 to 3
     - -3.1 to +2.2
     - +24.0 to +45.6
   * - west 4 to 7
     - -18.2 to -11.1
     - -23.0 to +16.8
   * - east 0 to 7
     - -9.5 to +20.4
     - -48.3 to +0.5

The east groups are fed along the channels and up the east strip, where few wires run beside the clock: the extracted capacitance of one 58 um tap run in the east strip was 5.6 fF, against 13.6 fF for the same run beside the trunk in the west strip. Global route estimates every wire of a layer alike, so its east arrivals came out some 60 ps late, and the cuts made on them left the east groups early and the west ones, with the partitions' pins, late against the mean. The input hold check compares the reference register, nearest the mean, with the late west registers that capture the host inputs.

The fix
-------

The routed layout is extracted and re-cut on the extracted arrivals, each line aimed at its partition's port registers, and then repaired and routed again (the specification's section Top clock trees). A reviewer read the first form of the change before the build (``doc/design_review.rst``, E1 to E10). Two findings changed it before the build: the target became the partition's port registers instead of the top's mean (E4), and the specification now gives the threshold and the order (E8).

Trials on a copy of the second build's routed top, in ``build/lead/top_eco_test`` and ``build/lead/top_eco_test2``:

- The first form, aimed at the top's mean, moved 32 ``core_clk`` and 4 ``ring_clk`` cells. The timing of the first extraction's wires then showed hold at -26.5 ps at SS and -18.2 ps at FF after 1,823 padding buffers, setup at -19.7 ps, and 16 slew pins (121 before). Global route had no overflow. The tool's hold repair alone had stopped on the first endpoint without setup room and placed 64 buffers, which is why the ECO pads each short endpoint on its own hold path.
- Its detailed route stopped at the start on ``DRT-0222`` (a pin that no guide visits), the outputs of line stages left with no load. The ECO now removes them as global route does.
- Aimed at the partitions, the re-cut found the partitions' port registers at 640.7 to 695.0 ps at SS, the west groups within 16 ps of them and the east groups 17 to 48 ps early, and moved 28 east cells one stage later each, adding 7 stages to lines that global route had shortened.

In the build itself, global route stopped twice with ``EST-0104`` (inconsistent parasitics state) at the input-hold step's wire estimate. Two experiments on the build's tree database found the cause: without the re-cut the step passes, and without the slew repair it still stops. The re-cut at global route is therefore left out (``flow/rbe_top/clock_recut.tcl`` returns at once there), and the routed ECO does the re-cut on extracted wires instead.

Build
-----

Floorplan to global route ran at 8 threads, detailed routing and the ECO at 12. The first detailed route stopped eight minutes in without a message while a trial's detailed route held 19 GB beside it, and was run again alone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - other
   * - clock tree, after repair
     - +12.9
     - -37.1 / -45.3
     - cell area 6,458.2 um2 (+25.1% on placement)
   * - global route, after repair
     - +0.1
     - -35.3 / -31.1
     - overflow 0; re-cut not run; 24 port-skew delay buffers; input-hold step 66 buffers, 861 inputs left for lack of setup slack
   * - detailed route
     - not timed
     - not timed
     - 0 markers (passes 9,902, then 489, 18, 0 in the last three)
   * - ECO, first extraction (the flow's extraction)
     - -81.3 (TNS -35,802.9)
     - -42.7 / -37.2
     - 151 slew and 3 capacitance pins; the worst setup paths from ``dev_req_ready[6]`` into the early east registers of row 6

The first ECO run aimed the re-cut at the partitions as extracted. The partitions' port registers stood at 655.8 to 714.6 ps at SS, rows 0 to 3 the latest, so the top's rows 0 to 3 stayed late while the rest moved toward their own partitions. On the first extraction's wires the second session then found the input hold at -107.2 ps at SS, the reference register in row 6 and the capturing one in row 3, and the port registers from -60.6 to +49.8 ps of their mean. That run was stopped during its detailed route (logs in ``build/lead/eco_stopped``). The ECO now delays the early partitions' feeds first (commit 92889a3). On the same routed layout its first session put 1, 1, 2 and 3 line stages in front of the ``core_clk`` pins of rows 4 to 7 (+22.4, +22.9, +44.8 and +62.3 ps at SS), which predicts the partitions within 702.8 to 718.1 ps at SS and 442.0 to 458.1 ps at FF, and moved 35 ``core_clk`` cells toward them, up to four stages later.
