# Dharwad-DFR

Dharwad-DFR is the superframe tracker and pilot-removal deframer of the receive
channel of a 200G coherent DSP. It takes 32 dual-polarization symbols per
`clk_rx` cycle from carrier recovery, finds the superframe by its training
sequence, sends pilots and training to the estimators, removes them, packs the
payload into 512-bit words and hands one word per `clk_fec` cycle to the FEC
decoder through an elastic buffer of eight two-clock SRAMs. It is built flat in
ASAP7 as the block `dharwad_dfr`, at 1,062.5 MHz in mode A (34 GBd 16QAM) and
875 MHz in mode B (28 GBd QPSK), with scan shift as the third mode, on one
netlist and one layout.

![Placement of dharwad_dfr, release 1.3](doc/layout.png)

The picture shows the placed cells of the routed block of release 1.3 with the
wires left out. The eight SRAMs stand in three columns (yellow), the PLL B
keep-out is the empty square in the south-west corner (orange), and the blue
outlines are the placement guides of the clock switch and the APB registers.
The bars outside the die mark the pin groups: `rx_` on the west edge, `fec_` on
the east edge, the estimator outputs `est_` on the north edge, and the clocks,
scan and APB pins on the south edge. `make doc-picture` writes it, with the
routed layout in `doc/layout_routed.png`.

**Release 1.3: signed off at the standard grade; the faster grade is open on
power and IR drop alone.** On commit 16abb1b, `make signoff` from a clean
checkout rebuilt the footprint start and the block and ran every own check at
both grades (run S-17). `signoff run signoff/dharwad_dfr.toml --release` then
gave SIGNOFF PASS with nothing open (run S-18). The faster configuration passes
every check but power and IR drop, which the sign-off cannot measure at the
faster grade because the locked top-level testbench clocks `clk_a` at the
standard period only. Both stay listed in `signoff/pending`, an own bound
stands in for them. `signoff run signoff/dharwad_dfr_fast.toml` ends in
SIGNOFF OPEN (run S-17), and with `--release`, which lets nothing stand open,
in SIGNOFF FAIL on those two checks (run S-18, see Open items). CI (`.ci/run`)
passed from a fresh clone with an empty HOME in 20 minutes 48 seconds (commit
5dcc502). The commits after 16abb1b change documents and run records only.

## Speed grades

Release 1.3 adds a faster grade of mode A, 37.4 GBd, 10% above the standard
34 GBd. One netlist and one layout sign off at both, so a part can be binned to
either without a second block.

| clock | standard grade | faster grade |
|---|---|---|
| `clk_a`, mode A and B | 1,062.5 MHz, 941.18 ps | 1,168.75 MHz, 855.615 ps |
| `clk_rx`, mode A | as `clk_a` | as `clk_a` |
| `clk_fec`, mode A, nominal 49/50 | 1,041.25 MHz, 960.38 ps | 1,145.375 MHz, 873.077 ps |
| mode B's own clocks, `pclk`, `scan_clk` | as the interface states | the same |
| sign-off configuration | `signoff/dharwad_dfr.toml` | `signoff/dharwad_dfr_fast.toml` |

The grade is a variable of the constraints (`DFR_GRADE`, read by
`constraints/grade.tcl`), so both grades come from the same constraint files.
The faster configuration sets it in its `func_a` and `func_b` modes. Synthesis
and the layout are implemented at the faster grade (`IMPL_GRADE = fast` in the
Makefile), and the standard grade is judged on the same layout. The function
does not change, and `ID` reads 0x4446_5203.

## What changed from 1.2

Release 1.2 (commit 553b0bd) was built for the standard grade only. Timed at
the faster grade, its layout misses 53 endpoints in 11 classes inside
`clk_rx`, by up to 24.3 ps, the training release path into a slot's clock gate
first (run G-1). Every class came from the netlist's mapping and sizing for the
standard period, not from the depth of its logic: the same RTL synthesized and
laid out against the faster constraints fails nowhere (run G-2). Release 1.3
therefore keeps the RTL of 1.2 and builds the whole flow at the faster grade.
The floorplan is the frozen one, and the new netlist fills it to 48.1%.

Around that:

- The constraints take the grade as a variable, and
  `signoff/dharwad_dfr_fast.toml` judges the same netlist, DEF and GDS against
  the faster grade's limits.
- A latency bench measures every payload symbol from the input register to the
  SRAM write, requires the longest to be exactly the specified 11 `clk_rx`
  edges, and rejects a build with one more stage (`make latency`,
  `make latency-fails`).
- The clock switch unit bench also runs at the faster `clk_a`.
- The clock report and the training release path report run at each grade.
- `views/` holds the timing models and hand-off constraints of both grades.

## Targets and results of release 1.3

Figures name the run that made them (see the run table in `runs/`). Sign-off
figures come from the `signoff` command, the others from the project's own
checks. Where the two grades share a figure, it is given once.

