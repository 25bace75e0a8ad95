Placement checks on bad floorplans
==================================

The place step (``flow/place.tcl``) ends with checks that fail the step on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. Each was run once on a bad input at commit 1c87a3e, from a copy of the partition's ``2_floorplan.odb`` changed by a short script, with ``BUILD_DIR`` pointing at a scratch folder.

================================================ ======================================================== ======
bad input                                        what the step printed                                    exit
================================================ ======================================================== ======
an SDC with a misspelled port                    1 constraints match nothing                              1
no output delays on the channels                 212 unconstrained endpoints                              1
tag bank 1 moved onto tag bank 0                 macro ... u_rf.u_macro overlaps ... (5 placement checks) 1
decoder table 0 moved out of the core            DPL-0036 detailed placement failed, before the checks    1
VDD pin of the BI payload memory disconnected    nothing: the step passed                                 0
================================================ ======================================================== ======

The first two rows were run while the flow was written; the others on the commit above.

The last row shows that the unconnected-supply check cannot be reached this way, because the step runs ``global_connect`` just before the check and reconnects the pin. A supply pin that no connection rule names does reach it. On commit 8812f25, ``tests/cases/bad_supply.tcl`` narrowed the floorplan's VDD rule to every instance but the BI payload memory and disconnected that memory's VDD pin, and the place step failed as it should (``make supply-negative``):

.. code-block:: text

   placement check failed: 1 supply pins unconnected
   [ERROR FLW-0301] 1 placement checks failed
