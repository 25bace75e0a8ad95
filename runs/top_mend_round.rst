Top, eighth to eleventh routed ECO rounds: the router's own route among normal nets, long nets on the upper layers, register flavours, repeaters
================================================================================================================================================

The eighth routed ECO round of the top (``flow/eco_mend.tcl`` with its driver ``flow/mend_route.sh``, stage ``mend-top``, output ``5_10_mend.odb``) and the ninth (``flow/eco_tune.tcl``, stage ``tune-top``, output ``5_11_tune.odb``), rules in ``mk/route_align.mk``, written at commit 1e6fb62. They start from the seventh round's layout of the fourth closure build (``runs/top_close_round.rst``), whose sign-off failed routing (5 violations at kept-route seams), drc (2 markers at two of them), electrical (11 slew pins) and slack (setup -2.6 ps at SS, hold -4.2 ps at TT and -12.2 ps at FF on host inputs). The top's final stage now takes the ninth round's database.

Scratch measurements that shaped the rounds
-------------------------------------------

All in scratch sessions on the seventh round's layout (``build/scratch/``), none of them part of the flow.

*The router's own route on the database.* Every round from the fourth on routed its changed nets in a scratch layout where every other net was special wiring, and the router does not hold a new wire to the corner-spacing and end-of-line rules against special wiring (design review E22). Here the wires of the seven nets that sign-off's routing check named were cleared on ``5_9_swap.odb`` itself, the global router routed only those nets (it routes only nets without wires; ``global_route -start_incremental`` and ``-end_incremental`` alone, with the wires cleared in between, routed nothing and the detailed router stopped with ``DRT-0626``, no guides), and the detailed router ran on the whole layout with every other net a normal routed net (8 threads):

.. code-block:: text

   iteration 0   634 markers (217 metal spacing on M1, 305 on M2, 50 shorts, end-of-line and cut spacing)   15 min 31 s
   iteration 1   556 markers (217 metal spacing on M1 and 305 on M2 unchanged, 1 short)                   15 min 22 s

The run was stopped in its third iteration, since each iteration passes over the whole layout and the M1 and M2 markers did not move. In the eighth round's reports (below) these markers turned out to lie between the supply rails and clock nets, which carry the tree's double-spacing rule, and between such nets and cell pins; sign-off's routing check holds nets with a non-default rule to the LEF's spacing and did not report them on earlier layouts.

*Long nets.* The 11 slew pins were the ends of long nets: ``place7881/A`` (502 ps at SS) sits on a 250 um net driven by a BUFx2 (``wire12``) that runs 70 um on M2 and 108 um on M3 in the west strip round ``u_port1``; the coordinator's broadcast nets into the partitions (``coord_cmd_data``, ``coord_gen``) run 100 to 170 um on M3. The global router, given ``set_routing_layers -signal M4-M7`` and only such a net without wires, puts it on M4 and M5 with short M1 to M3 pieces at the pins. It has no layer range for one net, and a second global route of all unrouted nets routes the long ones again on every layer, so the round writes the long nets' guides of the first route into the second's guide file (``read_guides``). The guide reader stops with ``FLW-0671`` on a guide line without a layer; it was seen to do so on a copy of the round's guide file with one layer name removed (``build/scratch/guideneg``).

*The host input window* (design review E28). Per endpoint, on sign-off's extraction of the seventh round's layout, one corner a session: of the 214 endpoints short of hold at FF, the setup slack at SS leaves room for a hold pad whose SS delay is at most r times its FF delay at 195 endpoints for r = 1.0, 182 for 1.5, 167 for 2.0, 124 for 2.5 and 95 for 3.0 (2 ps of margin each side). The kit's SLVT hold buffers give about 2 in the Liberty tables and 3.1 measured in place, so padding alone cannot close the window.

*Register flavours.* Swapping the capture register's flavour (``SDFHx1``, LVT as placed) on five of those endpoints, timed at SS and FF on sign-off's extraction:

