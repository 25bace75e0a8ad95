Top clock trees
===============

The first full sign-off of the top (``runs/top_signoff_first.rst``) failed on its clock. The tool's tree reached the ungated registers of the 944 um column 330 ps after those behind clock gates (gated about 389 ps, ungated 722 ps at SS), port skew was 179.2 ps against 45.45 ps, and hold still missed by 319.4 ps at SS after 11,296 hold buffers. The tree builder balances gated and ungated branches only coarsely, and it fed the partitions' pins apart from the registers that exchange data with them.

The top now builds its own trees (``flow/rbe_top/clock_tree.tcl``, described in the Kingaroy-RBE specification, section Top clock trees). The proposal was reviewed before it was built, and its six findings (C1 to C6 in the design review) changed it: the east lines are fed from the trunk's channel splits, each line is cut on its own from measured arrivals at SS and FF, the gates hang on branch buffers of at most four gates, repeaters stand every 58.32 um, the ring taps stand at the row centres, and the target is the mean arrival of the partition's port registers, which the partition's view step writes (247.1 ps at SS and 154.9 ps at FF behind its ``core_clk`` pin, 136.4 and 81.9 ps behind ``ring_clk``).

Trial on the old placement
--------------------------

The tree step was first run on the top's placement of the first pass, in a scratch folder. Three faults showed there and were fixed before the real run:

- The east lines, fed from the row taps through 285 um of channel, left the east registers 47 ps late even at the line's first stage. They are now fed from the trunk's last split in the channel.
- The top's ``ring_clk`` registers are not all at the south end. The ring node's crossing registers stand at mid-height beside the coordinator, and three clock gates drove registers in both places, 460 ps apart. The ring groups are now one for each row, and a gate whose registers stand in several groups is copied once for each further group with at least four of them.
- A gate's clock was at first taken from a branch buffer shared by every gate of the stage, whose delay then moved with each gate that joined or left it, so the cuts did not settle. A branch buffer now serves at most four gates.

Run of the closure pass
-----------------------

On the new placement (synthesis with ready-decided registers off the gates and arrays mapped as written, commit e1d7b9d), the lines settled after six rounds. The groups' mean arrivals against the partition's port registers, at SS and FF, from ``build/rbe_top/4_cts.log``:

.. list-table::
   :header-rows: 1

   * - groups
     - line cut at stage
     - registers at SS (ps)
     - registers at FF (ps)
     - partition at SS / FF (ps)
   * - west, rows 1, 2, 5, 6, 7
     - 6
     - 630.6 to 635.2
     - 379.1 to 381.3
     - 631.5 / 394.6
   * - west, rows 0 and 4
     - 6
     - 644.2, 641.8
     - 385.7, 385.1
     - 631.5 / 394.6
   * - west, row 3 (coordinator, 36 gates)
     - 5
     - 657.2
     - 393.3
     - 631.5 / 394.6
   * - east, every row
     - 1
     - 652.4 to 653.9
     - 402.0 to 402.8
     - 631.5 / 394.6
   * - ring, rows 0, 1, 3 and 4
     - 4 to 6
     - 894.0 to 902.4
     - 551.2 to 558.0
     - 890.9 / 562.8

The trunk reaches the taps at 328 ps at SS through nine buffers, with 21 ps of slew at every stage. After the skew trim (23 delay buffers), the 5,200 ``core_clk`` port registers lie between -25.9 and +15.9 ps of their mean at SS on placement estimates, against 45.45 ps, where the tool's tree left them 179.2 ps apart after routing. The east groups sit about 21 ps late because one line stage is about 25 ps, and the cut did not go below the first stage. Ten clock gates were copied for registers in another group.

Hold repair at the tree step, capped at 20% of the cells, added 6,165 hold buffers, against 11,296 with the tool's tree, and left -132.7 ps at SS and -124.0 ps at FF. The remaining misses are input ports that reach a port register through no logic, for example ``dev_flush_ack[3]`` to ``part_dev_flush_ack[3]``: the ports' minimum input delay is 0 at the mean clock arrival, so every such register clocked after the mean needs some 80 ps of buffers. The repair on global-route wires, which has no cap, takes the rest.

Not yet known
-------------

The repair at the tree step cloned nine gates next to their enable's driver, among them a ``ring_clk`` gate whose copy stood 280 um from its clock and reached 378 ps of slew. Gate cloning is now off in both repair steps (commit of this record), so the next build of the top will not do it. Timing and skew after routing and extraction are in the records of the routed top.