| target | limit | standard grade | faster grade | run |
|---|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at the grade's period | +95.1 / +273.9 ps at 941.18 ps | +46.3 / +225.2 ps at 855.615 ps | S-15 to S-18 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +210.1 / +388.9 ps | +210.1 / +364.1 ps | S-15 to S-18 |
| setup, shift at SS | >= 0 at 10 ns | +4,521.1 ps | +4,521.1 ps | S-15 to S-18 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +23.0 / +6.5 ps | +23.0 / +6.5 ps | S-15 to S-18 |
| training release path, func_a at SS | >= 0 | +188.0 ps routed | +105.1 ps routed | S-15, S-17 |
| east output budget, mode A | at least half the nominal clk_fec period | 480.2 ps, met | 436.6 ps, met | S-15 to S-18 |
| clock insertion, port to register | <= 350 ps | 254.9 ps at most (scan_clk) | the same | S-15, S-17 |
| skew within each domain, every mode | <= 80 ps | 35.5 ps at most (scan_clk) | the same | S-15, S-17 |
| static IR drop per rail | <= 2% | 0.97% (6.8 mV) | at most 1.07%, own bound (open) | S-16 to S-18 |
| power | estimate | 96.3 mW at TT | at most 105.8 mW, own bound (open) | S-16 to S-18 |
| starting utilization | 48% | 48.1% of the frozen core, 59.9% routed | the same | S-15 to S-18 |
| outline and pins | those of release 1.0 | die 137.160 x 105.840 um, core 135.000 x 103.680 um, SRAMs and pins as frozen | the same | S-15 to S-18 |
| SLVT cells | <= 35% | 2.5% of the synthesized, 3.0% of the routed netlist | the same | S-15, S-17 |
| latency, input to SRAM write | <= 11 clk_rx edges | latency bench: longest 11 edges in all five runs, a 12-edge build rejected; packing wait asserted in every bench run | the same netlist | S-17 |
| clk_rx phase at the switch | >= half the clk_a period | 470.588 ps in the netlist runs | clock switch unit bench at 855.615 ps passes, 8 seeds | S-17 |
| output once locked | one word per clk_fec cycle, no gap | 2,900 words matched, 0 gap cycles | the same RTL | S-15 to S-18 |
| equivalence | routed netlist equal to the RTL | proved | the same netlist | S-15 to S-18 |
| cells | planned 50,000, corrected to 32,000 | 31,710 synthesized, 41,702 routed | the same | S-16 to S-18 |
| scan | 16 chains | 16 chains of 540 to 541 flops | the same | S-15, S-17 |
| router and DRC | no violation | 0 router violations, 0 DRC markers | the same | S-15 to S-18 |
| function | bench and coverage | 12 runs pass; 99.7% of lines, 97.7% of branches; 29 of 30 mutants caught (18 of 20 in control logic) | the same RTL | S-15 to S-18 |

SRAM paths are timed with the typical-only SRAM view and a 10% derate, so their
slack, the power and the IR drop are estimates. The worst paths of each mode
and grade and a table of 1.2 against 1.3 are in the record of runs S-15 and
S-16. Runs S-17 and S-18 repeated every figure on the release commit.

## Open items

- **Power and IR drop of the faster grade** (`signoff/pending`, rows
  `dharwad_dfr_fast:power:period/clk_a` and `dharwad_dfr_fast:ir`). The
  top-level testbench is locked for this release and clocks `clk_a` at the
  standard 941.18 ps, so the faster configuration's power check has no workload
  at 855.62 ps and its IR check no power. `make fast-power-bound` stands in: it
  scales the standard grade's dynamic power and drop on the same layout by the
  period ratio of 1.1, an upper bound on a linear grid, and gives at most
  105.8 mW and 1.07% against the 2% limit (runs S-16, S-17). The faster
  configuration therefore ends in SIGNOFF OPEN, and its release run in SIGNOFF
  FAIL on these two checks alone (run S-18). The limits of the faster grade
  assume a workload at its period that the locked testbench cannot give.
- Mutants 25 and 109 of the default draw and 7, 15, 23, 24 and 91 of a second
  draw (`--seed 2`) survive the mutant check and change no port under the
  documented operating conditions. The second draw catches 26 of 30, just over
  the bar of 85%.
- Mutants 93 of the default draw and 94 of the second draw can change a port.
  The extraction unit bench catches both (`make extract-restart-space`), but the
  top-level bench that the sign-off runs does not, so the mutant check counts
  them as survivors.
- The latency bench measures mode A with input words back to back at fixed
  framings. Gaps in the input, mode B, rate switches and flushes are not
  measured end to end; the packing wait assertion covers the wait in every
  bench run.
- The receive unit bench runs at 32 hunt offsets in CI, and at 16 and 8 only in
  `make signoff` (`make receive-fewer-offsets`), since each width takes about
  ten minutes to build.
- The DRC check samples 36 of the die's 154 windows, its default.
- Scan capture is not timed, since only shift is a sign-off mode.
- Hold at the west, APB and scan inputs is small at FF with a minimum input
  delay of 0.
- The timing models are pessimistic at their outputs, because a model cannot
  carry the block's clock reconvergence credit.
- Below N = 128, outside the range of `LENGTH`, a training sequence can be lost
  without a count in `TRAIN_DROPS` (design review, T-04).
