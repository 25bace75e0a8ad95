Kingaroy-RBE design review
==========================

Before design work began, the plan of the block was checked against its requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case, and the Kingaroy-RBE specification and interface document carry its fix. R13 to R17 were found later by reading the plan, and each held for the plan as it was then written.

Every finding is covered by a testbench run, a Murphi model or a flow check. The runs are those of the Kingaroy-RBE specification, section Verification, and the models are described in the Kingaroy-RBE model checking document. The result column gives what has run on the design as it stands in this repository: every testbench run passes (the run table in runs/ names the commit), and both Murphi models pass. Both levels were rebuilt again in the second closure build and routed, and both have had full sign-off runs (``runs/port_closure_second.rst``, ``runs/top_closure_second.rst``); their misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A host's read to line L matches a live BI entry for L and is held in the pipeline. The host's BIConflict for L queues behind it while the host keeps its BIRsp until BIConflictAck, so the port stops for all 16 hosts.
     - high
     - No request waits on a BI match. It is forwarded in order with the conflict bit set and counted in BI_MATCHES. BIConflict is never fenced and is tracked until its ack.
     - message model (host holds BIRsp until ack), ``+test=bi_snoop``
     - bench runs pass, models pass
   * - R2
     - A write passes the fence check on the edge at which the fence bit lands, but the counter increments two edges later. The coordinator samples zero and flips with the write still at the device.
     - high
     - A request counts from its fence-check edge, and increments in flight keep the slice busy. Each fence change is acknowledged, and the drain status has a fixed latency that the coordinator counts.
     - pipeline model, ``+test=rebind``
     - bench runs pass, models pass
   * - R3
     - The device snoops the moving slice every cycle and the owner answers each snoop some 20 cycles later. Some entry of the slice is always live, so a flush that waits for none never ends.
     - high
     - The flush waits only for the entries live when the fence took effect, held in a mask that never grows. Later snoops keep their recorded owner across the flip.
     - message model (liveness with a continuous snoop stream), ``+test=rebind``; ``+test=batch``, whose moves of port 0 each wait for the BIRsp of a snoop taken before the fence
     - bench runs pass, models pass
   * - R4
     - A MemSpecRd takes a tag and a count but never completes, so the tag leaks and the slice never drains. A MemInv and a MemWr with equal host tags collide, and a snooping read frees its tag on the first of its two responses.
     - high
     - Separate Req (0 to 255) and RwD (256 to 383) pools. Each entry records the responses its opcode expects and is released on the last. Opcodes without a completion take no tag or count. Local completions follow the same table.
     - ``+test=opcodes``, message model
     - bench runs pass, models pass
   * - R5
     - A local poisoned DRS for an unmapped read is paired by the data path with the next device data beat, and every later read on the port returns the previous read's data. A dropped stale DRS shifts the data the same way.
     - high
     - ``host_rsp_local`` marks a local completion (the data path supplies a poisoned beat) and ``host_rsp_drop`` marks a dropped DRS (the data path discards one beat).
     - ``+test=local``, ``+test=core_reset``
     - bench runs pass
   * - R6
     - An output channel's incoming ready decides the transfer in the same cycle. Registering it repeats or loses a header under back-pressure, and driving the whole skid buffer from it does not fit 292 ps with about 130 loads on ``host_bisnp_ready``.
     - high
     - Ready drives only the head register's hold select and two state flops, and the skid entry loads whenever the head is full. Each channel is one cluster at its pins, and the four ready inputs are budgeted by name.
     - ``+test=backpressure``, placement timing of the ready ports
     - bench run passes; ready ports timed after extraction in the first full sign-off runs, where the top misses setup by 143.3 ps at host_rsp_ready[0]
   * - R7
     - A core reset alone resets the generation, fences and reverse map but not the decoder SRAMs. A half-written shadow can become active, snoops go to reset owners, and the first request after power-up reads an unknown valid bit.
     - high
     - A core reset clears both tables (256 cycles), sets every owner to none, aborts the batch and keeps every core port closed until software reloads the tables and sets PORT_CTRL.enable.
     - ``+test=core_reset``, four-state simulation
     - bench run passes; four-state simulation passes on both synthesized netlists
   * - R8
     - After a core reset the tags are free while the device still holds some 200 old ones. Tag 0 is reused at once, and the late response to the old tag 0 completes the new request with the wrong data and decrements the wrong slice.
     - high
     - A reset epoch in the upper bits of the device tag advances at every core reset. Stale responses are dropped, a stale DRS with a drop beat.
     - ``+test=core_reset``
     - bench runs pass
   * - R9
     - A core reset in the middle of a ring write leaves the ring side's request raised while the core side's handshake restarts, so the write repeats or is lost. A ring reset alone makes a phantom write, and frames reach core registers held in reset.
     - high
     - Each reset is synchronized into both domains and resets both halves of every crossing. Core-register frames get ERROR during a core reset, and the core side acts only on a request that rises after both sides were idle.
     - ``+test=core_reset``, ``+test=ring_reset``, crossings check at sign-off
     - bench runs pass; crossings passed on the synthesized partition only
   * - R10
     - A 105 um square core sized from the first synthesis holds the netlist and six macros at 52%, but the clock tree, timing repair and about 2,200 SRAM hold buffers take the routed partition to 55 to 60% after the outline is frozen.
     - high
     - The outline is sized from the scan-inserted netlist plus that growth at the frozen ``SLICES`` value, about 105 um by 111 to 121 um, and the top is about 160 um wide.
     - utilization script on the routed partition
     - 50.9% in the routed partition (``scripts/routed_utilization.tcl``), within two points of 52%
   * - R11
     - A request writes one tracker, a response reads one, and the shadow table is written only during a rebind. At most four of the six SRAMs are accessed in a cycle, so the power virus cannot access every SRAM every cycle.
     - high
     - Both decoder tables are read on every request and chosen by generation afterwards. All three trackers are read at every response's index and selected afterwards.
     - ``+test=power_virus`` with its SRAM-enable assertion
     - bench runs pass
   * - R12
     - With 0.8% of the drop kept for the partition and 1.6% for the top, the M8 and M9 mesh alone uses about 11 mV of the top's share at 1.25 times power. A partition fed over whole M6 pins shows under 1 mV, and the drop along its M6 straps falls in neither run.
     - medium
     - The drop at virus power is split 0.4% to the partition and 2.0% to the top. The partition's run is fed where the top's M7 straps cross its M6 pins, and the upper grid is sized from an early top IR run.
     - IR runs at both levels
     - partition 0.551% on VDD and 0.586% on VSS, above its 0.4%; top 3.46% on VDD and 18.3% on VSS, above its 2.0%, with the drop in the channels between partitions
   * - R13
     - During a flush the owner answers a snoop for a dirty line with its writeback. The slice is fenced, so the writeback is completed locally and its data discarded, and the line is lost when the slice changes hands.
     - high
     - A request from the recorded owner of a live BI entry to that entry's line is forwarded through the entry's slice and DPA offset whatever the fence, generation or decoder entry. The flip waits for drain and flush to hold together.
     - message model, ``+test=rebind``; ``+test=batch``, whose moves of port 0 each wait for the old owner's write through the entry captured at the fence
     - bench runs pass, models pass
   * - R14
     - A request stalls under back-pressure between its table read and its fence check while two batches flip. It is then checked against a fence it never read, passes, and reaches a slice its host has lost.
     - high
     - The stretch between table read and fence check never stalls, and back-pressure closes the input instead. A request of the previous generation is checked against the fence bits from before the flip, and a batch is done only when every partition reports ``coord_old_clear``.
     - pipeline model, ``+test=batch``, ``+test=tag_exhaustion``
     - bench runs pass, models pass
   * - R15
     - After a core reset the data path still holds write data and read beats of headers from before the reset, so it pairs the first new headers with old data.
     - high
     - Each port raises ``dev_flush_req`` as part of a core reset and stays closed until ``dev_flush_ack``.
     - ``+test=core_reset``
     - bench runs pass
   * - R16
     - Snoops outstanding at a core reset lose their entries. A late BIRsp then retires a new snoop that reused the entry, or the device waits for BIRsps that never come.
     - high
     - The reset epoch is carried in the host-side BI tag, and stale BIRsps are dropped and counted in BIRSP_DROPS. Software must cancel or reissue every snoop the device had outstanding before it enables the port.
     - ``+test=core_reset``, ``+test=bi_snoop``
     - bench runs pass
   * - R17
     - A snoop to a slice with no owner, as after a reset or before a load, has no defined outcome and would hold a tracker entry with nobody to answer it.
     - medium
     - It is answered at once with BIRspI on ``dev_birsp_``, takes no entry, and is counted in BI_NO_OWNER.
     - ``+test=bi_snoop``
     - bench runs pass

