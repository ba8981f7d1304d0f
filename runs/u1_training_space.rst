U-1: released training space and the 1.1 patch
===============================================

``make extract-restart-space`` failed on the 1.0 RTL (commit 8b51922) in all 7
runs, in 189 of its 448 cases. A released training sequence whose beats had a
younger pending sequence behind them stayed in the FIFO as dead beats, which the
read side skips only while no beat is offered. With the estimator stalled on a
waiting beat that space stayed taken, and a later sequence that the interface
admits was dropped and counted.

Cause
-----

The younger pending sequence comes from a sequence that extraction starts where
the specification never extracts one. Extraction starts a sequence at every
boundary flag of the position unit while the lock state is not hunt. The lock
state lags the words at extraction by two to three cycles, and the position is
not that of a tracked framing until the rebase after a hunt hit has taken
effect. Three cases reach the dead beats. In the traces below, cycle 0 is the
cycle in which the restart word is at extraction, and the pointers are read,
commit and write, in beats.

A sequence in progress at the restart word (T = 32, N = 129, boundary on lane 1
of the word before the restart word). The position restarts at 0, so the word
after the restart word carries a boundary flag on lane 0, while the lock state
still shows lock.

.. code-block:: none

   cycle  at extraction               lock    training FIFO
   -1     boundary, lane 1            lock    start, beats 4-7 reserved (0, 4, 8)
    0     restart word                lock    truncate the lane 1 sequence
   +1     new hunt count 0, lane 0    lock    start, not admitted (8 beats used)
   +3                                 hunt    lane 1 sequence released behind it:
                                              beats 4-7 dead (0, 8, 8)
   +5                                         lane 0 sequence released alone,
                                              write pointer back to 8 only
   +31                                        first new-window sequence dropped

A new N only 13 longer than the old (T = 12, N = 140 to 153, boundary on lane 2
of the restart word). The words classified before the rebase carry the hunt
count, which wraps on lane 25 of the second of them.

.. code-block:: none

   cycle  at extraction               lock    training FIFO
   +4                                 verify  rebase after the hit at +3
   +5     hunt count wraps, lane 25   verify  start, beats 2-3 (0, 2, 4)
   +6     verify boundary, lane 11    verify  start, truncates the lane 25
                                              sequence, beats 4-5 (0, 2, 6)
   +10                                        lane 25 sequence released behind
                                              it: beats 2-3 dead (0, 4, 6)
   +11                                        lane 11 sequence released alone,
                                              write pointer back to 4 only
   +30                                        third new-window sequence dropped

A new N of 128, found while this run was made (T = 32, new training on lane
28, estimator always ready). A sequence that starts on lanes 25 to 31 is decided
with the next frame, so it is released five cycles after its start, while the
next boundary, 4 words on, starts a sequence after four. The second verify
sequence is therefore released one cycle after the first window sequence has
started.

.. code-block:: none

   cycle  at extraction               lock    training FIFO
   +9     verify boundary, lane 28    verify  start, beats 4-7 (4, 4, 8)
   +13    window boundary, lane 28    lock    start, beats 8-11 (4, 4, 12)
   +14                                        verify sequence released behind
                                              it: beats 4-7 dead (4, 8, 12)
   +17    window boundary, lane 28    lock    start, 6 beats used: dropped,
                                              with the estimator ready

The last case drops a sequence at T = 32 and N = 128 to 134 even with the
estimator always ready (7, 5, 3 and 1 of 32 lanes at N = 128, 130, 132 and 134).

Fix
---

The fix is prepared as ``eco/deferred/training_space.patch``, which changes two
files:

* ``dfr_position`` flags no boundary on a word that is classified from a restart
  until a rebase has taken effect, nor on the word that is at extraction in the
  rebase cycle. This removes the sequences of the first two cases. Compaction
  sees the same flag, but the window is closed on every such word, so its
  output does not change.
* ``dfr_train_fifo`` releases the oldest sequence in the cycle in which its
  decision arrives, so that a sequence that starts in that cycle finds the space
  free. Commits keep their timing.

With both, no sequence is released with a younger one pending for N of at least
128, so every release frees its beats at once. The dead-beat logic stays for N
below 128, which the interface excludes and the ``framing_ends`` run uses. The
``close`` case was added to ``make extract-restart-space`` for the third case.
With the position change alone 48 ``close`` cases fail, and with the FIFO change
alone 133 ``spanning``, 58 ``short`` and 4 ``close`` cases fail.

