Top, fourth routed ECO round: clock alignment by threshold flavour, kept-wire route
==================================================================================

The fourth routed ECO round of the top (``flow/eco_vt.tcl``, stage ``vt-top``, output ``5_6_vt.odb``, rule in ``mk/route_align.mk``) and the kept-wire route that it uses (``flow/kept_route.tcl`` with its driver ``flow/kept_route.sh``), written at commit 21efbda. The two rounds before it (``runs/top_clock_alignment.rst``) showed that a round which routes the layout again in full moves whole clock lines by tens of ps, so that no prediction made on the old wires holds. This round changes no clock wire.

What the round does
-------------------

- Every buffer of the top's clock trees below the clock ports is a knob with three settings: the kit's LVT, RVT and SLVT flavour of the same cell. The three flavours of a cell have the same outline and pins in the kit's LEF (only the threshold implant, an obstruction layer, differs), so a swap needs no new wire and the extracted wires stay valid for timing.
- Each buffer's delay at SS and FF is measured in place, once with the whole tree in each flavour, and so is the worst slew at its loads. A flavour that would take a buffer's loads over 70 ps of slew at SS (and over what its own flavour gives) is barred, since the sign-off limits clock pins to 60 ps at TT and the flow has no TT corner.
- Sink groups are the registers of one clock net, and the partitions' clock pins, each with the mean of the partition's port registers from its views. The flavours are chosen buffer by buffer, upstream first, to minimise the weighted variance of the groups' mean arrivals within each clock at SS plus twice that at FF (port registers weigh three, other registers one, a partition fifty). Two rounds of choice, each followed by a full timing update on the same extraction, correct the model.
- The hold pads on the input paths come out, and the input paths are padded again with the SLVT hold buffers, in front of each input's port buffer and then endpoint by endpoint, within each path's setup room at SS less 10 ps. The instance of a pin is found through OpenSTA's pin object (the fault of the third round's endpoint padding, design review E17).
- New cells are placed among the old ones, which are locked. Only the nets whose pins changed are routed: a scratch session turns every other routed net into a special net with the same shapes, the router routes the changed nets around them, and their routes are spliced into the patched layout. A net whose kept wires the router marks is cleared and routed again in a next pass, up to three. The splice checks that every kept net has exactly the shapes it had.

Trials on the routed partition
------------------------------

Both parts were tried first on the partition's routed layout of the same build (``build/rbe_port/6_final.odb`` with its SPEF; the partition itself was not changed).

Kept-wire route, 20 buffers inserted into two-pin data nets of the routed partition (a scratch script, 2 threads):

.. code-block:: text

   kept route: 39441 nets kept as special wiring, 40 to route
   kept route: 1 markers, 1 kept nets among them to route again
   kept route: 39440 nets kept as special wiring, 41 to route
   kept route: 0 markers, 0 kept nets among them to route again
   kept route: 39440 kept nets compared, 0 differ; 41 changed nets spliced, 0 unrouted
   kept route: 0 markers after the last pass

The first pass left one short on M2 between a new net and the kept wire of ``net835``, which the router cannot move; the second pass cleared and routed that net too. The whole run took 14 min 20 s at 2 threads. The splice's shape check was seen to fail on a bad input: with one coordinate of one kept net changed in the recorded shapes, it stopped with ``FLW-0623`` and named that net.

Flavour alignment as a dry run (``VT_DRY``, 2 threads, 1 min 25 s), on the partition's own extraction:

.. code-block:: text

   clock vt: 1168 clock buffers, 810 sink groups
   clock vt: all L, mean buffer delay 29.4 ps at SS
   clock vt: all R, mean buffer delay 38.4 ps at SS
   clock vt: all SL, mean buffer delay 24.6 ps at SS
   port registers of core_clk, eco_vt_before round 1: 713, mean 327.2 ps, from -37.9 to +40.0 ps
   clock vt, round 1: 421 choices changed, 411 cells swapped; predicted cost 42.0 ps2, ...; measured cost 44.7 ps2, ...
   port registers of core_clk, eco_vt round 2: 713, mean 328.9 ps, from -8.0 to +5.2 ps
   routed ECO vt_aligned slow: setup WNS 1.4 TNS 0.0, hold WNS 18.7 TNS 0.0 ps

On extracted wires the model predicted the measured variance within 3 ps² (42.0 against 44.7), and the partition's port registers went from -37.9..+40.0 ps to -8.0..+5.2 ps with their mean unchanged. A first version that pooled both clocks in one variance pulled the ``ring_clk`` groups toward ``core_clk`` (-3.3..+14.1 ps from -2.6..+4.2); the cost is now taken within each clock. A trial on placement-estimated wires predicted badly, because the resizer's cell swap drops the estimated parasitics of the nets that it touches; the round swaps masters through the database, which keeps them.

The round on the top
--------------------

