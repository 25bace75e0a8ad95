# Kingaroy-RBE

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another under live traffic: it fences the slice, drains its tags, flushes its back-invalidate state while device snoops continue, and switches all of the slice's decoder entries in one cycle. Only CXL.mem headers pass through it, on valid/ready channels.

It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level, `rbe_top`, holding eight placements of one hardened partition, `rbe_port`, one per device port. Each partition holds six SRAM macros: two decoder tables, three tag trackers and the back-invalidate payload.

<img src="runs/rbe_top_routed.png" alt="rbe_top routed" height="500">

The picture is the routed top of the fourth closure build with its sixth and seventh routed ECO rounds (`scripts/layout_picture.py` on `build/rbe_top/6_final.def`, `runs/top_close_round.rst`): the eight partitions in blue in one column, the host port registers, the coordinator, the reset controller and the clock trunk in the west strip, the device port registers in the east strip, and M5, M6 and M7 in orange, red and purple, with the M7 power straps every 5.4 um over the partitions. `runs/rbe_port_routed.png` shows the partition of the same build. The per-rail IR maps at virus power, `runs/rbe_top_ir_VDD.png`, `runs/rbe_top_ir_VSS.png`, `runs/rbe_port_ir_VDD.png` and `runs/rbe_port_ir_VSS.png`, are drawn by `scripts/ir_map.py` from the sign-off runs of this layout (top) and of the partition of the same build.

## Status

