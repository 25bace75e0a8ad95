Top to GDS, first pass
======================

The top was placed, clocked and routed at 6 threads against the partition's views from its global-route database (``make route-top VIEWS_FROM=grt upstream_rbe_top=``, commits b6bcf9f and fbdd840), so that it could be built while the partition routed. ``upstream_rbe_top=`` keeps make from rebuilding the partition, whose flow scripts had changed meanwhile without changing it. The finish and GDS steps were run by the commands of their make recipes, with the partition's views and GDS from its routed database.

Detailed routing took 2 h 9 min and ended with no marker:

================ ========== ============
pass             markers    elapsed
================ ========== ============
pin access                  6 min 47 s
0                8,968      45 min 48 s
1                703        54 min 26 s
2                403        16 min 25 s
3                9          6 min 59 s
4 to 6           2 to 0     under 5 min each
================ ========== ============

Extraction gave these figures in the flow's mode:

.. code-block:: text

   final slow: setup WNS -131.2 TNS -20119.2, hold WNS -319.4 TNS -291279.7 ps
   final fast: setup WNS 55.9 TNS 0.0, hold WNS -294.6 TNS -346387.2 ps
   channel_widths PASS: 8 partitions in one column, widest channel 10.80 um, limit 12 um

=========================== =============== ===============
figure                      global route    extracted
=========================== =============== ===============
setup WNS at SS (ps)        -157.4          -131.2
hold WNS at SS (ps)         -405.1          -319.4
hold WNS at FF (ps)         -330.8          -294.6
=========================== =============== ===============

The misses are those of the top's clock tree (``runs/scan_tree_first.rst``). The partition's routed views also put its ``core_clk`` insertion at 280.7 ps at SS, 44 ps below the 325.0 ps of the views that the partition feeds were balanced against, so every partition's registers now run about 44 ps ahead of the top's port registers that face them.

The GDS merges the partition's GDS into the top's DEF, with the kit's cell layouts; the SRAM cells inside the partitions stay empty.

Not run here: sign-off, which has a record of its own.