Rebuild from an empty build folder at commit 21efbda (partition ``make abstract-port gds-port THREADS=10``, top ``make eco-top THREADS=12``), then ``make vt-top THREADS=12`` at 21efbda with the edit step's repair and report added (committed in 8e1171b). A dry run first (``VT_DRY``) on the top's detailed route with the first ECO's first extraction showed the alignment alone taking the ``core_clk`` port registers from -55.5..+72.3 ps to -11.1..+12.8 ps. The round itself, on the first ECO's layout and its extraction (``build/rbe_top/5_6_vt_edit.log``):

.. code-block:: text

   clock vt: 1147 clock buffers, 694 sink groups
   clock vt: 20 flavour choices barred by the clock slew bound of 70.0 ps at SS
   clock vt, measured before: cost 1146.0 ps2, groups core_clk 647.3 to 749.8 / 409.3 to 469.9, ring_clk 864.0 to 1019.7 / 555.9 to 638.0 ps (SS / FF)
   port registers of core_clk, eco_vt_before round 1: 5199, mean 692.7 ps, from -45.6 to +40.0 ps
   port registers of ring_clk, eco_vt_before round 1: 101, mean 904.7 ps, from -10.9 to +23.4 ps
   clock vt, round 1: 354 choices changed, 342 cells swapped; predicted cost 145.8 ps2, ...; measured cost 143.2 ps2, ...
   port registers of core_clk, eco_vt round 2: 5199, mean 700.7 ps, from -8.7 to +9.3 ps
   port registers of ring_clk, eco_vt round 2: 101, mean 892.4 ps, from -5.0 to +3.9 ps
   clock vt: flavour changes L>L 764 L>R 131 L>SL 252
   clock vt: 998 hold pads removed from the input paths
   routed ECO vt_repaired slow: setup WNS 6.0 TNS 0.0, hold WNS -49.3 TNS -24178.7 ps
   clock vt: 960 port loads short of hold, 954 padded at the port with 2050 buffers (784 partly)
   clock vt hold padding: 1398 endpoints short, 724 padded with 1293 buffers (319 partly)
   routed ECO vt_padded slow: setup WNS 5.1 TNS 0.0, hold WNS -5.9 TNS -38.4 ps
   routed ECO vt_padded fast: setup WNS 111.4 TNS 0.0, hold WNS -14.7 TNS -2940.4 ps
   clock vt: 3806 cells added (eco_hold 3700 wire 106), 59244 cells kept in place
   clock vt: 5730 nets to route, 47096 routed nets kept
   kept route: 2 markers, 2 kept nets among them to route again        (first pass)
   kept route: 47094 kept nets compared, 0 differ; 5732 changed nets spliced, 0 unrouted
   kept route: 0 markers after the last pass
   routed ECO vt_after slow: setup WNS -9.3 TNS -415.8, hold WNS -5.1 TNS -26.3 ps
   routed ECO vt_after fast: setup WNS 107.9 TNS 0.0, hold WNS -12.3 TNS -502.6 ps
   routed ECO vt_after: 31 slew and 0 capacitance violations
   port registers of core_clk, eco_vt_after round 1: 5199, mean 698.7 ps, from -8.3 to +10.5 ps
   port registers of ring_clk, eco_vt_after round 1: 101, mean 891.8 ps, from -4.6 to +4.2 ps

The whole stage took 21 min at 12 threads (edit step 4 min, two kept-route passes, splice, extraction). On the flow's extraction, against the first ECO of the same build:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - first ECO
     - fourth round
   * - setup at SS (ps)
     - -47.8
     - -9.3
   * - hold at SS / FF (ps)
     - -43.1 / -32.6
     - -5.1 / -12.3
   * - ``core_clk`` port registers from the mean at SS (ps)
     - -45.6 to +40.0
     - -8.3 to +10.5
   * - ``ring_clk`` port registers (ps)
     - -10.9 to +23.4
     - -4.6 to +4.2
   * - slew misses
     - 62
     - 31
   * - markers
     - 0
     - 0

The predictions held: the port registers' spread measured after the route (-8.3..+10.5 ps) is within 1.2 ps of the one predicted before it (-8.7..+9.3 ps), since no clock wire moved. The remaining hold misses are at FF on the input paths (``host_req_data``, ``host_bisnp_ready``, ``host_rsp_ready``, ``host_birsp_data``), where the SLVT hold buffers, which give about 0.5 ps at FF for each ps that they cost setup at SS, ran out of setup room.

Sign-off of the round's layout
------------------------------

``make gds-top THREADS=12`` with the final stage on the round's database (commit 8e1171b), then ``signoff run signoff/rbe_top.toml -j 10 --record`` at 8e1171b (``build/signoff/rbe_top``), 39 min. The verdict line:

