Kingaroy-RBE test scripts
=========================

Two of the project's own checks simulate the gate netlists of ``rbe_port`` and ``rbe_top``. The scan shift simulation shifts a random sequence through every scan chain and compares each chain's delay with the flops found on it in the netlist. The four-state simulation takes a level through reset and requires every control output to be 0 or 1 afterwards. Both are run by make and write only under ``build/checks``.

Cell models
-----------

Both simulations read the cell functions from the kit's Liberty files (SS corner, RVT, LVT and SLVT). ``scripts/scan_shift/cell_models.py`` converts them with Yosys ``read_liberty`` into ``build/checks/cells/cells.v`` at run time. Yosys leaves out the integrated clock gates, whose function is given as a statetable, and the script adds a model for each ICG cell. It is a latch that is open while ``CLK`` is low and holds ``ENA | SE``, and ``GCLK`` is ``CLK`` and the latch. Taps, fillers and decaps have no Liberty view and are given empty modules. The SRAM macros are simulated with the models in ``rtl/macros``.

Scan shift simulation
---------------------

``scripts/scan_shift/scan_shift.py`` reads the netlist of a level, and at the top also the partition's netlist. The number of chains is the width of ``scan_out``. Each chain is traced backward from its ``scan_out`` bit through buffers (``BUF``, ``HB``), inverters (``INV``), scan flops from ``QN`` or ``Q`` to ``SI``, and partition instances from a ``scan_out`` pin to the ``scan_in`` pin of the same chain, until it reaches an input port. Any other cell, a tie cell, an undriven net or a loop marks the chain as broken. The clock of each flop is traced from ``CLK`` through buffers, inverters and clock gates to a port.

The simulation is built by Verilator from the netlists, the cell models and the SRAM models. A generated harness ties every functional input low, holds ``test_mode`` and ``scan_en`` high, and pulses ``core_clk`` and ``ring_clk`` in phase. Every ``scan_in`` bit takes a new pseudo-random bit each cycle, and every ``scan_out`` bit is sampled before the rising edge. The run lasts 2L + 16 cycles, where L is the larger of 800 and the longest traced chain, and then 512 more. Over those last 512 cycles ``scan_out`` is compared with ``scan_in`` at every delay from 0 to 2L + 16, both inverted and not. A chain's delay and polarity are found when exactly one pair matches in every cycle.

A chain passes when all of these rules hold.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - detail
   * - start
     - the chain on ``scan_out[k]`` begins at ``scan_in[k]``
   * - delay
     - the simulated delay equals the number of scan flops traced on the chain
   * - polarity
     - the simulated inversion equals the parity of the inversions traced (each ``QN`` stage and each inverter)
   * - clock
     - every flop of the chain is clocked from the same port, ``core_clk`` or ``ring_clk``
   * - length
     - at most 800 flops
   * - partition chains
     - at the top, chain T + W p + j passes through chain j of ``u_port<p>``, where T is the number of the top's own chains and W the partition's chain count, and the top's own chains pass through no partition

Apart from the chains, every scan flop (cell ``SDF*``) of each module must be on exactly one chain, and every chain of each partition instance on exactly one chain of the top. Flops of other types, which are the synchronizers, are not checked here.

The Verilator model runs on one thread, its C++ is compiled with four jobs (``CHECK_JOBS``), and the flops start from values drawn from a fixed seed. A run therefore repeats exactly.

The script prints one line per chain with the traced flop count and inversion, the simulated delay and inversion, and PASS or FAIL with the reasons, then ``scan_shift LEVEL: PASS`` or ``FAIL``. It exits with 1 on any failure. A missing or unreadable netlist, a cell without a model, a Verilator error, a crash and a time-out (``--timeout``, 5400 s for the build and for the run) are failures too.

Four-state simulation
---------------------

