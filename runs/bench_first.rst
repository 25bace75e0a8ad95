First testbench runs
====================

The eleven runs of the top-level testbench were first run on the RTL of commit 90acdc1, all units filled in. Nine passed. Two failed, one on an RTL fault and one on a gap in the interface document.

.. code-block:: text

   +test=tag_exhaustion  BENCH FAIL  ERROR cycle 1366: ... only 128 of 384 tags allocated
   +test=ring_reset      BENCH FAIL  ERROR cycle 10324: ring frame to node 8 address 002 never came back

The partition's ``host_req_ready`` flop was set only when both tag pools had a free tag, because it is decided a cycle before the header is seen. With all 128 RwD tags outstanding no Req could pass, while the interface asks only for room in the pool that the opcode needs. The input register now holds its header until its own pool, the output queue and the local queue have room, and a skid entry behind it takes the header that arrives meanwhile, so the ready stays a flop and the table read still never stalls (commit f328877).

The frame of ``ring_reset`` was sent on the first ``ring_clk`` edge after ``ring_rst_n`` rose, while the ring nodes were still held by the synchronizer and the three-stage reset pipeline. The ring has no ready, so such a frame is lost. The interface now states that each domain leaves reset on the sixth edge of its clock after its reset port rises, and the run sends its first frame for that edge.

The same commit stops owner-forwarded requests for snoops that arrived after the fence from counting against the slice. A random ``batch`` run with 120 snoops per 1,000 cycles and write-backs had held off the flip for 15,000 cycles.

======================== ============ ============
run                      90acdc1      f328877
======================== ============ ============
latency                  pass (6)     pass (6)
tag_exhaustion           fail         pass
ring_reset               fail         pass
the other eight          pass         pass
======================== ============ ============

Not checked by these runs: the exact cycle of a fence or flip (rebinding outcomes are checked as sets of allowed outcomes), and gate-level behaviour.
