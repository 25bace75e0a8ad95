Hand-off views, first build
===========================

The views of both levels were built into ``build/handoff`` from the routed databases that the first full sign-off runs judged ("First full sign-off of the partition", "First full sign-off of the top"), the top's views were read back by OpenSTA and KLayout, and the IR budget of the block was summed from the two runs' IR results. The commands were ``make ir-budget``, ``make ir-budget-negative``, ``make handoff HANDOFF_STAGES=`` and ``make handoff-negative``, at four threads.

Databases taken as built
------------------------

``make handoff`` first makes ``gds-port`` and ``gds-top``. At the time of the build the stage hashes showed that these would have rebuilt both levels from placement:

============================ ======================= ==============================
stage                        ``rbe_port``            ``rbe_top``
============================ ======================= ==============================
floorplan                    current                 stale
power grid                   current                 current
placement, clock tree        stale                   stale
global and detailed route    no stamp                stale
finish, GDS                  no stamp                no stamp
============================ ======================= ==============================

The flow scripts, the SDC and the make files have changed since the databases were built, and the partition never had stamps for global route, detailed route, finish and GDS, because those steps were run by their recipes' commands. The stages were therefore left alone and the views taken from the databases as they stood, with ``HANDOFF_STAGES=``.

The databases are the ones sign-off judged. Their SHA-256 match the inputs of both runs' ``report.json``:

.. code-block:: text

   2ad9b629decb4737  build/rbe_port/6_final.odb
   7afad31084fd878f  build/rbe_top/6_final.odb

The final netlists copied into the hand-off are byte for byte sign-off's ``layout/final.v``, and the SPEF differs from sign-off's extraction only in its date line. The partition's LEF and Liberty are copies of the views the top was built on (``rbe_port.lef`` SHA-256 ``1895c6149cf6090a``, as in the top's ``report.json``).

Views
-----

``scripts/handoff_abstract.tcl`` writes the top's Liberty, one corner a session, and its LEF. It follows ``flow/abstract.tcl``, which cannot serve the top as it stands, because it reads no partition Liberty and every path through a partition would then drop out of the model. ``scripts/handoff_sdc.tcl`` writes the SDC of each level, mode and corner.

The SDC was first written once a mode. Written from a session with the slow corner alone, it reproduced sign-off's SS slack exactly but missed at TT and FF (func setup -658.6 ps at TT and -527.4 ps at FF against sign-off's -646.2 and -498.6). Written from a session with all three corners, it missed at SS too (-873.3 ps). Sign-off times each corner in a session of its own, and ``at_mean_arrival`` then names the register nearest that corner's mean, so the views now hold one SDC for each mode and corner. The files of one mode differ only in those reference pins.

Reads
-----

``make handoff-read`` read the top's netlist, the partition's Liberty, the top's SPEF and each SDC in six OpenSTA sessions, and every worst slack equals the top's sign-off figure:

.. code-block:: text

   handoff_read_sta func slow: 43263 instances, 8 rbe_port, 0 without a timing view
   handoff_read_sta func slow: 0 drivers unannotated, 0 partly annotated
   handoff_read_sta func slow: setup WNS -861.2 ps, hold WNS -319.4 ps
   handoff_read_sta func slow: rbe_top_slow.lib: 3818 ports of the netlist, 0 missing
   handoff_read_sta func slow PASS
   handoff_read_layout: build/handoff/rbe_top/rbe_top.gds: 187 cells, 44 layers, top cells rbe_top, empty cells fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
   handoff_read_layout: rbe_port: 8 placements in rbe_top, shapes on 36 layers, 151.20 x 105.84 um
   handoff_read_layout: build/handoff/rbe_top/rbe_top.lef: 1 cells, 22 layers, 3820 pins, macro rbe_top 185.76 x 943.92 um
   handoff_read_layout PASS

================ ================== ================== ================== ==================
session          sign-off setup     hand-off setup     sign-off hold      hand-off hold
================ ================== ================== ================== ==================
func SS          -861.2             -861.2             -319.4             -319.4
func TT          -646.2             -646.2             -307.2             -307.2
func FF          -498.6             -498.6             -294.6             -294.6
shift SS         -2,994.8           -2,994.8           -319.4             -319.4
shift TT         -520.6             -520.6             -307.2             -307.2
shift FF         +564.7             +564.7             -294.6             -294.6
================ ================== ================== ================== ==================

Each read was seen to fail on a damaged view. The partition's SPEF given for the top's fails the annotation, and the top's GDS cut at 50 MB fails KLayout's read:

.. code-block:: text

   handoff_read_sta func slow: FAIL parasitics: 26541 drivers unannotated, 20898 partly annotated
   handoff_read_layout: FAIL read: Unexpected end-of-file (position=49999986, record number=5504200, cell=rbe_port), in file: build/handoff/negative/cut.gds in Layout.read

IR budget
---------

``scripts/ir_budget.py`` takes the supply from each run's ``ir_drop_mv`` and ``ir_drop_pct`` (0.700 V, the typical corner), checks that the worst drop of its voltage tables is the figure of ``report.json``, and adds the partition's worst drop to the top's worst drop inside each placement. The top's analysis gives a partition one node, at its centre, so each placement has one node a rail. Every sum fails, as expected:

