Kingaroy-RBE specification
==========================

Kingaroy-RBE is the logical-device rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into ``SLICES`` capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another while traffic runs. Only CXL.mem headers pass through it. Data takes a separate path that follows the header order on each device port. The ports, formats, registers and outcomes are defined in the Kingaroy-RBE interface document.

Partition microarchitecture
---------------------------

Each ``rbe_port`` partition serves one device port. It contains these units, all on ``core_clk`` but the ring node.

=================== ======================================================================================
unit                function
=================== ======================================================================================
rbe_req_pipe        request pipeline, both decoder tables, fence check, local completions, dev_req output
rbe_bi_tracker      BI entries in flops, request compare, payload in ``fakeregfile_32x46``, flush mask
rbe_tag_tracker     tag state in flops, three ``fakeregfile_128x64``, free-tag selection, response lookup
rbe_rsp_pipe        response pipeline, header restore, local completion queue, host_rsp output
rbe_slice_counters  outstanding count per slice and drain status
rbe_port_ctrl       generation, fence bits, reverse map, coordinator commands, clear sequencer, registers
rbe_ring_node       register-ring node on ``ring_clk`` and its crossing to ``core_clk``
=================== ======================================================================================

Request pipeline
~~~~~~~~~~~~~~~~

Edges are counted from the acceptance of a header at the top's host port register.

==== ===================================================================================================
edge stage
==== ===================================================================================================
0    top host port register
1    partition input register; BI compare starts
2    both decoder tables sample the index ``{host, window}``; 32 registered BI match bits
3    both tables' read data registered from the SRAM outputs; matched entry's hit, slice and DPA offset registered
4    entry chosen by the request's generation, BI override, fence check, DPA formed; tag taken and tracker written; the request is counted from this edge
5    partition output register (head of the output queue); one-hot counter increment registered
6    top device port register, header valid at ``dev_req_``
==== ===================================================================================================

The uncontended latency is six cycles, within the limit of eight. The pipeline between edges 1 and 5 never stalls. A header is accepted into the partition input register only if the output queue, the local completion queue and the tag pool that its opcode needs all have room for every request already between edges 1 and 5. Back-pressure from ``dev_req_ready`` therefore fills the output queue and then closes ``host_req_ready``, and never holds a request between its table read and its fence check.

Response pipeline
~~~~~~~~~~~~~~~~~

==== ==========================================================================================
edge stage
==== ==========================================================================================
0    top device port register
1    partition input register; tag state checked (allocated, epoch, kind expected) and updated
2    all three tracker memories read at the tag's low seven bits; data at the outputs
3    header restored from the selected memory; one-hot counter decrement registered
4    partition output register (head of the response queue, merged with local completions)
5    top host port register
==== ==========================================================================================

A tag is freed when its last expected response is looked up, at edge 2, and can be allocated again from edge 3.

Slice counters
~~~~~~~~~~~~~~

Each slice has a 9-bit count of forwarded requests that still expect a completion. The array takes registered one-hot increment and decrement vectors and applies both in one cycle. A slice is idle when its count is zero and no increment for it is registered or in the stage between the fence check and the vector. The fence check's edge is the edge from which a request counts, so a request that passes the check is always seen by the drain.

Rebinding
~~~~~~~~~

The coordinator in ``rbe_top`` runs a batch of at most one move per device. A move names the slice, its old host and window, its new host and window, and the new DPA offset. The coordinator sends each affected partition these commands over ``coord_cmd_``.

#. SHADOW commands write the new entry and invalidate the old window in the shadow table, the table of the other generation.
#. A FENCE command sets the slice's fence bit, captures the BI flush mask (entries live for that slice), and stores the new owner as the pending move. The partition acknowledges on ``coord_ack`` once the fence bit is used by the check.
#. Drain. From the acknowledge on, the coordinator waits a fixed four cycles and then samples ``coord_drained`` of every affected partition until all are high.
#. Flush. The coordinator waits until ``coord_flushed`` and ``coord_drained`` are high together in every affected partition. The mask never grows, and later snoops go to the current owner and stay live across the flip.
#. Flip. The generation flop toggles. On the edge at which each partition's ``coord_gen`` flop changes, the fence bits move to the old-fence copy and clear, and the reverse map takes the pending owner.
#. Resync. The same SHADOW commands write the new shadow table. The batch is reported done once every partition reports ``coord_old_clear``, so no request that read the old table remains ahead of its fence check, and the old-fence copy is then cleared.

A request from the recorded owner of a live BI entry, to that entry's host line address, is forwarded with the entry's slice and DPA offset whatever the fence, the generation or the decoder entry. The owner's writeback and BIConflict during a flush therefore reach the device, before and after the flip.

Resets
~~~~~~

Each reset port is asserted asynchronously into a two-flop synchronizer of its own domain and of the other domain, and released synchronously. The top sends each synchronized reset through an equal pipeline to every partition. After a core reset the clear sequencer writes an invalid entry into all 256 words of both tables, the port raises ``dev_flush_req`` until the data path acknowledges, and the port opens only when software sets PORT_CTRL.enable. The epoch advances by one at the end of every core reset, so responses and BIRsps to tags from before the reset are dropped.
