Top, clock alignment rounds on the routed layout
================================================

Two more routed ECO rounds were written and run on the top of the third closure build (``runs/top_closure_third.rst``), after its second ECO run: ``flow/eco_align.tcl`` (stage ``align-top``, output ``5_4_align.odb``) and ``flow/eco_trim.tcl`` (stage ``trim-top``, output ``5_5_trim.odb``), with their rules in ``mk/route_align.mk``. Both ran with ``make gds-top THREADS=12``. Until a round gives a better layout than the first ECO, the top's final stage keeps taking the first ECO's database; the two stages run by name (``make align-top``, ``make trim-top``).

The cause
---------

Sign-off's extraction of the first ECO's layout (``build/signoff/rbe_top/timing/func/SS/sta.tsv``, the ``sink`` lines) put the top's register groups in two camps against the mean of the port registers (704.1 ps at SS): the host-side groups of the west strip from -14 to +53 ps, the device-side groups of the east strip from -36 to -8 ps. The worst hold path of that run shows the effect (``hold.rpt``, SS): the reference register ``g_port_regs[1].u_host_bisnp.skid_data[24]`` at 659.7 ps (early derate) and the capturing ``g_port_regs[4].u_host_bisnp.skid_free`` at 805.5 ps (late derate), 146 ps apart, of which some 71 ps are the 5% derates and some 72 ps the two registers' own offset.

Read endpoint by endpoint, 2,592 endpoints missed hold at SS or FF, 1,405 of them from ``host_req_data``, 470 from ``host_bisnp_ready``, 384 from ``host_birsp_data`` and 283 from ``host_rsp_ready``. Setup at SS plus hold at the worse corner came out below zero on 281 of them, nearly all behind the ready inputs, where the earlier padding had already spent the setup room: the worst setup path (``host_bisnp_ready[5]``, -13.4 ps) runs through a 122.6 ps ``HB4xp67`` that the first ECO placed.

The kit's hold buffers were measured from their Liberty tables in OpenSTA (a buffer between two ``BUFx2_ASAP7_75t_L`` at 20 ps of input slew, ``report_dcalc``). The RVT ones that the flow pads with give half their delay at SS at FF, and their falling edge at SS is up to a third slower than the rising one, so a chain sized for hold at FF costs setup at SS more than twice its FF delay:

.. list-table::
   :header-rows: 1

   * - cell
     - SS rise / fall (ps)
     - FF rise / fall (ps)
     - least FF delay for each ps of the worst SS delay
   * - HB3xp67 RVT
     - 54.6 / 70.9
     - 27.2 / 31.9
     - 0.38
   * - HB4xp67 RVT
     - 71.4 / 96.0
     - 35.8 / 43.3
     - 0.37
   * - HB1xp67 SLVT
     - 16.5 / 17.5
     - 9.6 / 9.7
     - 0.55
   * - HB2xp67 SLVT
     - 24.8 / 28.8
     - 14.7 / 15.7
     - 0.51
   * - BUFx2 SLVT
     - 14.8 / 16.3
     - 8.9 / 9.1
     - 0.55

Second round: alignment by local delay chains
---------------------------------------------

``flow/eco_align.tcl`` groups the top's registers by the driver of their clock net (674 ``core_clk`` and 30 ``ring_clk`` groups, none of whose drivers feeds anything else), adds the eight partitions' clock pins with their views' port-register mean, and delays each group up to the latest one by a chain of up to six ``BUFx2`` cells of the three flavours, placed beside the group's clock input. The chain cells' delays were measured in place, each swapped into the line stage ``core_clk_west0_2`` in turn. It then takes out the hold buffers of the input paths (188), buffers the partition inputs whose slew at SS exceeds 150 ps (395 of 2,680 pins, for flat timing's coordinator broadcast), repairs, and pads the input paths again, first in front of each input's port buffer and then endpoint by endpoint (the first ECO's procedure).

.. code-block:: text

   clock align: BUFx2_ASAP7_75t_L 23.4 / 12.3 ps (slow / fast)
   clock align: BUFx2_ASAP7_75t_R 29.8 / 14.5 ps (slow / fast)
   clock align: BUFx2_ASAP7_75t_SL 19.5 / 11.0 ps (slow / fast)
   clock align, core_clk: 674 groups, from -89.1 to -0.0 ps of the latest at SS, predicted -9.3 to 13.2 ps after
   clock align: 1651 chain cells placed
   port registers of core_clk, eco_aligned round 1: 5196, mean 737.7 ps, from -14.6 to +21.8 ps
   clock align: 961 port loads short of hold, 51 padded at the port with 83 buffers
   routed ECO hold padding: 2542 endpoints short, 339 padded with 339 buffers, 2203 left for lack of setup slack
   routed ECO repaired slow: setup WNS -15.7 TNS -829.1, hold WNS -56.0 TNS -34570.5 ps
   routed ECO repaired fast: setup WNS 112.1 TNS 0.0, hold WNS -42.9 TNS -48359.7 ps
   routed ECO align_after slow: setup WNS -72.3 TNS -1797.7, hold WNS -67.0 TNS -39647.0 ps
   routed ECO align_after fast: setup WNS 104.9 TNS 0.0, hold WNS -56.8 TNS -53137.8 ps
   routed ECO align_after: 247 slew and 1 capacitance violations
   port registers of core_clk, eco_align_after round 1: 5196, mean 744.2 ps, from -31.6 to +49.6 ps
   clock align: 0 markers

The route took 58 min at 12 threads (peak 27.0 GB), against 30 min for the first ECO's. The session ended with a Tcl error after its last report, because the script file was edited while the run read it (only the trial branch under ``ALIGN_STOP`` changed); every output had been written, and the stage's hash was then recorded by hand for the edited file.

