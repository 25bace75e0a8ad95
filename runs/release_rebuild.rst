Rebuild of both levels by make signoff from a clean clone, and the top's twelfth round
======================================================================================

This record follows "Rebuild with the flow of 053eee2" in ``runs/port_rebuild_repeat.rst``. ``make signoff`` ran in a clean clone of 053eee2 with an empty build folder (``/var/cache/kingaroy/release/src``, its build folder outside the clone, ``nice -n 10``). It started at 14:03. The session that started it ended at 17:30, during the top's sixth routed round. It was resumed with the same command at 17:40 and took every stage that had ended, since the stages hash their inputs' content. The stage that had been stopped ran again from its start.

The partition
-------------

The resumed ``make signoff`` ran the partition's sign-off again: ``PASS signoff-port (770 s)``, 28 passed, the same figures as the first run. In a clone of the project's work folder whose ``build`` is a link to the same build folder (commit 17bd06e, in which ``signoff/pending`` is removed), two more runs were made beside the top's stages at three cores:

.. code-block:: text

   signoff run signoff/rbe_port.toml -j 3 --record --out build/signoff/rbe_port_record
   SIGNOFF PASS rbe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/rbe_port.toml -j 3 --release --out build/signoff/rbe_port_release     (at ad253cf)
   SIGNOFF PASS rbe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passes in this clone. ``--release`` and ``--record`` cannot be given together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the figures were first recorded (ad253cf, ``runs/signoff.csv``) and the release bars applied in a second run. Setup +15.5 ps at SS (``u_bi.birsp[9]`` to ``u_bi.flushed``), hold +23.0 ps at SS and +7.0 ps at FF, 17.65 mW, IR drop 0.316% on VDD and 0.243% on VSS, 29 of 30 and 18 of 20 mutants, and 100% of lines and 99.6% of branches.

The top's stages
----------------

The flow's own report after each round (the flow's SDC, slow and fast corners in one session, budgets counted from a reference register):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - placement
     - +45.6
     - +18.2
     - -4.3
   * - tree, after repair
     - +13.9
     - -54.7
     - -49.2
   * - global route
     - -2.8
     - -24.4
     - -11.9
   * - first routed ECO
     - -35.4
     - -73.5
     - -55.9
   * - fourth round (vt)
     - -32.5
     - -3.4
     - -14.6
   * - sixth round (close)
     - -47.4
     - -1.8
     - -14.6
   * - eighth round (mend), before its route
     - -7.2
     - -1.0
     - -12.7
   * - ninth to eleventh rounds, final stage
     - -7.3
     - -11.6
     - -17.5

In the sixth round, ``repair_timing`` ended at -13.0 ps, and the repair check of 053eee2 returned 200 cells that it had moved between buffer and hold-buffer masters (hold buffers ``hold12545`` and on, and 17 of the round's ``eco_hold`` pads), which left -7.2 ps. The earlier rounds' checks returned none. The sixth round's seam passes left 20 markers on 6 nets that the first ECO's layout did not have. The eighth to eleventh rounds ended with 572 markers of the router's own check, none of them a short (the committed layout had 554, design review E29). The eleventh round found no partition input over its slew limit.

The top's sign-off
------------------

The ``signoff-top`` step of ``make signoff`` (``signoff run signoff/rbe_top.toml``, in the clone of 053eee2, where ``lock`` does not apply):

.. code-block:: text

   FAIL  slack        31 of 36 items passed, 167 s
     fail output_setup/func/SS: -0.009498 ns, g_port_regs[2].u_host_rsp.out_data[19]$_DFF_P_/QN to host_rsp_data[83]; 2 of 1810 endpoints miss
     fail hold/func/FF: -0.004754 ns, g_port_regs[4].u_dev_rsp.out_data[9]$_DFF_P_/QN to g_port_regs[3].u_dev_req.skid_data[27]$_DFF_P_/SI; 3 of 18883 endpoints miss
     fail output_hold/func/FF: -0.000106 ns, g_port_regs[7].u_host_bisnp.out_data[6]$_DFF_P_/QN to host_bisnp_data[454]; 1 of 1918 endpoints miss
     (and hold/shift/FF and output_hold/shift/FF on the same endpoints)
   PASS  drc          3 of 3 items passed, 2897 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF FAIL rbe_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL signoff-top (16439 s)

Every other check passed: electrical (no pin over a limit at any corner), clocks, routing, drc, lvs, power (162.83 mW), ir (0.694% on VDD at ``u_port4``, 0.820% on VSS at ``u_port5``), mutants, coverage, gate-level simulation and ``levels``. Six endpoints missed:

.. code-block:: text

   output setup at SS  host_rsp_data[83]      -9.5 ps   register RVT, its output inverter INVx1 RVT
   output setup at SS  host_bisnp_data[255]   -7.6 ps   the same shape
   hold at FF          g_port_regs[3].u_dev_req.skid_data[27]/SI   -4.8 ps   scan link from an LVT register through one BUFx2 RVT
   hold at FF          u_coord.batch_move[69]/SI                   -2.3 ps   scan link
   hold at FF          g_port_regs[2].u_host_rsp.skid_data[5]/SI   -1.5 ps   scan link
   output hold at FF   host_bisnp_data[454]   -0.1 ps

The flow's own report had put the first two at +35.7 and +37.7 ps, and the scan links at the sign-off figures to 0.1 ps. On these outputs the flow's timing thus stands about 45 ps looser at SS than sign-off's (its budgets count from a reference register, sign-off's from the mean as a number; the cause of the gap on outputs was not looked into), and the flow's rounds did not see the two outputs. The project's scripts that followed in the same ``make signoff`` passed: ``ir-budget`` (worst 1.329% of 3% at 1.25 times, VSS at ``u_port5``), ``slvt-final`` (13.1% top), ``utilization-port`` (51.1%), ``channels-top`` (10.8 um). ``make signoff`` was then stopped during ``flat-timing``, so that the twelfth round's final stage could write the top's final files. The scan-shift and four-state simulations had not run.

