Timing constraints
==================

Dharwad-DFR is signed off in three modes on one netlist: ``func_a`` (mode A,
``clk_rx`` from ``clk_a``), ``func_b`` (mode B, ``clk_rx`` from ``clk_b``) and
``shift`` (scan shift on ``scan_clk``). Each mode has its own SDC, and the
layout flow uses a fourth that combines mode A with the scan paths. The files
are in ``constraints/``. Times are in ps and capacitances in fF, the units of
the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``func_a.sdc``
     - sign-off in mode A, synthesis
   * - ``func_b.sdc``
     - sign-off in mode B
   * - ``shift.sdc``
     - sign-off in scan shift
   * - ``flow.sdc``
     - placement, clock tree and repair
   * - ``grade.tcl``
     - periods, uncertainties and east budget of the speed grade
   * - ``environment.tcl``
     - drivers, loads and derates, sourced by all four
   * - ``ports_func.tcl``
     - port budgets and asynchronous inputs of the functional modes
   * - ``crossings_func.tcl``
     - crossings between the functional clocks

Each mode file takes the periods of the speed grade from ``grade.tcl``, sets
those of its mode (``rx_source``, ``rx_period``, ``fec_nominal`` and
``fec_budget``) and then sources the shared files from its own folder, so you
can read an SDC from any working folder. The
SDCs name ports and leaf pins of the flat netlist only. Synthesis joins the
hierarchy with a dot, so the switch output is ``u_clock_switch.u_or/Y``.

Speed grades
------------

The block is sold in two grades of mode A, built from one netlist and one
layout. The grade is the variable ``DFR_GRADE`` (``standard`` or ``fast``),
read by ``grade.tcl`` as a Tcl or an environment variable. The standard grade
is taken when it is not set. The faster grade's sign-off configuration sets it
in its ``func_a`` and ``func_b`` modes, and the layout flow is implemented at
the faster grade (``IMPL_GRADE`` in the Makefile).

In the faster grade mode A runs at 37.4 GBd, 10% above the standard 34 GBd.
PLL A then gives 1,168.75 MHz in both functional modes, so ``clk_a`` takes the
faster period in mode B as well, while mode B's own clocks and scan shift keep
their standard values.

.. list-table::
   :header-rows: 1

   * - figure
     - standard
     - faster
     - derivation of the faster figure
   * - ``clk_a``, ``clk_rx`` in mode A
     - 941.18
     - 855.615
     - 1 / 1,168.75 MHz
   * - ``clk_a`` in mode B
     - 941.18
     - 855.615
     - PLL A keeps its rate
   * - ``clk_fec`` nominal, mode A
     - 960.38
     - 873.077
     - 50/49 of the ``clk_rx`` period (1,145.375 MHz)
   * - ``clk_a``, ``clk_rx`` setup uncertainty
     - 28.3
     - 25.7
     - 3% of 855.615 is 25.67, rounded up
   * - ``clk_fec`` setup uncertainty, mode A
     - 28.9
     - 26.2
     - 3% of 873.077 is 26.19, rounded up
   * - west input budget, mode A
     - 423.53
     - 385.03
     - 45% of 855.615
   * - north budget, mode A
     - 376.47
     - 342.25
     - 40% of 855.615
   * - east output budget, mode A
     - 480.19
     - 436.6
     - half of 873.077 is 436.54, rounded up to 0.1 ps
   * - crossing bounds on ``clk_a`` (switch handshake, ``rate_sel``)
     - 941.18
     - 855.615
     - one ``clk_a`` period, in both modes

The specification's limits for the faster grade round the periods up to
0.01 ps (855.62 and 873.08 ps). The SDC uses the exact periods, which lie below
those bars. ``clk_fec`` is timed at one ``clk_rx`` period in every grade, as
described below. Mode B's figures are those of the standard grade in the tables
that follow, except ``clk_a``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - func_a
     - func_b
     - shift
     - setup uncertainty (A, B)
   * - ``clk_a``
     - port
     - 941.18
     - 941.18
     - held low
     - 28.3
   * - ``clk_b``
     - port
     - 1,142.86
     - 1,142.86
     - held low
     - 34.3
   * - ``clk_rx``
     - ``u_clock_switch.u_or/Y``
     - as ``clk_a``
     - as ``clk_b``
     - none
     - 28.3, 34.3
   * - ``clk_fec``
     - port
     - 941.18
     - 1,142.86
     - held low
     - 28.9, 35.0
   * - ``pclk``
     - port
     - 10,000
     - 10,000
     - held low
     - 300
   * - ``scan_clk``
     - port
     - held low
     - held low
     - 10,000
     - 300

The table gives the standard grade. Setup uncertainty is 3% of each period,
rounded up to 0.1 ps so that it is never below the specification's limit, and
hold uncertainty is 8 ps for every clock.

