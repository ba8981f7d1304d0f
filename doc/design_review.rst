Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below gives the failing case, its
severity, the change made, and the test or run that covers it. Rows R-13 to R-15
come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Lane i is a pilot when (s + i - T + 1) is a multiple of P. Deciding that
       from the registered position needs a division by a programmed P, about
       1.4 ns at SS against a stage of about 690 ps.
     - high
     - A third one-cycle loop holds the pilot phase of lane 0 and advances by
       32 - kP. Lanes are classified by compares.
     - bench runs ``test=pilots`` (P = 16, 62, 128); placed timing of the
       position unit
   * - DR-02
     - With fewer than 32 hunt offsets and N not a multiple of 32, the hunt can
       follow the training: at N = 8008 or 7400 with 8 offsets the training moves
       8 lanes per superframe, exactly as the hunt group does.
     - high
     - Hunt offsets count from the lane where a hunt counter modulo N wraps, and
       the group advances at each wrap.
     - hunt bench (``tests/hunt``): N = 8008 and 7400 at 8 offsets, N = 8050 and
       8008 at 16, N = 8050 at 32, every start lane, with the first training
       mid-superframe and before the first wrap; unit testbench ``misses`` at
       every width
   * - DR-03
     - The training stream loses alignment: a sequence cut at lock, a half beat
       at T = 12, a FIFO-full drop that splits a sequence.
     - high
     - Output starts at the next superframe boundary after lock. Whole sequences
       only, admitted when ceil(T/8) beats are free, each starting a new beat
       marked by ``est_train_first``, the last beat padded.
     - bench runs ``test=training`` (T = 8, 12, 32 at lanes 0, 8, 25, 31) and
       ``test=backpressure``
   * - DR-04
     - A symbol that waits in the packing register exceeded the 11-cycle
       latency with an 11-stage word path.
     - high
     - The word path is 8 edges, the wait at most three cycles (derived in the
       specification, Latency bound).
     - assertion in the compaction unit, active in every bench run
   * - DR-05
     - N = 8050, T = 32, P = 62 has 129 pilots, so pairing consecutive pilots
       joins the last of one superframe with the first of the next.
     - medium
     - An entry holds the pilots of one input word with ``est_pilot_pair``.
     - bench run ``test=pilots`` (N = 8050, every index checked)
   * - DR-06
     - Test multiplexers before and after the switch leave 221 ps for a tree
       that needs 260 to 300 ps.
     - high
     - ``scan_clk`` enters the switch as a third gated input joined by OR3, so
       no test multiplexer is in series with the functional path.
     - clock report (``make clock-report``), every mode at both corners: 248.7 ps
       for clk_rx, 255.1 ps in shift (run R-1)
   * - DR-07
     - In shift, one ``scan_clk`` domain reaches every register through five
       trees whose insertions differ by 155 ps or more.
     - high
     - The ``scan_clk`` branches into the smaller trees are delayed to match the
       ``clk_rx`` tree.
     - clock report in shift: 31.0 ps over every register at SS (run R-1)
   * - DR-08
     - The IR check adds 3 mW to the SRAM's own clock-pin power, so each SRAM
       draws about 8.8 mW, and a grid sized for 3 mW fails.
     - medium
     - The macro grid is sized for about 12.6 mA per SRAM.
     - sign-off ``ir`` check: 1.28% (run S-1)
   * - DR-09
     - Three columns of SRAMs cannot share one channel, because every SRAM pin is
       on one 28 um edge.
     - medium
     - The fallback is three columns of 3, 3 and 2 with two channels.
     - first floorplan: core 103.7 um high, three columns with two channels
       (runs T-1 and R-1)
   * - DR-10
     - After one side of the buffer is reset alone, the other side sends stale or
       repeated words.
     - high
     - Either reset resets the buffer control in both domains, each released
       through its own synchronizer.
     - bench run ``test=resets``
   * - DR-11
     - ``clk_fec`` timed at 960.38 ps is optimistic, because 48 of every 49
       periods are 941.18 ps long.
     - high
     - ``clk_fec`` is timed at the ``clk_rx`` period.
     - constraints ``func_a`` and ``func_b``; sign-off ``slack`` (run S-1)
   * - DR-12
     - A port completes a transfer after its reset is asserted, because a
       registered valid or ready stays high until the next edge.
     - medium
     - Each valid or ready output is ANDed after its register with the reset of
       its domain.
     - bench run ``test=resets``
   * - R-13
     - In a flush, the write pointer steps and the request toggle flips on one
       edge. A synchronizer resolves the toggle before the pointer bit, so the
       read side copies the old pointer and a stale word leaves. The read
       pointer's jump is also no Gray step, and can read as a false overflow.
     - high
     - The write side flips the toggle one cycle after its last write. The read
       side waits two cycles before copying and two more before acknowledging,
       and the write side ignores the read pointer until then.
     - elastic buffer unit bench (flush with the pointer changing on the
       request edge); bench run ``test=resets``
   * - R-14
     - T = 8, P = 16, N = 8008: one input word holds the last pilot of one
       superframe and the first of the next, which one entry with one index
       could not describe.
     - medium
     - An entry may span the wrap. The second pilot is then at position
       T + P - 1 of the next superframe.
     - bench run ``test=pilots``
   * - R-15
     - A rate switch between the two words of a training sequence leaves half a
       sequence in the FIFO, and its reserved space is never released.
     - medium
     - A sequence becomes visible only after its last symbol is written, and is
       released on a rate switch or framing change that comes first.
     - bench run ``test=rate_switch`` (first switch inside a training
       sequence) and the ``switch`` case of the datapath unit bench

