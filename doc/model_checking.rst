Kingaroy-RBE model checking
===========================

The rebinding protocol and the partition pipeline are checked with two Murphi models before the pipeline and coordinator RTL are written. Both run at the smallest size at which requests collide: two hosts, one device port, one slice, a tag pool of two and two BI entries. ``make model`` generates each checker with rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with four threads. The target fails if rumur or the compiler is missing, if a checker reports an error, a deadlock or a violated liveness property, or if it runs longer than five minutes. ``make model-negative`` breaks one rule at a time and fails unless every broken variant is caught. Neither target runs in CI.

Message model
-------------

``model/murphi/rebind_protocol.m`` models the engine at the level of messages. One rule is one step of one agent, and every agent can move at any time.

============== ======================================================================================
agent          contents
============== ======================================================================================
host (two)     cache state of each line (invalid, exclusive, modified), one outstanding request, one snoop in service, BIConflict and its hold of the BIRsp, the writeback of a snooped modified line
request path   the shared host request channel, decode by owner and fence, BI override, local completion with error, tag pool of two, slice count
device         in-order request service, memory, responses in order on one channel, BIConflictAck
BI tracker     two entries with owner and line, flush mask, BIRsp retirement
coordinator    fence with mask capture, drain, flush, flip, and batches in a row that move the slice back and forth
============== ======================================================================================

The slice holds two lines. The device snoops both continuously: the BIRsp that retires an entry immediately gives the device a new snoop for the same line, which takes an entry on the same step, so some entry of the slice is live from the first snoop onward. A message that the receiving state does not expect (a completion without a matching request, a BIConflictAck without a BIConflict, a BIRsp for an entry that is not live) stops the check with an error.

The fence takes effect on the same step as the batch start, and decode, fence check and count are one atomic step. The cycle timing of these steps is left to the pipeline model.

Checks

================================ =================================================================================================
property                         check
================================ =================================================================================================
ownership                        a request reaches the device only from the owner, or from the recorded owner of a live entry for that line
data at the flip                 every line of the device holds the last written value, and the old owner holds no line of the slice
no stale read                    a device read returns the last written value
no stale writeback               a writeback carries the last written value
order                            BIConflictAck is received after the completion of the host's earlier read of that line
tags                             tags in use, slice count and requests at the device agree
liveness                         from every reachable state a state with no batch in progress can be reached
deadlock                         every state has an enabled rule
================================ =================================================================================================

Pipeline model
--------------

``model/murphi/port_pipeline.m`` models one partition and the coordinator cycle by cycle. The single rule ``clock`` is one edge of ``core_clk``. Its parameters are the inputs of that cycle (a request and its host, a snoop into entry 0 or 1 or a BIRsp, device ready, device response), and its body computes every register from the values before the edge.

=================== =====================================================================================================
unit                contents
=================== =====================================================================================================
request pipeline    edges 1 to 5 as in the specification, both tables read at edge 2, entry chosen by the request's generation at edge 4
fence check         current fence bits for a request of the current generation, old-fence copy for the other, BI override first
slice counter       count from the fence-check edge, registered increment at edge 5 and decrement at response edge 3
tags                pool of two, taken at edge 4, freed at response edge 2
output and device   output queue of two (its head is the edge-5 register), device FIFO, responses in order
BI entries          two entries, owner from the reverse map at allocation, match bits registered at edge 2, flush mask
coordinator         SHADOW, FENCE, acknowledge, four-cycle wait, drain sample, flush sample, flip, resync, old-clear
=================== =====================================================================================================

A header is accepted at edge 1 only if the tag pool and the output queue have room for every request between edges 1 and 5, and nothing between edges 1 and 5 stalls. Commands reach the partition through one register, and the coordinator sees ``coord_ack``, ``coord_drained``, ``coord_flushed`` and ``coord_old_clear`` through the partition's flops. The coordinator starts the next batch on the cycle after the last one ends, so batches follow each other without a gap.

The checks are those of the message model that apply to a single partition, and these in addition:

* a slice that the coordinator samples as drained has no request that passed its fence check without the BI override still outstanding,
* a request is never judged under a later generation than the table it read (two flips between edge 2 and edge 4),
* the entry used at edge 4 never comes from a table that a shadow write took on the read edge,
* the active table names exactly the owner in the reverse map,
* the slice count equals the forwarded requests that have not had their decrement applied.

Results
-------

Both models with four threads, on the machine of the build, with rumur 2025.02.02.

=================== ========== ============ ========== ======
model               states     rules fired  result     time
=================== ========== ============ ========== ======
rebind_protocol     2,558,608  10,005,688   no error   45 s
port_pipeline       59,533     347,085      no error   8 s
=================== ========== ============ ========== ======

Every invariant was also shown to fail on a deliberately broken rule. The variants are selected by the constant ``VARIANT`` and run only by ``make model-negative``.

