# Dharwad-DFR

Dharwad-DFR is the superframe tracker and pilot-removal deframer of the receive
channel of a 200G coherent DSP. It takes 32 dual-polarization symbols per
`clk_rx` cycle from carrier recovery, finds the superframe by its training
sequence, sends pilots and training to the estimators, removes them, and packs
the payload into 512-bit words. An elastic buffer of eight two-clock SRAMs hands
one word per `clk_fec` cycle to the FEC decoder. The block `dharwad_dfr` is
built flat in ASAP7 on one netlist and one layout for mode A (34 GBd 16QAM,
1,062.5 MHz, or 1,168.75 MHz in the faster grade), mode B (28 GBd QPSK, 875 MHz)
and scan shift.

![Placement of release 1.5](doc/layout.png)

Release 1.5's routed block without its wires, 137.2 x 105.8 um: the eight SRAMs
in three columns on the east side, the PLL B keep-out in the south-west corner,
the APB registers' placement guide and the pin groups (`make eco-picture`).

## Status

Release 1.5 (`ID` 0x4446_5205) repairs the buffer reset with a stopped clock
and the crossing of `STATUS.STATE`. Its RTL is `rtl/` (release 1.3.1) with the
patches in `eco/`, built by the whole flow. `make signoff` from a clean checkout
of commit 2c55bab ended in SIGNOFF PASS in both configurations at the release
bars, and `signoff/pending` is empty. The release notes (`doc/releases.rst`)
give every release, its changes and how to build it.

| run | what it gives |
|---|---|
| S-24 | `make signoff` of 1.5 on 2c55bab, two SIGNOFF PASS in 1 h 36 min |
| G-3, B-4 | the first layout of 1.5 and its crossing fix; the STATE crossing with forced skew |
| CI | `.ci/run` passed in 10 min 24 s on 2c55bab, and in 10 min 41 s on a77f82f, which adds the STATE crossing bench and documents |

## Targets and results of release 1.5

Where the two grades share a figure, it is given once. SRAM slack, power and IR
drop are estimates from the typical-only SRAM view with a 10% derate. The IR
drop is a share of the typical corner's 0.70 V, as the sign-off measures it.

| target | limit | standard grade | faster grade | run |
|---|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at the grade's period | +106.4 / +289.4 ps at 941.18 ps | +43.5 / +240.6 ps at 855.615 ps | S-24 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +221.4 / +404.4 ps | +221.4 / +365.6 ps | S-24 |
| setup, shift at SS | >= 0 at 10 ns | +4,535.0 ps | the same | S-24 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +23.8 / +7.2 ps | the same | S-24 |
| APB ports at 4,000 ps, setup SS / hold FF | >= 0 | inputs +5,551.3 / +15.1 ps, outputs +5,432.1 / +42.5 ps | the same | S-24 |
| east output budget, mode A | half the nominal clk_fec period | 480.2 ps, met | 436.6 ps, met | S-24 |
| training release path, func_a SS | >= 0 | +142.8 ps routed | +59.8 ps routed | S-24 |
| clock insertion, port to register | <= 350 ps | 255.6 ps at most (scan_clk) | the same | S-24 |
| skew within each domain, every mode | <= 80 ps | 28.4 ps at most (scan_clk) | the same | S-24 |
| static IR drop per rail | <= 1.8% of 0.70 V (2% of 0.63 V) | 0.94% (6.55 mV) | 1.02% (7.12 mV) | S-24 |
| power | estimate | 95.8 mW at TT | 102.4 mW at TT | S-24 |
| SLVT cells | <= 35% | 2.2% synthesized, 3.1% routed | the same | S-24 |
| latency, input to SRAM write | <= 11 clk_rx edges | longest exactly 11 in every phase of 14 latency runs; a 12-edge build rejected | one run at 855.615 ps | S-24 (1.3.1 RTL) |
| clk_rx phase at the switch | >= half the clk_a period | 470.6 ps in the netlist runs | 427.808 ps | S-24 |
| output once locked | one word per clk_fec cycle, no gap, clk_fec from its divider | 2,800 words matched, 0 gap cycles | 2,642 words, 0 gap cycles | S-24 |
| buffer reset with a clock stopped | no old or repeated word, no word of no window | 60 switches with a reset pulse while clk_rx stood still, and a switch held by a stopped PLL, pass; release 1.4 rejected | the same at 855.615 ps | S-24 |
| STATUS.STATE | a state held within four pclk cycles | hunt and verify alternating every 4.6 to 16 ns read back to back, pass; release 1.4 rejected | the same at 855.615 ps | S-24 |
| equivalence | routed netlist equal to the RTL | stitched and routed netlists proved equal to the patched RTL | the same netlist | S-24 |
| cells | 50,000 planned, corrected to 32,000 | 31,855 synthesized, 40,602 routed | the same | S-24 |
| scan | 16 chains | 16 chains of 541 to 542 flops | the same | S-24 |
| router and DRC | no violation | 0 router violations, 0 DRC markers | the same | S-24 |
| back-to-back APB accesses | own wait state, data and error | unit chain passes, release 1.3.1 rejected; 445 back-to-back accesses checked in the `apb` run | the same at 855.615 ps | S-24 |
| configuration hand-over across a rate switch | no load within 150 ps of a reload | longest load 6.18 ns after the toggle against 10 ns (one switch) | standard periods only | S-24 |
| function | bench and coverage | 12 runs pass at 941.2 ps on the RTL and both netlists with `clk_fec` from its divider; 99.75% of lines, 97.77% of branches; 29 of 30 mutants (20 of 20 in control logic), 26 of 30 (19 of 20) in the second draw | the same at 855.615 ps, but 28 of 30 mutants | S-24 |