.. code-block:: text

   SIGNOFF FAIL rbe_top (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against the third closure build's sign-off of the first ECO's layout (``runs/top_closure_third.rst``):

.. list-table::
   :header-rows: 1

   * - item
     - first ECO, third build
     - fourth round, this build
   * - setup, func SS (ps)
     - -13.4 (17 endpoints)
     - -10.9 (150 endpoints, ``host_bisnp_ready[5]``)
   * - hold SS / TT / FF (ps)
     - -81.5 / - / -52.9 (2,031 and 2,558 endpoints at SS and FF)
     - -6.0 / -6.7 / -13.5 (7, 16 and 310 endpoints, host ready and data inputs)
   * - port skew at SS
     - 51.7 ps against 45.45 (67 registers over)
     - passes
   * - clock slew at TT
     - 60.66 ps on one pin
     - 78.86 ps, 19 of 8,244 pins over (``ring_out_data[35]$_DFF_P_/CLK``)
   * - slew pins over 320 ps at SS / TT / FF
     - 43 / 1 / 1
     - 31 / 16 / 10 (worst 512.9 ps at ``place7881/A``)
   * - routing
     - passes
     - 214 violations (corner spacing 112 on M2 and 89 on M3, end-of-line 13)
   * - drc (the deck, on 361 of 1,805 windows)
     - passes
     - M2.S.6 76 and M3.S.6 85 (corner-to-corner spacing)
   * - IR at virus power, VDD / VSS
     - 0.711% / 0.820%
     - 0.694% / 0.820% (``u_port5``); ``make ir-budget`` passes, worst 1.329%
   * - power under the virus
     - 162.5 mW
     - 162.9 mW

The routing and drc failures are the kept route's seams: every one of the 214 routing violations lies between one net that the round routed and one net whose wires it kept (read against ``build/rbe_top/kept_vt/changed.txt``), and the router, which saw the kept wires as special wiring, reported none of them. It holds spacing against such wiring but not the corner-spacing and end-of-line rules (design review E22). The clock slew misses are ``ring_clk`` pins behind logic cells whose driving buffer took a slower flavour; the choice bounded the slew only at the buffer's own loads (design review E23).

Fifth round
-----------

``flow/eco_fix.tcl`` (stage ``fix-top``, ``make fix-top THREADS=5``, not in the final stage) repaired slew and setup on the fourth round's extraction and padded the endpoints still short of hold. Its first run stopped because the layout read back from DEF holds no global connection rules (``FLW-0641``, 318,786 supply pins); the rules are now given again before the fill. Its second run:

.. code-block:: text

   routed ECO fix_padded slow: setup WNS 0.3 TNS 0.0, hold WNS -2.3 TNS -2.3 ps
   routed ECO fix_padded fast: setup WNS 107.9 TNS 0.0, hold WNS -10.2 TNS -410.3 ps
   routed fix: 64 cells added (eco_hold 27 wire 37), 63036 cells kept in place
   kept route: 52733 kept nets compared, 0 differ; 157 changed nets spliced, 0 unrouted
   kept route: 1 markers after the last pass
   routed ECO fix_after slow: setup WNS -45.1 TNS -56.8, hold WNS -3.0 TNS -3.0 ps
   routed ECO fix_after fast: setup WNS 106.9 TNS 0.0, hold WNS -11.2 TNS -577.9 ps
   routed ECO fix_after: 8 slew and 0 capacitance violations

Setup came out at -45.1 ps and one marker stayed, so the final stage keeps the fourth round. The 180 endpoints still short at FF lacked the setup room at SS for any hold buffer: the need at FF is set by the derates on about 430 ps of clock path on both sides, and the SLVT hold buffers give about half their SS delay at FF.

Flat timing
-----------

``make flat-timing THREADS=6`` on the sign-off run's netlists and SPEF (8b9b2dd's flow, ``build/flat/run``):

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
   * - func SS
     - -21.0 (939 endpoints), ``host_bisnp_ready[5]`` into ``g_port_regs[5].u_host_bisnp.out_data[57]``
     - +7.9
   * - func FF
     - +95.0
     - -1.0 (1 endpoint), ``host_rsp_ready[4]`` into ``g_port_regs[4].u_host_rsp.out_data[33]``
   * - shift SS
     - +599.0
     - +7.9
   * - shift FF
     - +712.9
     - -1.0, the same endpoint

The coordinator's broadcast into the partitions, which missed setup by 106.0 ps in the third build, now meets it with 12.5 ps to spare (``u_coord.gen`` into ``u_port7/u_ctrl.gen_pin``): the partition views' input slew limit made the top's repair buffer those wires. The misses left are the top's own input paths. Boundary hold is met (+15.6 ps worst, ``u_port3/u_ctrl.coord_ack`` into ``u_coord.ack_q[3]``).

IR maps
-------

The maps ``runs/rbe_top_ir_VDD.png``, ``runs/rbe_top_ir_VSS.png``, ``runs/rbe_port_ir_VDD.png`` and ``runs/rbe_port_ir_VSS.png`` are redrawn by ``scripts/ir_map.py`` from this build's two sign-off runs (worst 4.84 mV on VDD and 5.74 mV on VSS at the top, 2.21 mV and 1.70 mV in the partition). The power grid did not change in this build.

Hand-off views
--------------

``make handoff THREADS=4`` rebuilt the views from this layout. OpenSTA read the top's netlist, Liberty, SPEF and SDC in all six mode and corner sessions (``handoff_read_sta ... PASS``, func SS setup -4.2 ps and hold -5.5 ps, func FF hold -13.3 ps), and KLayout read the top's GDS with eight ``rbe_port`` placements and its LEF (185.76 by 943.92 um, 3,820 pins).