Other fixes were weighed and rejected:

* Rolling back behind a younger sequence that will be released. The FIFO cannot
  tell at the release, and in the third case the younger sequence is kept.
* Counting dead beats as free. Unless they are the last beats written, the
  write pointer would then run onto held beats or write out of order.
* Skipping dead beats behind the offered one by moving its slot into the head
  register. That gives 9 beats of space unless the head is counted, and in the
  first two cases further beats of the waiting sequence lie in front of the dead
  ones.
* Starting sequences only in lock. At N = 64 the first window sequence reaches
  extraction while the lock state still shows verify, and the ``framing_ends``
  run failed with ``TRAIN_DROPS`` at 0x8A1 against 0x8A4.
* Moving the younger sequence's beats forward, which needs a path from every
  slot to every other one and is far beyond an ECO.

Results
-------

The results below were made on commit d36ba99, whose extraction testbench has
the ``close`` case. The patched RTL was made by applying the patch with
``patch -p1`` to a copy of the checkout, and the make targets were run in that
copy. Synthesis used ``constraints/func_a.sdc`` with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - 1.0 RTL
     - with the patch
   * - ``make extract-restart-space`` (with ``close``: 672 cases)
     - 0 of 7 runs, 243 cases failed
     - 7 of 7 runs passed
   * - ``make extract-restart`` (1,568 cases)
     - 7 of 7 passed, 5,275 sequences
     - 7 of 7 passed, 5,275 sequences
   * - ``make extract-restart-fails``
     - mutant 91 rejected
     - mutant 91 not rejected
   * - ``tests/run_bench.sh``, 11 runs and 10 hunt runs
     - all passed
     - all passed
   * - ``tests/unit/run_clock_buffer_registers.sh``
     - 20 passed
     - 20 passed
   * - ``tests/unit/run_receive.sh``
     - 61 passed
     - 61 passed
   * - cells, flat synthesis
     - 31,643 (8,661 registers)
     - 31,409 (8,662 registers)
   * - cells of the changed units alone, without timing
     - FIFO 2,329, position 2,333
     - FIFO 2,335, position 2,320 (one more register)

The estimator ports were also compared cycle by cycle. In the extraction
testbench they are the same in every case that passes on the 1.0 RTL, stalled
and ready, with and without gaps. In the top-level testbench they are the same
in every run but ``framing_ends``, where they differ only while N is 64 and the
estimator is stalled. Both designs drop 2,210 sequences there, but not the same
ones.

Mutant 91 lets the restart word start a sequence. With the patch that sequence
is released alone and frees its space at once, so the mutant changes no port:
the ports were the same cycle by cycle as the patched RTL's in 40 runs of the
extraction testbench. ``make extract-restart-fails`` therefore fails on the
patched RTL, and a check of the fix needs another way to catch the mutant.

The flat synthesis differs by 234 cells although the changed logic adds a few
cells. Most of it is in compaction (227 cells), whose RTL did not change, so it
is variation of the timing-driven synthesis. Before repair, the worst slack went
from -167 ps to -182 ps on the pilot FIFO path from ``est_pilot_ready``, which the
patch does not touch. The path from the FIFO's truncated flag through the new
release, the write base and the extraction rotation to a slot has +3 ps there.

Not run: the layout, the ECO on the routed database, equivalence and the sign-off
command, so the timing of the new release path after layout is unchecked. The
wider sweep behind the third case (new N of 128 to 269, 1,950 settings of 32
lanes, no failure with the patch) used a copy of the testbench that was not
committed.

The fix was then left out of release 1.1. The equivalence check of the netlists
synthesized with and without it finds 3,517 points that differ, against 5 for
the 1.1 change by itself. An endpoint comparison by proof of the logic between
registers (``make eco-endpoints``, an upper bound, since its prover leaves some
equal inputs unproved) leaves 1,247 register and clock gate inputs, 1,024 of
them the symbol registers of the training FIFO, because the boundary flag
selects the extraction's rotation. For the 1.1 change it leaves 132. A change
of that size is a new implementation of three units rather than a functional
ECO on the frozen layout, so it waits for the next release built from the RTL,
and the miss stands in ``signoff/pending``.