Top clock tree
--------------

The top's own clock trees (Kingaroy-RBE specification, section Top clock trees) replaced the tool's tree after the first full sign-off. The proposal was reviewed the same way, against the requirements and the plan only, before it was built. The fixes below are in the specification and in ``flow/rbe_top/clock_tree.tcl``. The result column gives what the clock tree step measured (``runs/top_clock_tree.rst``) and, where it has run, sign-off's timing group and flat timing on the routed top (``runs/top_route_closure.rst``, ``runs/flat_timing_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - C1
     - Every row gets a delay line of the same length, and the clock gates hang on its stages. A stage with 10 or 28 gates (2.06 fF each) is 37 or 84 ps slower at SS, so the coordinator's group in row 3 is 19 to 66 ps late against the 45.45 ps port skew limit. The 49 registers in channel 3 have no tap.
     - high
     - Each line is cut from its own measured arrivals at SS and FF. Gates hang on branch buffers of at most four gates each, never on the line, and move to the stage that balances their registers. Registers in channels join the group of the nearest row and strip.
     - clock tree step, per group arrivals
     - row 3 west within +25.7 ps of the target at SS after the cut; port skew after routing 62.0 ps in the closure pass, 54.6 ps in the second closure build (the east line of row 6 early after extraction), open
   * - C2
     - The east groups shared the clock with their partition only up to the channel split. The 430 ps (SS) below it that is not shared costs 75 ps of setup at SS and 46 ps of hold at FF through the derates, against 32 and 20 ps for the west groups.
     - medium
     - The east line of each row is fed from the trunk's last split in the channel next to the row, and the root buffer stands at the pin, with no channel split.
     - clock tree step, sign-off timing
     - east groups +21 ps at SS at the tree step; boundary hold met in flat timing (worst +0.6 ps in the closure pass, +9.5 ps in func in the second closure build)
   * - C3
     - The ``ring_clk`` tree was rooted at channel 3 with its taps at the partitions' south edges, whose mean height is 419 um, so its last branches were 111 and 5 um long and the even partitions 28 ps late at FF.
     - medium
     - The ring taps stand at the row centres, and each feeds its partition by the same route, 52.92 um down the strip and 66 um along the channel.
     - clock tree step, sign-off timing of the ring hops
     - ring groups within +11.5 ps at SS; ring clock slew 72.9 ps at TT on 2 pins in the closure pass, 55.2 ps and met in the second closure build
   * - C4
     - 117 um stages of the trunk reach 88 ps of slew at TT at the next buffer, over the 60 ps limit.
     - medium
     - A repeater every 58.32 um, and one buffer for each direction at every split.
     - sign-off clock slew
     - trunk slew 21 ps at every stage; clock slew at TT met in the second closure build (55.2 ps)
   * - C5
     - The lines were matched to the partition's largest insertion (281 ps at SS), while its boundary registers span 194 to 281 ps, so crossings were off by up to 87 ps at SS.
     - medium
     - The lines match the mean arrival of the partition's port registers at SS and FF, which the partition's view step writes beside its Liberty views.
     - clock tree step
     - lines cut to 247.1 / 154.9 ps in the closure pass, and to the rebuilt partition's 265.5 / 162.8 ps in the second closure build
   * - C6
     - The partition's insertion shrinks to 0.633 of its SS value at FF, a line stage to 0.591, and whole stages leave up to 19 ps of error.
     - low
     - Each cut takes the stage with the smaller worst error over SS and FF together.
     - clock tree step
     - every core group within -0.9 and +25.7 ps at SS and -15.5 and +8.2 ps at FF

