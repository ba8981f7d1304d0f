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

![Placement of dharwad_dfr with the cells of the release 1.1 ECO marked](doc/layout_eco.png)

The picture shows the placed cells of the routed block of release 1.1 with the
wires left out. The eight SRAMs stand in three columns (yellow), the PLL B
keep-out is the empty square in the south-west corner (orange), and the blue
outlines are the placement guides of the clock switch and the APB registers.
The magenta dots are the 138 cells that the release 1.1 ECO added, near the APB
registers and the lock machine. The bars outside the die mark the pin groups:
`rx_` on the west edge, `fec_` on the east edge, the estimator outputs `est_` on
the north edge, and the clocks, scan and APB pins on the south edge. `make
eco-picture` writes this picture, and `make doc-picture` the pictures of the
1.0 layout in `doc/layout.png` and `doc/layout_routed.png`.

**Release 1.1: signed off.** `signoff run signoff/dharwad_dfr_eco.toml
--release` gave SIGNOFF PASS on commit a63c948 (run S-10), on the layout that
`make signoff` had just rebuilt from a clean checkout of the same commit (run
S-9). In that run release 1.0 also passed its own configuration again, and
every own check of both releases passed. The commits after a63c948 change
documents, run records and the CI target only. One own check stands in
`signoff/pending` (Open items).

## What changed from 1.0

Release 1.0 (commit 415e2ec, `ID` 0x4446_5201) sent the lock machine back to
hunt and flushed the buffer at every write that changed a register of the mode
in use. The receiver's firmware tunes `HIT` and `MISSES` from `MISS_COUNT` while
traffic runs, so each tuning step cost a re-hunt and a gap at the FEC output.
In release 1.1 (`ID` 0x4446_5202) a write that changes only `A_LOCK` or `B_LOCK`
of the mode in use keeps the lock, the flywheel and the buffer, and the new
values act together from the third `clk_rx` edge after the clk_rx domain takes
them. A framing write or a rate switch restarts as before. The interface
(Registers, Where requests meet) states every case where such a write meets
something else, and the design review (Release 1.1) records what the review of
the change found.

The change was made as a functional ECO on the routed 1.0 database, whose
floorplan, clock trees and routing were kept. The RTL and bench changes stand
as patches in `eco/` that make applies to a copy in the build folder, so `rtl/`
and `tb/` stay at their 1.0 content. The ECO added 138 cells (two of them scan
flops, stitched into chain 14), removed 80, moved and resized none, and routed
492 nets again (runs E-1 and S-9). A fix for a training FIFO fault of 1.0 that
a new unit bench found is prepared but not part of 1.1 (Open items).

## Targets and results of release 1.1

Figures name the run that made them (see the run table in `runs/`). Sign-off
figures come from the `signoff` command, the others from the project's own
checks in the same `make signoff`.

