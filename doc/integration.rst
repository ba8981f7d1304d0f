Dharwad-DFR integration
=======================

Dharwad-DFR (``dharwad_dfr``) is the superframe tracker and pilot-removal
deframer of the receive channel. It is delivered as a hard block in ASAP7, one
netlist and one layout for mode A (``clk_a``, 1,062.5 MHz), mode B (``clk_b``,
875 MHz) and scan shift. The function behind the ports is in the Dharwad-DFR
interface and the Dharwad-DFR specification.

The project README states whether the layout these views come from is signed
off. Figures that rest on the SRAM (``fakeregfile_64x64``) are estimates,
because the kit gives it a typical Liberty view only. No port arc passes
through an SRAM, so only the power and IR figures below are affected.

Speed grades
------------

From release 1.3 the same netlist and layout serve two speed grades, so a part
can be binned to either after test without a second block. They differ in the
rate of PLL A alone. Release 1.3.1 changes the testbench and the faster grade's
sign-off only, so its netlist, layout and views are those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - standard grade
     - faster grade
   * - ``clk_a``, mode A and mode B
     - 1,062.5 MHz (941.18 ps)
     - 1,168.75 MHz (855.615 ps)
   * - ``clk_rx``, mode A
     - as ``clk_a``
     - as ``clk_a``
   * - ``clk_fec``, mode A, nominal
     - 1,041.25 MHz (960.38 ps)
     - 1,145.375 MHz (873.077 ps)
   * - ``clk_b``, ``clk_rx`` and ``clk_fec`` in mode B, ``pclk``, ``scan_clk``
     - as in the interface
     - the same as the standard grade
   * - sign-off configuration
     - ``signoff/dharwad_dfr.toml``
     - ``signoff/dharwad_dfr_fast.toml``
   * - constraints (``DFR_GRADE``)
     - ``standard``, or unset
     - ``fast``
   * - hand-off constraints
     - ``dharwad_dfr_<mode>.sdc``
     - ``dharwad_dfr_fast_<mode>.sdc``
   * - timing models
     - ``dharwad_dfr_<mode>_<corner>.lib`` for ``func_a``, ``func_b``, ``shift``
     - ``dharwad_dfr_fast_<mode>_<corner>.lib`` for ``func_a`` and ``func_b``;
       shift uses the standard models
   * - abstract, GDS, netlist, parasitics
     - shared
     - shared

Use the views of the grade that the part is sold at. In the faster grade
``clk_a`` also runs faster in mode B, where it clocks only the switch, so its
handshake crossings and ``rate_sel`` are bounded at 855.615 ps there. The
rate switch sequence is the same in both grades. Its step times below were
measured with the standard grade's clocks, and steps that count ``clk_a`` or
``clk_rx`` cycles in mode A take proportionally less time in the faster grade. The port budgets of the faster grade in mode A
are 385.0 ps at the west inputs, 342.2 ps at the north ports and 436.6 ps at
the east outputs (Timing constraints, Speed grades).

Views
-----

``make eco-views`` writes the hand-off views of release 1.5, at both speed
grades, to ``build/eco/views`` from the layout that ``make eco`` builds from the
patched RTL. ``make views`` writes those of release 1.3.1 to ``build/views``
from the routed block of ``make all``. Run either with
``make -j 6``, which takes a few minutes; one session at a time takes about 18.
The files are the same for both releases:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``dharwad_dfr.gds``
     - the routed layout with the kit's cell layouts merged in. The eight SRAMs
       stay empty cells named ``fakeregfile_64x64``, because the kit has no
       layout for them.
   * - ``dharwad_dfr.lef``
     - abstract: outline, signal pins, the M9 supply straps as ``VDD`` and
       ``VSS`` pins, and an obstruction over the whole die on every layer the
       block uses (M1 to M9 and the threshold implants)
   * - ``dharwad_dfr.v``
     - routed netlist without fill and tap cells
   * - ``dharwad_dfr.spef``
     - parasitics extracted from the routed wires, with the kit's via
       resistance, exactly as sign-off extracts them
   * - ``dharwad_dfr_<mode>_<corner>.lib``
     - timing model of the standard grade for ``func_a``, ``func_b`` and
       ``shift`` at ``ss`` (0.63 V, 100 C) and ``ff`` (0.77 V, 0 C)
   * - ``dharwad_dfr_fast_<mode>_<corner>.lib``
     - timing model of the faster grade for ``func_a`` and ``func_b`` at
       ``ss`` and ``ff``
   * - ``dharwad_dfr_<mode>.sdc``, ``dharwad_dfr_fast_<mode>.sdc``
     - constraints of ``func_a``, ``func_b`` and ``shift`` at each grade, with
       every value resolved (see Constraints below). The two ``shift`` files
       differ only in their title.

