# Kingaroy-RBE

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another under live traffic: it fences the slice, drains its tags, flushes its back-invalidate state while device snoops continue, and switches all of the slice's decoder entries in one cycle. Only CXL.mem headers pass through it, on valid/ready channels.

It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level, `rbe_top`, holding eight placements of one hardened partition, `rbe_port`, one per device port. Each partition holds six SRAM macros: two decoder tables, three tag trackers and the back-invalidate payload.

![rbe_port placed](runs/rbe_port_place.png)

The picture is the placed partition of commit 501e509 (`make picture-port`): the decoder tables at the west edge, the tag trackers and the back-invalidate payload at the east edge, logic in grey, M5 and M6 straps. `runs/rbe_top_place.png` shows the top with its eight partitions.

## Targets and measured figures

Figures are from commit 501e509 unless the run table in `runs/index.rst` says otherwise. Placement timing uses ideal clocks and placement-estimated wires, and the SRAMs have only a typical view, so placement figures are estimates. The partition has been taken through the clock tree and global routing once, as a trial; nothing has been routed in detail.

| target | specification | measured | run |
|---|---|---|---|
| clock | 909 ps at SS (1.1 GHz) | rbe_port +58.2 ps, rbe_top +127.5 ps worst setup slack at placement | `make place-port`, `make place-top` |
| placed timing before the clock tree | within 5% of the period (-45 ps) | met at both levels, TNS 0 | same |
| partition after clock tree and global route | setup and hold met at SS and FF | setup +10.9 ps at SS, hold +25.4 ps at SS and +13.6 ps at FF, overflow 0, cells +8.7% (commit 1c87a3e, trial) | `make groute-port` |
| four ready inputs at the top | about 205 ps inside the block | +200.6 ps worst slack at placement | `make place-top` |
| partition size | about 26,000 cells | 30,450 cells, 28,519 without buffers and ties (1.10 times), at `SLICES` = 32 | `make synth-port` |
| top's own size | about 14,000 cells | 22,253 cells, 21,193 without buffers and ties (1.51 times) | `make synth-top` |
| SLVT share | at most 25% | 15.5% partition, 7.3% top | `scripts/slvt_share.tcl` in synthesis |
| partition utilization | 52% routed | 46.2% placed, 49.3 to 54.2% predicted after tree, repair and hold buffers | `make check-port` |
| channel between partitions | at most 12 um | 10.8 um | floorplan of `rbe_top` |
| request latency | at most 8 cycles | 6 cycles in every run that measures it | `+test=latency`, `+test=power_virus` |
| throughput | 0.99 request and response per port and cycle | 1.0 and 1.0 | `+test=power_virus` |
| every SRAM accessed each cycle of the virus | all 48 | 0 idle macro cycles of 69,696 | `+test=power_virus` |
| back-invalidate entries live in the virus | all 32 | at least 29, 30 in steady state | `+test=power_virus` |
| testbench | every run passes | 11 of 11 at both levels | `signoff run --only lock,design,bench` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `signoff run signoff/rbe_top.toml --only mutants` |
| coverage | 90% of lines and branches | 99.8% and 98.9% at `rbe_top`, 100% and 99.6% at `rbe_port`, no exclusion | `signoff run --only coverage` (commit 1c87a3e) |
| Murphi models | no error, under 5 minutes | 2,558,608 states in 45 s, 59,533 in 8 s | `make model` |
| static IR drop | 3% per rail at 1.25 times virus power | not run | |
| sign-off | SIGNOFF PASS at every level | not run: nothing is routed | |

## Status

The block is not signed off. Every known miss stands in `signoff/pending` with its figure. Both levels are synthesized and placed at full size and at 1.1 GHz, with scan flops and clock gates in, and the testbench, the reference model and both Murphi models pass. The RTL is not frozen.

Closed:
- the specification, the interface document, the design review (R1 to R17) and the integration notes, in `doc/`;
- the reference model, the testbench with its eleven runs, and the mutant score above;
- the Murphi models of the rebinding protocol and of the partition pipeline, with the two host and software rules they showed to be needed;
- synthesis, constraints for `func` and `shift`, floorplan, power grid to M6 in the partition and to M9 at the top, and placement of both levels, with the partition's abstract and timing views;
- CI: lock, design and bench at both levels, coverage, mutants, the partition's flow through placement, the floorplan check (and its failure on a bad floorplan), and `signoff run --early` of both levels. From a clean clone of commit 75fe6fe, run with no environment but `PATH` and `CI=true`, `bash .ci/run` printed `ci: 6 passed, 0 failed` in 42 minutes and placed the partition at the same +58.2 ps; later commits change only documents.

Open:
- scan stitching, the top's clock tree, detailed routing, GDS, and every sign-off check that needs them (`signoff run` of either level in full has not been made); the partition's clock-tree and global-route stages exist and ran once on a copy, but are not yet part of a complete run;
- `scan_en` drives some 7,200 pins of the partition without buffers, because `func` holds it constant; placement must buffer it before `shift` can pass (73.9 ns of slew at global route);
- the place step's unconnected-supply check has not been seen to fail on a bad input, because the step's own `global_connect` heals a disconnected pin first (the unconstrained-endpoint, unmatched-constraint and illegal-macro checks were seen to fail: `runs/place_checks_negative.rst`);
- power and IR drop, with the bumps on a 50 um grid as sources, at both levels;
- the project's own scripts for flat timing, the scan-shift simulation and the four-state simulation;
- the RTL freeze with the outlines;
- the power virus keeps 30 of the 32 back-invalidate entries of each partition live, not all 32, because a retired entry takes two cycles to be taken again while one snoop arrives each cycle;
- two mutants survive (both in the partition's pending-owner bit, which no sequence that the interface allows can expose);
- the top's own logic is 1.51 times its cell estimate, mostly the flops of the two-entry port registers.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the simulation models of the SRAM macros |
| `tb/`, `model/` | self-checking testbench and its reference model; `model/murphi/` holds the two Murphi models |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `mk/` | make rules, included by the `Makefile` |
| `scripts/` | the project's own checks (SLVT share, floorplan and scan targets) and the layout picture |
| `signoff/` | sign-off configurations, the locked limits, and `signoff/pending`: every check that cannot pass before routing, and the project's own open items, each with its figure or reason |
| `doc/` | specification, interface, design review, integration notes, model checking |
| `runs/` | table of decisive runs and a record of each |

## Tools

The build needs the tools installed on the project's machines: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout's Python module for pictures, and rumur for `make model`. Sign-off is the machine's `signoff` command: it is the project's sign-off, and only its verdict SIGNOFF PASS counts as signed off. The project does not reimplement any of its checks.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design and bench at both levels, coverage at both levels, mutants, the partition's flow through global placement, the floorplan check and its failure on a bad floorplan, `signoff run --early` of both levels); it prints `ci: N passed, N failed` |
| `make synth-port`, `make synth-top` | synthesis of a level into `build/LEVEL/1_synth.v` |
| `make place-port`, `make place-top` | floorplan, power grid and placement; the top needs `make abstract-port` first |
| `make check-port` | the floorplan and scan check of the placed partition |
| `make cts-port`, `make groute-port` | clock tree with setup and hold repair, and global route, of the partition |
| `make model` | both Murphi models (outside CI) |

`build/` is made by the flow; keep it as a link to a folder outside the checkout.
