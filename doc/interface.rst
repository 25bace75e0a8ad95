Kingaroy-RBE interface
======================

This document defines what is seen at the ports and registers of ``rbe_top`` and of the ``rbe_port`` partition. Every channel is a valid/ready channel: a transfer takes place on a rising edge of ``core_clk`` at which both ``_valid`` and ``_ready`` are high. A valid channel holds its header stable until the transfer. Every format table lists its fields most significant first.

Top-level ports
---------------

All traffic ports are packed vectors indexed by device port p (0 to 7). Bus ``x_data`` of port p is ``x_data[p*W +: W]``.

================== ====== ========= ====== =========================================================
port               edge   direction width  meaning
================== ====== ========= ====== =========================================================
host_req_valid     west   in        8      M2S Req or RwD header valid
host_req_ready     west   out       8
host_req_data      west   in        8x88   ``req_hdr_t``, host side
host_rsp_valid     west   out       8      S2M NDR or DRS header valid
host_rsp_ready     west   in        8
host_rsp_data      west   out       8x32   ``rsp_hdr_t``, host side
host_rsp_local     west   out       8      the beat is a local completion
host_rsp_drop      west   out       8      the beat only marks a dropped device DRS
host_bisnp_valid   west   out       8      S2M BISnp toward the owning host
host_bisnp_ready   west   in        8
host_bisnp_data    west   out       8x64   ``bisnp_hdr_t``, host side
host_birsp_valid   west   in        8      M2S BIRsp from a host
host_birsp_ready   west   out       8
host_birsp_data    west   in        8x24   ``birsp_hdr_t``, host side
dev_req_valid      east   out       8      M2S Req or RwD toward the device
dev_req_ready      east   in        8
dev_req_data       east   out       8x88   ``req_hdr_t``, device side
dev_req_drop       east   out       8      the beat only tells the data path to drop one RwD's data
dev_rsp_valid      east   in        8      S2M NDR or DRS from the device
dev_rsp_ready      east   out       8
dev_rsp_data       east   in        8x32   ``rsp_hdr_t``, device side
dev_bisnp_valid    east   in        8      S2M BISnp from the device
dev_bisnp_ready    east   out       8
dev_bisnp_data     east   in        8x64   ``bisnp_hdr_t``, device side
dev_birsp_valid    east   out       8      M2S BIRsp toward the device
dev_birsp_ready    east   in        8
dev_birsp_data     east   out       8x24   ``birsp_hdr_t``, device side
dev_flush_req      east   out       8      data-path flush request, level
dev_flush_ack      east   in        8      data-path flush acknowledge, level
ring_in_valid      south  in        1      register-ring frame valid, on ``ring_clk``
ring_in_data       south  in        49     ``ring_frame_t``
ring_out_valid     south  out       1
ring_out_data      south  out       49
core_clk           west   in        1      1.1 GHz
ring_clk           south  in        1      100 MHz, asynchronous to ``core_clk``
core_rst_n         south  in        1      asynchronous assertion, active low
ring_rst_n         south  in        1      asynchronous assertion, active low
scan_en            south  in        1      scan shift enable
test_mode          south  in        1      holds the synchronized resets released and the SRAM enables low
scan_in            south  in        108    scan chain inputs, 12 of the top's and 12 of each partition
scan_out           south  out       108
================== ====== ========= ====== =========================================================

Partition ports
---------------

``rbe_port`` has the top's channel ports one port wide (``host_req_valid`` and so on), and these.

=================== ========= ====== ===================================================================
port                direction width  meaning
=================== ========= ====== ===================================================================
core_rst_n          in        1      core reset, synchronous to ``core_clk``, from the top's reset pipeline
ring_rst_n          in        1      ring reset, synchronous to ``ring_clk``
core_rst_ring_n     in        1      core reset synchronized into the ring domain
ring_rst_core_n     in        1      ring reset synchronized into the core domain
coord_gen           in        1      generation, from the top's single flip flop through buffers only
coord_cmd_valid     in        1      one coordinator command (``coord_cmd_t``)
coord_cmd_data      in        48
coord_ack           out       1      pulse: a command has taken effect in the request check
coord_drained       out       1      every fenced slice is idle
coord_flushed       out       1      the captured flush mask is empty
coord_old_clear     out       1      no request that read the previous generation's table is ahead of its fence check
coord_open          out       1      the port is open
scan_in, scan_out   in, out   12     the partition's scan chains; bits ``12 + 12p`` to ``23 + 12p`` of the top's
=================== ========= ====== ===================================================================

