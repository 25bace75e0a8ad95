Kingaroy-RBE specification
==========================

Kingaroy-RBE is the logical-device rebinding engine of a pooled CXL memory switch. Eight memory devices, each cut into ``SLICES`` capacity slices, are shared among 16 hosts. The engine decodes every host request to a device slice, tracks it until the device answers, forwards back-invalidate snoops to the owning host, and moves a slice from one host to another while traffic runs. Only CXL.mem headers pass through it. Data takes a separate path that follows the header order on each device port. The block is built in ASAP7 as a top level holding eight placements of one hardened partition, one per device port. The ports, formats, registers and outcomes are defined in the Kingaroy-RBE interface document.

Targets
-------

These are the specification's limits. Those that sign-off checks are also held in ``signoff/rbe_port.limits.toml`` and ``signoff/rbe_top.limits.toml``, and the project's scripts check the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - core clock
     - ``core_clk`` 909 ps (1.1 GHz) in func, 10 ns in shift
   * - ring clock
     - ``ring_clk`` 10 ns (100 MHz), asynchronous to ``core_clk``
   * - corner
     - SS, 0.63 V, 100 C, with setup and hold checked at the slow and fast corners
   * - clock uncertainty
     - 27 ps setup, 8 ps hold, on every clock
   * - derates
     - 5% on cells and nets, 10% on the SRAM macros, which have a typical view only
   * - host-side ports
     - 590 ps input delay, 590 ps output delay
   * - device-side ports
     - 360 ps input delay, 410 ps output delay
   * - ring ports, and every port in shift
     - 4 ns input delay, 4 ns output delay
   * - port registers
     - within 45 ps of the mean clock arrival
   * - SLVT share
     - at most 25% of the cells of each level
   * - partition utilization
     - 52% in the routed partition (cells, taps and macros over the core area)
   * - channel between partitions
     - at most 12 um
   * - static IR drop
     - at most 3% per rail at 1.25 times power-virus power
   * - request latency
     - at most 8 cycles from a host-side input to the device-side output, without contention
   * - throughput
     - one request and one response per device port per cycle (at least 0.99 of each in the power-virus run)

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 16 20 18

   * - level
     - module
     - instances
     - cells (estimate)
     - cells (planned, from synthesis)
     - macros
   * - partition
     - ``rbe_port``
     - ``u_port0`` to ``u_port7``
     - 26,000
     - 30,706
     - six
   * - top
     - ``rbe_top``
     - one
     - 14,000 of its own
     - 24,565 of its own
     - the eight partitions

The planned sizes are the synthesized netlists at ``SLICES`` = 32 (``build/LEVEL/cell_count.txt`` of ``make synth-port`` and ``make synth-top`` at commit e1d7b9d), all standard cells for the partition and without buffers and tie cells for the top. The top is 1.75 times its estimate because each of its 64 port channels (eight a port) holds a two-entry register (a head and a skid entry) and because the 1,752 registers that the ready inputs decide keep a hold mux on the free-running clock in place of a clock gate.

Each partition holds two ``fakeram_256x64`` (decoder tables), three ``fakeregfile_128x64`` (tag trackers) and one ``fakeregfile_32x46`` (back-invalidate payload), 48 macros in the block. They are reached through the wrappers ``rbe_sram_256x64``, ``rbe_rf_128x64`` and ``rbe_rf_32x46``. Clock gates and synchronizers also stand behind wrappers (``rbe_sync``, ``rbe_reset_sync``). The top's own modules are the port registers (``rbe_skid_in``, ``rbe_skid_out``), the coordinator (``rbe_coordinator``), the reset controller (``rbe_reset_ctrl``) and its ring node (``rbe_ring_node``). Shared constants and header types are in the package ``rbe_pkg``.

Instance ``u_portN`` serves device port N and is ring node N+1. Signals on a partition keep the top's channel names, one port wide.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - period
     - contents
   * - ``core_clk``
     - 909 ps in func, 10 ns in shift
     - all traffic logic, the coordinator, the generation flop and every SRAM
   * - ``ring_clk``
     - 10 ns, asynchronous
     - the ring side of the register-ring nodes

Each level builds its own clock trees. In the partition the SRAM clock pins are taken off the tree before it is built, and each is then fed by a buffer of its own from the net that feeds the nearest leaf buffer of ungated registers, so that the SRAMs are clocked with the registers around them. The partition's tree is built by the tool. The top's trees are designed from its floorplan, as described below.

Top clock trees
~~~~~~~~~~~~~~~

The top's registers stand in sixteen groups, the west and east strips beside each of the eight partitions, and the registers of a group exchange data mostly with the partition beside them. The tree is therefore built to give every group, and the port registers of every partition, the same arrival, with as much of each path shared as the floorplan allows. A tool-built tree does not do this. It spread the top's registers over 330 ps, the ungated ones latest, because it balances gated and ungated branches coarsely and treats the partition pins apart from the registers.