The re-cut of the clock gates and leaf drivers at global route (the specification's section Top clock trees, ``flow/rbe_top/clock_recut.tcl``) was added after this review, in the second closure build, as a correction of the same cuts on routed wires. It has not been reviewed the same way; its effect is recorded in ``runs/top_closure_second.rst`` (every port register within -27.0 and +18.7 ps of the mean at global route, 54.6 ps of port skew after extraction). The shorter trunk that the top's input hold needs would change the clock architecture and is to be reviewed before it is built.

Re-cut on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO of the third closure build re-cuts the top's lines on the extracted layout (the specification's section Top clock trees, ``flow/eco_recut.tcl``). The review, from the requirements, the plan and the specification's section only, read its first form, which aimed every line at the mean of the top's port registers with a threshold of 10 ps, before the build. E4 changed the target before the build. The other findings stand as listed, with what was done about each. The balancing of the partition feeds was added after the review, once the build's own extraction showed the partitions 59 ps apart, and has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - check
   * - E1
     - A move takes its cells' load from one stage to the other, which the prediction from the old stage delays ignores. Half of a 67 ps stage's load moved one stage up lands near -26 ps, not at the predicted -4 ps.
     - high
     - Not modelled. Only cells more than 15 ps off move, in one round.
     - arrival of each moved group on the final extraction
   * - E2
     - The fresh global route routes the clock nets again, so the coupling that the re-cut corrected can change with them.
     - high
     - Not done. Routing the clock nets first under a non-default rule and keeping them fixed would remove it.
     - port skew on the final extraction
   * - E3
     - Hold padding and setup repair use the first extraction, which has no wires for the moved pins and the new stages.
     - high
     - Not done. The order re-cut, clock route, extraction, repair, data route would remove it, at the cost of a second detailed route.
     - hold at SS and FF on the final extraction against the repair's own figures
   * - E4
     - Aiming at the top's mean moves the west groups, which matched their partitions, about two stages early against them, and costs 24 ps of hold at FF on paths into the partitions.
     - high
     - Done: each line aims at its row's partition port registers (pin arrival plus the views' mean), so only the east cells move.
     - flat timing, boundary hold by row
   * - E5
     - The input reference register is chosen when the constraints are read. Chosen from stale arrivals, every input budget can shift by a stage.
     - medium
     - The second session reads the constraints after the re-cut. Sign-off chooses the reference again on its own extraction.
     - sign-off hold on input paths
   * - E6
     - A gate's new branch buffer loads its stage, and the gates left on the old buffer get faster. The prediction includes neither.
     - medium
     - Each moved gate gets a branch buffer of its own. Not modelled.
     - arrival of unmoved gates beside moved ones
   * - E7
     - Leaf drivers of one group move independently, so registers of one channel can end a stage apart, and the chains were threaded on the old arrivals.
     - medium
     - Not done. The ECO pads the hold of every short endpoint, chain links included.
     - hold in shift on the final extraction
   * - E8
     - The specification gave 10 ps and omitted the buffer removal and the repair order.
     - medium
     - Done: the section gives the 15 ps threshold with its reason, the removal and the order.
     - reading
   * - E9
     - Moves are chosen at SS against the mean before the move, so the spread around the new mean can reach about 27 ps.
     - low
     - The target is now the partition's arrival, which does not move with the top's cells.
     - port skew at SS and FF on the final extraction
   * - E10
     - Added stages and hold buffers add clock power in the strips, after the last grid change.
     - low
     - IR and power are run on the layout that the ECO writes.
     - sign-off's ir and power on the final layout