Release 1.1: lock register writes in traffic
--------------------------------------------

The change that keeps the lock through a ``HIT`` or ``MISSES`` write (interface,
Registers) was reviewed before its patch was written, by a reviewer who had no
part in it and got only the interface and the change. The rows give what the
review found and what was done.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-01
     - A write to ``A_LOCK`` whose load edge falls on the edge at which the mode
       changes to B sets the change flag from mode A, but the correlator then
       copies ``HIT`` through the register mux, which already shows mode B. A
       verify one hit short can enter lock on B's threshold and then lose it at
       the restart. At one edge earlier, the lock machine copies B's ``MISSES``
       and B's length limits for A's last frames.
     - medium
     - Neither copy is made in the cycle of a restart, so no frame is checked
       with the other mode's values. At load edge M - 1 the old mode's last
       frames keep their old ``MISSES`` with the new ``HIT``, as the interface
       states for a rate switch.
     - receive unit bench, rate switch cases (load edge from M - 3 to M + 3, for
       the mode left and the mode entered)
   * - L-02
     - At N = 128 a check can fall one edge after the load edge, so the first
       check after the write is made with the old values, against the text.
     - medium
     - The text says that at most one check after the load edge uses the old
       values.
     - receive unit bench, load edge 0 to 3 edges before a check at N = 128
   * - L-03
     - In hunt, a candidate whose hits are registered at the second edge after
       the load edge already uses the new ``HIT``, one edge earlier than the text
       said.
     - low
     - The text counts from the edge at which the result is taken.
     - receive unit bench, hunt case (a candidate taken from the third edge)
   * - L-04
     - Two single-strobe writes pair a new ``HIT`` with the ``MISSES`` of an older
       write, so "both values of the same write" is false.
     - low
     - The text says that both values are those held at one load edge.
     - bench run ``test=lock_tuning`` (writes with one byte strobe)
   * - L-05
     - "Misses already counted" reads as ``MISS_COUNT``, while the rule uses the
       consecutive misses since the last hit, which cannot be read.
     - low
     - The text names the consecutive count and says that it is not
       ``MISS_COUNT``.
     - bench run ``test=lock_tuning`` (a high ``MISS_COUNT``, a hit, then
       ``MISSES`` 1)
   * - L-06
     - Cases without an outcome: ``presetn`` in traffic after only ``LOCK`` was
       tuned, a load edge at the mode change itself, and whether the new flags
       are reset.
     - low
     - Rows added to "Where requests meet". Both new flags are cleared by
       ``rst_rx_n``.
     - bench run ``test=lock_tuning`` (``presetn`` after tuning); receive unit
       bench (``rst_rx_n`` one or two edges after the load edge)
   * - L-07
     - Found while the bench was written: at load edge M - 1 the row on a rate
       switch gave the new ``HIT`` to all of the old mode's last frames, but a
       check taken at M + 1 still uses both old values.
     - low
     - The row names the checks taken at M + 2 or later.
     - receive unit bench, rate switch cases
   * - L-08
     - Found while the bench was written: "at most about 4 pclk cycles" gives no
       bound that a testbench can use for the load edge.
     - low
     - The text gives the load edge as the fourth ``clk_rx`` edge after the
       toggle at the latest, and the toggle one pclk cycle after the write.
     - bench run ``test=lock_tuning`` (its model allows 6 pclk cycles)

