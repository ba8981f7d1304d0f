Dharwad-DFR releases
====================

Every release of ``dharwad_dfr`` keeps the outline, the pins and the SRAM
places frozen with release 1.0, so the abstract that the chip team placed stays
valid. You can tell the releases apart by reading ``ID`` (Dharwad-DFR interface,
Releases, which also gives each change at the ports). A release counts as signed
off only after a SIGNOFF PASS of ``signoff run`` on each of its configurations.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 34 30

   * - release
     - commit
     - ``ID``
     - change
     - sign-off
   * - 1.5
     - 2c55bab
     - 0x4446_5205
     - buffer reset with a stopped clock, ``STATUS.STATE`` crossing; built from
       the patched RTL
     - both grades, run S-24
   * - 1.4.1
     - b384622
     - 0x4446_5204
     - testbench and documents only
     - both grades, run S-23
   * - 1.4
     - 79eb8af
     - 0x4446_5204
     - back-to-back APB accesses, by an ECO on the routed 1.3.1 block
     - both grades, run S-22
   * - 1.3.1
     - f6c99c4
     - 0x4446_5203
     - testbench clocks ``clk_a`` at the period it is given
     - both grades, runs S-20 and S-21
   * - 1.3
     - 16abb1b
     - 0x4446_5203
     - faster grade of mode A, flow implemented at that grade
     - standard grade, runs S-17 and S-18; faster grade open on power and IR
       drop
   * - 1.2
     - 553b0bd
     - 0x4446_5203
     - released training space freed at once
     - runs S-13 and S-14
   * - 1.1
     - a63c948
     - 0x4446_5202
     - ``LOCK`` writes keep the lock, by an ECO on the routed 1.0 block
     - runs S-9 and S-10
   * - 1.0
     - 415e2ec
     - 0x4446_5201
     - first release
     - runs S-7 and S-8

Release 1.5
-----------

Release 1.5 repairs two faults seen at the ports of every earlier release
(design review, Release 1.5).

- A reset of the buffer control (``rst_fec_n`` or ``rst_rx_n``) while
  ``clk_rx`` stood still, as it does for a few nanoseconds in every rate switch
  and for as long as a stopped PLL holds a switch up, could send old words again
  with ``fec_valid`` high, or a word that belongs to no window. The write side
  kept publishing its old pointer and request toggle until ``clk_rx`` ran again,
  and the read side, out of reset, acted on them. Each side of the buffer
  control now leaves reset only after it has seen the other side's reset
  synchronizer release, through a two-stage synchronizer cleared by its own
  reset.
- ``STATUS.STATE`` crossed to ``pclk`` bit by bit and was shown only after two
  equal samples, so it could show lock long after the lock ended while the lock
  machine alternated between hunt and verify. The state now crosses as a
  three-bit Johnson code kept in ``clk_rx``, which moves one bit at each change
  of state. ``STATE`` reads hunt while the clk_rx domain is in reset. The
  ``pclk`` copies of ``STATUS`` and the counters are no longer cleared by
  ``presetn``, so a read just after it returns what the domains hold.
- ``ID`` reads 0x4446_5205.
- The testbench gains the cases of both faults (``+test=switch_resets``,
  ``stalled_switch`` and ``status_state``, inside the ``resets`` and ``misses``
  runs). ``make release-cases`` runs them on release 1.5 and ``make
  release-cases-fails`` requires each to reject release 1.4 with its own
  message, at both grades.
- ``rtl/`` stays release 1.3.1's RTL. The changes are the patches
  ``eco/rtl_1_5.patch`` and ``eco/bench_1_5.patch``, applied after release 1.4's.
  The buffer change alters the reset of about 50 control flops, so the release
  is a new implementation rather than an ECO: ``make eco`` applies the four
  patches to a copy and builds it by the same flow as ``rtl/``, at the faster
  grade, on release 1.0's footprint (run G-3). The scan stitcher now also keeps
  synchronizer first stages off the ends of each domain's part of a chain.
