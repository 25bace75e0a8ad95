First full sign-off of the top
==============================

``signoff run signoff/rbe_top.toml --record`` ran on the routed top of ``runs/top_route_first.rst``, with the partition's views, GDS and RTL (configuration of commit b7ba90c, ``patience = 3``). Checks that failed only because ``signoff/pending`` still named them as not runnable were routing, RTL comparison, LVS, equivalence, exceptions, constrained, sdc, placement, grid, macros, parasitics, corners, power and antennas, and their rows were removed. The bench (15 items), coverage, mutants and the gate-level runs passed. The misses are these.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.14325 ns, host_rsp_ready[0] to _31374_/ENA; 565 of 18944 endpoints miss
   OPEN  slack        output_setup/func/SS: -0.86121 ns, g_port_regs[7].u_dev_birsp.skid_data[22]$_DFF_P_/QN to scan_out[9]
   OPEN  slack        hold/func/SS: -0.31942 ns; 3108 of 18907 endpoints miss
   OPEN  slack        hold/func/FF: -0.29455 ns; 4480 of 18907 endpoints miss
   OPEN  slack        setup/shift/SS: -2.9948 ns, scan_en to _31365_/SE; 2481 of 27268 endpoints miss
   OPEN  clocks       port_skew/func/SS/core_clk: 0.17919 ns (at most 0.04545); 4334 of 5195 port registers over
   OPEN  clocks       slew/func/TT: 208.94 ps (at most 60), u_ring.u_acknowledge_sync.meta$_DFF_P_/CLK; 59 of 8244 pins over
   OPEN  electrical   slew/func/SS: 205 pins over; worst place6209/A 0.8421 ns (at most 0.32)
   OPEN  crossings    unlisted/func: 128 crossings with no [[crossing]] entry: u_port0.dev_birsp_data[5] (asynchronous) to ...
   OPEN  ir           drop/VDD: 3.4626 % (at most 2), 24.2 mV at u_port3 (97.2, 413.457)
   OPEN  ir           drop/VSS: 18.346 % (at most 2), 128 mV at clkbuf_1_0_2_core_clk_regs (89.154, 467.1)

Causes:

- Slack, port skew and most slew misses come from the top's stock clock tree (``runs/scan_tree_first.rst``). The ungated registers hang on one tree across the 944 um column, 330 ps after the registers behind clock gates, and no repair closes that. The shift setup miss is ``scan_en``, whose buffer tree crosses the column with slews of up to 842 ps.
- The crossings are the partitions' constant reserved outputs, which the partition's timing view gives no clock. They are now listed as static crossings, and no run has judged the entry yet.
- The VSS drop peaks at a tree buffer in the channel between ``u_port3`` and ``u_port4``. The channels' rows reach the M7 grid only through the strips at their ends, so the channels need straps of their own up to M7.

The partition's own run is SIGNOFF FAIL, so the top's ``levels`` check cannot pass.

IR maps
-------

``scripts/ir_map.py`` draws each rail's drop from sign-off's voltage table, counted from the highest node of the rail, blue for none and red for the worst (20.6 mV on VDD and 128.4 mV on VSS by that count). The partitions are white. The VSS drop sits in the channels, worst in the middle ones, farthest from the strips.

.. image:: rbe_top_ir_VDD.png

.. image:: rbe_top_ir_VSS.png