Release 1.2: training FIFO space
--------------------------------

The fix of the training FIFO's released space (specification, Training) was
reviewed before it was merged, by a reviewer who had no part in it and got only
the interface, the specification's sections on framing, hunt and lock and
extraction, and the change to the position unit and the training FIFO. The
reviewer drove the two changed units in simulation, with an own stand-in for
the extraction unit and the lock machine, and reported three findings, each
with a failing case. Each was then run on the whole receive path in the
extraction unit bench. A fourth finding came from writing the exact admission
check of that bench.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T-01
     - At N = 128 to 134 and T = 32, a verify sequence on lanes 25 to 31 is
       decided one cycle after the next sequence starts, so it is released with
       a younger one pending and its beats stay dead. The first extracted
       sequence then finds 6 beats held and is dropped, with the FIFO otherwise
       empty (N = 128, lane 25, estimator ready) or behind 4 unread beats
       (N = 134, lane 25, estimator stalled).
     - none
     - Not a fault of the RTL. The stand-in decided lanes 25 to 31 one word
       later than the extraction unit does, which decides them with the next
       valid word. On the whole path no such case drops a sequence: new N of
       128 to 134 and 160, T = 12 and 32, every lane, estimator stalled and
       ready.
     - extraction unit bench, ``close`` cases (new N of 128 to 134, every
       lane, estimator stalled, ready and partly ready, admissions checked
       exactly)
   * - T-02
     - The position unit no longer flags the hunt counter's wraps while the
       machine hunts. If the lock machine took its candidate schedule from those
       flags, a hunt at 8 offsets would never lock at N = 8,008.
     - none
     - Not a fault. Only extraction and compaction read the boundary flag. The
       lock machine counts its own frame positions.
     - hunt bench at 8, 16 and 32 offsets, every run passes
   * - T-03
     - The text said only that a sequence's beats become visible after its
       last symbol is written. With N = 160, T = 32 and the estimator always
       ready, the block drops 7 sequences in the 96 of one unit bench run (none
       from N = 164), which that text cannot decide.
     - low
     - The specification (Training) and the interface (Estimator interfaces)
       give the admission cycle, count every beat as held from its admission
       until the estimator takes it, beats that await their lock decision
       included, and give the cycle of a release.
     - extraction unit bench, which now predicts every admission and drop from
       that text with the estimator stalled, ready and partly ready
   * - T-04
     - Found while the exact check was written: at N = 64, with boundaries on
       lanes 25 to 31, a sequence can be lost without a count in
       ``TRAIN_DROPS``, even with ``est_train_ready`` high. Release 1.1 does
       the same.
     - low
     - N below 128 is outside the range of ``LENGTH``. The specification
       (Training) states what the block still does there, this loss included.
       The design is not changed.
     - none; listed in the verification plan (Open items)

Release 1.3: faster speed grade
-------------------------------

Release 1.3 adds a faster grade of mode A, with ``clk_a`` and ``clk_rx`` at
1,168.75 MHz, on the netlist and layout that also serve the standard grade. Its
RTL is that of release 1.2, unchanged (ID 0x4446_5203). Every failing class of
release 1.2's layout at the faster grade came from the netlist's mapping and
sizing for the standard period, and synthesis and layout against the faster
constraints closed them (runs G-1 and G-2), so no RTL change was made and none
needed a change review.

