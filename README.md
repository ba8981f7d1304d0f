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

![Placement of dharwad_dfr with the SRAM columns, keep-out and pin groups outlined](doc/layout.png)

The picture shows the placed cells of the routed block with the wires left out.
The eight SRAMs stand in three columns (yellow), the PLL B keep-out is the
empty square in the south-west corner (orange), and the blue outlines are the
placement guides of the clock switch and the APB registers. The bars outside
the die mark the pin groups: `rx_` on the west edge, `fec_` on the east edge,
the estimator outputs `est_` on the north edge, and the clocks, scan and APB
pins on the south edge. The routed layout is in `doc/layout_routed.png`. Both
pictures are written by `make doc-picture`.

**Release 1.0: signed off.** `signoff run signoff/dharwad_dfr.toml --release`
gave SIGNOFF PASS with nothing open on commit 415e2ec (run S-8), on the layout
that `make signoff` had just rebuilt from a clean checkout of the same commit
and passed with every own check (run S-7). The commits after 415e2ec change
documents and run records only. Nothing stands in `signoff/pending`.

## Targets and results

Figures name the run that made them (see the run table in `runs/`). Sign-off
figures come from the `signoff` command, the others from the project's own
checks in the same `make signoff`.

| target | limit | measured | run |
|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at 941.18 ps | +45.7 / +246.6 ps | S-7, S-8 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +160.7 / +361.6 ps | S-7, S-8 |
| setup, shift at SS | >= 0 at 10 ns | +4,539 ps | S-7, S-8 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +24.1 / +7.5 ps | S-7, S-8 |
| east output budget | at least half the nominal clk_fec period | 480.2 ps in A, 583.1 ps in B, met | S-7, S-8 |
| clock insertion, port to register, switch included | <= 350 ps | 248.7 ps clk_rx, 228.6 ps clk_b, 221.4 ps clk_a, 193.2 ps clk_fec, 149.7 ps pclk, 255.1 ps scan_clk | S-7 |
| skew within each domain, every mode | <= 80 ps | 25.9 ps clk_rx, 11.4 ps clk_b, 11.3 ps clk_fec, 9.3 ps pclk, 0.1 ps clk_a, 31.0 ps scan_clk over all registers | S-7 |
| static IR drop per rail | <= 2% | 1.28% (9.0 mV) | S-7, S-8 |
| starting utilization | 48% | 48.1% at the floorplan, 58.85% routed | S-7 |
| outline | about 1.3:1; die at most 14,517.1 um2 | core 135.00 x 103.68 um (1.30:1), die 14,517.0 um2 | S-7, S-8 |
| SLVT cells | <= 35% | 2.3% of the routed netlist | S-7 |
| latency, input to SRAM write | <= 11 clk_rx edges | assertion holds in every bench run | S-7, S-8 |
| output once locked | one word per clk_fec cycle, no gap | 2,900 words matched, 0 gap cycles | S-7, S-8 |
| rate switch, synthesized and routed netlists | no clk_rx phase under half a clk_a period, output back within 8 superframes | shortest phase 470.588 ps; clk_rx from the new PLL after 6.9 ns, first FEC word after 718 ns (A to B) and 1,064 ns (B to A) | S-7 |
| timing models | never more slack than the block | 0.0 ps more at every port group, up to 18.7 ps less | S-7 |
| cells | planned 50,000, corrected to 32,000 | 31,635 synthesized, 40,078 routed | S-7, S-8 |
| scan | 16 chains | 16 chains of 540 or 541 flops, all shift | S-7 |
| router and DRC | no violation | 0 router violations, 0 DRC markers beyond stock rules | S-7, S-8 |
| function | bench and coverage | 11 runs pass; 99.7% of lines, 97.7% of branches; 29 of 30 mutants caught | S-7, S-8 |

SRAM paths are timed with the typical-only SRAM view and a 10% derate, so their
slack, the power (95.5 mW, 70.7 mW of it in the SRAMs) and the IR drop are
estimates.

## Open items

No sign-off item is open. These weaknesses are listed with their reasons in the
verification plan (Open items):

- Mutants 30 and 108 survive the mutant check. Neither changes any port.
- A second draw of mutants (`--seed 2`, run M-1) catches 27 of 30 over all
  modules and 18 of 20 in control logic. Of its survivors, 7, 15, 23 and 94
  change no port, and 91 can: it needs a framing write during traffic on one
  particular word, which the bench cannot place. The kill of its mutant 93
  rests on superframes shorter than the interface's range.
- At 8 and 16 hunt offsets the top-level `misses` run fails in its last part,
  which needs a candidate that only 32 offsets check. The block is built with
  32, and the unit and hunt testbenches pass at every width (run H-1).
- The DRC check samples 36 of the die's 154 windows, its default. Two more
  draws of 36 (run M-1) passed too.
- Scan capture is not timed, since only shift is a sign-off mode.
- Hold at the west, APB and scan inputs is 6.8 to 12.5 ps at FF with a minimum
  input delay of 0.
- The timing models are up to 18.7 ps pessimistic at their outputs, because a
  model cannot carry the block's clock reconvergence credit.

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
design. `make all` builds the routed layout, the GDS and the clock and scan
reports. `make views` writes the hand-off views to `build/views`: GDS, LEF,
netlist, SPEF, the SDC of each mode and a timing model for each mode at the
slow and fast corners. It checks that no model shows more slack than the block
at any port, and that each mode's SDC, read in a plain timer without the
sign-off helper, gives sign-off's worst slack within 1 ps. `make handoff-views`
copies the abstract and the six timing models to `views/`, where they are
committed, and the sign-off holds them to the ones rebuilt from the layout.
The integration notes tell the chip team how to use the views, and how to
switch modes. `make signoff` rebuilds everything from a
clean checkout, with the views and the project's own checks, and runs the whole
sign-off. `make doc-picture` writes the pictures in `doc/`. Build results go to
`build/`, which you should make a link to a folder outside the checkout.

Required tools: the `signoff` command (version 1.6d), the synthesis, layout,
simulation and equivalence tools named in the tool notes in `tools/`, OpenROAD,
Verilator, KLayout, ImageMagick with a DejaVu font (for the pictures) and the
ASAP7 kit with the OpenROAD flow platform in
`$FLOW_HOME`. Only a SIGNOFF PASS of `signoff run signoff/dharwad_dfr.toml`
counts as signed off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, verification plan, design review |
| `rtl/` | the RTL, one module per file; `rtl/models/` the SRAM model |
| `tb/`, `tests/` | top-level testbench and reference model; unit, hunt, scan and netlist benches; test inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func_a`, `func_b`, `shift`) and the layout flow's |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock trees, routing, GDS |
| `tools/` | tool command lines, synthesis script, tool versions |
| `scripts/` | the project's own checks (floorplan, clocks, scan, SLVT share) |
| `views/` | hand-off abstract and timing models, generated by `make views` and `make handoff-views` |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `runs/` | run table and run records |