- Release 1.4's ECO scripts (``flow/eco_patch.tcl``, ``flow/eco_route.tcl``,
  ``scripts/eco_diff.py``, ``scripts/eco_cut.py``, ``scripts/eco_endpoints.sh``
  and the point list of the equivalence tools) are not used by release 1.5.
  They stay in the tree, outside the build and CI, and run at commit b384622
  (``make eco`` there).

Release 1.5 is judged by ``signoff/dharwad_dfr_eco.toml`` (standard grade) and
``signoff/dharwad_dfr_eco_fast.toml`` (faster grade), both on the same netlist,
DEF and GDS, at the release bars, with the static IR drop bar at 1.8% of the
typical corner's 0.70 V (2% of 0.63 V). On commit 2c55bab, ``make signoff``
from a clean checkout built the footprint and release 1.5, ran every own check
at both grades and both configurations with ``--release``, and both ended in
SIGNOFF PASS with nothing open, in 1 hour 36 minutes (run S-24).
``signoff/pending`` is empty. CI passed from a fresh clone with an empty HOME
in 10 min 24 s on the same commit, and in 10 min 41 s on a77f82f. The commits after 2c55bab add the unit bench
of the ``STATE`` crossing with forced skew, which runs in CI (run B-4), and
change documents and run records.

Release 1.4.1
-------------

Release 1.4.1 is the design of release 1.4, with the same RTL, netlist, layout
and views. It changes the testbenches, the sign-off configurations' texts and
the documents, and closes two open items of release 1.4 on the testbench's
``clk_fec`` and APB master.

- The testbench makes ``clk_fec`` from a fractional divider that removes one
  pulse in 50 from the selected clock, as the FEC clock neighbour does, instead
  of an even clock at the nominal period. Each run draws the divider's phase
  to ``clk_a`` and ``clk_b`` and prints it. At a rate switch the divider moves
  to the new source at step 4 of the switch sequence, at a drawn point. This
  holds for every run, including the rate-switch netlist simulation and the
  unit bench of the elastic buffer. The design descriptions now give
  ``clk_fec`` at the period that the bench applies on 48 of every 49 cycles and
  that the constraints time, 0.9412 ns (0.855615 ns at the faster grade).
