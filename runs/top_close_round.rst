Top, sixth and seventh routed ECO rounds: seams routed again, clock leaves split, flavours for setup and hold
============================================================================================================

The sixth routed ECO round of the top (``flow/eco_close.tcl`` with its driver ``flow/close_route.sh``, stage ``close-top``, output ``5_8_close.odb``) and the seventh (``flow/eco_swap.tcl``, stage ``swap-top``, output ``5_9_swap.odb``), rules in ``mk/route_align.mk``. Both start from the fourth round's layout of the fourth closure build (``runs/top_vt_round.rst``), whose sign-off failed routing and drc at the kept route's seams, 19 ``ring_clk`` clock pins over the clock slew limit, 31 slew pins, and setup and hold by a few ps on the host input paths. The top's final stage now takes the seventh round's database.

The router's own check, and what it sees
----------------------------------------

The fourth round's router reported 0 markers, while sign-off's routing check found 214 violations. The router's design rule check (``drt::check_drc``) run on that layout, with every net read as a normal net, gives 621 markers; on the first ECO's layout (``5_3_eco.odb``), which sign-off's routing and drc checks passed, it gives 454 (scratch sessions, 12 threads, about 2 min each):

.. code-block:: text

   first ECO's layout      454 markers: 26 corner spacing, 313 end-of-line keep-out, 29 end-of-line spacing, 79 metal spacing, 7 min width
   fourth round's layout   621 markers: 227 corner spacing, 288 end-of-line keep-out, 34 end-of-line spacing, 65 metal spacing, 7 min width

Most of the first ECO's markers have one net as their only source, and sign-off does not report them; the check was not looked into further. The markers of the fourth round's layout that the first ECO's layout does not have (same type, layer, sources and box) number 270: 113 corner spacing on M2 and 89 on M3, against sign-off's 112 and 89, and 68 others, among them the end-of-line markers of three of the four nets that sign-off named (``_01515_``, ``_12189_``, ``net26340``; the fourth, ``g_port_regs[1].u_host_rsp.in_data[32]``, is not among them). The pairs were compared by count, not one by one. The round therefore takes the markers that are new against the first ECO's layout as the seams to route again. The check that reads the report stops with ``FLW-0651`` when a marker is not read whole; it was seen to do so on a baseline report with one marker's box line removed (``routed close: 3 markers in build/scratch/seamneg/baseline.rpt, 2 read``).

What the sixth round does
-------------------------

1. Clock leaves: every net that drives a register clock pin over 50 ps of slew at SS is split in two halves along the longer side of its registers' spread; a buffer of the driver's cell at the centre of each half drives that half, and the driver drives the two buffers. On the fourth round's extraction this found the two leaves of the ``ring3`` branch of ``ring_clk`` (27 register clock pins over 50 ps, up to 82.1 ps at SS; sign-off read 78.86 ps at TT at ``ring_out_data[35]``). A first version kept the half nearer the driver on the driver; its route left three pins at 87.0 ps, because the driver sat between the halves and its wire to the kept half stayed long, so both halves now get a buffer.
2. Slew, capacitance and setup repair as in the earlier rounds, then each driver of a net with a load over 90% of its slew limit that is a small buffer takes the BUFx12f of its flavour, then hold padding within each path's setup room (``flow/eco_hold.tcl``, the fourth and fifth rounds' procedures).
3. The kept route of the changed nets (``flow/kept_route.sh``), as in the fourth round.
4. Seam passes: the router's check on the spliced layout, the markers that are new against the first ECO's layout, and a kept route of every signal net that such a marker names, both sides of each seam together, with every other wire kept; up to six passes after the first route (``CLOSE_SEAM_PASSES``).

The run
-------

``make gds-top THREADS=12`` with the flow as committed in f042efa (the split in its both-halves form, six seam passes), from the fourth round's layout of the fourth closure build; the sixth round took 65 min (``build/rbe_top/5_8_close_*.log``), the seventh about 4 min, the final stage and GDS about 1 min. Edit step, on the fourth round's extraction:

