Flat timing, second closure build
=================================

``make flat-timing`` on the netlists and SPEF that sign-off wrote for the second closure builds (``build/signoff/rbe_top`` of the top's first full run, ``build/signoff/rbe_port`` of the partition's second run; ``runs/top_closure_second.rst``, ``runs/port_closure_second.rst``): four sessions, func and shift at SS and FF, with propagated clocks. It fails in all four.

.. list-table::
   :header-rows: 1

   * - session
     - setup worst (ps)
     - hold worst (ps)
     - worst boundary path
   * - func SS
     - -224.3 (101 endpoints)
     - -66.5 (2,042)
     - setup -224.3, ``u_coord.cmd_data[7][39]`` to ``u_port7/u_ctrl.cmd[39]``
   * - func FF
     - +81.9
     - -43.6 (1,958)
     - hold +9.5, ``u_port3/u_ctrl.coord_ack`` to ``u_coord.ack_q[3]``
   * - shift SS
     - +553.1
     - -66.5 (2,042)
     - setup met
   * - shift FF
     - +690.8
     - -43.6 (1,959)
     - hold -0.9, ``scan_in[17]`` to ``u_port0/u_bi.line[10][5]/SI``

Against the closure pass (``runs/flat_timing_closure.rst``): func setup went from -79.7 ps on the reset stage (gone) to -224.3 ps on the coordinator's command bits into ``u_port7``; hold from -74.4 / -46.1 to -66.5 / -43.6 ps, still on the top's own input paths; boundary hold in func stays met (+9.5 ps), and a scan input into ``u_port0``'s chain misses by 0.9 ps in shift at FF.

The boundary setup path, from ``build/flat/run/func/slow/setup.rpt``:

.. code-block:: text

   10.1  135.0  113.6  811.8 ^ u_coord.cmd_data[7][39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   54.4   49.0   68.0 1103.4 v place6793/Y (BUFx5_ASAP7_75t_L)
         529.0  173.2 1276.7 v u_port7/hold10354/A (HB4xp67_ASAP7_75t_R)
    0.5   51.4  263.5 1540.2 v u_port7/hold10354/Y (HB4xp67_ASAP7_75t_R)
   ...four more of the partition's input hold buffers...
          12.9    0.2 1699.3 v u_port7/u_ctrl.cmd[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The top drives the bit up the column on one wire from a ``BUFx5`` and it reaches ``u_port7`` with 529 ps of slew, into the partition's first hold buffer, which then takes 263.5 ps. The top's own sign-off, timing that pin against the partition's Liberty view, has the same path at -31.3 ps: the view's setup arc does not carry the slow hold buffer behind a 529 ps edge. The fix is at the top's wire, the same one as for its slew misses (a margin in the repair on global-route wires, which a trial at global route took from -14.8 to -7.2 ps of setup at SS, ``runs/top_closure_second.rst``); not yet routed.
