# Kingaroy-RBE

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another under live traffic: it fences the slice, drains its tags, flushes its back-invalidate state while device snoops continue, and switches all of the slice's decoder entries in one cycle. Only CXL.mem headers pass through it, on valid/ready channels.

It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level, `rbe_top`, holding eight placements of one hardened partition, `rbe_port`, one per device port. Each partition holds six SRAM macros: two decoder tables, three tag trackers and the back-invalidate payload.

<img src="runs/rbe_top_routed.png" alt="rbe_top routed" height="500">

The picture is the routed top of the third closure build, rebuilt from an empty build folder (`scripts/layout_picture.py` on `build/rbe_top/6_final.def`, `runs/top_closure_third.rst`): the eight partitions in blue in one column, the host port registers, the coordinator, the reset controller and the clock trunk in the west strip, the device port registers in the east strip, and M5, M6 and M7 in orange, red and purple, with the M7 power straps every 5.4 um over the partitions. `runs/rbe_port_routed.png` shows the partition of the same build (`runs/port_closure_third.rst`).

## Status

The block is **not signed off**. The partition `rbe_port` is SIGNOFF PASS. The top `rbe_top` is SIGNOFF OPEN: its hold on input paths, its port skew at SS, 17 setup endpoints, 43 slew pins and one clock pin 0.66 ps over the clock slew limit miss, each with its row in `signoff/pending`. Flat timing, the release and version 1.0 are therefore open too.