Every partition output comes from a flip flop. The partition registers ``core_rst_n`` at its pin, and its four input readies (``host_req_ready``, ``host_birsp_ready``, ``dev_rsp_ready`` and ``dev_bisnp_ready``) are low from the rising edge of ``core_clk`` after the one that samples ``core_rst_n`` low until the port opens.

Header formats
--------------

M2S Req and RwD (``req_hdr_t``, 88 bits)

============= ===== =====================================================================
field         bits  meaning
============= ===== =====================================================================
rwd           1     1 for an RwD header (data follows on the data path), 0 for Req
opcode        4     see the opcode table
snp_type      3     0 NoOp, 1 SnpData, 2 SnpCur, 3 SnpInv
meta_field    2     passed through
meta_value    2     passed through
tag           16    host tag on the host side, device tag on the device side
address       46    line address, bits 51 to 6 of the byte address
host          4     requesting host on the host side; passed through on the device side
traffic_class 2     passed through
poison        1     passed through
conflict      1     host side: ignored; forwarded: the request matched a live BI entry
reserved      6     zero when forwarded
============= ===== =====================================================================

S2M NDR and DRS (``rsp_hdr_t``, 32 bits)

============ ===== =====================================================================
field        bits  meaning
============ ===== =====================================================================
drs          1     1 for DRS (data follows on the data path), 0 for NDR
opcode       3     NDR: 0 Cmp, 1 Cmp-S, 2 Cmp-E, 4 BIConflictAck; DRS: 0 MemData
meta_field   2     passed through
meta_value   2     passed through
tag          16    device tag on the device side, host tag restored on the host side
poison       1     passed through
dev_load     2     passed through
host         4     ignored on the device side; the requesting host on the host side
error        1     ignored on the device side; set on a local completion
============ ===== =====================================================================

S2M BISnp (``bisnp_hdr_t``, 64 bits) and M2S BIRsp (``birsp_hdr_t``, 24 bits)

========== ===== ======================================================================
field      bits  meaning
========== ===== ======================================================================
opcode     4     BISnp: passed through to the host; BIRsp: passed through to the device
bi_tag     12    device side: the device's own tag; host side: {host, epoch[2:0], entry}
address    46    BISnp only: DPA line address on the device side, host line address on the host side
low_addr   2     BIRsp only: passed through
reserved   2/6   zero
========== ===== ======================================================================

Address translation
-------------------

A host line address is decoded by its host field and by address bits 25 to 22 (the window). The 8-bit table index is ``{host, window}``. Bits 21 to 0 select the line inside the slice, and bits 45 to 26 are not decoded. The decoder entry (``dec_entry_t``) holds valid, generation, slice and a 17-bit DPA offset, and the device line address is ``{dpa_offset, slice, address[21:0]}``. A device snoop therefore names its slice in DPA bits 28 to 22. The reverse map gives the owner (host and window) of each slice, and the host line address of a snoop is ``{HOST_BASE, window, address[21:0]}``.

Opcodes and expected completions
--------------------------------

======= ====== =============== ============================ ==================
channel opcode name            completions expected         tag pool
======= ====== =============== ============================ ==================
Req     0      MemInv          NDR                          Req (0 to 255)
Req     1      MemRd           DRS, and NDR if snp_type≠0   Req
Req     2      MemRdData       DRS                          Req
Req     3      MemRdFwd        none                         none
Req     4      MemWrFwd        none                         none
Req     8      MemSpecRd       none                         none
Req     9      MemInvNT        NDR                          Req
Req     10     MemClnEvct      NDR                          Req
Req     other  reserved        NDR                          Req
RwD     1      MemWr           NDR                          RwD (256 to 383)
RwD     2      MemWrPtl        NDR                          RwD
RwD     4      BIConflict      NDR (BIConflictAck)          RwD
RwD     other  reserved        NDR                          RwD
======= ====== =============== ============================ ==================

The device tag of a tracked request is ``{epoch[6:0], index[8:0]}``, where index 0 to 255 is a Req tag and 256 to 383 an RwD tag. A request without completions is forwarded with its host tag unchanged, takes no tag and is not counted.

Request outcomes
----------------

Every header accepted on ``host_req_`` has exactly one of these outcomes, checked in this order.