The plan for the faster grade was reviewed against the requirements, the
standard limits and the released project before the work. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FG-01
     - A second list of open items beside ``signoff/pending`` (a project
       ``tb/pending``) stops every sign-off run.
     - medium
     - Open items stay in ``signoff/pending`` alone, and the project has no
       ``tb/pending``.
     - CI's lock check of both configurations (``make ci-function``)
   * - FG-02
     - A period bar rounded down (0.8556 ns) would reject an SDC at the exact
       855.615 ps.
     - medium
     - The faster grade's limits round periods up to 0.01 ps and uncertainties
       and the east budget up. The SDC uses the exact periods and the rounded-up
       east budget (Timing constraints, Speed grades).
     - the sign-off ``sdc`` check of the faster configuration, S-15
   * - FG-03
     - The limits bind ``clk_a`` to the faster period in mode B too. A mode B
       kept at the standard SDC would fail that check, and the crossings bounded
       on ``clk_a`` would be 85.6 ps loose.
     - high
     - PLL A runs at the faster rate in both modes, so the faster ``func_b``
       takes the faster ``clk_a`` from the same constraint files, with its own
       hand-off SDC and timing models.
     - the sign-off ``sdc`` and ``slack`` checks of the faster ``func_b``, S-15
   * - FG-04
     - The 11-edge latency from input register to SRAM write is used in full,
       and only the packing wait was asserted. A stage added for speed would
       make 12 edges while every check passes.
     - high
     - A latency bench measures every payload symbol from the input register to
       the SRAM write, requires the longest to be exactly 11 edges, and rejects
       a build with one more stage in front of the SRAMs. Release 1.3 adds no
       stage. The locked top-level bench cannot carry the check, so it runs as
       a unit bench of the whole block.
     - ``make latency`` and ``make latency-fails``, in CI and ``make signoff``
   * - FG-05
     - Two expected failure classes would not fail: ``est_pilot_ready`` keeps
       about +19 ps at the faster period, and hold does not scale with the
       period. The release path fails by about 24 ps.
     - low
     - The first placement at the faster grade recorded the classes. On release
       1.2's layout the release path failed by 24.3 ps and ten other
       ``clk_rx`` classes by up to 24.0 ps, while ``est_pilot_ready`` and hold
       passed. The SRAM read kept +497.6 ps.
     - run G-1

Release 1.3.1: the testbench at the period it is given
------------------------------------------------------

Release 1.3.1 changes the top-level testbench, the unit benches and the faster
configuration. The RTL, the constraints, the flow inputs, the netlist and the
layout are those of release 1.3, and ``ID`` reads 0x4446_5203. The testbench
now clocks ``clk_a`` at the first ``+period_ns`` that it is given and the
standard 941.18 ps without one, and ``clk_fec`` in mode A at 49/50 of that rate.
Mode B's clocks, ``pclk`` and ``scan_clk`` keep their periods. The faster
configuration reads a design description with the faster periods
(``design_fast.json``, generated from ``design.json``), so every bench run,
gate simulation, mutant run and the power workload of that configuration clock
``clk_a`` at 855.615 ps.

The difference in clock generation from release 1.3 was read, with the
interface and the specification's clock section, by a reviewer who had no part
in the change. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TB-01
     - ``+test=lock_tuning +period_ns=0.855615`` fails: four register reads that
       start 60 ns after a training start end after the next training at
       N = 8000 (213.9 ns at the faster grade), and the bench's overlap guard
       stops the run. The run passes down to 880 ps and fails from 870 ps.
     - must fix
     - The reads start once the check (within 8 words of the training start)
       and the four ``pclk`` cycles by which a counter read can lag its event
       (interface, Registers) have passed: 51 words at the standard grade and
       55 at the faster one, against 64 before. The guard is unchanged. An
       attempt with back-to-back APB reads found the register block's miss of
       RB-01 below.
     - every run at 941.2, 855.615, 848.0 and 950.5 ps on the RTL (run B-1);
       the faster configuration's ``bench`` and ``gatesim`` checks, runs S-19
       to S-21
   * - TB-02
     - The accepted range of periods (847.06 to 950.59 ps) was reasoned, not
       run, and TB-01 showed a count that did not hold inside it.
     - should fix
     - Every run was repeated at both ends of the range.
     - ``tests/run_bench.sh --period-ns 0.848`` and ``0.9505``, 12 of 12 each
   * - TB-03
     - ``make signoff`` ran the netlist rate switch at the standard grade only,
       so the 427.8 ps bound had been run only by hand.
     - should fix
     - ``make signoff`` runs ``rate-switch`` with ``BENCH_GRADE=fast`` on the
       synthesized and the routed netlist, and ``rate-switch-fails`` at that
       grade.
     - ``make signoff``, runs S-19 and S-20
   * - TB-04
     - The bench takes the first ``+period_ns``. A run in ``bench.plusargs``
       that named its own period would keep it at both grades, because
       sign-off adds its own last, and the runner's option would be hidden the
       same way.
     - should fix
     - ``make design-grades-check`` refuses a bench run that names a period,
       and ``tests/run_bench.sh`` refuses one that carries it.
     - both seen rejecting such a run; ``design-grades-check`` in CI
   * - TB-05
     - The phase monitor takes its limit from ``+period_ns``, not from the
       clock that it sees. Release 1.3's bench, which ignores the argument,
       passed at the faster limit while it ran 941.18 ps.
     - note
     - ``scripts/rate_switch.sh`` requires the bench's printed ``clk_a`` to
       equal the period passed. A patched earlier bench counts as its constant
       941.176 ps.
     - release 1.3's bench rejected at 0.855615 and 0.9412 ns
   * - TB-06
     - The standard runs clock 941.2 ps (``design.json`` gives 0.9412 ns), not
       941.18 ps, and ``clk_fec`` 960.408 ps.
     - note
     - None. The sign-off allows 1% and the simulations have no cell delays.
     - none
   * - TB-07
     - The watchdogs stay at 40 and 60 us of simulated time, so the faster grade
       gets about 10% more cycles.
     - note
     - None. The longest run ends at 31.1 us.
     - none
   * - TB-08
     - The testbench drives ``clk_fec`` as an even clock at its nominal period.
       The divider that removes one ``clk_rx`` pulse in 50 is not exercised at
       either grade. This predates the change.
     - note
     - None in this release. It is listed in the verification plan. Release
       1.4.1 makes ``clk_fec`` from a divider in every run.
     - every bench run from release 1.4.1, ``make fec-fill`` (run B-3)