=================== ============================================================== ============================================================
variant             broken rule                                                    result
=================== ============================================================== ============================================================
rebind_protocol 1   flush waits until no entry of the slice is live                liveness "every batch completes" violated
rebind_protocol 2   no BI override                                                 the writeback is completed locally, and the device copy is stale at the flip
rebind_protocol 3   batch starts while the old owner holds a line with no snoop    the old owner still holds a line at the flip
port_pipeline 1     old-generation requests checked against the current fence      request forwarded from a host that does not own the slice
port_pipeline 2     drain sampled without the fence acknowledge and wait           slice reported drained with a request past its fence check
=================== ============================================================== ============================================================

Counterexamples
---------------

The specification as written failed the data and ownership checks of the message model in two cases. The fixes below are modelled, and each case is a testbench case to add.

**Line held without a snoop.** The old owner reads line L and holds it exclusive or modified. No snoop for L is live, so the flush mask is empty. The batch starts, the fence is set, the drain and the flush complete at once, and the slice flips. The new owner reads L from the device and gets the value from before the old owner's write, and the old owner's copy can no longer be written back because its requests now decode to an invalid window. The engine cannot see host caches, so the fix is a rule for software: before it starts a batch, the old host must stop issuing requests to the slice, other than the writebacks and BIConflicts that snoops call for, and every line of the slice that it still holds or is reading must have a device snoop outstanding at the host. That snoop is then in the flush mask, so its writeback completes before the flip. In practice the old host flushes the slice from its caches, or the device back-invalidates the range, before software sets BATCH_CTRL start. Testbench case: the old host holds a modified line of the moving slice with no snoop and software starts the batch, which must be shown as a software error in the bench's host model rather than as silent data loss.

**BIRsp overtakes the host's own request.** The old owner has a write to L in the host request channel when the device snoops L after the fence. The host holds nothing for L, so it answers BIRspI at once. The BIRsp channel is independent of the request channel, and the engine processes the write while the entry is still live. The write passes through the BI override after the flip, and the entry has already retired by the time the device serves it. The fix is a host rule next to the BIConflict rule: a host answers a BISnp for a line only when none of its requests to that line is outstanding, other than a read whose race it resolves with BIConflict. Testbench case: a host write to L is held in the request channel while the snoop for L is answered, across the flip.

Decisions
---------

The models forced these choices, which the RTL must follow.

* The flush waits for the entries in the mask and for the drain together. Entries taken after the fence keep their recorded owner across the flip and are answered by the old host, which holds nothing by then.
* A BIConflict and its request keep the host's BIRsp for that line held until the ack arrives. The ack is ordered behind the read's completion on the device response channel, while a local completion may come in either order, because a locally completed read leaves the host with nothing to resolve.
* The partition writes a SHADOW command into the table selected by its own ``coord_gen`` flop, never by a table index in the command. Resync commands pass the command register, so they reach the partition one edge after its generation flop has changed.
* The coordinator acts on the partition's status flops, so ``coord_ack`` is seen two edges after the fence bit is set. Without the acknowledge and the wait, a request that reads the old fence bit on the edge at which the fence lands is missed by the drain sample. With the acknowledge, the model passes with a wait of one cycle as well as four, and also when a request counts only from its increment vector at edge 5. The four-cycle wait and the count from edge 4 are kept as margin for the top's pipeline registers.
* ``coord_old_clear`` covers the stage-2 and stage-3 registers. The coordinator samples it no earlier than the end of resync, two edges after the partition's flip, so it never reads a value from before the flip. A request cannot meet two flips between its table read and its fence check, because the next batch starts only after old-clear.
* A BI match registered at edge 2 stays valid to edge 4. This is safe only with the host rule above: the entry's owner cannot retire the entry while one of its own requests is in flight.

What is left out
----------------

Both models finish well inside five minutes at this size, so neither was cut. They leave out these parts of the design:

* a second slice, a second window and the DPA offset, so a wrong slice or offset from a matched entry is not detected,
* opcode classes, the two tag pools, snoop types and the DRS and NDR pair of one read (every request expects one completion),
* the reset epoch, core and ring resets, the clear sequencer and PORT_CTRL.enable,
* the top's port registers and skid buffers, back-pressure on ``host_rsp_`` and the local completion queue (local completions are taken at once in the pipeline model),
* BI entries exhausted by more than two lines, and snoops to a slice with no owner,
* the data path and the ``host_rsp_local``, ``host_rsp_drop`` and ``dev_req_drop`` beats,
* data values wider than one bit, so a stale value equal to the current one is not detected.

In the pipeline model every host may send an access on any cycle, including hosts that do not own the slice, but the continuous snoop stream is forced only in the message model. Liveness there is checked as reachability of an idle coordinator from every state, which does not assume fair scheduling of the hosts.
