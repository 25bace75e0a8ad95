# Kingaroy-RBE

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another under live traffic: it fences the slice, drains its tags, flushes its back-invalidate state while device snoops continue, and switches all of the slice's decoder entries in one cycle. Only CXL.mem headers pass through it, on valid/ready channels.

It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level, `rbe_top`, holding eight placements of one hardened partition, `rbe_port`, one per device port. Each partition holds six SRAM macros: two decoder tables, three tag trackers and the back-invalidate payload.

<img src="runs/rbe_top_routed.png" alt="rbe_top routed" height="500">

The picture is the routed top of the closure pass (`scripts/layout_picture.py` on `build/rbe_top/6_final.def`, the top of `runs/top_route_closure.rst`): the eight partitions in blue in one column, the host port registers, the coordinator, the reset controller and the clock trunks in the west strip, the device port registers in the east strip, and M5, M6 and M7 in orange, red and purple, with the M7 power straps every 5.4 um over the partitions. `runs/rbe_port_routed.png` shows the rebuilt partition (`runs/port_route_closure.rst`).

## Targets and measured figures

Figures are from the commits that the run table in `runs/index.rst` names. Timing before extraction uses the flow's own parasitic estimates, and the SRAMs have only a typical view, so every timing figure here is an estimate until sign-off has extracted the layout.

