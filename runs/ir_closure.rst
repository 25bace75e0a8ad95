Static IR drop, closure pass
============================

Both levels were analysed by sign-off's ``ir`` check under the power virus after the last grid change: the partition in its full run (``runs/port_signoff_closure.rst``, ``build/signoff/rbe_port``) and the top in ``signoff run signoff/rbe_top.toml --only power,ir --out build/scratch/so_top_ir2`` on the rebuilt top of ``runs/top_route_closure.rst``, with each partition counted at the 17.64 mW of its own run. A first top run started before the partition's report was written and counted the partitions at nothing (21.2 mW in all); it was discarded. The maps in ``runs/`` (``rbe_port_ir_VDD.png``, ``rbe_port_ir_VSS.png``, ``rbe_top_ir_VDD.png``, ``rbe_top_ir_VSS.png``) are drawn by ``scripts/ir_map.py`` from these two runs' voltage tables.

.. list-table::
   :header-rows: 1

   * - level, rail
     - first pass
     - closure pass
     - share at virus power
   * - partition, VDD
     - 3.85 mV (0.551%), ``clkbuf_leaf_19``, north edge
     - 2.21 mV (0.316%), ``delaybuf_2_core_clk``, north-east corner
     - 0.4%
   * - partition, VSS
     - 4.10 mV (0.586%), three delay buffers above tag bank 2
     - 1.70 mV (0.243%), ``delaybuf_3_core_clk``, north-east corner
     - 0.4%
   * - top, VDD
     - 24.2 mV (3.46%), at ``u_port3``
     - 4.86 mV (0.69%), at ``u_port4`` and ``u_port5``
     - 2.0%
   * - top, VSS
     - 128 mV (18.3%), tree buffers on a rail next to ``u_port3``
     - 5.74 mV (0.82%), at ``u_port5``
     - 2.0%

Hot spots and what cleared them:

- The top's VSS peak sat on the lowest row of channel 3, whose rail ended short of the M5 straps above the partition's halo and reached the grid only at the strips, 90 um away, under the tool's root clock buffers. The grid step now keeps cells out of every row stretch whose rails run more than 10.8 um between straps (16 stretches, with their 96 tap cells), and the top's own tree puts no buffer there.
- The top's drop at the partitions came through M9 at 0.4 ohm a square, in 1.6 um straps every 25 um. M8 and M9 now run at their widest, 2 um, every 10 um, and M7 every 5.4 um, which also doubles the partition's feed points to 560 a rail.
- The partition's peaks sat at clusters of tree and delay buffers between M5 straps 5.4 um apart. The M5 straps now stand at 2.7 um, tree buffers keep 8 sites free on each side, and the feed points doubled as above.

The sums across the levels, which the limit holds to 3% at 1.25 times the virus power, come to 1.26% on VDD and 1.33% on VSS, adding the partition's worst drop to the top's drop at each placement. That arithmetic was done by hand from the same voltage tables, because ``scripts/ir_budget.py`` fails on a run of the ``ir`` group alone: its report carries no die size (``ir_budget FAIL: ... no IR figure, die size or top name ('die_width_um')``), and the script must not pass on what it cannot read. The budget check therefore stays open until a full run of the top.

Timing is not closed on this layout (``runs/top_route_closure.rst``), so these are not yet the figures after the last change that the requirements ask for.

Second closure build
--------------------

The grid did not change for the second closure build (commit bf16182), and its drops are those of the closure pass within 0.01 mV. The partition's figures come from its second full run (``build/signoff/rbe_port``), the top's from its second full run (``signoff run signoff/rbe_top.toml --record -j 10 --out build/scratch/so_top_full2``), started after the partition's run had ended. A first full top run had started while the partition's run was rewriting its folder; it counted the partitions at nothing (21.15 mW in all) and was not used for IR or power.

.. code-block:: text

   rbe_port ir pass drop/VDD | 0.31557 % (at most 0.4), 2.21 mV at delaybuf_3_core_clk (141.264, 105.03)
   rbe_port ir pass drop/VSS | 0.243 % (at most 0.4), 1.7 mV at delaybuf_3_core_clk (141.264, 105.3)
   rbe_top ir pass drop/VDD | 0.69343 % (at most 2), 4.85 mV at u_port5 (97.2, 646.737)
   rbe_top ir pass drop/VSS | 0.82 % (at most 2), 5.74 mV at u_port5 (97.2, 646.353)
   rbe_top power pass total | 162.3 mW on the run test=power_virus, mode func, corner TT

``make ir-budget IR_TOP_RESULTS=build/scratch/so_top_full2`` (``scripts/ir_budget.py``) adds the partition's worst drop to the top's drop at each of the eight placements and scales the sum by 1.25:

.. code-block:: text

   ir_budget: supply 0.700 V as analysed by sign-off, power x1.25, limit 3%
   ir_budget: partition worst 2.209 mV on VDD, 1.701 mV on VSS
   u_port4    VDD      1    4.854    7.063     1.261  PASS
   u_port5    VDD      1    4.854    7.063     1.261  PASS
   u_port5    VSS      1    5.740    7.441     1.329  PASS
   ir_budget PASS: 16 of 16 sums within 3%, worst 1.329% on VSS at u_port5

The maps ``runs/rbe_port_ir_VDD.png``, ``runs/rbe_port_ir_VSS.png``, ``runs/rbe_top_ir_VDD.png`` and ``runs/rbe_top_ir_VSS.png`` are now drawn by ``scripts/ir_map.py`` from these two runs' voltage tables. Timing is not closed on this layout (``runs/top_closure_second.rst``), so these remain figures of a layout that has not yet passed timing.

Third closure build
-------------------

The grid did not change for the third closure build. The figures come from the full runs of its rebuild from an empty build folder: the partition's (``build/signoff/rbe_port``, commit 6ea3108) and the top's (``build/signoff/rbe_top``, commit e8a8d8d, on the layout of the second ECO run in ``runs/top_closure_third.rst``), whose timing is not closed.

.. code-block:: text

   rbe_port ir pass drop/VDD | 0.31557 % (at most 0.4), 2.21 mV at delaybuf_3_core_clk (141.264, 105.03)
   rbe_port ir pass drop/VSS | 0.243 % (at most 0.4), 1.7 mV at delaybuf_3_core_clk (141.264, 105.3)
   rbe_top ir pass drop/VDD | 0.71143 % (at most 2), 4.98 mV at _36804_ (174.177, 738.99)
   rbe_top ir pass drop/VSS | 0.82043 % (at most 2), 5.74 mV at u_port5 (97.2, 646.353)
   rbe_top power: 162.5 mW on the run test=power_virus, each rbe_port at the 17.65 mW of its own run

``make ir-budget``:

.. code-block:: text

   ir_budget: partition worst 2.209 mV on VDD, 1.701 mV on VSS
   u_port4    VDD      1    4.856    7.065     1.262  PASS
   u_port5    VSS      1    5.743    7.444     1.329  PASS
   ir_budget PASS: 16 of 16 sums within 3%, worst 1.329% on VSS at u_port5

The maps in ``runs/`` (``rbe_port_ir_VDD.png``, ``rbe_port_ir_VSS.png``, ``rbe_top_ir_VDD.png``, ``rbe_top_ir_VSS.png``) are redrawn by ``scripts/ir_map.py`` from these two runs. The top's VDD peak moved from ``u_port5`` to a cell of the east strip at mid-height, 0.13 mV higher.