``core_clk`` enters on the west edge at mid-height, level with the centre of channel 3. Its trunk is a binary tree of equal branches in the west strip, whose branch points lie at the centres of channel 3, channels 1 and 5, and channels 0, 2, 4 and 6, and whose eight ends are taps at the row centres. At each branch point one buffer drives each direction, and a repeater stands every 58.32 um, a quarter of the longest branch, so that no stage drives more than 58 um of wire and the clock slew at every buffer stays under the 60 ps limit at TT. Every path from the pin to a tap has the same buffers and the same wire lengths.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - stage
     - wire to next (um)
     - place (west strip)
   * - root
     - 11
     - the ``core_clk`` pin
   * - first split, one buffer each way
     - 4 x 58.32
     - centre of channel 3
   * - second split, one buffer each way
     - 2 x 58.32
     - centres of channels 1 and 5
   * - third split, one buffer each way
     - 58.32
     - centres of channels 0, 2, 4 and 6
   * - tap
     - none
     - centre of each row

Each tap serves its row. It feeds the ``core_clk`` pin of the partition through one buffer next to the pin, which lies on the partition's west edge at the row's centre. It drives the row's west delay line, and it drives a feed of repeaters, again every 58 um at most, down to the channel below the row (the south strip for row 0), along the channel and up the east strip to the row's east delay line. The partition, the west group and the east group of a row therefore share every stage down to the tap, and the 5% derates act only on what lies below it. That holds for paths between registers. A port budget taken from the register nearest the mean clock arrival gets no reconvergence credit between that register's clock path and the capturing register's, so on the port paths the derates would act on the whole insertion of both (design review E33). Sign-off therefore takes the mean as a number (section Timing budgets).

A partition's port registers are clocked about 280 ps after its pin at SS (the mean over its port registers, measured on the routed partition when its views are written). A small tree below a delay line clocks the top's registers only about 60 ps after the line's end, so each line is as long as it must be for the row's top registers to be clocked together with the partition's port registers. The length of each line is set from the arrivals measured at the slow corner after the small trees are built, and each line is trimmed to the stage that gives the smallest error at SS and FF together. The east line is shorter than the west line by the delay of its feed. Each line is set on its own, so the coordinator's larger group in row 3 is balanced like any other.

The tool builds a small tree below each line for the group's ungated registers, and one below every clock gate. A clock gate takes its clock from a branch buffer, shared by at most four gates, on the stage of its line that makes its registers' arrival equal to that of the ungated registers. The gates therefore never load the line itself, and gated and ungated registers of a group are balanced to within one stage. A gate stands in the middle of its registers, and a gate whose registers lie in several groups is copied, with the same enables, for each further group that holds at least four of them. Registers in the channels join the group of the nearest row and strip.

The cuts are set on wire estimates from placement and corrected once on the extracted layout, as described below. The second closure build also re-cut them on global route's estimates, aiming at the clock's mean with a threshold of 20 ps. That step is no longer run, because its edits inside global route's incremental round stopped the step (EST-0104), and because those estimates missed the extracted arrivals by up to 60 ps.

Neither estimate sees the coupling of the finished wires. On the extracted layout of the second closure build, the east strip's feeds and taps, which run through sparsely routed channels and the east strip, came out about 60 ps faster than global route had estimated them, while the west strip's, which run beside the busy trunk, matched; the west groups then stood up to 46 ps after the mean and the east groups up to 48 ps before it. The trunk's branches do not come out of extraction equal either: in the third closure build the partitions' port registers spread over 655.8 to 714.6 ps at SS, rows 0 to 3 late. The routed layout is therefore extracted once more. Each partition whose port registers stand more than 15 ps before the latest gets delay buffers in front of its ``core_clk`` pin, one line stage each, as many as bring it nearest the latest. Then each clock gate and leaf driver whose port registers lie more than 15 ps from those of their row's partition at SS, as the feed now clocks them, moves along its line, weighing SS and FF together, in one round. The threshold is above half a stage because a move takes its cells' load from one stage to the other, which the choice does not predict. A cell that must move later than the last stage of its line, which global route removes once nothing hangs on it, gets the missing stages back on the line's own pitch, and stages and branch buffers left without loads go. The ECO then reads the constraints against the new clocks, repairs slew and setup and pads hold on the first extraction's wires, and routes the layout again from a fresh global route.

The first ECO's full route moves the lines again, so the groups are then aligned on the routed layout without moving a wire (the fourth routed round, ``flow/eco_vt.tcl``). The kit's LVT, RVT and SLVT flavours of a buffer share one outline and pin layout, so each clock buffer below the ports can take any of the three with its wires unchanged. On the ECO's extraction each buffer's delay at SS and FF is measured in place in each flavour, and the flavours are chosen, upstream first, to minimise the weighted variance of the groups' mean arrivals within each clock at SS plus twice that at FF, port registers weighted three times and each partition pin, with its views' port-register mean, fifty times. A flavour that would take a buffer's loads over 70 ps of slew at SS is barred. The input paths are then padded again for hold with the SLVT hold buffers, and only the nets that changed are routed, every other wire kept. In the fourth closure build this took the ``core_clk`` port registers from -45.6..+40.0 ps to -8.3..+10.5 ps of their mean at SS, as predicted before the route. Its slew bound covers only each buffer's own loads, and 19 ``ring_clk`` register clock pins on two long leaf nets of the ``ring3`` branch exceeded the limit; its route left rule violations where new wires meet kept ones (design review E22 and E23). The sixth routed round (``flow/eco_close.tcl``) splits every clock leaf net that drives a register clock pin over 50 ps of slew at SS into two halves along the longer side of its registers' spread, each driven by a buffer of the driver's cell at its centre, with the driver driving the two buffers; in the fourth closure build this took the two ``ring3`` leaves from 82.1 ps to 58.2 ps at SS on the flow's extraction. The seventh round (``flow/eco_swap.tcl``) chooses data cells' flavours for setup and hold on the routed extraction, again without moving a wire; clock cells keep theirs. The eighth round (``flow/eco_mend.tcl``) gives each register within 1 ps of a miss at its data pin the flavour with the best of that pin's setup and hold slack, where its outputs keep 10 ps, and routes its changed nets, and every net with a load over 80% of its slew limit on M4 and above, with the router's own route among the other nets as normal nets; the ninth (``flow/eco_tune.tcl``) repeats the register choice on a timing from scratch, the tenth (``flow/eco_short.tcl``) routes the eighth round's shorts again, and the eleventh (``flow/eco_repeat.tcl``) gives each partition input over the views' slew limit a repeater in the channel just outside the partition's edge (``runs/top_mend_round.rst``). Clock buffers keep their flavours.

