Routed partition against its RTL
================================

The sign-off check ``rtl`` compares the routed partition with the RTL that ``designs/rbe_port.json`` names. It pairs each flop of the final netlist with the RTL register of the same name, proves that paired registers take the same next state from matching states, and searches for partners of the registers that names leave unpaired. In the first full sign-off run (``runs/port_signoff_first.rst``) it failed, and ``signoff run signoff/rbe_port.toml --only rtl`` on the same database gave the same points again:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 384 s
           fail outputs: 8 of 275 outputs differ from the RTL: dev_birsp_data[0], dev_birsp_data[1], dev_birsp_data[2], dev_birsp_data[3], dev_birsp_data[4] and 3 more
           fail registers: 1063 of 6829 registers' next states differ from the RTL: u_bi.entry_offset[1][0], u_bi.entry_offset[1][10], u_bi.entry_offset[1][11], u_bi.entry_offset[1][12], u_bi.entry_offset[1][13] and 1058 more
           note: compared only with scan_en = 0
           note: 328 registers of the RTL have no partner: u_counters.count[28][7], u_counters.count[28][6], u_counters.count[28][5], u_counters.count[28][4], u_counters.count[28][3] and 323 more
           note: 265 registers of the final netlist have no partner: _52815_, _52816_, _52817_, _52818_, _52819_ and 260 more

Clocks and edges (6,693 of 6,693 registers), resets and sets (6,693) and macro inputs (694) were proved equal, and scan is compared with ``scan_en`` held at 0 as the [[inserted]] entry says. Scan muxes, clock gates and reset values are therefore not involved.

Provenance of the netlist
-------------------------

The routed netlist was built from the current RTL. The synthesis stamp in ``build/rbe_port`` is named after the hash of the present synthesis inputs, and the floorplan stage's hash is that of the present ``1_synth.v``. A fresh synthesis of the current RTL in a scratch folder, with ``flow/synth.tcl`` unchanged but for its output folder, is byte for byte the same as ``build/rbe_port/1_synth.v`` (SHA-256 ``407e8126...``). ``6_final.v`` holds the same 7,014 scan flops, 4 other flops and 154 clock gates, under the same instance names.

``make synth-port BUILD=...`` cannot serve for such a scratch synthesis. ``flow/rbe_port/config.tcl`` sets ``build_dir`` to ``build/rbe_port``, so the Yosys step would overwrite the partition's own netlist whatever ``BUILD`` says.

Cause
-----

Synthesis reshapes the partition's arrays before it maps them to flops, and ``rename -wire`` then names each flop after the reshaped word. The check pairs registers by name, so such a flop is compared with another bit of the RTL, or with nothing.

Widened words
   Each element of an array written in a loop has a write port of its own, and the memory passes of ``synth`` merge the ports of neighbouring elements into wide ones. ``u_counters.count`` became 8 words of 36 bits in place of 32 of 9, and ``u_bi.line``, ``u_bi.entry_slice``, ``u_bi.entry_offset``, ``u_ctrl.rmap_host_table``, ``u_ctrl.rmap_window_table`` and ``u_ctrl.rmap_owned`` became two words of 16 elements each. The flop ``u_counters.count[1][1]`` holds bit 1 of element 4, and ``u_counters.count[0][10]`` has no RTL register of its name.

Narrowed words
   Bit lanes that are only ever written with zeros were dropped from the bodies of the three back-invalidate queues, and the remaining lanes were numbered from 0: 62 of 64 bits in the host BISnp queue, 12 of 24 in the orphan queue and 18 of 24 in the reply queue. Their flop ``body[w][0]`` holds RTL bit 2, 8 or 6 of word ``w``.

Dropping those lanes, and the constant reserved bits of ``dev_birsp_data`` and ``host_bisnp_data``, is correct. The registers have no reset and are only loaded with zeros, and the interface document defines the reserved fields as zero. The 8 outputs differ only through RTL registers with no partner, and they are proved equal once the queues pair as written (below), so they need no fix of their own and no configuration entry.

The 1,063 registers fall into three groups. The split comes from a copy of the routed database in which the 2,729 flops of the widened words were renamed after their RTL elements by an OpenROAD script. The check then left 372 registers and the same 8 outputs, all in the back-invalidate queues:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 278 s
           fail registers: 372 of 7163 registers' next states differ from the RTL: u_bi.u_host_queue.body[0][0], u_bi.u_host_queue.body[0][10], ...
           note: 22 registers of the RTL have no partner: dev_birsp_data[5], dev_birsp_data[4], dev_birsp_data[3], dev_birsp_data[2], dev_birsp_data[1] and 17 more

