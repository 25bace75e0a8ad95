# Kingaroy-RBE

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another under live traffic: it fences the slice, drains its tags, flushes its back-invalidate state while device snoops continue, and switches all of the slice's decoder entries in one cycle. Only CXL.mem headers pass through it, on valid/ready channels.

It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level, `rbe_top`, holding eight placements of one hardened partition, `rbe_port`, one per device port. Each partition holds six SRAM macros: two decoder tables, three tag trackers and the back-invalidate payload.

<img src="runs/rbe_top_routed.png" alt="rbe_top routed" height="500">

The picture is the routed top (`scripts/layout_picture.py` on `build/rbe_top/6_final.def`): the eight partitions in blue in one column, the host port registers, the coordinator and the reset controller in the west strip, the device port registers in the east strip, and M5, M6 and M7 in orange, red and purple. `runs/rbe_port_routed.png` shows the routed partition.

## Targets and measured figures

Figures are from the commits that the run table in `runs/index.rst` names. Timing before extraction uses the flow's own parasitic estimates, and the SRAMs have only a typical view, so every timing figure here is an estimate until sign-off has extracted the layout.

| target | specification | measured | run |
|---|---|---|---|
| clock | 909 ps at SS (1.1 GHz) | first full runs: partition +22.6 ps setup at SS in func; top -143.3 ps in func and -2.99 ns in shift (from `scan_en`) at SS. Closure pass on global-route wires, not yet extracted: partition -1.2 ps, top +2.8 ps | first full `signoff run` of each level (`runs/port_signoff_first.rst`, `runs/top_signoff_first.rst`); global route of e1d7b9d and 73f89df (`runs/index.rst`) |
| hold at SS and FF | met | first full runs: partition -5.7 ps at FF on two SRAM address inputs; top -319.4 ps at SS and -294.6 ps at FF, with the top's stock clock tree. Closure pass on global-route wires: partition +36.9 and +11.4 ps; top -61.4 and -46.8 ps, all on input paths (`runs/top_input_hold.rst`) | same |
| port skew | port registers within 45.45 ps of their mean | first full runs: partition 49.5 ps, top 179.2 ps. Closure pass at the tree step, on placement estimates: partition -36.0 to +23.7 ps, top -25.9 to +15.9 ps | first full `signoff run`; `build/LEVEL/4_cts.log` of e1d7b9d (`runs/top_clock_tree.rst`) |
| routing | no overflow, no marker | partition: overflow 0, one marker (M4 end-of-line keep-out between two SRAM pins); top: overflow 0, 0 markers | `make route-port`, `make route-top` |
| scan chains | at most 800 flops, one clock each, none ending on a synchronizer | 12 a level: partition 145 (`ring_clk`) and 624 or 625, top 201 and 728 or 729 | `make check-port`, `runs/scan_tree_first.rst` |
| partition size | about 26,000 cells | 30,706 cells at `SLICES` = 32 | `make synth-port` (commit e1d7b9d) |
| top's own size | about 14,000 cells | 24,565 cells without buffers and ties (1.75 times), now the specification's planned size | `make synth-top` (commit e1d7b9d) |
| SLVT share | at most 25% | 15.5% partition, 7.3% top, in synthesis | `scripts/slvt_share.tcl` in `make synth-port`, `make synth-top` (2ed0642) |
| partition utilization | 52% routed | 50.9% routed (fill and decap cells left out) | `scripts/routed_utilization.tcl` on the routed partition (`runs/port_route_first.rst`) |
| channel between partitions | at most 12 um | 10.8 um | `scripts/channel_widths.tcl` on the routed top (`runs/top_route_first.rst`) |
| request latency | at most 8 cycles | 6 cycles | `+test=latency`, `+test=power_virus`, in the top's first full sign-off run (configuration of b7ba90c) |
| throughput | 0.99 request and response per port and cycle | 1.0 and 1.0 | `+test=power_virus`, same run |
| every SRAM accessed each cycle of the virus | all 48 | 0 idle macro cycles of 69,696 | `+test=power_virus` (`runs/bench_first.rst`) |
| back-invalidate entries live in the virus | all 32 | 32 of 32 on every port, least and mean, over the 1,454-cycle window | `+test=power_virus` in `signoff run signoff/rbe_top.toml --only design,bench` (commit de42355) |
| testbench | every run passes | 11 of 11 at both levels (15 items of the top's bench check) | bench in both first full sign-off runs (fbdd840, b7ba90c) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%); the two survivors cannot change a register under any sequence the interface allows (proof in `doc/test_scripts.rst`) | mutants in the top's first full sign-off run (b7ba90c), rerun at de42355 |
| coverage | 90% of lines and branches | 100% and 99.6% at `rbe_port`, 99.8% and 98.9% at `rbe_top`, in the first full runs, no exclusion | `signoff run --only coverage`, in CI |
| four-state simulation | no control output unknown after reset | 15 outputs of the partition and 10 of the top (73 bits) known after 400 cycles | `make four-state-port four-state-top` on the synthesized netlists of 2ed0642 (scripts of 8812f25) |
| Murphi models | no error, under 5 minutes | 2,558,608 states in 45 s, 59,533 in 8 s | `make model` (`runs/index.rst`, earlier session) |
| static IR drop | 0.4% in the partition, 2.0% at the top, at virus power | partition 0.551% on VDD and 0.586% on VSS, fed at the top's M7 straps; top 3.46% on VDD and 18.3% on VSS, fed at 76 bumps (the channels' rows reach the grid only through the strips) | `signoff run` (ir) |
| power under the virus | none | partition 16.3 mW; top 153.0 mW with its eight partitions | `signoff run` (power) |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF FAIL in its first full run, misses in `signoff/pending` (`runs/port_signoff_first.rst`); top: SIGNOFF FAIL in its first full run (`runs/top_signoff_first.rst`), misses in `signoff/pending` | `signoff run` |
| flat timing | met in every mode and corner | fails in all four sessions: setup -857.4 ps (func SS), hold -319.4 ps (SS) and -294.6 ps (FF), boundary hold down to -196.0 ps | `make flat-timing` (`runs/flat_timing_first.rst`) |
| scan shift simulation | every chain shifts | partition: 12 chains, delay equal to the traced 145, 624 and 625 flops; top: 108 chains through the eight partitions | `make scan-shift-port`, `make scan-shift-top` on the final netlists (`runs/port_route_first.rst`, `runs/top_route_first.rst`) |