- At 8 and 16 hunt offsets the top-level `misses` run fails in its last part,
  which needs a candidate that only 32 offsets check. The block is built with
  32 (run H-1).

## Building earlier releases

Release 1.0 is commit 415e2ec, release 1.1 commit a63c948 and release 1.2
commit 553b0bd. Check out the commit and run `make signoff` there: at 415e2ec
it builds and signs off 1.0, at a63c948 it builds 1.0, makes the 1.1 ECO on it
and signs off both, and at 553b0bd it builds the 1.0 footprint and 1.2 and
signs 1.2 off at the standard grade.
`make footprint` in this checkout builds 1.0's routed DEF from its commit into
`build/footprint` without touching the rest of the build.

## RTL freeze and outline

The RTL of release 1.0 was frozen at commit 39cd3df, and its floorplan with it:
a die of 137.160 x 105.840 um (14,517.0 um2) and a core of 135.000 x 103.680 um
(13,996.8 um2), sized then so that the synthesized cells (4,860.9 um2) and the
eight SRAMs (1,872.6 um2) filled 48% of the core. The run records derive it
(RTL freeze, Outline of the frozen floorplan). From release 1.2 these figures,
the SRAM origins and orientations are fixed in `flow/settings.tcl`, and the
floorplan check holds the layout to them. The 1.2 netlist fills the same core
to 48.0%, and the 1.3 netlist, synthesized at the faster grade, to 48.1%
(4,865.2 um2 of cells).

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock check of both configurations and its
design, bench, coverage and mutant checks, the benches of the project (the
latency bench and the clock switch bench at both grades among them), the flow
from synthesis through scan stitching with its floorplan, chain and constraint
checks, the equivalence check of the placed netlist against the RTL, and the
sign-off command's early check of the faster configuration on the placed
design. `make all` builds the routed layout, the GDS and the clock and scan
reports. `make views` writes the hand-off views to `build/views`: GDS, LEF,
netlist, SPEF, the SDC of each mode and grade with every value resolved, and a
timing model for each mode at the slow and fast corners (`func_a`, `func_b`
and `shift` at the standard grade, `func_a` and `func_b` at the faster one),
each written in a session with one corner loaded. It checks that no model shows
more slack than the block at any port, and that each SDC, read in a plain timer
without the sign-off helper, gives sign-off's worst slack of its grade within
1 ps. `make handoff-views` copies the abstract and the ten timing models to
`views/`, where they are committed, and the sign-off holds them to the ones
rebuilt from the layout. `make release-path GRADE=fast` (or `standard`) times
the training release path stage by stage. The
integration notes tell the chip team how to use the views, how to switch modes
and how to tune the lock in traffic.

`make signoff` builds the footprint start, the block with its own checks
(equivalence of the RTL with the stitched and the routed netlists, the rate
switch on both netlists, the four-state reset check, scan shift through every
chain, the clock and release path reports at both grades, the SLVT share, the
floorplan and chain checks, the unit benches) and the views, runs the whole
sign-off of the standard and then of the faster configuration, and bounds the
faster grade's power and IR drop from the standard run (`make
fast-power-bound`). Build results go to
`build/`, which you should make a link to a folder outside the checkout.

The functional ECO stages stay in `flow/eco.mk` for the next ECO on the 1.2
database: `make eco ECO_PATCH="FILES"` applies the patches to a copy of the
sources, synthesizes the patched RTL, patches the routed database of
`ECO_BASE` (default `build/flow`) and runs the ECO's checks. Release 1.1's
sign-off configuration (at commit a63c948) is the model for the ECO's own.

Required tools: the `signoff` command (version 1.6d), the synthesis, layout,
simulation and equivalence tools named in the tool notes in `tools/`, OpenROAD,
Verilator, KLayout, git, ImageMagick with a DejaVu font (for the pictures) and
the ASAP7 kit with the OpenROAD flow platform in `$FLOW_HOME`. Only a SIGNOFF
PASS of `signoff run` on a configuration counts as signed off: on
`signoff/dharwad_dfr.toml` for the standard grade and on
`signoff/dharwad_dfr_fast.toml` for the faster one. The flow is run with
8 threads (`FLOW_THREADS`), and its results repeat exactly only at a fixed
count.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, verification plan, design review |
| `rtl/` | the RTL, one module per file; `rtl/models/` the SRAM model |
| `eco/` | the design description that a functional ECO's sign-off configuration names |
| `tb/`, `tests/` | top-level testbench and reference model; unit, hunt, scan and netlist benches; test inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func_a`, `func_b`, `shift`) and the layout flow's, the speed grade in `grade.tcl` |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock trees, routing, GDS; the ECO stages |
| `tools/` | tool command lines, synthesis script, tool versions |
| `scripts/` | the project's own checks (floorplan, clocks, scan, SLVT share) |
| `views/` | hand-off abstract and the timing models of both grades of release 1.3, generated by `make views` and `make handoff-views` |
| `signoff/` | sign-off configurations of both grades, the locked limits, open items |
| `runs/` | run table and run records |