.. code-block:: text

   endpoint                                   LVT setup SS / hold FF   RVT             SLVT
   g_port_regs[5].u_host_rsp.out_data[33]     +9.0 / -12.0             +4.4 / -10.1    +13.5 / -10.0
   g_port_regs[4].u_host_bisnp.out_data[37]   +4.9 /  -9.5             +0.3 /  -7.4     +9.5 /  -7.6
   g_port_regs[4].u_host_req.skid_valid       +17.3 / -7.6             +5.7 /  -6.1    +20.3 /  -6.0
   g_port_regs[3].u_host_rsp.out_data[21]     +8.1 /  -6.1             +3.6 /  -3.6    +12.5 /  -3.8
   g_port_regs[4].u_host_req.skid_data[83]    +12.9 / -3.0             +7.0 /  -0.3    +17.3 /  -1.0

The SLVT register gains both setup at SS and hold at FF; its outputs keep 18 ps of hold or more.

What the rounds do
------------------

Eighth round, edit step, on the seventh round's extraction: each register whose data pin is within 1 ps of a setup or hold miss takes the flavour with the best of that pin's slacks, where its outputs keep 10 ps (or what they had); then hold padding within each path's setup room (``flow/eco_hold.tcl``); then every net with a load over 80% of its slew limit at SS is a long net, and its driver, where it is a small buffer, takes the BUFx12f of its flavour; then the new and changed cells are legalized around the locked others. Route step: the long nets are routed globally on M4 to M7 alone, every net without wires on M2 to M7, the guides merged, and the detailed router runs on the whole layout for six iterations, the count after which the first ECO's full route had no marker left. Where the router stops with ``DRT-1231`` (a pin without access point), the route step writes that pin's net to ``mend/access.txt`` and exits with 3, and the driver runs the route step again with those nets' wires cleared too (``MEND_ATTEMPTS``, three).

Ninth round: the seventh round's data-cell passes on the eighth round's extraction, then the register step again, now checked on a timing from scratch (``sta::delays_invalid``): a register whose data pin's slack is then below what it was, or whose output fell below the margin, returns to its flavour. The timer's incremental update right after a swap had read -1,092.9 ps of setup in the eighth round's own report and -1,496.5 ps in the ninth's second data-cell pass, while the next report read -2.3 and -5.1 ps; the cause was not looked into.

The runs
--------

``make mend-top THREADS=13``, first with ``flow/eco_mend.tcl`` as it was before the retry: the edit step took 7 min, and the route step stopped after 33 min, in the router's third iteration, with ``DRT-1231`` on ``u_ring.answer_data[16]$_DFF_P_/D``, ``u_coord.batch_dpa[98]$_DFF_P_/D`` and ``g_port_regs[5].u_host_birsp.skid_data[23]$_DFF_P_/SI`` (nets ``reg_rdata[16]``, ``u_coord.move_dpa[98]``, ``net24216``, none of them touched by the round; log kept as ``build/scratch/mend_attempt1_route.log``). The retry was then written as above, ``mend/access.txt`` was written from that log by a scratch script with the route step's own mapping from pin to net, and ``make mend-top THREADS=13 MEND_FROM=route`` at 1e6fb62 ran the route step again from the edit step's files (34 min, the detailed router 32 min 48 s) and the report. ``make tune-top THREADS=8`` at 1e6fb62 took about 10 min.

Edit step:

.. code-block:: text

   routed ECO mend_before slow: setup WNS -2.5 TNS -12.7, hold WNS 3.7 TNS 0.0 ps
   routed ECO mend_before fast: setup WNS 105.2 TNS 0.0, hold WNS -12.0 TNS -357.4 ps
   routed ECO mend_before: 11 slew and 0 capacitance violations
   routed mend: 324 registers within 1.0 ps of a miss at the data pin, 322 took another flavour (L>R 280 L>SL 42)
   routed mend hold padding: 59 endpoints short, 0 padded with 0 buffers (0 partly)
   routed ECO mend_padded slow: setup WNS -2.3 TNS -3.2, hold WNS 3.1 TNS 0.0 ps
   routed ECO mend_padded fast: setup WNS 105.2 TNS 0.0, hold WNS -10.1 TNS -114.4 ps
   routed mend: 101 long nets, 47 drivers strengthened
   routed ECO mend_long: 7 slew and 0 capacitance violations
   routed mend: 88 changed nets and 101 long nets to route

