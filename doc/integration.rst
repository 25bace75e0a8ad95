Kingaroy-RBE integration
========================

Kingaroy-RBE (``rbe_top``) sits between the host-side ports and the device-side ports of the switch fabric and carries CXL.mem headers only. Data takes the fabric's own data path, which must follow the header order and marks described here. The block is a rectangle of about 160 um by 930 um with host-side pins on its west edge, device-side pins on its east edge, and ring, reset and test pins on its south edge. Its outline, layers and power grid are given in the Kingaroy-RBE specification, section Floorplan. Ports, formats and registers are defined in the Kingaroy-RBE interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - pin
     - source
   * - ``core_clk``
     - west edge, at mid-height
     - the core clock that also times the fabric's host-side and device-side port logic, to which the port budgets are synchronous
   * - ``ring_clk``
     - south edge
     - the chip's register-ring clock, asynchronous to ``core_clk``

In scan shift, both clocks are driven at 100 MHz from the scan clock. The chip side may use the external delays of the Kingaroy-RBE specification, section Targets. They count from the mean clock arrival at the block's port registers, which the block's timing model includes.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block. Each must be held long enough to pass its synchronizers and the reset pipeline to the partitions. That minimum width is fixed with the reset tree at RTL freeze and will be given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - use
   * - both together
     - power on, and after scan test. The epoch starts at zero. Then follow the sequence after a core reset.
   * - ``core_rst_n`` alone
     - recovers the traffic logic while the devices and hosts keep running. Every core port closes, and software must rebuild the mapping.
   * - ``ring_rst_n`` alone
     - recovers the register ring. Traffic and every core register are unaffected, but a frame on the ring at that time is lost and must be sent again.

A write frame lost to a ring reset may or may not have reached its register. Rewriting a table load, a move or a counter clear is harmless. A batch start is not, so software reads BATCH_CTRL before it starts a batch again.

After a core reset, software brings each device port back in this order:

#. Poll PORT_STATUS until clear done is set. The decoder clear takes 256 cycles.
#. Poll PORT_STATUS until flush done is set. This needs the data path's ``dev_flush_ack``.
#. Read BATCH_CTRL, and if aborted is set, clear it and note that the batch in progress did not take effect.
#. Reload every window of the device with LOAD_A and LOAD_B.
#. Write HOST_BASE.
#. Cancel or reissue every back-invalidate snoop that the device had outstanding before the reset. Their BIRsps are dropped by the block and counted in BIRSP_DROPS.
#. Set PORT_CTRL.enable, and check that PORT_STATUS reports the port open.

Until the last step the port accepts nothing on any channel.

Data path
---------

The data path pairs data beats with headers in header order on each port and direction. Its duties are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - duty
   * - RwD header on ``dev_req_``
     - send that RwD's data to the device, in header order
   * - ``dev_req_drop`` high
     - discard the data of one RwD, which was completed locally and does not go to the device
   * - ``host_rsp_`` DRS header
     - deliver the next device data beat to the host
   * - ``host_rsp_local`` high on a DRS
     - supply one poisoned data beat to the host and take no device data
   * - ``host_rsp_drop`` high
     - discard one device data beat, whose DRS was dropped
   * - ``dev_flush_req`` high
     - discard every beat held for the port, then raise ``dev_flush_ack``

Local completions and device responses share ``host_rsp_`` and their order is free, so the data path must follow the marks beat by beat and not assume any order between them.

Register ring
-------------

The ring carries one 49-bit frame (``ring_frame_t``) at a time on ``ring_in_`` and returns it on ``ring_out_``, both on ``ring_clk``. A frame is addressed by hop count. Software sets ``node`` to the number of the target, and every node passes the frame on with ``node`` one less. The node that receives it with ``node`` zero and status PENDING serves it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - node
     - target
   * - 0
     - the top (batch, move, load and generation registers)
   * - 1 to 8
     - ``u_port0`` to ``u_port7`` (port control, status and counters of device ports 0 to 7)

Software sends a frame with status PENDING and waits until it returns before sending the next. It then reads the status.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - status
     - meaning
   * - DONE
     - the access took place, and a read returns its data in ``data``
   * - ERROR
     - unknown address, a refused load or batch start, or a core register while the core domain is in reset
   * - BUSY
     - the frame met a node that was holding another frame, so more than one frame was on the ring
   * - PENDING
     - no node served the frame, because ``node`` named no node

Rebinding
---------

A batch moves at most one slice on each device. Software runs it as follows:

#. Read BATCH_CTRL and check that busy is clear.
#. For each device with a move, write MOVE_B(d) with the new DPA offset and MOVE_A(d) with valid set, the slice, the old host and window, and the new host and window. Write MOVE_A(d) with valid clear for every other device.
#. Write BATCH_CTRL with bit 0 set. A start is refused with ERROR while a batch is busy.
#. Poll BATCH_CTRL until busy clears. Done means the flip and the resync are complete and GENERATION shows the new value. Aborted means a core reset ended the batch, which must be run again after the sequence above.

From the fence until the flip, requests to a moving slice are completed locally with an error, except those of the old owner to a line that a live snoop has asked for. Host software should therefore stop the old host's use of the window before it starts the batch. The new host's window is valid from the flip on.

Scan
----

The block has 108 scan chains, twelve in the top and twelve in each partition, on ``scan_in`` and ``scan_out``. Every flop except the synchronizers is a mux-D scan flop on its own functional clock. The first chain of each twelve (bits 0 and ``12 + 12p``) holds the ``ring_clk`` flops and the other eleven the ``core_clk`` flops, so each chain shifts on one clock. No chain holds more than 800 flops. The scan flop has only an inverted output, so a chain inverts at every stage, and the chains are stitched by location after placement, so their order changes with every layout. The tester reads the order from the scan chain report of the placed database. The tester drives both clocks at 100 MHz in phase during shift, holds ``test_mode`` high for the whole test and raises ``scan_en`` to shift. Each capture pulses one clock only, because hold between ``ring_clk`` and ``core_clk`` is not closed (the clocks are asynchronous in functional operation). ``test_mode`` releases the internal resets and holds every SRAM disabled, so the SRAM contents are neither tested nor disturbed. After scan test both resets must be asserted together before functional use. In functional operation ``scan_en`` and ``test_mode`` must be tied low.

Hand-off views
--------------

The flow builds these views from the routed databases of both levels (``make gds-port``, ``make abstract-port``, ``make final-top``, ``make gds-top``). All of them below have been built once, except the top's own LEF and Liberty, which no level above the top reads. The views are not signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - ``rbe_top`` with its eight partitions, and ``rbe_port``
   * - LEF
     - the abstract of ``rbe_port``, used by the top (``build/rbe_port/rbe_port.lef``)
   * - Liberty
     - timing models of ``rbe_port`` at SS, TT and FF, each written in an OpenROAD session with that corner alone and with the clock port's driving cell left out
   * - netlist
     - scan-inserted Verilog of both levels without fill, decap and tap cells (``6_final.v``)
   * - SPEF
     - parasitics of both levels from the kit's one set of extraction rules (``6_final.spef``)
   * - SDC
     - constraints of both levels in the func and shift modes

The power-virus stimulus (the testbench run ``+test=power_virus``) and the per-rail IR maps at 1.25 times its power are handed over with them.
