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

The routed layout is extracted and re-cut on the extracted arrivals, each line aimed at its partition's port registers, and then repaired and routed again (the specification's section Top clock trees). The first form of the change was reviewed before the build (``doc/design_review.rst``, E1 to E10). Two findings changed it before the build: the target became the partition's port registers instead of the top's mean (E4), and the specification now gives the threshold and the order (E8).

Trials on a copy of the second build's routed top, in ``build/scratch/top_eco_test`` and ``build/scratch/top_eco_test2``:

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

The first ECO run aimed the re-cut at the partitions as extracted. The partitions' port registers stood at 655.8 to 714.6 ps at SS, rows 0 to 3 the latest, so the top's rows 0 to 3 stayed late while the rest moved toward their own partitions. On the first extraction's wires the second session then found the input hold at -107.2 ps at SS, the reference register in row 6 and the capturing one in row 3, and the port registers from -60.6 to +49.8 ps of their mean. That run was stopped during its detailed route (logs in ``build/scratch/eco_stopped``). The ECO now delays the early partitions' feeds first (commit 92889a3). On the same routed layout its first session put 1, 1, 2 and 3 line stages in front of the ``core_clk`` pins of rows 4 to 7 (+22.4, +22.9, +44.8 and +62.3 ps at SS), which predicts the partitions within 702.8 to 718.1 ps at SS and 442.0 to 458.1 ps at FF, and moved 35 ``core_clk`` cells toward them, up to four stages later.

Rebuild from an empty build folder
----------------------------------

The build folder was lost with the machine before the feed-balanced ECO had finished, so the top was built again from synthesis by ``make gds-top THREADS=12`` with the flow of commit 6ea3108, on the views of the rebuilt partition (``runs/port_closure_third.rst``, port-register mean 264.8 ps at SS and 162.3 ps at FF). The stages before the ECO gave nearly the third build's figures.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - other
   * - clock tree, after repair
     - +10.9
     - -35.9 / -46.9
     - cell area 6,452.9 um2 (+25.0% on placement)
   * - global route, after repair
     - +1.8
     - -36.1 / -35.0
     - overflow 0
   * - detailed route
     - not timed
     - not timed
     - 0 markers in 30 min at 12 threads (passes: 9,462, 857, 466, 16, 1, 1, 0)
   * - ECO, first extraction
     - -86.0 (TNS -29,527.3)
     - -43.0 / -38.6
     - 108 slew and 1 capacitance pins; port registers -64.5 to +58.3 ps of their mean of 660.7 ps

First ECO run
~~~~~~~~~~~~~

The feed balancing put 2, 2, 2 and 3 line stages in front of the ``core_clk`` pins of rows 4 to 7 (+45.1, +46.9, +44.8 and +65.9 ps at SS), which predicted the partitions' port registers within 698.4 to 713.5 ps at SS. The re-cut then moved 40 ``core_clk`` and 2 ``ring_clk`` cells, most of them two or three stages later, and added 15 stages at the ends of lines. After the second session's repair and the fresh route, the flow's own extraction read:

.. code-block:: text

   routed ECO after slow: setup WNS -98.7 TNS -50845.1, hold WNS -107.6 TNS -22872.5 ps
   routed ECO after fast: setup WNS 74.1 TNS 0.0, hold WNS -65.6 TNS -24797.1 ps
   routed ECO after: 39 slew and 0 capacitance violations
   port registers of core_clk, eco_after round 1: 5196, mean 705.9 ps, from -46.2 to +62.9 ps

Sign-off of that layout (``signoff run signoff/rbe_top.toml -j 12 --record``) found three faults of the ECO besides the timing:

.. code-block:: text

   fail loop: 12 combinational loops not listed under [[allow]] what = "loop": (port_out_scan_out_12_), ...
   fail drivers: 12 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[12], ...
   fail setup/func/SS: -0.12194 ns (at least 0), host_rsp_ready[6] to g_port_regs[6].u_host_rsp.out_data[0]$_DFF_P_/D; 2219 of 18918 endpoints miss
   fail hold/func/SS: -0.084125 ns (at least 0), host_rsp_ready[4] to g_port_regs[4].u_host_rsp.out_data[15]$_DFF_P_/D; 427 of 18881 endpoints miss
   fail hold/func/FF: -0.052475 ns (at least 0), host_bisnp_ready[4] to g_port_regs[4].u_host_bisnp.out_data[3]$_DFF_P_/D; 666 of 18881 endpoints miss
   fail port_skew/func/SS/core_clk: 0.06139 ns (at most 0.04545), g_port_regs[4].u_host_bisnp.out_data[39]$_DFF_P_/CLK at 0.7688, mean 0.7074; 284 of 5192 port registers over
   fail slew/func/SS: 39 pins over; worst wire6223/A 0.4238 ns (at most 0.32)

The causes, from the flow's reports and the database:

- The output-port buffers moved the port onto a new net and left the partition pin on the old one, which kept the port's name (``scan_out[12]``). The netlist writes that name for the buffer's input, so the port drove its own buffer. The buffer now takes the partition pin onto a net of its own (commit ecb5400).
- Both sessions read the constraints before the extracted wires, so ``at_mean_arrival`` picked the input and output reference register on arrivals without wires. In the second session it was a register behind a clock gate that the re-cut had moved three stages later, and the repair worked against it. The second session now reads the wires first.
- The worst setup path after the route runs through a 134 ps ``HB4xp67`` that the tool's hold repair placed on the net of a ready input's select logic, where the first extraction's wires showed setup room that the new route did not leave. The tool's hold repair is left out. The padding of the ECO, which places a chain only where the setup slack covers the chain's delay and 20 ps, stays.
- The re-cut itself did not bring the port registers together: its prediction on the first extraction's wires was -46.5 to +29.8 ps, and the route made it -46.2 to +62.9 ps. A cut moves its cells' load from one stage to another and, for the moved and added stages, the prediction has only the old wires (design review E1 and E3). One round of re-cut on those wires does not reach 45 ps here.