``scripts/four_state/four_state.py`` simulates a level with Icarus Verilog 13 in four-state mode. It runs on the synthesized netlists and the cell models, because Icarus cannot read the RTL. Elaboration stops on a failed internal assertion at the member selects of arrays of packed structures in ``rbe_req_pipe`` (``table_rdata[t].valid``). It also rejects the assignment of whole unpacked arrays in ``rbe_coordinator`` and cannot find the package constant ``CMD_SHADOW`` inside a loop there. The SRAM models assign the package variables of ``rbe_macro_activity``, which Icarus does not accept either. The script simulates copies of them with those counts removed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - stimulus
   * - ``core_clk``
     - 909 ps period
   * - ``ring_clk``
     - 10 ns period, started 1.234 ns after ``core_clk``
   * - resets
     - every reset input of the level is asserted from time zero for eight ``ring_clk`` cycles. The ring-domain resets are released on a falling edge of ``ring_clk``, and the core-domain resets on the next falling edge of ``core_clk``
   * - ``host_rsp_ready``, ``host_bisnp_ready``, ``dev_req_ready``, ``dev_birsp_ready``
     - high, as an idle sink
   * - every other input, with ``test_mode``, ``scan_en`` and ``scan_in``
     - low

From the release of the core reset, every bit of the control outputs is sampled on each falling edge of ``core_clk`` for 400 cycles and must be 0 or 1. The clear of the decoder tables (256 cycles) ends within that window.

The control outputs are those outputs in the port tables of the Kingaroy-RBE interface document that a neighbour acts on without a valid to qualify them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - output
     - level
   * - ``host_req_ready``, ``host_birsp_ready``, ``dev_rsp_ready``, ``dev_bisnp_ready``
     - both
   * - ``host_rsp_valid``, ``host_bisnp_valid``, ``dev_req_valid``, ``dev_birsp_valid``
     - both
   * - ``dev_flush_req``, ``ring_out_valid``
     - both
   * - ``coord_ack``, ``coord_drained``, ``coord_flushed``, ``coord_old_clear``, ``coord_open``
     - ``rbe_port``

The data buses and the beat marks ``host_rsp_local``, ``host_rsp_drop`` and ``dev_req_drop`` are read only with their channel's valid, and ``scan_out`` only in shift. They are not checked.

The script prints one line per control output with its width, the number of its bits seen unknown during reset (column ``x early``), its value at the end, and PASS or FAIL with the first cycle at which each failing bit was unknown. The ``x early`` column shows that the flops really started unknown. The last line is ``four_state LEVEL: PASS`` or ``FAIL``, and any failure, a missing file, a compile error, a crash or a time-out exits with 1.

Running the checks
------------------

The targets read existing netlists and never run synthesis or place and route. Each netlist is a make variable, and before routing the partition's checks are given a placed netlist instead (``SCAN_PORT_NETLIST=build/rbe_port/3_place.v``). The scan shift simulation needs a stitched netlist, and every netlist must be written without supply pins, which the cell models do not have.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - netlists (variable and default)
     - run time
   * - ``scan-shift-port``
     - ``SCAN_PORT_NETLIST``, ``build/rbe_port/6_final.v``
     - 2 minutes, most of it the Verilator build
   * - ``scan-shift-top``
     - ``SCAN_TOP_NETLIST``, ``build/rbe_top/6_final.v``, with ``SCAN_PORT_NETLIST``
     - 8 minutes, 7.5 of them the Verilator build
   * - ``scan-shift-negative``
     - ``SCAN_NEGATIVE_NETLIST``, the same as ``SCAN_PORT_NETLIST``
     - 4 minutes
   * - ``four-state-port``
     - ``FOUR_STATE_PORT_NETLIST``, ``build/rbe_port/1_synth.v``
     - 25 s
   * - ``four-state-top``
     - ``FOUR_STATE_TOP_NETLIST``, ``build/rbe_top/1_synth.v``, with ``FOUR_STATE_PORT_NETLIST``
     - 13 minutes, 11 of them Icarus elaboration
   * - ``four-state-negative``
     - ``FOUR_STATE_PORT_NETLIST``
     - 30 s

Icarus takes far longer to elaborate the top than eight times the 10 s it needs for one partition, for a reason not found. The cell models are remade by ``make cell-models`` when their script changes.

Negative cases
--------------

