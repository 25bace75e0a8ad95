Detailed routing time
=====================

Detailed routing of the first full pass took 2 h 40 min for the partition at 8 threads and 2 h 9 min for the top at 6 (``runs/port_route_first.rst``, ``runs/top_route_first.rst``). The router's log of the partition (``build/rbe_port/5_2_route.log`` of commit 8812f25) shows where the time goes. Pin access took 5 min 39 s of wall time and 44.5 CPU minutes. The first four passes took nearly all of the rest, and the 60 later passes, each on one to five markers, took under a minute together.

.. list-table::
   :header-rows: 1

   * - pass
     - wall time (min)
     - CPU time (h)
     - markers at its end
   * - 0
     - 37.4
     - 4.56
     - 11,250
   * - 1
     - 51.5
     - 6.49
     - 1,815
   * - 2
     - 39.6
     - 4.97
     - 1,366
   * - 3 and later
     - about 31
     - about 3.4
     - 971, falling to 1

The first pass's markers were mostly end-of-line keep-outs and spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    480      0     99      0     48      0     12      0      0
   Metal Spacing       73    223      0    716      0    258      0     71      0     10
   Recheck              5   1865      0   1288      0    433      0     72      0      1
   Short                0    672     25    254     19    239     31     45      0      4
   eolKeepOut           0   3306      0    355      0    312      0     45      0      0

The filler and decap cells that the route step places ahead of the router were the first suspect, since they more than double the instances (51,697 of 92,692) and the M1 shapes. The first pass was run again on the same global-route database without them, at the same 8 threads. Its marker counts matched to within three at every tenth of the pass (2,235 against 2,238 at 30%, 4,427 against 4,426 at 60%, 6,097 at 80% in both), and its times were no shorter (25 min 55 s to 80% against 24 min 8 s, with the machine more loaded), so the fill was ruled out and stays where it is. The run was stopped at 80% of the pass.

The cause was not found. The time is spent in the first passes on the M2 and M3 markers of a dense standard-cell region (92,692 instances in 16,000 um2, 404,732 vias), and the grid, the kit's via rules and the router's options match the flow's stock ones. The closure runs therefore keep the router's settings, and the two levels route side by side (8 and 6 threads) so that the time is not spent twice in a row.
