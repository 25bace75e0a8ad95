First full sign-off of the partition
====================================

``signoff run signoff/rbe_port.toml --record`` ran on the routed partition of ``runs/port_route_first.rst`` (configuration of commit fbdd840, 1,306 s). The verdict was SIGNOFF FAIL. Fourteen checks failed only because ``signoff/pending`` still named them as not runnable (``nothing fails under the pending row``), and those rows were removed. The other misses are these.

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.005652 ns, u_rsp.in_hdr[14]$_DFF_P_/QN to u_tags.g_bank[0].u_rf.u_macro/raddr_in[6]; 2 of 14377 endpoints miss
   OPEN  slack        hold/shift/SS: -0.11064 ns, u_ring.held_data[12]$_DFF_P_/QN to u_ring.reg_wdata[12]$_DFF_P_/D; 32 of 21580 endpoints miss
   OPEN  clocks       port_skew/func/SS/core_clk: 0.049464 ns (at most 0.04545), u_rsp.in_hdr[15]$_DFF_P_/CLK at 0.2592, mean 0.3087
   OPEN  ir           drop/VDD: 0.55057 % (at most 0.4), 3.85 mV at clkbuf_leaf_19_core_clk (140.832, 105.03)
   OPEN  ir           drop/VSS: 0.58557 % (at most 0.4), 4.1 mV at delaybuf_9_core_clk (131.706, 35.1)
   OPEN  routing      rules/Lef58EolKeepOut/M4: 1, u_tags.g_bank[1].u_rf.rdata[52] and u_tags.g_bank[1].u_rf.rdata[9]
   OPEN  electrical   port_buffers: scan_in[10] meets logic with no buffer
   OPEN  structure    8 constant outputs and 20 unread inputs not listed under [[allow]]
   OPEN  equiv        12 of 287 outputs and 7014 of 7018 registers differ from the synthesised netlist
   OPEN  rtl          8 of 275 outputs and 1063 of 6829 registers' next states differ from the RTL
   OPEN  gatesim      every run fails from ones: ERROR cycle 1: ring frame out with none on the ring: 1ffffffffffff

Setup met at every corner (+22.6 ps at SS in func). Power under the virus was 16.3 mW. The bench (15 items), coverage, size, placement, macros, grid, antennas (the kit has no rules), DRC (14,527 markers in rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins), parasitics, corners and crossings passed.

Causes and what followed:

- The ring crossing in shift. The tester pulses both clocks in phase during shift, and the shift SDC timed the ring crossing for hold. The ring side is clocked about 200 ps ahead of the core side, and the flow's own mode leaves the crossing untimed for hold, so nothing repaired it. Capture now pulses one clock at a time, and the shift SDC leaves hold between the clocks untimed, with the reason written beside it.
- The scan chains were declared as inserted at synthesis, so equivalence compared the stitched chains against the open SI pins of the synthesized netlist. The [[inserted]] entry now says layout.
- The constant outputs and unread inputs are reserved fields (the BIRsp to the device, the coordinator command's low twelve bits, the device's BISnp and the host's BIRsp). They are now listed under [[allow]].
- The bench's ring monitor judged ``ring_out_valid`` from the first edge, before the ring reset had reached the ring registers, so every run failed from an all-ones start. The monitor now waits for ``ring_rst_n``.
- The hold misses at FF in func (-5.7 ps) are two SRAM address inputs that lost 10 ps to extraction against a 20 ps margin. The port skew, the IR drop and the RTL comparison have not been examined further.

The figures were written to ``runs/signoff.csv`` with ``--record``. The fixes above change the configuration, the SDC and the bench, and the run that judges them had not finished when this record was written.

IR maps
-------

``scripts/ir_map.py`` draws each rail's drop from sign-off's ``ir/NET.voltage.csv``, blue for none and red for the worst (3.85 mV on VDD, 4.10 mV on VSS). The SRAMs are white. The drop gathers in the dense logic between the memories and peaks at the tree's buffers near the east memories, between the rows of feed points.

.. image:: rbe_port_ir_VDD.png

.. image:: rbe_port_ir_VSS.png
