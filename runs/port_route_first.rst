Partition to GDS, first pass
============================

The partition was taken from its global-route database (commit 8812f25) through detailed routing, extraction and GDS at 8 threads, and its views were written from the routed database. Detailed routing ran ``make final-port``. The finish, GDS and view steps were then run by the commands of their make recipes directly, because the flow scripts and the partition's SDC had changed meanwhile (commits b6bcf9f, fbdd840) in ways that leave the flow's own mode unchanged: a buffer limit set only at the top, and ``scan_out`` output delays that the flow's mode already had. ``make`` rebuilds the partition from placement on its next call, since the hashes of those inputs changed.

Detailed routing
----------------

The router took 2 h 40 min. Filler and decap cells were placed ahead of it (51,682), and its passes were these:

================ ========== ============
pass             markers    elapsed
================ ========== ============
pin access                  5 min 39 s
0                11,250     37 min 21 s
1                1,815      51 min 32 s
2                1,366      39 min 34 s
3                20         19 min 4 s
4 to 10          4 to 1     under 6 min each
11 to 63         1          16 s each
================ ========== ============

One marker was left:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:u_tags.g_bank\[1\].u_rf.rdata\[52\] net:u_tags.g_bank\[1\].u_rf.rdata\[9\]
       bbox = (122.4730, 8.1360) - (122.4730, 8.1600) on Layer M4

It lies between two read-data pins of the bank 1 tag memory. ``rdata[52]`` is unused and has no wire. A routing ECO (``flow/eco_route.tcl``) removed the wire of ``rdata[9]`` and called the router again, which restarted its full passes (527 markers after 70% of pass 0, 24 minutes in) and was stopped. The database was finished with the marker, which stands in ``signoff/pending``. The ECO stage stays outside the make chain.

Finish
------

Extraction with the kit's rules gave these figures in the flow's mode:

.. code-block:: text

   final slow: setup WNS 22.6 TNS 0.0, hold WNS 12.9 TNS 0.0 ps
   final fast: setup WNS 269.7 TNS 0.0, hold WNS -5.7 TNS -6.3 ps
   routed_utilization PASS: 50.9% (8000.8 of 15726.6 um2, 40995 instances, 51697 fill cells left out), target 52% within 2 points

================================ =============== =============== ===============
figure                           global route    extracted       change
================================ =============== =============== ===============
setup WNS at SS (ps)             +7.6            +22.6           +15.0
hold WNS at SS (ps)              +21.8           +12.9           -8.9
hold WNS at FF (ps)              +4.4            -5.7            -10.1
================================ =============== =============== ===============

Hold at FF lost 10 ps to extraction against the 20 ps repair margin, as it lost 9 ps at global route in the first trial; the margin was spent on the way and left two paths short. The views from the routed partition put its ``core_clk`` insertion delay at 280.7 ps at SS and 177.7 ps at FF, 44 ps below the global-route views (325.0 ps) against which the top's clock was balanced.

The GDS merges the kit's cell layouts into the DEF. The SRAM macros have no layout in the kit, so their cells are empty, as ``GDS_ALLOW_EMPTY`` allows.

.. image:: rbe_port_routed.png

Not run here: the scan shift simulation on the final netlist and sign-off, which have records of their own.