The rebuilt third closure build ran the ECO twice on one routed layout (``runs/top_closure_third.rst``). The checks named above gave these results. Port skew on the final extraction was 61.4 ps after the first run and 51.7 ps after the second, against 45.45 ps. The one round of re-cut therefore leaves E1 and E2 open. E3 proved more than low: repair on the first extraction's wires let the tool's hold repair place a 134 ps buffer on a ready path, and setup at SS fell to -121.9 ps once the layout was routed again. IR and power on the ECO's layout pass (E10).

Sign-off also found three faults of the ECO that the review had not named. Each was fixed in commit ecb5400, and the second run passed the checks that they had failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - check
   * - E11
     - The output-port buffers left the partition pin on a net that kept the port's name, so the netlist joined each ``scan_out`` port to its own buffer's input (12 loops and fighting drivers).
     - high
     - The partition pin moves to a net of its own, and the port keeps its net.
     - sign-off's structure, equiv, rtl and gatesim
   * - E12
     - Both sessions read the constraints before the extracted wires, so the input and output budgets' reference register was picked on arrivals without wires.
     - high
     - The repair session reads the wires first. The first session still reads the constraints before it extracts, and only its report depends on that pick.
     - the reference register of the ECO's reports against sign-off's
   * - E13
     - The tool's hold repair judges setup room on the first extraction's wires, which the new route does not leave.
     - high
     - The tool's hold repair is left out. The ECO's own padding stays, with its 20 ps setup margin.
     - setup at SS on the final extraction (-13.4 ps after the fix)

Clock alignment rounds on the routed top
----------------------------------------

Two more routed ECO rounds were run on the top (``runs/top_clock_alignment.rst``): delay chains beside each register group's clock input, and SLVT hold padding of the input paths. No review was held before them. These findings come from their own runs and from reading the scripts. Neither round is in the final stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - check
   * - E14
     - A round that routes the whole layout again moves whole clock lines by -42 to +23 ps at SS, so a prediction made on the previous wires cannot hold the port registers within 45.45 ps.
     - high
     - Open: an ECO route that keeps the unchanged clock nets' wires. None has been written.
     - group means per line on the round's own extraction
   * - E15
     - Chain cells were measured in a line stage that drives a longer wire than a chain cell does; in place they were 3 to 4 ps faster a cell.
     - medium
     - The trim round measures every chain cell where it stands.
     - ``clock trim: ... measured in N chains`` lines
   * - E16
     - The partition-input buffers cut nets whose extracted wires the repair no longer sees, and 219 of them reached up to 4 ns of slew once routed.
     - high
     - Open: repair those nets on estimated wires before the route.
     - slew pins on the round's extraction
   * - E17
     - The trim round's endpoint padding finds the instance of a pin by splitting OpenSTA's pin name, which fails on escaped names (``invalid command name "NULL"``; cause read from the code, not confirmed by a rerun).
     - high
     - Open: look the instance up through OpenSTA's pin object.
     - a trim run that reaches its route

Partition views and the fourth routed round
-------------------------------------------