.. code-block:: text

   routed close: 454 markers of the router's check on 5_3_eco.odb
   routed ECO close_before slow: setup WNS -9.3 TNS -415.8, hold WNS -5.1 TNS -26.3 ps
   routed ECO close_before fast: setup WNS 107.9 TNS 0.0, hold WNS -12.3 TNS -502.6 ps
   routed ECO close_before: 31 slew and 0 capacitance violations
   routed close: clock net clknet_1_1__leaf_clknet_ring3_leaf (82.1 ps at its worst register) split, its 16 registers driven by close_split_0a and close_split_0b (8 and 8)
   routed close: clock net clknet_1_0__leaf_clknet_ring3_leaf (82.1 ps at its worst register) split, its 11 registers driven by close_split_1a and close_split_1b (5 and 6)
   routed ECO close_repaired slow: setup WNS 0.3 TNS 0.0, hold WNS -5.1 TNS -26.3 ps
   routed ECO close_repaired: 6 slew and 0 capacitance violations
   routed close: driver input1979 of net net1978 to BUFx12f_ASAP7_75t_R (a load at 92% of its slew limit)
   routed ECO close_padded slow: setup WNS 0.3 TNS 0.0, hold WNS -2.3 TNS -2.3 ps
   routed ECO close_padded fast: setup WNS 107.9 TNS 0.0, hold WNS -10.2 TNS -410.3 ps
   routed close: 68 cells added (eco_hold 27 wire 37 close_split_1b 1 close_split_1a 1 close_split_0b 1 close_split_0a 1), 63035 cells kept in place
   routed close: 164 nets to route, 52730 routed nets kept

Seam passes (the markers that are new against the first ECO's layout, by type and layer; the first pass is the kept route of the edit's changed nets):

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - new markers
     - corner spacing
     - end-of-line (keep-out and spacing)
     - metal spacing
     - signal nets named
   * - 1
     - 165
     - 296
     - 223
     - 62
     - 11
     - 436
   * - 2
     - 436
     - 114
     - 60
     - 46
     - 8
     - 126
   * - 3
     - 126
     - 63
     - 18
     - 38
     - 7
     - 43
   * - 4
     - 43
     - 47
     - 9
     - 31
     - 7
     - 27
   * - 5
     - 27
     - 38
     - 5
     - 27
     - 6
     - 17
   * - 6
     - 17
     - 36
     - 3
     - 27
     - 6
     - 15
   * - 7
     - 15
     - 37
     - 4
     - 27
     - 6
     - 14

The end-of-line and metal-spacing markers of the last passes are nearly all one-source markers at the same places in every pass (for example ``eco_hold_net_30037427729`` and ``scan_enable_net_west4_leaf243`` on M2), of the kind that the first ECO's layout has by the hundred and that sign-off does not report; routing those nets again does not remove them. The corner-spacing markers stopped falling after the fourth pass: the nets routed again meet new neighbours (``net26280`` is in three of the last pass's markers). After the last pass, on the sixth round's extraction:

.. code-block:: text

   routed ECO close_after slow: setup WNS -47.1 TNS -74.2, hold WNS -2.0 TNS -2.0 ps
   routed ECO close_after fast: setup WNS 105.0 TNS 0.0, hold WNS -12.0 TNS -585.0 ps
   routed ECO close_after: 11 slew and 0 capacitance violations
   port registers of core_clk, eco_close_after round 1: 5199, mean 698.7 ps, from -8.5 to +10.3 ps
   port registers of ring_clk, eco_close_after round 1: 101, mean 895.5 ps, from -8.0 to +29.9 ps
   routed close: register clock pins' slew at SS up to 58.2 ps, 6 over 50 ps

The setup miss is the coordinator's broadcast to ``u_port7``, where the slew repair put ``wire27293`` (BUFx2, LVT) ahead of ``wire17``; the estimate met it, the route did not (design review E27). The ``ring_clk`` port registers moved by up to +25 ps with the split's extra stage, within the 500 ps that the specification allows that clock.