Between a top register and its partition's port registers, only the line, the small tree and the partition's own tree are not shared. The partition's tree cannot be shared, and it sets the top's insertion. A shorter tree inside the partition would shorten every line by the same amount.

``ring_clk`` enters at the south-west corner. It clocks the top's ring node and reset synchronizers at the south end and the ring side of every partition, whose ``ring_clk`` pins lie on their south edges, 87 um from the top's west edge. A chain of repeaters takes it up the west strip to channel 3, where a tree of the same shape as that of ``core_clk``, beside it in the strip, ends at eight taps at the row centres. Each tap feeds its partition's pin by the same route, 52.92 um down the strip to the partition's south edge and 66 um along the channel below it (the south strip for ``u_port0``), so that neighbouring partitions, which pass the ring between them, are clocked together. The top's own ``ring_clk`` registers, the ring node and reset synchronizers at the south end and the node's crossing registers beside the coordinator, hang below delay lines of the ring taps of their rows, matched to the partitions' ring port registers.

The two modes are func and shift. Scan is full scan with mux-D scan flops, each clocked by its own functional clock, so shift runs ``core_clk`` and ``ring_clk`` at 100 MHz and needs no test clock. Clock gates are integrated gating cells whose test enable is driven by ``scan_en``, so every gated flop is clocked during shift. The top and each partition have twelve chains of at most 800 flops, stitched by location after placement. The first chain of each level holds the ``ring_clk`` flops and the other eleven the ``core_clk`` flops, so no chain crosses a clock domain and none ends on a synchronizer. In func, ``scan_en`` and ``test_mode`` are held low by case analysis. ``scan_out`` follows the last flop of its chain in every mode but is sampled only in shift, so in func only its hold is timed. The chains of the partitions leave the top through its ``scan_out`` pins, each through one buffer at the pin, from as far as ``u_port7``, a path that could not meet the core clock's cycle and need not.

The flow times a third mode of its own, which is func with the scan ports free. Placement then buffers ``scan_en`` like any other net, and hold repair sees the chain links and the scan ports. Once the clock tree is built, each chain keeps its flops and is threaded again from the latest clock arrival to the earliest, leaf net by leaf net within windows of 50 um, so that a link is rarely launched before its capturing flop is clocked.

Each reset port (``core_rst_n``, ``ring_rst_n``) is asserted asynchronously into a two-flop synchronizer of its own domain and of the other domain, and released synchronously. Every other flop takes a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The reset controller synchronizes each reset once and sends it through a pipelined reset tree of equal depth to every partition, so all eight partitions leave reset on the same edge. An input ready must be low on every edge at which the logic behind it is in reset, so the input readies of the top's port registers take their reset from a stage of their own, one edge ahead of the port registers' stage, and the partition's input readies take theirs from its ``core_rst_n`` pin, one edge ahead of the registered reset. The flops of every synchronizer, for resets and for the ring crossing, stay out of the scan chains.

``test_mode`` is held high for the whole scan test. It forces every reset synchronizer output to the released state, so the scan flops are controlled from the chains alone, and it holds the enable inputs of every SRAM low, so the macros are neither written nor read during scan and their contents and outputs stay unchanged.

Partition microarchitecture
---------------------------

Each ``rbe_port`` partition serves one device port. It contains these units, all on ``core_clk`` except the ring side of the ring node.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``rbe_req_pipe``
     - request pipeline, both decoder tables, fence check, local completions, ``dev_req_`` output
   * - ``rbe_bi_tracker``
     - BI entries in flops, request compare, payload in ``fakeregfile_32x46``, flush mask
   * - ``rbe_tag_tracker``
     - tag state in flops, three ``fakeregfile_128x64``, free-tag selection, response lookup
   * - ``rbe_rsp_pipe``
     - response pipeline, header restore, local completion queue, ``host_rsp_`` output
   * - ``rbe_slice_counters``
     - outstanding count per slice and the idle status
   * - ``rbe_port_ctrl``
     - generation, fence bits, reverse map, coordinator commands, clear sequencer, epoch, registers
   * - ``rbe_ring_node``
     - register-ring node on ``ring_clk`` and its crossing to ``core_clk``

Request pipeline
~~~~~~~~~~~~~~~~