A second re-cut round on the first run's routed layout was started in a scratch folder as a trial, with the constraint-order and hold-repair fixes. It was stopped during its first session, before any result, so that its detailed route would not run beside the flow's, and it decided nothing.

Second ECO run
~~~~~~~~~~~~~~

With the three fixes (commit ecb5400) the ECO ran again from the same routed database, ``make gds-top THREADS=12``. Its first session gave the same re-cut as before. The second session, now reading the wires before the constraints, found hold at -58.1 ps at SS after the re-cut where the first run had found -100.5 ps, padded 169 endpoints and left 2,554 for lack of setup slack. The route took 30 min to 0 markers (passes: 9,908, 914, 486, 5, 0).

.. code-block:: text

   routed ECO after slow: setup WNS -30.0 TNS -1418.2, hold WNS -67.2 TNS -26963.6 ps
   routed ECO after fast: setup WNS 112.5 TNS 0.0, hold WNS -52.4 TNS -53171.3 ps
   routed ECO after: 43 slew and 0 capacitance violations
   port registers of core_clk, eco_after round 1: 5196, mean 704.0 ps, from -36.1 to +53.3 ps

Sign-off ran in full (``signoff run signoff/rbe_top.toml -j 12 --record``, commit e8a8d8d, with the partition's run of ``runs/port_closure_third.rst`` in ``build/signoff/rbe_port``)::

   SIGNOFF OPEN rbe_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   fail setup/func/SS: -0.013436 ns (at least 0), host_bisnp_ready[5] to g_port_regs[5].u_host_bisnp.out_data[0]$_DFF_P_/D; 17 of 18918 endpoints miss
   fail hold/func/SS: -0.081476 ns (at least 0), host_bisnp_ready[4] to g_port_regs[4].u_host_bisnp.skid_free$_SDFF_PN1_/D; 2031 of 18881 endpoints miss
   fail hold/func/FF: -0.052914 ns (at least 0), host_bisnp_ready[4] to g_port_regs[4].u_host_bisnp.skid_free$_SDFF_PN1_/D; 2558 of 18881 endpoints miss
   fail port_skew/func/SS/core_clk: 0.051651 ns (at most 0.04545), g_port_regs[4].u_host_bisnp.out_data[26]$_DFF_P_/CLK at 0.7572, mean 0.7056; 67 of 5192 port registers over
   fail slew/func/TT: 60.66 ps (at most 60), u_ring.u_acknowledge_sync.meta$_DFF_P_/CLK; 1 of 8244 pins over
   fail slew/func/SS: 43 pins over; worst _37640_/Y 0.4335 ns (at most 0.32), _37653_/Y 0.4208 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - second build
     - first ECO run
     - second ECO run
   * - setup in func at SS
     - -31.3 ps (40 endpoints)
     - -121.9 ps (2,219)
     - -13.4 ps (17)
   * - hold at SS / FF
     - -73.9 / -55.2 ps
     - -84.1 / -52.5 ps
     - -81.5 / -52.9 ps
   * - port skew at SS
     - 54.6 ps (442 over)
     - 61.4 ps (284 over)
     - 51.7 ps (67 over)
   * - clock slew at TT
     - 55.2 ps
     - not read
     - 60.66 ps (1 pin over)
   * - slew pins at SS
     - 121
     - 39
     - 43
   * - structure, netlist equivalence, gate-level runs, power, IR
     - pass
     - fail (the ``scan_out`` loops)
     - pass
   * - ``levels``
     - fail (partition open)
     - its pending row to be removed
     - pass
   * - IR drop VDD / VSS
     - 0.69% / 0.82%
     - not run
     - 0.711% / 0.820%
   * - power
     - 162.3 mW
     - not run
     - 162.5 mW

The ECO brought setup from -86.0 ps on the first extraction to -13.4 ps, and the port skew from 64.5 ps to 51.7 ps, but left hold on the input paths at some -80 ps at SS. Three different attempts on that hold miss have now run: the input-hold step at global route (``runs/top_input_hold.rst``), the per-endpoint padding of the routed ECO, and the ECO's feed balancing and re-cut, which aim every line at its partition. Each leaves the ready inputs' hold-mux paths short, because a path from a port gets no reconvergence credit and the derates act on some 700 ps of clock path on each side, while those paths have the setup room for only part of the padding. The best figure is this build's, -81.5 ps at SS and -52.9 ps at FF. What limits it is the top's insertion, which the partition's tree sets. A shorter partition tree, or a second re-cut round on the re-routed layout, is the next step. Neither was run.

The one clock pin over the slew limit at TT is new in this build: a ring synchronizer's clock pin (60.66 ps). Its path was not read.

The layout picture ``runs/rbe_top_routed.png`` and the IR maps ``runs/rbe_top_ir_VDD.png`` and ``runs/rbe_top_ir_VSS.png`` (``scripts/ir_map.py``) come from this build and run.
