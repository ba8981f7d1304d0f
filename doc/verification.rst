Dharwad-DFR verification
========================

The top-level testbench ``dharwad_dfr_tb`` drives the block as its neighbours
would and compares every output port with a reference model written from the
specification and the interface description. It checks payload words, pilot
entries and training beats word for word, the APB registers and counters, and
the behaviour of each port around its reset. A second testbench in
``tests/hunt`` measures the time to lock at every allowed ``HUNT_OFFSETS``, and
a unit testbench runs the receive datapath at each of them.

Checks and current figures
--------------------------

The table gives each check, the target or script that runs it, and its current
figure for release 1.5 with the run that made it. The run records hold the
logs and the figures of earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 22 30 32 16

   * - check
     - how
     - current figure
     - run
   * - function on the RTL
     - top-level testbench, 12 runs, in the sign-off's ``bench`` check
     - 12 runs pass at 941.2 and 855.615 ps with ``clk_fec`` from its divider;
       2,800 and 2,642 words matched, 0 gap cycles
     - S-24
   * - function on netlists
     - the same runs on the synthesized and routed netlists (``gatesim``)
     - 24 of 24 items at each grade
     - S-24
   * - coverage
     - the sign-off's ``coverage`` check
     - 99.75% of lines, 97.77% of branches
     - S-24
   * - mutants
     - the sign-off's ``mutants`` check, default draw
     - 29 of 30, 20 of 20 in control logic (survivor 25); 28 of 30 in the
       faster configuration (mutant 8 too, Open items)
     - S-24
   * - mutants, second draw
     - ``--only mutants --seed 2`` on ``dharwad_dfr_eco``
     - 26 of 30, 19 of 20 in control logic, survivors 7, 15, 23, 24 and 91
     - S-24
   * - buffer reset with a clock stopped, ``STATUS.STATE``
     - ``make release-cases``, ``make release-cases-fails``
     - the three cases pass on release 1.5 and reject release 1.4 with their
       own messages at both grades
     - S-24
   * - ``STATUS.STATE`` crossing with forced skew
     - ``make status-crossing``, ``make status-crossing-fails``
     - 16 of 16 runs pass with no skew and three skews; both earlier forms
       rejected in 6 of 6 runs
     - B-4
   * - ``clk_fec`` from the fractional divider
     - every top-level run, the netlist rate switch and the elastic buffer's
       unit bench; ``make fec-fill``
     - every run passes, 0 gap cycles; fill 19 to 22 words once reading has
       started, at least 19 to empty and 42 to full of 64
     - B-3, S-24
   * - ``apb_pslverr`` outside ready and under ``presetn``
     - ``make apb-pslverr-fails``
     - both faults rejected, each by its own message
     - S-24
   * - configuration hand-over across a rate switch
     - ``make handover``, ``make handover-fails``, ``make handover-reset-skew``
       (a listed miss)
     - no load within 150 ps of a reload for one switch or one reversal
       (longest 6.18 and 8.47 ns); three changes collide (39 of 3,334 trials);
       the forced reset skew leaves a mixed copy
     - S-24
   * - hunt at 8, 16 and 32 offsets
     - hunt bench (``tests/run_bench.sh``)
     - lock within 32/``HUNT_OFFSETS`` + 3 superframes at every start lane
     - H-1, S-24
   * - receive datapath
     - ``tests/unit/run_receive.sh``, ``make receive-fewer-offsets``
     - every case passes at 32, 16 and 8 offsets
     - S-24
   * - training admission and space
     - ``make extract-restart``, ``extract-restart-space``,
       ``extract-restart-fails``
     - every admission and drop as predicted; the broken copy rejected
     - S-24
   * - lost-lock cases of ``misses``
     - ``make misses-lost-lock-fails``
     - both faults rejected at both periods
     - B-2, S-24
   * - latency, input to SRAM write
     - ``make latency``, ``make latency-fails``
     - longest exactly 11 edges in every phase of 14 runs; 12 edges rejected
     - S-24
   * - rate switch on netlists
     - ``make rate-switch`` at both grades
     - shortest ``clk_rx`` phase 470.6 and 427.808 ps
     - S-24
   * - unknowns after reset
     - ``make reset-x`` on both netlists
     - pass
     - S-24
   * - scan shift
     - shift simulation through every chain
     - 16 chains of 541 to 542 flops pass
     - S-24
   * - equivalence
     - stitched and routed netlists against the patched RTL
     - proved equal in 10 to 13 s
     - S-24
   * - insertion and skew
     - ``make clock-report`` at both grades
     - 255.6 ps and 28.4 ps at most (``scan_clk`` in shift, slow corner)
     - S-24
   * - back-to-back APB accesses
     - ``make apb-back-to-back``, ``make apb-back-to-back-fails``, the ``apb``
       run
     - pass on 1.5, 1.3.1 rejected; 445 back-to-back accesses and 126 after
       1 to 3 idle cycles checked
     - B-3, S-24

Testbench
---------

The upstream process drives ``rx_data`` and ``rx_valid`` on the falling edge of
the PLL clock that ``rate_sel`` selects, as the carrier-recovery block does, so
no input races a ``clk_rx`` edge. Training symbols carry the sign bits of the
mode's ``PATTERN`` and random low bits, and every other symbol is random. The
generator is the bench's own, so a run gives the same stimulus in every
simulator and from every start state.

The estimator processes drive ``est_pilot_ready`` and ``est_train_ready`` on the
same falling edge and record a transfer when valid and ready are both high. The
FEC process samples ``fec_data`` on the falling edge of ``clk_fec``. The APB
master expects exactly one wait state in every access. The testbench in ``tb/``
is that of release 1.3.1, whose master leaves ``apb_psel`` low between
accesses, and release 1.4's testbench is the patch ``eco/bench.patch`` (Release
1.4 below), whose master also issues accesses back to back. Release 1.4.1
changes the master's idle cycles and drive edge (Release 1.4.1 below). The
bench runs in a ``1ps/1fs`` timescale. It clocks ``clk_a`` at the period of the
first ``+period_ns`` on its command line, and at the standard grade's 941.18 ps
without one. ``clk_fec`` follows ``rate_sel`` at 49/50 of the selected rate,
from release 1.4.1 through a fractional divider as the FEC clock neighbour
makes it. Mode B's clocks and ``pclk`` keep their stated periods at both grades. A period
below the faster grade's 855.615 ps less 1%, or above the standard grade's plus
1%, fails the run, and each run prints the periods that it uses. Waits that the
documents give as a time, such as the four ``pclk`` cycles by which a counter
read can lag its event, are converted to words at the period in use. The
sign-off adds the first clock's period of its design description to every run,
so the standard configuration runs the bench at 941.2 ps and the faster one,
through ``design_fast.json``, at 855.615 ps.
``scan_clk``, ``test_mode`` and ``scan_en`` are held low. Resets are asserted on
a falling edge and released in the high phase of their clock. A synchronizer
stage on the wrong edge then lets its domain out half a cycle early, which the
runs see.

Reference model
---------------

The model in ``tb/dfr_model_pkg.sv`` takes the words that the ``clk_rx`` domain
accepts. After ``rst_rx_n`` rises, that is the word present at the third rising
edge of the selected clock. The model follows the hunt, verify and lock states,
the flywheel and every event that returns the machine to hunt. It opens an
output window at the superframe boundary after each entry into lock and closes it
at a lost lock, a rate switch, a framing change of the mode in use or a
``clk_rx`` reset. Payload words carry their window and their index in it.

The model keeps ``LOCK_COUNT``, ``LOSS_COUNT`` and ``MISS_COUNT``. It cannot
know when a FIFO is full or when the elastic buffer overflows, because these
depend on the design's latency. The scoreboard therefore counts drops, overflows
and underflows from what the ports deliver and compares those counts with the
registers.

The model also checks the stimulus. Every hunt must find the same lane at 8, 16
and 32 correlators, so the top-level runs hold whatever ``HUNT_OFFSETS`` the
design is built with. You get a stimulus error if a change to a run breaks this.
The last part of the ``misses`` run is the one exception. Its hunt starts after a
failed boundary on lane 26 and must take a candidate on lane 26 of its first
word, which only 32 correlators reach. The run switches the check off there and
relies on the design being built with 32 correlators, the documented value.
Built with 8 or 16 hunt offsets, the design therefore fails ``misses`` in that
part alone and passes every other run.

Comparison rules
----------------

You can read a failure against these rules, which the scoreboard applies to every
run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - rule
   * - ``fec_data``
     - Each window is delivered from its word 0, in order. It may stop early,
       because a flush discards the words still in the buffer. A jump forward
       inside a window is allowed only across an overflow or a ``rst_fec_n``.
       The number of jumps across overflows must equal ``OVERFLOWS``. After
       ``rst_fec_n``
       the next word must be one that was written after the reset, which by the
       11-edge latency bound is any word completed fewer than 12 input words
       before it. After ``rst_rx_n`` only new windows may follow, apart from
       words already on their way out in the first six ``clk_fec`` cycles.
   * - ``fec_data``, new window
     - A window may start after its word 0 only when those words were completed
       within 32 input words of the event that started the last flush, because
       writing resumes only when the flush has completed. Traffic that starts
       after a quiet spell has no flush left to finish, so the next window must
       start at word 0.
   * - ``est_pilot_*``
     - Entries arrive in the model's order. An entry may be missing whole, and
       the missing entries must equal ``PILOT_DROPS``.
   * - ``est_train_*``
     - Beats arrive in the model's order. A sequence may be missing whole, and the
       missing sequences must equal ``TRAIN_DROPS``. A sequence cut short fails.
   * - valid outputs
     - Each valid output is low while its domain's reset is asserted. Valid and
       data hold until the transfer, and no control output is unknown once reset
       has acted.
   * - counters
     - At the end of each run ``LOCK_COUNT``, ``LOSS_COUNT`` and ``MISS_COUNT``
       equal the model's counts and the drop and overflow counters equal the
       scoreboard's. ``UNDERFLOWS`` is at least the number of gaps after which
       the output continued without a lost word.

