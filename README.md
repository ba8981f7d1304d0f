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

**Status: signed off.** `signoff run signoff/dharwad_dfr.toml` gave SIGNOFF
PASS on commit 21a3a6d (run S-3: 28 checks passed, none open) on the routed
layout of run R-1, and the project's own checks passed on the same build. The
commits after it change documents and run records only. The limits now state
the east output budget as the requirement does (half the nominal `clk_fec`
period), and the die of the frozen floorplan joins them as a goal; no row stands
in `signoff/pending`.

## Targets and results

Figures name the run that made them (see the run table in `runs/`). Timing under
"flow" is the layout flow's own on its extracted wires. Sign-off figures come
from the `signoff` command.

| target | limit | measured | run |
|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at 941.18 ps | +45.7 / +246.6 ps | S-3 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +160.7 / +361.6 ps | S-3 |
| setup, shift at SS | >= 0 at 10 ns | +4,539 ps | S-3 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +24.1 / +7.5 ps | S-3 |
| clock insertion, port to register, switch included | <= 350 ps | 248.7 ps clk_rx, 255.1 ps in shift | R-1 |
| skew within each domain, every mode | <= 80 ps | 25.9 ps clk_rx, 31.0 ps in shift over all registers | R-1 |
| static IR drop per rail | <= 2% | 1.28% (9.0 mV) | S-3 |
| starting utilization | 48% | 48.1% at the floorplan, 58.85% routed | R-1 |
| outline | about 1.3:1 | core 135.00 x 103.68 um (1.30:1) | R-1 |
| SLVT cells | <= 35% | 2.3% of the routed netlist | R-1 |
| latency, input to SRAM write | <= 11 clk_rx edges | assertion holds in every bench run | S-3 |
| output once locked | one word per clk_fec cycle, no gap | 2,900 words matched, 0 gap cycles | S-3 |
| rate switch, synthesized and routed netlists | no clk_rx phase under half a clk_a period, output back within 8 superframes | shortest phase 470.588 ps, output back within the bound after both switches | N-1 |
| cells | planned 50,000, corrected to 32,000 | 31,635 synthesized, 40,078 routed | S-3 |
| scan | 16 chains | 16 chains of 540 or 541 flops, all shift | R-1 |
| router and DRC | no violation | 0 router violations, 0 DRC markers beyond stock rules | S-3 |

SRAM paths are timed with the typical-only SRAM view and a 10% derate, so their
slack is an estimate.

## RTL freeze and outline

The RTL is frozen at commit 39cd3df. The frozen floorplan has a die of
137.160 x 105.840 um (14,517.0 um2) and a core of 135.000 x 103.680 um
(13,996.8 um2), sized so that the synthesized cells (4,860.9 um2) and the eight
SRAMs (1,872.6 um2) fill 48% of the core. The run records derive it (RTL
freeze, Outline of the frozen floorplan).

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
slow and fast corners, and checks that no model shows more slack than the block
at any port. The integration notes tell the chip team how to use
them, and how to switch modes. `make signoff` rebuilds everything from a clean checkout and runs the
whole sign-off. Build results go to `build/`, which you should make a link to a
folder outside the checkout.

Required tools: the `signoff` command (version 1.6d), the synthesis, layout,
simulation and equivalence tools named in the tool notes in `tools/`, OpenROAD,
Verilator, KLayout and the ASAP7 kit with the OpenROAD flow platform in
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
| `signoff/` | sign-off configuration, the locked limits, open items |
| `runs/` | run table and run records |
