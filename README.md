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

![Placement of dharwad_dfr, release 1.2](doc/layout.png)

The picture shows the placed cells of the routed block of release 1.2 with the
wires left out. The eight SRAMs stand in three columns (yellow), the PLL B
keep-out is the empty square in the south-west corner (orange), and the blue
outlines are the placement guides of the clock switch and the APB registers.
The bars outside the die mark the pin groups: `rx_` on the west edge, `fec_` on
the east edge, the estimator outputs `est_` on the north edge, and the clocks,
scan and APB pins on the south edge. `make doc-picture` writes it, with the
routed layout in `doc/layout_routed.png`.

**Release 1.2: signed off.** `signoff run signoff/dharwad_dfr.toml --release`
gave SIGNOFF PASS with nothing open on commit 553b0bd (run S-14), on the layout
that `make signoff` had just rebuilt from a clean checkout of the same commit
(run S-13), in which every own check passed. `signoff/pending` is empty. The
commits after 553b0bd change documents and run records only. CI (`.ci/run`)
passed from a fresh clone with an empty HOME in 20 minutes 26 seconds (commit
ae0db1b).

## What changed from 1.1

Release 1.1 (commit a63c948, `ID` 0x4446_5202) kept the lock through a `LOCK`
write. It was made as a functional ECO on the routed 1.0 layout, and its RTL
and bench stood as patches applied to a copy. Both releases had a training FIFO
fault that a unit bench of the extraction path found: a training sequence that
the block started and then released kept its FIFO space until the read side
passed it, so with the estimator stalled, and after a framing write to N = 128
to 134 at T = 32 even with it ready, a sequence that the specification admits
was dropped and counted in `TRAIN_DROPS` (run U-1).

Release 1.2 (`ID` 0x4446_5203) fixes it. The position unit flags no boundary
until the rebase after a hunt hit has taken effect, and the training FIFO
releases a sequence in the cycle its lock decision arrives, so its space is
free at once. The fix changes 3,517 points of the synthesized netlist, which is
a new implementation rather than an ECO, so 1.2 is built from the RTL by the
whole flow. The 1.1 patches are folded into `rtl/` and `tb/`. The
specification (Training) and the interface (Estimator interfaces) now state
exactly when a sequence is admitted, dropped and released, and the extraction
unit bench checks every admission and drop against that text. The design
review (Release 1.2) records the review of the fix.

Release 1.2 keeps the footprint of 1.0 and 1.1: the floorplan script takes the
die, the core and the SRAM places as fixed figures instead of sizing the core
from the netlist, so the outline and every pin stay, and the abstract is the
same file. The sign-off configuration holds ports, pins, pin order and outline
to the routed DEF of release 1.0, which `make footprint` builds from commit
415e2ec.

## Targets and results of release 1.2

Figures name the run that made them (see the run table in `runs/`). Sign-off
figures come from the `signoff` command, the others from the project's own
checks.

| target | limit | measured | run |
|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at 941.18 ps | +58.7 / +258.1 ps | S-11, S-13, S-14 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +182.8 / +373.1 ps | S-11, S-13, S-14 |
| setup, shift at SS | >= 0 at 10 ns | +4,541.9 ps | S-11, S-13, S-14 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +19.6 / +6.8 ps | S-11, S-13, S-14 |
| training release path, SS | >= 0 | +92.6 ps func_a, +288.3 ps func_b, +8,879.7 ps shift (routed) | S-11 |
| east output budget | at least half the nominal clk_fec period | 480.2 ps in A, 583.1 ps in B, met | S-11, S-13, S-14 |
| clock insertion, port to register, switch included | <= 350 ps | 255.7 ps at most (scan_clk), 250.3 ps clk_rx | S-11, S-13 |
| skew within each domain, every mode | <= 80 ps | 33.2 ps at most (scan_clk over all registers) | S-11, S-13 |
| static IR drop per rail | <= 2% | 0.95% (6.6 mV) | S-11, S-13, S-14 |
| starting utilization | 48% | 48.0% of the frozen core at the floorplan, 59.3% routed | S-11, S-13, S-14 |
| outline and pins | those of release 1.0 | die 137.160 x 105.840 um, core 135.000 x 103.680 um, SRAMs and pins as frozen | S-11, S-13, S-14 |
| SLVT cells | <= 35% | 1.7% of the synthesized, 3.0% of the routed netlist | S-11, S-13 |
| latency, input to SRAM write | <= 11 clk_rx edges | assertion holds in every bench run | S-11, S-13, S-14 |
| output once locked | one word per clk_fec cycle, no gap | 2,900 words matched, 0 gap cycles | S-11, S-13, S-14 |
| training admission | by the rule of the interface | extraction unit bench: every admission and drop as predicted | S-11, S-13 |
| timing models | never more slack than the block | 0.0 ps more at every port group, up to 18.8 ps less | S-11, S-13 |
| hand-off constraints | read in a plain timer, sign-off's slack within 1 ps | every mode and corner within 0.8 ps | S-11, S-13 |
| equivalence | routed netlist equal to the RTL | proved | S-11, S-13, S-14 |
| cells | planned 50,000, corrected to 32,000 | 31,334 synthesized, 40,591 routed | S-11, S-13, S-14 |
| scan | 16 chains | 16 chains of 540 to 541 flops, all shift | S-11, S-13 |
| router and DRC | no violation | 0 router violations, 0 DRC markers beyond stock rules | S-11, S-13, S-14 |
| function | bench and coverage | 12 runs pass; 99.7% of lines, 97.7% of branches; 29 of 30 mutants caught (18 of 20 in control logic) | S-11, S-13, S-14 |