Running the benches
-------------------

Run ``tests/run_bench.sh`` from the project root. It builds the top-level bench
with Verilator, runs every entry of ``bench.plusargs`` in ``design.json``, then
builds and runs the hunt bench at 8, 16 and 32 hunt offsets. Logs go to
``build/bench``. You can name runs on the command line (``tests/run_bench.sh
--no-hunt resets apb``) and repeat one with another seed (``"+test=misses
+seed=3"``). ``--four-state`` runs the top-level bench in the four-state
simulator through the hook in ``tools/``. ``--hunt-offsets 16`` builds the
top-level bench with another ``HUNT_OFFSETS``, from a copy of the top with that
default in ``build/bench_offsets_16``, because a bench may not override a
parameter of the design. CI leaves that option out. A run passes when its last
line is ``BENCH PASS``. ``--period-ns 0.855615`` runs the top-level runs at the
faster grade's ``clk_a``. A run that names its own ``+period_ns`` is refused,
because the bench takes the first one.

``tests/unit/run_receive.sh`` builds the unit testbench of the receive
datapath (``tests/unit/receive_tb.sv``) at 32, 16 and 8 hunt offsets and runs
its thirteen cases at each, with two seeds and a third for ``offsets``, after
four seeds of the compaction unit testbench. Nearly all of its time goes into
the builds, about 10 minutes each with 4 threads on a shared machine, while the
27 runs of one width take 0.5 s of simulation (``-O1`` does not shorten the
build). CI therefore runs it at the 32 offsets that the block is built with
(``--offsets 32``), which keeps every case and both seeds and took 572 s from
an empty folder. ``make receive-fewer-offsets`` runs the same cases at 16 and 8
offsets outside CI.

``tests/unit/run_extract_restart.sh`` builds the training extraction bench
(``tests/unit/extract_restart_tb.sv``) and runs it at
T = 8, 12, 16, 24 and 32, then twice with gaps in the input. ``--space`` runs
its released-space cases instead, which include a lost lock and the lock that
follows. ``make extract-restart`` and ``make extract-restart-space`` run it on the
RTL. ``make extract-restart-fails`` runs it on a copy of ``rtl/dfr_extract.sv``
whose restart word no longer cuts short a sequence in progress
(``tests/cases/restart_keeps_open_sequence.sed``) and must see it fail. CI runs
``extract-restart`` and ``extract-restart-fails``, and ``make signoff`` runs all
three.

``make misses-lost-lock-fails`` (``tests/misses.mk``) builds the top-level
testbench on two copies of ``rtl/dfr_position.sv``, each with the change of
mutant 93 or 94 written out by hand (``tests/cases/lost_lock_*.sed``). It runs
``misses`` on each at 941.2 and 855.615 ps and requires ``BENCH FAIL`` with an
error of the lost-lock case at N = 156 and at N = 128 respectively, so a change
to that run that moves a case off the stream alignment its fault needs fails
this check. Run record B-2 gives the rejections and the check failing on a copy
that differs only in a comment. The two builds take about 10 minutes on a
shared machine, so ``make signoff`` runs the check and CI does not.

Runs
----

The times are those of the RTL, measured in Verilator and in the four-state
simulator, without the build. The twelfth run, ``lock_tuning``, is described
under LOCK writes. Release 1.4's twelve runs take 4.0 s together in Verilator
at 941.2 ps and 4.4 s at 855.615 ps (run E-3).

.. list-table::
   :header-rows: 1
   :widths: 16 46 22 16

   * - run
     - what it covers
     - review rows and interface cases
     - time (s), Verilator and four-state
   * - ``workload``
     - Mode A reset framing, random payload, estimators ready 90% of the time,
       until 2,100 words have matched. Prints ``FIGURE fec_words`` and
       ``FIGURE fec_gap_cycles``. Gives the activity for power.
     - FIFO push and pop in one cycle
     - 0.2, 0.9
   * - ``mode_b``
     - Mode B reset framing from power-up, 600 words.
     -
     - 0.1, 0.6
   * - ``pilots``
     - N = 8050, T = 32, P = 62 with all 129 pilot positions delivered, then
       N = 8008, T = 8, P = 16 with an entry that spans the wrap, then P = 128.
     - DR-01, DR-05, R-14
     - 0.2, 0.7
   * - ``training``
     - T = 8 and 12 at N = 95 and T = 32 at N = 319, each with its own
       ``PATTERN``. N is 31 modulo 32, so the training walks through every start
       lane, twice, and each lane must be delivered. Every sequence scores
       exactly ``HIT`` = 24, with eight random sign bits wrong. At T = 12, 40
       more sequences follow with ``rx_valid`` low for four cycles after every
       word that holds a first symbol.
     - DR-03
     - 0.2, 0.7
   * - ``backpressure``
     - Both ready inputs held low for three superframes from the middle of one,
       when both FIFOs are empty. Exactly 16 entries and two T = 32 sequences
       must be kept. Then both ready inputs high 30% of the time.
     - DR-03, push into a full FIFO, sequence without room
     - 0.1, 0.6
   * - ``misses``
     - Three corrupted sequences held by the flywheel (``MISSES`` = 3), then four,
       which return the machine to hunt, and the lock that follows. Good
       sequences score exactly ``HIT`` and corrupted ones one less, and the word
       of a failed boundary holds decoy patterns that the next hunt must skip.
       Then N = 8 modulo 32 and ``MISSES`` = 0, with lock lost at a boundary on
       lane 26, whose candidate reaches into the next word. A decoy on lane 29
       of that word must be skipped, and one on lane 26 of the next word, the
       first word of the new hunt, must be taken. Last, at T = 8 and N = 156
       and 128, the training moves without a new setting while
       ``est_train_ready`` is low, and the FIFO must keep exactly the first
       eight sequences of the stall, with ``TRAIN_DROPS`` counting the rest.
     - lock loss during extraction
     - 0.1, 0.5
   * - ``resets``
     - ``rst_fec_n`` alone in hunt and twice in output, and ``rst_rx_n`` alone
       twice, each once with the flush toggles at 0 and once at 1. The word at the
       third edge after ``rst_rx_n`` must be the first taken.
     - DR-10, DR-12, R-13
     - 0.1, 0.6
   * - ``rate_switch``
     - A to B to A under traffic, the first switch inside a training sequence.
       Output must follow the model within eight superframes. Afterwards the
       training FIFO must still keep two sequences.
     - rate switch during extraction, R-15
     - 0.3, 0.9
   * - ``apb``
     - Reset values, every field bit, byte strobes, ``apb_pslverr`` on unmapped
       addresses and read-only writes, address bits 1 and 0. In traffic, writes
       to the other mode and same-value writes leave output alone. ``presetn``
       in traffic with an access held across it, which must complete at
       exactly the fifth rising ``pclk`` edge after ``presetn`` rises, and an
       access in the first cycle after it.
     - DR-12, APB write against a hardware update
     - 0.4, 0.8
   * - ``framing_ends``
     - N = 64 with ``HIT`` = 32 and one wrong sign bit for a miss. N = 64 with
       T = 32, no pilots, ``HIT`` = 0 and ``START`` = 1 for 2,200 superframes
       with the training port held off, which takes ``TRAIN_DROPS`` and
       ``UNDERFLOWS`` past 2,048. N = 96 with ``HIT`` = 28 met exactly and
       ``MISSES`` = 15 held through 15 misses and lost at 16. N = 8192.
     - flush while a word is written
     - 0.5, 0.8
   * - ``elastic``
     - ``START`` = 48, three gaps in ``rx_valid`` that each give one underflow
       and no lost word, then ``clk_fec`` 25% slow, which overflows and
       recovers through flushes.
     - flush while a word is written
     - 0.2, 0.7

LOCK writes
~~~~~~~~~~~

Since release 1.1 the block keeps the lock, the flywheel and the buffer when a
write changes only ``HIT`` or ``MISSES`` of the mode in use (interface,
Registers). The top-level run ``lock_tuning``, four cases of the receive unit
testbench and the check of ``rx_lock_changed`` in the register unit testbench
cover it.

The clk_rx domain takes a written value at an edge that the top-level testbench
cannot see, because the interface gives the crossing only as about 4 ``pclk`` cycles.
From the start of a ``LOCK`` write to 6 ``pclk`` cycles after its end, the model
therefore makes every hunt candidate and training check with each pair of ``HIT`` and
``MISSES`` that the design may hold, and reports a stimulus error when two pairs
decide differently. Before and after that span it uses the old and the new pair. A
write that changes the outcome of a check must therefore fall between two checks, and
``lock_tuning`` places such writes 20 words after a training start at N = 8,000,
where the span holds no check. The same rule covers ``presetn``, whose span runs from
its assertion.

``lock_tuning`` runs in mode A, then B, then A again, with training that scores 30 or
28 and corrupted training one or two bits lower. It reads the design's
``HUNT_OFFSETS``, because its hunts start after lost locks on any lane, and it also
passes with the design built at 8 offsets. It takes 1.2 s in Verilator and 0.7 s in
the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - part
     - what it checks
     - interface cases
   * - tuning in lock, mode A and mode B
     - ``HIT`` down and up, ``MISSES`` up and down, ``HIT`` alone and ``MISSES``
       alone by byte strobe, the same value, and the other mode's ``LOCK``. No
       ``clk_fec`` cycle without ``fec_valid``, the same output window, ``STATUS``
       in lock, ``LOSS_COUNT`` unchanged and no estimator entry missing. Words,
       pilots and training match the model.
     - ``LOCK`` write in lock, one byte strobe, nothing of the mode in use
   * - 30 writes at N = 800, T = 8, P = 99
     - The same, with the writes ending at 16 of the 25 word phases of a superframe
       that removes 1 symbol in 50.
     - ``LOCK`` writes at any phase of the superframe
   * - rate switches
     - ``B_LOCK`` and ``A_LOCK`` written while the switch to B takes effect, with
       the upstream quiet. B locks on training that scores 28 only with its new
       ``HIT``, and A uses its written values after the switch back.
     - ``LOCK`` write during a rate switch, to either mode
   * - stricter ``HIT``
     - ``HIT`` 30 written alone against training that scores 28, at ``MISSES`` 2.
       ``MISS_COUNT`` counts each check, ``STATE`` stays lock through two misses and
       is hunt after the third, ``LOSS_COUNT`` counts one, and no word from the
       failed boundary on is output (18 of the window's 980 words are lost with the
       buffer).
     - lock ends at the (``MISSES`` + 1)-th miss
   * - hunt and verify
     - ``HIT`` 28 written in hunt finds the next training, and a write in verify
       leaves the lock two superframes later. ``HIT`` 30 with ``MISSES`` 15 written
       in verify returns to hunt at the next check, with no loss and no miss counted.
     - ``LOCK`` write in hunt, in verify
   * - ``MISSES`` lowered
     - Three misses counted and ``MISSES`` lowered to 2, two counted and lowered to
       2, and five counted, a hit, then ``MISSES`` 1. The lock ends at the next miss,
       at the next miss, and at the second miss.
     - ``MISSES`` lowered to or below the count
   * - ``presetn``
     - ``presetn`` in lock after ``LOCK`` alone was tuned keeps the output and the
       lock, and the lock then ends at the fourth miss (``HIT`` 30, ``MISSES`` 3).
       A ``LOCK`` write started in the first ``pclk`` cycle after ``presetn`` ends at
       the fifth rising edge and its values are used afterwards.
     - ``presetn`` after ``LOCK`` was tuned, ``LOCK`` write after ``presetn``
   * - framing and ``LOCK``
     - ``LOCK`` then ``PATTERN``, and ``PATTERN`` then ``LOCK``, back to back with
       the upstream quiet. Each pair ends the lock once, and the next lock uses the
       new ``HIT`` or ``MISSES``.
     - ``LOCK`` and framing writes one after the other
   * - ``rst_rx_n``
     - ``HIT`` 28 written during ``rst_rx_n``. The domain locks after the reset on
       training that scores 28 in the normal time, with no restart.
     - ``LOCK`` write while ``rst_rx_n`` is asserted

The receive unit testbench drives ``rx_hit``, ``rx_misses`` and ``rx_lock_changed`` as
the register block does, so each case can put the load edge L where it wants. Each
case first measures how many edges after its word is captured the lock machine takes
a check and a hunt candidate (4 and 4 in this RTL), with training on lane 5 at N =
128. The register unit testbench compares every load with the flags of the cycle
after it. The receive cases run at 32, 16 and 8 hunt offsets with two seeds each.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - case
     - what it checks
     - interface cases
   * - ``lock_edges``
     - L at 0 to 3 edges before a check, with (30, 0) to (24, 4) and (24, 4) to
       (30, 0) for (``HIT``, ``MISSES``). The four outcomes of a check tell every
       pairing apart. The check uses both old values up to two edges after L and
       both new ones from three, and the next check uses the new ones.
     - third edge after the load, value in the cycle of a check
   * - ``hunt_edges``
     - ``HIT`` 30 to 26 with L at 0 to 3 edges before a hunt candidate that scores
       26. Only from three edges on does the hunt enter verify at that candidate.
     - ``LOCK`` write in hunt, at exact edges
   * - ``switch_edges``
     - ``A_LOCK`` loaded from M - 3 to M + 3 around the edge M at which the switch to
       B reaches the domain, with a boundary whose check would fall at M + 1 to M +
       4. The last lies in the first word of mode B and is never checked. ``B_LOCK``
       loaded from M - 3 to M + 3 with mode B's first candidate at M + 4, then one
       miss at ``MISSES`` 0.
     - ``LOCK`` write during a rate switch
   * - ``lock_reset``
     - ``rst_rx_n`` from one or two edges after L. The domain leaves reset with the
       new ``HIT`` and ``MISSES``.
     - ``LOCK`` write while ``rst_rx_n`` is asserted
   * - ``apb_regs_tb``
     - ``rx_lock_changed`` for a load that changes only ``HIT`` or ``MISSES`` of the
       mode in use, ``rx_config_changed`` alone when framing changes too (the load of
       the reset values after ``presetn``), neither for the other mode or the same
       value. ``rst_rx_n`` during a write, from its load edge and from the edge after
       it. ID 0x4446_5203.
     - flags of a load, same load edge, ``rst_rx_n``

The top-level testbench cannot put a load edge at a given distance from a check or
from the switch edge, so the exact edges are checked in the unit testbenches only.
Two writes never share a load edge, so the only load that changes framing and
``LOCK`` together is the first one after ``presetn``, which the register unit
testbench checks for its flags. Every trial of the receive cases starts with such a
load. ``HIT`` above 32 lies outside the field's range and is not tried.

Each new check was seen to fail on a broken design. The broken copies of the RTL were
made for the test and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - design
     - result
   * - release 1.0 RTL
     - ``lock_tuning`` fails at its first ``LOCK`` writes: 1,205 ``clk_fec`` cycles
       without ``fec_valid``, ``STATUS`` in hunt, ``LOSS_COUNT`` 1
   * - ``MISSES`` copied at L + 1 with the threshold
     - ``lock_edges`` and ``switch_edges`` fail (a miss without the loss at L + 2)
   * - threshold copied at L + 2
     - ``lock_edges``, ``hunt_edges`` and ``switch_edges`` fail (old ``HIT`` at L + 3)
   * - threshold or ``MISSES`` copied in the cycle of a rate switch
     - ``switch_edges`` fails
   * - ``MISSES`` not copied during reset
     - ``lock_reset`` fails
   * - ``rx_lock_changed`` also with a framing change, ``rx_config_changed`` also for
       ``LOCK`` alone, ID 0x4446_5201
     - ``apb_regs_tb`` fails

At load edge M - 1 the interface says that the old mode's last frames get the new
``HIT`` with the old ``MISSES``. The design does this for a check taken at M + 2 or
later, which is L + 3 or later, and uses both old values for a check at M + 1. The
testbench follows that reading, which agrees with the rule of the third edge.

Hunt bench
----------

``tests/hunt/dfr_hunt_tb.sv`` instantiates the block with ``HUNT_OFFSETS`` set to
8, 16 or 32. For each start lane from 0 to 31 it resets the ``clk_rx`` domain,
starts a stream whose first training sequence begins on that lane about half a
superframe in, and polls ``STATUS`` until lock. With ``+before_wrap`` the first
training begins instead in the last 32 symbols before the hunt counter first
wraps, so that in later superframes it falls in the word that holds the wrap.
Lock must come within 32/``HUNT_OFFSETS`` + 3 superframes and no earlier than
the model's, and the design must report it at most 160 cycles after the model,
which is well under one superframe.

================  ==========  ==================  =================================
``HUNT_OFFSETS``  N           covers              time (s), mid-superframe and before
                                                  the wrap
================  ==========  ==================  =================================
8                 8008, 7400  DR-02               0.4 and 0.3, 0.2 and 0.3
16                8050, 8008  DR-02               0.2 and 0.3, 0.3 and 0.3
32                8050        hunt at every lane  0.2 and 0.3
================  ==========  ==================  =================================

Readings of the specification
-----------------------------

Where the documents leave a choice, the bench takes these readings.

- ``MISS_COUNT`` counts every missed check in lock, the one that returns the
  machine to hunt included.
- An underflow counts and waits for ``START`` again, and starts no flush, as the
  elastic buffer section says. No word is lost across it.
- ``presetn`` does not clear the counters, which count in their own domains.
- After ``rst_rx_n`` the ``clk_rx`` domain uses the programmed framing, not the
  reset values.
- An APB access held across ``presetn`` is first sampled at the third rising
  ``pclk`` edge after ``presetn`` rises, as the input word is after
  ``rst_rx_n``. It then takes its one wait state, so ``apb_pready`` is high after
  the fourth edge and the access completes at the fifth.
- A framing change and a rate switch are made with the upstream quiet around
  them, so that the first word of the new setting is known.
- The ``tiny`` unit case (N = 64, 96, 100 and 127), the ``framing_ends`` run
  (N = 64 and 96) and part of the ``training`` run (N = 95) program superframes shorter than the interface's range of
  128 to 8,192. The interface promises framing only inside that range, because
  the bound of 11 edges from input to SRAM write needs N of at least 128
  (specification, Latency bound). The runs check the shorter superframes word for
  word all the same, and the latency assertion held in them.

Training extraction bench
-------------------------

The unit testbench ``tests/unit/extract_restart_tb.sv`` drives the receive
units from the input register to the training FIFO, without the register
block, so that a framing write (``rx_config_changed``) or a rate switch
(``rx_mode``) is seen in exactly the cycle in which a chosen word is in the
input register. The top-level testbench cannot place a framing write on a given
word, and the latency of the register crossing is not specified.

Each case locks on a stream of its own, lets the first sequence of the output
window into the FIFO and puts the old setting's next boundary on a chosen lane
of the restart word. The cases cover every lane from 0 to 31 at T = 8, 12, 16,
24 and 32, each with a framing write, with a rate switch and with no change.
Without a change, that boundary's sequence must be extracted. A fourth kind puts
the boundary in the word before the restart word, where the sequence is kept
when its last symbol lies before the restart word and released otherwise. The
bench also checks that each hunt takes the training it was given and that the
lock held up to the restart word. The expected beats and drops come from the
interface (Where requests meet). Nothing from the restart word on is offered,
and a sequence whose last symbol is not written before it is released and frees
its space.

The specification (Training) and the interface (Estimator interfaces) give the
admission cycle of a sequence and count every beat as held from its admission
until the estimator takes it. The testbench records the edge at which each word
is presented and each beat is taken, predicts from that text which sequences
are admitted and which are dropped, and compares the beats and ``TRAIN_DROPS``
exactly in every case. Each kind runs with the estimator stalled, always ready
and partly ready (a random ready stream that keeps the FIFO near full), apart
from the fourth, whose stalled cases are the ``--space`` cases below. The plain
run fails if no admission depended on a beat taken at the edge before the
admission cycle, or no drop on a beat taken at its own edge (332 and 294 such
cases in one set of runs). The exact check rejects a FIFO that counts a beat
taken at the admission edge as free (264 partly ready cases failed).

The ``--space`` run (``make extract-restart-space``) holds the space of
released sequences with the estimator stalled. Run record U-1 gives its first
three cases, a sequence in progress at the restart word, a new N only 13 longer
than the old, and a new N of 128 to 134 (``close``, which at T = 32 drops a
sequence also with the estimator always ready), and the fix of each, which
release 1.2 contains. The run also loses the lock to a training that moves
without a new setting, at N from 128 to 164 in steps of 4 and every lane, and
relocks on it with the estimator stalled. The FIFO must end full, with whole
sequences of either framing in stream order, after one loss and four misses.
The ``--space`` run rejects the training FIFO of release 1.1 (42 stalled, 10
ready and 14 partly ready ``close`` cases failed). CI leaves the stalled cases
out, and the restart cases that it runs make the new N 141 longer than the old,
which avoids the second and third cases.

``make extract-restart-fails`` runs the bench on an extraction whose restart
word no longer cuts short a sequence in progress. Such a sequence stays
pending, decided but never complete, and blocks the FIFO. The bench rejects it
in six of its seven runs, in 84 ``spanning`` cases with the estimator ready (4
at T = 12 and up to 24 at T = 32, none at T = 8), where ``TRAIN_DROPS`` reads 0
against 2. On release 1.2 and later ``make extract-restart`` passes all seven
runs (2,464 cases) and ``make extract-restart-space`` all seven (3,360 cases,
416 lost-lock cases at each T among them), in run S-13. One set of working runs
compared 16,239 and 14,091 sequences, with 3,399 drops predicted and counted in
the first.

Coverage and mutants
--------------------

The sign-off's ``coverage`` and ``mutants`` checks run the twelve top-level
runs on the RTL. The runs must reach 90% of lines and of branches, and must
catch 26 of 30 mutants drawn over all modules and 14 of 20 more drawn in
control logic. Every run from F-1 to S-22 gave 99.7% of lines (790 of 792) and
97.7% of branches (257 of 263). The default draw is the one that every sign-off
makes, and ``--seed 2`` draws a second set. The draw follows the text of the
RTL, so the same change can come back under another number. A verdict was
carried over to a later draw only where the mutant's text in ``mutants.csv``
names the same change and its file has not changed since, and the mutated
constant was read from the sign-off's mutated netlist where the text leaves the
lane open.

.. table::

   =======  =======  ===========  ===========  ======================  ==========
   release  draw     all modules  control      survivors               run
   =======  =======  ===========  ===========  ======================  ==========
   1.0      default  27 of 30     19 of 20     12, 20, 30, 108         F-1
   1.0      default  29 of 30     19 of 20     30, 108                 S-3, M-1
   1.0      second   25 of 30     15 of 19     3, 7, 14, 15, 23,       M-1
                                               91, 92, 93, 94, 107
   1.0      second   27 of 30     18 of 20     7, 15, 23, 91, 94       M-1
   1.1      default  29 of 30     19 of 20     24, 108                 S-9
   1.2      default  29 of 30     18 of 20     25, 93, 109             S-13, S-14
   1.2      second   26 of 30     18 of 20     7, 15, 23, 24, 91, 94   working
   1.3.1    default  29 of 30     19 of 20     25, 109                 S-19, S-20
   1.3.1    second   26 of 30     19 of 20     7, 15, 23, 24, 91       working
   1.4      default  29 of 30     20 of 20     25                      E-3, S-22
   1.4.1    default  29 of 30     20 of 20     25 (28 of 30 and 8 at   S-23
                                               the faster grade)
   1.4      second   26 of 30     19 of 20     7, 15, 23, 24, 91       M-2
   1.4.1    second   26 of 30     19 of 20     7, 15, 23, 24, 91       M-2, S-23
   1.5      default  29 of 30     20 of 20     25 (28 of 30 and 8 at   S-24
                                               the faster grade)
   1.5      second   26 of 30     19 of 20     7, 15, 23, 24, 91       S-24
   =======  =======  ===========  ===========  ======================  ==========

The two rows of each 1.0 draw are before and after the bench changes listed
below. The second draw of releases 1.2 and 1.3.1 was run only as a working run
(``signoff run signoff/dharwad_dfr.toml --only bench,mutants --seed 2``, on
commit 233c7a5 and on the bench of release 1.3.1), and no run record holds it.
In both, one more mutant over all modules was set aside by rule and redrawn,
and one more in control logic was proved equivalent. The release 1.2 working
run of the default draw gave the figures of S-13. The second draw was not run
on release 1.4.

Survivors
~~~~~~~~~

The table gives every survivor of every draw. Where a mutant changes no port,
the verdict gives the reason, which the proof of the mutant check could not
find. That proof cuts the synchronizers out, which frees the pointer of mutant
30 from its toggle, and mutant 108 rests on an invariant over both FIFO
pointers.

.. list-table::
   :header-rows: 1
   :widths: 9 15 30 46

   * - mutant
     - draw
     - change
     - verdict
   * - 30
     - 1.0 default
     - in ``dfr_elastic``, the condition of the pointer copy of a flush
       inverted, so the read pointer is loaded in the first, third and fourth
       cycles of the flush instead of the second
     - No port changes. The write side moves its pointer at least one
       ``clk_rx`` cycle before it flips the request toggle, and both cross
       through synchronizers of the same depth. The synchronized write pointer
       therefore has its final value when the flush starts, and every copy
       loads that value. The read pointer only takes it one ``clk_fec`` cycle
       earlier, while no read is made and before the acknowledge lets the write
       side use it. Only a pointer bit that resolves a cycle after the toggle
       would show the difference, and a zero-delay simulation cannot produce
       one.
   * - 108, 109
     - default of 1.0 and 1.1 (108), of 1.2 and 1.3.1 (109)
     - the clock-gate enable of pilot FIFO entry 13 held on whenever the write
       pointer is at that entry, with or without a push
     - No port changes. The entry at the write pointer is never read before the
       next accepted push writes it. It is either free or, with the FIFO full,
       the head, whose copy is already in the port registers. Extra writes to it
       change no port. Release 1.4 does not draw it, and its mutant 109 lies in
       the training FIFO, where ``resets`` catches it.
   * - 24, 25
     - default of 1.1 (24), of 1.2, 1.3.1 and 1.4 (25, lane 23)
     - in ``dfr_compact``, the present flag of a lane that the 8 lane step
       moves a symbol out of is kept set
     - No port changes. A stale copy lands only at or above the payload count of
       its word, which the packer never emits (argument and checks below).
   * - 7
     - second draw of 1.0, 1.2 and 1.3.1
     - the read enable of SRAM macro 1 in ``dfr_elastic`` held at 1, so the
       macro reads at every ``clk_fec`` edge
     - No port changes. The SRAM outputs feed only the output register, which
       loads at the edge after one at which ``read_now`` was high. The design
       made a read at that earlier edge too, at the same address, so the
       register loads the same data. The extra reads change the macro outputs
       only between loads.
   * - 15
     - second draw of 1.0, 1.2 and 1.3.1
     - the functional select of the B root multiplexer in the clock switch held
       at 1, so the root is ``scan_clk`` and ``test_mode``, or ``clk_b``
     - No port changes in operation or shift. The root differs only while
       ``test_mode`` and ``clk_b`` are both high. In operation ``test_mode`` is
       0, and in shift ``clk_b`` is held low (integration notes, Scan).
       ``test_mode`` is static, so a difference needs PLL B to run in test mode,
       which no mode allows.
   * - 23, 24
     - second draw of 1.0 (23), of 1.2 and 1.3.1 (24)
     - in ``dfr_compact``, the count of payload symbols before a boundary
       compares lane 15 with the boundary lane as if it were lane 13, so lane 15
       counts as before a boundary on lane 14 or 15
     - No port changes. A boundary on lane 14 or 15 starts a training sequence
       of at least 8 symbols (T is 8 to 32), which covers lane 15. Lane 15 is
       then never payload and adds nothing to the count, and every other
       boundary lane gives the same comparison. A flag that release 1.2 masks
       gives a limit of 32, which both compares pass.
   * - 23
     - second draw of 1.2 and 1.3.1
     - in ``dfr_train_fifo``, the keep flag of the younger pending sequence held
       at 0 after the decisions
     - No port changes for N of 128 and more. The flag is read only when a
       decision reaches the younger of two pending sequences, so the older one
       must still be pending with its own decision made. A released sequence
       leaves in the cycle of its decision, and a kept one commits in the next
       cycle once its second part is written with the next valid word. A younger
       sequence starts at least four valid words after the older one and is
       decided three cycles later or more, when the older one has left. Input
       gaps do not close that distance, because a decision on lanes 25 to 31
       waits for the next valid word and so also counts in words. Below
       N = 128 the specification promises no particular set of sequences.
   * - 91
     - second draw of 1.0, 1.2 and 1.3.1
     - the word that carries a new setting starts a training sequence when it
       holds a boundary of the old setting and the lock machine is still in lock
     - No port changes from release 1.2. The restart clears the tracking of the
       position unit, so after the restart word no boundary is flagged until a
       rebase has taken effect, and the first sequence that can start lies at
       least N symbols after the hit, four words or more. The mutant's own
       sequence is decided by then, because a decision comes three cycles after
       its word or, on lanes 25 to 31, with the next valid word. It is released
       in the cycle of its decision with no younger sequence behind it, so the
       FIFO rolls back and its beats are free at once. The output window is
       closed from the restart word, so none of it is offered, and a released
       sequence is never counted as a drop. An older sequence is released
       behind it only when its boundary lies within three words of the restart
       word, which needs N below 128. On releases 1.0 and 1.1 its beats kept
       their space while the estimator was stalled, so ``TRAIN_DROPS`` counted
       one more than the interface allows, and only the extraction unit bench
       caught it (run record U-1).
   * - 94
     - second draw of 1.0 and 1.2
     - in ``dfr_position``, the rebase after a hunt hit leaves the target
       unreduced when it lies between N and 2N, so the first rebased word sits
       one superframe ahead
     - Caught from release 1.3.1 by ``misses`` at N = 128 (kept sequences and
       ``TRAIN_DROPS``, run record B-2). On 1.0 it changes no port. The first
       rebased word sees a wrap and a pilot phase reload that are not there, the
       position agrees from the third rebased word on at the latest and the
       pilot phase from the next wrap, which comes no later than the check at
       x + 2N, and output starts at x + 3N (specification, Output window). From
       release 1.2 the word starts a speculative sequence that the design does
       not. At N near 128 it is released behind the first sequence of the new
       framing, and its beats stay as dead beats while a beat waits at the port,
       so with the estimator stalled the FIFO keeps 7 beats instead of 8 at
       T = 8 and one more sequence is dropped and counted. On 1.2 it fails 13
       lost-lock cases at T = 8 and the ``close`` cases of every ``--space``
       run of the extraction bench, which the sign-off does not run.
   * - 93
     - 1.2 default
     - in ``dfr_position``, the boundary flag of the word at extraction no
       longer masked in the rebase cycle
     - Caught from release 1.3.1 by ``misses`` at N = 156 (kept sequences and
       ``TRAIN_DROPS``, run record B-2). The flag is set only in a hunt after a
       lost lock, when the position unit still tracks a framing, and starts a
       speculative sequence with the dead beats of mutant 94. On 1.2 it fails 10
       lost-lock cases at T = 8 of the extraction bench's ``--space`` runs.
   * - 12
     - 1.0 default
     - the first stage of the ``pclk`` reset synchronizer clocked on the falling
       edge, so the domain leaves reset one cycle early when ``presetn`` rises
       in the high phase of ``pclk``
     - Caught by ``apb``, which completes the held access at the fourth edge.
   * - 20
     - 1.0 default
     - the hunt after a failed boundary on lanes 25 to 31 kept to the candidates
       of the current word for one word too long
     - Caught by the decoy of ``misses``, which the mutant skips.
   * - 3
     - 1.0 second
     - the access-phase term of the register write enable inverted, so a write
       also loads the registered write data in the cycles around its access
     - Caught by ``apb`` and most other runs, where a register written by the
       mutant reads back wrong.
   * - 14
     - 1.0 second
     - bit 5 of the ``UNDERFLOWS`` Gray code held at 0 in the counter's step
       logic, so the count jumps from 63 to 65,472
     - Caught by the counter check. In ``framing_ends`` the design counts
       2,130 underflows in 2,132 bursts and the mutant reads 65,490.
   * - 93
     - 1.0 second
     - the packer's active flag set instead of cleared when a new setting
       restarts the window, so the first word of the new traffic stops the
       packer once more and starts a flush of the empty buffer
     - Caught by ``training`` (N = 95) and ``framing_ends`` (N = 64 and 96),
       where the extra flush still runs when the first window writes. At N of
       128 and above the window opens after it, and a run at N = 128 gave the
       design's ports, so this kill rests on superframes below the interface's
       range (Open items).
   * - 107
     - 1.0 second
     - in the extraction, the wait for the decision on a boundary on lanes 25 to
       31 cleared in every cycle in which no word reaches the last stage
     - Caught by ``training``. A gap behind that word loses the decision, every
       later sequence takes the one before, and no T = 32 sequence arrives
       (``TRAIN_DROPS`` 0 against 105 missing).
   * - 92
     - 1.0 second
     - in the training FIFO, a younger sequence given the complete flag of the
       older one when the older one leaves
     - Caught by ``training``. A sequence on lane 24 behind one on lane 25, with
       a gap before its second word, commits early with a stale second beat.

Every survivor that changes no port was also simulated against the unmutated
design with every port of the testbench recorded, and each trace matched in
every cycle:

* Mutants 30 and 108, and 7 and 15 with every signal of the testbench top, in
  all eleven runs of release 1.0. For mutant 15 no run enters test mode, so a
  separate simulation of shift with random data, APB and scan inputs was made,
  with ``clk_b`` low and with it running. The outputs differed only when
  ``test_mode`` rose in mode B while PLL B kept running.
* Mutants 23 (compaction) and 94 of the 1.0 second draw in all eleven runs and
  at N = 128, 129, 1000, 1001 and 8050 with ten starting offsets each. The
  mutated conditions occurred there, boundaries on lane 14 or 15 in
  ``training`` and at N = 129, 1000, 1001 and 8050, and rebase targets between
  N and 2N in ``training``, ``framing_ends`` and at N = 128 and 129.
* Every survivor of release 1.2, applied by hand to a copy of the RTL behind
  its own plusarg, in the twelve top-level runs, each output port sampled on
  the falling edges of its clock. The mutated conditions are rare there. The
  restart word never held an old boundary in lock (91), the rebase-cycle word
  held a flag once, at N = 64 or 96 in ``framing_ends`` (93), the keep flag of
  a younger pending sequence was never set (23), and a rebase target between N
  and 2N came twice each in ``training`` and ``framing_ends`` (94). Mutants 91,
  93 and 23 also matched in the fourteen runs of the extraction bench, 91 with
  128 restart words of its kind in every plain run and 64 in every ``--space``
  run.

Mutants 24 and 25 of the compaction network need a longer argument. Each
payload symbol moves down by its shift count, the number of other lanes below
it in the word, and the second stage moves it by 8 and 16 lanes as bits 3 and
4 of that count say. The mutant keeps a symbol marked present in the lane that
the 8 lane step moves it out of. Where no symbol moves into that lane and the
count is 24 to 31, the 16 lane step then copies the symbol a second time, into
the lane 8 above its own final lane. A payload symbol that belongs in that lane
is the eighth after it in the word. It has at least as many other lanes below
it, so its count is also 24 to 31, and it enters the 8 lane step exactly 8
lanes above the lane that the first symbol leaves. The 8 lane step therefore
moves it into that lane and the stale copy is gone. A stale copy can only land
at or above the payload count of its word, for every payload mask, so the
argument holds without the framing rules and for any window flags. The packer
emits a lane of the packed word only below its payload count. It also loads
the lanes above into the holding register, but it reads that register only
below the fill offset, which payload lanes alone advance, so such a lane never
reaches the buffer.

This was checked three ways on release 1.1's RTL, with the mutation applied to
a copy of ``dfr_compact.sv``:

* A bounded proof (SymbiYosys with Yices) of the unit against the mutant, with
  the clock gates held open and every input free, showed that each lane below
  the payload count of the packed word carries the same symbol in both, for
  every payload mask and symbol. The network stages hold one word and nothing
  else, so three cycles from a free state cover every word. The same proof
  fails at once when the second stage ignores the shift count.
* The compaction unit testbench (``compact_tb``, seeds 1 to 20) passed on the
  mutant, and ``pack_data``, ``pack_valid`` and ``pack_stop`` matched the
  unmutated design's in every cycle. The mutated condition was taken in 2,078
  to 2,237 of about 35,900 words in each seed, and none of its copies landed
  below the payload count.
* The twelve top-level runs passed on the mutant, and ``fec_data``,
  ``fec_valid`` and the packer's output matched in every cycle. The mutated
  condition was taken in 18 words, 17 of them in ``training`` and one in
  ``pilots``.

No test can therefore kill mutants 24 and 25, and the design and the draw are
left as they are.

Bench features added for mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These checks were added to catch survivors, and each stays in the bench:

* ``apb`` requires an access held across ``presetn`` to complete at exactly the
  fifth rising ``pclk`` edge (mutant 12).
* ``misses`` puts a decoy on lanes 25 to 31 of the first hunt word after a
  failed boundary, which the hunt must take (mutant 20), and ends with two
  lost-lock cases that keep exactly eight sequences in a stall (mutants 93 and
  94 from release 1.3.1).
* The APB master drives new write data while ``apb_psel`` is low, where APB
  leaves it free (mutant 3).
* ``UNDERFLOWS`` must be at most the number of ``fec_valid`` bursts that ended
  since ``rst_fec_n``, because a read that finds the buffer empty always ends a
  burst (specification, Elastic buffer). This bounds the count from above
  (mutant 14).
* Every run starts traffic after a quiet spell longer than a flush, so a window
  must then start at its word 0 (mutant 93 of the 1.0 second draw).
* ``training`` adds gaps after the first word of a sequence (mutants 92
  and 107).
* The extraction bench places framing writes and rate switches on a chosen
  word (mutant 91 on releases 1.0 and 1.1), and its ``--space`` run adds the
  lost-lock cases (mutants 93 and 94 on release 1.2).

The two lost-lock cases of ``misses`` set T = 8 and P = 40, lock, pause the
input for 16 cycles so that every beat in flight is taken, and hold
``est_train_ready`` low. Two words later the training moves without a new
setting, by 58 symbols ahead of the next word at N = 156 and by 60 at N = 128.
The lock survives three misses, is lost at the fourth, and the hunt finds the
moved training and locks again. At N of 128 or more a sequence that is not
extracted is released before the next admission (specification, Training), so
the FIFO must keep exactly the first eight sequences that the model extracts in
the stall, and ``TRAIN_DROPS`` must grow by the model's count less eight. A
sweep of N from 128 to 164 in steps of 4 and moves of 32 to 95 symbols (640
cases) showed mutant 93 in 120 cases and mutant 94 in 26, never both, so the
run keeps one case for each. The RTL passed all 640. Run record B-2 gives the
counts on the RTL and the two faults at both periods.

Fewer hunt correlators
----------------------

The design is built with 32 hunt offsets, and the RTL also runs at 8 and 16.
There the correlators still score every lane, and the lock machine keeps a hunt
counter for each frame and takes the lowest hit among the candidates of the
current group (specification, Hunt). The boundary checks read the same hits at
the lock machine's predicted index at every width.

Two cases of the unit testbench used to fail at 8 and 16. In ``misses``, the
first training after a failed boundary check starts in the word that holds a
wrap of the hunt counter, before the wrap. The earlier grouped RTL gave that
whole word the new group and wrap lane, so it took the training one superframe
before the model does. The same rule never found a training that starts 24
symbols before the wrap at N = 8008 and 8 offsets. The hunt bench covers that
case with ``+before_wrap``, and the earlier RTL failed it at 8 and 16. In ``tiny``,
with superframes shorter than about 256 symbols, that RTL steered its single
boundary correlator and the restart of its hunt counter from the position stage.
The position stage is rebased only a few words after a hit, so the first verify
check scored the wrong candidate.

At every width the unit testbench and the hunt bench pass. The top-level
testbench passes every run at 32, and every run but ``misses`` at 16 and 8,
where that run fails in its last part as described under Reference model (run
record H-1). Synthesis at 8 and 16 offsets gives the path from the lock machine's group
registers through the lowest hit to the flywheel position -43 ps and -34 ps of
slack before repair at the slow corner, against +6 ps for the same unit at 32.
The block's worst path before repair is about -170 ps at every width, in the
pilot FIFO, and is closed by the layout's repair at 32. No layout has been made
at 8 or 16.

Netlist checks
--------------

Three checks run on netlists rather than RTL. ``make rate-switch`` runs the
``rate_switch`` test of the top-level testbench on the synthesized netlist with
the kit's cell models and no cell delays, from an unknown start state. A monitor
bound to the output of the switch's OR3 cell measures every high and low phase
of ``clk_rx`` from its first known edge. It fails on a phase shorter than half
the ``clk_a`` period or on an unknown ``clk_rx`` after that edge. Set
``GATE_NETLIST=build/flow/final.v`` to run the routed netlist, in which the
testbench holds ``scan_en`` and ``test_mode`` low.

``make rate-switch BENCH_GRADE=fast`` runs the same test with ``clk_a`` at the
faster grade's 855.615 ps, taken from ``design_fast.json``, and the monitor then
holds ``clk_rx`` to 427.808 ps. The monitor takes its bound from the
``+period_ns`` that the bench is given, and the script requires the bench's
printed ``clk_a`` period to equal it, so a bench that ignored the argument is
rejected (release 1.3's bench was, at both grades). The clock switch unit bench,
which ``tests/unit/run_clock_buffer_registers.sh`` runs at both periods with
eight seeds each, measures the switch alone. It fails on a ``clk_rx`` phase
shorter than half the ``clk_a`` period less half the simulator's 1 ps step
(427.3 ps at the faster grade, where the simulated phases are 428 ps), and
``make clock-switch-fails`` shows it rejecting a switch whose ``clk_b`` gate is
held open at the faster period.

``make reset-x`` starts the netlist with every register unknown, releases each
reset in turn and checks each control output of a domain in every cycle from the
end of its reset: ``fec_valid``, ``est_pilot_valid``, ``est_pilot_pair``,
``est_train_valid``, ``est_train_first``, ``apb_pready``, ``apb_pslverr`` and
``scan_out``. It also checks the data outputs whenever their valid is high. Once
the scan chains are stitched, ``scan_out`` shows data registers that no reset
clears, so it is left unchecked on such a netlist, and the script says so.

``make equiv-netlists`` proves the synthesized netlist equal to one kept from
before an RTL change (``BEFORE_NETLIST``, ``build/before/dharwad_dfr.v`` by
default), register by register. It needs that earlier netlist, so it is not
part of CI.

``make equiv`` proves the stitched netlist of the CI flow equal to the RTL, with
``scan_en`` held low and ``scan_out`` taken off both designs. Glitches on clocks
and resets and the clock-domain crossings are left to the other checks. The
register file read of ``dfr_apb_regs`` can index past its last counter, which
gives the reference unknown bits, so the job treats unknowns of the RTL as free.

Each check has a ``-fails`` target that runs it on a broken input and must see
it fail: the clk_b gate of the switch held open, the clk_rx reset synchronizer
tied off, and one AND gate turned into an OR (for both equivalence checks).

The rate switch, reset and equivalence checks pass on both netlists of
release 1.4 (run S-22), with the figures of the first table. The reset check
covers 2,500 ``clk_rx`` cycles, 1,439 FEC words, 765 pilot entries, 24 training
beats and 8 register reads. The rate switch with ``clk_fec`` from the divider
keeps the shortest ``clk_rx`` phase at 470.6 and 427.808 ps (runs B-3 and
S-23). ``make equiv-netlists`` proved
the netlist at 32 hunt offsets after the hunt fix equal to the one before it in
2 s, the two being identical byte for byte (run H-1).

Clock report
------------

``make clock-report`` times the routed block in each mode at the slow and the
fast corner, one session each, and reads the rising-edge arrival at every
register clock pin. For each domain it gives the insertion (the latest arrival
from the clock port, the switch included for ``clk_rx``) and the skew (the
spread of the mean of early and late arrival). Each functional mode must show
``clk_a``, ``clk_b`` (the switch's own registers), ``clk_rx``, ``clk_fec`` and
``pclk``, and shift must show ``scan_clk`` alone. The report fails on a domain
over 350 ps of insertion or 80 ps of skew, on a listed domain that clocks no
register, on a clock that the mode does not list, and on a clock pin that no
clock reaches. ``make clock-report-fails`` runs it on a copy of the layout with
twelve buffers ahead of one register, and on the real layout with ``clk_a``
left out of the list for ``func_a`` and a ``clk_c`` added, and must see all
three rejected. On release 1.3.1 every domain stays within 254.9 ps of insertion
and 35.5 ps of skew, both at ``scan_clk`` in shift, at both grades (run S-20).
Release 1.4 keeps those trees but for one new ``pclk`` register, and its report
gives the same 254.9 ps and 35.5 ps (run S-23). Release 1.5's own trees stay
within 255.6 ps of insertion and 28.4 ps of skew, both at ``scan_clk`` in shift,
at both grades (run S-24).

Latency bench
-------------

``tests/unit/latency_tb.sv`` drives the whole block and gives every payload
symbol a unique value. It notes the ``clk_rx`` edge at which each symbol is
captured from ``rx_data`` and the edge at which the SRAM macros write it,
counting both, so a symbol that never waits takes 8 edges. The worst case needs
T = 32 and two pilots in the two words after a symbol, so every run uses T = 32
with P = 16 or 20 and N from 128 to 198, with the training on a lane that
reaches 11 edges. ``make latency`` runs its 14 runs (about 40 s with the build):

* mode A from reset with input words back to back, at five framings
* mode B from reset, at two framings
* input with 10 to 30% of the cycles idle, in both modes
* rate switches from A to B to A and from B to A to B
* a lost lock and a pattern change, each of which flushes the buffer, in both
  modes
* one switch run with ``clk_a`` at the faster grade's 855.615 ps

Each rate switch or flush starts a phase, measured from the first word after
it. A phase fails when a symbol takes more than 11 edges, when a written symbol
matches no captured one, when a symbol is lost or out of order while the block
stays locked, when its window does not start in lane 0 at the first payload
symbol of a superframe, when more than one partial word of the previous phase
is lost, when fewer symbols are measured than its superframes should give, and
when its longest latency is not exactly 11. Every phase of every run reached
exactly 11 (runs S-19, S-20 and S-22), with the counts below.

An idle input cycle holds the packing register, so the runs with gaps count the
packing wait in input words (``+words``), as the specification's Latency bound
does, and reach 11 there. Counted in ``clk_rx`` edges, the same input reaches
13 edges at 20% idle cycles and 15 at 30%. No block that packs whole words can
bound that wait in cycles, since a symbol waits for the symbols that complete
its word. ``make latency-gaps`` runs that case in edges and fails, and it is
kept as a listed miss against the requirement's words (Open items).

.. table::

   ==============================================================  ======  ======  =====  ===
   run                                                             8       9       10     11
   ==============================================================  ======  ======  =====  ===
   mode A, N = 128, 32, 16, training distance 34, 40 superframes   1,542   1,266   518    2
   mode A, N = 128, distance 53                                    1,330   1,623   340    3
   mode A, N = 161, distance 38, 60 superframes                    3,106   3,070   696    8
   mode A, N = 129, distance 42, 60 superframes                    2,260   2,264   624    4
   mode A, N = 198, P = 20, distance 150, 60 superframes           4,049   4,383   525    3
   mode B, N = 128, distance 34                                    1,542   1,266   518    2
   mode B, N = 161, distance 38                                    3,106   3,070   696    8
   mode A, N = 128, 20% idle cycles, in words                      1,542   1,266   518    2
   mode B, N = 161, 30% idle cycles, in words                      3,106   3,070   696    8
   A to B to A, N = 128, distance 53, each of three phases         1,330   1,623   340    3
   B to A to B, N = 161, each of three phases                      2,023   1,993   428    4
   mode A, N = 128, lost lock and pattern change, each phase       1,462   1,257   511    2
   mode A at 855.615 ps, A to B to A, each phase                   1,542   1,266   518    2
   ==============================================================  ======  ======  =====  ===

The columns count symbols by their latency in ``clk_rx`` edges.

     - 2

``make latency-fails`` adds a second buffer write stage in front of the SRAMs
to a copy of the RTL, and every phase of all 14 runs must then be rejected at
12 edges, which all 24 phases were. The top-level bench and the packing wait
assertion both pass on that build, which is why the latency bench exists. The
phases after an event repeat the first phase's histogram, because each window
restarts the fill at lane 0, so they test the handling of the event rather
than new packing patterns. The bench does not measure netlists, a rate switch
with valid words at the change (the input idles from 8 cycles before it to 64
after, as the rate switch sequence allows), a flush by overflow, a reset in
mid-traffic, or the reset framings (N of 8,000 and 4,000, whose runs would be
long). Mode B's reset training of 16 symbols cannot reach 11 edges, because two
words then carry at most 18 symbols that are not payload.

Not covered
-----------

The bench does not see ``clk_rx``, so the shortest clock phase of the switch is
left to a netlist simulation of the switch. A rate switch during a flush and a
counter event in the cycle of a read are not set up on purpose. The hunt bench
starts every hunt from a reset. A hunt that starts after a failed boundary is
tested by the ``misses`` runs, at every width in the unit testbench and at 32 in
the top-level testbench. The 11-edge latency from input register to SRAM write
is measured by the latency bench in both modes, with gaps, and after rate
switches and flushes, on the RTL only, and the packing wait by the assertion in
the compaction unit in every run. Scan
shift is covered by its own simulation.

Up to release 1.4 the bench drove ``clk_fec`` as an even clock at its nominal
period, so the upstream divider that removes one ``clk_rx`` pulse in 50 was not
modelled at either grade. Release 1.4.1 models it in every run (below). The hunt bench and the unit benches other than the clock switch
and latency benches run ``clk_a`` at the standard period only.

Release 1.4
-----------

Release 1.4 changes the register block only, by the ECO of run E-3, and its
testbench is release 1.3.1's with ``eco/bench.patch`` applied. ``make eco``
applies the patches to a copy in ``build/eco``, and the sign-off
configurations of release 1.4 run that copy's testbench on the patched RTL and
on the ECO's synthesized and routed netlists (``eco/design.json`` and
``eco/design_fast.json``). The model and the register unit testbench expect
``ID`` 0x4446_5204.

The APB master chooses at random, from a stream of its own seeded by ``+seed``,
whether each access follows the last one's ready cycle with ``apb_psel`` held
high or after one idle cycle. For every access it checks the wait state
(``apb_pready`` low in the first access-phase cycle and high in the second),
the read data against its own copy of the register map, and ``apb_pslverr``.
A separate check requires ``apb_pslverr`` to be low while ``presetn`` is low
and whenever ``apb_pready`` is not high. Each run prints how many accesses of
each kind it checked and fails unless it has both.

The ``apb`` run goes on, after its own checks, with the directed cases of the
design review (Release 1.4). The sign-off allows twelve runs, so they are part
of ``apb``; ``+test=apb_back_to_back`` runs them alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - what is checked
   * - every register read back to back
     - the whole map in mode A at reset and in lock, and in mode B in lock
   * - write then read
     - on the same address and on another, back to back
   * - read then write
     - back to back, the write taking effect at the edge that ends it
   * - refused accesses
     - unmapped reads and writes and writes to read-only registers before and
       after good accesses; ``apb_pslverr`` only on the refused one
   * - ``apb_psel`` held high
     - chains of three and more accesses, up to 154
   * - first cycle after a reset
     - chains whose first setup phase is in the first ``pclk`` cycle after
       ``rst_rx_n``, ``rst_fec_n`` and ``presetn`` end; a ``B_PATTERN`` write
       after ``rst_rx_n`` must reach the clk_rx domain, which a later switch
       to mode B locks on
   * - ``presetn`` in traffic
     - asserted in a setup phase and in each access-phase cycle of reads and
       writes, and in the ready cycle of a refused read and a refused write;
       the held access completes at the fifth rising edge after ``presetn``
       rises with the registers at their reset values, and output traffic
       continues without a gap

The ``apb`` run checked 445 back-to-back accesses and 126 after an idle cycle
(run E-3). It was seen to fail on release 1.3.1 with only ``ID`` changed and on
release 1.4 with ``apb_pslverr`` left ungated (run record E-3, Back-to-back
accesses, 1.3.1 against 1.4). ``make apb-back-to-back`` runs the register unit
testbench's chain of 17 back-to-back accesses on release 1.4, and ``make
apb-back-to-back-fails`` requires the committed unit testbench to reject
release 1.3.1 for its missing wait state. CI runs both and the sign-off's lock,
design and bench checks of ``signoff/dharwad_dfr_eco.toml``. Seven of the 50
mutants of release 1.4's default draw lie in ``dfr_apb_regs.sv``, among them
the new flag inverted and the registered select stuck at 1, and none survived
(run record E-3, The ECO configurations' bench and mutants).

Release 1.4.1
-------------

Release 1.4.1 keeps the RTL and layout of release 1.4 and changes the
testbenches. Its working runs are B-3 and M-2, and its sign-off is run S-23.

``clk_fec`` from the divider
  The testbench makes ``clk_fec`` from a model of the FEC neighbour's
  fractional divider, which copies ``clk_a`` or ``clk_b`` at a phase that each
  run draws from its seed and test name, and passes 49 pulses in 50. Of every
  49 ``clk_fec`` periods, 48 are one ``clk_rx`` period long and one is two. At a
  rate switch the divider moves to the new source at step 4 of the
  integration notes' switch sequence, at a point drawn from the change of
  ``rate_sel`` to one superframe after traffic resumes, before reading can
  start again, and only at a rising edge of the old source. The same module
  clocks the netlist rate switch and the elastic buffer's unit bench
  (``+divided``). ``+fec_even`` brings back the even clock, which only ``make
  fec-fill`` uses, for comparison. Every check stands: one word per
  ``clk_fec`` cycle with no gap once locked, every word against the model, and
  the output within eight superframes of each switch. The twelve runs pass at
  both grades on both testbenches with 0 gap cycles (run B-3). The buffer's
  fill once reading has started stays between 19 and 22 words of 64 with
  ``START`` at 16, with the divider and with the even clock alike, in modes A
  and B at both grades (``make fec-fill``, run B-3).

APB idle cycles and drive edge
  The APB master draws 0 to 3 idle cycles before each access, with
  ``apb_psel`` held high into the next setup phase at 0, and 1 to 3 in release
  1.3.1's testbench, which needs at least one. While ``apb_psel`` is low it
  drives random values on the other outputs. It drives every output a delay
  after the rising edge of ``pclk`` that each run draws between 1 ps and
  4.0 ns, the 0 to 4.0 ns input delay that the APB inputs are timed with. The
  delay is never 0, because a change at the edge itself would race the block's
  registers in a simulation without delays. The master samples
  ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` at the rising edge. In
  release 1.4's ``apb`` run at 941.2 ps, 445 accesses came back to back and 45,
  36 and 45 after 1, 2 and 3 idle cycles (run B-3). In release 1.3.1's
  testbench the four reads of the lock registers keep a single idle cycle, so
  that they end before the next training check.

``apb_pslverr`` check seen failing
  ``make apb-pslverr-fails`` builds release 1.4 with ``apb_pslverr`` held one
  cycle past the ready cycle of a refused access, and with ``apb_pslverr`` not
  cleared under ``presetn``. The ``apb`` run rejects the first with
  "apb_pslverr is 1 while apb_pready is 0" and the second with "apb_pslverr is
  1 while presetn is asserted" (run B-3). It runs in CI and ``make signoff``.

Second draw of mutants on release 1.4
  ``signoff run signoff/dharwad_dfr_eco.toml --only mutants --seed 2`` catches
  26 of 30 over all modules and 19 of 20 in control logic, with release 1.4's
  testbench and with release 1.4.1's (run M-2). The survivors are 7, 15, 23, 24
  and 91, those of release 1.3.1's second draw, and none changes a port under
  the documented operating conditions (Coverage and mutants, Survivors). The
  five mutants of that draw in the register block are caught.

``pclk`` hand-over across a rate switch
  The design review (Release 1.4.1) works a configuration write followed by
  ``presetn`` across a rate switch through the RTL. ``make handover`` runs the
  register block with the clock switch and synchronizers at every 3 ps of
  offset between the write and the change of ``rate_sel`` (3,334 trials), and
  requires no ``clk_rx`` or ``clk_fec`` load within 150 ps of the fields'
  reload, for one switch and for one reversed: the longest load came 6.18 and
  8.47 ns after the toggle. ``make handover-fails`` requires three changes of
  ``rate_sel`` within one load to collide, and they do in 39 trials. ``make
  handover-reset-skew`` forces ``presetn`` to reach one field gate an edge
  after the toggle, and fails as a listed miss: the ``clk_rx`` copy of
  ``A_PATTERN`` holds 0x552D94E7 against 0x6B2D94E7 in the fields while
  ``presetn`` is asserted (design review, HO-02). The bench runs at the
  standard grade's periods only.

Release 1.5
-----------

Release 1.5 changes the reset of the buffer control and the crossing of
``STATUS.STATE`` (design review, Release 1.5). Its testbench is release 1.4.1's
with ``eco/bench_1_5.patch`` applied after ``eco/bench.patch``.

Buffer reset in a rate switch
  ``+test=switch_resets`` runs 60 rate switches with the output running and the
  upstream's last valid word in the cycle before ``rate_sel`` changes. In each,
  a 0.2 ns pulse on ``rst_fec_n`` (0.25 to 5.0 ns after the change, in 0.25 ns
  steps, towards mode B and back to A) or on ``rst_rx_n`` (every 0.5 ns) falls
  while ``clk_rx`` stands still, and ``clk_fec`` moves 20 to 60 ns after the
  change. From the pulse on, the first word out must be word 0 of a window that
  opened after the switch, once the model has packed ``START`` words of it, and
  the scoreboard then checks every word. A word seen again, an old word or a
  word of no window fails the run. ``+test=stalled_switch`` holds PLL B stopped,
  sets ``rate_sel`` to 1 and drives ``rst_fec_n`` low from 59.4 ns after the
  change for 9.9 ns. No word may leave until PLL B runs again and the new window
  starts. Both run at the end of the ``resets`` run.

``STATUS.STATE``
  ``+test=status_state`` sets mode B with N = 148, T = 20, P = 20, ``HIT`` 32,
  ``MISSES`` 9 and ``START`` 40 and ``est_pilot_ready`` low, locks, ends the
  lock with ten training sequences with one or two wrong sign bits, and then
  sends sequences that score 30 to 32 at random, so that the lock machine
  passes between hunt and verify every 4.6 to 16 ns. ``STATUS`` is read back
  to back, and each ``STATE`` read must be a state that the model held within
  four ``pclk`` cycles, plus eight ``clk_b`` cycles for the design's lag behind
  the model, before the edge that ends the access. It runs four times at the
  end of the ``misses`` run.

Seen failing
  ``make release-cases-fails`` builds release 1.4's RTL with this testbench and
  requires each of the three cases to fail with its own message at both grades,
  for example "fec_valid with window 0 word 64 again, after rst_fec_n in a
  switch to mode B held up by a stopped PLL B" and "STATUS.STATE reads lock at
  the edge at 737000 ps, a state that the lock machine did not hold in the four
  pclk cycles before". ``make release-cases`` requires them to pass on release
  1.5. Both run in CI and ``make signoff``. Over seeds 1 to 8, ``switch_resets``
  rejected release 1.4 in 16 of 16 runs, ``status_state`` in 7 of 7 and
  ``stalled_switch`` at both grades, and release 1.5 passed all of them. In
  ``switch_resets`` release 1.4 is caught mostly by the ``rst_rx_n`` pulses:
  the ``rst_fec_n`` pulses alone caught it in 5 of 8 seeds at the standard
  grade and 3 of 8 at the faster one, because the fault needs a pulse about 2.9
  to 3.9 ns after a switch towards mode A. The stalled switch catches
  ``rst_fec_n`` every time.

Unit benches
  The elastic buffer's unit bench starts a new epoch when the write side leaves
  reset, since the write side now stays in reset two more ``clk_rx`` edges and
  drops the words offered then. The register unit bench expects ``ID``
  0x4446_5205.

``STATE`` crossing with forced skew
  ``make status-crossing`` runs the register block's unit bench
  ``tests/unit/status_tb.sv`` with the clocks of modes A and B. Every
  ``STATUS`` read and every ``pclk`` sample of ``STATE`` must be a state that
  the lock machine held within the four ``pclk`` cycles before, with hunt
  counted from the assertion of ``rst_rx_n``, in the fast hunt and verify case,
  3,000 random changes, 400 ``rst_rx_n`` resets from every code, ``clk_rx``
  stopped around ``rst_rx_n``, ``presetn`` during ``rst_rx_n``, the first read
  after ``presetn`` (0x0000_0112 and ``LOCK_COUNT`` 3) and ``presetn`` pulses
  during back-to-back reads. It runs with no skew, with bit 2 of the Johnson
  code 600 ps late, and with the clear of the ``STATE`` copy 50 ps late at one
  part of its synchronizer or the other, each injected by a sed script on a
  copy (16 of 16 pass). ``make status-crossing-fails`` requires the two earlier
  forms of the design review (RS-02, RS-05) to be rejected under those skews,
  and all 6 runs are. Skew is modelled as fixed delays, so metastability itself
  and the ordering of RS-07 are not simulated. Both run in CI (run B-4).

Open items
----------

``make extract-restart-space``, which failed on releases 1.0 and 1.1, passes on
release 1.2 and later. In releases 1.3.1 to 1.5 ``signoff/pending`` is empty:
the faster configurations' power workload runs ``clk_a`` at 855.615 ps, so the
sign-off measures the faster grade's power and IR drop itself. Release 1.4
takes back-to-back APB accesses, which every earlier release failed (design
review, RB-01), and release 1.5 repairs the buffer reset with a stopped clock
and the ``STATUS.STATE`` crossing. The weaknesses below remain, each with its
reason, and none of them is a sign-off item.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - reason
   * - the APB master keeps some habits
     - Release 1.4.1 draws 0 to 3 idle cycles and drives from the rising edge
       (Release 1.4.1), which closes the fixed idle gap and falling-edge drive
       of release 1.4, and the ``apb_pslverr`` check is seen failing. Writes
       held across ``presetn`` still go only to mode B's registers while mode
       A is in use, release 1.3.1's lock-register reads keep one idle cycle,
       and the counters are checked only where a run knows their values.
   * - the ``rst_fec_n`` pulses of ``switch_resets`` catch release 1.4 in only
       some seeds
     - The fault needs a pulse about 2.9 to 3.9 ns after a switch towards mode
       A, and the 0.25 ns steps caught it in 5 of 8 seeds at the standard grade
       and 3 of 8 at the faster one (Release 1.5). The ``rst_rx_n`` pulses and
       ``stalled_switch`` reject release 1.4 in every seed.
   * - the unit benches of the latency, the fill, the lost-lock cases, the
       receive datapath, the extraction and the clock switch run on ``rtl/``
     - ``rtl/`` is release 1.3.1. Release 1.5 changes only the buffer control
       and the register block, whose own unit benches, the hand-over bench and
       the top-level testbench run on the patched copy.
   * - ``presetn`` asserted asynchronously can leave a mixed configuration in
       the clk_rx and clk_fec domains until it is released
     - Design review HO-02, should fix, not fixed in 1.5, which repairs other
       faults only. ``make handover-reset-skew`` fails on it with the skew forced. The
       interface and the integration notes state it and how to avoid it.
   * - the configuration hand-over needs ``rate_sel`` held 20 ns after a change
       and no ``clk_fec`` period over 7 ns
     - Design review HO-03 and HO-04: three changes within one load, or a long
       ``clk_fec`` pause, can load a copy as the fields reload, and a reversal
       inside the clock switch's sampling window was not worked through. The
       interface and the integration notes state both rules. The hand-over
       bench runs at the standard grade only.
   * - the first-cycle cases after ``rst_rx_n`` and ``rst_fec_n`` assume the
       domain leaves reset within 5 ns of the falling ``pclk`` edge
     - About 3 ns was measured, in mode A only.
   * - a master that breaks the protocol can hang the register block
     - From release 1.4 an access phase that no setup phase precedes gets no
       answer after the first access since reset (design review, AP-07).
       APB has every transfer start with a setup phase.
   * - the latency from input register to SRAM write exceeds 11 ``clk_rx``
       cycles when the input has gaps
     - A symbol waits in the packing register until its word is complete, so
       idle input cycles add to its latency (13 edges at 20% idle cycles, 15 at
       30%). The specification bounds the wait in input words, and the bench
       measures that (Latency bench); ``make latency-gaps`` measures the cycles
       and fails. The latency bench runs on the RTL only.
   * - the layout depends on the flow's thread count
     - The flow is run with 8 threads (``FLOW_THREADS``). A 4-thread build of
       the same RTL came out with most of the training FIFO's lane clock gates
       upsized to ``ICGx8DC`` (about 90 ps of enable setup) and less margin on
       the paths into them, still passing in the flow's own timing. Runs repeat
       exactly at a fixed count.
   * - mutant 8 of the default draw survives in the faster configuration of
       releases 1.4 and 1.5 with the release 1.4.1 testbench and later
     - A bit of the Gray decode of ``u_elastic.read_pointer_seen`` stuck at 1
       moves the write side's view of the read pointer, which matters only
       when the buffer fills. The ``elastic`` run, whose slow ``clk_fec`` fills
       it, catches the mutant in the other three configurations, and caught it
       here with release 1.4's testbench (run S-22), but not at 855.615 ps with
       the divider and the new APB master (runs S-23 and S-24, 28 of 30
       against a bar of 26). It can change the point at which an overflow is counted, so a
       better test is open: one that checks the fill at the first overflow.
   * - mutant 25 of the default draw survives in releases 1.3.1 and 1.4, and
       109 in 1.3.1
     - Neither changes any port (Coverage and mutants, Survivors). The design
       and the draw of mutants are left as they are.
   * - mutants 7, 15, 23, 24 and 91 of the second draw (``--seed 2``) survive
       in releases 1.3.1 and 1.4
     - None changes any port under the documented operating conditions
       (Coverage and mutants, Survivors). That draw catches 26 of 30 over all
       modules, just over the bar of 85%, and 19 of 20 in control logic, on
       release 1.4 as on 1.3.1 (run M-2).
   * - the top-level cases that catch mutants 93 and 94 depend on exact stream
       alignments
     - Each of the two lost-lock cases of ``misses`` catches one mutant only
       (Coverage and mutants, Bench features added for mutants). A change to
       that run's stimulus, or to the length of an APB access, can move a case
       off the alignment that its mutant needs. ``make misses-lost-lock-fails`` shows it for the
       two faults written out by hand (Running the benches), in ``make signoff``
       only; CI shows it only through the mutant check's default draw, which
       holds mutant 93 and not 94.
   * - the receive unit testbench runs at 16 and 8 hunt offsets only on
       request
     - CI runs it at 32 offsets (Running the benches), and that build alone
       takes about 10 minutes of the CI time. ``make receive-fewer-offsets``
       runs the other two widths, and ``make signoff`` runs it.
   * - the kill of mutant 93 of the second draw needs N below 128
     - At N of 128 and more the extra flush ends before the first window
       writes, and no port changes (Coverage and mutants).
   * - ``misses`` fails at 8 and 16 hunt offsets in the top-level testbench
     - Its last part needs a candidate that only 32 offsets check, and the
       block is built with 32 (Reference model, run H-1).
   * - SRAM paths, power and IR drop are estimates
     - The SRAM has only a typical view. Its paths are timed with a 10%
       derate, and its power is what its Liberty states.
   * - the DRC check samples 36 of the die's 154 windows
     - This is the sign-off command's default, and another seed draws other
       windows.
   * - scan capture is not timed
     - Only shift is a sign-off mode. A capture cycle with ``scan_en`` at 0
       belongs to no mode.
   * - hold at the west, APB and scan inputs is small at the fast corner
       (4.7 ps at the west inputs and 15.1 ps at the APB inputs in release
       1.5's view check, run S-24)
     - The inputs carry a minimum input delay of 0, so the chip team's own
       input hold time adds to this.
   * - below N = 128 a training sequence can be lost without a count in
       ``TRAIN_DROPS``, with boundaries on lanes 25 to 31
     - N below 128 is outside the range of ``LENGTH``. Found while the exact
       admission check was written, on copies of the extraction testbench at
       N = 64 that are not committed, and the same in release 1.1 (design
       review, T-04). No committed test covers it.
   * - the timing models are up to 18.8 ps pessimistic at their outputs
     - A model cannot carry the clock reconvergence credit of the block's
       output paths (integration notes, Views).