A run of ``signoff run signoff/rbe_top.toml -j 6 --release`` started beside it in the work-folder clone (ad253cf) showed the same slack items and ``lock`` passing. It was stopped before its drc check for the same reason.

The twelfth round
-----------------

``flow/eco_settle.tcl`` (commit d29f79d) takes the endpoints of ``flow/rbe_top/settle_endpoints.tcl``, which lists the six above with their sign-off slacks. On the eleventh round's database and extraction, for each endpoint it asks for the session's slack plus the sign-off miss plus 4 ps. It then takes the cells of the endpoint's worst path, from the endpoint back, to the next threshold flavour, registers included. Each swap is timed from scratch, and a swap is kept only where the endpoint gains and the cell's other check stays at 8 ps or more. The LVT, RVT and SLVT flavours share one outline and pin layout, so no wire moves. ``make settle-top``, in 4 minutes:

.. code-block:: text

   settle: setup host_rsp_data[83], sign-off -9.5 ps; here 35.7 -> 59.5 ps, asked 49.2 ps; _21742_ INVx1_ASAP7_75t_R>L
   settle: setup host_bisnp_data[255], sign-off -7.6 ps; here 37.7 -> 63.1 ps, asked 49.3 ps; _34791_ INVx1_ASAP7_75t_R>L
   settle: hold g_port_regs[3].u_dev_req.skid_data[27]$_DFF_P_/SI, sign-off -4.8 ps; here -4.8 -> 5.0 ps, asked 4.0 ps; g_port_regs\[4\].u_dev_rsp.out_data\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L>R
   settle: hold u_coord.batch_move[69]$_DFF_P_/SI, sign-off -2.3 ps; here -2.3 -> 7.7 ps, asked 4.0 ps; u_coord.cmd_data\[7\]\[46\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L>R
   settle: hold g_port_regs[2].u_host_rsp.skid_data[5]$_DFF_P_/SI, sign-off -1.5 ps; here -1.5 -> 9.7 ps, asked 4.0 ps; g_port_regs\[1\].u_host_req.out_data\[63\]$_DFF_P_ SDFHx1_ASAP7_75t_L>R
   settle: hold host_bisnp_data[454], sign-off -0.1 ps; here 27.5 -> 34.5 ps, asked 31.6 ps; g_port_regs\[7\].u_host_bisnp.out_data\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L>R
   settle: 6 cells took another flavour, 6 endpoints, 0 short of what was asked
   routed ECO settle_after slow: setup WNS -7.3 TNS -25.8, hold WNS -11.6 TNS -11.6 ps
   routed ECO settle_after fast: setup WNS 103.2 TNS 0.0, hold WNS -17.5 TNS -1575.2 ps

The final stage and GDS followed (``make gds-top``, 22:32). ``make signoff`` was then started again at ffe294f in the work-folder clone, on the same build folder. Its stages up to the eleventh round are those of the clean clone's run, whose inputs are unchanged. Beside it ran ``signoff run signoff/rbe_top.toml -j 6 --release`` and ``make handoff HANDOFF_STAGES= THREADS=4``. Their results so far:

.. code-block:: text

   PASS signoff-port (906 s)
   PASS signoff-top (2065 s)           SIGNOFF PASS rbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff_read_sta func slow: setup WNS 0.7 ps, hold WNS 8.9 ps      (and PASS in all six sessions)
   handoff_read_layout PASS

The top's sign-off in this ``make signoff`` passes every check, ``lock`` and ``levels`` included. Setup +0.7 ps at SS on the output ``host_rsp_data[81]`` and +5.7 ps on a register (``u_port7/coord_gen``); hold +8.9 ps at SS, +9.5 ps at TT; output hold +0.3 ps at FF on ``host_bisnp_data[455]``. Port skew at most 20.7 ps from the mean at SS, register clock slew at most 27.0 ps at TT, 162.8 mW, IR drop 0.694% on VDD (``u_port4``) and 0.820% on VSS (``u_port5``), 29 of 30 and 19 of 20 mutants, 99.8% of lines and 98.9% of branches. The release run of the top and the project's own scripts were still running when this section was written.

Flat timing, and the broadcast added to the twelfth round
----------------------------------------------------------

The resumed ``make signoff`` at ffe294f ended ``signoff: 10 passed, 1 failed``. Its scan-shift and four-state simulations of both levels passed, and so did the IR budget, SLVT, utilization and channel scripts. Flat timing failed func setup at SS by 18.3 ps on the coordinator's broadcast ``u_coord.gen`` to ``u_port7/u_ctrl.gen_pin``, where the top's sign-off through the partition's Liberty view gave +5.7 ps at the pin. Commit 05cd80c adds that pin to the twelfth round's list. In a copy of the build folder it took ``place8137``, ``place8138`` and ``u_coord.gen`` from LVT to SLVT (+37.2 ps in the flow's timing). On that layout ``signoff run signoff/rbe_top.toml -j 10`` gave the same slack items passing (setup +0.7 ps at SS, hold +0.3 ps at FF). Flat timing passed in all four sessions: ``flat timing: 4 passed, 0 failed``, func setup +0.6 ps at SS and the broadcast +18.9 ps. That sign-off run had not ended, and ``--release`` had not run on this layout, when this section was written.