The reviewer found no fault in ``clk_fec`` of mode A (``a_period / 0.98``), in
mode B's clocks, ``pclk`` and ``scan_clk``, in the rate switch deadlines, which
scale with the new mode's clock, in the slow ``clk_fec`` of the ``elastic`` run,
in the reset windows and releases, and in the count of reads at the standard
grade.

While TB-01 was worked on, the register block was found to mishandle back-to-back
APB accesses:

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB-01
     - APB lets the setup phase of an access follow the ready cycle of the last
       one with no idle cycle. The register block registers ``apb_psel`` one
       cycle late and starts such an access at its setup edge with the last
       address, so it ends with no wait state and returns the last read's data
       (``read 0x000 = 00001f40``). Every release so far has it, and the
       testbench's APB master always leaves an idle cycle, so no run saw it.
     - high
     - None in release 1.3.1, which changes no RTL: the APB master had to
       leave ``apb_psel`` low for at least one cycle between accesses. Fixed in
       release 1.4 (below).
     - ``make apb-back-to-back-fails`` (release 1.3.1 rejected) and
       ``make apb-back-to-back`` (release 1.4 passes), run E-3

Release 1.4: back-to-back APB accesses
--------------------------------------

Release 1.4 fixes RB-01 by a functional ECO on the routed block of release
1.3.1. The change (``eco/rtl.patch``) starts an access in the cycle after its
registered setup phase, which an access that follows the last one's ready cycle
has as well, so every access gets its own wait state, address, data, strobes
and ``apb_pslverr``. A flop that is set by the first access after reset lets
that access start from its access phase, as the interface's Resets section
requires of an access held through ``presetn``. ``ID`` reads 0x4446_5204. The
wait states are unchanged: one per access.

