Flat timing, closure pass
=========================

``make flat-timing FLAT_TOP=build/scratch/so_top_timing`` ran the project's flat timing across the nine netlists of the closure pass: the rebuilt top's netlist and SPEF as sign-off's timing group exported them, and the rebuilt partition's from its full sign-off run, once for each copy. Four sessions, two threads each, 571 to 652 s each.

.. code-block:: text

   flat func slow: setup worst -79.7 ps, TNS -8434.8 ps, 614 violating endpoints
   flat func slow: hold worst -74.4 ps, TNS -15363.1 ps, 989 violating endpoints
   flat func fast: setup worst 101.1 ps, TNS 0.0 ps, 0 violating endpoints
   flat func fast: hold worst -46.1 ps, TNS -14647.4 ps, 1385 violating endpoints
   flat shift slow: setup worst 803.9 ps, TNS 0.0 ps, 0 violating endpoints
   flat shift fast: setup worst 832.7 ps, TNS 0.0 ps, 0 violating endpoints
   flat func slow: setup crossing -53.6 ps, u_coord.cmd_data[6][27]$_DFF_P_/QN to u_port6/u_ctrl.cmd[27]$_DFF_P_/D, through top > u_port6
   flat shift fast: hold crossing 0.6 ps, scan_in[20] to u_port0/u_tags.req_free_tag[1]$_SDFF_PN0_/SI, through top > u_port0
   flat timing: 0 passed, 4 failed

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - closure pass
   * - setup, func at SS
     - -857.4 ps
     - -79.7 ps (the top's reset stage to row 7, as in the top's own sign-off)
   * - setup, shift at SS
     - -3.73 ns
     - +803.9 ps
   * - hold, SS and FF
     - -319.4 and -294.6 ps
     - -74.4 and -46.1 ps (the top's input paths)
   * - worst hold across a boundary
     - -196.0 ps
     - +0.6 ps
   * - worst setup across a boundary
     - not recorded
     - -53.6 ps, from the coordinator's command registers to ``u_port6`` and ``u_port7``

Every boundary path now meets hold: the top's lines place its registers with the partitions' port registers. The boundary setup misses run from the coordinator at mid-column to the far partitions' command registers, whose clock paths part at the trunk's root, and the top was cut against the first pass's partition views (port registers 28 ps earlier than the rebuilt partition's). The worst paths overall are the top's own, listed in ``runs/top_route_closure.rst``.