Findings that led to the partition views' input slew limit and to the fourth routed ECO round of the top (``runs/top_vt_round.rst``). They come from the runs named there and from reading the scripts and the kit's LEF; no review was held before the round.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - check
   * - E18
     - ``write_timing_model`` gives the partition's input pins no ``max_transition``, so the top's repair left 693 ps of slew at a partition pin, and flat timing missed setup inside the partition by 106.0 ps.
     - high
     - ``flow/abstract.tcl`` adds a 150 ps limit to every data input of the views at each corner; the clock pins keep the sign-off's clock slew limit.
     - ``view input slew limit`` lines of the abstract logs; flat timing
   * - E19
     - The router, given a routed layout, moves the neighbours of the nets that it routes, so every ECO round so far routed the whole top again and moved its clock lines (E14).
     - high
     - ``flow/kept_route.tcl`` routes only the changed nets, with every other net held as special wiring of the same shapes, and checks after the splice that every kept net has exactly its shapes.
     - ``kept route:`` lines; the splice check fails on a corrupted shape
   * - E20
     - Delay chains need new cells and wires on the clock; the kit's three threshold flavours of a clock buffer share one outline and pin layout, so a buffer's delay can be set without touching a wire.
     - medium
     - ``flow/eco_vt.tcl`` chooses each clock buffer's flavour on the routed extraction, with a bound on the slew at its loads.
     - predicted against measured variance after each choice; port registers after the kept route
   * - E21
     - A first version of the choice pooled both clocks in one variance and pulled the ``ring_clk`` groups toward ``core_clk``.
     - medium
     - The variance is taken within each clock.
     - the ``ring_clk`` port registers in the partition's dry run
   * - E22
     - The router does not hold a new route to the corner-spacing and end-of-line rules against wires that it sees as special wiring: sign-off's routing check of the fourth round's layout found 214 violations (112 corner spacing on M2, 89 on M3, 12 end-of-line keep-out on M3 and M5, 1 end-of-line spacing on M3), each between one changed net and one kept net, while the router reported 0 markers.
     - high
     - The sixth round (``flow/eco_close.tcl``) finds the seams with the router's own check on the spliced layout, against the first ECO's markers, and routes both nets of each seam again with every other wire kept (E25); sign-off's routing check went from 214 violations to 5 (runs/top_close_round.rst). Closed by the eighth round, which lets the router route the changed nets among the others as normal nets (E29): sign-off's routing check finds 0.
     - sign-off's routing check
   * - E23
     - The flavour choice bounds the slew only at each buffer's own loads. A slower buffer also slows the edge that passes through the logic cells below it, and sign-off found 19 ``ring_clk`` pins over 60 ps at TT (worst 78.86 ps at ``ring_out_data[35]$_DFF_P_/CLK``), against one pin at 60.66 ps before.
     - medium
     - Closed by the sixth round. The 19 pins are on two leaf nets of the ``ring3`` branch whose wires are long (18 ps of wire delay to ``ring_out_data[35]``), not behind logic cells as first thought: each leaf is split in two (E26), and sign-off's clock slew passes.
     - sign-off's clock slew at TT
   * - E24
     - The fifth round (``flow/eco_fix.tcl``) repaired on the fourth round's extraction and padded 27 more endpoints; its route of 156 changed nets left one marker and a setup path at -45.1 ps on the flow's extraction.
     - medium
     - Not taken into the final stage; the stage runs by name (``make fix-top``).
     - ``routed ECO fix_after`` lines
   * - E25
     - The router's own design rule check, run on a spliced layout with every net read as a normal net, sees the seams that the route did not: on the fourth round's layout it finds 621 markers and on the first ECO's 454, and the 270 that are new include 113 corner-spacing markers on M2 and 89 on M3 against sign-off's 112 and 89. Markers whose only source is one net are in both layouts and sign-off does not report them.
     - high
     - ``flow/eco_close.tcl`` takes the markers that are new against the first ECO's layout as seams and routes the nets that they name again, up to six passes after the first route (``flow/close_route.sh``). The corner-spacing markers fell from 223 to 9 in four passes and then stayed at 3 to 5; sign-off found exactly the last pass's five two-source markers. The passes do not yet drop the one-net markers from the nets that they route again, and they do not reach zero; a scratch trial that routed the last seams' nets with their neighbours within 2 um made more seams (17 corner-spacing markers), and one that routed only the seam nets under a double-spacing rule left three of the five after two passes. Closed by the eighth round's route (E29): sign-off's routing and drc checks pass.
     - ``routed close, seam check`` lines; sign-off's routing check; the report reader stops with ``FLW-0651`` on a damaged report
   * - E26
     - A clock leaf's slew at its far registers is set by its wire as much as by its driver: a split that kept the near half on the driver left three pins at 87.0 ps at SS, because the driver stood between the halves.
     - medium
     - Each half gets a buffer at its centre and the driver drives the two buffers; the register clock pins went from 82.1 ps to 58.2 ps at SS on the flow's extraction, and sign-off's clock slew at TT passes.
     - ``routed close: register clock pins' slew`` lines; sign-off's clocks check
   * - E27
     - Slew repair on the extracted layout put a buffer (``wire27293``) on the coordinator's broadcast wire to ``u_port7``, whose estimate was met and whose route missed setup by 45 to 47 ps on the flow's extraction. In flat timing the broadcast went from +12.5 ps to -16.5 ps at SS. Two long nets across a partition (``place7881/A`` at 502.0 ps, ``wire9896/A`` at 419.5 ps) stay over the slew limit, since no buffer can stand over the partition.
     - medium
     - The seventh round (``flow/eco_swap.tcl``) takes data cells to faster or slower threshold flavours, which moves no wire; it took the top's own setup at SS from -47.1 to -2.5 ps. The eighth round routes every net with a load over 80% of its slew limit on M4 and above, with a stronger driver where it had a small buffer: the broadcast in flat timing is at +34.5 ps, and two partition inputs are left over the views' 150 ps limit and one cell input 1.7 ps over 320 ps. Open: the three.
     - ``routed ECO swap`` lines; flat timing; sign-off's electrical check
   * - E28
     - On the host input paths the setup room at SS is smaller than what the hold need at FF costs at SS: the SLVT hold buffers give about half their SS delay at FF, and measured in place a padded path took 72 ps at SS for 23 ps at FF. With the input budgets referred to one register and 5% derates on some 700 ps of clock path at SS, a capture group that sits a few ps early at SS and late at FF against the reference leaves no window (``g_port_regs[5]`` against the reference register in the fourth round: -22 ps at SS, +16 ps at FF, before derates).
     - high
     - Open. Flavour swaps of data cells found nothing more (seventh round); register flavours (E31) took hold at FF from -12.2 ps on 214 endpoints to -9.0 ps on 83. Per endpoint, a pad with 2.5 times its FF delay at SS would leave 90 of the 214 short. The fix at the cause is a shorter clock insertion, or a tree whose branches to the reference register and to the host groups hold the same cells and stage count, so that they track between corners; neither has been designed.
     - sign-off's slack check (setup -0.8 ps at SS, hold -9.0 ps at FF)

