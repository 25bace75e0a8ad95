Flat timing across the hierarchy, first run
===========================================

``make flat-timing`` timed the whole chip flat in OpenSTA on the first full sign-off runs' outputs: the top's and the partition's ``layout/final.v``, and their ``parasitics/SS.spef`` and ``FF.spef``, the partition's read once for each of the eight copies (``read_spef -path u_portN``). The netlist holds 350,015 cells, 38,345 in each partition copy. Every net with a driver and a load was annotated. Each mode and corner ran in its own session, two at a time with two threads each, in 464 to 595 s.

=============== =============== ============ =============== ============
mode, corner    setup WNS (ps)  violating    hold WNS (ps)   violating
=============== =============== ============ =============== ============
func, SS        -857.4          892          -319.4          3,694
func, FF        -485.6          18           -294.6          6,144
shift, SS       -3,728.5        29,179       -319.4          3,715
shift, FF       +48.7           0            -294.6          6,205
=============== =============== ============ =============== ============

All four sessions fail. The worst setup paths in func run from registers deep in ``u_port7`` along the scan chains to the top's ``scan_out`` pins, which keep a 100 ps budget outside shift. The long chain links through the partitions and the top's column were never timed for setup in the flow's own mode. The worst hold paths across the boundary run from a partition's output queue into the top's port registers (-164.2 ps at SS from ``u_port5/u_req.u_queue.out_data``, -196.0 ps at FF from ``u_port3/u_ctrl.coord_ack`` to the coordinator). The partition's registers run about 44 ps ahead of the top's facing registers (``runs/top_route_first.rst``), and the top's own registers spread over 330 ps. The shift setup misses come from ``scan_en``, whose buffer tree at the top breaks the slew limit (842 ps at ``place6209/A``).

The hold misses inside the top agree with the top's sign-off (-319.4 ps at SS, -294.6 ps at FF). Flat timing shows, in addition, the boundary paths that the top's sign-off times against the partition's Liberty view.

Not checked here: slew, capacitance and fanout, pulse width, and the typical corner.

Both bad inputs failed as they must on these inputs (``make flat-timing-negative``): without the parasitics of ``u_port5``, 38,198 loaded nets had none and the script failed on annotation, and with a 400 ps setup uncertainty the func session at SS failed on setup (-1,230.4 ps).