Before the change reached the layout, a reviewer who had no part in it read it
with the interface and the AMBA APB Protocol Specification (sections
Transfers, Error response and Operating states). The reviewer
worked these cases through the patch cycle by cycle, by hand and in a
cycle-trace bench of the register block: read after read, write then read of
the same address, read then write, an unmapped read and a write to a read-only
register followed by a good access and the reverse, ``apb_psel`` held high
across six accesses, an access whose setup phase is in each of the first four
``pclk`` cycles after ``presetn`` rises, and ``presetn`` asserted in the setup,
wait and ready cycles of an access, alone and inside a chain. The patched block
met the interface and the protocol in every case, with 0 failing lines against
35 for release 1.3.1. Every access held through ``presetn`` ends at the fifth
rising edge after it rises. The findings:

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AP-01
     - The model and the unit bench still expect ``ID`` 0x4446_5203, so
       ``+test=apb`` and the unit bench fail on the patched block for the
       ``ID`` read alone.
     - must fix
     - ``eco/bench.patch`` sets 0x4446_5204 in the copies that the ECO tests.
       The committed unit bench keeps 0x4446_5203, so that
       ``make apb-back-to-back-fails`` rejects release 1.3.1 for its missing
       wait state, not for its ``ID``.
     - ``+test=apb`` and the unit bench on release 1.4, run E-3
   * - AP-02
     - No run behind the sign-off issues a back-to-back access: the
       testbench's master always leaves an idle cycle, and release 1.3.1
       passes every run. A fault in the new term would survive.
     - must fix
     - ``eco/bench.patch``: every run that uses the APB port chooses at random
       for each access whether its setup phase follows the last ready cycle,
       and checks each access's wait state, data and ``apb_pslverr``. The
       ``apb`` run goes on with directed cases that cover those of this
       review (the sign-off takes twelve runs at most).
     - the patched testbench fails on release 1.3.1 and passes on 1.4 (run
       E-3); the ECO configurations' ``bench``, ``gatesim`` and ``mutants``
       checks of the release 1.4 configurations, run S-22
   * - AP-03
     - The interface still asks for the idle cycle, describes the fault as
       current and gives the old ``ID``.
     - must fix
     - The interface's APB interface section, ``ID`` and Releases table
       describe release 1.4, and keep the erratum of 1.0 to 1.3.1.
     - reading of the interface against the cases above
   * - AP-04
     - The erratum leaves out that an access after a ready cycle also takes
       the last access's ``apb_pslverr``, and that such a write changes
       nothing and reports no error.
     - should fix
     - The Releases table states all three effects for 1.0 to 1.3.1.
     - ``make apb-back-to-back-fails``
   * - AP-05
     - ``apb_pslverr`` stays high for the rest of a ready cycle in which
       ``presetn`` is asserted, while ``apb_pready`` falls at once. The
       protocol allows it, but the interface says that the error is high with
       ``apb_pready``.
     - should fix
     - ``apb_pslverr`` is gated by the domain's reset, as ``apb_pready`` is
       (one gate).
     - the ``apb`` run (``presetn`` in the ready cycle of a refused read and
       of a refused write), seen failing with the gate left out (run E-3)
   * - AP-06
     - With back-to-back writes the fields stay unchanged for exactly two
       ``pclk`` cycles after the hand-over toggle, against three before, and
       ``presetn`` can reload them one cycle after a toggle (as in 1.3.1). A
       load in ``clk_rx`` or ``clk_fec`` comes within four of its cycles
       (measured 3.4 ns), or about 13 ns across a rate switch (estimated).
       Release 1.4.1 corrects that estimate to at most 6.9 ns (HO-01).
     - note
     - The comment and the crossing's reason in the sign-off configurations of
       release 1.4 give the real bound.
     - ``crossings`` check of the release 1.4 configurations, run S-22
   * - AP-07
     - The first form of the change held its start flag only while the
       registered access phase lasted. No master that keeps to the protocol
       can tell that from a flag set once after reset, so faults in the extra
       term could survive any legal testbench.
     - should fix
     - The flag (``started``) is set by the first access after reset and
       cleared only by reset. A master that breaks the protocol by presenting
       an access phase with no setup phase after the first access gets no
       answer.
     - the review's cycle-trace bench gives the same bus trace for both forms;
       ``mutants`` check (runs E-3 and S-22)

The reviewer found nothing wrong in the byte strobes of chained writes, in
refused writes (they neither write nor move the toggle), in writes during
reset (none is taken) or in the order of the loads in ``clk_rx`` and
``clk_fec`` (each back-to-back write reaches both at its own load edge).
Synthesis, the layout, the gate-level simulations and the timing were not part
of the review; the ECO's own checks and sign-off cover them.

Release 1.4.1: the configuration hand-over across a rate switch
----------------------------------------------------------------

Release 1.4.1 changes no RTL. The hand-over of the configuration from ``pclk``
to ``clk_rx`` and ``clk_fec`` was worked through the RTL of release 1.4 cycle by
cycle for this case: a write to a framing, pattern, lock or ``BUFFER``
register, ``presetn`` asserted in the next ``pclk`` cycle, and ``clk_rx``
stopped by a rate switch. A bench of the register block with the clock switch,
the synchronizers and the reset synchronizer (``make handover``) then swept the
change of ``rate_sel`` over the write in 3 ps steps, 3,334 trials for each
case, at the standard grade's periods.

