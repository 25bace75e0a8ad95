# Kingaroy-RBE

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another under live traffic: it fences the slice, drains its tags, flushes its back-invalidate state while device snoops continue, and switches all of the slice's decoder entries in one cycle. Only CXL.mem headers pass through it, on valid/ready channels.

It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level, `rbe_top`, holding eight placements of one hardened partition, `rbe_port`, one per device port. Each partition holds six SRAM macros: two decoder tables, three tag trackers and the back-invalidate payload.

<img src="runs/rbe_top_routed.png" alt="rbe_top routed" height="500">

The picture is the routed top of the second closure build (`scripts/layout_picture.py` on `build/rbe_top/6_final.def`, `runs/top_closure_second.rst`): the eight partitions in blue in one column, the host port registers, the coordinator, the reset controller and the clock trunks in the west strip, the device port registers in the east strip, and M5, M6 and M7 in orange, red and purple, with the M7 power straps every 5.4 um over the partitions. `runs/rbe_port_routed.png` shows the partition of the same build (`runs/port_closure_second.rst`).

## Targets and measured figures

Both levels were rebuilt from an empty build folder with the flow of commit bf16182 (the second closure build) and judged by `signoff run` in full; the runs and their commits are in `runs/index.rst`. Commit 28ad960 changes the flow for the next build (a slew margin at global route, the re-cut's unloaded buffers), so `make` of the current commit rebuilds both levels.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition **SIGNOFF PASS**, 29 checks pass (third build, commit 29edb36); top SIGNOFF OPEN on the second build, open: slack, clocks, electrical, levels; its third build is in progress | `runs/port_closure_third.rst`, `runs/top_closure_second.rst` |
| clock | 909 ps at SS (1.1 GHz) | partition +8.9 ps setup at SS (third build); top -31.3 ps in func at SS (40 endpoints, the coordinator's command bits into `u_port7`), met in shift | same |
| hold at SS and FF | met | partition +19.3 ps at SS and +3.7 ps at FF (third build); top -73.9 ps at SS and -55.2 ps at FF (2,099 and 2,354 endpoints), on input paths only | same |
| port skew | port registers within 45.45 ps of their mean | partition 36.2 ps at SS, met (was 57.6 ps); top 54.6 ps at SS, 442 of 5,192 registers over (was 62.0 ps), met at TT and FF | same |
| clock slew | 60 ps at TT | partition 53.0 ps, top 55.2 ps, met (the top's ring pins were 72.9 ps) | same |
| slew and capacitance | 320 ps; the cells' capacitance limits | partition none over (third build; 1 pin in the second); top 121 pins over at SS (was 536), the worst on the coordinator's broadcast nets (500 ps), and 1 to 3 pins over their capacitance; 12 `scan_out` ports fed straight from the partitions' chains have no buffer | same |
| routing | no overflow, no marker | 0 overflow and 0 markers at both levels; detailed routing took 64 min at 12 threads (partition) and 42 min at 10 (top) on this machine | same |
| scan chains | at most 800 flops, one clock each, none ending on a synchronizer | 12 a level: partition 145 (`ring_clk`) and 624 or 625, top 201 and 728 or 729 | `make check-port`, `runs/scan_tree_first.rst` ; not re-traced on the closure builds |
| partition size | about 26,000 cells | 30,706 cells at `SLICES` = 32 in synthesis; sign-off counts 28,641 without buffers and ties | `make synth-port` of the second build |
| top's own size | about 14,000 cells | 24,565 cells without buffers and ties (1.75 times), the specification's planned size | `make synth-top`, sign-off's `size` |
| SLVT share | at most 25% | final netlists: 10.5% partition, 6.0% top | `make slvt-final` on the second build |
| partition utilization | 52% routed | 51.1% routed (fill and decap cells left out), within the 1.5-point band | `make utilization-port` on the second build |
| channel between partitions | at most 12 um | 10.8 um | `make channels-top` on the second build |
| request latency | at most 8 cycles | 6 cycles | `+test=latency`, `+test=power_virus`, in the top's full runs |
| throughput | 0.99 request and response per port and cycle | 1.0 and 1.0 | `+test=power_virus`, same runs |
| every SRAM accessed each cycle of the virus | all 48 | 0 idle macro cycles of 69,696 | `+test=power_virus` (`runs/bench_first.rst`) |
| back-invalidate entries live in the virus | all 32 | 32 of 32 on every port, least and mean, over the 1,323-ns window | `+test=power_virus` in the top's full runs of the second build |
| testbench | every run passes | 11 of 11 runs, 15 of 15 items of the bench check at both levels; gate-level runs pass on both final netlists | the second build's sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%); the two survivors cannot change a register under any sequence the interface allows (proof in `doc/test_scripts.rst`) | the top's full runs of the second build |
| coverage | 90% of lines and branches | 99.8% and 98.9% at `rbe_top`; the partition's coverage check passes | same, and CI |
| four-state simulation | no control output unknown after reset | 15 outputs of the partition and 10 of the top (73 bits) known after 400 cycles | `make four-state-port four-state-top` on the synthesized netlists of 2ed0642 (scripts of 8812f25) ; not rerun since |
| Murphi models | no error, under 5 minutes | 2,558,608 states in 45 s, 59,533 in 8 s | `make model` (`runs/index.rst`, earlier session) |
| static IR drop | 0.4% in the partition, 2.0% at the top, at virus power; 3% across both at 1.25 times | partition 0.316% (VDD) and 0.243% (VSS); top 0.69% (VDD) and 0.82% (VSS); `scripts/ir_budget.py` passes, worst sum 1.329% on VSS at `u_port5` at 1.25 times | the partition's second run and the top's second full run (`runs/ir_closure.rst`, maps in `runs/`) |
| power under the virus | none | partition 17.64 mW; top 162.3 mW with its eight partitions | same |
| flat timing | met in every mode and corner | fails in all four sessions: func setup -224.3 ps (the coordinator's command bits into `u_port7`, 529 ps of slew at its pin), hold -66.5 ps at SS and -43.6 ps at FF on the top's input paths; boundary hold met in func (+9.5 ps), -0.9 ps on one scan input in shift | `make flat-timing` (`runs/flat_timing_second.rst`) |
| hand-off views | built from the routed databases and read by their tools | built; KLayout reads the top's GDS and LEF; OpenSTA reads the netlist, Liberty, SPEF and SDC but fails on 3 unannotated drivers, branch buffers that the clock re-cut left without loads (the flow now removes them, not yet built) | `make handoff` on the second build |
| CI | passes from a clean clone with an empty HOME, aim 20 minutes | `ci: 6 passed, 0 failed` in 9 min 42 s from a clean clone of de5b8bc on an idle machine (13 min 21 s for 9802d0d beside a routing run) | `.ci/run` |

## Status

The block is not signed off. Every known miss stands in `signoff/pending` with its figure. The RTL is frozen at `SLICES` = 32, with a partition of 151.2 um by 105.84 um and a top of 185.76 um by 943.92 um (the specification's section RTL freeze), and the locked limits hold these outlines as die-area goals.

Closed by the third closure build (commits 68d2c08 to the present): the partition is signed off (SIGNOFF PASS, `runs/port_closure_third.rst`), its last slew pin gone with the 15% slew margin of the repair on global-route wires.

Closed by the second closure build (commits 800dc54 to 428d08e), against the first closure pass:
- the partition's port skew after routing (36.2 ps, was 57.6 ps): the port-register trim now runs again at global route on the routed wires;
- the partition's scan-enable slews (none over, was 731 pins), by the enable tree's leaf buffers;
- the top's reset-stage setup (-79.7 ps, gone), its `scan_out` paths in func (false path outside shift), its unbuffered inputs (every input now has a buffer), the clock slew of its ring pins (55.2 ps), and its shift setup;
- the top's clock gates re-cut along their lines at global route (`flow/rbe_top/clock_recut.tcl`), which held every port register within -27.0 and +18.7 ps of the mean there;
- the top's routing, DRC and LVS checks on the rebuilt layout, the IR budget across both levels (1.329% worst against 3%, from full runs of both levels), the hand-off views built;
- detailed routing time: 64 and 42 minutes on this machine, against 3 h 29 min and 2 h 47 min, with the same flow and markers.

Earlier closed items stand in `runs/index.rst` and `doc/design_review.rst`: the top's own clock trees (C1 to C6), the ready inputs off the clock gates, `scan_en` through a designed tree, the grid (partition M5 at half the kit's pitch, the top's M7 to M9), all 32 back-invalidate entries live, the mutant proof, the planned cell counts, and the utilization band.

Open:
- the top's setup into `u_port7` (-31.3 ps at the top, -224.3 ps in flat timing) and its 121 slew pins, on the coordinator's broadcast nets; the same margin took the top's setup at global route from -14.8 to -7.2 ps in a trial, but once that trial was routed and extracted its setup was -59.8 ps, the worst paths moved to the coordinator's load enable into its command registers (`runs/top_closure_second.rst`);
- the top's hold on input paths (-73.9 ps at SS, -55.2 ps at FF): the input reference register's clock path is derated without reconvergence credit over some 400 to 700 ps of tree, and hold buffers cost about twice their FF delay at SS against setup room of some 68 ps (`runs/top_closure_second.rst`); a shorter trunk is the fix at the cause, not yet designed;
- the top's port skew at SS (54.6 ps): the east line of row 6 came out early after extraction;
- the top's 12 `scan_out` ports fed straight from the partitions' chains, which the port-buffer check names, and the hand-off views' STA read, which fails on 3 branch buffers that the re-cut left without loads (the re-cut now removes them, not yet built);
- the routed ECO (`flow/eco.tcl`, outside the chain): its detailed routing does not yet work on a routed database (`runs/port_closure_second.rst`);
- the `levels` check (the partition is not PASS), flat timing, and the release; every miss has its row in `signoff/pending`, the project's own items (flat timing, the hand-off read, the routed ECO) included.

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
