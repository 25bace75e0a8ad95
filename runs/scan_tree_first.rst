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

That could not be judged with views from the placed partition. Their clock pin carries the whole ideal clock net, 1,520 fF, so the new buffer gave the pin 1.86 ns of latency. The top's clock is judged on views from the routed partition.

Not measured here: the top's route, and any check on extracted parasitics.