| target | limit | measured | run |
|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at 941.18 ps | +45.5 / +246.7 ps | S-9, S-10 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +160.5 / +361.7 ps | S-9, S-10 |
| setup, shift at SS | >= 0 at 10 ns | +4,539 ps | S-9, S-10 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +24.1 / +7.2 ps | S-9, S-10 |
| east output budget | at least half the nominal clk_fec period | 480.2 ps in A, 583.1 ps in B, met | S-9, S-10 |
| clock insertion, port to register, switch included | <= 350 ps | 255.1 ps at most (scan_clk), 248.7 ps clk_rx | S-9 |
| skew within each domain, every mode | <= 80 ps | 31.0 ps at most (scan_clk over all registers) | S-9 |
| static IR drop per rail | <= 2% | 1.28% (9.0 mV) | S-9, S-10 |
| starting utilization | 48% | 48.1% at the floorplan, 58.89% routed | S-9 |
| outline | about 1.3:1; die at most 14,517.1 um2 | core 135.00 x 103.68 um (1.30:1), die 14,517.0 um2 | S-9, S-10 |
| SLVT cells | <= 35% | 1.6% of the synthesized, 2.3% of the routed netlist | S-9 |
| latency, input to SRAM write | <= 11 clk_rx edges | assertion holds in every bench run | S-9, S-10 |
| output once locked | one word per clk_fec cycle, no gap | 2,900 words matched, 0 gap cycles | S-9, S-10 |
| lock tuning in traffic | no gap and no lock loss at a `LOCK` write | bench run `lock_tuning` passes; unit benches of the load edges pass | S-9, S-10 |
| rate switch, synthesized and routed netlists | no clk_rx phase under half a clk_a period, output back within 8 superframes | shortest phase 470.588 ps; clk_rx from the new PLL after 6.9 ns, first FEC word after 718 ns (A to B) and 1,063 ns (B to A) | S-9 |
| timing models | never more slack than the block | 0.0 ps more at every port group, up to 18.7 ps less | S-9 |
| hand-off constraints | read in a plain timer, sign-off's slack within 1 ps | every mode and corner within 0.9 ps | S-9 |
| ECO size | added <= 150, removed <= 90, moved 0, resized 0, nets <= 600 | 138, 80, 0, 0, 492 | S-9, S-10 |
| ECO equivalence | routed netlist equal to the patched RTL | proved | S-9, S-10 |
| cells | planned 50,000, corrected to 32,000 | 31,642 synthesized, 40,136 routed | S-9, S-10 |
| scan | 16 chains | 16 chains of 540 to 542 flops, all shift | S-9 |
| router and DRC | no violation | 0 router violations, 0 DRC markers beyond stock rules | S-9, S-10 |
| function | bench and coverage | 12 runs pass; 99.7% of lines, 97.7% of branches; 29 of 30 mutants caught | S-9, S-10 |

SRAM paths are timed with the typical-only SRAM view and a 10% derate, so their
slack, the power (95.5 mW, 70.7 mW of it in the SRAMs) and the IR drop are
estimates. The worst paths of each mode are in the record of run S-10.

## Open items

No item of the sign-off command is open. One own check fails and stands in
`signoff/pending`. It and the other weaknesses are listed with their reasons in
the verification plan (Open items):

- A released training sequence keeps its FIFO space until the read side passes
  it, so with the estimator stalled, and at T = 32 with a new N of 128 to 134
  also with it ready, a sequence that the specification admits is dropped and
  counted. `make extract-restart-space` fails on it in releases 1.0 and 1.1, and
  stands in `signoff/pending`. A fix is prepared in
  `eco/deferred/training_space.patch` (run U-1), but it changes the logic of
  3,517 points of the netlist, which is beyond a functional ECO, so it waits
  for the next release built from the RTL.
- Mutants 24 and 108 of the 1.1 draw survive the mutant check. Neither can
  change a port: 24 leaves a stale copy in the compaction network only above
  the payload of its word, and 108 is the 1.0 survivor of that number. Mutants
  30 and 108 of the 1.0 draw change no port either.
- A second draw of mutants on 1.0 (`--seed 2`, run M-1) catches 27 of 30 over
  all modules and 18 of 20 in control logic. Mutants 7, 15, 23 and 94 change no
  port. Mutant 91 can: the extraction unit bench catches it (`make
  extract-restart-fails`), the top-level bench that the sign-off runs cannot.
  The kill of its mutant 93 rests on superframes shorter than the interface's
  range.
- At 8 and 16 hunt offsets the top-level `misses` run fails in its last part,
  which needs a candidate that only 32 offsets check. The block is built with
  32 (run H-1).
- The DRC check samples 36 of the die's 154 windows, its default.
- Scan capture is not timed, since only shift is a sign-off mode.
- Hold at the west, APB and scan inputs is 6.8 to 12.5 ps at FF with a minimum
  input delay of 0.
- The timing models are up to 18.7 ps pessimistic at their outputs, because a
  model cannot carry the block's clock reconvergence credit.

## Building release 1.0 alone