Route step (the retry):

.. code-block:: text

   routed mend: 3 nets of earlier attempts' pins without access point routed again
   routed mend: 145 nets routed globally, 101 of them on M4 and above
   router's markers by iteration: 5,580  784  608  558  557  557  557
   routed mend: 557 markers after the detailed route

Of the 557 markers, 457 have a supply net as a source (metal spacing on M1 and M2 between the rails and clock nets under the double-spacing rule, and cut spacing); of the other 100, 53 have a clock net as a source and most of the rest lie between a clock gate's output net and a cell pin on M1. Three are of the kinds that sign-off reported before: two shorts on M2, ``net8319``/``net8552`` at (40.14, 351.31) and ``net8631``/``net8740`` at (54.43, 817.60), each at the output of a long net's driver that took BUFx12f (``place8553``, ``place8632``) in a channel between partitions, and the metal spacing between ``net26280`` and the ``u_port0`` outline at (21.59, 19.55), which the seventh round's layout had too. The other six seams of the seventh round's layout are gone.

Timing on the flow's extraction (the eighth round's own report, then the ninth's):

.. code-block:: text

   routed ECO mend_after slow: setup WNS -5.0 TNS -33.0, hold WNS -1.1 TNS -1.1 ps
   routed ECO mend_after fast: setup WNS 107.5 TNS 0.0, hold WNS -9.0 TNS -200.9 ps
   routed ECO mend_after: 3 slew and 0 capacitance violations
   port registers of core_clk, eco_mend_after round 1: 5199, mean 697.2 ps, from -11.2 to +11.7 ps
   routed mend: register clock pins' slew at SS up to 58.1 ps
   swap pass 1: 56 cells faster for setup, 212 cells slower for hold
   tune: 204 registers within 1.0 ps of a miss at the data pin, 79 took another flavour
   tune: 0 registers returned to their flavour on the timing from scratch, kept: L>R 61 L>SL 16 R>SL 2
   routed ECO tune_registers slow: setup WNS -1.4 TNS -3.3, hold WNS -1.1 TNS -1.1 ps
   routed ECO tune_registers fast: setup WNS 107.5 TNS 0.0, hold WNS -9.0 TNS -159.0 ps

The eighth round's worst setup path at SS ended on an RVT register (``g_port_regs[4].u_host_bisnp.out_data[63]``, 35.1 ps of setup time); its register step had taken 280 registers to RVT on the incremental update. The ninth round's check on a timing from scratch kept every one of its own 79 choices.

Sign-off of the ninth round's layout, stopped
---------------------------------------------

``signoff run signoff/rbe_top.toml -j 10 --record`` on the ninth round's layout (``make gds-top THREADS=12`` at 1e6fb62) was stopped after 19 of its checks had reported, once ``lvs`` had failed on the eighth round's two shorts, so that the tenth round below could have the machine. Its verdicts until then: lock, design, size, placement, structure, equiv, grid, parasitics, corners, crossings, macros, coverage, bench, power, rtl and ir passed; lvs failed (``2 shorts: net8319 to net8552, net8631 to net8740``); electrical was open with 3 slew pins at SS, two partition inputs against the views' 150 ps (``u_port7/ring_rst_n`` 167.6 ps, ``u_port0/coord_cmd_data[20]`` 160.7 ps) and ``place8546/A`` at 321.7 ps against 320 ps, 2 at TT and FF, from 11, 6 and 4; slack was open with setup -0.8 ps at SS (4 endpoints), hold -0.5 ps at SS (1), -4.4 ps at TT (7) and -8.3 ps at FF (65 endpoints, from 214). Routing and drc had not reported; the run is not in the run table's sign-off rows and its ``runs/signoff.csv`` lines were not written.