Each negative target corrupts a copy of a good netlist and requires the check to fail with the expected line. A crash or a missing file therefore cannot pass for a detection.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - fault
     - expected line
   * - ``tests/cases/scan_corrupt.py skip``
     - the SI connections of two neighbouring flops are swapped, and the first of them shifts into itself
     - ``FAIL rbe_port: 1 of N scan flops are on no chain``
   * - ``tests/cases/scan_corrupt.py enable``
     - SE of one flop in the middle of a chain is tied low, which the trace does not see
     - ``scan_out[k] ... FAIL scan_out does not follow scan_in``
   * - ``tests/cases/four_state_lost_reset.py``
     - the register behind ``dev_flush_req`` takes its own output as D and loses its reset
     - ``dev_flush_req ... FAIL unknown after release``

Named faults
------------

``scripts/bench_faults/bench_faults.py`` (``make bench-faults``, a step of CI) runs the top's testbench on copies of the RTL, each with one one-line fault of ``scripts/bench_faults/faults.json``. Each fault names a file of ``rtl/``, the line as it stands, the line that replaces it, the run that must catch it and a text that the run's error must hold. The script builds the bench with Verilator from the file lists of ``designs/rbe_top.json`` and the macro models of ``signoff/rbe_top.toml``, under ``build/checks/bench_faults``, and runs it with seed 1 and the 909 ps ``core_clk``. The RTL as it stands must give BENCH PASS in each named run, and each fault must give BENCH FAIL with an ERROR line holding its text. A line found other than once, a build error, a crash, a time-out (1,200 s a build or a run) or a run without a BENCH line fails the script. The repository's RTL is never written.

The list holds the faults that sign-off's random draws may leave out and that a run is written to catch. Both faults below keep the flush of back-invalidate entries from holding off a flip, and both are caught by the walk of ``+test=batch`` over the slices of port 0: each move there keeps the BIRsp of a snoop that the old owner took before the fence, checks that the batch is still busy once the open read and the BIConflict have completed, then sends the old owner's write to the snooped line with its completion held at the device, returns the BIRsp, and checks that the batch is still busy.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - fault
     - change
     - error of ``+test=batch``
   * - ``flush_mask_and``
     - ``rbe_bi_tracker``: ``flush_mask_next = (flush_mask & capture_select) & ~retire_select``. The flush mask never takes an entry, so ``coord_flushed`` stays high and no request through a captured entry is counted
     - batch moving slice 0 of port 0 done with a snoop of the old owner unanswered
   * - ``hit_never_counted``
     - ``rbe_req_pipe``: ``counted = !s3_hit``. A request through a live BI entry is never counted against its slice, captured or not
     - batch moving slice 0 of port 0 done with the old owner's write to its snooped line open

On ``tests/cases/bench_fault_equivalent.json``, which swaps the operands of the OR in the flush mask, the run passes and the script must fail with ``flush_mask_swapped ...: FAIL, +test=batch passes the fault`` (``make bench-faults-negative``, a step of ``make own-negative``).

Surviving mutants
-----------------

Sign-off's mutant run of the top (``signoff run signoff/rbe_top.toml --only mutants``) was last made on the working tree after dffe72e, with the eleven runs of the top's testbench at the 10 ns ring clock: ``+test=latency``, ``+test=opcodes``, ``+test=backpressure``, ``+test=tag_exhaustion``, ``+test=bi_snoop``, ``+test=rebind``, ``+test=batch``, ``+test=local``, ``+test=core_reset``, ``+test=ring_reset`` and ``+test=power_virus``. It caught 29 of the 30 mutants drawn over all modules and 19 of the 20 in control logic. One more mutant of the first draw, ``access_start`` stuck at 1 in the ring node of ``u_port6``, was proved to change no output and was replaced. The run leaves two survivors, both in the pending move of ``rbe_port_ctrl`` and drawn in ``u_port2`` and ``u_port3``, and the argument below holds for every partition.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mutant
     - change
   * - 29
     - ``flip`` stuck at 0 in ``flip && pending_valid``, the condition under which ``rmap_owned`` takes ``pending_owned``. The owned bit keeps its value at the flip.
   * - 97
     - ``cmd_fence`` inverted as the load condition of ``pending_owned``. The bit takes ``cmd.entry_valid`` in every cycle without a FENCE command and keeps its value at a FENCE.