## Status

The block is not signed off. Every known miss stands in `signoff/pending` with its figure. The RTL is frozen at `SLICES` = 32, with a partition of 151.2 um by 105.84 um and a top of 185.76 um by 943.92 um (the specification's section RTL freeze), and the locked limits hold these outlines as die-area goals.

The closure pass is under way. Both levels are being rebuilt with the changes below, and the figures in the table above are still those of the first full pass unless their row names a later commit. The rebuilt partition's and top's figures replace them as their runs end; until then `build/` holds databases of mixed commits, so the run records name the commit of every figure.

Closed in the closure pass (commits 948289e to the present):
- the top's own clock trees: an H-tree trunk for each clock in the west strip with a tap per row, delay lines cut from measured arrivals to the partition's port-register mean, clock gates copied per group and balanced on branch buffers; reviewed before it was built (C1 to C6 in `doc/design_review.rst`), and on the tree step's estimates the 5,200 port registers lie within -25.9 and +15.9 ps of their mean, against 179.2 ps with the tool's tree (`runs/top_clock_tree.rst`);
- the ready inputs reach no clock gate (the top's worst path was `host_rsp_ready[0]` to a gate enable), with a synthesis check that fails on the old netlist; on global-route wires the rebuilt top meets setup (+2.8 ps at SS);
- the partition's RTL comparison: synthesis had merged array words, so flops paired by name with other RTL bits; arrays are now mapped as written, and a fresh synthesis passes the check but for its pending row (`runs/port_rtl_equivalence.rst`);
- `scan_en` through a designed tree of region buffers at both levels, a buffer on every `scan_in`, and chains that run out from their ports and back, so that each ends beside its `scan_out`;
- the power grid: rows whose rails run far from a strap are kept free of cells (the top's 18.3% VSS peak sat on such a rail next to `u_port3`), the partition's M5 straps at half the kit's pitch, the top's M7 every 5.4 um and M8 and M9 at 2 um every 10 um, tree buffers padded apart;
- the power virus keeps all 32 back-invalidate entries of every partition live, and the two surviving mutants cannot change a register under any sequence that the interface allows (`doc/test_scripts.rst`);
- the IR budget across both levels (`scripts/ir_budget.py`, in `make signoff`), the hand-off views (`make handoff`) and the hand-off note (`doc/integration.rst`), and `doc/power_virus.rst` with `make activity`;
- the planned cell counts in the specification, the routed-utilization band narrowed to 1.5 points, and CI in four lanes side by side: `ci: 6 passed, 0 failed` from a clean clone of 6a8fecd in 23 minutes, run at the lowest priority beside two routing runs.

Open:
- the rebuilt partition and top: routing, extraction and sign-off of both, and flat timing across the nine netlists;
- the top's hold on input paths: the minimum input delay is 0 at the mean clock arrival, and the derates act on almost the whole clock path between the reference register and a register in another row, so a register fed straight from a port needs 50 to 80 ps of delay. On global-route wires the rebuilt top misses hold by 61.4 ps at SS and 46.8 ps at FF on 586 and 1,928 register inputs, all reached from ports; the flow's repair stops there because a buffer at the port's driver also delays the ready selects. `flow/input_hold.tcl` puts chains of hold buffers in front of each such path's first pin; tried on a copy of that global route it padded 434 inputs and left the ready inputs' skid state flops, whose setup room is too small, so hold stayed at -61.4 and -46.8 ps (`runs/top_input_hold.rst`). It is part of the global route step from the next build of the top;
- the routing marker between two SRAM pins of the partition and the router's time (`runs/router_runtime.rst`: the fill placed ahead of the router was ruled out as the cause);
- everything else listed in `signoff/pending`.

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
