Kingaroy-RBE clock insertion change (proposed, not built)
=======================================================

This document proposes a shorter ``core_clk`` insertion for both levels, to widen the host input window of the top (design review E28 and E33), as revised after its review (design review, section Review of the clock insertion change). The insertion change is not built. Its section The budget as a number has been taken up for sign-off. The figures of the present design come from scratch sessions on the tenth routed ECO round's layout with sign-off's extraction, one corner a session (``runs/top_mend_round.rst``); the targets are estimates, to be measured when the change is built.

Cause
-----

The host input budgets count from the clock at a reference register: the SDC takes sign-off's ``at_mean_arrival``, which names the register nearest the mean arrival as the ``-reference_pin`` of each input delay. OpenSTA derates that register's clock path early for a hold check and late for a setup check, and removes no common-path pessimism between it and the capturing register. On the worst hold path at FF (``host_rsp_ready[5]`` to ``g_port_regs[5].u_host_rsp.out_data[33]``) the report gives 0.0 ps of clock reconvergence pessimism, although the two clock paths share the root and the first split's upward branch (about 128 ps at FF). A register-to-register path from the same register gets 53.9 ps at FF, the difference between the late and the early arrival at their common leaf buffer, which holds the early and late slews as well as the derates. The 5% derates therefore act on the whole insertion of both registers, not only on what lies below the tap (the Kingaroy-RBE specification, section Top clock trees, assumes the latter):

.. code-block:: text

   hold at FF:   slack = d_min + 0.95 r - 1.05 c - hold - 8
   setup at SS:  slack = 909 - 590 - 27 - d_max + 0.95 c - 1.05 r - setup

   r, c   clock arrival of the reference and of the capturing register (both near the mean L)
   d      data path from the port

With r and c near L, each check loses 0.1 L: about 70 ps at SS (L = 697 ps, the port registers' mean on the flow's extraction) and 44 ps at FF (L of about 440 ps). A hold pad does not recover it: per endpoint on the tenth round's layout, of the 83 endpoints short of hold at some corner or of setup at SS, 17 have no window even for a pad that costs at SS only its delay at FF, 28 none for one that costs 2.5 times it, and one SLVT hold buffer at the data pin covers the miss within the setup room at SS at 1 of them. Moving the capturing register's clock trades hold at FF for setup at SS at the clock's own ratio (about 1.6) and fails the same endpoints. Each picosecond taken off L at a corner gives 0.1 ps to the check made at that corner.

The present insertion
---------------------

Nominal arrivals (the mean of the early and late arrival), in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - point
     - SS
     - FF
     - stages
   * - root buffer output
     - 38
     - 24
     - 1
   * - west taps (root to the row's tap)
     - 349 to 387
     - 228 to 254
     - 9
   * - partitions' ``core_clk`` pins
     - 426 to 458
     - 278 to 295
     - tap, pin buffer, alignment buffers
   * - partition's port registers below its pin (its views)
     - 265
     - 162
     - tool-built tree
   * - top's port registers (mean)
     - 697
     - about 440
     - tap, delay line, small tree

The trunk takes about 42 ps at SS for each 58.32 um stage of BUFx12 on M4 to M7, about 0.7 ps an um, and the delay lines of the top's rows exist only to match the partition's 265 ps below its pin.

Proposal
--------

1. Trunk: from the root to the taps on M7 (12.5 ohm an um against M5's 19.3, the platform's layer resistances), one stage a row pitch (116.64 um) in place of a quarter branch, each a BUFx16f SLVT in place of a BUFx12, with the same binary shape and branch points. The M7 straps of the grid run every 5.4 um and leave the tracks between them in the west strip. Estimated in the review with a scratch model of each stage (the driver fitted to the kit's Liberty tables, the wire a ladder of the platform's layer RC, each stage's input slew from the one before; not kept in the repository), which gives 308 to 356 ps at SS for the present trunk against the measured 311 to 349 ps: root to tap 198 ps at SS and 149 ps at FF, and 55 ps of clock slew at TT at each stage's end. A BUFx24 is slower on this load (222 ps at SS in SLVT), and wire delay does not shrink at FF, so the trunk's FF delay is 0.70 to 0.75 of its SS delay.
2. Partition pins: one buffer at each pin, and an alignment step measured on the extracted layout as now, by buffers at the pins or by flavours, whose delay counts in the insertion. Target: the pins within 15 ps of each other at SS, tap to pin 35 ps at SS.
3. Partition tree: designed from the partition's floorplan like the top's in place of the tool's: from the pin on the west edge a fishbone on M5 and M6 across the partition's width with repeaters on the spine, clock gates in the leaf tree balanced with the registers that they drive, and the SRAMs' clock pins fed as now from the nearest leaf driver's net. Target: 210 ps at SS and 130 ps at FF from the pin to the port registers, not yet checked against a register count and gate levels.
4. The top's delay lines shorten with the partition's tree: a line stays as long as the partition's insertion less the small tree's 60 ps.

With these targets L is about 481 ps at SS and 329 ps at FF, a gain of about 22 ps of setup at SS and 11 ps of hold at FF on every host input path, against misses of 1.4 ps and 8.5 ps in sign-off of the eleventh round's layout and 12.6 ps of setup in flat timing. A row whose registers stand 9 ps after the reference at FF uses up that hold gain, so the alignment of item 2 binds. Port skew (45.45 ps), clock slew (60 ps at TT) and the hold and setup of the paths between the top and the partitions are measured again on the new views.

The budget as a number
----------------------

The specification counts the port budgets from the mean clock arrival at the port registers, with minimum delays of 0 ps, and the requirements leave about 320 ps inside the block on the host side. Neither charges a derate to the launch outside the block. The reference register charges it 5% of L, the block's own tree standing in for a clock path that the outside register never passes through: about 35 ps at SS and 22 ps at FF on every host input path. Sign-off's ``mean_clock_arrival`` gives the mean as a number, against which the budgets carry no such charge.

Measured in scratch sessions on the eleventh round's layout with sign-off's extraction, one corner a session, with the top's SDC changed only in that its port budgets add the mean as a number (outputs subtract it): func has no miss at any corner, setup +2.6 ps at SS and hold +2.2 ps at FF (a register-to-register path) and +14.8 ps at SS. The same sessions with the committed SDC give sign-off's figures exactly. Sign-off's own sdc, slack, clocks, constrained and exceptions checks, run with that SDC on the same layout, all pass.

This form is now the top's sign-off, flat timing and hand-off form (``constraints/rbe_top_signoff.sdc``; Kingaroy-RBE specification, section Timing budgets). The flow's constraints keep the reference register, because its sessions hold two corners and one number cannot serve both, so the committed layout was built against the stricter form and was not built again. The insertion change above stays a proposal, which would add margin at both levels.

Alternatives not taken
----------------------

- Clocking the host-side registers early: they drive the partitions, and their outputs' hold at FF (15 to 53 ps) and their inputs' setup at SS limit any shift to a few ps, at the clock's ratio of 1.6 between SS and FF.
- Hold pads and register flavours: tried in the fourth to ninth routed rounds (design review E28 and E31); they leave the endpoints above.

Cost
----

Both levels are built again from placement: the partition's tree and views change, and with them the top's floorplan of lines and its whole routed ECO chain. On this machine one pass is about one hour for the partition and four to five for the top to GDS, then both sign-off runs. The present alignment took the fourth to tenth routed rounds, so at least one more extraction and alignment round is to be counted, and the partition's tree script is new work.
