Clock tree and global route of the partition, first trial
=========================================================

The clock tree (``4_cts``) and global route (``5_1_grt``) of ``rbe_port`` were run on a copy of the placed partition of the current commit (1c87a3e, whose placement inputs are those of 0569a8f), in a folder of their own at 4 threads.

.. code-block:: text

   cp build/rbe_port/3_place.odb build/route_trial/
   make groute-port THREADS=4 PORT_ROUTE_DIR=build/route_trial PORT_PLACED=build/route_trial/3_place.odb

Both stages load the SS and FF libraries as two corners in one session, with the SRAMs' typical view at both under the SDC's 10% derate, and time ``func`` only. The tree is built of BUFx12 (LVT) with its wires estimated on M5. The ten SRAM clock pins are taken off ``core_clk`` before the tree and hung on the register tree after it. The SDC is then read again with ``::clock_tree_built`` set, so that the port budgets count from the registers' mean arrival, and ``repair_timing`` repairs setup and hold at both corners ahead of legalization. Global route uses M2 to M6 for signals and M4 to M6 for the clock, with adjustments of 0.5 on M2, 0.3 on M3 and the platform's 0.25 above. A pass through both stages took 6 to 7 minutes, 1 min 14 s of it in the router.

First run
---------

In the first run each SRAM clock pin joined the nearest leaf net of the tree, and the repair margins were 10 ps. Global route found no overflow, but setup missed at SS and hold at FF.

.. code-block:: text

   global route slow: setup WNS -22.9 TNS -170.9, hold WNS 22.1 TNS 0.0 ps
   global route fast: setup WNS 266.6 TNS 0.0, hold WNS -1.6 TNS -4.8 ps

The failing setup paths run from the ready inputs (``dev_birsp_ready`` first) to the enables of clock gates. The input budget counts from the registers' mean arrival, and the gate ``_52664_`` was clocked 120 ps ahead of it, so these checks carry the least slack in the block. Between the slacks estimated after the tree and those at global route, setup lost 33 ps and hold 9 ps, which margins of 10 ps could not cover.

The nearest leaf also served the SRAMs badly. The tag SRAM of bank 0 landed on a leaf that clocks gates, 49 ps ahead of the ungated registers' mean at SS, and the BI payload SRAM, whose two clock pins add 50 fF to a register leaf, 42 ps after it.

Second run
----------

Each SRAM now has a BUFx12 of its own, driven from the input net of the nearest leaf buffer that clocks registers with no gate in between. The margins were raised to 40 ps for setup and 20 ps for hold, from the losses above. The second run met both checks at both corners, with no overflow.

.. code-block:: text

   [INFO RSZ-0032] Inserted 902 hold buffers.
   global route slow: setup WNS 10.9 TNS 0.0, hold WNS 25.4 TNS 0.0 ps
   global route fast: setup WNS 278.7 TNS 0.0, hold WNS 13.6 TNS 0.0 ps
   Total          1642843        355070           21.61%             0 /  0 /  0

The worst setup paths are still clock-gate enables (``u_req.s3_gen`` to ``_52747_`` at +10.9 ps, then ``dev_req_ready``). The worst hold at FF is ``u_bi.line[0][407]`` to ``u_bi.match[8]`` at +13.6 ps. A repeat with the final scripts, which differ from the second run only in comments and reports, gave the same figures.

=========================== =============== =============== ===============
figure                      placement       first run       second run
=========================== =============== =============== ===============
setup WNS, SS (ps)          +58.2           -22.9           +10.9
setup TNS, SS (ps)          0               -170.9          0
setup WNS, FF (ps)          +297.1          +266.6          +278.7
hold WNS, SS (ps)           +17.4           +22.1           +25.4
hold WNS, FF (ps)           -16.1           -1.6            +13.6
hold TNS, FF (ps)           -103.6          -4.8            0
overflow                    not routed      0               0
hold buffers                none            582             902
standard cell area (um2)    4,924.1         5,299.0         5,351.5
growth over placement       none            +7.6%           +8.7%
design area, utilization    7,273 um2, 46%  7,648 um2, 49%  7,701 um2, 49%
=========================== =============== =============== ===============

Placement figures have ideal clocks and the placement's wire estimate. The others are at global route with propagated clocks. Instances rose from 33,531 to 36,955 in the second run.

Clock tree
----------

The tree has 1,067 buffers on 158 roots, 31 of them delay buffers that balance latency, plus the six SRAM buffers. The arrivals below are the mean of early and late at each clock pin, measured on ``4_cts.odb`` of the second run with placement-estimated wires.

============================== =========================== ===========================
sinks                          SS (ps)                     FF (ps)
============================== =========================== ===========================
core_clk, ungated (2,074)      325.8 to 347.7, mean 338.9  180.8 to 195.6, mean 188.6
core_clk, behind gates (4,797) 276.5 to 346.7, mean 318.3  151.9 to 191.4, mean 176.1
ring_clk (147)                 188.5 to 201.6              101.8 to 109.3
SRAM clock pins (10)           350.4 to 389.8              195.9 to 229.8
============================== =========================== ===========================

The registers of ``core_clk`` thus spread over 71 ps at SS and 44 ps at FF. At global route, ``report_clock_latency`` gives 271.0 to 424.2 ps at SS and 148.9 to 242.9 ps at FF, early and late with derates, and ``report_clock_skew`` gives 223 ps at SS. That skew pairs a register with the clock pin of the gate ``_52767_``, which runs ahead of its registers by construction.

Open points
-----------

``scan_en`` drives 7,168 scan-enable and clock-gate pins straight from the port, and the single BUFx2 behind ``test_mode`` drives seven gates. Case analysis holds both constant in ``func``, and the placed netlist has them unbuffered. At global route ``scan_en`` is one net (GRT-0281) with 73.9 ns of slew against a limit of 320 ps, and seven pins on the ``test_mode`` net reach 576 ps. Both must be buffered at placement before ``shift`` can pass.

The SRAMs are clocked 11 to 51 ps after the ungated registers' mean at SS. The bank 0 tag SRAM is the latest, since its nearest register leaf is 33 um away, and its inputs held the worst hold after the tree (+11.0 ps at FF, short of the 20 ps margin). The reason the hold repair stopped short was not examined.

The tree is built without dummy loads, because the tree builder found no physical master for its dummy cell (CTS-0118). M1 carries only the cells' pins and stays outside the routing range, so it has no adjustment. The new settings change the hash of every ``rbe_port`` stage, so the next ``make place-port`` rebuilds the floorplan and placement.

Not run or not checked: ``shift`` mode, the typical corner, extraction, detailed routing, antennas, DRC and sign-off.