SRAM paths are timed with the typical-only SRAM view and a 10% derate, so their
slack, the power (95.8 mW, 70.7 mW of it in the SRAMs) and the IR drop are
estimates. The worst paths of each mode and a table of 1.1 against 1.2 are in
the record of run S-11.

## Open items

No item of the sign-off command is open, and `signoff/pending` is empty. The
weaknesses below are listed with their reasons in the verification plan (Open
items).

- Mutants 25 and 109 of the default draw and 7, 15, 23, 24 and 91 of a second
  draw (`--seed 2`) survive the mutant check and change no port under the
  documented operating conditions. The second draw catches 26 of 30, just over
  the bar of 85%.
- Mutants 93 of the default draw and 94 of the second draw can change a port.
  The extraction unit bench catches both (`make extract-restart-space`), but the
  top-level bench that the sign-off runs does not, so the mutant check counts
  them as survivors.
- The receive unit bench runs at 32 hunt offsets in CI, and at 16 and 8 only in
  `make signoff` (`make receive-fewer-offsets`), since each width takes about
  ten minutes to build.
- The DRC check samples 36 of the die's 154 windows, its default.
- Scan capture is not timed, since only shift is a sign-off mode.
- Hold at the west, APB and scan inputs is small at FF with a minimum input
  delay of 0.
- The timing models are up to 18.8 ps pessimistic at their outputs, because a
  model cannot carry the block's clock reconvergence credit.
- Below N = 128, outside the range of `LENGTH`, a training sequence can be lost
  without a count in `TRAIN_DROPS` (design review, T-04).
- At 8 and 16 hunt offsets the top-level `misses` run fails in its last part,
  which needs a candidate that only 32 offsets check. The block is built with
  32 (run H-1).

## Building releases 1.0 and 1.1

Release 1.0 is commit 415e2ec and release 1.1 commit a63c948. Check out the
commit and run `make signoff` there: at 415e2ec it builds and signs off 1.0,
and at a63c948 it builds 1.0, makes the 1.1 ECO on it and signs off both.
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
to 48.0%.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the benches of the project, the flow from synthesis through scan stitching with
its floorplan, chain and constraint checks, the equivalence check of the placed
netlist against the RTL, and the sign-off command's early check on the placed
design. `make all` builds the routed layout, the GDS and the clock and scan
reports. `make views` writes the hand-off views to `build/views`: GDS, LEF,
netlist, SPEF, the SDC of each mode with every value resolved, and a timing
model for each mode at the slow and fast corners, each written in a session
with one corner loaded. It checks that no model shows more slack than the block
at any port, and that each mode's SDC, read in a plain timer without the
sign-off helper, gives sign-off's worst slack within 1 ps. `make handoff-views`
copies the abstract and the six timing models to `views/`, where they are
committed, and the sign-off holds them to the ones rebuilt from the layout.
`make release-path` times the training release path stage by stage. The
integration notes tell the chip team how to use the views, how to switch modes
and how to tune the lock in traffic.

`make signoff` builds the footprint start, the block with its own checks
(equivalence of the RTL with the stitched and the routed netlists, the rate
switch on both netlists, the four-state reset check, scan shift through every
chain, the clock report, the SLVT share, the floorplan and chain checks, the
unit benches) and the views, and runs the whole sign-off. Build results go to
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
PASS of `signoff run signoff/dharwad_dfr.toml` counts as signed off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, verification plan, design review |
| `rtl/` | the RTL, one module per file; `rtl/models/` the SRAM model |
| `eco/` | the design description that a functional ECO's sign-off configuration names |
| `tb/`, `tests/` | top-level testbench and reference model; unit, hunt, scan and netlist benches; test inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func_a`, `func_b`, `shift`) and the layout flow's |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock trees, routing, GDS; the ECO stages |
| `tools/` | tool command lines, synthesis script, tool versions |
| `scripts/` | the project's own checks (floorplan, clocks, scan, SLVT share) |
| `views/` | hand-off abstract and timing models of release 1.2, generated by `make views` and `make handoff-views` |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `runs/` | run table and run records |
