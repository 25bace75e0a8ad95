Scan chains and the clock trees, first passes
=============================================

These runs took both levels from the stitched placement through the clock tree, at 8 threads for the partition and 4 for the top, on commits 2ed0642 and 8812f25.

Twelve chains a level
---------------------

The partition has 7,014 scan flops and the top 8,214. Eight chains of at most 800 flops hold 6,400, so each level now has twelve, with ``ring_clk``'s flops on chain 0 (145 in the partition, 201 in the top) and the ``core_clk`` flops split into eleven vertical stripes of 624 or 625 (728 or 729 in the top). The chains are stitched after global placement and pass the placement check (``chains: 12 chains, 7014 flops, longest 625``). The check fails on a copy whose chain 3 skips a flop.

The flow now times its own SDC mode, ``flow``: func with the scan ports free, timed at the core period for hold only. Placement then buffers ``scan_en`` like any other net, where it had been left as one net of 7,168 pins under case analysis.

Hold on the chain links
-----------------------

In the first clock-tree run the chain links were timed for the first time, and hold repair ran out of buffers:

.. code-block:: text

   tree fast: setup WNS 253.4 TNS 0.0, hold WNS -59.6 TNS -16035.9 ps
   [INFO RSZ-0046] Found 6116 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6964 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A chain stitched by location crosses from one leaf net of the tree to another at random, so a link is often launched by a flop that is clocked earlier than its capturing flop. The clock-tree step now threads each chain again once the tree is built: leaf net by leaf net from the latest mean arrival to the earliest, within windows of 50 um along the stripe, and by location within a leaf. That halved the hold TNS before repair.

=============================== =================== ===================
partition, FF                   stitched by place   reordered by arrival
=============================== =================== ===================
hold WNS after the tree (ps)    -43.4               -36.5
hold TNS after the tree (ps)    -18,458             -5,840
hold buffers after repair       stopped at 6,964    4,956
=============================== =================== ===================

About 4,400 of the hold buffers still end on SI pins. A link between two flops of one leaf has about 16 ps of hold slack at FF, which is short of the 20 ps repair margin, so repair pads it. The margin is kept, because global-route parasitics took 9 ps of hold after the tree in the earlier trial. The cell area grows by 14.5% from placement, against 8.7% without scan links.

Destroying the buffers that fed only the old links, in the same session as the timing graph, crashed the repair that followed (``Signal 11`` in ``rsz::RepairDesign::repairDriver``). The global-route step now removes them, 29 in the partition, ahead of any timing.

The top's tree
--------------

The stock tree with the partitions on it, and the partitions' views from placement, reached 4.2 ns of latency with 1,233 delay buffers (``tree slow: setup WNS -2070.4, hold WNS -2122.5 ps``). With the partitions taken off the tree, the top's registers came to 658 to 815 ps at SS (mean 704.5) and 408 to 547 ps at FF. Each partition pin is now fed from the tree net whose arrival leads its row's registers by the partition's insertion delay, as its timing view gives it.

That could not be judged with views from the placed partition. Their clock pin carries the whole ideal clock net, 1,520 fF, so the new buffer gave the pin 1.86 ns of latency. The views were therefore written again from the partition's global-route database (``make abstract-port VIEWS_FROM=grt``), whose clock pin is the root buffer of its tree (16 fF) and whose insertion delay is 325 ps for ``core_clk`` and 158 ps for ``ring_clk`` at SS.

The first feed took the tree net nearest in arrival within 40 um of each pin. Near the far partitions the tree has only late nets, so six of the eight ``core_clk`` pins were fed 150 to 230 ps after their target (``u_port0/core_clk ... fed from clknet_leaf_23_core_clk at 584.4 ps (target 412.4)``). The feed is now chosen over the whole tree, counting a chain of buffers every 120 um and the Elmore delay of its wire on M5, and every ``core_clk`` pin came within 9 ps of its target by that estimate. The ``ring_clk`` tree has no net early enough for the far partitions, which are fed up to 257 ps late. The ring runs at 10 ns, so this costs hold buffers only.

Hold repair at the top then stopped at the buffer limit (``RSZ-0060 Max buffer count reached`` after 7,939 buffers, 20% of the instances). With the limit raised to 100% it inserted 11,296 hold buffers and still left hold misses:

.. code-block:: text

   tree fast: setup WNS 100.7 TNS 0.0, hold WNS -163.7 TNS -254017.0 ps
   [INFO RSZ-0046] Found 13796 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11296 hold buffers.
   repaired slow: setup WNS -51.4 TNS -412.1, hold WNS -186.9 TNS -47416.1 ps
   repaired fast: setup WNS 89.5 TNS 0.0, hold WNS -154.0 TNS -102915.9 ps

Before repair, 3,786 of the 4,764 endpoints with a hold miss at FF were D pins of the top's port registers, the worst (-160.7 ps) behind the input ``dev_flush_ack[0]``, then 631 partition pins and 218 SI pins. Input budgets count from the registers' mean clock arrival with a minimum delay of 0, so every input register clocked after the mean needs hold buffers, and the top's stock tree spreads its registers over about 150 ps. The cause is the tree, not the repair: the top needs a trunk of its own that reaches the sixteen strips of port registers with equal delay, and small trees below it. That tree has not been built, and the top is routed with these misses.

Global route made it worse (overflow 0):

.. code-block:: text

   global route slow: setup WNS -157.4 TNS -6332.1, hold WNS -405.1 TNS -498163.2 ps
   global route fast: setup WNS -23.4 TNS -92.9, hold WNS -330.8 TNS -519591.7 ps

The worst hold path at FF shows why. The input budgets count from a register of ``g_port_regs[7]`` that is clocked behind a clock gate at 389 ps, and the capturing register ``part_dev_flush_ack[0]`` hangs on the tree of ungated registers at 722 ps. That tree spans the 944 um column from one root, with single wires of 141 ps and 84 ps between its buffers, which cannot stand over the partitions. The tree builder balanced the gated trees against it with delay buffers at its own wire estimate, which the routed clock nets then exceeded. The top was routed with these misses so that the whole flow and sign-off could run.

Not measured here: any check on extracted parasitics.
