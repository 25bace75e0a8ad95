Top, second closure build
=========================

The top was rebuilt from synthesis by ``make build/rbe_top/.gds.hash THREADS=10`` with the flow of commit bf16182, on the views of the partition of ``runs/port_closure_second.rst`` (port-register mean 265.5 ps at SS and 162.8 ps at FF). Against the first closure pass it carries a buffer at every input, the reset controller's last shared stages held at mid-column, the scan-enable leaf buffers, the input-hold step ahead of the repair, the port-register trim at global route, and the new clock re-cut at global route (``flow/rbe_top/clock_recut.tcl``). Sign-off ran twice in full. The first run (``signoff run signoff/rbe_top.toml --record -j 10``) started while the partition's second run was rewriting its folder, so it counted the partitions at nothing in power and IR (21.15 mW) and found no partition run for ``levels``; the second (``--record -j 8 --out build/scratch/so_top_full2``), after the partition's run had ended, gave the same timing, clock and electrical items and the power, IR and ``levels`` figures used here (162.3 mW; IR in ``runs/ir_closure.rst``).

The detailed-route stage ran while ``flow/rbe_top/pnr_settings.tcl`` held three more variables (the margins of the routed ECO of ``runs/port_closure_second.rst``), which no stage script reads; they were taken out again before the stage ended, and the stamps of the detailed-route, final and GDS stages were brought up to the files' content by hand.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - other
   * - placement
     - +31.4
     - +19.0 / -0.5
     - 133,184 um2 with the partitions (76%)
   * - clock tree, after repair
     - +10.4
     - -39.9 / -49.3
     - 20 groups, 8 clock gates copied, line cuts settled in 7 rounds; port registers -21.5 to +19.4 ps of their mean; 5,750 hold buffers (6,165 in the first pass)
   * - global route, after repair
     - -14.8 (TNS -225.9)
     - -34.7 / -32.9
     - overflow 0; the re-cut moved 3 clock gates one stage later; port registers -27.0 to +18.7 ps of their mean of 683.6 ps; input-hold step 67 buffers, 903 inputs left for lack of setup slack
   * - detailed route
     - not timed
     - not timed
     - 0 markers in 41 min 55 s at 10 threads (passes: 9,903, 812, 332, 11, 1, 1, 0)
   * - final, extracted (the flow's own report)
     - -31.3 (TNS -508.7)
     - -74.4 / -58.7
     - 

Sign-off
--------

.. code-block:: text

   slack fail setup/func/SS: -0.031259 ns, u_coord.cmd_data[7][39]$_DFF_P_/QN to u_port7/coord_cmd_data[39]; 40 of 18917 endpoints miss
   slack fail hold/func/SS: -0.073895 ns, host_bisnp_ready[1] to g_port_regs[1].u_host_bisnp.skid_free$_SDFF_PN1_/D; 2099 of 18880 endpoints miss
   slack fail hold/func/FF: -0.055194 ns, host_req_data[163] to g_port_regs[1].u_host_req.skid_data[75]$_DFF_P_/D; 2354 of 18880 endpoints miss
   clocks fail port_skew/func/SS/core_clk: 0.054632 ns (at most 0.04545), g_port_regs[6].u_dev_bisnp.skid_data[26]$_DFF_P_/CLK at 0.5993, mean 0.6539; 442 of 5192 port registers over
   electrical fail slew/func/SS: 121 pins over; worst _21316_/Y 0.5001 ns (at most 0.32), _21283_/Y 0.4632 ns (at most 0.32)
   electrical fail capacitance/func/SS: 1 pins over; worst place7015/Y 92.7 fF (at most 92.16)
   electrical fail capacitance/shift/SS: 3 pins over; worst input1998/Y 200.7 fF (at most 184.3), input2002/Y 197.6 fF (at most 184.3)

The first closure pass against this build, both from sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - first closure pass
     - second build
   * - setup in func at SS
     - -79.7 ps (reset stage)
     - -31.3 ps (coordinator into ``u_port7``)
   * - hold at SS / FF
     - -95.3 / -66.0 ps
     - -73.9 / -55.2 ps
   * - port skew at SS
     - 62.0 ps, 332 of 5,195 over
     - 54.6 ps, 442 of 5,192 over
   * - clock slew at TT
     - 72.9 ps on 2 ring pins
     - 55.2 ps, met
   * - pins over the slew limit at SS
     - 536
     - 121
   * - inputs without a buffer
     - 138
     - 0
   * - detailed routing
     - 2 h 47 min at 6 threads
     - 42 min at 10 threads

Causes
------

Read from the flow's final reports (``build/rbe_top/reports/6_final_*``) and sign-off's items; none of the fixes below has run.

- Hold on input paths (2,354 endpoints at FF). An input's minimum delay counts from a reference register at the clock's mean arrival, and the reference's clock path gets no reconvergence credit. In the flow's worst path at FF the reference, ``u_coord.cmd_data[7][22]`` in row 4, is clocked at 374.3 ps (early, about 394 ps before the derate) and the capturing register, ``g_port_regs[1].u_host_req.skid_data[75]`` in row 1, at 461.0 ps (late, about 439 ps before the derate), against a port-register mean of 403.5 ps at FF in sign-off. About 40 ps of the miss is the 5% derate on both sides of some 400 ps of tree, and the rest is the capturing register's row lying late at FF. Hold buffers cost about twice their FF delay at SS (1.95 for ``HB1xp67`` in RVT, 1.70 in SLVT, from the kit's tables at a small load), and the setup slack of the same paths, 67.7 ps on the worst input at global route, does not pay for 40 to 60 ps at FF. The step from global route to extraction took another 26 ps at FF. Shortening the trunk (about 440 ps at SS from the root to a row tap, in eight BUFx12 stages) would shrink the derated part; this was reasoned from the paths and not tried.
- Setup from the coordinator to ``u_port7`` (-31.3 ps) and the coordinator's broadcast slews: the worst slew pins are inverters (``INVx2``) that drive the coordinator's command bits to all eight partitions up the column (``_21316_`` drives ``coord_cmd_data[256]``, 500 ps at SS). The flow's repair on global-route wires left them near the limit, and extraction put them over; the same nets make the setup miss at the far row.
- Port skew (54.6 ps): the east line of row 6 came out early after extraction (599.3 ps against the mean of 653.9 ps), though global route had every port register within -27.0 and +18.7 ps. The re-cut works on global-route estimates; the east lines, fed 170 um across the die from the channel splits, moved most between those estimates and extraction.