A write loads its fields at one ``pclk`` edge and moves the toggle at the next.
``presetn`` clears ``reset_apb_n`` at once, but the fields are plain flops that
reload their reset values only at the next rising ``pclk`` edge, 10 ns after the
toggle at the earliest. Each receiver takes the toggle through two
synchronizer stages and loads its copy through a clock gate at its fourth
rising edge after the toggle at the latest. Across a switch from A to B,
``clk_rx`` has no rising edge for at most four ``clk_b`` periods, so the load
comes at most six ``clk_b`` periods (6.86 ns) after the toggle, and at most
6.05 ns on the way back. The trace below is trial 1608 of the sweep, a write of
``A_PATTERN`` during a switch from A to B, with times from the toggle.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 14 12 12

   * - time (ns)
     - event
     - toggle
     - synchronizer
     - fields
     - ``clk_rx`` copy
   * - -10.00
     - write ends, fields load W
     - 1
     - 1 / 1
     - W
     - old
   * - -2.82
     - ``rate_sel`` 0 to 1
     - 1
     - 1 / 1
     - W
     - old
   * - -0.005
     - last ``clk_a`` edge, the A gate closes
     - 1
     - 1 / 1
     - W
     - old
   * - 0
     - toggle moves
     - 0
     - 1 / 1
     - W
     - old
   * - +3.00
     - ``presetn`` falls, ``reset_apb_n`` falls
     - 0
     - 1 / 1
     - W
     - old
   * - +3.89
     - first ``clk_b`` edge of ``clk_rx``
     - 0
     - 0 / 1
     - W
     - old
   * - +5.04
     - second edge, load enabled
     - 0
     - 0 / 0
     - W
     - old
   * - +6.18
     - third edge, copy loads
     - 0
     - 0 / 0
     - W
     - W
   * - +10.00
     - next ``pclk`` edge, fields reload
     - 0
     -
     - reset
     - W
   * - +72.46
     - after ``presetn`` is released, the toggle moves and the copy loads
     - 1
     -
     - reset
     - reset

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HO-01
     - None for the case asked. A load across one rate switch ends at most
       6.86 ns after the toggle (6.18 ns in the sweep), 3.1 ns before
       ``presetn`` can reload the fields, and ``clk_fec`` loads within 4.6 ns
       at its specified periods, the divider's long cycle included. A switch
       reversed once during the load ends within 9.47 ns (8.47 ns in the
       sweep). AP-06's 13 ns was an overestimate.
     - note
     - The crossing's reason in the four sign-off configurations gives these
       bounds and the conditions below.
     - ``make handover`` (0 loads within 150 ps of a reload, one switch and
       one reversal), in CI and ``make signoff``
   * - HO-02
     - ``presetn`` is asserted asynchronously, and ``reset_apb_n`` reaches the
       toggle and the field gates over separate paths. If it arrives at the
       toggle before a ``pclk`` edge and at a field gate after it, the toggle
       moves while that field still holds its old value, and both receivers
       copy a mix of old and reset values, which they keep until ``presetn`` is
       released (``A_PATTERN`` copy 0x552D94E7 against 0x6B2D94E7 in the
       fields, with the late arrival forced in the bench). It needs the toggle
       at 1 and the assertion within the setup window of a ``pclk`` edge.
     - should fix
     - Not fixed in 1.4.1, which changes no RTL. The interface and the
       integration notes state it, and that asserting ``presetn`` from a
       ``pclk`` register avoids it. A later release can take the toggle's
       reset and the field gates' load from one ``pclk`` flop.
     - ``make handover-reset-skew``, a listed miss that fails
   * - HO-03
     - ``rate_sel`` changed three times within about 8 ns holds ``clk_rx`` long
       enough for a load to reach the reload (11.89 ns, 39 of 3,334 trials
       within 150 ps), and a ``clk_fec`` pause of 7.7 ns or more right after
       the toggle does the same for ``START`` (6 of 67 trials). Neither was
       excluded by the integration notes.
     - should fix
     - The interface and the integration notes now ask for ``rate_sel`` to be
       held for at least 20 ns after each change, and for no ``clk_fec``
       period longer than 7 ns.
     - ``make handover-fails`` (three changes seen to collide), in CI and
       ``make signoff``
   * - HO-04
     - In the clock switch, the request and active flops of one side sample
       the same asynchronous term. A ``rate_sel`` reversed within the setup
       window of that side's first sampling edge could resolve them
       differently. The case was not worked through.
     - open
     - The 20 ns rule of HO-03 keeps ``rate_sel`` away from that window. The
       case stays open for a later review.
     - none

Release 1.5: buffer reset with a clock stopped, and STATUS.STATE
----------------------------------------------------------------