| target | specification | measured | run |
|---|---|---|---|
| clock | 909 ps at SS (1.1 GHz) | closure pass, extracted by sign-off: partition +23.3 ps setup at SS; top -79.7 ps in func (the reset stage from the south end to row 7) and met in shift (was -2.99 ns) | `runs/port_signoff_closure.rst`, `runs/top_route_closure.rst` (sign-off's timing group on the rebuilt top) |
| hold at SS and FF | met | closure pass: partition +36.8 ps at SS and +7.0 ps at FF (was -5.7 ps); top -95.3 ps at SS and -66.0 ps at FF, on input paths only (`runs/top_input_hold.rst`) | same |
| port skew | port registers within 45.45 ps of their mean | closure pass after routing: partition 57.6 ps, one of 707 registers over (was 49.5 ps, 32 over); top 62.0 ps, 332 of 5,195 over (was 179.2 ps, 4,334 over) | `runs/port_signoff_closure.rst`, sign-off's timing group on the rebuilt top (`runs/top_route_closure.rst`) |
| routing | no overflow, no marker | closure pass: overflow 0 and 0 markers at both levels (the partition's SRAM marker is gone); detailed routing took 3 h 29 min and 2 h 47 min | `runs/port_route_closure.rst`, `runs/top_route_closure.rst` |
| scan chains | at most 800 flops, one clock each, none ending on a synchronizer | 12 a level: partition 145 (`ring_clk`) and 624 or 625, top 201 and 728 or 729 | `make check-port`, `runs/scan_tree_first.rst` ; chains now loop back to their ports, not re-traced on the closure builds |
| partition size | about 26,000 cells | 30,706 cells at `SLICES` = 32 | `make synth-port` (commit e1d7b9d) |
| top's own size | about 14,000 cells | 24,565 cells without buffers and ties (1.75 times), now the specification's planned size | `make synth-top` (commit e1d7b9d) |
| SLVT share | at most 25% | 15.5% partition (2ed0642), 6.6% top (e1d7b9d), in synthesis | `scripts/slvt_share.tcl` in `make synth-port`, `make synth-top` |
| partition utilization | 52% routed | 51.1% routed (fill and decap cells left out), within the 1.5-point band | `scripts/routed_utilization.tcl` on the rebuilt partition (`runs/port_route_closure.rst`) |
| channel between partitions | at most 12 um | 10.8 um | `scripts/channel_widths.tcl` on the routed top (`runs/top_route_first.rst`) ; not rerun on the closure build, whose floorplan is unchanged |
| request latency | at most 8 cycles | 6 cycles | `+test=latency`, `+test=power_virus`, in the top's first full sign-off run (configuration of b7ba90c) |
| throughput | 0.99 request and response per port and cycle | 1.0 and 1.0 | `+test=power_virus`, same run |
| every SRAM accessed each cycle of the virus | all 48 | 0 idle macro cycles of 69,696 | `+test=power_virus` (`runs/bench_first.rst`) |
| back-invalidate entries live in the virus | all 32 | 32 of 32 on every port, least and mean, over the 1,454-cycle window | `+test=power_virus` in `signoff run signoff/rbe_top.toml --only design,bench` (commit de42355) |
| testbench | every run passes | 11 of 11 runs, 15 of 15 items of the bench check at both levels; the partition's gate-level runs pass on its rebuilt netlist | bench of `runs/port_signoff_closure.rst` (27d4182) and `signoff run signoff/rbe_top.toml --only design,bench` at de42355 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%); the two survivors cannot change a register under any sequence the interface allows (proof in `doc/test_scripts.rst`) | mutants in the top's first full sign-off run (b7ba90c), rerun at de42355 |
| coverage | 90% of lines and branches | 100% and 99.6% at `rbe_port`, 99.8% and 98.9% at `rbe_top`, no exclusion | `signoff run --only coverage` at de42355, the partition's closure run, and CI |
| four-state simulation | no control output unknown after reset | 15 outputs of the partition and 10 of the top (73 bits) known after 400 cycles | `make four-state-port four-state-top` on the synthesized netlists of 2ed0642 (scripts of 8812f25) ; not rerun on the closure netlists |
| Murphi models | no error, under 5 minutes | 2,558,608 states in 45 s, 59,533 in 8 s | `make model` (`runs/index.rst`, earlier session) |
| static IR drop | 0.4% in the partition, 2.0% at the top, at virus power; 3% across both at 1.25 times | closure pass: partition 0.316% (VDD) and 0.243% (VSS), was 0.586%; top 0.69% (VDD) and 0.82% (VSS), was 3.46% and 18.3%; summed by hand 1.26% and 1.33% at 1.25 times (the budget script needs a full top run) | `runs/ir_closure.rst`, with the maps in `runs/` |
| power under the virus | none | closure pass: partition 17.6 mW; top 162.4 mW with its eight partitions (153.0 mW in the first pass) | `signoff run` (power) of both rebuilt levels |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF FAIL in the closure run, on four pending rows that no longer fail (removed) and with two open misses, port skew (one register) and 731 slew pins; top: first full run SIGNOFF FAIL, closure pass run for timing only | `runs/port_signoff_closure.rst`, `runs/top_route_closure.rst` |
| flat timing | met in every mode and corner | closure pass: fails in all four sessions on the top's own paths, setup -79.7 ps (func SS) and hold -74.4 and -46.1 ps; shift setup met (was -3.73 ns); boundary hold met, worst +0.6 ps (was -196.0 ps) | `make flat-timing` on the rebuilt levels (`runs/flat_timing_closure.rst`) |
| scan shift simulation | every chain shifts | partition: 12 chains, delay equal to the traced 145, 624 and 625 flops; top: 108 chains through the eight partitions | `make scan-shift-port`, `make scan-shift-top` on the final netlists (`runs/port_route_first.rst`, `runs/top_route_first.rst`) ; not rerun on the closure builds |

## Status

The block is not signed off. Every known miss stands in `signoff/pending` with its figure. The RTL is frozen at `SLICES` = 32, with a partition of 151.2 um by 105.84 um and a top of 185.76 um by 943.92 um (the specification's section RTL freeze), and the locked limits hold these outlines as die-area goals.

Both levels were rebuilt in the closure pass and routed with 0 markers. The partition's build ran through `make abstract-port` with the scripts of commit e1d7b9d, and its sign-off ran at 27d4182 (`runs/port_route_closure.rst`, `runs/port_signoff_closure.rst`). The top's stages ran one by one with the scripts of e1d7b9d and, from global route on, 73f89df, on the first pass's partition views, and only sign-off's timing group has judged it so far (`runs/top_route_closure.rst`). Later commits change the flow (the scan-enable leaf buffers and the input-hold step), so `make` rebuilds both levels; the figures above name their runs.

Closed in the closure pass (commits 948289e to the present):
- IR drop at both levels: partition 0.316% against 0.4%, top 0.82% against 2.0% (was 18.3%), 1.33% summed at 1.25 times against 3% (`runs/ir_closure.rst`);
- the partition's hold at FF (+7.0 ps), its routing marker (0 markers) and its RTL comparison (synthesis had merged array words, so flops paired by name with other RTL bits; arrays are now mapped as written, `runs/port_rtl_equivalence.rst`); equivalence, crossings, LVS, DRC, bench, gate-level runs, coverage and mutants pass on the rebuilt partition;
- the top's own clock trees: an H-tree trunk for each clock in the west strip with a tap per row, delay lines cut from measured arrivals to the partition's port-register mean, clock gates copied per group and balanced on branch buffers; reviewed before it was built (C1 to C6 in `doc/design_review.rst`). At the tree step the 5,200 port registers lie within -25.9 and +15.9 ps of their mean, against 179.2 ps with the tool's tree, and hold repair needed 6,165 buffers, against 11,296 (`runs/top_clock_tree.rst`);
- the ready inputs reach no clock gate, with a synthesis check that fails on the old netlist; the top's shift setup passes (was -2.99 ns from `scan_en`);
- `scan_en` through a designed tree at both levels, a buffer on every `scan_in`, and chains that start and end beside their ports;
- the grid: rows whose rails run far from a strap are kept free of cells (the top's 18.3% VSS peak sat on such a rail), the partition's M5 at half the kit's pitch, the top's M7 every 5.4 um and M8 and M9 at 2 um every 10 um, tree buffers padded apart;
- the power virus keeps all 32 back-invalidate entries of every partition live, and the two surviving mutants cannot change a register under any sequence that the interface allows (`doc/test_scripts.rst`);
- the IR budget across both levels (`scripts/ir_budget.py`, in `make signoff`), the hand-off views (`make handoff`) and note (`doc/integration.rst`), `doc/power_virus.rst` and `make activity`;
- the planned cell counts in the specification, the routed-utilization band of 1.5 points, and CI in four lanes side by side: `ci: 6 passed, 0 failed` from a clean clone of bc475f1 with an empty HOME in 9 min 12 s, at the lowest priority beside the partition's build (23 minutes for 6a8fecd on an earlier machine).

Open:
- the partition's two misses: port skew 57.6 ps after routing (one register of 707), and 731 scan-enable pins over the 320 ps slew limit, for which the enable tree now ends in leaf buffers of 24 pins (not yet built);
- the top's setup in func, -79.7 ps on the reset stage from the south end to rows 6 and 7; the stage is now held at mid-column (commit 42b8a16), which a trial of the next build took to global route with setup at -11.5 ps, now on the ready selects behind the new input buffers, and hold at -41.6 and -28.4 ps (`runs/top_input_hold.rst`);
- the top's hold on input paths, -95.3 ps at SS and -66.0 ps at FF: the minimum input delay is 0 at one reference register's arrival and the derates act on nearly the whole clock path to registers in other rows. `flow/input_hold.tcl` (chains of hold buffers in front of each failing path's first pin) padded 434 inputs on a copy of the global route and left the ready inputs' skid state flops, whose setup room is too small (`runs/top_input_hold.rst`);
- the top's `scan_out` pins fed straight from the partitions' chains (-480.8 ps in func from `u_port7`) now have a setup false path outside shift at both levels, as the plan has it (commit 983c549), not yet judged by sign-off; 138 input ports met logic without a buffer (every input is buffered from commit 42b8a16, not yet routed); 536 slew pins;
- the top's port skew after routing (62.0 ps, 332 of 5,195 registers over) and clock slew on two ring pins (72.9 ps at TT against 60);
- the top's routing, DRC and LVS checks and its full sign-off on the rebuilt layout, and the IR budget script on a full top run; flat timing across the nine netlists fails on the top's own setup and input hold, and boundary setup from the coordinator to the far partitions is -53.6 ps;
- not yet built: the input buffers and the reset stage anchored at mid-column (commit 42b8a16), which the placement trial took from +9.0 to +43.6 ps of slack at placement;
- the router's time (`runs/router_runtime.rst`: fill ruled out, cause not found), and the release.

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
| `make abstract-port` | the partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own, from the routed partition (`VIEWS_FROM=grt` or `place` writes them from an earlier database) |
| `make signoff` | every level to GDS, `signoff run` of both, then the project's own scripts; it prints `signoff: N passed, N failed` |
| `make own-negative` | each of the project's own scripts on its bad input, which must fail |
| `make flat-timing`, `make scan-shift-port`, `make scan-shift-top`, `make four-state-port`, `make four-state-top` | the project's own scripts one at a time |
| `make model` | both Murphi models (outside CI) |

`build/` is made by the flow; keep it as a link to a folder outside the checkout. The stages redo themselves when the content of their inputs changes, the partition's views included, so a change to a shared flow script rebuilds both levels.