======================================= ==========================================================================
case                                    outcome
======================================= ==========================================================================
same host and line as a live BI entry   forwarded with the entry's slice and DPA offset and with ``conflict`` set, whatever the fence, the generation or the decoder entry; tagged and counted when it expects completions; counted in BI_MATCHES
window invalid                          completed locally with an error; counted in LOCAL_CPLS
RwD BIConflict                          forwarded, never fenced
slice fenced                            completed locally with an error; counted in LOCAL_CPLS
otherwise                               forwarded; tagged and counted against its slice when it expects completions
======================================= ==========================================================================

The BI compare uses the host and all 46 bits of the host line address, so a request whose bits 45 to 26 differ from HOST_BASE does not match. Forwarded requests and drop beats leave on ``dev_req_`` in the order in which their headers were accepted.

A local completion sends exactly the responses that the opcode expects, with ``error`` set and ``host_rsp_local`` high: a DRS for a read, and an NDR with opcode Cmp for the rest. In these beats ``meta_field``, ``meta_value`` and ``dev_load`` are zero, and ``poison`` is set on a DRS only. A local RwD also sends one beat with ``dev_req_drop`` high on ``dev_req_``. The drop beat carries the host's header unchanged, conflict and reserved included. A BIConflict to an invalid window therefore ends with an NDR Cmp with ``error`` set, which the host takes as the end of that conflict, and, being an RwD, also sends a drop beat. A local request that expects no completion is discarded and only counted. Local completions and device responses share ``host_rsp_``, and their order is free.

A fenced slice is the fence of the generation that the request read. A request that read the table of the previous generation is checked against the fence bits as they were before the flip.

Response outcomes
-----------------

============================================= ===================================================================
case                                          outcome
============================================= ===================================================================
tag allocated, epoch current, kind awaited    header restored (host tag, host) and sent on ``host_rsp_``; tag freed and slice decremented on the last expected response
stale epoch, tag free, or kind not awaited    dropped and counted in RSP_DROPS; a dropped DRS sends one beat with ``host_rsp_drop`` high and the device's header
============================================= ===================================================================

Device responses leave on ``host_rsp_`` in the order in which they were accepted on ``dev_rsp_``.

Back-invalidate
---------------

A BISnp whose slice (DPA bits 28 to 22) is below ``SLICES`` and has an owner takes a free entry, is translated through the reverse map, and goes to the owner on ``host_bisnp_`` with ``bi_tag = {host, epoch[2:0], entry}``. While all 32 entries are live, the partition's ``dev_bisnp_ready`` is low, and the top's two-entry port register takes up to two more snoops, which wait there for an entry. A BISnp for a slice with no owner, or at or above ``SLICES``, takes no entry. It is answered at once on ``dev_birsp_`` with a BIRspI that carries the device's tag and has ``low_addr`` zero, and it is counted in BI_NO_OWNER. A BIRsp whose entry is live, whose epoch is current and whose host is the entry's owner retires the entry and goes to the device with the device's tag. Any other BIRsp is dropped and counted in BIRSP_DROPS. The device must never have two snoops live to one line. ``host_bisnp_`` carries the owned snoops in the order in which they were accepted, and the order on ``dev_birsp_`` is free. Every request is compared against the entries live when it enters the compare stage, and is never held by a match.

Resets
------

============================= ===================================================================================================
reset                         effect
============================= ===================================================================================================
``core_rst_n`` alone          No input channel of the top (``host_req_``, ``host_birsp_``, ``dev_rsp_``, ``dev_bisnp_``) is ready
                              from the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls until its port opens, and
                              transfers on the first three edges are discarded by the reset. Tables are cleared to invalid (256
                              cycles) and the reverse map is set to no owner. The fences, the counters and the top's MOVE, LOAD
                              and GENERATION registers are cleared, and BI entries and tags are freed. A batch in progress ends
                              with busy clear and aborted set. The epoch advances, and ``dev_flush_req`` is raised until
                              ``dev_flush_ack``.
``ring_rst_n`` alone          The ring nodes and both halves of every crossing reset. Traffic continues, and the core registers
                              other than BATCH_CTRL.aborted keep their values.
both together                 As both. The epoch returns to zero whenever both resets are low on one rising edge of ``core_clk``,
                              and advances to one as the core reset ends. It may also return to zero when one reset is asserted
                              within two ``core_clk`` cycles after the other is released. This is a power-on reset and must come
                              with the devices' reset.
============================= ===================================================================================================

