First synthesis of the partition and the choice of SLICES
=========================================================

``make synth-port`` on the RTL as the units landed gave 33,412 cells for ``rbe_port`` at ``SLICES`` = 64 and a worst setup slack of -19.6 ps at synthesis (slow corner, ideal clocks, no wires). The worst path ran from the ``coord_gen`` pin through eight gates into the reverse map, because the partition compared the pin with its generation flop. The pin now goes into one flop and the flip is taken from that flop (commit 90acdc1).

Yosys's default ABC script had left a 35-deep chain in the BI tracker (-366 ps). The flow's own delay script (``flow/scripts/abc_delay.script``) removed it for 3% more cells.

Copies of the RTL with only ``SLICES`` changed, synthesized the same way, counted about 120 cells a slice (buffers and ties aside).

======== ========
SLICES   cells
======== ========
32       26,027
64       30,042
96       33,759
======== ========

Reaching 26,000 would need about 25 slices, below the accepted 32 to 96, so ``SLICES`` is 32 (commit c443512). At that value the partition has 30,406 cells, 28,224 without buffers and ties (1.09 times the estimate), with 7,016 scan flops, 154 clock gates and 14.8% SLVT. The top's own logic has 22,212 cells, 21,151 without buffers and ties (1.51 times the estimate of 14,000, within the 28,050 allowed), mostly the flops of the two-entry port registers, and 7.1% SLVT.