No sequence that the interface allows makes either mutant change a register, so no test can catch them. The proof rests on three facts of the RTL and one rule of the interface.

#. The coordinator sends a LOAD only while no batch is busy and the partition is closed. It sends SHADOW and FENCE commands only in a batch, sets ``entry_valid`` in every FENCE, and never sends ABORT. In the design as written, ``pending_owned`` is therefore 1 whenever ``pending_valid`` is 1.
#. ``rmap_owned`` of a slice is set by a valid LOAD of that slice and written at a flip with ``pending_owned``, which is 1 by the first fact. Only a core reset clears it, and that reset also clears ``pending_valid``. The coordinator and every partition leave reset on the same edge.
#. A partition's command register loads ``coord_cmd_data`` on every edge, and the coordinator changes that bus only when it issues a command.
#. Software names in a batch only a slice whose old host and window own it (Kingaroy-RBE interface, section Register ring), and ownership is the reverse map's (section Address translation). ``rmap_owned`` of the moving slice is therefore 1 when its FENCE arrives, and stays 1 until the flip by the second fact.

Mutant 29 differs from the design only at a flip with ``pending_valid`` set. There the design writes 1 into an owned bit that is already 1, and the mutant leaves that bit at 1, so both hold the same state in every cycle.

Mutant 97 differs only in ``pending_owned``, which is read only at a flip with ``pending_valid`` set. From the partition's FENCE to the flip the coordinator sends it no command, because it waits in its drain and flush steps and refuses a LOAD while busy. By the third fact the command register holds the FENCE, with ``entry_valid`` set, over that whole stretch. The coordinator toggles the generation on the edge at which it starts the first resync command. The generation then passes one flop in the partition before the flip, and the resync command passes one flop in the coordinator and one in the partition, so it reaches the command register on the edge at which the flip writes the reverse map. The mutant's ``pending_owned`` is then 1, as in the design.

A bench that drives ``rbe_port`` alone could catch both mutants, either with a FENCE whose ``entry_valid`` is clear or with a flip of a slice that has no owner. The coordinator never sends either. The top's sign-off runs only the top's testbench, and the partition's own bench sends no coordinator command.

Partition run
~~~~~~~~~~~~~

Sign-off's mutant run of the partition (``signoff run signoff/rbe_port.toml --only mutants``) runs the top's testbench on the mutated partition and numbers its own draw. Although the design file names ``u_port0``, the mutated ``rbe_port`` stands in for all eight partitions, and the failures of its runs show on every port. Against the bench of commit 6ea3108 it left nine survivors. Six of them are caught by the runs named below, which were extended for them in commits a638b5e, fc54bc8 and 8e8cb44. Commit f3aba4e adds a second round to ``+test=tag_exhaustion`` that returns the responses oldest first, the order its single round had before.

The partition's run also takes a bench of the partition alone, ``tb/rbe_port_reset_tb.sv`` with ``+test=reset_readies``, which sign-off counts for coverage and mutants but not at a release. It drives the pins of ``rbe_port``, opens the port through a ring frame, and applies three core resets with every input valid high. No input ready may be high on an edge at which the registered core reset is low, nor until the port opens again. On the working tree after dffe72e the run first left mutants 15 and 22 as well, both of which keep one Req tag waiting for its NDR after the NDR has arrived. From commit f5c6830 the first round of ``+test=tag_exhaustion`` fills the Req pool with MemRd requests that expect both a DRS and an NDR, so every Req tag is freed by both kinds once before the second round fills the pool again. The table below lists both beside the six caught before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench
     - all modules
     - control logic
   * - commit 6ea3108
     - 26 of 30
     - 15 of 20
   * - commit 8e8cb44
     - 29 of 30
     - 18 of 20
   * - commit f3aba4e
     - 29 of 30
     - 18 of 20
   * - commit f5c6830, every run at the 10 ns ring clock
     - 29 of 30
     - 18 of 20

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - mutant
     - change
     - caught by
   * - 4
     - ``!rst_n || flip`` inverted in the clear of fence bit 26, so the bit is never set
     - ``+test=batch``, whose move of slice 26 of port 0 ends while a read on the slice is still open
   * - 10
     - bit 5 of the count of slice 9 stuck at 1 in the idle decode, so the slice is never idle
     - ``+test=batch``, whose move of slice 9 of port 0 never flips
   * - 15
     - ``!lookup_drs`` stuck at 0 in the NDR clear of tag 17, so an NDR never frees the tag
     - ``+test=tag_exhaustion``, whose second round finds one Req tag missing
   * - 22
     - ``lookup_drs`` stuck at 1 in the NDR clear of tag 83, so an NDR never frees the tag
     - ``+test=tag_exhaustion``, as mutant 15
   * - 27
     - bit 2 of ``lookup_index`` stuck at 0 in the select of tag 184, so a response to tag 188 also frees tag 184
     - ``+test=tag_exhaustion``, which returns the held responses newest first, so that the response to tag 184 comes late and is dropped
   * - 93
     - the compare with slice 31 inverted in the reverse-map write at the flip, so a flip that moves any other slice gives slice 31 an owner
     - ``+test=rebind``, which snoops every slice without an owner after the flip
   * - 97
     - the reset of the count of slice 22 lost
     - ``+test=batch``, which resets the core with two requests open on every slice of port 0 and then moves each slice in its own batch
   * - 103
     - ``core_reset_n`` stuck at 0 where it enables the load of ``rmap_owned`` of slice 18, so a LOAD never gives the slice an owner
     - ``+test=batch``, whose snoop to slice 18 before its move is answered as unowned