Flat timing of that layout (``make flat-timing THREADS=4``, on that run's extraction): three of four sessions pass. Func setup at SS is -12.6 ps on host inputs (1,539 endpoints); the coordinator's broadcast into ``u_port7``, -16.5 ps on the seventh round's layout, is now +34.2 ps, its nets on M4 and above; hold is met in every session (+2.2 ps at FF, +9.4 ps at SS).

Tenth round: the shorts routed again
------------------------------------

``flow/eco_short.tcl`` with its driver ``flow/short_route.sh`` (stage ``short-top``, output ``5_12_short.odb``) reads the eighth round's router report. Each net of a short that the eighth round had listed as a long net and whose driver is a BUFx12f gets its driver back at BUFx3, the cell that both had on the seventh round's layout; the wires of every net of a short or of a marker against a partition's outline, and of the changed drivers' input nets, are cleared, and the router runs on the whole layout for four iterations with the same retry for pins without access point. ``make short-top THREADS=14``:

.. code-block:: text

   routed short: driver place8553 of net8552 back to BUFx3_ASAP7_75t_L
   routed short: driver place8632 of net8631 back to BUFx3_ASAP7_75t_L
   routed short: 2 drivers changed, 7 nets to route again
   routed short: wires of 7 nets cleared
   router's markers by iteration: 772  559  557  554
   routed short: 554 markers after the detailed route, 0 of them shorts
   routed ECO short_after slow: setup WNS -1.4 TNS -3.3, hold WNS -1.1 TNS -1.1 ps
   routed ECO short_after fast: setup WNS 107.5 TNS 0.0, hold WNS -9.0 TNS -159.0 ps
   routed ECO short_after: 3 slew and 0 capacitance violations

The edit and route steps took 29 min. Of the 554 markers, 457 have a supply net as a source and the other 97 a clock net or a clock gate's output net; the marker against ``u_port0``'s outline is gone. The stage's timing step first stopped on a variable that it did not set (``block``); it was fixed, run alone on the stage's database and extraction, and the stage's hash was then written with the make rule's own command, so that the final stage took this database without routing it again.

Sign-off of the tenth round's layout
------------------------------------

``make gds-top THREADS=12`` (final stage and GDS, 1.5 min), then ``signoff run signoff/rbe_top.toml -j 11 --record`` at 974ba00 (41 min; CI ran beside it):

.. code-block:: text

   SIGNOFF FAIL rbe_top (not signed off): 25 passed; failed: routing, drc; open: slack, electrical
   routing   rules 0 violations, shorts 0, opens 0 of 52894; fail pending/*: nothing fails under the pending row rbe_top:routing
   drc       deck pass (361 of 1,805 windows); fail pending/*: nothing fails under the pending row rbe_top:drc
   lvs       pass (0 shorts, 0 opens)
   slack     setup/func/SS -0.8 ps (4 endpoints, host_rsp_ready[4]); hold/func/SS -0.5 ps (1); TT -4.4 ps (7); FF -9.0 ps (83)
   electrical slew/func/SS 3 pins over: u_port7/ring_rst_n 167.6 ps, u_port0/coord_cmd_data[20] 160.7 ps (at most 150), place8546/A 321.7 ps (at most 320); TT and FF 2
   ir        VDD 0.694% (4.86 mV at u_port4), VSS 0.820% (5.74 mV at u_port5)
   power     162.9 mW under the power virus

The routing and drc rows of ``signoff/pending`` are removed, and the slack, electrical and flat-timing rows carry this layout's figures. On this layout: flat timing 3 of 4 sessions pass (func setup -12.6 ps at SS on 1,530 host input endpoints, the broadcast into ``u_port7`` +34.5 ps, hold +2.2 ps at FF, boundary hold +15.6 ps); the hand-off reads give sign-off's slacks in all six mode and corner sessions; ``make ir-budget`` passes (worst sum 1.329% on VSS at ``u_port5``); ``make slvt-final`` gives 12.6% SLVT at the top and 10.5% in the partition; ``make channels-top`` 10.8 um; ``make scan-shift-top`` passes (108 chains, 2,128 shift cycles), and ``make four-state-top`` passes (10 control outputs known 400 cycles after reset, on the synthesized netlists). The layout picture and the top's IR maps in ``runs/`` are redrawn from this layout and this run.

Eleventh round: repeaters at the partition inputs
-------------------------------------------------

The three slew pins were the ends of long nets whose wire sets the slew. ``u_port7/ring_rst_n`` lies on the south edge of ``u_port7`` at (87.55, 827.28), 170 um of M4 and M5 from its driver ``wire24686`` (BUFx12f, RVT) in the west strip at (17.7, 726.3); ``u_port0/coord_cmd_data[20]`` lies on the west edge of ``u_port0`` at (21.6, 102.3), 179 um from ``place7467`` (BUFx24, LVT) at (19.1, 218.2), 100 um of it on M5; ``place8546/A`` is at the end of 120 um from ``place8547`` (BUFx3, LVT) across ``u_port3``. A scratch session that gave the three drivers SLVT left 159.6, 158.8 and 309.1 ps (``build/scratch/slewtest.tcl``), so only the third pin is mended by its driver.

``flow/eco_repeat.tcl`` with its driver ``flow/repeat_route.sh`` (stage ``repeat-top``, output ``5_13_repeat.odb``, rule in ``mk/route_align.mk``, commit b9737a0) reads the slew violators on the tenth round's extraction. Each partition input among them gets a repeater of its own (BUFx4f, SLVT) 4 um outside the partition's edge at the pin, and the net from the driver to the repeater is routed globally on M4 and above, as the eighth round's long nets; the driver of each other pin over its limit takes SLVT, which keeps its outline and wires. The repeaters are legalized around the locked others, and the router runs on the whole layout for four iterations with the tenth round's retry for pins without access point. ``make repeat-top THREADS=13``:

.. code-block:: text

   routed repeat: 3 input pins over their slew limit
   routed repeat: u_port7/ring_rst_n (167.6 ps against 150.0) gets eco_repeat_8000001 at (87.56, 823.28), driven from wire24686
   routed repeat: u_port0/coord_cmd_data[20] (160.7 ps against 150.0) gets eco_repeat_8000012 at (17.60, 102.30), driven from place7467
   routed repeat: place8546/A (321.7 ps against 320.0): driver place8547 from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   routed repeat: 151 nets routed globally, 2 of them on M4 and above
   router's markers by iteration: 661  554  554  554
   routed repeat: 554 markers after the detailed route, 0 of them shorts
   routed ECO repeat_after slow: setup WNS -1.4 TNS -3.5, hold WNS -0.8 TNS -0.8 ps
   routed ECO repeat_after fast: setup WNS 107.8 TNS 0.0, hold WNS -8.6 TNS -135.2 ps
   routed ECO repeat_after: 0 slew and 0 capacitance violations

The edit step took 2 min and the route step 31 min (the detailed router 28 min 54 s at 13 threads). The 554 markers are all metal spacing, the same kinds as the tenth round's. The 151 nets routed globally are the four split nets and the nets that every round's global route finds without wires.

Sign-off of the eleventh round's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds-top THREADS=12`` (final stage and GDS, 2 min), then ``signoff run signoff/rbe_top.toml -j 11 --record`` on the working tree of b9737a0 (43 min; a rebuild of the partition in a clean clone ran beside it at the lowest priority):

.. code-block:: text

   SIGNOFF FAIL rbe_top (not signed off): 27 passed; failed: electrical; open: slack
   electrical  fail pending/*: nothing fails under the pending row rbe_top:electrical: remove the row
   slack       setup/func/SS -1.4 ps (4 of 18,920 endpoints, host_rsp_ready[4]); hold/func/SS -0.8 ps (1); TT -3.6 ps (6); FF -8.5 ps (68 of 18,883)
   routing     pass; drc pass (361 of 1,805 windows); lvs pass
   ir          VDD 0.694% (4.86 mV at u_port4), VSS 0.820% (5.74 mV at u_port5)
   power       162.9 mW under the power virus

No pin is over its slew or capacitance limit at any corner, so the electrical row of ``signoff/pending`` is removed. On this layout: flat timing 3 of 4 sessions pass (func setup -10.8 ps at SS on 1,044 host input endpoints, from -12.6 ps on 1,530; the broadcast into ``u_port7`` +34.5 ps; hold +2.2 ps at FF; boundary hold +15.6 ps); the hand-off reads give sign-off's slacks in all six mode and corner sessions; ``make ir-budget`` passes (worst sum 1.329% on VSS at ``u_port5``); ``make slvt-final`` gives 12.6% SLVT at the top; ``make channels-top`` 10.8 um; ``make scan-shift-top`` passes (108 chains) and ``make four-state-top`` passes. The top's IR maps in ``runs/`` are redrawn from this run; the layout picture drawn from this layout is the same image as before. Against the tenth round's layout, setup at SS moved from -0.8 to -1.4 ps on the same four endpoints and hold at FF from -9.0 ps on 83 endpoints to -8.5 ps on 68: no host input path was edited, and the half picosecond either way comes from the router's repair, which moves neighbouring wires, and from the new extraction.

The host input window, measured again
-------------------------------------

Per endpoint on sign-off's extraction of the tenth round's layout, one corner a session (``build/scratch/r11/regs.tcl``; the worst hold at FF, -9.0 ps, equals sign-off's): of the 83 endpoints short of hold at some corner or of setup at SS, 17 have no window even for a hold pad whose delay at SS equals its delay at FF, 19 none for a shift of the register's clock at the clock's ratio of 1.6, and 28 none for a pad at 2.5 times. One SLVT hold buffer at the data pin covers the miss within the data pin's setup room at SS at 1 of them. The registers' outputs have 80 to 693 ps of setup at SS and 15 to 53 ps of hold at FF. The worst hold path at FF shows 0.0 ps of clock reconvergence pessimism, while a register-to-register path from the same register gets 53.9 ps (``build/scratch/r11/crpr.tcl``, design review E33): the derates act on the whole insertion of the reference and the capturing register. The Kingaroy-RBE clock insertion change proposes the shorter insertion that this calls for; it is not built.

On the eleventh round's layout the same sessions were run with a copy of the top's SDC whose port budgets add sign-off's ``mean_clock_arrival`` as a number in place of the reference register (outputs subtract it; ``build/scratch/r11/number.sdc``): func has no miss at any corner, setup +2.6 ps at SS and hold +2.2 ps at FF and +14.8 ps at SS, while the committed SDC in the same sessions gives sign-off's -1.4, -8.5 and -0.8 ps. The review of the proposed change found that the reference register charges the outside launch a derate of the block's own tree (design review C3). Sign-off itself, run on a scratch copy of ``signoff/rbe_top.toml`` that names that SDC (``signoff run build/scratch/r11/rbe_top_number.toml --only sdc,slack,clocks,constrained,exceptions -j 6``), passes all five checks on this layout (SIGNOFF PARTIAL, 5 passed; setup +2.6 ps, hold +2.2 ps). The budget definition is stated to the chip team, and a change to the SDC rebuilds the top from placement, so it is not made here.

What is left
------------

- Slack: the host input window (design review E28 and E33). The register flavours took the FF hold misses from 214 endpoints to 83 and the worst from -12.2 to -9.0 ps (-8.5 ps on 68 after the eleventh round's route), but padding cannot cover them within the setup room at SS. The budgets counted from the mean as a number (C3), then a shorter insertion, are proposed in the Kingaroy-RBE clock insertion change.
- The router's 554 markers that sign-off does not report, on clock nets under the tree's double-spacing rule and against the rails (E29); each of its iterations passes over the whole layout because of them.
- The timer's misreading after a swap (E32), worked round by timing from scratch.