Edges are counted from the acceptance of a header at the top's host port register.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - stage
   * - 0
     - top host port register
   * - 1
     - partition input register, BI compare starts
   * - 2
     - both decoder tables sample the index ``{host, window}``, 32 registered BI match bits
   * - 3
     - both tables' read data registered from the SRAM outputs, matched entry's hit, slice and DPA offset registered
   * - 4
     - entry chosen by the request's generation, owner forwarding, fence check, DPA formed, tag taken and tracker written, the request counted from this edge
   * - 5
     - partition output register (head of the output queue), one-hot counter increment registered
   * - 6
     - top device port register, header valid at ``dev_req_``

The pipeline from the table read at edge 2 to edge 5 never stalls. The partition input register holds its header until the output queue, the local completion queue and the tag pool that its opcode needs have room for it and for every request already between edges 2 and 4, and only then issues the table read and the BI compare. A skid entry behind the input register takes the header that arrives while it waits, so ``host_req_ready`` stays a flop and a request of one tag pool is never held back by the other pool running out. Back-pressure from ``dev_req_ready`` therefore fills the output queue and then closes ``host_req_ready``, and never holds a request between its table read and its fence check. The output queue and the local completion queue are deep enough that the admission rule never closes the input while the device side takes one request a cycle.

Both tables are read for every request. The table whose number equals the request's generation is the active one, and the other is the shadow. A coordinator write to the shadow takes the shadow's cycle and leaves the active table's read alone. Forwarded requests, including drop beats, leave on ``dev_req_`` in the order in which they were accepted.

Response pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - stage
   * - 0
     - top device port register
   * - 1
     - partition input register, tag state checked (allocated, epoch, kind expected) and updated
   * - 2
     - all three tracker memories read at the tag's low seven bits, data at the outputs
   * - 3
     - header restored from the selected memory, one-hot counter decrement registered
   * - 4
     - partition output register (head of the response queue, merged with local completions)
   * - 5
     - top host port register

A tag is freed when its last expected response is looked up, at edge 2, and can be allocated again from edge 3.

Tag trackers
~~~~~~~~~~~~

A request that expects a completion takes a device tag ``{epoch, index}``. Req headers draw from the Req pool (indices 0 to 255), held in two ``fakeregfile_128x64`` selected by index bit 7, and RwD headers from the RwD pool (256 to 383) in the third. The memory entry (``tag_entry_t``) keeps the host tag, the host, the slice and the kinds of response expected. The flops keep, for each index, an allocated bit and the kinds still outstanding. Each pool has a free tag picked one cycle ahead from its free vector, so edge 4 only takes it.

The kinds expected follow the opcode (``expects_drs`` and ``expects_ndr`` in ``rbe_pkg``): a DRS for MemRd and MemRdData, both a DRS and an NDR for a MemRd with a snoop type, and an NDR for every other tracked Req opcode and every RwD. The tag is freed and the slice decremented only on the last of them. An opcode with no completion takes no tag and no count.

The epoch is seven bits. It advances at every core reset, so a response to a tag issued before the reset fails the epoch check even when its index has been allocated again. A response that fails any of the three checks leaves the tag state unchanged.

All three memories are read at every response's index and the entry is selected after the read. This keeps each of them accessed every cycle under a full response stream, which the power-virus run relies on.

Slice counters
~~~~~~~~~~~~~~

Each slice has a 9-bit count of forwarded requests that still expect a completion, enough for all 384 tags. The array takes registered one-hot increment and decrement vectors and applies both in one cycle, so the decode of the slice number is one stage ahead of the add. A slice is idle when its count is zero and no increment for it is registered or in the stage between the fence check and the vector. The fence check's edge is the edge from which a request counts, so a request that passes the check is always seen by the drain.

Back-invalidate tracker
~~~~~~~~~~~~~~~~~~~~~~~