.. code-block:: text

   ir_budget: supply 0.700 V as analysed by sign-off, power x1.25, limit 3%
   ir_budget: partition worst 3.854 mV on VDD, 4.099 mV on VSS
   placement  rail nodes   top mV   sum mV  scaled %  result
   u_port3    VDD      1   24.238   28.092     5.016  FAIL
   u_port2    VSS      1   19.875   23.974     4.281  FAIL
   ir_budget FAIL: 0 of 16 sums within 3%, worst 5.016% on VDD at u_port3

A VSS table cut in its last line, a VDD line holding ``nan`` and a VDD table without the node of ``u_port5`` each failed for their own reason in ``make ir-budget-negative``:

.. code-block:: text

   ir_budget FAIL: build/h_ir/negative/cut/top/ir/VSS.voltage.csv: the last line is cut off
   ir_budget FAIL: build/h_ir/negative/mangle/partition/ir/VDD.voltage.csv: line 46347 does not parse: FILLER_51_2615,VDD,M1,142.3440,14.3100,nan
   ir_budget FAIL: no VDD node of the top inside u_port5 or at its pins

Not checked
-----------

- ``make handoff`` with its GDS dependencies has not run, and would rebuild both levels. Synthesis now maps arrays as written ("Routed partition against its RTL"), so the next views come from rebuilt layouts, and ``HANDOFF_STAGES=`` must not be used on those before sign-off has judged them.
- Only the top's views were read by the tools. The partition's SDC for func at SS was read once by hand with its netlist and SPEF and gave sign-off's +22.6 ps setup and +25.8 ps hold, with 240 drivers unannotated that were not examined.
- The top's LEF and Liberty are read by no level above the top, and their arcs were compared with nothing.
- The top's VSS drop in the channels (128.4 mV) lies outside every placement and so outside the budget sums.
- The specification states the IR shares in mV of 0.63 V, while sign-off analyses at 0.7 V. The budget uses sign-off's supply.

Second closure build
--------------------

``make handoff`` (at four threads) on the second closure builds of commit bf16182 (``runs/port_closure_second.rst``, ``runs/top_closure_second.rst``). Every stage stamp was current, so the views came from the databases that sign-off judged; nothing was rebuilt. KLayout read the top's GDS and LEF (``handoff_read_layout PASS``). OpenSTA read the top's netlist, its Liberty of each corner, its SPEF and its SDC of each mode, and gave the same worst slacks as sign-off, but each of the six reads fails on the parasitics:

.. code-block:: text

   handoff_read_sta func slow: 3 drivers unannotated, 0 partly annotated
   handoff_read_sta func slow: FAIL parasitics: 3 drivers unannotated, 0 partly annotated
   handoff_read_sta func slow: setup WNS -31.3 ps, hold WNS -73.9 ps
   handoff_read_sta func fast: setup WNS 94.0 ps, hold WNS -55.2 ps
   handoff_read_sta shift slow: setup WNS 553.1 ps, hold WNS -73.9 ps
   handoff_read_layout: rbe_port: 8 placements in rbe_top, shapes on 36 layers, 151.20 x 105.84 um
   handoff_read_layout: build/handoff/rbe_top/rbe_top.lef: 1 cells, 22 layers, 3820 pins, macro rbe_top 185.76 x 943.92 um
   handoff_read_layout PASS

The three drivers (``report_parasitic_annotation -report_unannotated``) are ``core_clk_west5_7_gates0/Y``, ``core_clk_west6_7_gates0/Y`` and ``core_clk_west7_7_gates0/Y``: branch buffers of the top's clock lines whose gates the re-cut at global route moved to the next stage, leaving them without loads and their nets without wires. The re-cut now removes a branch buffer that it leaves without loads (a trial at global route removed these three); not yet routed.

Third closure build
-------------------

``make handoff`` (at four threads) on the third closure build's rebuild (``runs/port_closure_third.rst``, ``runs/top_closure_third.rst``, flow of commit ecb5400). Every stage stamp was current, so the views came from the databases that sign-off judged; nothing was rebuilt. All seven reads pass. The routed ECO removes the buffers that the re-cut leaves without loads, so no driver is unannotated:

.. code-block:: text

   handoff_read_sta func slow: 43984 instances, 8 rbe_port, 0 without a timing view
   handoff_read_sta func slow: 0 drivers unannotated, 0 partly annotated
   handoff_read_sta func slow: setup WNS -13.4 ps, hold WNS -81.5 ps
   handoff_read_sta func slow: rbe_top_slow.lib: 3818 ports of the netlist, 0 missing
   handoff_read_sta func fast: setup WNS 113.0 ps, hold WNS -52.9 ps
   handoff_read_sta shift slow: setup WNS 601.9 ps, hold WNS -81.5 ps
   handoff_read_layout: build/handoff/rbe_top/rbe_top.gds: 211 cells, 45 layers, top cells rbe_top, empty cells fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
   handoff_read_layout: rbe_port: 8 placements in rbe_top, shapes on 36 layers, 151.20 x 105.84 um
   handoff_read_layout PASS

The slacks equal the top's sign-off run in every session. ``make handoff-negative`` on these views fails each read for its own reason:

.. code-block:: text

   handoff_read_sta func slow: FAIL parasitics: 24615 drivers unannotated, 23556 partly annotated
   handoff_read_layout: FAIL read: Unexpected end-of-file (position=49999992, record number=5420366, cell=rbe_port), in file: build/handoff/negative/cut.gds in Layout.read