A first run of the round, with the split keeping the near half on the driver and three seam passes, gave the same timing within 1.5 ps and left the ``ring3`` leaf's three far pins at 87.0 ps at SS, since its driver stood between the halves; the split was changed to give each half a buffer before this run.

The seventh round
-----------------

LVT, RVT and SLVT versions of a cell share one outline and pin layout, so a swap moves no wire and the sixth round's extraction stays valid. On it, each endpoint that misses setup at SS by less than 2 ps has the cells on its worst path taken to a faster flavour one at a time from the endpoint back, a swap being undone when it takes the worst hold slack through the cell below zero and below what it was; each endpoint short of hold at FF or SS has the cells on its worst hold path taken to a slower flavour where the setup slack through the cell stays above 8 ps. Clock cells, registers, macros and partitions are not touched, and a flavour that the timing libraries lack is not taken.

Seventh round, on the sixth round's extraction (``build/rbe_top/5_9_swap.log``):

.. code-block:: text

   routed ECO swap_before slow: setup WNS -47.1 TNS -74.2, hold WNS -2.0 TNS -2.0 ps
   routed ECO swap_before fast: setup WNS 105.0 TNS 0.0, hold WNS -12.0 TNS -585.0 ps
   swap pass 1: 18 cells faster for setup, 323 cells slower for hold
   swap pass 2: 0 cells faster for setup, 4 cells slower for hold
   routed ECO swap_pass2 slow: setup WNS -2.5 TNS -12.7, hold WNS 3.7 TNS 0.0 ps
   routed ECO swap_pass2 fast: setup WNS 105.2 TNS 0.0, hold WNS -12.0 TNS -357.4 ps
   swap pass 3: 0 cells faster for setup, 0 cells slower for hold
   swap: cells by flavour L 130008 R 76055 SL 16383

The report after the first pass read -1,504.3 ps of setup at SS and -1,148.7 ps at FF, and the next pass, which made no setup swap, read -2.5 ps; the final stage, which times the written layout from a new session, reads the same -2.5 ps (``final slow: setup WNS -2.5 TNS -12.7, hold WNS 3.7 TNS 0.0 ps``, ``final fast: ... hold WNS -12.0 TNS -357.4 ps``). The first pass's figure is taken to be a stale incremental update in that session; its cause was not looked into. The SLVT share of the top's final netlist is 12.8% (``make slvt-final``).

Sign-off
--------

``signoff run signoff/rbe_top.toml -j 10 --record`` on this layout, started on the working tree committed as f042efa, with the pending rows of the fourth round. Against the fourth round's layout:

.. list-table::
   :header-rows: 1

   * - check
     - fourth round
     - sixth and seventh rounds
   * - routing
     - FAIL: 214 violations (112 corner spacing M2, 89 M3, 13 end-of-line)
     - open: 5 violations (corner spacing on M2, M3, M4 and M5, one each; metal spacing on M2 against ``u_port0``)
   * - drc
     - FAIL: 76 M2.S.6, 85 M3.S.6 in 361 of 1,805 windows
     - open: 1 M2.S.6 at (46.87, 10.05) and 1 M3.S.6 at (15.18, 513.64) in 361 of 1,805 windows, at two of the routing check's seams
   * - clocks
     - open: clock slew 78.86 ps at TT, 19 pins
     - every item passes (the check failed only on its pending row, which is now removed)
   * - electrical
     - open: 31 slew pins at SS, 16 at TT, 10 at FF
     - open: 11 at SS (worst 502.0 ps at ``place7881/A``), 6 at TT, 4 at FF
   * - slack
     - open: setup -10.9 ps at SS (150 endpoints); hold -6.0 / -6.7 / -13.5 ps at SS / TT / FF (7, 16, 310)
     - open: setup -2.6 ps at SS (14 endpoints); hold met at SS, -4.2 ps at TT (2), -12.2 ps at FF (214)
   * - ir
     - pass: 0.694% VDD, 0.820% VSS
     - pass: 0.694% VDD, 0.820% VSS; ``make ir-budget`` worst sum 1.329% on VSS at ``u_port5``

