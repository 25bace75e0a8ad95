First placements of both levels
===============================

The partition was placed in a 151.2 um by 105.84 um die, a column of eight placed beside 21.6 um and 12.96 um port-register strips in a 185.76 um by 943.92 um top, with the flow's own floorplan, grid and placement scripts (``make place-port``, ``make abstract-port``, ``make place-top``) at 8 threads. Timing is setup at SS in ``func``, with ideal clocks, 5% derates, 10% on the SRAMs and 27 ps uncertainty.

The first runs at ``SLICES`` 32 missed on resets, not on the data paths.

.. code-block:: text

   rbe_port  worst slack at placement: -30.7 ps, target -45 ps   (32 endpoints, core_rst_n -> u_ctrl.fence[*])
   rbe_top   worst slack at placement: -61.6 ps, target -45 ps   (u_reset.core_pipe[2] -> g_port_regs[7].*skid_valid)

The partition's ``core_rst_n`` pin carries a 455 ps input budget and went straight into the reset terms of the fence bits. At the top, the last stage of the core reset pipeline sits with the synchronizers at the south end and reached port 7's port registers some 900 um away in one cycle. Each partition now registers its two core-domain resets at the pins, and the last core stage of the top's reset tree has one flop for each port and one for the top's own logic, kept apart through synthesis so they can be placed beside what they reset (commit 31296f1). Every partition still leaves reset on the same edge.

================ =============== ===============
level            before          after (501e509)
================ =============== ===============
rbe_port WNS     -30.7 ps        +58.2 ps
rbe_port TNS     -751 ps         0
rbe_top WNS      -61.6 ps        +127.5 ps
================ =============== ===============

The four ready inputs of the top, which have some 205 ps inside the block, place at +200.6 ps (``host_rsp_ready``) and more, against the partition's SS timing model. Inside the partition the tightest register-to-register paths start at the ready pins and at the tag state (+58.2 ps).

The placed partition holds 46.2% (cells, taps and macros over the core). The floorplan check predicts 49.3 to 54.2% after the clock tree, timing repair and five hold buffers on each of the 246 SRAM inputs, around the specification's 52%. These figures rest on ideal clocks, placement-estimated wires and a typical-only SRAM view, so they are estimates. No clock tree, hold repair, global route, scan stitching or IR run has been made.