The flow now adds an eighth and a ninth routed ECO round to the top (`make mend-top`, `make tune-top`: register flavours, hold padding, long nets on M4 and above, the router's own route of the changed nets among the other nets, then register and data-cell flavours checked on a timing from scratch), and the top's final stage takes the ninth. Until this layout's sign-off is recorded here, every figure below is from the layout of f042efa, whose final stage took the seventh round.

The block is **not signed off**. The partition `rbe_port` is SIGNOFF PASS. The top `rbe_top` is SIGNOFF FAIL with four checks open: routing (5 rule violations at seams of the last routed ECO round, from 214), drc (2 corner-to-corner spacing markers at two of those seams, from 161), slack (setup -2.6 ps at SS, hold -4.2 ps at TT and -12.2 ps at FF, on host input paths) and electrical (11 slew pins at SS). Its clock checks now pass; the run's verdict also lists `clocks` as failed only because that check's pending row had nothing left to cover, and the row is removed. Each miss has its row in `signoff/pending`. Flat timing, the release and version 1.0 are therefore open too.

The figures below come from the fourth closure build: the partition and the top up to its fourth routed ECO round rebuilt from an empty build folder (the partition with the flow of 21efbda, `make abstract-port gds-port THREADS=10`; the top with the flow of 21efbda to its first ECO, `make eco-top THREADS=12`, and of 8e1171b for its fourth round), then the top's sixth and seventh rounds, final stage and GDS with the flow of f042efa (`make gds-top THREADS=12`, `runs/top_close_round.rst`). Sign-off: `signoff run signoff/rbe_port.toml -j 3 --record` on the working tree committed as 21efbda, and `signoff run signoff/rbe_top.toml -j 10 --record` at f042efa. Flat timing, the hand-off views, the IR budget, the SLVT count, the channel check, and the top's scan-shift and four-state simulations ran on this layout at f042efa; the partition's rows are from its sign-off run and the runs at 8b9b2dd. The steps of `make signoff` were run one by one, partly side by side, and `make signoff` as one command has not run on this build. The runs and their commits are in `runs/index.rst`; the commits after f042efa change records, documents and `signoff/pending` only.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition **SIGNOFF PASS** (28 checks); top SIGNOFF FAIL, 24 passed, open: routing, drc, slack, electrical (and clocks failed on its now empty pending row) | `runs/top_close_round.rst` |
| clock | 909 ps at SS (1.1 GHz) | partition +13.7 ps setup at SS; top -2.6 ps in func at SS (14 endpoints, `host_bisnp_ready[3]` into its hold-mux registers; -10.9 ps and 150 endpoints before the sixth and seventh rounds), met in shift | same |
| hold at SS and FF | met | partition +22.7 ps at SS and +6.9 ps at FF; top met at SS, -4.2 ps at TT and -12.2 ps at FF (2 and 214 endpoints), on host input paths only (-6.0, -6.7 and -13.5 ps before) | same |
| port skew | port registers within 45.45 ps of their mean | partition passes; top passes (its `core_clk` port registers -8.5 to +10.3 ps of their mean at SS on the flow's extraction, from -45.6 to +40.0 ps before the fourth round) | same |
| clock slew | 60 ps at TT | partition passes; top passes (78.86 ps on 19 pins before: two long `ring_clk` leaves, each now split in two, 58.2 ps at SS on the flow's extraction) | same |
| slew and capacitance | 320 ps; the cells' capacitance limits | partition none over; top 11 pins over at SS (worst 502.0 ps at `place7881/A`, the end of a long net across a partition), 6 at TT, 4 at FF (31, 16 and 10 before), none over capacitance; every output port buffered | same |
| routing | no overflow, no marker | partition 0 overflow, 0 markers, sign-off's routing and drc pass; top: sign-off finds 5 rule violations (4 corner spacing, 1 metal spacing against `u_port0`) and the deck 2 corner-to-corner spacing markers in the 361 of 1,805 windows that it ran on, at seams that the sixth round's seam passes left (214 and 161 before); detailed routing took 56 min at 10 threads (partition) and 27 min at 12 (top), the fourth round 21 min, the sixth round with its seven seam passes 65 min at 12 | same |
| structure and netlist equivalence | every check passes | pass at both levels | same |
| scan chains | at most 800 flops, one clock each, none ending on a synchronizer | 12 a level: partition 145 (`ring_clk`) and 622 or 623; all 108 chains of the block shift through from `scan_in` to `scan_out` (the top's 8,214 scan flops and 6,995 in each partition, 2,128 shift cycles) | `make scan-shift-port scan-shift-top` on this build's final netlists |
| partition size | about 26,000 cells | 30,706 cells at `SLICES` = 32 in synthesis; sign-off counts 28,641 without buffers and ties | `make synth-port` of this build |
| top's own size | about 14,000 cells | 24,565 cells without buffers and ties (28,050 allowed), the specification's planned size, the specification's planned size | sign-off's `size` |
| SLVT share | at most 25% | final netlists: 12.8% top; the partition's 10.5% is from the third build, not measured again | `make slvt-final` on this layout |
| partition utilization | 52% routed | 51.1% routed (8,042.8 of 15,726.6 um2, fill and decap cells left out), within the 1.5-point band | `make utilization-port` on this build |
| channel between partitions | at most 12 um | 10.8 um | `make channels-top` on this build |
| request latency | at most 8 cycles | 6 cycles | `+test=latency`, in both levels' full runs |
| throughput | 0.99 request and response per port and cycle | 1.0 and 1.0 | `+test=power_virus`, same runs |
| every SRAM accessed each cycle of the virus | all 48 | 0 idle macro cycles | `+test=power_virus` |
| back-invalidate entries live in the virus | all 32 | 32 of 32 on every port, least and mean, over the 1,323-ns window | `+test=power_virus`, same runs |
| testbench | every run passes | 11 of 11 runs, 15 of 15 items of the bench check at both levels; gate-level runs pass on the synthesized and final netlists of both levels (22 of 22 at the top) | the full runs of this build |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20; partition 29 of 30 and 18 of 20 with the extended bench (26 and 15 before); every survivor is caught or argued in `doc/test_scripts.rst`, section Surviving mutants | the top's full run; the partition's second full run (`--out build/lead/so_port_tb`, SIGNOFF PASS at e8a8d8d) |
| coverage | 90% of lines and branches | 99.8% and 98.9% at `rbe_top`; 100% and 99.6% at `rbe_port` | same |
| four-state simulation | no control output unknown after reset | 15 outputs of the partition and 10 of the top known 400 cycles after reset is released | `make four-state-port four-state-top` on this build's synthesized netlists (the rules take `1_synth.v`) |
| Murphi models | no error, under 5 minutes | 2,558,608 states in 45 s, 59,533 in 8 s | `make model` (`runs/index.rst`, earlier session) |
| static IR drop | 0.4% in the partition, 2.0% at the top, at virus power; 3% across both at 1.25 times | partition 0.316% (VDD, 2.21 mV) and 0.243% (VSS); top 0.694% (VDD, 4.86 mV at `u_port4`) and 0.820% (VSS, 5.74 mV at `u_port5`); `scripts/ir_budget.py` passes, worst sum 1.329% on VSS at `u_port5` at 1.25 times | the sign-off runs above; `make ir-budget` |
| power under the virus | none | partition 17.65 mW; top 162.9 mW with its eight partitions | same |
| flat timing | met in every mode and corner | fails in three of four sessions: func setup -16.5 ps at SS on the coordinator's broadcast into `u_port7` (+12.5 ps before the sixth round, whose slew repair put a buffer on it) and -15.5 ps on the host ready inputs, 1,587 endpoints; hold -0.7 ps at FF in func and shift on one endpoint (`host_rsp_ready[5]`); shift SS passes; boundary hold met (+14.9 ps worst) | `make flat-timing THREADS=4` (`runs/top_close_round.rst`) |
| hand-off views | built from the routed databases and read by their tools | built from this layout; OpenSTA reads the top's netlist, Liberty, SPEF and SDC in all six mode and corner sessions, with the same slacks as sign-off (setup -2.6 ps at SS, hold -12.2 ps at FF), and KLayout reads the top's GDS (eight `rbe_port` placements) and LEF; the partition's Liberty carries a 150 ps input slew limit | `make handoff THREADS=4` on this layout |
| CI | passes from a clean clone with an empty HOME, aim 20 minutes | `ci: 6 passed, 0 failed` in 8 min 59 s from a clean clone of c3af70e with an empty HOME | `.ci/run` |

The rows for the testbench, mutants and coverage keep the figures of the third build's runs; this build's sign-off runs passed the same checks (bench 15 of 15, gate-level 22 of 22, mutants and coverage) at both levels, and their counts were not read again. The Murphi row is from an earlier session, and the partition's SLVT share from the third build.

The RTL is frozen at `SLICES` = 32, with a partition of 151.2 um by 105.84 um and a top of 185.76 um by 943.92 um (the specification's section RTL freeze), and the locked limits hold these outlines as die-area goals.

Closed by the fourth closure build and its sixth and seventh routed ECO rounds:
- the top's clock checks: port skew passes since the fourth round (`flow/eco_vt.tcl`, each clock buffer's threshold flavour chosen on the routed extraction), and clock slew passes since the sixth round split the two long `ring_clk` leaves of the `ring3` branch in two halves, each with its own buffer (`flow/eco_close.tcl`, design review E23 and E26);
- the kept-wire route's seams are found and routed again: the sixth round runs the router's own design rule check on the spliced layout, takes the markers that the first ECO's layout does not have, and routes both nets of each seam again with every other wire kept (`flow/close_route.sh`, seven passes); sign-off's routing violations went from 214 to 5 and the deck's markers from 161 to 2 (E25); the report reader was seen to fail on a damaged report;
- a round that chooses data cells' threshold flavours on the routed extraction, which moves no wire (`flow/eco_swap.tcl`): the top's setup at SS from -47.1 to -2.5 ps after the sixth round's route, hold at SS from -2.0 to +3.7 ps (E27);
- the top's slew pins from 31 to 11 at SS, setup from -10.9 to -2.6 ps and hold at FF from -13.5 to -12.2 ps at sign-off; the hand-off reads now give sign-off's slacks;
- earlier closures stand: the partition's sign-off with its 150 ps view input slew limit (`flow/abstract.tcl`), the kept-wire route with its splice check (`flow/kept_route.tcl`), the top's `levels` check, output-port buffers, structure and netlist equivalence, the project's own scripts and their failure on bad inputs (`runs/top_closure_third.rst`).

Open:
- the top's routing and drc: 5 violations (corner spacing `net26280`/`net27263` on M2, `_12152_`/`scan_enable_net_west4_leaf243` on M3, `net26280`/`net27341` on M4, `net27340`/`net9449` on M5, metal spacing between `net26280` and `u_port0` on M2), two of which the deck also marks; the seam passes stopped reducing them after the fourth pass, and a scratch trial that routed the last seams' nets again with their neighbours within 2 um made 17 corner-spacing markers (E25, `runs/top_close_round.rst`); a scratch trial that routed only the seam nets under a double-spacing rule left three (2 corner spacing, 1 metal spacing at the `u_port0` edge); neither trial is in the flow;
- the top's setup (-2.6 ps at SS, 14 endpoints) and hold (-4.2 ps at TT, -12.2 ps at FF, 214 endpoints) on the host ready and data inputs: the setup room at SS is smaller than what the hold need at FF costs there (E28). The fix at the cause is a shorter insertion, or branches to the input budgets' reference register and to the host groups that track between corners; neither has been designed;
- 11 slew pins at SS, the worst two at the ends of long nets across a partition where no buffer can stand (E27);
- flat timing: func setup -16.5 ps on the broadcast into `u_port7` and -15.5 ps on host inputs, hold -0.7 ps at FF;
- the release and version 1.0; every miss has its row in `signoff/pending`, the project's own items included.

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
| `make eco-top` | the top's routed ECO: extraction, feed balancing and clock re-cut, output-port buffers, repair and hold padding, and a fresh global and detailed route |
| `make vt-top` | the top's fourth routed ECO round: clock buffers' threshold flavours, input hold padding, and a route of the changed nets with every other wire kept |
| `make close-top`, `make swap-top` | the top's sixth round on the fourth's layout (long clock leaves split, slew repair, hold padding, the kept route and its seam passes, `CLOSE_SEAM_PASSES` = 6) and seventh round (data cells' threshold flavours, no wire moved); the top's final stage takes the seventh (`make final-top` and `make gds-top` include both; `runs/top_close_round.rst`) |
| `make align-top`, `make trim-top`, `make fix-top` | the second, third and fifth routed ECO rounds, which the final stage does not take (`runs/top_clock_alignment.rst`, `runs/top_vt_round.rst`) |
| `make abstract-port` | the partition's LEF and its Liberty at SS, TT and FF, each corner in a session of its own, from the routed partition (`VIEWS_FROM=grt` or `place` writes them from an earlier database) |
| `make signoff` | every level to GDS, `signoff run` of both, then the project's own scripts; it prints `signoff: N passed, N failed` |
| `make own-negative` | each of the project's own scripts on its bad input, which must fail |
| `make flat-timing`, `make scan-shift-port`, `make scan-shift-top`, `make four-state-port`, `make four-state-top` | the project's own scripts one at a time |
| `make model` | both Murphi models (outside CI) |

`build/` is made by the flow; keep it as a link to a folder outside the checkout. The stages redo themselves when the content of their inputs changes, the partition's views included, so a change to a shared flow script rebuilds both levels.