A port opens when its clear sequence is done, its flush has been acknowledged, and PORT_CTRL.enable is set. The flush is a four-phase handshake: ``dev_flush_req`` rises after the reset, stays high until ``dev_flush_ack`` is high, and then falls, and ``dev_flush_ack`` must fall before the next request. A reset must be held for at least four cycles of each clock. Each domain leaves reset on the sixth rising edge of its clock after its reset port rises (two synchronizer stages and three pipeline stages), so the first ring frame may be sampled on that edge of ``ring_clk``. After a core reset, frames for core registers are answered with ERROR until the sixth rising edge of ``ring_clk`` after ``core_rst_n`` rises. Every register resets to zero, except the epoch field of PORT_STATUS and BATCH_CTRL.aborted, which follow their own rules. Software must reload the tables and cancel or reissue every snoop that the device had outstanding before it sets the enable.

Register ring
-------------

A frame (``ring_frame_t``, 49 bits) enters on ``ring_in_`` and visits the top's node (number 0) and then ``u_port0`` to ``u_port7`` (numbers 1 to 8).

====== ===== ====================================================================
field  bits  meaning
====== ===== ====================================================================
write  1     1 for a write, 0 for a read
node   4     number of the target node, one less at each node passed
addr   10    register address
data   32    write data, or the read data in a returned read frame
status 2     0 PENDING, 1 DONE, 2 ERROR, 3 BUSY
====== ===== ====================================================================

Each node passes a frame on with ``node`` one less, and serves the frame that arrives with ``node`` zero and status PENDING. Each node adds two ``ring_clk`` cycles, and a served frame also waits for its core access. Only one frame may be on the ring at a time. The serving node holds the frame until the core-domain access ends and then sends it on with status DONE, with the read data in ``data``, or ERROR for an unknown address or while the core domain is in reset. The data of a returned write frame is free. A write to a read-only register has no effect and returns DONE. A frame for a later node passes a node that holds another frame in the usual way and is served at its own node. Both accesses complete. A frame that reaches its own node while that node holds another frame passes with status BUSY. A frame for a node number above 8 returns with status PENDING.

Partition registers (nodes 1 to 8)

======= ============ ====== =====================================================================================================
address name         access fields
======= ============ ====== =====================================================================================================
0x000   PORT_CTRL    RW     [0] enable
0x001   PORT_STATUS  RO     [0] open, [1] clear done, [2] flush done, [3] no old-generation request, [4] generation, [11:5] epoch
0x002   HOST_BASE    RW     [19:0] host line address bits 45 to 26 used for snoops. Write it only while the port is closed.
0x003   RSP_DROPS    WC     [15:0] dropped device responses
0x004   BIRSP_DROPS  WC     [15:0] dropped host BIRsps
0x005   BI_MATCHES   WC     [15:0] requests that matched a live BI entry
0x006   BI_NO_OWNER  WC     [15:0] snoops answered locally
0x007   LOCAL_CPLS   WC     [15:0] requests completed or discarded locally
0x008   BI_LIVE      RO     [31:0] live BI entries
======= ============ ====== =====================================================================================================

Counters saturate at 0xFFFF. Any write clears a counter, whatever its data.

Top registers (node 0)

=============== ============ ====== ===================================================================
address         name         access fields
=============== ============ ====== ===================================================================
0x000           BATCH_CTRL   RW     write [0] start a batch; read [0] busy, [1] done, [2] aborted; write [2] clears aborted
0x001           GENERATION   RO     [0] current generation
0x010 + 2d      MOVE_A(d)    RW     [0] valid, [7:1] slice, [11:8] old host, [15:12] old window, [19:16] new host, [23:20] new window
0x011 + 2d      MOVE_B(d)    RW     [16:0] new DPA offset
0x040           LOAD_A       RW     [2:0] device, [6:3] host, [10:7] window, [11] valid, [18:12] slice
0x041           LOAD_B       RW     [16:0] DPA offset; a write issues the load into both tables and the reverse map
=============== ============ ====== ===================================================================

A batch uses the MOVE registers as they are at its start, and writes while it runs apply to the next batch. A batch with no valid move flips GENERATION and sets done. A load is refused with status ERROR while the device's port is open or a batch is busy. A start is refused while a batch is busy. Software must name only open ports in a batch, with the old host and window that own the slice. BATCH_CTRL.done clears at the next start. BATCH_CTRL.aborted is set by a core reset during a batch, survives the core reset, and clears by a write with bit 2 set or by a ring reset.