``clk_rx`` is a generated clock on the output of the OR3 cell that joins the
three gates of the glitch-free switch, with the running source clock as its
master. ``scan_clk`` enters the switch as the third gated input, so no test
multiplexer stands in the functional path (Design review, DR-06). A clock
defined on a pin stops every other clock there, so the timer propagates neither
the idle source nor ``scan_clk`` past the OR3, and the latency of ``clk_rx`` is
traced through the open gate only (``u_gate_a`` in mode A, ``u_gate_b`` in mode
B). No exception is needed for the closed gate. Keep exactly one clock on that
pin. A second generated clock there stops the tree builder with CTS-0114.

``clk_fec`` is timed at one ``clk_rx`` period, not at its nominal period of
960.38 ps (A) or 1,166.18 ps (B). Its fractional divider removes one
``clk_rx`` pulse in 50, so 48 of every 49 ``clk_fec`` periods are one
``clk_rx`` period long (Design review, DR-11). Its uncertainty and the east
output delay stay at their nominal values, which is the harder choice for both.

Test logic
----------

The test inputs are held by case analysis in every sign-off mode, at the value
that the mode needs.

.. list-table::
   :header-rows: 1

   * - input
     - func_a, func_b
     - shift
     - flow
   * - ``test_mode``
     - 0
     - 1
     - free, bounded
   * - ``scan_en``
     - 0
     - 1
     - free, bounded
   * - ``scan_clk``
     - 0
     - clock
     - clock
   * - ``scan_in``
     - 0
     - budget
     - bounded
   * - ``clk_a``, ``clk_b``, ``clk_fec``, ``pclk``
     - clocks
     - 0
     - clocks

With ``test_mode`` at 0, the test multiplexers ``u_root_a``, ``u_root_b``,
``u_root_fec`` and ``u_root_pclk`` pass their functional clocks and the
``scan_clk`` gate of the switch stays closed. With ``test_mode`` at 1 they pass
``scan_clk``, and the third gate of the switch brings it to the ``clk_rx`` tree,
so that ``scan_clk`` reaches every register in shift. ``scan_in`` is held in the
functional modes because only the scan inputs of the flops read it, and
``scan_en`` deselects them.

The enables of the switch gates are timed by the gates' own setup and hold
arcs, which the timer reports as clock-gating checks. Both ``u_gate_a`` and
``u_gate_b`` are checked in both functional modes, because ``clk_a`` and
``clk_b`` run in both. In shift the two clocks are held low, so their gates pass
nothing, and ``shift.sdc`` also holds the two enable pins. Shift data does move
through the enable synchronizers, but with the gate clock low their value has
no effect, and no check is left waiting on a stopped clock.

Note that a clock gate whose ``SE`` or ``ENA`` is held at 1 passes no rising
edge in OpenSTA with the kit's Liberty, because the condition on one of its
clock arcs disables the default arc. Sign-off mends a run-time copy of the
Liberty. If you time shift in your own session with the kit's files, about
8,300 endpoints behind the clock gates come out unconstrained. Delete the
``when`` of the ``combinational_fall`` arc that carries
``(ENA) + (!ENA * SE)`` in a copy of each ``SEQ`` library, as sign-off does.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers. The
table gives the standard grade; the faster grade's mode A budgets are in
Speed grades.
``ports_func.tcl`` and ``shift.sdc`` source the sign-off helper and take
``-clock`` and ``-reference_pin`` from ``at_mean_arrival``. Before the clock
tree is built the helper gives the clock alone. After the tree, the flow sets
``::clock_tree_built`` to 1 and sources the SDC again, and the helper then names
the register nearest the mean arrival as the reference pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum
     - mode A
     - mode B
   * - ``rx_data``, ``rx_valid`` (west)
     - ``clk_rx``
     - 45% of the ``clk_rx`` period
     - 423.53
     - 514.29
   * - ``est_`` inputs and outputs (north)
     - ``clk_rx``
     - 40% of the ``clk_rx`` period
     - 376.47
     - 457.14
   * - ``fec_data``, ``fec_valid`` (east)
     - ``clk_fec``
     - 50% of the nominal ``clk_fec`` period
     - 480.19
     - 583.09
   * - ``apb_`` inputs and outputs (south)
     - ``pclk``
     - 4 ns
     - 4,000
     - 4,000
   * - every timed port in shift
     - ``scan_clk``
     - 4 ns
     - 4,000
     - 4,000

Every minimum delay is 0, so no port takes hold credit from outside. The
margins that these budgets leave inside the block are derived in the
Dharwad-DFR specification, section Budgets. The block reads neither
``apb_paddr[1:0]`` nor ``apb_pprot``, so those inputs have no budget, because
the layout tool reports an input that drives nothing as an unconstrained
endpoint once its delay has a reference pin.

Every port, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 5 fF. Cells and nets are derated by 5% early and late. The SRAM
``fakeregfile_64x64`` has only a typical Liberty view, so its cell delays are
derated by 10% each way instead, and every timing figure that rests on it is an
estimate. Its setup and hold times are taken as the view gives them.

Exceptions
----------