## Open items

The verification plan (Open items) gives the reason for each.

- With gaps in the input a symbol can take more than 11 `clk_rx` cycles to the SRAM (13 at 20% idle, 15 at 30%), and `make latency-gaps` fails.
- Mutant 8 of the default draw (the write side's decode of the read pointer) survives in the faster configuration (runs S-23 and S-24). It can change when an overflow is counted, and needs a better test.
- Mutant 25 of the default draw survives, and mutants 7, 15, 23, 24 and 91 of the second draw (run S-24); none changes a port.
- In the `switch_resets` case the `rst_fec_n` pulses alone catch release 1.4 in only 5 of 8 seeds at the standard grade; the `rst_rx_n` pulses and the stalled switch catch it every time. `make status-crossing` models skew on the `STATE` crossing as fixed delays, not metastability.
- `presetn` asserted asynchronously can leave the clk_rx and clk_fec domains with a mix of old and reset configuration values until it is released (design review, HO-02); `make handover-reset-skew` fails on it. Assert `presetn` from a `pclk` register to avoid it.
- The configuration hand-over needs `rate_sel` held 20 ns after each change and no `clk_fec` period over 7 ns (HO-03), and a reversal inside the clock switch's sampling window was not worked through (HO-04).
- A master that sends an access phase without a setup phase gets no answer (design review, AP-07).
- The two `misses` cases that catch mutants 93 and 94 depend on exact stream alignments, which `make misses-lost-lock-fails` checks in `make signoff` only.
- At 8 and 16 hunt offsets the top-level `misses` run fails in its last part, so the block is built with 32 (run H-1), and the receive unit bench runs those widths only in `make signoff`.
- The latency, fill, lost-lock and unit benches other than the elastic, register and hand-over ones run on `rtl/` (release 1.3.1), whose units other than the buffer control and the register block are those of release 1.5.
- The DRC check samples 36 of the die's 154 windows, its default.
- Scan capture is not timed, since only shift is a sign-off mode.
- Hold at the west, APB and scan inputs is small at FF with a minimum input delay of 0.
- The timing models are pessimistic at their outputs, since a model cannot carry clock reconvergence credit.
- Below N = 128, outside the range of `LENGTH`, a training sequence can be lost without a count (design review, T-04).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs, in about 20 minutes: the sign-off's lock, design, bench, coverage and mutant checks of release 1.5, its buffer reset and STATUS cases against 1.5 and 1.4, the STATE crossing with forced skew, both back-to-back APB targets and the `apb_pslverr` fault cases, the project's benches with the configuration hand-over bench, and the release's flow through scan stitching with its checks, equivalence of the stitched netlist and the early sign-off check, three groups at a time (`CI_JOBS`) |
| `make eco` | release 1.5: the patches in `eco/` applied to a copy of the sources, built by the whole flow with its own checks |
| `make all` | the routed layout of release 1.3.1 from `rtl/`, its GDS and clock and scan reports |
| `make signoff` | the footprint of release 1.0 and release 1.5 from a clean checkout with all its own checks and views, then both sign-off runs at the release bars, about 1 h 40 min |
| `make views`, `make eco-views` | hand-off GDS, LEF, netlist, SPEF, SDCs and timing models of 1.3.1 or 1.5, checked against the layout |
| `make release-cases`, `make status-crossing` | the buffer reset and STATUS cases on release 1.5 and the STATE crossing with forced skew; their `-fails` targets require release 1.4 and the earlier forms rejected |

Link `build/` to a folder outside the checkout before you build. The flow runs
with 8 threads (`FLOW_THREADS`), and its results repeat exactly only at a fixed
count. The integration notes tell the chip team how to use the views.

## Required tools

The machine's `signoff` command (version 1.6d) is the project's sign-off; only
its SIGNOFF PASS counts as signed off. You also need the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps, OpenROAD, Verilator, KLayout, git, ImageMagick with a DejaVu
font (for the pictures), and the ASAP7 kit with the OpenROAD flow platform in
`$FLOW_HOME`.

## Where things are

| path | contents |
|---|---|
| `doc/specification.rst`, `doc/interface.rst` | the function, clocking and floorplan; ports and registers |
| `doc/constraints.rst`, `doc/integration.rst` | timing constraints and speed grades; integration notes |
| `doc/verification.rst`, `doc/design_review.rst` | verification plan; design review |
| `doc/releases.rst` | release notes, building earlier releases |
| `rtl/`, `eco/` | RTL of 1.3.1, one module per file; the patches of releases 1.4 and 1.5 and their design descriptions |
| `tb/`, `tests/` | top-level testbench and reference model; unit, hunt and netlist benches; `tests/cases/` |
| `constraints/`, `flow/` | one SDC per mode and the grade; layout stages, and release 1.4's ECO stages, which run at b384622 |
| `scripts/`, `tools/` | the project's own checks; tool command lines and versions |
| `views/`, `signoff/` | committed abstract and timing models; sign-off configurations, limits, open items |
| `runs/` | run table and run records |
