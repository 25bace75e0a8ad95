Named bench faults
==================

Two one-line faults of the flush of back-invalidate entries, and the runs that catch them. Every run below was made on the build machine with seed 1 and the 909 ps ``core_clk``; the scratch builds used the same Verilator command line as sign-off's bench, with the fault in a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - change
     - effect
   * - ``flush_mask_and``
     - ``rtl/rbe_bi_tracker.sv``, line 181: ``(flush_mask | capture_select)`` becomes ``(flush_mask & capture_select)``
     - the flush mask never takes an entry: ``coord_flushed`` stays high and ``bi_hit_masked`` low
   * - ``hit_never_counted``
     - ``rtl/rbe_req_pipe.sv``, line 279: ``counted = !s3_hit || s3_hit_masked`` becomes ``counted = !s3_hit``
     - a request through a live BI entry is never counted against its slice

Bench of 5608346
----------------

Each fault in a scratch build, all eleven runs of ``designs/rbe_top.json``: every run gives BENCH PASS for both faults. No run kept a BIRsp of the old owner open across the drain of a move, and no run held the completion of the old owner's request through a captured entry while the flip was due.

Bench of 312dcaf
----------------

``move_slice`` in ``+test=batch`` keeps the BIRsp of the snoop sent before each move, checks BATCH_CTRL.busy once the open read and the BIConflict have completed, then sends the old owner's write to the snooped line with its completion held, returns the BIRsp and checks BATCH_CTRL.busy again.

``make bench-faults`` in ``.ci/run`` from a clean clone of 312dcaf with an empty HOME (``build/ci/ci-bench-faults.log``):

.. code-block:: text

   design +test=batch: PASS (BENCH PASS, exit 0)
   flush_mask_and (rtl/rbe_bi_tracker.sv line 181): caught by +test=batch: ERROR cycle 68533: batch moving slice 0 of port 0 done with a snoop of the old owner unanswered
   hit_never_counted (rtl/rbe_req_pipe.sv line 279): caught by +test=batch: ERROR cycle 68863: batch moving slice 0 of port 0 done with the old owner's write to its snooped line open
   bench_faults: PASS (2 faults, 0 failures)

``make bench-faults-negative`` at 312dcaf, on the operand swap of ``tests/cases/bench_fault_equivalent.json``:

.. code-block:: text

   design +test=batch: PASS (BENCH PASS, exit 0)
   flush_mask_swapped (rtl/rbe_bi_tracker.sv line 181): FAIL, +test=batch passes the fault
   bench_faults: FAIL (1 faults, 1 failures)

``+test=batch`` ran 126 us of simulated time against 106 us with the bench of 5608346 (5.1 s of wall time in the scratch build).

Sign-off on the tree of 312dcaf, ``signoff run signoff/rbe_top.toml --only design,bench,coverage,mutants`` and the same for ``signoff/rbe_port.toml`` (scratch folders):

.. code-block:: text

   rbe_top:  PASS design 14 of 14; PASS bench 15 of 15; coverage lines 817 of 819, branches 352 of 355;
             mutants 29 of 30 (1 others proved equivalent), control 19 of 20
   rbe_port: PASS design 14 of 14; PASS bench 15 of 15; coverage lines 623 of 623, branches 262 of 262
             (100% and 99.6% by the top's bench alone); mutants 29 of 30, control 18 of 20

The survivors are those of ``doc/test_scripts.rst``, section Surviving mutants. These are PARTIAL runs; no full ``signoff run`` was made at 312dcaf, since the bench is not an input of the layouts and the layouts' build folder was not kept on this machine.

``.ci/run`` from a clean clone of 312dcaf with an empty HOME: ``ci: 7 passed, 0 failed`` in 880 s (``ci-bench-faults`` 879 s, ``ci-mutants`` 728 s, ``ci-coverage`` 601 s, ``ci-function`` 580 s).
