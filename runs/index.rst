Runs
====

One row for each run that decided something. Slack at placement is setup slack at SS with ideal clocks, from the flow's own report. After the clock tree, setup is at SS and hold at SS and FF with propagated clocks, on placement-estimated wires after the tree and on global-route parasitics after global route. From commit 2ed0642 on, the flow's stages time its own mode (func with the scan ports free). DRC is the router's count of markers. Area is the placed cell and macro area, with its share of the core, or the cell area after the tree and repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area or result
     - record
   * - rbe_port synthesis, SLICES 64
     - 3596a4b
     - synthesis
     - -19.6
     - -119.5
     - not measured
     - not measured
     - not measured
     - 33,412 cells
     - port_synth_first
   * - rbe_port synthesis, SLICES 32
     - c443512
     - synthesis
     - not timed
     - not measured
     - not measured
     - not measured
     - not measured
     - 30,406 cells
     - port_synth_first
   * - rbe_port placement
     - c443512
     - placement
     - -30.7
     - -751
     - not measured
     - not measured
     - not measured
     - 7,278 um2 (46%)
     - placement_first
   * - rbe_top placement
     - c443512
     - placement
     - -61.6
     - not measured
     - not measured
     - not measured
     - not measured
     - 132,646 um2 (76%)
     - placement_first
   * - rbe_port placement
     - 501e509
     - placement
     - +58.2
     - 0
     - not measured
     - not measured
     - not measured
     - 7,273 um2 (46.2%)
     - placement_first
   * - rbe_top placement
     - 501e509
     - placement
     - +127.5
     - 0
     - not measured
     - not measured
     - not measured
     - 132,649 um2 (76.2%)
     - placement_first
   * - testbench, first
     - 90acdc1
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 9 of 11 runs pass
     - bench_first
   * - testbench
     - f328877
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 11 of 11 runs pass
     - bench_first
   * - mutants, first
     - c443512
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 21 of 30 caught
     - mutants_first
   * - mutants
     - 1795afe
     - RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 29 of 30, control 19 of 20
     - mutants_first
   * - rbe_port clock tree and global route, first
     - 1c87a3e
     - global route
     - -22.9
     - -170.9
     - +22.1 SS, -1.6 FF
     - 0
     - not measured
     - 5,299 um2 of cells (+7.6%)
     - port_cts_grt_trial
   * - rbe_port clock tree and global route
     - 1c87a3e
     - global route
     - +10.9
     - 0
     - +25.4 SS, +13.6 FF
     - 0
     - not measured
     - 5,352 um2 of cells (+8.7%, 49%)
     - port_cts_grt_trial
   * - place step on bad floorplans
     - 1c87a3e
     - placement
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - overlap and out-of-core macros fail the step; a disconnected supply pin is healed
     - place_checks_negative
   * - CI from a clean clone
     - 75fe6fe
     - placement
     - +58.2
     - 0
     - not measured
     - not measured
     - not measured
     - 6 of 6 steps pass in 42 minutes
     - none
   * - rbe_port placement, 12 scan chains stitched
     - 2ed0642
     - placement
     - +46.5
     - 0
     - +13.1 SS, -7.7 FF
     - not routed
     - not measured
     - 7,290 um2 (46%)
     - scan_tree_first
   * - rbe_port clock tree, chains in place order
     - 2ed0642
     - clock tree
     - -83.3 before repair
     - -489.5
     - -65.3 FF before repair
     - not routed
     - not measured
     - hold repair stopped at 6,964 buffers (RSZ-0060)
     - scan_tree_first
   * - rbe_port clock tree, chains reordered by arrival
     - 8812f25
     - global route
     - +7.6
     - 0
     - +21.8 SS, +4.4 FF
     - 0
     - not measured
     - 5,656 um2 of cells (+14.5%), 4,956 hold buffers
     - scan_tree_first
   * - rbe_top clock tree, partitions on the stock tree
     - 2ed0642
     - clock tree
     - -2,070.4
     - -1,647,839
     - -2,122.5 SS
     - not routed
     - not measured
     - 4.2 ns of latency, 1,233 delay buffers
     - scan_tree_first
   * - rbe_top clock tree, partitions fed by insertion delay
     - b6bcf9f
     - global route
     - -157.4
     - -6,332.1
     - -405.1 SS, -330.8 FF
     - 0
     - not measured
     - 6,446 um2 of cells (+35.2%), 11,296 hold buffers
     - scan_tree_first
   * - rbe_port detailed route and extraction
     - 8812f25, fbdd840
     - GDS
     - +22.6
     - 0
     - +12.9 SS, -5.7 FF
     - 0
     - 1
     - 50.9% routed
     - port_route_first
   * - rbe_port first full sign-off
     - fbdd840
     - sign-off
     - +22.6
     - 0
     - -5.7 FF, -110.6 shift SS
     - 0
     - 1 (routing)
     - SIGNOFF FAIL, 16.3 mW, IR 0.586%
     - port_signoff_first
   * - rbe_top detailed route and extraction
     - b6bcf9f, fbdd840
     - GDS
     - -131.2
     - -20,119.2
     - -319.4 SS, -294.6 FF
     - 0
     - 0
     - 134,409 um2 design area (77%)
     - top_route_first
   * - flat timing of the nine netlists
     - 04628b2
     - sign-off outputs
     - -857.4 func SS, -3,728.5 shift SS
     - -53,537.3 func SS
     - -319.4 SS, -294.6 FF
     - 0
     - not measured
     - 4 of 4 sessions fail
     - flat_timing_first
   * - rbe_top first full sign-off
     - b7ba90c
     - sign-off
     - -143.3 func SS, -2,994.8 shift SS
     - -25,610 func SS
     - -319.4 SS, -294.6 FF
     - 0
     - 0 (routing)
     - SIGNOFF FAIL, IR 18.3% on VSS, port skew 179.2 ps
     - top_signoff_first
   * - rbe_port and rbe_top synthesis, 12 scan chains
     - 2ed0642
     - synthesis
     - not timed
     - not measured
     - not measured
     - not routed
     - not measured
     - 30,454 and 22,257 cells, SLVT 15.5% and 7.3%
     - scan_tree_first
   * - rbe_port routing ECO on the one marker
     - fbdd840
     - detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 527 after 70% of pass 0
     - stopped after 24 minutes; router restarted its full passes
     - port_route_first
   * - place step on a floorplan with a macro's VDD left out
     - 8812f25
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - fails: 1 supply pins unconnected
     - place_checks_negative
   * - four-state simulation of both levels
     - 8812f25
     - synthesis netlists
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 15 and 10 control outputs known after reset; lost reset seen failing
     - none (doc/test_scripts.rst)
   * - scan shift simulation on the final netlists
     - 04628b2
     - final netlists
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - 12 and 108 chains pass; skipped and disabled flops seen failing
     - port_route_first, top_route_first
   * - CI from a clean clone
     - 6a8c597
     - placement
     - +46.5
     - 0
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 39 minutes
     - none
   * - rbe_top clock tree trial on the first pass's placement, scratch folder
     - a35738a
     - clock tree
     - -45.2
     - -145.7
     - -402.1 SS (before repair)
     - not routed
     - not routed
     - groups within -5 to +18 ps of the partition target at SS; ring registers 878 to 927 ps
     - top_clock_tree
   * - rbe_port closure pass, clock tree
     - e1d7b9d
     - clock tree
     - +39.0
     - 0
     - +39.7 SS, +14.3 FF
     - not routed
     - not routed
     - cell area +15.4% over placement; port registers -36.0 to +23.7 ps of their mean
     - none
   * - rbe_port closure pass, global route
     - e1d7b9d
     - global route
     - -1.2
     - -1.9
     - +36.9 SS, +11.4 FF
     - 0
     - not routed
     - 8,038 um2, 51%
     - none
   * - rbe_top closure pass, clock tree
     - e1d7b9d
     - clock tree
     - +9.8
     - 0
     - -132.7 SS, -124.0 FF
     - not routed
     - not routed
     - 6,165 hold buffers (11,296 before); port registers -25.9 to +15.9 ps of their mean
     - top_clock_tree
   * - rbe_top closure pass, global route
     - 73f89df
     - global route
     - +2.8
     - 0
     - -61.4 SS, -46.8 FF, all from input ports
     - 0
     - not routed
     - 134,473 um2, 77% of the core with the partitions
     - top_input_hold
   * - rbe_top input-hold chains on a copy of that global route
     - 8ba1bb6
     - global route
     - -27.2
     - not measured
     - -61.4 SS, -46.8 FF
     - not measured
     - not routed
     - 434 inputs padded, 442 left for lack of setup slack
     - top_input_hold
   * - rbe_port first routing pass without fill, stopped at 80% of the first pass
     - 716c053
     - detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 6,097 at 80% (6,097 with fill)
     - fill ruled out as the router's slowness
     - router_runtime
   * - CI from a clean clone, four lanes side by side
     - 6a8fecd
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 23 minutes, at the lowest priority beside two routing runs
     - none
   * - rbe_port closure pass, routed and extracted
     - e1d7b9d
     - final
     - +23.3
     - 0
     - +36.8 SS, +7.0 FF
     - 0
     - 0
     - 51.1% routed utilization; 3 h 29 min of detailed routing at 8 threads
     - port_route_closure
   * - rbe_port closure pass, full sign-off
     - 27d4182
     - sign-off
     - +23.3
     - 0
     - +7.0 FF
     - 0
     - 0
     - SIGNOFF FAIL on four stale pending rows; open: port skew 57.6 ps (1 register), 731 slew pins; IR 0.316%
     - port_signoff_closure
   * - rbe_top closure pass, routed and extracted
     - 73f89df
     - final
     - -79.7
     - -685.0
     - -94.6 SS, -67.5 FF
     - 0
     - 0
     - 2 h 47 min of detailed routing at 6 threads
     - top_route_closure
   * - rbe_top closure pass, sign-off timing group
     - 935ca00
     - sign-off
     - -79.7
     - -611.8
     - -95.3 SS, -66.0 FF
     - 0
     - 0
     - scan_out of u_port7 -480.8 ps in func; shift setup passes; 536 slew pins, 138 unbuffered ports
     - top_route_closure
   * - rbe_top closure pass, power and IR group
     - 935ca00
     - sign-off
     - not measured
     - not measured
     - not measured
     - 0
     - 0
     - 162.4 mW; drop 0.69% VDD, 0.82% VSS (was 3.46% and 18.3%)
     - ir_closure
   * - rbe_top placement trial with input buffers and the anchored reset stage, scratch folder
     - 42b8a16
     - placement
     - +43.6
     - 0
     - not measured
     - not routed
     - not routed
     - 1,886 input buffers, 351 scan-enable leaf buffers
     - none
   * - flat timing of the closure pass, nine netlists
     - 983c549
     - flat timing
     - -79.7
     - -8434.8
     - -74.4 SS, -46.1 FF
     - 0
     - 0
     - boundary hold met (worst +0.6 ps), boundary setup -53.6 ps; shift setup +803.9 ps
     - flat_timing_closure
   * - rbe_top power and IR group, first attempt on the rebuilt top (discarded)
     - 935ca00
     - sign-off
     - not measured
     - not measured
     - not measured
     - 0
     - 0
     - 21.2 mW: started before the partition's report was written, so the partitions counted at nothing
     - ir_closure
   * - rbe_port placement trial with the scan-enable leaf buffers, scratch folder
     - 42b8a16
     - placement
     - +49.9
     - 0
     - not measured
     - not routed
     - not routed
     - 301 leaf buffers for 7,149 pins
     - none
   * - rbe_top next-build trial to global route, scratch folder
     - 42b8a16
     - global route
     - -11.5
     - -610.5
     - -41.6 SS, -28.4 FF
     - 0
     - not routed
     - input buffers and anchored reset stage; 62 input-hold buffers, 438 inputs left
     - top_input_hold
   * - signoff --early of both levels with the scan_out exception
     - 5d11b53
     - synthesis, placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - both SIGNOFF PARTIAL with no failure (sdc and exceptions pass)
     - none
   * - CI from a clean clone with an empty HOME, four lanes side by side
     - bc475f1
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 9 min 12 s, at the lowest priority beside the partition's build
     - none
   * - rbe_port second closure build, routed and extracted by sign-off
     - bf16182
     - sign-off
     - +11.8
     - 0
     - +22.6 SS, +5.0 FF
     - 0
     - 0
     - SIGNOFF OPEN: port skew 36.2 ps met, 1 slew pin (331.3 ps); 64 min of detailed routing at 12 threads
     - port_closure_second
   * - rbe_port routed ECO on a copy of the routed partition, three tries
     - bf16182
     - routed ECO
     - +11.8
     - 0
     - +1.5 FF before
     - not measured
     - 519,410 and 519,383 at 30% of the first pass; DRT-1231 in a probe
     - 7 cells added, 12 nets to route again; stopped, kept out of the chain
     - port_closure_second
   * - rbe_port trial: 15% slew margin in the repair at global route, scratch folder
     - 28ad960
     - global route
     - +4.6
     - 0
     - +34.4 SS, +11.5 FF
     - 0
     - not routed
     - 6 nets buffered that the repair without margin left
     - port_closure_second
   * - rbe_top second closure build, routed, flow's extraction
     - bf16182
     - final
     - -31.3
     - -508.7
     - -74.4 SS, -58.7 FF
     - 0
     - 0
     - 42 min of detailed routing at 10 threads; the re-cut moved 3 clock gates at global route
     - top_closure_second
   * - rbe_top second closure build, sign-off
     - bf16182
     - sign-off
     - -31.3
     - -285.5
     - -73.9 SS, -55.2 FF
     - 0
     - 0
     - SIGNOFF OPEN: port skew 54.6 ps, 121 slew pins, levels
     - top_closure_second
   * - rbe_top trial: 15% slew margin at global route and the re-cut's unloaded buffers removed, scratch folder
     - 28ad960
     - global route
     - -7.2
     - -101.8
     - -34.6 SS, -31.0 FF
     - 0
     - not routed
     - 256 buffers in 159 nets (175 in 93 without the margin); 3 unloaded branch buffers removed
     - top_closure_second
   * - flat timing of the second closure build
     - bf16182
     - sign-off
     - -224.3
     - -2,476.3
     - -66.5 SS, -43.6 FF
     - 0
     - 0
     - 0 of 4 sessions pass; boundary hold +9.5 ps in func, -0.9 ps in shift
     - flat_timing_second
   * - CI from a clean clone with an empty HOME, four lanes side by side
     - 9802d0d
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 13 min 21 s, at the lowest priority beside the top's trial routing
     - none
   * - rbe_top trial routed and extracted: 15% slew margin at global route, re-cut's unloaded buffers removed, scratch folder
     - 28ad960
     - final
     - -59.8
     - -1,832.0
     - -73.2 SS, -57.5 FF
     - 0
     - 0
     - worst setup moved to the coordinator's load enable into its command registers; not judged by sign-off
     - top_closure_second
   * - rbe_top first full sign-off of the second build (power and IR discarded)
     - bf16182
     - sign-off
     - -31.3
     - -285.5
     - -73.9 SS, -55.2 FF
     - 0
     - 0
     - started while the partition's run rewrote its folder: partitions counted at nothing (21.15 mW), levels found no partition run; timing items equal to the second run
     - top_closure_second
   * - hand-off views of the second build
     - bf16182
     - sign-off
     - -31.3
     - not measured
     - -73.9 SS, -55.2 FF
     - 0
     - 0
     - views built; layout read passes; STA read fails on 3 unannotated drivers (unloaded branch buffers)
     - handoff_views
   * - rbe_port global route run again after a stopped start (stamp check)
     - bf16182
     - global route
     - +2.3
     - 0
     - +27.5 SS, +11.5 FF
     - 0
     - not routed
     - database byte for byte the first one; log restored from it
     - port_closure_second
   * - CI from a clean clone with an empty HOME, four lanes side by side
     - de5b8bc
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 9 min 42 s on an idle machine
     - none
   * - rbe_port third closure build, to GDS and views (10 threads)
     - 428d08e
     - final
     - +8.9
     - 0
     - +19.3 SS, +3.7 FF
     - 0
     - 0
     - no slew, capacitance or fanout violator; detailed routing 1 h 20 min
     - port_closure_third
   * - rbe_port full sign-off of the third build
     - 40a2aba
     - sign-off
     - +8.9
     - 0
     - +19.3 SS, +3.7 FF
     - 0
     - 0
     - SIGNOFF FAIL, only on the pending slew row that nothing failed under; row removed
     - port_closure_third
   * - rbe_top routed ECO trial on a copy of the second build's routed top, through global route
     - 68d2c08
     - ECO global route
     - -19.7 (first extraction's wires)
     - -850.0
     - -26.5 SS, -18.2 FF
     - 0
     - not routed
     - re-cut to the top's mean moved 32 core_clk and 4 ring_clk cells; 1,823 hold-padding buffers; 121 slew pins to 16
     - top_closure_third
   * - rbe_top routed ECO trial, detailed route of the trial above
     - 68d2c08
     - ECO detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - stopped at the start on DRT-0222, line stages left with their driver alone; fixed by removing them (5bc1d9c)
     - top_closure_third
   * - rbe_top routed ECO re-cut trial aimed at the partitions (first session only)
     - 40a2aba
     - ECO re-cut
     - not timed
     - not timed
     - not timed
     - not measured
     - not routed
     - partitions' port registers 640.7 to 695.0 ps at SS; west groups within 16 ps of them, east groups 17 to 48 ps early; 28 east cells moved one stage later
     - top_closure_third
   * - rbe_top third build, global route (twice)
     - 5bc1d9c, 60d5ce4
     - global route
     - not reached
     - not reached
     - not reached
     - 0
     - not routed
     - stopped with EST-0104 at the input-hold step's wire estimate, with and without the re-cut's buffer removal
     - top_closure_third
   * - rbe_top global route from the third build's tree, re-cut left out; and with repair left out
     - 60d5ce4
     - global route
     - not timed
     - not timed
     - not timed
     - not measured
     - not routed
     - passes without the re-cut; stops with EST-0104 without the slew repair; the re-cut is the trigger
     - top_closure_third
   * - rbe_port full sign-off of the third build, pending row removed
     - 29edb36
     - sign-off
     - +8.9
     - 0
     - +19.3 SS, +3.7 FF
     - 0
     - 0
     - SIGNOFF PASS, 29 checks pass
     - port_closure_third
   * - rbe_top third build, floorplan to detailed route (8 threads, detailed route at 12)
     - ca9f1ff
     - detailed route
     - -81.3 (flow's extraction)
     - -35,802.9
     - -42.7 SS, -37.2 FF
     - 0
     - 0
     - the first detailed route stopped without a message beside a 19 GB trial and was run again alone
     - top_closure_third
   * - rbe_top third build, routed ECO aimed at the partitions as extracted (stopped)
     - 29edb36
     - ECO
     - -12.4 (first extraction's wires, after repair)
     - -682.0
     - -90.0 SS, -66.6 FF
     - not measured
     - not routed
     - partitions 655.8 to 714.6 ps at SS, rows 0 to 3 late; port registers -60.6 to +49.8 ps of their mean; stopped during its detailed route
     - top_closure_third
   * - CI from a clean clone with an empty HOME
     - 29edb36
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 8 min 16 s beside a routing run
     - none
   * - rbe_port rebuilt from an empty build folder, to GDS and views (10 threads)
     - 6ea3108
     - final
     - +15.5
     - 0
     - +23.0 SS, +7.0 FF
     - 0
     - 0
     - no slew, capacitance or fanout violator; detailed routing 55 min
     - port_closure_third
   * - rbe_port full sign-off of the rebuild
     - 6ea3108
     - sign-off
     - +15.5
     - 0
     - +23.0 SS, +7.0 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; port skew 35.1 ps; 9 surviving mutants
     - port_closure_third
   * - CI from a clean clone with an empty HOME
     - 6ea3108
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 9 min 16 s beside the partition's build
     - none
   * - rbe_top rebuilt from an empty build folder, to detailed route (12 threads)
     - 6ea3108
     - detailed route
     - +1.8 (global route)
     - 0
     - -36.1 SS, -35.0 FF (global route)
     - 0
     - 0
     - detailed routing 30 min
     - top_closure_third
   * - rbe_top routed ECO with balanced partition feeds, and its full sign-off
     - 6ea3108
     - sign-off
     - -121.9
     - -96,210
     - -84.1 SS, -52.5 FF
     - 0
     - 0
     - SIGNOFF FAIL: 12 scan_out loops (structure, equiv, rtl, gatesim, power, ir), port skew 61.4 ps, 39 slew pins
     - top_closure_third
   * - rbe_port mutant runs on the extended bench (--only mutants)
     - f3aba4e
     - simulation
     - not timed
     - not measured
     - not measured
     - not routed
     - not measured
     - 29 of 30 and 18 of 20 (26 and 15 before); top 29 of 30 and 19 of 20 unchanged
     - none
   * - rbe_top routed ECO with the port-buffer, constraint-order and hold-repair fixes, and its full sign-off
     - ecb5400 (flow), e8a8d8d (sign-off)
     - sign-off
     - -13.4
     - -150.3
     - -81.5 SS, -52.9 FF
     - 0
     - 0
     - SIGNOFF OPEN (26 passed; open: slack, clocks, electrical); port skew 51.7 ps, 43 slew pins, 1 clock slew pin; IR 0.711% / 0.820%, 162.5 mW
     - top_closure_third
   * - rbe_port full sign-off with the extended bench (--out build/scratch/so_port_tb)
     - e8a8d8d
     - sign-off
     - +15.5
     - 0
     - +23.0 SS, +7.0 FF
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; mutants 29 of 30 and 18 of 20
     - port_closure_third
   * - flat timing of the third build's rebuild
     - e8a8d8d
     - sign-off
     - -106.0
     - -2,677.1
     - -70.1 SS, -41.5 FF
     - 0
     - 0
     - fails in all four sessions; boundary hold met (+8.3 ps)
     - flat_timing_third
   * - hand-off views and their reads, IR budget
     - e8a8d8d
     - sign-off
     - -13.4
     - not measured
     - -81.5 SS, -52.9 FF
     - 0
     - 0
     - all seven reads pass; IR budget worst 1.329% on VSS at u_port5
     - handoff_views
   * - CI from a clean clone with an empty HOME
     - e8a8d8d
     - placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - 6 of 6 steps pass in 15 min 8 s beside the top's sign-off and hand-off
     - none
   * - project's own scripts and their negative cases on the third build's rebuild
     - e8a8d8d
     - sign-off
     - not timed
     - not measured
     - not measured
     - 0
     - 0
     - slvt-final, utilization-port (51.1%), channels-top (10.8 um), scan-shift of 108 chains, four-state at both levels pass; own-negative 7 of 7 and handoff-negative fail for their own reasons
     - handoff_views
   * - rbe_top second routed ECO round, clock alignment by delay chains (12 threads)
     - 57c1633
     - ECO
     - -72.3 (flow's extraction)
     - -1,797.7
     - -67.0 SS, -56.8 FF
     - 0
     - 0
     - 1,651 chain cells; port registers -14.6 to +21.8 ps predicted, -31.6 to +49.6 ps routed; 247 slew pins; worse than the first ECO, left out of the final stage
     - top_clock_alignment
   * - rbe_top third routed ECO round, chains trimmed and SLVT hold padding (12 threads)
     - 57c1633
     - ECO
     - -88.3 (before repair)
     - -813.6
     - -63.6 SS, -56.8 FF (before padding)
     - not reached
     - not routed
     - stopped in its endpoint padding ("invalid command name NULL"); port padding reached 947 of 960 loads, 871 of them partly
     - top_clock_alignment
   * - rbe_port rebuild, views with a 150 ps input slew limit (10 threads), and its sign-off (-j 3)
     - 21efbda
     - sign-off
     - +13.7 (SS)
     - 0.0
     - +6.9 FF
     - 0
     - 0
     - SIGNOFF PASS (28 checks); detailed route 56 min
     - top_vt_round
   * - rbe_top rebuild to the first ECO (12 threads)
     - 21efbda
     - ECO
     - -47.8 (flow's extraction)
     - -6,528.7
     - -43.1 SS, -32.6 FF
     - 0
     - 0
     - port registers -45.6 to +40.0 ps; 62 slew pins
     - top_vt_round
   * - rbe_top fourth routed ECO round, clock buffers' flavours and kept-wire route (12 threads)
     - 8e1171b
     - ECO
     - -9.3 (flow's extraction)
     - -415.8
     - -5.1 SS, -12.3 FF
     - 0
     - 0
     - 1,147 clock buffers, 383 swapped; 3,806 cells added, 5,730 nets routed with 47,094 kept; port registers -8.3 to +10.5 ps; taken into the final stage
     - top_vt_round
   * - rbe_top sign-off of the fourth round's layout (-j 10)
     - 8e1171b
     - sign-off
     - -10.9 (SS)
     - not measured
     - -6.0 SS, -6.7 TT, -13.5 FF
     - 0
     - 214 (sign-off's routing check)
     - SIGNOFF FAIL: routing and drc fail on the kept route's seams; slack, clocks (19 clock pins over 60 ps at TT) and electrical (31 slew pins) open; port skew passes
     - top_vt_round
   * - rbe_top fifth routed ECO round, repair on the fourth round's extraction (5 threads)
     - 8b9b2dd
     - ECO
     - -45.1 (flow's extraction)
     - -56.8
     - -3.0 SS, -11.2 FF
     - 0
     - 1
     - 64 cells added, 157 nets routed; worse on setup, left out of the final stage
     - top_vt_round
   * - flat timing of the fourth round's layout
     - 8b9b2dd
     - flat timing
     - -21.0 (func SS)
     - -4,804.8
     - +7.9 SS, -1.0 FF
     - not measured
     - not measured
     - 1 of 4 sessions passes; the broadcast miss (-106.0 ps) is gone; boundary hold +15.6 ps
     - top_vt_round
   * - rbe_top sixth routed ECO round: ring3 leaves split, slew repair, kept route and seven seam passes (12 threads)
     - f042efa
     - ECO
     - -47.1 (flow's extraction)
     - -74.2
     - -2.0 SS, -12.0 FF
     - 0
     - 37 new against the first ECO's layout (4 corner spacing)
     - seams from 223 corner-spacing markers to 4; register clock pins 82.1 to 58.2 ps at SS; a first run with the near half kept on the driver left 87.0 ps
     - top_close_round
   * - rbe_top seventh routed ECO round: data cells' flavours, no wire moved
     - f042efa
     - ECO
     - -2.5 (flow's extraction)
     - -12.7
     - +3.7 SS, -12.0 FF
     - 0
     - unchanged
     - 18 cells faster, 327 slower; taken by the final stage
     - top_close_round
   * - rbe_top sign-off of the seventh round's layout (-j 10)
     - f042efa
     - sign-off
     - -2.6 (SS)
     - -14.0
     - met SS, -4.2 TT, -12.2 FF
     - 0
     - 5 (sign-off's routing check)
     - SIGNOFF FAIL: routing (5) and drc (2) open at the last seams, slack and electrical (11 slew pins) open; clock checks pass (clocks failed only on its empty pending row, now removed)
     - top_close_round
   * - flat timing of the seventh round's layout
     - f042efa
     - flat timing
     - -16.5 (func SS)
     - -5,967.5
     - +14.4 SS, -0.7 FF
     - not measured
     - not measured
     - 1 of 4 sessions passes; the broadcast into u_port7 misses again (-16.5 ps, +12.5 before); boundary hold +14.9 ps
     - top_close_round
   * - scratch trial: the last five seams' nets and their neighbours within 2 um (198 nets) routed again with every other wire kept (12 threads)
     - 560fc84
     - trial
     - not measured
     - not measured
     - not measured
     - 0
     - 17 corner spacing and 1 short, new against the first ECO's layout
     - worse than the five seams it started from; not in the flow
     - top_close_round
   * - scratch trial: only the seam nets routed again under a double-spacing non-default rule, two passes (12 threads)
     - 231136d
     - trial
     - not measured
     - not measured
     - not measured
     - 0
     - 2 corner spacing and 1 metal spacing at the u_port0 edge, from 5
     - helps but does not clear every seam; not in the flow
     - top_close_round
   * - scratch trial: the router's own route of the seven seam nets on the seventh round's layout, every other net a normal routed net (8 threads)
     - 23086cc
     - trial
     - not measured
     - not measured
     - not measured
     - 0
     - 634 router markers after its first pass, 556 after its first repair (217 M1 and 305 M2 metal spacing unchanged)
     - stopped in the third iteration; led to the eighth round
     - top_mend_round
   * - rbe_top eighth routed ECO round (register flavours, hold padding, 101 long nets on M4 and above, the router's own route; resumed at the route step after DRT-1231)
     - 1e6fb62
     - eco
     - -5.0 (SS, flow's extraction)
     - -33.0
     - -1.1 SS, -9.0 FF
     - 0
     - 557 router markers, 2 of them shorts
     - 3 slew pins (11 before); 280 registers to RVT on the incremental timing
     - top_mend_round
   * - rbe_top ninth routed ECO round (register and data-cell flavours, checked on a timing from scratch)
     - 1e6fb62
     - eco
     - -1.4 (SS, flow's extraction)
     - -3.3
     - -1.1 SS, -9.0 FF
     - 0
     - no wire moved
     - 79 registers took another flavour, none returned
     - top_mend_round
   * - rbe_top sign-off of the ninth round's layout (-j 10), stopped after 19 checks
     - 1e6fb62
     - sign-off
     - -0.8 (SS)
     - not read
     - -0.5 SS, -4.4 TT, -8.3 FF
     - 0
     - lvs: 2 shorts; routing and drc had not reported
     - stopped for the tenth round; 3 slew pins
     - top_mend_round
   * - flat timing of the ninth round's layout
     - 1e6fb62
     - flat timing
     - -12.6 (func SS)
     - -5,473.1
     - +9.4 SS, +2.2 FF
     - not measured
     - not measured
     - 3 of 4 sessions pass; the broadcast into u_port7 at +34.2 ps
     - top_mend_round
   * - rbe_top tenth routed ECO round (the two shorts routed again, their drivers back at BUFx3)
     - 974ba00
     - eco
     - -1.4 (SS, flow's extraction)
     - -3.3
     - -1.1 SS, -9.0 FF
     - 0
     - 554 router markers, 0 shorts
     - the timing step run alone after a fix; the stage's hash written with the rule's command
     - top_mend_round
   * - CI from a clean clone with an empty HOME, beside the top's sign-off run
     - 974ba00
     - CI
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ci: 6 passed, 0 failed, 14 min 4 s
     - top_mend_round
   * - rbe_top sign-off of the tenth round's layout (-j 11)
     - 974ba00
     - sign-off
     - -0.8 (SS)
     - -1.1
     - -0.5 SS, -4.4 TT, -9.0 FF
     - 0
     - 0 (sign-off's routing check; the deck's drc passes in 361 of 1,805 windows)
     - SIGNOFF FAIL: slack and electrical (3 slew pins: two partition inputs, one cell input) open; routing and drc failed only on their empty pending rows, now removed; lvs passes
     - top_mend_round
   * - flat timing of the tenth round's layout
     - 974ba00
     - flat timing
     - -12.6 (func SS)
     - -5,425.3
     - +9.4 SS, +2.2 FF
     - not measured
     - not measured
     - 3 of 4 sessions pass; broadcast into u_port7 +34.5 ps; boundary hold +15.6 ps
     - top_mend_round
   * - CI from a clean clone with an empty HOME
     - b2b9b3e
     - CI
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ci: 6 passed, 0 failed, 9 min 29 s
     - top_mend_round
   * - scratch measurement: per-endpoint setup room at SS against the hold need at FF on the seventh round's layout, sign-off's extraction, one corner a session
     - 23086cc
     - trial
     - not measured
     - not measured
     - -12.2 FF (214 endpoints)
     - not measured
     - not measured
     - a pad with 2.5 times its FF delay at SS leaves 90 of 214 short, 1.0 times 19: padding cannot close the window
     - top_mend_round
   * - scratch measurement: capture-register flavour on five host input endpoints (LVT, RVT, SLVT)
     - 23086cc
     - trial
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - SLVT gains setup at SS (+4.5 ps) and hold at FF (+2.0 ps); RVT gains hold and loses setup; led to the register step
     - top_mend_round
   * - rbe_top eighth round, first route attempt (before the retry existed)
     - 1e6fb62
     - eco
     - not measured
     - not measured
     - not measured
     - 0
     - stopped in the router's third iteration with DRT-1231 on 3 untouched pins
     - failed after 33 min; the retry was written and the route step resumed with MEND_FROM=route
     - top_mend_round
   * - hand-off views and reads, IR budget, SLVT count, channels, scan shift and four-state of the tenth round's layout
     - 974ba00
     - checks
     - -0.8 (hand-off, func SS)
     - not measured
     - -0.5 SS, -4.4 TT, -9.0 FF (hand-off)
     - not measured
     - not measured
     - all pass: hand-off reads equal sign-off in 6 sessions, IR budget worst 1.329%, SLVT 12.6% top and 10.5% partition, channels 10.8 um, 108 chains shift, four-state 10 outputs known (synthesized netlists)
     - top_mend_round
   * - scratch measurement: per-endpoint windows and reconvergence credit on the tenth round's layout, sign-off's extraction, one corner a session
     - 974ba00
     - trial
     - -0.8 (SS)
     - not measured
     - -9.0 FF (83 endpoints)
     - not measured
     - not measured
     - 17 of 83 endpoints have no window for a pad with its FF delay at SS, 28 none at 2.5 times; one hold buffer at the data pin fits 1; 0.0 ps reconvergence credit on the worst host input path, 53.9 ps on a register-to-register path from its register
     - top_mend_round
   * - rbe_top eleventh round (repeaters at the partition inputs)
     - b9737a0
     - eco
     - -1.4 (SS)
     - -3.5
     - -0.8 SS, -8.6 FF
     - 0
     - 554 (router's own check, 0 shorts)
     - 0 slew pins on the flow's extraction, from 3; 2 repeaters and 1 driver to SLVT; route 31 min at 13 threads
     - top_mend_round
   * - rbe_top sign-off of the eleventh round's layout (-j 11)
     - b9737a0
     - sign-off
     - -1.4 (SS)
     - -3.4
     - -0.8 SS, -3.6 TT, -8.5 FF
     - 0
     - 0 (sign-off's routing check; the deck's drc passes in 361 of 1,805 windows)
     - SIGNOFF FAIL, 27 passed: slack open; electrical failed only on its empty pending row, now removed; lvs passes
     - top_mend_round
   * - flat timing of the eleventh round's layout
     - d13e844
     - flat timing
     - -10.8 (func SS)
     - -2,858.7
     - +11.2 SS, +2.2 FF
     - not measured
     - not measured
     - 3 of 4 sessions pass; 1,044 host input endpoints short at SS; broadcast into u_port7 +34.5 ps; boundary hold +15.6 ps
     - top_mend_round
   * - scratch measurement: the top's port budgets counted from the mean clock arrival as a number, on the eleventh round's layout, sign-off's extraction, one corner a session
     - d13e844
     - trial
     - +2.6 (func SS)
     - 0.0
     - +14.8 SS, +2.2 FF
     - not measured
     - not measured
     - func met at every corner; the committed SDC in the same sessions gives sign-off's figures; not adopted (design review C3)
     - top_mend_round
   * - hand-off views and reads, IR budget, SLVT count, channels, scan shift and four-state of the eleventh round's layout
     - d13e844
     - checks
     - -1.4 (hand-off, func SS)
     - not measured
     - -0.8 SS, -3.6 TT, -8.5 FF (hand-off)
     - not measured
     - not measured
     - all pass: hand-off reads equal sign-off in 6 sessions, IR budget worst 1.329%, SLVT 12.6% top, channels 10.8 um, 108 chains shift, four-state 10 outputs known (synthesized netlists)
     - top_mend_round
   * - CI from a clean clone with an empty HOME
     - 4eff02d
     - CI
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ci: 6 passed, 0 failed, 10 min 13 s (a partition rebuild ran beside it at the lowest priority)
     - top_mend_round
   * - rbe_port rebuilt from a clean clone at 10 threads, compared with the committed build
     - b9737a0
     - repeat
     - +15.5 (SS, flow's report)
     - 0.0
     - +23.0 SS, +7.0 FF
     - 0
     - 0
     - placement repeated exactly; the tree stage's optimize_mirroring mirrored one cell more (16,355 against 16,354), and global route, hold buffers, detailed route and the Liberty views drifted from there; LEF identical
     - port_rebuild_repeat
   * - scratch sign-off of the eleventh round's layout with the port budgets counted from the mean as a number (sdc, slack, clocks, constrained, exceptions)
     - 7de6134
     - trial
     - +2.6 (func SS)
     - 0.0
     - +2.2 (worst)
     - not measured
     - not measured
     - SIGNOFF PARTIAL, 5 of 5 run checks pass; not adopted (design review C3)
     - top_mend_round
   * - rbe_top rebuilt from a clean clone on the rebuilt partition, to its fourth routed round
     - 7de6134
     - repeat
     - -38.5 (SS, flow's report, fourth round)
     - -182.4
     - -9.2 SS, -23.0 FF
     - 0
     - 0 (both routes)
     - every stage ran without an error; the fourth round ends 29 ps further from setup at SS than the committed build's (-9.3 ps); later rounds not reached
     - port_rebuild_repeat
   * - rbe_top sign-off of the eleventh round's layout with the port budgets counted from the mean as a number (``constraints/rbe_top_signoff.sdc``), first run with the pending row still in place
     - d64326a
     - sign-off
     - +2.6 (output, func SS)
     - 0.0
     - +14.8 SS, +11.0 TT, +2.2 FF
     - 0
     - 0
     - SIGNOFF FAIL, 28 passed; slack failed only on its pending row, which nothing fails under any more
     - top_budget_number
   * - flat timing with the mean taken over every register of the flat netlist
     - d64326a
     - checks
     - +6.4 (func SS)
     - 0.0
     - -6.3 FF (137 output endpoints)
     - not measured
     - not measured
     - 2 of 4 sessions pass; the partitions' registers moved the mean 11.8 ps later at FF
     - top_budget_number
   * - rbe_top sign-off of the same layout, the mean over the top's own registers, without the pending row
     - 72b883e
     - sign-off
     - +2.6 (output, func SS)
     - 0.0
     - +14.8 SS, +11.0 TT, +2.2 FF
     - 0
     - 0
     - SIGNOFF PASS, 29 passed
     - top_budget_number
   * - flat timing, hand-off views and reads of the same layout
     - 72b883e
     - checks
     - +2.6 (func SS)
     - 0.0
     - +2.2 FF
     - not measured
     - not measured
     - flat timing 4 of 4 sessions pass; hand-off reads equal sign-off in all 6 sessions
     - top_budget_number
   * - the rebuild's sixth-round timing repair run again in a scratch session, plain and with repair_timing_checked
     - 053eee2
     - trial
     - -178.5 plain, +0.9 checked (SS)
     - -222.3 plain, 0.0 checked
     - -9.2 SS, -23.0 FF
     - not measured
     - not measured
     - the plain repair swapped two repeaters onto hold-buffer masters and three hold pads onto buffer masters; the check returned all five
     - port_rebuild_repeat
   * - CI from a clean clone with an empty HOME
     - 50796b7
     - CI
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ci: 6 passed, 0 failed, 8 min 54 s (the rebuild of both levels ran beside it at a lower priority)
     - top_budget_number
   * - rbe_top sign-off, second whole run without the pending row, before the mean was restricted to the top's registers
     - d64326a
     - sign-off
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - stopped after 18 minutes, because flat timing showed that the SDC needed another change; no verdict
     - top_budget_number
   * - hand-off views with the sign-off SDC passed to every writer
     - 72b883e
     - checks
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - failed in the top's Liberty writer (``rbe_top_signoff.sdc: unknown mode flow``); the Liberty keeps the flow's SDC since 50796b7
     - top_budget_number
   * - rbe_port rebuilt in ``make signoff`` from a clean clone with the flow of 053eee2 (one-thread legalization, checked repairs)
     - 053eee2
     - sign-off
     - +15.5 (SS, flow's report)
     - 0.0
     - +23.0 SS, +7.0 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 passed, 73 min 30 s with its build; views and routed DEF byte for byte those of the earlier clean rebuild
     - port_rebuild_repeat
   * - rbe_top in the same ``make signoff``, to its first routed ECO
     - 053eee2
     - repeat
     - -35.4 (SS, flow's report, first ECO)
     - -791.0
     - -73.5 SS, -55.9 FF
     - not measured
     - not measured
     - every repair check returned 0 cells; the later rounds, sign-off and the project's scripts had not run at landing
     - port_rebuild_repeat
   * - rbe_top in the same ``make signoff``, its rounds to the eleventh and its sign-off (``signoff-top`` step)
     - 053eee2
     - sign-off
     - -9.5 (SS, output setup, 2 endpoints)
     - -17.1
     - -4.8 FF (3 scan links), output -0.1 FF
     - 0
     - 0 (sign-off's drc and routing pass; 572 of the router's own markers, no short)
     - SIGNOFF FAIL, 28 passed, slack failed; the project's IR budget, SLVT share, utilization and channel scripts passed; stopped during flat timing
     - release_rebuild
   * - rbe_port sign-off with ``--record`` and with ``--release`` on the same build, in a clone of the work folder
     - 17bd06e, ad253cf
     - sign-off
     - +15.5
     - 0.0
     - +23.0 SS, +7.0 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 passed, and with the release bars 29 passed
     - release_rebuild
   * - rbe_top twelfth round, flavour swaps on the six endpoints that sign-off found short
     - d29f79d
     - settle
     - -7.3 (SS, flow's report)
     - -25.8
     - -11.6 SS, -17.5 FF (flow's report)
     - not measured
     - no wire moved
     - 6 cells took another flavour, each endpoint at its session slack plus its sign-off miss plus 4 ps or more
     - release_rebuild
   * - ``make signoff`` resumed on the twelfth round's layout (six endpoints)
     - ffe294f
     - sign-off
     - +0.7 (SS, output)
     - 0.0
     - +8.9 SS, +0.3 FF (output)
     - 0
     - 0
     - partition and top SIGNOFF PASS (top 30 passed); 10 of 11 steps passed; flat timing failed func setup at SS by 18.3 ps on the broadcast into u_port7; hand-off reads equal sign-off
     - release_rebuild
   * - twelfth round with the broadcast pin added, sign-off's slack items and flat timing
     - 05cd80c
     - sign-off
     - +0.7 (SS, output); flat +0.6
     - 0.0
     - +0.3 FF
     - 0
     - not measured
     - slack 36 of 36 passed; flat timing 4 of 4 passed; the whole sign-off run had not ended at the stop
     - release_rebuild
   * - make signoff on a new machine from a clean clone, partition
     - fded954
     - sign-off
     - +13.7 (SS)
     - 0.0
     - +22.7 SS, +6.9 FF
     - 0
     - 0
     - partition SIGNOFF PASS (28 passed), 16,354 cells mirrored at the tree stage (16,355 on the first machine); its four scripts passed
     - release_new_machine
   * - top's first routed ECO on the new machine's partition
     - fded954
     - routed ECO
     - -47.8
     - -6528.7
     - -43.1 SS, -32.6 FF
     - 0
     - 0
     - the first machine's rebuild gave -35.4 ps and -73.5 and -55.9 ps; make signoff stopped here and started again at dff471b
     - release_new_machine
   * - top's seventh round on the new machine, make signoff at dff471b
     - dff471b
     - routed ECO
     - -2.2
     - -12.0
     - +3.7 SS, -12.0 FF
     - 0
     - not measured
     - the sixth round's router was first stopped for memory beside a CI run; the eighth round was running at 08:20, sign-off not reached
     - release_new_machine
   * - top sign-off on the new machine, twelfth round with sign-off's view, in make signoff
     - 557fba8
     - sign-off
     - +5.8
     - 0.0
     - +2.7
     - 0
     - 0
     - SIGNOFF FAIL on levels alone (the partition's sign-off ran beside it and emptied its folder); 28 checks passed; make signoff 10 passed, 3 failed
     - release_new_machine
   * - rbe_port from the RTL of dffe72e, clean build, detailed route
     - dffe72e
     - final
     - -21.2
     - -40.9
     - +25.8 SS, +2.5 FF
     - 0
     - 0
     - 30,398 cells in synthesis; seven endpoints from u_bi.birsp[9]; sign-off's slack check read -21.2 ps
     - rtl_mends
   * - rbe_port flavour round on that layout
     - f7fe4d1
     - final
     - +5.1
     - 0.0
     - +25.8 SS, +2.5 FF
     - 0
     - 0
     - six data cells to faster flavours, no wire moved
     - rtl_mends
   * - rbe_port sign-off, RTL of dffe72e, flavour round, testbench at the 10 ns ring clock
     - f5c6830
     - sign-off
     - +5.1
     - 0.0
     - +25.8 SS, +2.5 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; IR 0.348%, 17.58 mW, utilization 50.8%
     - rtl_mends
   * - CI from a clean clone with an empty HOME, beside two builds at the lowest priority
     - f5c6830
     - CI
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ci: 6 passed, 0 failed in 3,727 s, over the 20-minute aim
     - rtl_mends
   * - rbe_port sign-off again in make signoff, same layout
     - 9ada18e
     - sign-off
     - +5.1
     - 0.0
     - +25.8 SS, +2.5 FF
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; utilization, scan-shift and four-state scripts passed; figures unchanged
     - rtl_mends
   * - rbe_port sign-off with --release, same layout
     - 9ada18e
     - sign-off
     - +5.1
     - 0.0
     - +25.8 SS, +2.5 FF
     - 0
     - 0
     - SIGNOFF PASS, 29 passed (record 37 of 37)
     - rtl_mends
   * - rbe_top clean build on the partition of f7fe4d1, detailed route
     - f5c6830
     - detailed route
     - +9.5 (global route)
     - 0.0
     - -47.0 SS, -38.4 FF (global route)
     - 0
     - 0
     - 1 h 26 min at 12 threads
     - rtl_mends
   * - rbe_top first routed ECO, resumed in make signoff
     - 9ada18e
     - routed ECO
     - -34.6
     - -6158.3
     - -55.9 SS, -41.1 FF
     - 0
     - 0
     - 1,425 cells added, every net routed again
     - rtl_mends
   * - rbe_top fourth round on that layout
     - 9ada18e
     - routed ECO
     - -18.9
     - -574.9
     - -4.1 SS, -13.9 FF
     - 0
     - 0 (kept route)
     - 3,624 cells added, 6,511 nets routed
     - rtl_mends
   * - rbe_top sixth round
     - 9ada18e
     - routed ECO
     - -12.7
     - -147.9
     - +0.8 SS, -13.8 FF
     - 0
     - 26 seam markers after the seventh pass
     - register clock pins' slew up to 328.9 ps at SS, 4 over 50 ps
     - rtl_mends
   * - rbe_top seventh round
     - 9ada18e
     - routed ECO
     - -7.8
     - -27.3
     - +2.9 SS, -13.8 FF
     - 0
     - no wire moved
     - 67 cells faster for setup, 71 slower for hold
     - rtl_mends
   * - rbe_top eighth round, stopped with the session
     - 9ada18e
     - routed ECO
     - -3.1 (before its route)
     - -16.5
     - +1.9 SS, -11.9 FF (before its route)
     - 0
     - not measured
     - not finished; no sign-off
     - rtl_mends
   * - CI from a clean clone with an empty HOME, beside the top's route at the lowest priority
     - a305d56
     - CI
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ci: 6 passed, 0 failed in 2,390 s; the project's CI on the landing of a305d56 passed in 836 s
     - rtl_mends
   * - rbe_top eighth round, resumed at its route on the same build folder
     - a305d56
     - routed ECO
     - -2.0
     - -10.2
     - +1.8 SS, -11.2 FF
     - 0
     - 628 router markers after its last iteration
     - third attempt routed; two attempts stopped on DRT-1231 at SE pins
     - rtl_mends
   * - rbe_top ninth round
     - a305d56
     - routed ECO
     - -1.9
     - -3.6
     - +1.8 SS, -11.2 FF
     - 0
     - no wire moved
     - 3 registers took another flavour
     - rtl_mends
   * - rbe_top tenth round
     - a305d56
     - routed ECO
     - -1.9
     - -3.6
     - +1.8 SS, -11.2 FF
     - 0
     - 626 router markers after its last iteration
     - 1 driver changed, 4 nets routed again
     - rtl_mends
   * - rbe_top eleventh round
     - a305d56
     - routed ECO
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - stopped (FLW-0730): 4 ring-clock pins over 320 ps at SS, up to 338.9 ps, behind clock gates copied in the tree stage
     - rtl_mends
