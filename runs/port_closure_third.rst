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

Rebuild from an empty build folder
----------------------------------

The build folder was lost with the machine, so the partition was built again from synthesis by ``make abstract-port gds-port THREADS=10`` with the flow of commit 6ea3108, whose changes since 428d08e touch only the top's ECO and clock re-cut. Placement and the clock tree gave the third build's figures to the tenth of a picosecond. Global route did not: before repair it read -42.0 ps of setup at SS, against -46.0 ps in the third build, with the same inputs and thread count. The cause was not found. The layout is therefore a new one, and sign-off ran on it in full (``signoff run signoff/rbe_port.toml -j 3 --record``)::

   SIGNOFF PASS rbe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - third build
     - rebuild
   * - global route after repair, setup at SS
     - +4.6 ps
     - +5.7 ps
   * - global route after repair, hold at SS / FF
     - +34.4 / +11.5 ps
     - +33.4 / +13.2 ps
   * - detailed route
     - 0 markers in 1 h 20 min
     - 0 markers in 55 min (passes: 12,982, 2,577, 2,015, 75, 19, 18, 18, 0)
   * - setup at SS (sign-off)
     - +8.9 ps
     - +15.5 ps
   * - hold at SS / FF (sign-off)
     - +19.3 / +3.7 ps
     - +23.0 / +7.0 ps
   * - pins over the slew limit
     - 0
     - 0 (worst 277.6 ps at SS)
   * - port skew at SS
     - 36.2 ps
     - 35.1 ps
   * - clock slew at TT
     - 52.8 ps
     - 52.7 ps
   * - IR drop VDD / VSS
     - 0.316% / 0.243%
     - 0.316% / 0.243%
   * - power
     - 17.64 mW
     - 17.65 mW
   * - port-register mean arrival in the views, SS / TT / FF
     - 265.6 / not recorded / 162.8 ps
     - 264.8 / 199.8 / 162.3 ps

The mutant check passed its limits, 26 of 30 mutants caught and 15 of 20 in control logic, with the mutants in ``u_port0``. Its nine survivors had not been listed before.