The router's own route and register flavours
--------------------------------------------

Findings of the eighth and ninth routed ECO rounds of the top (``runs/top_mend_round.rst``). They come from the scratch measurements and runs named there; no review was held before the rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - check
   * - E29
     - The router can route the changed nets on the database itself, among the other nets as normal nets, if the global router is given only the nets whose wires are cleared: it then holds the new wires to every rule, seams included. Its check of the whole layout finds some 550 markers that its repair does not reduce, nearly all between the supply rails or cell pins and clock nets under the tree's double-spacing rule, and each iteration passes over the whole layout (8 to 15 minutes).
     - high
     - The eighth round (``flow/eco_mend.tcl``) routes its changed and long nets so, for six iterations; of the seventh round's five seams one was left (``net26280`` against the ``u_port0`` outline), and its own long nets' strengthened drivers in the channels left two shorts on M2, which sign-off's lvs found. The tenth round (``flow/eco_short.tcl``) routed those nets again with the two drivers back at BUFx3; sign-off's routing, drc and lvs checks pass. Open: the 554 markers that the router keeps reporting, which make each of its iterations pass over the whole layout.
     - the router's markers by iteration; sign-off's routing and drc checks
   * - E30
     - On a routed database the router can stop with ``DRT-1231`` (a pin without access point) on nets that the round did not touch, 33 min into the route.
     - medium
     - The route step names those pins' nets in ``mend/access.txt`` and exits with 3; ``flow/mend_route.sh`` runs it again with their wires cleared too, up to three attempts. In the top's build with the RTL of dffe72e the router stopped so in four attempts, each about 50 minutes in and on another pin, every one after the first the SE pin of an SDFHx1 on a scan-enable leaf net; a standalone ``pin_access`` gave those pins an access point. A start at the edit step empties ``mend/access.txt``, so a resume goes in at the route step (``MEND_FROM=route``). The cause is open (``runs/rtl_mends.rst``).
     - ``routed mend:`` lines of the route step
   * - E31
     - The SLVT flavour of the host input registers has less setup time at SS and less hold time at FF than the LVT one, so a swap gains on both sides of the window (+4.5 ps setup, +2.0 ps hold at ``g_port_regs[5].u_host_rsp.out_data[33]``); RVT gains hold and loses setup.
     - medium
     - The eighth and ninth rounds choose the flavour of each register within 1 ps of a miss by the worse of its data pin's setup and hold slack. Hold at FF on the flow's extraction went from -12.0 to -9.0 ps.
     - ``routed mend:`` and ``tune:`` lines
   * - E32
     - The timer's incremental update right after ``swapMaster`` is not to be trusted: reports read -1,092.9 and -1,496.5 ps of setup where the next report read -2.3 and -5.1 ps, and the eighth round's register step, which read slacks after each swap, took 280 registers to RVT and left setup at -5.0 ps at SS.
     - medium
     - The ninth round (``flow/eco_tune.tcl``) checks its register choices on a timing from scratch (``sta::delays_invalid``) and returns any that lost; it kept all 79 and took setup at SS to -1.4 ps. The cause in the timer was not looked into. The partition's flavour round (``flow/rbe_port/flavour.tcl``) read -439.8 ps after its six swaps, and its final stage, timed from scratch, +5.1 ps; that round's choices rest on the misread too, and the final stage and sign-off judge its result. In the top's clean build with the RTL of dffe72e, the seventh round's first pass read -958.5 ps at SS after its swaps, and its second pass, timed again, -7.8 ps (``runs/rtl_mends.rst``).
     - ``tune:`` lines
   * - E33
     - The timer removes no common-path pessimism between an input budget's reference register and the capturing register: the worst host input hold path at FF shows 0.0 ps of clock reconvergence pessimism, though both clock paths share the root and the first split's upward branch (about 128 ps at FF), while a register-to-register path from the same capturing register gets 53.9 ps. The 5% derates thus act on the whole insertion of both registers on every host input path, about 70 ps at SS and 44 ps at FF, and not only below the tap as the section Top clock trees of the specification assumes.
     - high
     - No ECO recovers it (E28). Sign-off, flat timing and the hand-off now count the top's budgets from the mean as a number (C3, ``constraints/rbe_top_signoff.sdc``), and the flow keeps the reference register, which it needs with two corners in a session. The shorter insertion of the Kingaroy-RBE clock insertion change, which gains 0.1 ps at each check for every ps removed, is not built.
     - a scratch session on the tenth round's layout with sign-off's FF extraction (``runs/top_mend_round.rst``); the top's sign-off and flat timing with the budgets from the mean (``runs/top_budget_number.rst``)
   * - E34
     - Two partition inputs stayed over the views' 150 ps slew limit with BUFx12f and BUFx24 drivers 100 to 200 um away: the wire's own resistance and capacitance set their slew, and SLVT drivers left 159.6 and 158.8 ps.
     - medium
     - The eleventh round (``flow/eco_repeat.tcl``) gives each such input a repeater in the channel 4 um outside the partition's edge; sign-off's electrical check passes at every corner.
     - sign-off's electrical check
   * - E35
     - A rebuild from a clean clone does not repeat the committed layout: the tree stage's threaded legalization and mirroring mirrored 16,354 or 16,355 cells at 10 threads, depending on scheduling, and the top built on the rebuilt partition reached -249.3 ps of setup at SS in its seventh routed round against the committed -47.1 ps.
     - high
     - Open. Every stage now legalizes and mirrors on one thread (``legalize_serial``), which repeated twice at the tree stage on one machine (16,355 cells). On a new machine of the same kind, ``make signoff`` from a clean clone of fded954 mirrored 16,354 cells at the tree stage and gave the partition +13.7 ps of setup and +6.9 ps of hold at FF, the figures of the layout committed before the rebuilds, against +15.5 and +7.0 ps on the first machine. One build folder on one machine repeats; two machines need not. The top's last round therefore also reads sign-off's view of its own layout (E37). ``signoff/pending`` row clean_rebuild.
     - ``runs/port_rebuild_repeat.rst``
   * - E36
     - In the rebuild of E35, the sixth routed round's setup repair took the coordinator's broadcast into ``u_port7`` and ``u_port6`` to -249.3 and -110.0 ps at SS. ``repair_timing`` ended with two BUFx3 LVT repeaters on the broadcast (``place8135``, ``place8138``) on HB3xp67 SLVT hold-buffer masters, driving 24 and 18 fF at 403 and 303 ps of slew, and three HB3xp67 hold pads on BUFx2 masters. Its own table ended at -1.8 ps and its final line read -178.5 ps. ``report_equiv_cells`` lists no hold buffer among the cells equivalent to BUFx3, so the resizer gave masters across families that it does not treat as equivalent, which looks like a fault in restoring its own moves. The committed layout holds no such swap.
     - high
     - Reproduced in a scratch session from the rebuild's fourth-round database (the same five swaps, the same -178.5 ps). Returning the five cells to their masters from before the repair gave +0.9 ps of setup at SS. Every stage now repairs through ``repair_timing_checked``, which compares masters before and after and returns each cell that moved between a buffer and a hold buffer; on the same database it returned the five cells and left +0.9 ps. The build of the RTL of dffe72e (started at 9ada18e, finished at 8654b2d) ran with it to its end: in its logs the check returned 6 hold buffers in the top's first ECO and 9 cells in its sixth round (among them ``place8478``, ``wire25568`` and ``wire26992`` on the broadcast into ``u_port7``, from hold-buffer masters back to BUFx2 and BUFx3), and none in the other stages that repair, and the top signed off (``runs/rtl_mends.rst``).
     - ``runs/port_rebuild_repeat.rst``, section The top's setup miss
   * - E37
     - In the rebuild of both levels by ``make signoff`` from a clean clone of 053eee2, the top's sign-off failed slack on six endpoints: output setup on ``host_rsp_data[83]`` and ``host_bisnp_data[255]`` at SS by 9.5 and 7.6 ps, three scan links by up to 4.8 ps of hold at FF and ``host_bisnp_data[454]`` by 0.1 ps of output hold at FF. The flow's own timing had put the two outputs at +35.7 and +37.7 ps. The flow's SDC counts the output budgets from a reference register, sign-off's from the mean as a number (E33, C3). On these two outputs the flow's timing stood about 45 ps looser at SS than sign-off's, where on inputs it is the stricter. Cause, from a scratch OpenSTA session on the top's tree-stage database of the rebuild at fded954 (``report_checks -format full_clock_expanded`` with the flow's SDC, slow corner): for ``host_rsp_data[83]`` the capture clock path to the reference register ``g_port_regs[0].u_dev_req.out_data[0]`` carries the same late-derated delays as the launch path (``core_clk_root`` 31.09 ps in both) and no reconvergence credit (0.00), while a register-to-register path in the same session shows the early derate on its capture path (27.12 ps) and 26.65 ps of credit. OpenSTA thus takes the reference register's arrival at the path's own side of the derate: late for setup and early for hold. For an output that side is the capture and favours the check, for an input it is the launch and hurts it; sign-off takes the mean arrival as a number. No flow round sees such an output. In the sixth round the repair check of E36 returned 200 cells that ``repair_timing`` had moved between buffers and hold buffers, and setup went from the resizer's -13.0 ps to -7.2 ps.
     - high
     - A twelfth routed round, ``flow/eco_settle.tcl``, takes each endpoint that sign-off lists in ``flow/rbe_top/settle_endpoints.tcl`` to its session slack plus its sign-off miss plus 4 ps, by threshold flavours with no wire moved. Two output inverters went from RVT to LVT (+23.8 and +25.4 ps in the flow's timing), and four registers from LVT to RVT (+7.0 to +11.2 ps of hold). The list is read from a sign-off run of the layout that it mends, so it belongs to that build. Since the partition rebuilt at fded954 on a new machine came out with the other tree-stage mirroring (16,354 cells, E35), the round also reads sign-off's view of its own extraction: ``flow/settle_view.tcl`` times the eleventh round's layout with the sign-off SDC, one mode and one corner a session, and every endpoint under 4 ps joins the list, up to 40, worst first. The extraction is still the flow's, so sign-off's own figures can differ by a few ps.
     - sign-off's slack check on the twelfth round's layout, ``runs/release_rebuild.rst``
   * - E38
     - In the top's build with the RTL of dffe72e the tree builder copied two ring-clock gates in the west strip (``clone_1__38648_``, ``clone_1__38695_``). The ICGx1 copy drives two registers 121 um apart, and the other copy's clock input ends 245 um of wire from a BUFx12 SLVT driver. The first ECO's re-cut hung the first copy on the ring clock's first stage to bring its port registers into the skew window. Four pins stood at 325.8 to 338.9 ps against the 320 ps slew limit at SS from the tree stage on. The sixth round leaves nets driven by a clock gate as they are, and the eleventh round stopped (FLW-0730), since the driver had no faster flavour.
     - high
     - Mended in the eleventh round (``flow/eco_repeat.tcl``, 8654b2d): a net behind a register clock pin over 60 ps at SS, or a clock net with a pin over its limit, gets a clock buffer beside its gate's output or clock repeaters along its buffer's long wire. On the round's routed extraction the four registers stand at 44.0 to 49.7 ps of slew at SS and the gate's clock input at 131.9 ps, with no register clock pin over 60 ps and no slew violation; the registers came about 96 ps earlier at SS, within the ring clock's port-register window of 5% of its 10 ns period (the 45.45 ps window that the scratch trials were read against is ``core_clk``'s).
     - ``runs/rtl_mends.rst``, sections The eleventh round stopped and The eleventh round with the clock mend; sign-off's clocks and electrical checks on the rebuilt top

