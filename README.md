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

![Placement of release 1.4](doc/layout_eco.png)

Release 1.4's routed block without its wires, 137.2 x 105.8 um: the eight
SRAMs in three columns on the east side, the PLL B keep-out in the south-west
corner and, in magenta, the 84 cells that the ECO added inside the APB
registers' placement guide (`make eco-picture`).

## Status

Release 1.4.1 (commit b384622, `ID` 0x4446_5204) is release 1.4's design with
a new testbench and no RTL, layout or view change. `make signoff` from a clean
checkout ended in SIGNOFF PASS in all four configurations, release 1.4's at the
release bars, and `signoff/pending` is empty. The release notes
(`doc/releases.rst`) give every release, its changes and how to build it.

| run | what it gives |
|---|---|
| S-23 | `make signoff` of 1.4.1 on b384622, four SIGNOFF PASS in 3 h 1 min |
| B-3, M-2 | the testbench of 1.4.1 and the buffer's fill; the second draw of mutants on 1.4 |
| CI | `.ci/run` passed in 16 min 12 s on a993bbf and in 19 min 49 s on 90c5af0, which differ from b384622 in documents and `runs/signoff.csv` only |

## Targets and results of release 1.4.1

Where the two grades share a figure, it is given once. SRAM slack, power and IR
drop are estimates from the typical-only SRAM view with a 10% derate.

| target | limit | standard grade | faster grade | run |
|---|---|---|---|---|
| setup, func_a at SS / FF | >= 0 at the grade's period | +95.2 / +273.9 ps at 941.18 ps | +46.4 / +225.2 ps at 855.615 ps | S-23 |
| setup, func_b at SS / FF | >= 0 at 1,142.86 ps | +210.2 / +379.3 ps | +210.2 / +364.1 ps | S-23 |
| setup, shift at SS | >= 0 at 10 ns | +4,521.1 ps | the same | S-23 |
| hold, every mode, SS / FF | >= 0 with 8 ps uncertainty | +23.0 / +6.5 ps | the same | S-23 |
| APB ports at 4,000 ps, setup SS / hold FF | >= 0 | inputs +5,536.7 / +19.9 ps, outputs +5,204.8 / +46.9 ps | the same | S-23 |
| east output budget, mode A | half the nominal clk_fec period | 480.2 ps, met | 436.6 ps, met | S-23 |
| training release path, func_a SS | >= 0 | +188.0 ps routed | +105.1 ps routed | S-23 (1.3.1 layout) |
| clock insertion, port to register | <= 350 ps | 254.9 ps at most (scan_clk) | the same | S-23 |
| skew within each domain, every mode | <= 80 ps | 35.5 ps at most (scan_clk) | the same | S-23 |
| static IR drop per rail | <= 2% | 0.97% (6.8 mV) | 1.07% (7.5 mV) | S-23 |
| power | estimate | 96.0 mW at TT | 102.6 mW at TT | S-23 |
| ECO size | goals of the ECO configurations | 84 cells added (at most 95), 41 removed (45), 0 moved, 0 resized, 315 nets routed again (360) | the same | S-23 |
| SLVT cells | <= 35% | 2.0% synthesized, 3.0% routed | the same | S-23 |
| latency, input to SRAM write | <= 11 clk_rx edges | longest exactly 11 in every phase of 14 latency runs (modes A and B, gaps counted in words, rate switches, flushes); a 12-edge build rejected | one run at 855.615 ps | S-23 (1.3.1 RTL) |
| clk_rx phase at the switch | >= half the clk_a period | 470.6 ps in the netlist runs | 427.808 ps | S-23 |
| output once locked | one word per clk_fec cycle, no gap, clk_fec from its divider | 2,800 words matched, 0 gap cycles | 2,642 words, 0 gap cycles | S-23 |
| equivalence | routed netlist equal to the RTL | ECO netlist proved equal to the patched RTL | the same netlist | S-23 |
| cells | 50,000 planned, corrected to 32,000 | 31,703 synthesized, 41,745 routed | the same | S-23 |
| scan | 16 chains | 16 chains of 540 to 542 flops | the same | S-23 |
| router and DRC | no violation | 0 router violations, 0 DRC markers | the same | S-23 |
| back-to-back APB accesses | own wait state, data and error | unit chain passes on 1.4 and fails on 1.3.1; `apb` run checks 445 back-to-back accesses and 126 after 1 to 3 idle cycles | the same at 855.615 ps | B-3, S-23 |
| configuration hand-over across a rate switch | no load within 150 ps of a reload | longest load 6.18 ns after the toggle against 10 ns (one switch) | standard periods only | S-23 |
| function | bench and coverage | 12 runs pass at 941.2 ps on the RTL and both netlists with `clk_fec` from its divider; 99.7% of lines, 97.7% of branches; 29 of 30 mutants (20 of 20 in control logic), 26 of 30 (19 of 20) in the second draw | the same at 855.615 ps, but 28 of 30 mutants | S-23, M-2 |