Clocks that share no source are never put in clock groups and never cut by a
full false path. Each crossing keeps a maximum delay with
``-ignore_clock_latency`` and loses only its hold check, which has no meaning
between unrelated clocks. No multicycle path and no false path inside one clock
is used.

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - bound
     - why the bound is enough
   * - ``clk_a`` and ``clk_b``, both ways
     - func_a, func_b
     - 941.18
     - each side of the switch samples the other's flags into a request flop
       and two more stages before its gate
   * - ``clk_rx`` and ``clk_fec``, both ways
     - func_a, func_b
     - ``clk_rx`` period
     - Gray pointers, the flush request and acknowledge, and the release of
       each side's buffer reset, each into a two-stage synchronizer
   * - ``pclk`` to ``clk_rx`` and ``clk_fec``
     - func_a, func_b
     - ``clk_rx`` period
     - configuration held for two ``pclk`` cycles after its toggle, and loaded
       through clock gates enabled from the synchronized toggle
   * - ``clk_rx`` and ``clk_fec`` to ``pclk``
     - func_a, func_b
     - ``clk_rx`` period
     - Gray event counts, the lock state in a Johnson code and status bits,
       each into a two-stage synchronizer; the clk_rx domain's reset into the
       reset synchronizer that holds the lock state's copy
   * - ``rst_rx_n``, ``rst_fec_n``
     - func_a, func_b
     - ``clk_rx`` period
     - they clear only the stages of the reset synchronizers, and are released
       through them
   * - ``rate_sel``
     - func_a, func_b
     - 941.18
     - sampled by the request flops of the switch and by ``u_rate_sync``
   * - ``presetn``
     - func_a, func_b
     - 10,000
     - as the other resets, in the ``pclk`` domain
   * - ``rst_rx_n``, ``rst_fec_n``, ``presetn``, ``rate_sel``
     - shift
     - 6,000
     - as above, against ``scan_clk``

Each bound is one period of the faster clock of the pair. A Gray count or the
Johnson code can then change by at most one bit between two captures, even when it steps on every
cycle of its own clock, and held data settles one receiving period after it
changes, long before the synchronized toggle loads it. An asynchronous input is
bounded to one period of the fastest clock that samples it. In shift these
inputs get the 6 ns that the port budget leaves of the ``scan_clk`` period.

Each asynchronous input also has an input delay of 0 against a clock of a
domain it enters. The delay gives its paths a launch clock, so that the timer
counts their endpoints as constrained, and the maximum delay replaces every
check against that clock. ``rst_rx_n`` and ``rate_sel`` take the source clock
of ``clk_rx`` rather than ``clk_rx`` itself, because a generated clock would add
the latency of the switch to the port.

Whether a crossing has the synchronizer that its bound assumes is checked by
the ``crossings`` check of sign-off, against the entries of the sign-off
configuration. The checks of Gray coding and of the stability of held data are
left to the testbench.

Layout constraints
------------------

``flow.sdc`` holds the clocks, uncertainty, budgets and crossings of mode A and
adds ``scan_clk``. ``test_mode`` and ``scan_en`` stay free, so that the scan
inputs of the flops are timed and shift paths get hold repair during layout.
The sign-off modes then hold both inputs by case analysis.

With ``test_mode`` free, ``scan_clk`` and a functional clock reach the registers
behind each test multiplexer together. They are declared physically exclusive,
because ``test_mode`` selects one of them at every root. ``scan_clk`` is stopped
at the switch output by ``clk_rx``, so paths between the ``clk_rx`` registers
and the registers that ``scan_clk`` reaches are bounded to one ``clk_rx``
period like the other crossings. ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` are bounded to 6 ns with hold cut.

You must source ``flow.sdc`` again after clock tree synthesis, with
``::clock_tree_built`` set to 1, before timing repair. The budgets then count
from the reference pins. Note that two things are not repaired under
``flow.sdc``: hold on chain links between a ``clk_rx`` register and a register
of another tree, and hold at the scan ports. Both are timed in ``shift``.
Keep chains within one tree, or put a lockup latch where a chain changes tree.

Once the chains are stitched, each ``scan_out`` is driven by a buffer from the
last flop of its chain, so it toggles in the functional modes too, although
nothing outside reads it then. The functional modes therefore bound
``scan_out`` to one ``clk_rx`` period with hold cut. In shift it carries the
chain with the 4 ns budget. Stitching also links one synchronizer flop of the
switch (``clk_b``) to an APB register through a lockup latch, and that link is
bounded like the other crossings.

Checking the constraints
------------------------

Run the early check of sign-off on the synthesized netlist or on the placed
layout. It reads each mode as a whole run does, with ideal clocks, and judges
the limits, the budgets, the drivers and loads, the derates, unconstrained
endpoints and the exceptions.

::

   signoff run signoff/dharwad_dfr.toml --early build/synth/dharwad_dfr.v --out build/early

In your own OpenSTA session, with the mended Liberty, ``check_setup -verbose``
lists nothing in ``func_a``, ``func_b`` and ``shift`` but the five unread APB
inputs. In the flow it also lists the registers behind the test multiplexers,
which carry two clocks by design. Whether each budget counts from the right
register is judged only by a whole sign-off run, once the layout is routed.