Review of the clock insertion change
------------------------------------

The Kingaroy-RBE clock insertion change was reviewed as the plan was, from the requirements, the specification and the proposal alone, with stage delays estimated by a scratch model of each stage (the driver fitted to the kit's Liberty tables, the wire a ladder of the platform's layer RC; 308 to 356 ps at SS for the present trunk against the measured 311 to 349 ps). The model is not kept in the repository. The proposal carries the fixes below; nothing of it is built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - check
   * - C1
     - A BUFx24 stage over 116.64 um of M7 into a branch point takes 53 ps at SS in SLVT against the 38 ps that the 190 ps trunk target allows; root to tap would take 222 ps at SS and 166 ps at FF, and the 120 ps FF target fails in any flavour, since the wire alone takes 46 ps at every corner.
     - high
     - Trunk cell changed to BUFx16f SLVT (198 ps at SS, 149 ps at FF, 55 ps of slew at TT, computed), targets restated.
     - the computed stage delays, to be measured when built
   * - C2
     - Wire delay does not shrink at FF, so the trunk's FF delay is 0.70 to 0.75 of its SS delay, not 0.63; with the proposal's other terms the hold gain at FF is 11.1 ps with BUFx16f SLVT and 8.1 ps with BUFx24 LVT, against a 9.0 ps miss.
     - high
     - Gains restated (about 22 ps of setup at SS and 11 ps of hold at FF), as margin on top of C3.
     - sign-off's slack check on the rebuilt top
   * - C3
     - The requirements leave about 320 ps inside the block and the specification counts the budgets from the mean clock arrival; neither charges a derate to the outside launch, which the reference register does with the block's own tree, about 35 ps at SS and 22 ps at FF.
     - high
     - Measured in scratch sessions on the eleventh round's layout: with the budgets counted from the mean as a number, func has no miss at any corner (setup +2.6 ps at SS, hold +2.2 ps at FF). Taken up for sign-off, flat timing and the hand-off in ``constraints/rbe_top_signoff.sdc``, with the means per corner stated in the integration note. The flow's constraints keep the reference register, which is stricter by the same derates, so the committed layout stands without a rebuild.
     - sign-off's slack check on the eleventh round's layout (``runs/top_budget_number.rst``)
   * - C4
     - The hold case rests on a minimum host input delay of 0 ps.
     - medium
     - The SDC sets minimum delays of 0 ps on every port; the specification's section Timing budgets, the integration note and the proposal now state it.
     - sign-off's sdc check (port budgets)
   * - C5
     - The taps spread 38 ps at SS on equal branches and the pins 32 ps with alignment buffers, so without them the 15 ps pin window has no means, and a row 9 ps late at FF uses up the hold gain.
     - medium
     - An alignment step measured on the extracted layout stays, its delay counted in the insertion.
     - port skew in sign-off's clocks check
   * - C6
     - The 53.9 ps of reconvergence credit on a register-to-register path is more than 10% of the 440 ps insertion at FF, so the review took it for an SS figure.
     - low
     - It is an FF figure: the late and the early arrival at the common leaf buffer differ by the derates and by the early and late slews. The proposal now says so.
     - the scratch session's report (``runs/top_mend_round.rst``)
   * - C7
     - The cost counts one pass of the routed ECO chain, where the present alignment took the fourth to tenth rounds, and the partition's tree script is new work.
     - low
     - Cost restated.
     - none
