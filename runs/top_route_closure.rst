Top, closure pass
=================

The top was rebuilt from synthesis with the closure changes: ready-decided registers off the clock gates, arrays mapped as written, the rail blockages and the new M7 to M9 grid, the designed ``scan_en`` tree and looped chains, and its own clock trees (``runs/top_clock_tree.rst``). Its stages ran one by one outside ``make`` (``build/scratch/top_chain*.sh``, not committed), because ``make`` would have rebuilt the partition under the running partition build: synthesis and floorplan at commit e1d7b9d, the grid from 07:22 with the tap cells of the blocked rows removed, placement, the clock tree (scripts of e1d7b9d), global route with the repair of commit 73f89df, detailed route from 08:32 and finish at 11:27. It was built on the first pass's partition views, and its GDS merges the rebuilt partition's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - other
   * - clock tree, after repair
     - +9.8
     - -132.7 / -124.0
     - 6,165 hold buffers; port registers -25.9 to +15.9 ps of their mean
   * - global route, after repair
     - +2.8
     - -61.4 / -46.8
     - overflow 0; every failing hold path starts at an input port
   * - detailed route
     - not timed
     - not timed
     - 0 markers, 2 h 47 min at 6 threads
   * - final, extracted (the flow's own report)
     - -79.7
     - -94.6 / -67.5
     - 134,473 um2 with the partitions, 77% of the core

The router's passes ended with 10,643, 1,016, 534, 11, 7, 7 and 0 markers, in 2 h 47 min, against 2 h 9 min for the first pass of the top.

Setup after extraction misses on two kinds of path. The reset tree's stage from the reset controller at the south end to the branch register of row 7 crosses the column in one cycle (``u_reset.core_pipe[1]`` to ``u_reset.g_branch[7].u_core.q``, -79.7 ps, and row 6, -52.0 ps). The coordinator's ``u_coord.load[1]`` reaches two clock gates' enables (-31.7 ps). The first pass's report listed other worst paths (``host_rsp_ready[0]`` to a gate enable), and whether these two failed there was not looked up. Both run the height of the column, where the clock paths of launch and capture part at the trunk's root and the derates act on some 600 ps of each, so they lose about 60 ps that a tree with the north rows clocked later would have given them. The reset branches of the far rows need a stage of their own part way up the column. This was reasoned from the paths and not tried.

Hold after extraction misses on input paths only, as at global route (``runs/top_input_hold.rst``): ``host_bisnp_ready[3]`` to ``g_port_regs[3].u_host_bisnp.skid_free``, -94.6 ps at SS and -67.5 ps at FF.

Sign-off's own figures for this layout are in the run table, from ``signoff run --only`` of the timing and IR groups.
