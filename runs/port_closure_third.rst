Partition, third closure build
==============================

The partition was rebuilt from placement by ``make gds-port abstract-port THREADS=10`` with the flow of commit 428d08e, whose global-route repair keeps a slew margin of 15% and a capacitance margin of 10% (commit 28ad960). The second closure build had left one pin over the slew limit, the scan input of ``u_tags.rwd_free_tag[1]`` at 331.3 ps, on a chain link whose wire came out longer than global route's estimate. Sign-off ran in full (``signoff run signoff/rbe_port.toml -j 4``).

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
     - +17.3 / -7.2
     -
   * - clock tree, after repair
     - +40.4
     - +40.1 / +15.7
     - 1,159 tree buffers padded; cell area 5,685.2 um2 (+14.9% on placement)
   * - global route, after repair
     - +4.6
     - +34.4 / +11.5
     - before repair -46.0 ps setup at SS
   * - detailed route
     - not timed
     - not timed
     - 0 markers in 1 h 20 min at 10 threads (passes: 13,707, 2,553, 2,045, 77, 8, 7, 7, 0)
   * - final, extracted (the flow's own report)
     - +8.9
     - +19.3 / +3.7
     - no slew, capacitance or fanout violator

Sign-off
--------

Sign-off found no miss but the pending row of the one slew pin, which it asked to remove::

   electrical fail pending/*: nothing fails under the pending row rbe_port:electrical: remove the row
   SIGNOFF FAIL rbe_port (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The row was removed from ``signoff/pending`` and the partition's full run repeated on the same layout (``signoff run signoff/rbe_port.toml -j 2``, commit 29edb36)::

   SIGNOFF PASS rbe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures below are sign-off's, from that run.

.. list-table::
   :header-rows: 1

   * - item
     - second build
     - third build
   * - setup at SS
     - +11.8 ps
     - +8.9 ps
   * - hold at SS / FF
     - +22.6 / +5.0 ps
     - +19.3 / +3.7 ps
   * - pins over the slew limit
     - 1 (331.3 ps)
     - 0
   * - port skew at SS
     - 36.2 ps
     - 36.2 ps
   * - clock slew at TT
     - 53.0 ps
     - 52.8 ps
   * - IR drop VDD / VSS
     - 0.316% / 0.243%
     - 0.316% / 0.243%
   * - power
     - 17.64 mW
     - 17.64 mW
   * - cells without buffers and ties
     - 28,641
     - 28,641
   * - utilization
     - 51.1%
     - 51.2%

The FF hold margin is 3.7 ps. Flat timing has found hold inside a block 4 to 6 ps worse than the block alone, so the partition's own margin does not cover that; ``runs/flat_timing_third.rst`` gives what flat timing found.