- The APB master draws 0 to 3 idle cycles between accesses (1 to 3 in release
  1.3.1's testbench, because that release needs an idle cycle), and drives its
  outputs a drawn delay after the rising edge of ``pclk`` instead of on the
  falling edge. ``make apb-pslverr-fails`` shows the check of ``apb_pslverr``
  under ``presetn`` and outside ready failing on two faults (run B-3).
- The configuration hand-over from ``pclk`` across a rate switch was worked
  through the RTL (design review, Release 1.4.1). No mixed copy can arise in
  the case of a write followed by ``presetn`` across one switch. The interface
  and the integration notes now state three conditions that the hand-over
  needs: ``rate_sel`` held 20 ns after each change, no ``clk_fec`` period over
  7 ns, and ``presetn`` asserted from a ``pclk`` register if a mix of old and
  reset values must never reach the other domains while it is asserted
  (HO-02, a listed miss, ``make handover-reset-skew``). The crossing's reason
  in every sign-off configuration gives the bounds.
- A second draw of mutants (``--seed 2``) is run on release 1.4 (run M-2).
- The README is cut to one page, and the release history moves into this
  document.

No RTL or layout file changes, and ``ID`` stays 0x4446_5204. ``make signoff``
from a clean checkout of commit b384622 ended in SIGNOFF PASS in all four
configurations, those of release 1.4 at the release bars (run S-23). Its
commit builds it as Building a release describes.

Release 1.4
-----------

Release 1.4 lets APB accesses follow each other with no idle cycle. Every
earlier release failed an access whose setup phase follows the last access's
ready cycle (design review, RB-01). Such an access ended without its wait
state and returned the last access's read data and ``apb_pslverr``. The fix was
reviewed before it reached the layout (design review, Release 1.4).

- The register block starts an access in the cycle after its registered setup
  phase, so every access gets its own wait state, address, data, strobes and
  ``apb_pslverr``. A flag set by the first access after reset lets an access
  held through ``presetn`` start from its access phase, as before.
  ``apb_pslverr`` is gated by the domain's reset, as ``apb_pready`` is.
- The change is a functional ECO (``make eco``, run E-3) on the routed database
  of release 1.3.1 that ``make`` builds at the faster grade. The patched cones
  are synthesized, and the new cells are placed in free sites of the APB
  registers' placement guide with every start cell locked. Only the changed
  nets are routed again, and no timing repair was needed. 84 cells were added,
  41 removed, none moved or resized, and 315 nets were routed again. The new
  flop joins scan chain 0, which now has 542 flops and no longer inverts.
- The RTL in ``rtl/`` stays that of release 1.3.1. The change and its testbench
  are the patches ``eco/rtl.patch`` and ``eco/bench.patch``.
- The testbench's APB master issues accesses back to back or after an idle
  cycle at random in every run that uses the port, and checks the wait state,
  data and error of every access. The ``apb`` run adds the directed
  back-to-back and reset cases. ``make apb-back-to-back`` passes on release 1.4,
  and ``make apb-back-to-back-fails`` requires release 1.3.1 to fail it.
- The flow names the scan-in delay cells from their chain and writes the GDS
  without time stamps, so two builds of one commit give byte-identical DEF and
  GDS files (run R-2). Only those 32 cells and their nets are renamed from
  1.3.1.
- The hand-off views of release 1.4 are in ``views/``, those of release 1.3.1 in
  ``views/release_1_3_1/``. The abstract is unchanged.

Release 1.4 is judged by ``signoff/dharwad_dfr_eco.toml`` (standard grade) and
``signoff/dharwad_dfr_eco_fast.toml`` (faster grade), both on the same ECO
netlist, DEF and GDS. On commit 79eb8af, ``make signoff`` from a clean checkout
built the footprint start, the 1.3.1 block and the ECO, ran every own check of
both releases at both grades, signed off both 1.3.1 configurations and then
ran both configurations of release 1.4 with ``--release``. All four ended in
SIGNOFF PASS, the two of release 1.4 with nothing open, in 2 hours 52 minutes
(run S-22). ``signoff/pending`` is empty. CI passed from a fresh clone with an
empty HOME in 14 min 35 s on commit ab30567, beside that run. The commits after
79eb8af change documents and run records only.

.. figure:: eco_region_1_4.png

   The APB registers' placement guide (blue) after the ECO of release 1.4, with
   the 84 new cells in magenta along its upper half, where the replaced cones
   stood. ``eco_region_1_3_1.png`` shows the region before the ECO. ``make
   eco-region-pictures`` draws both at commit b384622.

Release 1.3.1
-------------

Release 1.3 had signed off at the standard grade only, because its top-level
testbench clocked ``clk_a`` from a constant of 941.18 ps, so no workload ran at
the faster period. Release 1.3.1 changes the testbench, the unit benches and the
faster configuration. The RTL, the constraints, the flow inputs, the netlist
and the layout are those of release 1.3.

- The top-level testbench clocks ``clk_a`` at the first ``+period_ns`` that it
  is given (the standard grade without one) and ``clk_fec`` in mode A at 49/50
  of that rate, and prints the periods that it runs. The faster configuration
  reads ``design_fast.json``, generated from ``design.json`` by ``make
  design-grades``, so every bench run, gate simulation, mutant run and the power
  workload of that configuration run ``clk_a`` at 855.615 ps. The sign-off now
  measures the faster grade's power and IR drop, and the own bound of release
  1.3 leaves ``make signoff`` (run B-1).
- The netlist rate switch runs at both grades, each against half its own
  ``clk_a`` period (470.6 and 427.8 ps), and requires the bench to have run the
  period it was given.
- The ``misses`` run loses a lock to moved training with the training port
  stalled, which catches mutants 93 and 94 that only a unit bench caught before.
  ``make misses-lost-lock-fails`` requires that run to reject both faults,
  written out by hand, at both periods (run B-2).
- The latency bench also covers mode B, input with gaps, rate switches and
  flushes.
- ``make ci`` runs its groups of checks three at a time (``CI_JOBS``).
- The register unit bench gained back-to-back APB accesses, which the register
  block failed (design review, RB-01). That case was kept as a listed miss, and
  the interface asked for an idle cycle between accesses until release 1.4.

On commit f6c99c4, ``make signoff`` from a clean checkout rebuilt the footprint
start and the block, ran every own check at both grades and the whole sign-off
of both configurations, each ending in SIGNOFF PASS (run S-20, after the
working run S-19). Both configurations then gave SIGNOFF PASS with
``--release`` and nothing open (run S-21). CI passed from a fresh clone with an
empty HOME in 16 min 12 s (commit f484d37). The commits after f6c99c4 change
documents, run records and the order in which ``make ci`` runs its checks.

Release 1.3
-----------

Release 1.3 adds a faster grade of mode A, 37.4 GBd, 10% above the standard
34 GBd (Speed grades below). Timed at the faster grade, the layout of release
1.2 missed 53 endpoints in 11 classes inside ``clk_rx``, by up to 24.3 ps, the
training release path into a slot's clock gate first (run G-1). Every class
came from the netlist's mapping and sizing for the standard period, not from
the depth of its logic, and the same RTL synthesized and laid out against the
faster constraints failed nowhere (run G-2). Release 1.3 therefore keeps the RTL
of release 1.2 and builds the whole flow at the faster grade. The floorplan is
the frozen one, and the new netlist fills it to 48.1%.

- The constraints take the grade as a variable, and
  ``signoff/dharwad_dfr_fast.toml`` judges the same netlist, DEF and GDS
  against the faster grade's limits.
- A latency bench measures every payload symbol from the input register to the
  SRAM write, requires the longest to be exactly the specified 11 ``clk_rx``
  edges, and rejects a build with one more stage (``make latency``, ``make
  latency-fails``).
- The clock switch unit bench also runs at the faster ``clk_a``.
- The clock report and the training release path report run at each grade.
- ``views/`` holds the timing models and hand-off constraints of both grades.

Runs S-15 and S-16 were the first sign-off runs of release 1.3 at both
grades. On commit 16abb1b, ``make signoff`` from a clean checkout ran every own
check at both grades (run S-17), and ``signoff run signoff/dharwad_dfr.toml --release`` gave SIGNOFF PASS
with nothing open (run S-18). The faster configuration passed every check but
power and IR drop, which the sign-off could not measure at the faster grade,
because the testbench clocked ``clk_a`` at the standard period only. An own
bound stood in for them (at most 105.8 mW and 1.07%, ``make
fast-power-bound``). That configuration ended in SIGNOFF OPEN (run S-17), and
with ``--release`` in SIGNOFF FAIL on those two checks (run S-18). CI passed in
22 min 21 s on commit 41d6bc3, which differs from 16abb1b in views and
documents only. Release 1.3.1 closed the two checks.

Release 1.2
-----------

Releases 1.0 and 1.1 had a training FIFO fault that a unit bench of the
extraction path found (run U-1). A training sequence that the block started and
then released kept its FIFO space until the read side passed it. With the
estimator stalled, and after a framing write to N = 128 to 134 at T = 32 even
with it ready, a sequence that the specification admits was dropped and counted
in ``TRAIN_DROPS``.

Release 1.2 fixes it. The position unit flags no boundary until the rebase
after a hunt hit has taken effect, and the training FIFO releases a sequence in
the cycle in which its lock decision arrives, so its space is free at once. The
fix changes 3,517 points of the synthesized netlist, which makes it a new
implementation rather than an ECO, so release 1.2 is built from the RTL by the
whole flow, and the patches of release 1.1 are folded into ``rtl/`` and ``tb/``.
The specification (Training) and the interface (Estimator interfaces) state
exactly when a sequence is admitted, dropped and released, and the extraction
unit bench checks every admission and drop against that text. The fix was
reviewed before it was merged (design review, Release 1.2).

Release 1.2 keeps the footprint of releases 1.0 and 1.1. The floorplan script
takes the die, the core and the SRAM places as fixed figures instead of sizing
the core from the netlist, so the outline and every pin stay and the abstract is
the same file. The sign-off configuration holds ports, pins, pin order and
outline to the routed DEF of release 1.0, which ``make footprint`` builds from
commit 415e2ec.

Run S-11 was the first sign-off of release 1.2 and S-12 recorded its figures.
``signoff run signoff/dharwad_dfr.toml --release`` gave SIGNOFF PASS with
nothing open on commit 553b0bd (run S-14), on the layout that ``make signoff``
had just rebuilt from a clean checkout of that commit with every own check
passing (run S-13). CI passed from a fresh clone in 20 min 26 s (commit
ae0db1b). Run E-2 then tried the ECO stages on the routed 1.2 database.

Release 1.1
-----------

Release 1.0 sent the lock machine back to hunt and flushed the buffer at every
write that changed a register of the mode in use. The receiver's firmware tunes
``HIT`` and ``MISSES`` from ``MISS_COUNT`` while traffic runs, so each tuning
step cost a re-hunt and a gap at the FEC output. In release 1.1 a write that
changes only ``A_LOCK`` or ``B_LOCK`` of the mode in use keeps the lock, the
flywheel and the buffer, and the new values act together from the third
``clk_rx`` edge after the clk_rx domain takes them. A framing write or a rate
switch restarts as before. The interface (Registers, Where requests meet) gives
every case where such a write meets something else, and the design review
(Release 1.1) records the review of the change.

The change was made as a functional ECO on the routed 1.0 database, whose
floorplan, clock trees and routing were kept. The RTL and bench changes stood
as patches in ``eco/`` that make applied to a copy in the build folder. The ECO
added 138 cells (two of them scan flops, stitched into chain 14), removed 80,
moved and resized none, and routed 492 nets again (runs E-1 and S-9). The fix of
the training FIFO fault found then (run U-1) was left for release 1.2.

``signoff run signoff/dharwad_dfr_eco.toml --release`` gave SIGNOFF PASS on
commit a63c948 (run S-10), on the layout that ``make signoff`` had just rebuilt
from a clean checkout of that commit (run S-9), in which release 1.0 also
passed its own configuration again. One own check, the training space fault,
stood in ``signoff/pending``.

Release 1.0
-----------

The first release. Any change of the mode in use, ``LOCK`` included, returns
the lock machine to hunt and flushes the buffer. The RTL was frozen at commit
39cd3df with its floorplan (RTL freeze and outline below).
``signoff run signoff/dharwad_dfr.toml --release`` gave SIGNOFF PASS with
nothing open on commit 415e2ec (run S-8), on the layout that ``make signoff``
had just rebuilt from a clean checkout of that commit with every own check
passing (run S-7). The runs that led there are T-1 (trial placement), L-1
(first route), R-1 (clean build), F-1 (function checks), S-1 to S-6 (sign-off
runs up to the first release run), H-1 (hunt offsets), M-1 (second draw of
mutants and DRC windows), N-1 (netlist checks), V-1 (timing models) and V-2
(hand-off constraints).

Speed grades
------------

From release 1.3 one netlist and one layout sign off at two grades of mode A,
so a part can be binned to either without a second block. The grades differ in
the rate of PLL A alone, and the function does not depend on the grade. Timing
constraints (Speed grades) derives the periods, budgets and uncertainties.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - clock
     - standard grade
     - faster grade
   * - ``clk_a``, modes A and B
     - 1,062.5 MHz, 941.18 ps
     - 1,168.75 MHz, 855.615 ps
   * - ``clk_rx``, mode A
     - as ``clk_a``
     - as ``clk_a``
   * - ``clk_fec``, mode A, nominal 49/50
     - 1,041.25 MHz, 960.38 ps
     - 1,145.375 MHz, 873.077 ps
   * - mode B's own clocks, ``pclk``, ``scan_clk``
     - as the interface states
     - the same
   * - configuration, release 1.4
     - ``signoff/dharwad_dfr_eco.toml``
     - ``signoff/dharwad_dfr_eco_fast.toml``
   * - configuration, release 1.3.1
     - ``signoff/dharwad_dfr.toml``
     - ``signoff/dharwad_dfr_fast.toml``

The grade is a variable of the constraints (``DFR_GRADE``, read by
``constraints/grade.tcl``), so both grades come from the same constraint files.
The faster configurations set it in their ``func_a`` and ``func_b`` modes.
Synthesis and the layout are implemented at the faster grade (``IMPL_GRADE =
fast`` in the Makefile), and the standard grade is judged on the same layout.

RTL freeze and outline
----------------------

The RTL of release 1.0 was frozen at commit 39cd3df, and its floorplan with it.
The die is 137.160 x 105.840 um (14,517.0 um2) and the core 135.000 x 103.680 um
(13,996.8 um2), sized then so that the synthesized cells (4,860.9 um2) and the
eight SRAMs (1,872.6 um2) filled 48% of the core. The run record RTL freeze
(Outline of the frozen floorplan) derives it. From release 1.2 these figures,
the SRAM origins and the orientations are fixed in ``flow/settings.tcl``
instead of being sized from the netlist, and the floorplan check holds the
layout to them. The 1.2 netlist fills the same core to 48.0%, and the 1.3
netlist, synthesized at the faster grade, to 48.1% (4,865.2 um2 of cells).

Building a release
------------------

In this checkout, ``make`` (``make all``) builds the routed block of release
1.3.1, whose RTL is ``rtl/``, and ``make eco`` builds release 1.5. ``make eco``
applies ``ECO_PATCH`` (by default ``eco/rtl.patch``, ``eco/bench.patch``,
``eco/rtl_1_5.patch`` and ``eco/bench_1_5.patch``) to a copy of the sources in
``build/eco``, runs the flow of ``make all`` on the copy into
``build/eco/synth`` and ``build/eco/layout``, and runs the release's checks
(``flow/eco.mk``). ``make footprint`` builds the routed DEF of release 1.0 from
its commit into ``build/footprint`` without touching the rest of the build.

``make signoff`` builds the footprint start and release 1.5 with its own
checks: the flow's floorplan, chain, clock and scan checks, equivalence of the
patched RTL with the stitched and the routed netlists, the rate switch on both
netlists at both grades, the four-state reset check, the clock and release path
reports at both grades, the SLVT share, the unit benches, ``make
release-cases`` and ``make release-cases-fails``, ``make
misses-lost-lock-fails``, ``make apb-back-to-back-fails``, ``make
apb-pslverr-fails``, ``make fec-fill``, ``make handover`` and ``make
handover-fails``. It writes the views, runs the second draw of mutants
(``--seed 2``) and then both configurations of release 1.5 with ``--release``,
one after the other. The configurations of release 1.3.1 are not run there:
``make all`` and ``make signoff-1-3-1`` run them.

To build an earlier release, check out its commit and run ``make signoff``
there.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - what ``make signoff`` does there
   * - 415e2ec
     - builds and signs off release 1.0
   * - a63c948
     - builds release 1.0, makes the 1.1 ECO on it and signs off both
   * - 553b0bd
     - builds the 1.0 footprint and release 1.2, and signs 1.2 off at the
       standard grade
   * - 16abb1b
     - builds the 1.0 footprint and release 1.3, signs 1.3 off at the standard
       grade and runs the faster configuration, which ends in SIGNOFF OPEN on
       power and IR drop (runs S-17 and S-18)
   * - f6c99c4
     - builds the 1.0 footprint and release 1.3.1, and signs 1.3.1 off at both
       grades (run S-20)
   * - 79eb8af
     - builds the 1.0 footprint, release 1.3.1 and the 1.4 ECO, and signs off
       both releases at both grades (run S-22)
   * - b384622
     - the same for release 1.4.1 (run S-23)

Builds of release 1.3.1 and earlier name the 32 scan-in delay cells from the
Tcl clock, so two such builds of one commit differ in those names in their DEF
and GDS files. ``make layout-compare`` compares them with the names taken out
(run R-2). From release 1.4 two builds of one commit are equal byte for byte.