The other three survivors change only what the interfaces leave open, so no run can require the design's behaviour in their place. They are not proved equivalent, and they stay survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - change
   * - 6
     - bit 13 of ``held_data`` stuck at 0 where the ring node answers a held frame while the core domain is in reset
   * - 108
     - ``crossing_core_rst_n`` stuck at 1 in the reset of ``reg_valid`` in the core half of the ring node
   * - 109
     - ``!reply_head_valid`` stuck at 1 in ``pick_orphan`` of ``rbe_bi_tracker``, so an answer to an unowned snoop always goes to ``dev_birsp_`` before a host's BIRsp

Mutant 6 changes one bit of the ``data`` field of a frame answered with ERROR. The Kingaroy-RBE interface (section Register ring) and the Kingaroy-RBE integration document (section Register ring) give ``data`` a meaning only for a DONE read, and the node answers an unknown address with zero data, so software takes nothing from the data of an ERROR frame.

Mutant 108 raises ``reg_valid`` on the first edge of a crossing reset when the core half would start an access on that edge, and differs nowhere else. Under a core reset the port control takes the same reset on the same edge and keeps it on the next, so the pulse has no effect. Under a ring reset alone the pulse carries the access of the frame that the reset drops. A read has no effect, and a write reaches its register. The design makes the same write when ``ring_rst_core_n`` falls one core cycle later, and from that cycle on both hold the same state. The ring reset is asynchronous to ``core_clk``, and a write frame lost to a ring reset may or may not have reached its register (Kingaroy-RBE integration document, section Resets), so no check of the documents can tell the mutant from the design.

Mutant 109 sends the same BIRsps as the design, in another order and with other delays. The interface leaves the order on ``dev_birsp_`` free (section Back-invalidate) and bounds no BIRsp delay. A host's BIRsp waits only while the device keeps the orphan queue filled with snoops to slices without an owner. The specification states the alternation of the two sources for ``host_rsp_`` but not for ``dev_birsp_``. Once it is stated, a run can check it and catch the mutant.

Limits
------

The scan shift simulation is two-state and has no delays. It checks the connection of the chains, not their timing, which the shift mode of the timing constraints covers. No capture cycle is run, and the D paths and the release of ``scan_en`` are not exercised. The scan enable and ``test_mode`` nets are not traced, and a fault on them is seen only when it breaks the shift. A lockup latch or any other cell on a chain is reported as a broken chain.

The four-state simulation checks the netlist, not the RTL, and X-optimism of RTL statements is not examined. Gate models can be pessimistic where logic reconverges, which would show an X that the silicon does not have. Only one reset sequence with idle inputs is run, and outputs other than the control outputs are not checked.

Both simulations depend on the hand-written clock-gate model and on the Yosys reading of the Liberty functions.
