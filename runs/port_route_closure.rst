Partition, closure pass
=======================

The partition was rebuilt from synthesis with the closure changes (scripts of commit e1d7b9d): arrays mapped as written, M5 straps at 2.7 um, the designed ``scan_en`` tree and looped chains, the port-register skew trim, tree buffers padded apart, and setup and hold repair on global-route wires. ``make abstract-port THREADS=8`` ran from 07:21 to 11:17, and the GDS was written by the recipe's commands at 11:18.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - other
   * - placement
     - +46.5 (ideal clocks)
     - not timed
     - ``scan enable tree: 12 region buffers, 7149 pins``
   * - clock tree, after repair
     - +39.0
     - +39.7 / +14.3
     - port registers -36.0 to +23.7 ps of their mean after 2 trim rounds (-67.9 to +33.2 before); cell area +15.4%
   * - global route, after repair
     - -1.2
     - +36.9 / +11.4
     - overflow 0; 22 hold buffers
   * - detailed route
     - not timed
     - not timed
     - 0 markers, 3 h 29 min at 8 threads
   * - final, extracted
     - +23.3
     - +36.8 / +7.0
     - routed utilization 51.1% (``scripts/routed_utilization.tcl``, PASS within 1.5 points)

The router's passes ended with 13,686, 2,583, 1,846, 64, 8, 8 and 0 markers, in 43, 58, 51, 32, 10, 1.5 and 14 minutes. The end-of-line keep-out between the unused ``rdata[52]`` and the routed ``rdata[9]`` pins of tag bank 1 did not come back, so no routing ECO was needed. Its cause was not isolated: the placement, the grid and the hold repair all changed together.

Hold at FF, which extraction took to -5.7 ps in the first pass, is now +7.0 ps, from the repair on global-route wires (+11.4 ps there).

The partition's port registers are now clocked later behind its pin than in the first pass: 274.8 ps at SS and 169.1 ps at FF (``build/rbe_port/rbe_port_slow.clock`` and ``_fast.clock``), against the 247.1 and 154.9 ps that the top's tree was balanced to. The top being routed was built on the first pass's views, so its registers run about 28 ps ahead of the partitions' port registers until its lines are cut again against these views.

Sign-off of this layout is in the run table and the record of the partition's sign-off.