Verdict: ``SIGNOFF FAIL rbe_top (not signed off): 24 passed; failed: clocks; open: routing, drc, slack, electrical``, where clocks failed only because its pending row no longer had anything to cover. The other checks passed as in the fourth round's run (bench 15 of 15, gate-level 22 of 22, mutants 2 of 2, coverage, equivalence to the synthesised netlist and to the RTL, LVS, power 162.9 mW).

Sign-off's routing violations are exactly the last seam pass's two-source markers: corner spacing ``net26280``/``net27263`` on M2, ``_12152_``/``scan_enable_net_west4_leaf243`` on M3, ``net26280``/``net27341`` on M4, ``net27340``/``net9449`` on M5, and metal spacing between ``net26280`` and the ``u_port0`` partition on M2.

Flat timing (``make flat-timing THREADS=4``) on this layout: func setup at SS -16.5 ps on the broadcast ``u_coord.gen`` to ``u_port7/u_ctrl.gen_pin`` (+12.5 ps on the fourth round's layout) and -15.5 ps on ``host_bisnp_ready[3]``, 1,587 endpoints in all; hold -0.7 ps at FF in func and shift on ``host_rsp_ready[5]`` to ``g_port_regs[5].u_host_rsp.out_data[33]``; boundary hold met (+14.9 ps worst, ``u_port3/u_ctrl.coord_ack`` to ``u_coord.ack_q[3]``); shift SS passes.

The hand-off reads of this layout (``make handoff THREADS=4``) give the same slacks as sign-off: setup -2.6 ps at SS, hold -4.2 ps at TT and -12.2 ps at FF in func (the fourth round's reads had differed from sign-off by 6.7 ps of setup). The scan-shift simulation of the top's final netlist passes (108 chains, 2,128 shift cycles) and so does the four-state simulation, which runs on the synthesized netlists (10 control outputs of the top known 400 cycles after reset).

What is left
------------

- Routing and drc: five seams. The seam passes stopped converging at three to five corner-spacing markers. A scratch trial (``build/scratch/halo``, not part of the flow, 12 threads, about 12 min) took the last pass's seven seam nets and every signal net with a pin on a cell within 2 um of a seam, 198 nets, and routed them again with every other wire kept; it made things worse:

  .. code-block:: text

     halo trial: 198 nets to route again
     kept route: 2 markers after the last pass
     routed close, seam check of pass 1: 63 markers not in the first ECO's layout ({Corner Spacing/M2} 1 {Corner Spacing/M3} 13 {Corner Spacing/M4} 3 ... Short/M6 1), on 41 signal nets

  Routing more nets again makes more seams, since each net routed against special wiring can meet the rules that the router skips there. A second scratch trial (``build/scratch/ndr``, ``build/scratch/ndr2``) routed only the nets of the seams, each under a non-default rule of double spacing on M2 to M5 (``create_ndr``, ``assign_ndr``; the rule's references were taken out of the routed DEF before the splice), in two passes:

  .. code-block:: text

     ndr trial: 9 nets under seam_space
     routed close, seam check of pass 1: 30 markers not in the first ECO's layout ({Corner Spacing/M3} 2 {Corner Spacing/M4} 1 ... {Metal Spacing/M2} 3 {Metal Spacing/M3} 1), on 11 signal nets
     ndr trial: 6 nets under seam_space
     routed close, seam check of pass 1: 30 markers not in the first ECO's layout ({Corner Spacing/M3} 1 {Corner Spacing/M4} 1 ... {Metal Spacing/M2} 4 {Metal Spacing/M3} 1), on 12 signal nets

  The five seams went to three and then to two corner-spacing markers and one metal spacing between ``net26285`` and ``u_port0`` at the same partition edge as ``net26280``'s (the router marks that one itself). The wider spacing helps but does not clear every seam; neither trial went into the flow or sign-off.
- Slew: ``place7881/A`` and ``wire9896/A`` are ends of long nets across a partition, driven from the strip on the far side; ``wire9896`` is driven by a BUFx12f already, so the wire itself is too resistive as routed. Not looked into further.
- Hold at FF and setup at SS on the host inputs (design review E28), and the broadcast's setup in flat timing (E27).
