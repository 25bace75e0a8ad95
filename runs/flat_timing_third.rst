Flat timing, third closure build
================================

``make flat-timing`` on the netlists and SPEF that sign-off wrote for the third closure build, rebuilt from an empty build folder (``build/signoff/rbe_top`` of the top's full run at commit e8a8d8d, ``build/signoff/rbe_port`` of the partition's full run at 6ea3108; ``runs/top_closure_third.rst``, ``runs/port_closure_third.rst``): four sessions, func and shift at SS and FF, with propagated clocks. Every net with a driver and a load was annotated in every session. It fails in all four.

.. list-table::
   :header-rows: 1

   * - session
     - setup worst (ps)
     - hold worst (ps)
     - worst boundary path
   * - func SS
     - -106.0 (287 endpoints)
     - -70.1 (1,521)
     - setup -106.0, ``u_coord.cmd_data[0][45]`` to ``u_port0/u_ctrl.cmd[45]``
   * - func FF
     - +98.4
     - -41.5 (1,993)
     - hold +8.3, ``u_port3/u_ctrl.coord_ack`` to ``u_coord.ack_q[3]``
   * - shift SS
     - +601.9
     - -70.1 (1,521)
     - hold +11.4, the same path
   * - shift FF
     - +717.1
     - -41.5 (1,993)
     - hold +8.3, the same path

Against the second build (``runs/flat_timing_second.rst``): the hold misses are still the top's own input paths, somewhat less deep than in the top's own run because flat timing refers the budgets to one register of the whole block (``u_coord.move_dpa[99]`` at SS, a register of ``u_port6`` at FF); boundary hold is met in every session (+8.3 ps worst, and the shift miss of 0.9 ps on ``scan_in[17]`` is gone); the func setup miss has moved from ``u_port7`` (-224.3 ps) to ``u_port0`` (-106.0 ps), on the same broadcast of the coordinator's command bits.

The boundary setup path, from ``build/flat/run/func/slow/setup_crossing.rpt``:

.. code-block:: text

   2.9   48.1   75.0  849.8 ^ u_coord.cmd_data[0][45]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  12.0   57.7   32.0  882.1 v _37730_/Y (INVx3_ASAP7_75t_R)
  56.8  275.5   57.2  958.1 v place6848/Y (BUFx2_ASAP7_75t_L)
        693.3  224.2 1182.3 v u_port0/hold10347/A (HB4xp67_ASAP7_75t_R)
   1.2   69.2  324.2 1506.6 v u_port0/hold10347/Y (HB4xp67_ASAP7_75t_R)
   ...three more of the partition's input buffers...
                     -106.0   slack (VIOLATED)

A ``BUFx2`` drives 57 fF of wire from the middle of the west strip down to ``u_port0``, and the pin's slew of 693 ps makes the partition's first hold buffer take 324 ps. The top's own run does not see this: the partition's Liberty gives its input pins no slew limit (``max_transition``), so the top's repair leaves the wire as it is, and the view's setup constraint at the pin is a scalar that does not grow with the slew. A slew limit on the partition's input pins in its views, or a buffer on each broadcast wire at every partition, is the fix; neither was made.
