Partition, second closure build
===============================

The partition was rebuilt from an empty build folder by ``make build/rbe_port/.gds.hash build/rbe_port/.abstract.hash THREADS=12`` with the flow of commit bf16182: the scan-enable tree ending in leaf buffers of 24 pins (placement-tested only in the first closure pass) and the port-register trim repeated at global route on the routed wires (``flow/port_skew.tcl``, called from ``flow/global_route.tcl``). Sign-off ran twice on it, ``signoff run signoff/rbe_port.toml --record -j 4``: the first run before and the second after the pending rows were brought up to date.

The global-route step was started once more by a ``make`` of the top, after the top's clock re-cut had been added to ``flow/global_route.tcl``, and was stopped within a minute; it had overwritten the step's log. The step was run again on a copy of ``4_cts.odb`` with the same 12 threads and the script of bf16182, whose only change, the re-cut, applies to the top alone. Its database is byte for byte the first one (MD5 ``ad278183db39d83f608a6c08d85b419f`` for both), so its log stands in ``build/rbe_port/5_1_grt.log`` and the stage stamps were brought up to the script's content by hand.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - other
   * - placement
     - +49.9
     - not timed
     - 7,297 um2 (46%)
   * - clock tree, after repair
     - +40.4
     - +40.1 / +15.7
     - port registers -61.6 to +39.5 ps of their mean, then -26.1 to +33.6 ps after two rounds (20 delay buffers)
   * - global route, after repair
     - +2.3
     - +27.5 / +11.5
     - overflow 0; port registers -55.8 to +41.4 ps of their mean of 366.8 ps on the routed wires, -40.2 to +37.5 ps after 9 delay buffers
   * - detailed route
     - not timed
     - not timed
     - 0 markers in 64 min 25 s at 12 threads (11 h 20 min of CPU)
   * - final, extracted (the flow's own report)
     - +11.8
     - +22.6 / +5.0
     - port-register mean 265.5 ps at SS and 162.8 ps at FF in the partition's views

The router's passes ended with 13,581, 2,495, 2,034, 60, 23, 9, 9, 2 and 0 markers, in 13.0, 17.4, 16.0, 9.5, 2.5, 0.6, 0.1, 5.0 and 0.3 minutes. This machine routes the partition in 64 minutes at 12 threads, against 3 h 29 min at 8 threads on the machine of the first closure pass, with the same flow and about the same markers; the first passes still take most of the time (``runs/router_runtime.rst``).

Sign-off
--------

Every check passes but two. ``clocks`` failed only because nothing failed any more under the pending row of the first closure pass, so the row was removed. ``electrical`` has one pin over the slew limit:

.. code-block:: text

   clocks pass port_skew/func/SS/core_clk | 0.036234 ns (at most 0.04545), u_bi.snoop[2]$_DFF_P_/CLK at 0.3579, mean 0.3217; 0 of 698 port registers over
   clocks pass slew/func/TT | 53.023 ps (at most 60), u_req.s1_hdr[59]$_DFF_P_/CLK; 0 of 6999 pins over
   clocks fail pending/* | nothing fails under the pending row rbe_port:clocks: remove the row
   slack pass setup/func/SS | 0.011832 ns (at least 0), u_rsp.in_hdr[8]$_DFF_P_/QN to u_tags.lookup_last$_SDFF_PN0_/D
   slack pass hold/func/FF | 0.005044 ns (at least 0), u_ctrl.cmd[38]$_DFF_P_/QN to u_bi.line[11][28]$_DFF_P_/SI
   electrical fail slew/func/SS | 1 pins over; worst u_tags.rwd_free_tag[1]$_SDFF_PN0_/SI 0.3313 ns (at most 0.32)
   electrical pass port_buffers | 0 ports meet logic with no buffer or pad between
   ir pass drop/VDD | 0.31557 % (at most 0.4), 2.21 mV at delaybuf_3_core_clk (141.264, 105.03)
   ir pass drop/VSS | 0.243 % (at most 0.4), 1.7 mV at delaybuf_3_core_clk (141.264, 105.3)
   power pass total | 17.64 mW on the run test=power_virus, mode func, corner TT
   size pass cells | 28641 cells (at most 52050), buffers and ties aside; 34700 planned

.. list-table::
   :header-rows: 1

   * - class
     - first closure pass (27d4182)
     - this build
   * - port skew at SS
     - 57.6 ps, 1 of 707 over
     - 36.2 ps, 0 of 698 over
   * - pins over the slew limit at SS
     - 731 (456 ps worst, on scan-enable pins)
     - 1 (331.3 ps, a scan input)
   * - setup at SS
     - +23.3 ps
     - +11.8 ps
   * - hold at SS / FF
     - +36.8 / +7.0 ps
     - +22.6 / +5.0 ps
   * - IR drop, VDD / VSS
     - 0.316% / 0.243%
     - 0.316% / 0.243%

Causes and fixes
----------------

- Port skew: on the routed wires the mean rose by 22 ps over the tree step's estimate and left registers on short branches early. The trim at global route, measured on global-route parasitics, took the early side from -55.8 to -40.2 ps, and sign-off's extracted figure is 36.2 ps.
- Scan-enable slews: the leaf buffers of 24 pins took the misses from 731 pins to none on the enable.
- The remaining pin is the scan input of ``u_tags.rwd_free_tag[1]``, a chain link whose wire came out longer than global route's estimate; the flow's repair on global-route wires works to the limit itself. Two fixes follow from it: a slew margin in that repair, which rebuilds the partition and with it the top, and a routed ECO, which keeps the rest of the layout. Commit 28ad960 sets the margin at 15% of the limit (10% for capacitance). A trial of the global-route step with it, on a copy of this build's ``4_cts.odb`` (``build/scratch/port_grt_trial``, 3 threads), buffered 6 nets that the repair without a margin had left (10 buffers), with setup +4.6 ps and hold +34.4 / +11.5 ps at SS / FF after repair; whether the scan input's net is among them was not looked up, and the trial was not routed.

Routed ECO, not working yet
---------------------------

``flow/eco.tcl`` extracts the routed layout, repairs slew, capacitance and hold on it, legalizes the new cells with every other cell locked, removes the wires of the changed nets and routes them again. On a copy of this partition it found the one slew miss and two hold endpoints within its 5 ps margin, added 7 cells and named 12 nets to route again. Detailed routing then reported 519,410 markers at 30% of its first pass, with the guides of every net kept (the database holds the first routing's guides) and again, 519,383, with only the 12 nets' guides (313 guides). Both tries were stopped; the cause was not found, and the stage is kept out of the chain.