Fixes for the next build
------------------------

Commit 28ad960 puts a 15% slew and 10% capacitance margin into the repair on global-route wires at both levels, and makes the re-cut remove a branch buffer that it leaves without loads. A trial of the global-route step with both, on a copy of this build's ``4_cts.odb`` (``build/scratch/top_grt_trial``, 4 threads), repaired 185 slew misses on the estimated wires (97 without the margin) with 256 buffers in 159 nets, removed the three unloaded branch buffers, and ended at -7.2 ps of setup at SS (TNS -101.8 ps, against -14.8 and -225.9 ps) and -34.6 / -31.0 ps of hold at SS / FF. The trial was then routed in detail in the same folder at 6 threads (0 markers) and finished by ``flow/finish.tcl``. On the flow's own extraction it ends at -59.8 ps of setup at SS (TNS -1,832.0 ps), now on the coordinator's load enable into its command registers (``u_coord.load[0]`` to ``u_coord.cmd_data[7][27]``), and -73.2 / -57.5 ps of hold at SS / FF, against -31.3 ps (TNS -508.7 ps) and -74.4 / -58.7 ps for the build. The margin alone therefore does not close the top's setup: it moved the worst paths into the coordinator, whose wide command registers share one enable. The trial was not judged by sign-off, and the cause of the new worst paths was not looked into further.

Not yet tried:

- the routed ECO (``flow/eco.tcl``) for the last hold, slew and skew misses on extracted wires, once its detailed routing works: on the partition a probe with one net to route again stopped with ``DRT-1231`` (a pin without access point on an untouched net, ``u_bi.line[3][25]/SE``) after 318 markers at 30% of the first pass;
- for input hold, a shorter trunk.