Release 1.5 changes the RTL in two places (``eco/rtl_1_5.patch``). In the
elastic buffer, each side of the buffer control leaves reset only after it has
seen the other side's reset synchronizer release, through a two-stage
synchronizer cleared by its own reset, so neither side acts on a pointer or
toggle that the other published before a reset in which its clock stood still.
In the register block, the lock state crosses to ``pclk`` as a three-bit Johnson
code kept in ``clk_rx``, so every state change moves one bit. Two reviewers who
had no part in the change worked it through, one after the other, in
cycle-trace benches of the elastic buffer and the register block with stopped
and restarted clocks, and with bit and reset skew forced where the constraints
allow it. Release 1.4 failed the buffer cases (136 to 270 errors a run) and
the fast hunt and verify case. The findings:

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RS-01
     - The elastic unit bench counts a word as written from the release of the
       write side's reset synchronizer. The write side now stays in reset two
       more ``clk_rx`` edges, drops the words offered then, as the interface
       allows, and the bench fails 8 of 8 runs. The register unit bench and the
       model still expect ``ID`` 0x4446_5204.
     - must fix
     - The release's bench patch starts a new epoch when the write side leaves
       reset and expects ``ID`` 0x4446_5205.
     - the elastic and register unit benches on release 1.5
   * - RS-02
     - The first form cleared the Johnson code to 000 at the first edge of
       ``rst_rx_n``, which changes two or three bits at once (from 011, 110 or
       111). With one bit 600 ps late, which the one-period bound allows, a
       ``pclk`` sample read lock while the machine was in hunt (6 of 400
       resets).
     - must fix
     - The code is cleared one ``clk_rx`` cycle into the reset, and a ``pclk``
       reset synchronizer of the clk_rx domain's reset holds the copy cleared
       from the assertion until after the release.
     - the review's status bench, 400 resets with the skew, 0 errors;
       ``make status-crossing`` and ``status-crossing-fails`` (run B-4)
   * - RS-03
     - ``presetn`` cleared the ``pclk`` copies of ``STATUS`` and of the
       counters, so a read just after it returned ``STATE`` hunt and
       ``LOCK_COUNT`` 0 while the block was locked with a count of 3 (as in
       every earlier release).
     - should fix
     - The copies of ``MODE``, ``READING`` and the counters have no reset, and
       that of ``STATE`` is cleared only by the clk_rx domain's reset.
     - the review's status bench, 0x0000_0112 and ``LOCK_COUNT`` 3 read at
       once after ``presetn``; ``make status-crossing``
   * - RS-04
     - The crossing entries named ``u_lock.state``, which no longer crosses,
       and not the new crossings.
     - must fix
     - The release's configurations name ``u_apb_regs.state_ring``, both
       buffer reset synchronizers and the reset of ``u_reset_status``.
     - ``crossings`` check, run G-3
   * - RS-05
     - The second form cleared the ``STATE`` copy synchronously with a reset
       that is asserted at any time, so its bits could be cleared at different
       ``pclk`` edges, and a mix of the old code and zeros read lock (shown
       with 50 ps of reset skew, every reset from 111 and 110).
     - must fix
     - ``STATE`` reads hunt whenever that reset is asserted, gated by its level.
       Verify and lock each differ from hunt in one bit, so a read that meets
       the assertion returns the old state or hunt.
     - the review's status bench with the reset skew, seeds 1 to 4, 0 errors;
       ``make status-crossing`` and ``status-crossing-fails`` (run B-4)
   * - RS-06
     - ``MODE``, ``READING`` and the counters read unknown values in a
       four-state simulation before ``clk_rx`` and ``clk_fec`` have run.
     - note
     - The interface states it.
     - reading of the interface
   * - RS-07
     - No constraint states that the ``pclk`` hold is asserted before the code
       is cleared.
     - note
     - The code is cleared one ``clk_rx`` period after the assertion, and the
       path from ``rst_rx_n`` through both reset synchronizers is bounded to
       one ``clk_rx`` period. The crossing's reason says so.
     - ``crossings`` check and the bound on ``rst_rx_n`` (run G-3)

The reviewers found no deadlock (each side waits only for the other side's
reset synchronizer), no asynchronous release into a running domain and no flop
without a scan twin. The buffer passed a ``rst_fec_n`` pulse of 0.2 ns swept in
0.1 ns steps across a rate switch, a switch held 300 ns by a stopped PLL with
either reset in it, resets while ``clk_fec`` stood still, power-up with either
clock stopped, pulses of 0.1 ns, back-to-back and nested resets and resets
inside a flush. Reset pulses shorter than the cells' minimum width and
metastability itself cannot be shown in RTL simulation and were not checked.
The review benches stay outside the project, and the project's
``tests/unit/status_tb.sv`` repeats the ``STATE`` cases with the same skews. The
release's own tests are those of the verification plan (Release 1.5).