## Open items

The verification plan (Open items) gives the reason for each.

- With gaps in the input a symbol can take more than 11 `clk_rx` cycles to the SRAM (13 at 20% idle, 15 at 30%), and `make latency-gaps` fails.
- Mutant 8 of the default draw (the write side's decode of the read pointer) survives in the faster configuration of 1.4 with the 1.4.1 testbench (run S-23). It can change when an overflow is counted, and needs a better test.
- Mutant 25 of the default draw survives in 1.3.1 and 1.4, and 109 in 1.3.1. Mutants 7, 15, 23, 24 and 91 of the second draw survive in both (run M-2), and none changes a port.
- `presetn` asserted asynchronously can leave the clk_rx and clk_fec domains with a mix of old and reset configuration values until it is released (design review, HO-02); `make handover-reset-skew` fails on it. Assert `presetn` from a `pclk` register to avoid it.
- The configuration hand-over needs `rate_sel` held 20 ns after each change and no `clk_fec` period over 7 ns (HO-03), and a reversal inside the clock switch's sampling window was not worked through (HO-04).
- From release 1.4 a master that sends an access phase without a setup phase gets no answer (design review, AP-07).
- The two `misses` cases that catch mutants 93 and 94 depend on exact stream alignments, which `make misses-lost-lock-fails` checks in `make signoff` only.
- At 8 and 16 hunt offsets the top-level `misses` run fails in its last part, so the block is built with 32 (run H-1), and the receive unit bench runs those widths only in `make signoff`.
- Release 1.4's GDS, netlist, parasitics and SDCs are built and checked by `make eco-views` but not committed.
- The DRC check samples 36 of the die's 154 windows, its default.
- Scan capture is not timed, since only shift is a sign-off mode.
- Hold at the west, APB and scan inputs is small at FF with a minimum input delay of 0.
- The timing models are pessimistic at their outputs, since a model cannot carry clock reconvergence credit.
- Below N = 128, outside the range of `LENGTH`, a training sequence can be lost without a count (design review, T-04).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs, in about 15 minutes: the sign-off's lock, design, bench, coverage and mutant checks of 1.3.1 and its lock, design and bench checks of 1.4, both back-to-back APB targets and the `apb_pslverr` fault cases, the project's benches with the configuration hand-over bench, the flow through scan stitching with its checks, equivalence of the placed netlist and the early sign-off check, three groups at a time (`CI_JOBS`) |
| `make all` | the routed layout of release 1.3.1 from `rtl/`, its GDS and clock and scan reports |
| `make eco` | release 1.4 as an ECO on that layout, from the patches in `eco/` |
| `make signoff` | every level from a clean checkout: 1.3.1 and 1.4 with all own checks and views, then the four sign-off runs, about 3 hours |
| `make views`, `make eco-views` | hand-off GDS, LEF, netlist, SPEF, SDCs and timing models of 1.3.1 or 1.4, checked against the layout |
| `make fec-fill` | the elastic buffer's fill once reading has started, with `clk_fec` from its divider and as an even clock, in modes A and B at both grades |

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
| `rtl/`, `eco/` | RTL of 1.3.1, one module per file; release 1.4's patches and design descriptions |
| `tb/`, `tests/` | top-level testbench and reference model; unit, hunt and netlist benches; `tests/cases/` |
| `constraints/`, `flow/` | one SDC per mode and the grade; layout and ECO stages |
| `scripts/`, `tools/` | the project's own checks; tool command lines and versions |
| `views/`, `signoff/` | committed abstract and timing models; sign-off configurations, limits, open items |
| `runs/` | run table and run records |