The 22 RTL registers without a partner are the zero bits that synthesis removed: ``dev_birsp_data[5:0]``, ``host_bisnp_data[1:0]`` and the low bits of the orphan and reply queue heads.

.. list-table::
   :header-rows: 1

   * - group
     - registers
   * - flops of widened words, paired with another RTL bit
     - 145
   * - registers that read them, or that the search could not place while they were wrongly paired: BI owner 128, BI entry state 104, request pipe 137, response pipe 143, tag counts 17, queue heads 16, ``coord_drained`` 1
     - 546
   * - back-invalidate queue bodies with renumbered lanes (294), their heads (76) and ``dev_birsp_data[7:6]`` (2)
     - 372
   * - total
     - 1,063

Fix
---

Arrays are mapped to flops as written, ahead of ``synth``, in ``flow/synth.tcl``:

.. code-block:: tcl

   yosys proc
   memory -nowiden

``synth`` then finds no memory left to reshape, and every flop keeps the name of its RTL element and bit. The pass is called through ``yosys`` because Tcl's own ``proc`` command hides it. ``-nordff`` was tried as well and gives the same named flops, so it is left out. The RTL and the sign-off configuration are correct and stay as they are. A [[retimed]] entry would only move these points onto random cycles, and nothing was retimed.

The change was checked on a scratch synthesis with it, linked into a floorplan database by ``flow/floorplan.tcl`` (``NETLIST`` and ``BUILD_DIR`` set), and judged by a copy of the configuration whose ``files.synth`` and ``files.odb`` name those two files:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 254 s
           fail pending/*: nothing fails under the pending row rbe_port:rtl: remove the row
           note: compared only with scan_en = 0
           note: not a full proof: 64 of 22145 compare points rest on 20000 random cycles (u_bi.entry_slice[0][5], u_bi.entry_slice[0][6], u_bi.entry_slice[10][5] and 61 more)

Outputs (275 of 275) and registers (7,102 of 7,166) were proved equal, and the 64 random runs of 20,000 cycles found no difference. The only failure is the pending row, which must go once the rebuilt partition passes.

================================== ================== ======================= ==================== ===================
netlist                            outputs            registers               undecided            verdict
================================== ================== ======================= ==================== ===================
routed, as built                   8 of 275 differ    1,063 of 6,829 differ   63                   OPEN
routed, widened words renamed      8 of 275 differ    372 of 7,163 differ     66                   OPEN
synthesis with the change          275 of 275 proved  7,102 of 7,166 proved   64, none in random   passes but for the
                                                                              runs                 pending row
================================== ================== ======================= ==================== ===================

The change moves the synthesis figures very little:

============================================ ============ ===========
synthesis of ``rbe_port``                     as built     with change
============================================ ============ ===========
flops                                        7,018        6,999
standard cells                               30,454       30,706
cells without buffers and ties               28,519       28,641
cell area (um2)                              7,093.2      7,085.6
setup slack at SS, ideal clocks, no wires    +176.4 ps    +176.2 ps
============================================ ============ ===========

The new netlist has 19 flops fewer, and the check proves it equal to the RTL.

Not checked
-----------

- The partition has not been rebuilt. ``make synth-port`` picks the change up through the hash of ``flow/synth.tcl`` and redoes every stage after it, and the whole sign-off (``equiv``, ``gatesim``, timing, the scan chains) must then run on the new layout. The ``rtl`` rows above come from an unplaced floorplan database with open scan inputs.
- A placement by the place scripts as they stood could not be judged: its netlist holds an instance and a net both named ``scan_enable_north0``, and Yosys stopped on reading it (``ERROR: Cannot add cell `\scan_enable_north0' because a signal with the same name was already created``). The rebuilt partition will meet the same error in ``rtl`` and ``equiv``.
- The 64 points that rest on random cycles (bits 5 and 6 of ``u_bi.entry_slice`` in each of the 32 entries) were not examined. The same bits, under their widened names, were undecided before the change too (60 of the 64).
- The top level takes the same ``flow/synth.tcl``. Synthesized with the change, it keeps the same 8,214 scan flops under the same names, with 24,565 cells without buffers and ties against 24,543 without the change. Its ``rtl`` check was not run.