The tracker has 32 entries. An entry keeps in flops the owner host, the host line address, the slice and the DPA offset of its snoop. Its payload (the device's BI tag and opcode, ``bi_payload_t``) is kept in the ``fakeregfile_32x46``. A BISnp looks up the reverse map by its slice (DPA bits 28 to 22), takes a free entry, and goes to the owner with ``bi_tag = {host, epoch[2:0], entry}``. A matching BIRsp reads the payload, restores the device's tag and retires the entry. A BISnp for a slice with no owner takes no entry and is answered at once with BIRspI on ``dev_birsp_``.

Because an entry holds the host-side address and host, a request is compared without any decode. The compare runs beside the decoder read. The request's host and address enter the compare at edge 1, the 32 match bits are registered at edge 2, and the matched entry's slice and DPA offset are registered at edge 3 with the SRAM data. A request is compared against the entries live when it enters the compare stage, and a match never holds it.

The flush mask is captured when a FENCE command takes effect. It holds the entries live for the fenced slice at that edge, loses a bit as each of those entries retires, and never gains one. ``coord_flushed`` is high while the mask is empty.

Owner forwarding
~~~~~~~~~~~~~~~~

A request from the recorded owner of a live BI entry, to that entry's host line address, is forwarded through the entry's slice and DPA offset whatever the fence, the generation or the decoder entry, with the conflict bit set. It takes a tag like any forwarded request. It is counted against the entry's slice only when the entry is in the captured flush mask, so the old owner's requests for snoops that arrived after the fence never hold off the flip. The tag entry records whether the request was counted, and its last response decrements the slice only then. The owner's dirty writeback and its BIConflict during a flush therefore reach the device, before the flip and after it, and the rebinding never discards data that a live snoop asks for.

Local completions and data-path marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request to a window with no valid entry, or to a fenced slice, is completed by the partition. It is written at edge 4 into the local completion queue with the responses its opcode expects, and leaves on ``host_rsp_`` with ``error`` and ``host_rsp_local`` set. A local DRS also has ``poison`` set. The response output alternates between the local queue and the device response pipeline when both are waiting.

The marks keep the data path, which follows header order on each port, paired with its headers:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - mark
     - meaning to the data path
   * - ``host_rsp_local``
     - the beat is a local completion, and for a DRS the data path supplies a poisoned beat and takes no device data
   * - ``host_rsp_drop``
     - a device DRS was dropped, so one device data beat is discarded
   * - ``dev_req_drop``
     - an RwD was completed locally, so its data is discarded

Rebinding
~~~~~~~~~

The coordinator in ``rbe_top`` runs a batch of at most one move per device. A move names the slice, its old host and window, its new host and window, and the new DPA offset. The coordinator sends each affected partition these commands over ``coord_cmd_`` and runs the steps for all moves of the batch together.

#. SHADOW commands first invalidate the old window and then write the new entry in the shadow table, so a move that keeps its host and window changes only the DPA offset.
#. A FENCE command sets the slice's fence bit, captures the flush mask, and stores the new owner as the pending move. The partition acknowledges on ``coord_ack`` once the fence bit is used by the check.
#. Drain. From the acknowledge on, the coordinator waits a fixed four cycles and then samples ``coord_drained`` of every affected partition.
#. Flush. The coordinator waits until ``coord_flushed`` and ``coord_drained`` are high together in every affected partition. Snoops that arrive after the fence still go to the current owner and stay live across the flip, so a stream of snoops cannot hold off the flip.
#. Flip. The generation flop toggles. On the edge at which each partition's captured ``coord_gen`` changes, the fence bits move to the old-fence copy and clear, and the reverse map takes the pending owner.
#. Resync. The same SHADOW commands write the new shadow table. The batch is reported done once every affected partition reports ``coord_old_clear``, and the old-fence copy is then cleared.

A request carries the generation of the table it read. A request of the previous generation is checked against the old-fence copy, so a request that read the old table just before the flip still finds its slice fenced. ``coord_old_clear`` is high when no request of the previous generation is between edges 2 and 4. Because that stretch never stalls, it goes high a few cycles after the flip, and no request can see two flips before its fence check.

The engine moves a slice safely only if the hosts and software keep two rules, which the message model of the Kingaroy-RBE model checking document showed to be needed.

* Before software starts a batch, the old owner holds no line of the slice and has no request to it outstanding, except lines for which the device has a snoop outstanding at that host. In practice the host flushes the slice, or the device back-invalidates the range, first.
* A host answers a BISnp for a line only when none of its own requests to that line is outstanding. A read that races its snoop is resolved with BIConflict instead.

Coordinator interface
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - signal
     - direction
     - width
     - meaning
   * - ``coord_gen``
     - in
     - 1
     - generation, from the top's generation flop through buffers only, captured in one flop at the pin
   * - ``coord_cmd_valid``
     - in
     - 1
     - a command is present for one cycle
   * - ``coord_cmd_data``
     - in
     - 48
     - ``coord_cmd_t``: op, host, window, entry valid, slice, DPA offset
   * - ``coord_ack``
     - out
     - 1
     - one-cycle pulse when a command has taken effect
   * - ``coord_drained``
     - out
     - 1
     - every fenced slice is idle
   * - ``coord_flushed``
     - out
     - 1
     - the flush mask is empty
   * - ``coord_old_clear``
     - out
     - 1
     - no request of the previous generation is ahead of its fence check
   * - ``coord_open``
     - out
     - 1
     - the port is open (clear done, flush acknowledged, PORT_CTRL.enable set)

The coordinator sends a partition its next command only after the acknowledge of the previous one. The status outputs are registered, and their path to the coordinator has a fixed latency that the drain wait counts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - command
     - effect
   * - LOAD
     - writes the entry into both tables and, for a valid entry, sets the slice's owner in the reverse map
   * - SHADOW
     - writes the entry into the shadow table only
   * - FENCE
     - sets the slice's fence bit, captures the flush mask and stores the pending owner
   * - ABORT
     - clears the fence bits and the pending owner without a flip. The coordinator does not send it, because no case in the interface ends a batch that way short of a core reset

Table clear sequencer
~~~~~~~~~~~~~~~~~~~~~

The decoder tables have no reset. After a core reset the sequencer writes an invalid entry into all 256 words of both tables in parallel, one word a cycle, so the clear takes 256 cycles when no command intervenes. A coordinator write takes precedence over the clear for its cycle, and a word loaded before the clear passes it is cleared again, so software loads the tables only after clear done. Every request input stays closed during the clear. PORT_STATUS reports clear done when the last word is written.

Ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring side of the node registers every frame on ``ring_clk`` and passes it on one cycle later, decrementing ``node``. A frame that arrives with ``node`` zero and status PENDING is held, and its access is handed to the core side by a four-phase request and acknowledge. Each handshake signal crosses through a two-flop ``rbe_sync``. The address and data are held stable by the sending side while its request is high, so they cross without synchronizers under a bounded maximum delay. The core side acts only on a request that it sees rise after both sides were idle, so a half-finished handshake left by a reset cannot start an access.

Both halves of the crossing reset when either domain resets. The partition receives ``core_rst_ring_n`` (the core reset in the ring domain) and ``ring_rst_core_n`` (the ring reset in the core domain) from the reset controller for this. While the core domain is in reset, the ring side answers frames for core registers with status ERROR and passes the ring on.

Resets
~~~~~~

A core reset frees every tag and BI entry, clears the fence bits, counters and flush mask, sets every reverse-map entry to no owner and clears PORT_CTRL.enable. When the reset ends, the clear sequencer runs, the epoch advances by one, and the port raises ``dev_flush_req`` until the data path acknowledges on ``dev_flush_ack``. The port opens only when the clear is done, the flush is acknowledged and software sets PORT_CTRL.enable again. Responses and BIRsps to tags from before the reset fail the epoch check and are dropped.

The epoch takes no core reset. It returns to zero whenever both resets are low on one rising edge of ``core_clk``, which is the power-on case. It may also do so when one reset is asserted within two ``core_clk`` cycles after the other is released. A ring reset alone resets the ring nodes and both halves of every crossing, and leaves all traffic and every core register other than BATCH_CTRL.aborted as they are.

Top
---

Port registers
~~~~~~~~~~~~~~

Every top input goes straight into a port register with no logic in front of it, and every output leaves from a register, because the host side leaves only 292 ps in the block. The port registers of both sides are two-entry skid buffers. On an input channel (``rbe_skid_in``) the outgoing ready is a flop. On an output channel (``rbe_skid_out``) the incoming ready decides the transfer in the same cycle, and registering it would show a header twice or lose one under back-pressure. The incoming ready therefore drives only the head register's hold select and the channel's two state flops (head full and skid full), and the skid entry loads whenever the head is full, whatever ready is. The four ready inputs that work this way are ``host_rsp_ready``, ``host_bisnp_ready``, ``dev_req_ready`` and ``dev_birsp_ready``. The widest is ``host_bisnp_ready`` with about 130 select loads. Each channel's registers are placed as one cluster at its pins.

Coordinator and generation flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coordinator holds the MOVE, LOAD and BATCH_CTRL registers of ring node 0, runs the batch steps above and routes LOAD commands to the partition named by LOAD_A. It refuses a load while that partition's ``coord_open`` is high or a batch is busy. A single generation flop feeds ``coord_gen`` of all eight partitions through buffers alone, so every partition captures the flip on the same edge. A core reset during a batch sets BATCH_CTRL aborted and clears busy.

Reset controller and ring
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset controller holds the four synchronizers (each reset into each domain) and the equal-depth reset pipelines to the top's flops and the eight partitions. The ring enters at the top's node 0, runs through ``u_port0`` to ``u_port7`` and returns to ``ring_out_``.

Timing budgets
--------------

Each budget is the period less the external delay and the setup uncertainty. The external delays count from the mean clock arrival at the port registers, and their minimum is 0 ps on every port, so the hold of each input path is checked against data that changes at that mean arrival.

The mean is that of the level's port registers at each corner, measured on the routed layout. The top's sign-off, flat timing and hand-off constraints (``constraints/rbe_top_signoff.sdc``) add it to each input delay and subtract it from each output delay as a number, one corner a session. The flow's sessions hold the slow and the fast corner together, where one number cannot serve both, so its constraints (``constraints/rbe_top.sdc``) refer each budget to the register nearest the mean instead. That form also charges the derates of the reference register's own clock path, about 35 ps at SS and 22 ps at FF on the top, and so leaves the flow that much stricter than sign-off. The partition keeps the reference form in both, since its insertion is short and its budgets are met.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - time inside the block
   * - host-side input
     - 909 - 590 - 27 = 292 ps
   * - host-side output
     - 909 - 590 - 27 = 292 ps
   * - device-side input
     - 909 - 360 - 27 = 522 ps
   * - device-side output
     - 909 - 410 - 27 = 472 ps
   * - ``host_rsp_ready``, ``host_bisnp_ready``
     - about 205 ps after the flop setup and the port-register offset
   * - ``dev_req_ready``, ``dev_birsp_ready``
     - about 435 ps on the same terms
   * - SRAM output to register
     - 909 - 240 - 27 = 642 ps less setup, with 218 ps clock to output plus the 10% derate

A host-side path therefore holds only the wire and buffers between the pin and its port register. The ready inputs carry a buffer tree to their selects and state flops, which fits 205 ps because the skid entry's load does not depend on ready. Every decoder and tracker read is registered straight from the SRAM outputs, and the entry choice, fence check and header restore take the following stage.

The request latency is the six edges of the request pipeline, two cycles under the target.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is planned at about 105 um tall and 111 to 121 um wide, the width being set by the utilization derivation below. Macros are placed from the data flow. The two decoder SRAMs stand at the west half's north and south edges, next to the host-side request input, and the three tag-tracker register files at the east half's north and south edges, next to the device-side response input. The BI payload memory stands near the east edge, where BISnp arrives. Every macro is flush with the core edge. The kit's macros have all their signal pins on one vertical side, so each is oriented with that side toward the middle of the partition. The counter array and the BI compare flops sit in the middle, away from the SRAMs, because they are the densest and hottest logic.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - host-side channels (218 pins), ``coord_`` (55 pins), clocks, resets, scan and test controls
   * - east
     - device-side channels and the flush handshake (219 pins)
   * - south
     - ``ring_in_``
   * - north
     - ``ring_out_``

About 300 pins on the 105 um west edge take one pin every 0.35 um, against a 0.048 um M4 pitch. Every partition is placed in the same orientation (R0), so one abstract serves all eight and their pins line up with the top's port registers.

Top outline
~~~~~~~~~~~

The eight partitions stand in one column, ``u_port0`` at the south, with a 10 um channel below, between and above them. The top is therefore 8 x 105 + 9 x 10 = 930 um tall and about 160 um wide, of which 39 to 49 um is left beside the partitions for the top's strips. The west strip holds the host port registers beside their partition, the coordinator and generation flop at mid-height, and the ring node and reset controller at the south end. A narrower east strip holds the device port registers. The ring runs through the channels from ``u_port0`` to ``u_port7`` and returns down the west strip.

Host-side pins are on the top's west edge (8 x 218 pins and ``core_clk`` at mid-height), device-side pins on the east edge (8 x 219), and ring, ``ring_clk``, resets, scan and test pins on the south edge.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6, with power straps up to M6 and their supply pins on M6. The top routes signals on M1 to M7, with M7 running over the partitions, and carries its grid on M7 to M9. M8 and M9 carry power only. Bumps stand on a 50 um pitch, VDD and VSS in a checkerboard, so each rail's bumps stand 100 um apart along a row. Across the top's 185.76 um width that is four bump columns (76 bumps), and sign-off feeds each rail only at its own bumps.

Utilization
-----------

The partition must hold 52% utilization (cells, taps and macros over the core) in the routed partition, after the clock tree, timing repair and hold fixing have added their cells. The outline is fixed at RTL freeze, so it is sized from the scan-inserted netlist plus that growth. The macro footprints come from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - two ``fakeram_256x64``, 16.72 x 42.0 um
     - 1,404
   * - three ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 843
   * - one ``fakeregfile_32x46``, 6.08 x 16.8 um
     - 102
   * - scan-inserted netlist with taps, planning figure (26,000 cells at about 0.128 um2)
     - 3,330
   * - clock tree and timing repair, 8 to 24% of the netlist
     - 266 to 799
   * - hold buffers on the SRAM inputs, about five on each of some 450 inputs (``HB1xp67``, 0.058 um2)
     - 131
   * - total
     - 6,076 to 6,609
   * - core at 52%
     - 11,685 to 12,710
   * - width at 105 um height
     - 111 to 121 um

The SRAM inputs are the address, enable and data pins of the six macros, with the register files' write masks tied. A 105 um square core would hold the netlist and macros at 52% only before the growth, and 55 to 60% after it. The first synthesis at the frozen ``SLICES`` value replaces the planning figure for the netlist, and the outline is then set from it by the same sum.

At ``SLICES`` = 32 the synthesized partition has 30,454 cells, and its placed cells, taps and macros take 7,290 um2, well above the planning figure. The flow therefore places it in a 151.2 um by 105.84 um die, where it holds 46% after placement. The clock tree, the scan links' and SRAM inputs' hold buffers and timing repair add 14.5% to the cell area, and the routed partition holds 50.9% (``scripts/routed_utilization.tcl``, fill and decap cells left out), within two points of 52%. The top grows to match, to 185.76 um by 943.92 um with 10.8 um channels.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``SLICES`` = 32 with these outlines. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - die (um)
     - core margin (um)
   * - ``rbe_port``
     - 151.2 x 105.84
     - 0.54
   * - ``rbe_top``
     - 185.76 x 943.92
     - 0.54

Power and IR drop
-----------------

The limit is 3% per rail at 1.25 times the virus power. A static drop is linear in current, so the limit holds the drop at the virus power to 3 / 1.25 = 2.4% (15.1 mV of 0.63 V). It is shared between the levels, whose drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share at virus power
     - from
   * - partition
     - 0.4% (2.5 mV)
     - the points where the top's M7 straps cross its M6 pins, to its cells and macros
   * - top
     - 2.0% (12.6 mV)
     - the bumps to the partition pins and the top's cells

The partition's IR run is fed where the top's M7 straps cross its M6 supply pins, not over whole pins, so the drop along its M6 straps is counted. M7, M8 and M9 are sized from an early top IR run on estimated partition currents before the outlines freeze.

The SRAM power is the specification's, spread over each footprint: 2.0 mW per ``fakeram_256x64``, 1.4 mW per ``fakeregfile_128x64`` and 0.5 mW per ``fakeregfile_32x46``, 8.7 mW a partition. The kit's fake SRAM views carry one placeholder energy for every size, so the flow and sign-off read run-time copies of those views with the power groups removed, and the limits add these figures. The first estimate is 27 mW a partition and about 240 mW for the block (about 380 mA at 0.63 V). These are planning estimates. The power that sign-off uses comes from the power-virus run's activity on the routed netlist.

Power-virus workload
--------------------

The power virus is the testbench run ``+test=power_virus``, with nothing else on its plusargs line. Every port takes a request and returns a response in every cycle, with alternating address and tag patterns. Every SRAM is accessed in every cycle: both decoder tables on each request, all three trackers on each response, and the request's tracker written. All 32 BI entries of every partition stay live, and all eight ports rebind during the run. Its request addresses never match a live BI entry. An assertion checks that every SRAM is enabled in every cycle of the run's window.

It is also the sustained workload that measures throughput and gives the activity for power. It prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``FIGURE requests_per_port_cycle``
     - requests accepted per port per cycle over the window
   * - ``FIGURE responses_per_port_cycle``
     - responses delivered per port per cycle over the window
   * - ``FIGURE request_latency_cycles``
     - the longest host-side input to device-side output latency of an uncontended request
   * - ``FIGURE birsps_per_port_cycle``
     - BIRsp beats accepted per port per cycle over the window
   * - ``FIGURE bi_live_min_portN``, ``FIGURE bi_live_mean_portN``
     - the least and the mean number of live BI entries of port N, sampled at every edge of the window
   * - ``FIGURE virus_window_start_ns``, ``FIGURE virus_window_end_ns``
     - the bounds of the window

The hosts hold their answer to every BISnp from the start of the window to its end, so every tracker stays full, and in each cycle with no answer due they send a BIRsp with a stale epoch, which reads the payload memory and is dropped. The run's procedure is described in the Kingaroy-RBE power virus document.

Verification
------------

A reference model (``model/rbe_model.sv``) written from this document and the interface document predicts every header, mark and register value at the ports. The self-checking testbench compares the design against it in these runs, on RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - stimulus and checks
   * - ``+test=latency``
     - single requests on idle ports, each opcode class, prints ``FIGURE request_latency_cycles``
   * - ``+test=opcodes``
     - every opcode, forwarded and local, with the completions and tag pool of each, and the CXL 3.0 codes checked as written (Req 4 forwarded with its host tag and no tag taken, Req 5 tracked, RwD 4 answered with BIConflictAck and completed locally to an invalid window)
   * - ``+test=backpressure``
     - random ready on all four output channels, no header repeated or lost
   * - ``+test=tag_exhaustion``
     - device responses held until both tag pools are empty, the input closes and reopens; the held responses return newest first, then in a second round oldest first
   * - ``+test=bi_snoop``
     - snoops, the owner's requests racing their own snoop, BIConflict, snoops to unowned slices, stale and foreign BIRsps, a full tracker
   * - ``+test=rebind``
     - one move under traffic on every edge around the fence, the owner's writeback during the flush, a continuous snoop stream on the moving slice, and after the flip a snoop to every slice without an owner
   * - ``+test=batch``
     - batches of up to eight moves, back-to-back batches, requests that read the old table at the flip; then a core reset with two requests open on every slice of port 0, and each slice of port 0 moved in a batch of its own, whose flip must wait for a read left open on the slice, then for the BIRsp of a snoop taken before the fence (the flush mask), then for the old owner's write to that snooped line (counted against the slice), with RwD opcode 4 (BIConflict) forwarded to the fenced slice and answered by BIConflictAck, Req opcode 4 (MemWrFwd) completed locally there, and a read of the new owner after the flip
   * - ``+test=local``
     - unmapped and fenced requests of every class, data-beat alignment after local completions and drops
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic and mid-rebind, the input readies on each edge after ``core_rst_n`` falls, late responses and BIRsps, the flush handshake, the MOVE and LOAD registers read back as zero after the power-on reset and after the core reset, an access in the first cycle after
   * - ``+test=ring_reset``
     - a ring reset alone in mid-access, traffic running, an access in the first cycle after
   * - ``+test=power_virus``
     - the power-virus workload above

Every run uses the specified 10 ns ``ring_clk``. The partition's sign-off adds a bench of its own (``tb/rbe_port_reset_tb.sv``, ``+test=reset_readies``) that drives the partition's pins and checks its input readies at a core reset, which the top's bench cannot see.

The ordering and ownership rules of rebinding and back-invalidate are model-checked in Murphi, in a message model and a cycle-by-cycle pipeline model. What they check and what they leave out is in the Kingaroy-RBE model checking document, and each counterexample they found is a case in one of the runs above. Sign-off runs coverage and mutants on the testbench. The project's own scripts add a scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, flat timing across the nine netlists, the SLVT count and the utilization of the routed partition.

The measured figures, each with the run and commit that produced it, are kept in the repository's README and its run table, not here. Every one of these checks has run at least once on the routed levels, and the misses stand in ``signoff/pending``.

Sizing parameter
----------------

``SLICES`` (slices per device) changes the size most: the fence bits, the reverse map, the counter array and the counter decodes all scale with it. It is planned at 64, and 32 to 96 are accepted. It is a package constant in ``rbe_pkg``, not a module parameter, because the testbench must not override parameters. ``SLICE_W`` is 7 bits for any accepted value. The value is set at the first synthesis to the one whose partition comes nearest 26,000 cells, and the RTL freeze fixes it. The first synthesis counted about 120 cells per slice (buffers and ties aside: 26,027 cells at 32, 30,042 at 64 and 33,759 at 96), so ``SLICES`` is 32. A value near 25 would come nearer but lies outside the accepted range. Software must never load an entry whose slice is ``SLICES`` or more.