Measured on the round's own extraction (``flow/eco_trim.tcl`` with ``TRIM_DRY``, ``build/rbe_top/reports/5_5_trim_groups.txt``), the groups missed the prediction line by line, not group by group. Against the latest group without a chain (759.3 ps at SS), the groups of one line stood within a few ps of each other and the lines apart:

.. list-table::
   :header-rows: 1

   * - line
     - groups
     - mean offset at SS (ps)
     - line
     - groups
     - mean offset at SS (ps)
   * - west 0
     - 27
     - -28.5
     - east 0
     - 22
     - -34.7
   * - west 1
     - 25
     - -18.5
     - east 1
     - 21
     - -29.1
   * - west 2
     - 27
     - -41.9
     - east 2
     - 22
     - -40.2
   * - west 3
     - 35
     - -26.5
     - east 3
     - 22
     - -42.4
   * - west 4
     - 31
     - -1.0
     - east 4
     - 22
     - -13.6
   * - west 5
     - 25
     - +6.6
     - east 5
     - 22
     - -17.1
   * - west 6
     - 26
     - +23.4
     - east 6
     - 21
     - -0.5
   * - west 7
     - 23
     - -1.1
     - east 7
     - 21
     - +0.3

Two causes, from the same measurement:

- The chain cells came out faster in place than in the probe stage: 19.3, 26.8 and 16.4 ps at SS for the LVT, RVT and SLVT ``BUFx2`` (mean over 517, 286 and 848 cells), against 23.4, 29.8 and 19.5 ps. A chain cell drives one pin beside it; the probe stage drove a 5 um wire and the next stage. That is some 10 ps short on a three-cell chain, alike on every line.
- The rows fell apart by line, rows 0 to 3 early on both strips and row 6 late on the west one, which no chain error explains. The route is redone in full, and the trunk and line nets come out on other tracks: between the first ECO's two extractions the capacitance of ``clknet_core_clk_c3_up_run_2`` went from 7.2 to 14.6 fF and that of ``clknet_core_clk_c1_down`` from 14.6 to 8.6 fF, with the loads unchanged.

The 247 slew pins are nearly all the new partition-input buffers (219, worst 4,049 ps at ``partition_input_38925897/A``). The repair ran on the first ECO's extraction, where the nets that the buffers had cut held no wires, so it saw no slew to repair on them.

Result: worse than the first ECO on every timing figure (setup -72.3 against -13.3 ps, hold -67.0 / -56.8 against -82.2 / -51.8 ps, port registers -31.6 to +49.6 against -36.1 to +53.3 ps, on the flow's extraction). The round stays out of the final stage.

Third round: trim on the second round's wires
---------------------------------------------

``flow/eco_trim.tcl`` measures the groups and every chain cell on the second round's extraction, rebuilds a chain where that gains more than 3 ps, with the measured delays, pads the input paths again with the SLVT hold buffers sized on their slowest edge at SS for setup and their fastest at FF and SS for hold, and also pads partly where the setup slack allows no full chain. Its plan on that extraction:

.. code-block:: text

   clock trim: BUFx2_ASAP7_75t_L measured in 517 chains, 19.3 / 10.7 ps (slow / fast)
   clock trim, core_clk: latest group without a chain at 759.3 / 465.6 ps (slow / fast)
   clock trim, core_clk: 674 groups from -46.0 to 34.2 ps of the target at SS, predicted -9.7 to 9.5 ps after; 530 chains rebuilt

The round then removed 1,351 chain cells, placed 1,802, took 509 hold pads out of the input paths and padded at the ports:

.. code-block:: text

   routed ECO trimmed slow: setup WNS -88.3 TNS -813.6, hold WNS -63.6 TNS -38156.4 ps
   routed ECO trimmed fast: setup WNS 106.7 TNS 0.0, hold WNS -56.8 TNS -50722.1 ps
   routed ECO trimmed: 247 slew and 1 capacitance violations
   clock trim: 960 port loads short of hold, 947 padded at the port (871 partly)
   Error: eco_trim.tcl, 515 invalid command name "NULL"

It stopped in its endpoint padding (``trim_pad_endpoints``), before any repair result, legalization or route. The most likely cause, from the code and not confirmed by a rerun: the procedure takes the instance of the chosen pin by splitting the pin's full name at ``/`` and looking that up with ``findInst``, and a name as OpenSTA writes it (with escaped brackets) is not found, so ``$inst getLocation`` runs on ``NULL``. The port-level step before it looks its instances up in the same way; it found them, but the names that it looked up were the port buffers', which have no brackets. The round was not run again: a route of this layout takes about an hour at 12 threads, and the session's time did not allow a route and a sign-off after it.

What the rounds show
--------------------

- Delay chains beside each group's clock input bring the groups together on the wires that they were measured on (-14.6 to +21.8 ps predicted, from -36.1 to +53.3 ps), but only until the layout is routed again. The full re-route moves whole lines by -42 to +23 ps, which is the same size as the first ECO's error after its re-cut. A round that routes the layout again from scratch cannot converge below that. The next step is a route that keeps the unchanged clock nets' wires, which this flow does not have.
- The port-level padding with SLVT hold buffers reached 947 of 960 port loads, against 51 of 961 with the RVT ones in the second round, but it covered the need in full on only 76 of them. This round did not reach its endpoint padding or a route, so its effect on hold after routing was not measured.
- Buffering the partition inputs needs a repair that sees the cut nets' wires. Without that, the cut nets reach 4 ns of slew once routed.

Figures of the first ECO's layout stay the top's figures (``runs/top_closure_third.rst``).