The abstract and the ten timing models of release 1.5 are also committed in
``views/``, where ``make eco-handoff-views`` copies them, and those of release
1.3.1 in ``views/release_1_3_1/`` (``make handoff-views``). Each release's
sign-off configurations compare them with the ones rebuilt from the layout that
they sign off. The GDS, the netlist, the parasitics and the constraints are not
committed: build them with ``make eco-views`` or ``make views``.

Each timing model is written in a session of its own, with one corner loaded,
from the routed database, the layout's own parasitics and the mode's
constraints with propagated clocks. The layout's parasitics give the vias no
resistance, which moves the worst output slack of a mode by up to 5.9 ps in
setup and 1.6 ps in hold against ``dharwad_dfr.spef``. The driving cells are taken out of those constraints first,
because the model would otherwise count the driver of each clock port into
every arc of that clock. A model holds setup and hold arcs for the inputs,
clock-to-output arcs for the outputs, and the insertion of each clock as its
shortest and longest clock tree path.

The block is timed with a derate of 0.95 on early and 1.05 on late delays. The
model writer keeps these in the setup and hold arcs but leaves them out of the
clock-to-output arcs, so ``make views`` scales the late clock-to-output delays
by 1.05 and the early ones by 0.95 after writing (``flow/derate_model.py``),
rounding outward to 0.01 ps. The scaling is exact, because the derate applies
alike to every cell and wire of those paths, clock tree included. The SRAM's own
10% derate does not enter the arcs, since no path from an SRAM reaches a port,
and the view session stops if one ever does. The clock tree paths stay at their
nominal delays.

Every model is checked by ``make views`` against the abstract and the netlist.
Each port must exist in all three with the same direction, and each must carry
the arcs and the clock that its mode gives it. The model is then timed in a
wrapper at the port budgets, with the uncertainties of the mode's constraints,
and compared with the routed block port group by port group. The check fails
when any group shows more setup or hold slack in a model than in the block by
more than 1 ps. ``make views`` also runs ``make views-fails``, which must see
the check reject a model whose ``fec_valid`` arcs were made 20 ps faster and
whose ``est_train_valid`` arcs were made 20 ps slower.

In ``make views`` on the routed layout of release 1.3 (the layout of runs S-15
and S-16), no model showed more slack than the block in any group, at either
grade. Inputs agree within 0.05 ps. Outputs show less slack in the models than
in the block, by the amounts below, which are the same at both grades. In shift
the check takes every output as one group.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - func_a, func_b ``ss`` (ps)
     - func_a, func_b ``ff`` (ps)
     - shift ``ss`` (ps)
     - shift ``ff`` (ps)
   * - ``est_`` outputs (north)
     - 9.6 to 19.9
     - 6.1 to 9.9
     - 2.0 to 23.8
     - 1.3 to 14.2
   * - ``fec_data``, ``fec_valid`` (east)
     - 11.3 to 21.3
     - 6.9 to 12.4
     - 2.0 to 23.8
     - 1.3 to 14.2
   * - APB outputs (south)
     - 9.1 to 9.6
     - 5.0 to 8.9
     - 2.0 to 23.8
     - 1.3 to 14.2
   * - ``scan_out``
     - not compared
     - not compared
     - 2.0 to 23.8
     - 1.3 to 14.2

The difference is the credit for clock reconvergence. The block's output
budgets count from a reference register, and the block takes back the part of
the clock path that the launching register shares with it. A model lumps its clock tree into each arc and cannot
give that credit. The rest, under 0.5 ps on the paths traced, comes from reading
the model's tables between their points. The models are never optimistic
against the block, so you need no margin of your own for them.

The ``minimum_period`` of each clock pin in the models counts only registers
that the port clock reaches directly, not the ``clk_rx`` registers behind the
clock switch. Judge the block's rates by the sign-off, not by that figure.

Constraints
~~~~~~~~~~~