The figures below come from the third closure build, rebuilt from an empty build folder: the partition with the flow of commit 6ea3108 (`make abstract-port gds-port THREADS=10`), the top with the flow of commit ecb5400 (`make gds-top THREADS=12`), and full sign-off runs of both (`signoff run signoff/rbe_port.toml -j 3 --record` at 6ea3108, `signoff run signoff/rbe_top.toml -j 12 --record` at e8a8d8d). The steps of `make signoff` were run one by one, partly side by side, and `make signoff` as one command has not run on this build. The runs and their commits are in `runs/index.rst`. The commits after e8a8d8d add records and two routed ECO rounds that the final stage does not take (`runs/top_clock_alignment.rst`), so these figures still stand at the last commit.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition **SIGNOFF PASS** (28 checks); top SIGNOFF OPEN, open: slack, clocks, electrical | `runs/port_closure_third.rst`, `runs/top_closure_third.rst` |
| clock | 909 ps at SS (1.1 GHz) | partition +15.5 ps setup at SS; top -13.4 ps in func at SS (17 endpoints, `host_bisnp_ready[5]` into its hold-mux registers), met in shift | same |
| hold at SS and FF | met | partition +23.0 ps at SS and +7.0 ps at FF; top -81.5 ps at SS and -52.9 ps at FF (2,031 and 2,558 endpoints), on input paths only | same |
| port skew | port registers within 45.45 ps of their mean | partition 35.1 ps at SS; top 51.7 ps at SS, 67 of 5,192 registers over (61.4 ps after the first ECO run of this build, 54.6 ps in the second build) | same |
| clock slew | 60 ps at TT | partition 52.7 ps; top 60.66 ps at TT on one pin, a ring synchronizer's clock (over by 0.66 ps) | same |
| slew and capacitance | 320 ps; the cells' capacitance limits | partition none over (worst 277.6 ps); top 43 pins over at SS (worst 433.5 ps at `_37640_/Y`), 1 at TT and FF, none over capacitance; every output port buffered | same |
| routing | no overflow, no marker | 0 overflow and 0 markers at both levels; detailed routing took 55 min at 10 threads (partition) and 30 min at 12 (top), and the top's ECO route 30 min at 12 | same |
| structure and netlist equivalence | every check passes | pass at both levels (the first ECO run's netlist joined 12 `scan_out` ports to their own buffers; fixed in ecb5400) | same |
| scan chains | at most 800 flops, one clock each, none ending on a synchronizer | 12 a level: partition 145 (`ring_clk`) and 622 or 623, top 201 and 728 or 729; all 108 chains of the block shift through from `scan_in` to `scan_out` | `make scan-shift-port scan-shift-top` on this build's final netlists |
| partition size | about 26,000 cells | 30,706 cells at `SLICES` = 32 in synthesis; sign-off counts 28,641 without buffers and ties | `make synth-port` of this build |
| top's own size | about 14,000 cells | 24,565 cells without buffers and ties (28,050 allowed), the specification's planned size, the specification's planned size | sign-off's `size` |
| SLVT share | at most 25% | final netlists: 10.5% partition, 5.4% top | `make slvt-final` on this build |
| partition utilization | 52% routed | 51.1% routed (fill and decap cells left out), within the 1.5-point band | `make utilization-port` on this build |
| channel between partitions | at most 12 um | 10.8 um | `make channels-top` on this build |
| request latency | at most 8 cycles | 6 cycles | `+test=latency`, in both levels' full runs |
| throughput | 0.99 request and response per port and cycle | 1.0 and 1.0 | `+test=power_virus`, same runs |
| every SRAM accessed each cycle of the virus | all 48 | 0 idle macro cycles | `+test=power_virus` |
| back-invalidate entries live in the virus | all 32 | 32 of 32 on every port, least and mean, over the 1,323-ns window | `+test=power_virus`, same runs |
| testbench | every run passes | 11 of 11 runs, 15 of 15 items of the bench check at both levels; gate-level runs pass on the synthesized and final netlists of both levels (22 of 22 at the top) | the full runs of this build |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; partition 29 of 30 and 18 of 20 with the extended bench (26 and 15 before); every survivor is caught or argued in `doc/test_scripts.rst`, section Surviving mutants | the top's full run; the partition's second full run (`--out build/lead/so_port_tb`, SIGNOFF PASS at e8a8d8d) |
| coverage | 90% of lines and branches | 99.8% and 98.9% at `rbe_top`; 100% and 99.6% at `rbe_port` | same |
| four-state simulation | no control output unknown after reset | 15 outputs of the partition and 10 of the top known 400 cycles after reset is released | `make four-state-port four-state-top` on this build's final netlists |
| Murphi models | no error, under 5 minutes | 2,558,608 states in 45 s, 59,533 in 8 s | `make model` (`runs/index.rst`, earlier session) |
| static IR drop | 0.4% in the partition, 2.0% at the top, at virus power; 3% across both at 1.25 times | partition 0.316% (VDD) and 0.243% (VSS); top 0.711% (VDD, 4.98 mV) and 0.820% (VSS, 5.74 mV at `u_port5`); `scripts/ir_budget.py` passes, worst sum 1.329% on VSS at `u_port5` at 1.25 times | the full runs of this build; `make ir-budget` |
| power under the virus | none | partition 17.65 mW; top 162.5 mW with its eight partitions | same |
| flat timing | met in every mode and corner | fails in all four sessions: func setup -106.0 ps at SS (the coordinator's command bits into `u_port0`, 693 ps of slew at its pin), hold -70.1 ps at SS and -41.5 ps at FF on the top's input paths; boundary hold met everywhere (+8.3 ps worst); shift setup met | `make flat-timing` (`runs/flat_timing_third.rst`) |
| hand-off views | built from the routed databases and read by their tools | built; OpenSTA reads the top's netlist, Liberty, SPEF and SDC in all six mode and corner sessions with every driver annotated and the sign-off run's slacks; KLayout reads the top's GDS (eight `rbe_port` placements) and LEF | `make handoff` on this build |
| CI | passes from a clean clone with an empty HOME, aim 20 minutes | `ci: 6 passed, 0 failed` in 9 min 23 s from a clean clone of 1738ba7 with an empty HOME, the machine otherwise idle (15 min 8 s for e8a8d8d beside the top's sign-off and hand-off runs) | `.ci/run` |

The RTL is frozen at `SLICES` = 32, with a partition of 151.2 um by 105.84 um and a top of 185.76 um by 943.92 um (the specification's section RTL freeze), and the locked limits hold these outlines as die-area goals.

Closed by the third closure build and its rebuild:
- the partition is signed off, on two layouts (`runs/port_closure_third.rst`), and again with the extended bench;
- the hand-off views' read by OpenSTA, now that no driver is left without a load;
- the project's own scripts pass on this build, and each fails on its bad input (`make own-negative`: 7 passed, 0 failed; `make handoff-negative`);
- the top's `levels` check, its output-port buffers, its structure and netlist equivalence, and its setup into `u_port7` (-31.3 ps in the second build, now met);
- the routed ECO is a stage of the make chain (`flow/eco_recut.tcl`, `flow/eco.tcl`) that routes to 0 markers; on this build it took the top's setup at SS from -86.0 ps to -13.4 ps and its slew pins from 108 to 43;
- the partition's nine surviving mutants of its own run: six caught by extended runs, three argued as behaviour that the interfaces leave open.

Open:
- the top's hold on input paths (-81.5 ps at SS, -52.9 ps at FF). The input budgets count from one reference register, and OpenSTA gives a path from a port no reconvergence credit, so the 5% derates act on about 700 ps of clock path on both sides: some 70 ps of hold need on every input path before any skew. The ready inputs' hold-mux paths lack the setup room for that much delay. A shorter insertion (a shorter partition tree, which sets every line's length) is the fix at the cause and has not been designed (`runs/top_input_hold.rst`, `runs/top_closure_third.rst`);
- the top's port skew at SS (51.7 ps, 67 of 5,192 registers over): the one round of re-cut on the first extraction's wires does not predict the routed arrivals closely enough (design review E1 and E3); a second round on the re-routed layout has not been run;
- two more routed ECO rounds (`flow/eco_align.tcl`, `flow/eco_trim.tcl`, stages `align-top` and `trim-top`, `runs/top_clock_alignment.rst`) tried to bring the top's register groups together with delay chains beside their clock inputs and to pad the input paths with SLVT hold buffers. The chains brought the groups to -14.6 to +21.8 ps on the wires that they were measured on, but the full re-route moved whole lines by -42 to +23 ps. The second round routed to setup -72.3 ps and hold -67.0 / -56.8 ps, and the third stopped in its endpoint padding with a lookup fault (`invalid command name "NULL"`) before it routed. Neither is in the final stage. A route that keeps the unchanged clock nets' wires is the next step, and this flow does not have one;
- the top's 43 slew pins at SS and one clock pin 0.66 ps over the clock slew limit at TT;
- the coordinator's command broadcast into the partitions, which misses setup by 106.0 ps in flat timing only: the partition's views give its inputs no slew limit, so the top leaves a 693 ps slew at the pin (`runs/flat_timing_third.rst`);
- flat timing, the release and version 1.0; every miss has its row in `signoff/pending`, the project's own items included.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking testbench and its reference model; `model/murphi/` holds the two Murphi models |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `mk/` | make rules, included by the `Makefile` |
| `scripts/` | the project's own checks (SLVT share, floorplan, scan and chain targets, scan shift and four-state simulations, flat timing, routed utilization, channel widths), the IR feed points and the layout picture |
| `signoff/` | sign-off configurations, the locked limits, the generated IR feed points, and `signoff/pending`: every check that has not passed, and the project's own open items, each with its figure or reason |
| `doc/` | specification, interface, design review, integration notes, model checking, test scripts |
| `runs/` | table of decisive runs and a record of each |
| `tests/cases/` | the bad inputs on which the project's own checks must fail |

## Tools

The build needs the tools installed on the project's machines: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module (GDS and pictures), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`. Sign-off is the machine's `signoff` command: it is the project's sign-off, and only its verdict SIGNOFF PASS counts as signed off. The project does not reimplement any of its checks.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design and bench at both levels, coverage at both levels, mutants, the partition's flow through global placement, the floorplan and chain check and its failure on a bad floorplan, `signoff run --early` of both levels); it prints `ci: N passed, N failed` |
| `make synth-port`, `make synth-top` | synthesis of a level into `build/LEVEL/1_synth.v` |
| `make place-port`, `make place-top` | floorplan, power grid, placement and scan stitching; the top needs the partition's views first |
| `make check-port` | the floorplan, scan and chain check of the placed partition |
| `make cts-port`, `make groute-port`, `make route-port`, `make final-port`, `make gds-port` | clock tree with chain reorder and repair, global route, detailed route, final netlist and SPEF, GDS; the same targets end in `-top` for the top |
| `make eco-top` | the top's routed ECO: extraction, feed balancing and clock re-cut, output-port buffers, repair and hold padding, and a fresh global and detailed route (`make final-top` and `make gds-top` include it) |
| `make abstract-port` | the partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own, from the routed partition (`VIEWS_FROM=grt` or `place` writes them from an earlier database) |
| `make signoff` | every level to GDS, `signoff run` of both, then the project's own scripts; it prints `signoff: N passed, N failed` |
| `make own-negative` | each of the project's own scripts on its bad input, which must fail |
| `make flat-timing`, `make scan-shift-port`, `make scan-shift-top`, `make four-state-port`, `make four-state-top` | the project's own scripts one at a time |
| `make model` | both Murphi models (outside CI) |

`build/` is made by the flow; keep it as a link to a folder outside the checkout. The stages redo themselves when the content of their inputs changes, the partition's views included, so a change to a shared flow script rebuilds both levels.
