Partition sign-off, closure pass
================================

``signoff run signoff/rbe_port.toml --record`` ran on the rebuilt partition of ``runs/port_route_closure.rst`` (configuration of commit 27d4182, with the pending list of the first pass, 1,474 s for the longest check). Four checks failed only because ``signoff/pending`` still named misses that are gone, and their rows were removed: slack, routing, the RTL comparison and IR.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 191 s
           fail pending/*: nothing fails under the pending row rbe_port:slack: remove the row
   FAIL  routing      6 of 7 items passed, 996 s
           fail pending/*: nothing fails under the pending row rbe_port:routing: remove the row
   FAIL  rtl          7 of 8 items passed, 1206 s
           fail pending/*: nothing fails under the pending row rbe_port:rtl: remove the row
   FAIL  ir           2 of 3 items passed, 1474 s
           fail pending/*: nothing fails under the pending row rbe_port:ir: remove the row
   OPEN  clocks       15 of 16 items passed, 759 s
           fail port_skew/func/SS/core_clk: 0.057127 ns (at most 0.04545), u_bi.u_orphan_queue.body[0][10]$_DFF_P_/CLK at 0.2761, mean 0.3333; 1 of 707 port registers over
   OPEN  electrical   7 of 13 items passed, 186 s
           fail slew/func/SS: 731 pins over; worst u_ctrl.reg_rdata[16]$_SDFF_PN0_/SE 0.4562 ns (at most 0.32)
   SIGNOFF FAIL rbe_port (not signed off): 22 passed; failed: rtl, routing, ir, slack; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - closure pass
     - limit
   * - setup at SS
     - +22.6 ps
     - +23.3 ps
     - 0
   * - hold at FF
     - -5.7 ps
     - +7.0 ps
     - 0
   * - port skew at SS
     - 49.5 ps
     - 57.6 ps (1 of 707 registers)
     - 45.45 ps
   * - static IR drop, worst rail
     - 0.586% (VSS)
     - 0.316% (2.21 mV)
     - 0.4%
   * - routing markers
     - 1
     - 0
     - 0
   * - RTL comparison
     - 1,063 registers and 8 outputs differ
     - passes
     - equal
   * - slew over 320 ps
     - 0 pins
     - 731 pins (scan enable)
     - 0
   * - power under the virus
     - 16.3 mW
     - 17.6 mW
     - none

Equivalence, crossings, LVS, DRC, the bench (15 of 15), gate-level runs, coverage and mutants pass. IR now passes with the M5 straps at 2.7 um, the tree buffers padded apart and the top's M7 straps every 5.4 um, which doubled the feed points to 560 a rail.

Two misses remain. The scan-enable tree's region buffers left the placer's repair nets of up to 113 pins, whose routed slew reached 456 ps; the tree now ends in leaf buffers of 24 pins for the next build. One port register, ``u_bi.u_orphan_queue.body[0][10]``, is clocked 57.2 ps ahead of the mean after routing, where the tree step measured the port registers within -36.0 and +23.7 ps; the trim after the tree works on placement estimates, and routing moved this one.
