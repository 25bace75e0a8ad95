Hold on the top's input paths
=============================

On the rebuilt top's global-route wires (commit 73f89df, ``build/rbe_top/5_1_grt.log``) setup is met, +2.8 ps at SS, and hold misses by 61.4 ps at SS and 46.8 ps at FF. A count of every failing endpoint on that database (a scratch script over ``find_timing_paths -path_delay min -slack_max 0``) found that all of them start at input ports:

.. code-block:: text

   corner slow: port->D 586
     worst port->D: -61.399662 {host_bisnp_ready[3]} {g_port_regs[3].u_host_bisnp.skid_free$_SDFF_PN1_/D}
   corner fast: port->D 1928
     worst port->D: -46.827293 {host_bisnp_ready[3]} {g_port_regs[3].u_host_bisnp.skid_free$_SDFF_PN1_/D}

Cause
-----

An input's minimum delay is 0 at the mean clock arrival of the registers, measured at one reference register. For hold, that reference is taken early and the capturing register late, and the 5% derates act on both clock paths below the point where they part. For a register in another row that point is near the trunk's root, about 600 ps of clock path on each side, so a register fed straight from a port needs some 50 to 80 ps of delay whatever its own skew. The flow's repair buffers the port's net at its driver. On the ready inputs that also delays the hold-mux selects that they feed, whose setup is tight, so the repair stopped after nine buffers (``RSZ-0064``), with or without the kit's hold buffers and with 40% of the cells allowed for buffers.

Fix tried
---------

``flow/input_hold.tcl`` puts a chain of the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), sized for the need at SS and FF, in front of the first pin of each failing path, where that pin's setup slack leaves room. It was tried twice on a copy of the rebuilt top's global-route database, outside the flow:

.. list-table::
   :header-rows: 1

   * - version
     - register inputs short at FF
     - padded
     - left for lack of setup slack
     - hold after (SS / FF, ps)
     - setup after at SS (ps)
   * - chain at the register input, setup margin 20 ps
     - 1,928
     - 840 (885 buffers)
     - 1,092
     - -61.4 / -46.8
     - -6.9
   * - chain at the path's first pin, setup margin 10 ps
     - 876
     - 434 (434 buffers)
     - 442
     - -61.4 / -46.8
     - -27.2

The chains fix the paths that have setup room, but not the worst ones, the ready inputs into their skid state flops (``skid_free``), whose setup slack at SS is 117 ps against about 114 ps of delay needed for hold at FF. In the second version the chains' delay on their real loads exceeded the table's and took setup to -27.2 ps. The step now runs with a 30 ps setup margin and ahead of the repair, so that the repair can mend setup after it. This version has not run.

The top that is being routed now was built before the step, so its hold on input paths stays open. A shorter trunk, or a reference for the input delays nearer each row's registers, would shrink the derated part of the clock paths and with it the need; neither was tried.

Trial of the next build
-----------------------

The top's placement, tree and global route were run again in a scratch folder (``build/scratch/top_next``) with the flow of commit 42b8a16: a buffer at every input, the reset controller's last shared stages held at mid-column, the scan-enable leaf buffers, the input-hold step ahead of the repair with its 30 ps setup margin, and the lines cut against the rebuilt partition's views (274.8 ps at SS).

.. list-table::
   :header-rows: 1

   * - stage
     - closure build
     - trial
   * - tree step after repair, setup at SS
     - +9.8 ps
     - +11.3 ps
   * - tree step after repair, hold at SS / FF
     - -132.7 / -124.0 ps
     - -61.5 / -45.4 ps
   * - global route after repair, setup at SS
     - +2.8 ps
     - -11.5 ps (TNS -610.5 ps)
   * - global route after repair, hold at SS / FF
     - -61.4 / -46.8 ps (TNS -7,759 / -20,023)
     - -41.6 / -28.4 ps (TNS -3,403 / -4,769)
   * - input-hold step
     - not run
     - 62 buffers on 33 inputs, 438 left for lack of setup slack

The input buffers took about half of the hold need off every input path, and the repair then closed most of the rest. The worst setup paths are now the ready inputs into their hold-mux selects (``host_bisnp_ready[1]`` to ``g_port_regs[1].u_host_bisnp.out_data[52]``, -11.5 ps), which the buffer at the pin lengthened. The worst hold paths run into row 3's host request registers behind one clock gate (``_38721_``), clocked at 753 ps against a mean of 665 ps: that gate's branch, in the coordinator's group of 36 gates, is late once the wires are routed globally, although the tree step measured every port register within -28.4 and +20.8 ps on placement estimates. Not routed in detail.
