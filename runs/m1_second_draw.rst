M-1: a second draw of mutants and DRC windows
=============================================

After release run S-6, the sign-off command was run with ``--seed 2`` and
``--seed 3``, which draw other mutants and other DRC windows, on the layout of
S-5 (commit 18e4c32).

DRC: ``signoff run signoff/dharwad_dfr.toml --only drc --seed 2`` and ``--seed
3`` each passed on another 36 of the die's 154 windows, with 0 violations beyond
the rules that stock blocks break. How far the three draws overlap was not
computed.

Mutants: ``signoff run signoff/dharwad_dfr.toml --only mutants --seed 2`` failed.

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 287 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors were mutants 3, 7, 14, 15 and 23 over all modules and 91, 92, 93,
94 and 107 in control logic. The testbench was sharpened for them (verification
document, Coverage and mutants): varied APB write data between accesses, a bound
on ``UNDERFLOWS`` by the ends of ``fec_valid``, gaps after the first word of a
training sequence, and no flush loss in a window that starts from quiet. On
commit 415e2ec the same draw and the default draw gave:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before and after
     - control logic, before and after
     - survivors after
   * - ``--seed 2``
     - 25 of 30, 27 of 30
     - 15 of 19, 18 of 20
     - 7, 15, 23 and 94 (no port changes), 91 (open)
   * - default
     - 29 of 30, 29 of 30
     - 19 of 20, 19 of 20
     - 30 and 108 (no port changes)

Bench and coverage figures did not move: 2,900 words with no gap, 99.7% of
lines and 97.7% of branches. The kill of mutant 93 rests on superframes below
the interface's range of N, and mutant 91 can change a port but the bench cannot
place the framing write that shows it. Both are listed as open in the
verification document.