Each ``dharwad_dfr_<mode>.sdc`` holds the constraints of one mode as the timer
held them after reading the project's files on the routed layout, written out
by its own ``write_sdc``. It contains SDC commands alone, so it reads in any
timer without the sign-off helper. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - settings
     - contents
   * - clocks
     - the source clocks of the mode, ``clk_rx`` as a generated clock on
       ``u_clock_switch.u_or/Y``, all propagated, with their uncertainties
   * - port budgets
     - input and output delays of every budgeted port, each with its clock and
       ``-reference_pin``
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on every input, 5 fF on every output
   * - case analysis
     - ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` in ``func_a``
       and ``func_b``, and the stopped clocks and switch enables in ``shift``
   * - exceptions
     - the maximum delays with ``-ignore_clock_latency`` and the hold cuts of
       the crossings, the asynchronous inputs and ``scan_out``
   * - derates
     - 0.95 early and 1.05 late on every cell and net, and 0.90 and 1.10 on
       the cells of ``fakeregfile_64x64``

Sign-off counts each budget from the register nearest the mean clock arrival,
which it picks at each corner on its own, and on this layout the slow and the
fast corner pick different registers. One file serves both corners, so each
clock's budgets count from one register, the one whose early and late arrivals
at both corners lie closest to those of sign-off's two picks once a constant
offset is taken out, and the budgets carry that offset. For example, the
``pclk`` budgets of 4,000 ps read 3,998.0 ps at the inputs and 4,002.0 ps at
the outputs, because their register is clocked 2.0 ps after sign-off's picks on
average. ``make views`` prints each register and offset. Your port slacks can
then differ from sign-off's by under 1 ps. The file carries no comments. The reason for each exception is
in Timing constraints, section Exceptions.

To time the block as sign-off does, you must also apply two settings that lie
outside the SDC:

* Read the kit's NLDM Liberty of one corner in each session (``AO``, ``INVBUF``,
  ``OA``, ``SEQ`` and ``SIMPLE`` in RVT, LVT and SLVT, and
  ``fakeregfile_64x64.lib``), with each ``SEQ`` library mended. Delete the
  ``when`` of the ``combinational_fall`` arc that carries
  ``(ENA) + (!ENA * SE)`` in every clock gate, as ``flow/clock_gate_liberty.awk``
  does. Otherwise a clock gate whose ``SE`` or ``ENA`` is held at 1 passes no
  rising edge in OpenSTA, and the registers behind it go untimed. In shift at
  ``ss`` the worst setup then reads 8.4 ps better than sign-off's, and no
  output is timed at all.
* Time in on-chip variation, with clock reconvergence pessimism removal,
  recovery and removal checks and clock-gating checks. These are OpenSTA's
  defaults.

``make views`` checks each file in a plain OpenSTA session (``sta``) for each
mode and corner, with one corner loaded, the settings above, and the
netlist and parasitics of the views. The check fails on a command that is not
SDC, on any warning or error while the file is read, on any setting of the
project's constraints that the file lost or changed, object by object, and on
a worst slack more than 1 ps away from sign-off's. The sign-off figures are
kept in ``tests/cases/signoff_slack.tsv``. After a layout change, run the
timing checks of sign-off and ``make handoff-sdc-figures SIGNOFF_RUN="..."``,
and commit the new file with the views. ``make views`` also runs
``make handoff-sdc-fails``, which must see the check reject a copy of the
``func_a`` file that sources the helper and calls ``at_mean_arrival``.

In ``make views`` on the routed layout of release 1.3 (runs S-15 and S-16),
every file read without a warning, and all 7,961 settings of ``func_a`` and
``func_b`` and 8,012 of ``shift`` were found at both grades. The table gives
the worst slack of the check and, in parentheses, its difference from the
sign-off run of the same grade on the same layout. Output columns are the worst
over the output ports. The sign-off figures of the faster grade are kept in
``tests/cases/signoff_slack_fast.tsv`` and written by ``make
handoff-sdc-figures FIGURES_GRADE=fast``.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - grade, mode, corner
     - setup (ps)
     - hold (ps)
     - outputs, setup (ps)
     - outputs, hold (ps)
   * - standard, ``func_a`` ``ss``
     - +95.329 (+0.260)
     - +23.043 (0.000)
     - +158.111 (-0.029)
     - +81.418 (-0.173)
   * - standard, ``func_a`` ``ff``
     - +273.360 (-0.566)
     - +6.492 (0.000)
     - +286.667 (+0.027)
     - +37.937 (+0.567)
   * - standard, ``func_b`` ``ss``
     - +210.336 (+0.259)
     - +23.043 (0.000)
     - +250.791 (-0.029)
     - +81.418 (-0.173)
   * - standard, ``func_b`` ``ff``
     - +379.347 (+0.023)
     - +6.492 (0.000)
     - +379.347 (+0.027)
     - +37.937 (+0.566)
   * - standard, ``shift`` ``ss``
     - +4,521.114 (0.000)
     - +23.043 (0.000)
     - +5,256.985 (-0.215)
     - +79.169 (-0.081)
   * - standard, ``shift`` ``ff``
     - +4,600.296 (0.000)
     - +6.492 (0.000)
     - +5,475.281 (+0.181)
     - +37.668 (+0.032)
   * - faster, ``func_a`` ``ss``
     - +46.590 (+0.260)
     - +23.043 (0.000)
     - +118.836 (-0.024)
     - +81.418 (-0.173)
   * - faster, ``func_a`` ``ff``
     - +224.621 (-0.566)
     - +6.492 (0.000)
     - +247.392 (+0.022)
     - +37.937 (+0.567)
   * - faster, ``func_b`` ``ss``
     - +210.336 (+0.259)
     - +23.043 (0.000)
     - +250.791 (-0.029)
     - +81.418 (-0.173)
   * - faster, ``func_b`` ``ff``
     - +364.062 (0.000)
     - +6.492 (0.000)
     - +379.347 (+0.027)
     - +37.937 (+0.566)
   * - faster, ``shift`` ``ss``
     - +4,521.114 (0.000)
     - +23.043 (0.000)
     - +5,256.985 (-0.215)
     - +79.169 (-0.081)
   * - faster, ``shift`` ``ff``
     - +4,600.296 (0.000)
     - +6.492 (0.000)
     - +5,475.281 (+0.181)
     - +37.668 (+0.032)

Placement and pins
------------------

The die is 137.160 x 105.840 um. The pin edges below assume that the block is
placed unrotated (R0), with the carrier recovery to its west and the FEC decoder
to its east. The abstract blocks M1 to M9 over the whole die, so you cannot
route over the block. The PLL B keep-out, 18 x 18 um at the south-west corner,
holds no cells, no signal wires and no supply straps of the block.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 22 50

   * - edge
     - layer
     - pins
     - span (um)
     - ports
   * - west
     - M4
     - 513
     - y 19.07 to 104.70
     - ``rx_data`` with lane 0 at the south, ``rx_valid`` in the middle
   * - east
     - M6
     - 513
     - y 18.26 to 104.66
     - ``fec_data`` with bit 0 at the south, ``fec_valid`` in the middle
   * - north
     - M5
     - 179
     - x 1.26 to 68.70
     - ``est_pilot_*`` then ``est_train_*``
   * - south
     - M5
     - 129
     - x 19.02 to 68.75
     - ``clk_b``, ``clk_a``, ``scan_clk`` next to the keep-out, then
       ``test_mode``, ``scan_en``, ``rate_sel``, ``rst_rx_n``, ``scan_in`` and
       ``scan_out`` interleaved, and the APB ports with ``presetn`` and
       ``pclk``
   * - south
     - M5
     - 2
     - x 89.29 and 90.25
     - ``clk_fec`` and ``rst_fec_n``, under the SRAM channel

Pin shapes sit on the die edge and are 0.024 um wide on M4 and M5 and 0.032 um
on M6.

Power
-----

The supply pins are the block's M9 straps, 0.544 um wide and running the full
height of the die. ``VDD`` has 17 straps from x = 20.608 um and ``VSS`` 16 from
x = 24.208 um, each net at a 7.2 um pitch, so no strap lies over the west
20 um of the block. Join every strap to the chip grid. The block has one supply
domain and no power switch.

The static IR drop of the block is 6.55 mV at the standard grade and 7.12 mV at
the faster grade, 1.04% and 1.13% of 0.63 V, in the sign-off of release 1.5
(run S-24), with every point of the M9 straps held at the supply and each SRAM
drawing its own Liberty power plus 3 mW. The sign-off reports them as 0.935% and
1.017% of the typical corner's 0.70 V, against which 2% of 0.63 V (12.6 mV) is
1.8%. The block draws 95.8 mW on the standard grade's workload and 102.4 mW on
the same workload with ``clk_a`` at 855.615 ps. These figures are estimates
because the SRAM power comes from its typical view. Drops of the levels add up,
so the 2% limit is shared between the block and the chip grid that feeds it. If
2% of 0.63 V (12.6 mV) is your limit from the bump to the cell, the chip grid
may drop at most 6.0 mV (0.96%) at the block's M9 straps for a part of the
standard grade, and 5.5 mV (0.87%) for one of the faster grade.

Clocks
------

All clocks are asynchronous to each other. ``clk_rx`` is made inside the block
by a glitch-free switch from ``clk_a`` or ``clk_b``, so the ports on
``clk_rx`` are related to ``clk_a`` in mode A and to ``clk_b`` in mode B.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - port
     - mode A
     - mode B
     - insertion ``ss`` (ps)
     - insertion ``ff`` (ps)
   * - ``clk_a``
     - 1,062.5 MHz (faster grade 1,168.75 MHz), clocks ``clk_rx``
     - the same, switch only
     - 182.3 to 220.7 (A), 188.5 to 194.8 (B)
     - 121.6 to 149.2 (A), 121.6 to 124.9 (B)
   * - ``clk_b``
     - 875 MHz, switch only
     - 875 MHz, clocks ``clk_rx``
     - 194.9 to 213.2 (A), 183.5 to 221.9 (B)
     - 124.2 to 134.3 (A), 122.3 to 149.6 (B)
   * - ``clk_fec``
     - 1,041.25 MHz (faster grade 1,145.375 MHz)
     - 857.5 MHz
     - 174.9 to 197.5
     - 113.4 to 127.9
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - 116.0 to 133.5
     - 74.5 to 84.8
   * - ``scan_clk``
     - held low
     - held low
     - 189.0 to 232.2 (shift)
     - 123.5 to 152.4 (shift)

The insertion is the models' shortest and longest clock tree path of release 1.3, the same at both grades, at the
smallest input slew of their tables, at nominal delays without the derates that the arcs carry. Both PLLs must run while ``rate_sel`` changes, because the old side
closes its gate on its own clock and the new side opens its gate on its own.
``clk_fec`` comes from the FEC clock neighbour at 49/50 of the selected rate.
Its fractional divider removes one ``clk_rx`` pulse in 50, and the block is
timed with ``clk_fec`` at the ``clk_rx`` period.

Balance your tree so that the registers next to the block are clocked with the
block's own registers, about the insertion above after the block's clock pin.
The models carry that insertion as clock tree paths, which OpenROAD's tree
builder takes into account with ``clock_tree_synthesis -insertion_delay``.
With ideal clocks, OpenSTA subtracts the clock tree path from the model's arcs,
so the block's registers count as clocked at the ideal edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - func_a
     - func_b
     - shift
   * - ``rx_data``, ``rx_valid``, ``est_pilot_ready``, ``est_train_ready``,
       ``est_`` outputs
     - ``clk_a``
     - ``clk_b``
     - ``scan_clk``
   * - ``fec_data``, ``fec_valid``
     - ``clk_fec``
     - ``clk_fec``
     - ``scan_clk``
   * - APB ports
     - ``pclk``
     - ``pclk``
     - ``scan_clk``
   * - ``scan_in``
     - none
     - none
     - ``scan_clk``
   * - ``scan_out``
     - the clock of each chain's last register
     - as func_a
     - ``scan_clk``
   * - ``rst_rx_n``, ``rst_fec_n``, ``presetn``, ``rate_sel``
     - asynchronous, setup arcs only
     - as func_a
     - as func_a
   * - ``test_mode``, ``scan_en``, ``apb_paddr[1:0]``, ``apb_pprot``
     - none
     - none
     - none

Port budgets
------------

The block was built to the budgets below. Each is the delay outside the block,
counted from the mean clock arrival at the block's registers, and every minimum
delay is 0. Every input was driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF. The derivation is in Timing constraints, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - func_a (ps)
     - func_b (ps)
     - shift (ps)
   * - ``rx_data``, ``rx_valid`` (west)
     - 423.5 (45%)
     - 514.3 (45%)
     - 4,000
   * - ``est_`` inputs and outputs (north)
     - 376.5 (40%)
     - 457.1 (40%)
     - 4,000
   * - ``fec_data``, ``fec_valid`` (east)
     - 480.2 (50% of 960.38)
     - 583.1 (50% of 1,166.18)
     - 4,000
   * - APB inputs and outputs (south)
     - 4,000
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out``
     - none
     - none
     - 4,000

The slack left inside the block at these budgets is given below, with the
drivers and loads above and the layout's own parasitics. Setup is at ``ss``
and hold at ``ff``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ports
     - func_a setup / hold (ps)
     - func_b setup / hold (ps)
     - shift setup / hold (ps)
   * - west inputs
     - +288.8 / +11.2
     - +393.7 / +11.2
     - +5,500.4 / +8.1
   * - north inputs
     - +27.2 / +23.4
     - +142.2 / +23.5
     - +5,191.7 / +20.3
   * - north outputs
     - +166.7 / +23.7
     - +281.7 / +23.7
     - +5,328.0 / +27.8
   * - east outputs
     - +147.7 / +39.7
     - +240.4 / +39.7
     - +5,397.7 / +28.5
   * - APB inputs
     - +5,532.4 / +13.6
     - +5,532.4 / +13.6
     - +5,518.7 / +11.8
   * - APB outputs
     - +5,288.7 / +56.7
     - +5,288.7 / +56.7
     - +5,273.2 / +40.1
   * - ``scan_in``
     - not timed
     - not timed
     - +5,521.9 / +14.3

Note that the west, APB and scan inputs keep only 8.1 to 14.3 ps of hold at
``ff`` against a minimum external delay of 0, so your neighbours must not
launch earlier than the block's registers are clocked. The path from ``est_pilot_ready`` is the
tightest in setup (+27.2 ps in mode A).

Resets
------

Each domain has its own active-low reset: ``rst_rx_n`` for ``clk_rx``,
``rst_fec_n`` for ``clk_fec`` and ``presetn`` for ``pclk``. A reset is asserted
asynchronously and released at the second rising edge of its domain's clock
after the input rises. You can drive the resets from any clock, but drive
``presetn`` from a register clocked by ``pclk`` if the clk_rx and clk_fec
domains must never run with a mix of old and reset configuration values while
``presetn`` is asserted (interface, Resets; design review, HO-02). While a domain
is in reset, its ports accept nothing, and ``est_pilot_valid``,
``est_train_valid``, ``fec_valid`` and ``apb_pready`` fall as soon as the reset
is asserted.

Hold ``rst_rx_n`` asserted until both PLLs run, because the clock switch needs
a few cycles of each clock to settle after power-up. Either ``rst_rx_n`` or
``rst_fec_n`` also resets the elastic buffer's control in both domains, so after
either one the output starts again from an empty buffer. What each reset clears,
and what happens in the first cycle after it, is in the Dharwad-DFR interface,
section Resets.

Scan
----

The block holds 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
For shift, hold ``test_mode`` and ``scan_en`` at 1, keep ``clk_a``, ``clk_b``,
``clk_fec`` and ``pclk`` low, and clock ``scan_clk``, which then reaches every
register. Shift was simulated on the routed netlist with the resets released
and ``rate_sel`` at 0, so hold them so too. Only shift is timed (4 ns budgets
at 100 MHz). A capture with ``scan_en`` at 0 is not covered by any of the three
modes. In operation hold ``test_mode`` and ``scan_en`` at 0. The chains end on
functional registers, so ``scan_out`` toggles in operation, and you should not
read it then.

The scan flops drive only their inverting output, so a chain of an odd number
of flops inverts. A bit entered at ``scan_in[i]`` appears at ``scan_out[i]``
after as many rising ``scan_clk`` edges as the chain has flops. The lockup
latches add no edge.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 34 20

   * - chains
     - flops
     - lockup latches
     - clock domains
     - ``scan_out``
   * - 0
     - 542 (541 in release 1.3.1)
     - 3
     - ``clk_a``, ``clk_b``, ``pclk``, ``clk_fec``
     - as entered (inverted in release 1.3.1)
   * - 1
     - 541
     - 1
     - ``clk_fec``, ``clk_rx``
     - inverted
   * - 2 to 10
     - 541
     - 0
     - ``clk_rx``
     - inverted
   * - 11 to 15
     - 540
     - 0
     - ``clk_rx``
     - as entered

The stages of the reset synchronizers that clear asynchronously are off the
chains.

Rate switch sequence
--------------------

``rate_sel`` selects mode A at 0 and mode B at 1. You may change it at any
time, from any clock, and no reset is needed for a switch. Follow these steps
for a switch from mode A to mode B, and swap A and B for the way back. The
times are those of the routed netlist in the simulation of runs S-5 and S-7, and
the same in release 1.2 (run S-13) and 1.3 (run S-17) (``make
rate-switch GATE_NETLIST=build/flow/final.v``), counted from the change of
``rate_sel``. In that run the upstream data stops 40 ``clk_rx`` cycles before
the change and resumes 100 cycles after it, with the default framing.

.. list-table::
   :header-rows: 1
   :widths: 5 17 13 13 22 30

   * - step
     - PLL A, PLL B
     - ``rate_sel``
     - resets
     - framing registers
     - what the block does, and how long it takes
   * - 1
     - both running
     - 0
     - all released
     - ``A_`` and ``B_`` registers programmed
     - Runs in mode A. Program the ``B_`` registers now, because the block
       takes them up as they are at the switch.
   * - 2
     - both running
     - set to 1, together with the carrier recovery's select, and held for
       at least 20 ns
     - released
     - unchanged
     - The ``clk_a`` gate closes on ``clk_a``, then the ``clk_b`` gate opens on
       ``clk_b``. ``clk_rx`` stays low for a few ns and runs from PLL B
       6.9 ns after the change (6.0 ns on the way back to A). No phase of
       ``clk_rx`` is shorter than half a ``clk_a`` period (470.6 ps, or
       427.8 ps at the faster grade).
   * - 3
     - both running; PLL A may stop once ``STATUS.MODE`` reads 1
     - 1
     - released
     - ``B_`` in use
     - The ``clk_rx`` domain takes up the new mode. The lock machine returns to
       hunt (``LOSS_COUNT`` counts the lock that ends), the elastic buffer is
       flushed, ``fec_valid`` falls, and a training sequence whose last symbol
       was not written is dropped.
   * - 4
     - PLL B running
     - 1
     - released
     - ``B_`` in use
     - Move ``clk_fec`` to 49/50 of the new rate (857.5 MHz for mode B,
       1,041.25 MHz for mode A), with no period longer than 7 ns during the
       move. Any point from the change of ``rate_sel`` until the block locks
       in the new mode will do; the testbench draws it in that window. Until it has moved, a read that finds the
       buffer empty is counted in ``UNDERFLOWS`` and reading waits for
       ``START`` words again, and a word that finds the buffer full is counted
       in ``OVERFLOWS`` and starts another flush.
   * - 5
     - PLL B running
     - 1
     - released
     - ``B_`` in use
     - The block hunts and verifies the training over two superframes. It was
       locked 547.5 ns after the change to mode B and 804.3 ns after the change
       back to mode A.
   * - 6
     - PLL B running
     - 1
     - released
     - ``B_`` in use
     - Output starts at the next superframe boundary once ``START`` words are
       in the buffer. The first FEC word came 719.9 ns after the change to
       mode B and 1,063.9 ns after the change back to mode A, and then one word
       on every ``clk_fec`` cycle.

These times are those of release 1.5's routed netlist (run S-24), with
``clk_fec`` from a model of its divider that moves at a drawn point of step 4.

With 32 hunt offsets and the default framing, the output follows the new mode
within eight superframes of it, which is 1,143 ns in mode B and 1,882 ns in mode
A. A build with 16 or 8 offsets can take one or three superframes longer to find
the training. The times of steps 5 and 6 follow from where the next training
sequence arrives, so they vary with the traffic. ``clk_rx`` stayed low for at
most 4.1 ns during each switch in the same run. ``STATUS.MODE`` shows the mode
in use.

If a step is left out:

* A PLL stopped before its side has handed over stops the switch. With PLL A
  stopped before its gate has closed, PLL B's gate never opens and ``clk_rx``
  stays stopped. With PLL B stopped, the ``clk_a`` gate closes and ``clk_rx``
  stays low. In both cases the switch completes once the stopped PLL runs
  again, and no short phase is produced. The switch has no reset, so
  ``rst_rx_n`` does not release it.
* If the carrier recovery does not switch with the block, the words arrive at
  the wrong rate or with the other mode's framing. The block keeps hunting,
  and ``STATUS.STATE`` stays at hunt or verify.
* If the new mode's framing registers are not programmed, the block hunts with
  whatever they hold and may never lock.
* If ``rate_sel`` changes three times within about 8 ns, or ``clk_fec`` stops
  for 7.7 ns or more, a configuration write followed by ``presetn`` in the next
  ``pclk`` cycle can load the clk_rx or clk_fec copy as the fields reload, and
  the copy may then mix old and reset values until the next write or the
  release of ``presetn`` (design review, HO-03).
* If ``clk_fec`` is not moved, the buffer underflows after a switch from A to B
  and overflows after a switch from B to A, and the counters and flushes
  repeat for as long as the rates differ.

Tuning the lock in traffic
--------------------------

From release 1.1 (``ID`` 0x4446_5202) you can tune ``HIT`` and ``MISSES`` of the
mode in use while traffic runs, for example from the rate at which
``MISS_COUNT`` grows. A write that changes only ``A_LOCK`` or ``B_LOCK`` keeps
the lock, the position and the buffer, so the FEC output continues without a
gap, and ``LOSS_COUNT`` does not move. The new values are used together by the
training checks from the third ``clk_rx`` edge after the clk_rx domain loads
them, which is at most one pclk cycle and four ``clk_rx`` cycles after the
write ends. A write of
``LENGTH``, ``SPACING`` or ``PATTERN`` of the mode in use still returns the lock
machine to hunt and flushes the buffer, as in release 1.0, and so does a rate
switch.

Read ``ID`` to tell the releases apart. Release 1.0 (``ID`` 0x4446_5201)
restarts on any change of the mode in use, ``LOCK`` included. Releases 1.1
(0x4446_5202) and 1.2 (0x4446_5203) keep the lock through a ``LOCK`` write. The interface
gives the outcome of every case where a ``LOCK`` write meets a check, a framing
write, a rate switch or a reset.

Note that a stricter ``HIT`` acts at once: if it is above the score that the
training in the stream reaches, the next checks miss, and the lock ends at the
(``MISSES`` + 1)-th consecutive miss. When you lower ``MISSES`` to the number of
consecutive misses already counted or below, the next miss ends the lock. That
count cannot be read, so lower ``MISSES`` one step at a time, or only after a
check that hit (``MISS_COUNT`` unchanged over a superframe).

Training sequences from release 1.2
-----------------------------------

Release 1.2 (``ID`` 0x4446_5203) changes which training sequences reach the
estimator, and nothing else at the ports. In releases 1.0 and 1.1 a sequence
that the block started and then released, because a framing write or a rate
switch cut it off or because the hunt counter wrapped between the hit and the
rebase, kept its FIFO space until the read side passed it. With
``est_train_ready`` held low, a later sequence that the interface admits was
then dropped and counted in ``TRAIN_DROPS``. After a framing write to N = 128
to 134 with T = 32 this happened even with ``est_train_ready`` high. From release 1.2 a released
sequence frees its space in the cycle of its release, and every sequence is
admitted or dropped by the rule of the interface (Estimator interfaces), which
gives the admission cycle and counts every beat as held from its admission
until the estimator takes it.

``TRAIN_DROPS`` therefore counts only sequences that found the FIFO full by
that rule, and its count follows from how long your estimator holds
``est_train_ready`` low. With T = 32 the FIFO holds two sequences, and because
a sequence is held until its lock decision, about one sequence in three is
dropped at N from 128 to 150 with ``est_train_ready`` always high, fewer up to
N = 163, and none from 164. Below N = 128, outside the range of ``LENGTH``, the
block behaves as the specification (Training) describes, and a sequence can be
lost without being counted.

Replacing release 1.3.1 by 1.4
------------------------------

Release 1.4 (``ID`` 0x4446_5204) takes APB accesses back to back: an access
whose setup phase follows the last access's ready cycle, with ``apb_psel``
held high, gets its own wait state, read data and ``apb_pslverr``. Releases 1.0
to 1.3.1 need ``apb_psel`` low for at least one ``pclk`` cycle between
accesses; in them such an access ends without its wait state, returns the last
access's read data and error, and a write in that place changes nothing. If
your APB bridge leaves an idle cycle, release 1.4 behaves exactly as 1.3.1.
``apb_pslverr`` now also falls with ``apb_pready`` when ``presetn`` is asserted.
Software can read ``ID`` to decide whether the idle cycle is needed.

With back-to-back writes to the framing, pattern or lock registers of the mode
in use, two writes reach the clk_rx and clk_fec domains three ``pclk`` cycles
apart instead of four. Each still reaches them at its own load edge, as the
interface's Registers section requires.

Release 1.4 is release 1.3.1's routed block with a functional ECO in the
register block. Everything but the register block's new cells is where it was:

- the outline, the pins and their order, the SRAM places, the clock trees and
  the placement of every cell of 1.3.1 (the sign-off's ``frozen`` check);
- the abstract, so the top's floorplan and routing do not change;
- the 84 new cells lie inside the APB registers' placement guide, and 41
  cells of the replaced cones are gone. One new flop, ``u_apb_regs.started``,
  sits on scan chain 0, which is now 542 flops long, so its ``scan_out`` no
  longer inverts (Scan). Update your test patterns for that chain. Every
  other chain is unchanged.

Take the ten timing models from ``views/`` again, since the APB paths are new,
and use the new netlist and parasitics for flat timing and simulation. The
slack of every mode and grade is within 0.1 ps of release 1.3.1's. The port
budgets are unchanged, and at the ports only the APB outputs moved: they keep
5,204.8 ps of setup at ``ss`` against 5,241.6 ps in 1.3.1, since
``apb_pslverr`` now passes a gate with the reset (run S-22).