`make all` still builds the 1.0 database, GDS and reports from `rtl/`, and
`signoff run signoff/dharwad_dfr.toml` signs it off (run S-9 passed it again).
`make views` writes 1.0's hand-off views to `build/views`, checked against the
1.0 sign-off slack in `tests/cases/signoff_slack.tsv`. The views in `views/`
are those of 1.1.

## RTL freeze and outline

The RTL is frozen at commit 39cd3df. The frozen floorplan has a die of
137.160 x 105.840 um (14,517.0 um2) and a core of 135.000 x 103.680 um
(13,996.8 um2), sized so that the synthesized cells (4,860.9 um2) and the eight
SRAMs (1,872.6 um2) fill 48% of the core. The run records derive it (RTL
freeze, Outline of the frozen floorplan). One change came after the freeze: the
hunt at 8 and 16 offsets was fixed (run H-1). The netlist of the built design,
at 32 offsets, stayed the same byte for byte, and the equivalence check proved
it equal to the one before the change.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the benches of the project, the flow from synthesis through scan stitching with
its floorplan, chain and constraint checks, the equivalence check of the placed
netlist against the RTL, and the sign-off command's early check on the placed
design, and for release 1.1 the sign-off command's lock, design and bench checks
on the patched RTL and bench, with the patched unit benches. `make all` builds
the 1.0 routed layout, the GDS and the clock and scan reports. `make eco` applies
the patches of `eco/` to a copy of the sources, synthesizes the patched RTL,
makes the ECO on the 1.0 layout (`build/eco/layout`) and runs its own checks:
equivalence with the patched RTL, the rate switch on both of its netlists, the
four-state reset check, scan shift through every chain, the clock report, the
SLVT share and the floorplan and chain checks. `make eco-views` writes the
hand-off views of 1.1 to `build/eco/views`: GDS, LEF, netlist, SPEF, the SDC of
each mode with every value resolved, and a timing model for each mode at the
slow and fast corners. It checks that no model shows more slack than the block
at any port, and that each mode's SDC, read in a plain timer without the
sign-off helper, gives sign-off's worst slack within 1 ps. `make
eco-handoff-views` copies the abstract and the six timing models to `views/`,
where they are committed, and the sign-off holds them to the ones rebuilt from
the layout. The integration notes tell the chip team how to use the views, how
to switch modes and how to tune the lock in traffic. `make signoff` rebuilds
1.0 and the ECO from a clean checkout, with the views and the project's own
checks, and runs the whole sign-off on both configurations. Build results go to
`build/`, which you should make a link to a folder outside the checkout.

Required tools: the `signoff` command (version 1.6d), the synthesis, layout,
simulation and equivalence tools named in the tool notes in `tools/`, OpenROAD,
Verilator, KLayout, ImageMagick with a DejaVu font (for the pictures) and the
ASAP7 kit with the OpenROAD flow platform in
`$FLOW_HOME`. Only a SIGNOFF PASS of `signoff run signoff/dharwad_dfr_eco.toml`
(release 1.1) or `signoff run signoff/dharwad_dfr.toml` (release 1.0) counts as
signed off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, verification plan, design review |
| `rtl/` | the RTL of release 1.0, one module per file; `rtl/models/` the SRAM model |
| `eco/` | release 1.1: the RTL and bench patches, its design description, and a deferred patch |
| `tb/`, `tests/` | top-level testbench and reference model; unit, hunt, scan and netlist benches; test inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func_a`, `func_b`, `shift`) and the layout flow's |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock trees, routing, GDS; the ECO stages |
| `tools/` | tool command lines, synthesis script, tool versions |
| `scripts/` | the project's own checks (floorplan, clocks, scan, SLVT share) |
| `views/` | hand-off abstract and timing models of release 1.1, generated by `make eco-views` and `make eco-handoff-views` |
| `signoff/` | sign-off configurations of 1.0 and 1.1, the locked limits, open items |
| `runs/` | run table and run records |
