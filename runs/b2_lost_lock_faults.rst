B-2: the misses run against two faults of its lost-lock cases
==============================================================

The two lost-lock cases of the top-level ``misses`` run catch mutants 93 and 94
only at the stream alignments that they were given (Verification plan, Coverage
and mutants, Release 1.3.1). ``make misses-lost-lock-fails`` (commit f18f743)
builds the top-level testbench on two copies of the RTL, each with the change
of one mutant written out by hand in ``rtl/dfr_position.sv``:

- ``tests/cases/lost_lock_boundary_unmasked.sed``: the boundary flag of the word
  at extraction is no longer masked in the rebase cycle (mutant 93 of the
  default draw);
- ``tests/cases/lost_lock_rebase_unreduced.sed``: a rebase target between N
  and 2N is left unreduced (mutant 94 of the second draw).

It runs ``misses`` on each at the ``clk_a`` period of each configuration,
941.2 ps (``design.json``) and 855.615 ps (``design_fast.json``), and passes
only if every run ends in ``BENCH FAIL`` with an error of the lost-lock case at
the case's superframe length.

The rejections
--------------

First run, from the working copy that became commit f18f743, on a machine
shared with ``make signoff``; each of the two builds took about five minutes:

.. code-block:: none

   ERROR 2162000 ps: 7 training sequences kept across a lost lock at N = 156, expected 8
   ERROR 2162000 ps: TRAIN_DROPS counted 5 across a lost lock at N = 156, expected 4
   misses-lost-lock-fails: boundary_unmasked at 0.9412 ns was rejected in the lost-lock case at N = 156, as it must be
   ERROR 2062000 ps: 7 training sequences kept across a lost lock at N = 156, expected 8
   ERROR 2062000 ps: TRAIN_DROPS counted 4 across a lost lock at N = 156, expected 3
   misses-lost-lock-fails: boundary_unmasked at 0.855615 ns was rejected in the lost-lock case at N = 156, as it must be
   ERROR 2772000 ps: 7 training sequences kept across a lost lock at N = 128, expected 8
   ERROR 2772000 ps: TRAIN_DROPS counted 5 across a lost lock at N = 128, expected 4
   misses-lost-lock-fails: rebase_unreduced at 0.9412 ns was rejected in the lost-lock case at N = 128, as it must be
   ERROR 2662000 ps: 7 training sequences kept across a lost lock at N = 128, expected 8
   ERROR 2662000 ps: TRAIN_DROPS counted 5 across a lost lock at N = 128, expected 4
   misses-lost-lock-fails: rebase_unreduced at 0.855615 ns was rejected in the lost-lock case at N = 128, as it must be

These are the counts that the sign-off's mutants 93 and 94 gave in the same
cases (Verification plan, Coverage and mutants, Survivors). ``make
signoff`` runs the check from a clean checkout (run S-20).

The check failing
-----------------

On commit f6c99c4, ``make misses-lost-lock-fails
MISSES_FAILS_CASES=comment_only:156 MISSES_FAILS_DIR=build/misses_fails_comment``
gave the check a copy whose only change is a comment
(``tests/cases/lost_lock_comment_only.sed``). The bench passed at both periods,
with 8 of 12 sequences kept and ``TRAIN_DROPS`` 4 at N = 156 and N = 128 at
941.2 ps, and the check failed:

.. code-block:: none

     BENCH PASS
   misses-lost-lock-fails: comment_only at 0.9412 ns was not rejected in the lost-lock case at N = 156
     BENCH PASS
   misses-lost-lock-fails: comment_only at 0.855615 ns was not rejected in the lost-lock case at N = 156
   make: *** [tests/misses.mk:20: misses-lost-lock-fails] Error 1

Not run here
------------

The check uses the hand-written faults, not the sign-off's mutants, and CI does
not run it, because its two builds take about ten minutes. Nothing checks that
the two faults stay the same changes as mutants 93 and 94 of a later draw.
