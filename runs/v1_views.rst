V-1: timing models against the routed block
============================================

``make views`` on the routed layout of commit b6275f9 wrote the LEF, the SDCs
and the six timing models, and timed each model in a wrapper against the
block's own port slacks. The first pass, with the view scripts of b6275f9,
passed only because outputs were allowed 30 ps either way. Every output group
showed more slack in the model than in the block, up to 14.8 ps in the
functional modes at ``ss`` and 27.1 ps in shift.

Cause
-----

The model writer applies the block's derates (0.95 early, 1.05 late) to the
setup and hold arcs of the inputs, but not to the clock-to-output arcs or the
clock tree paths. Models written with no derate, with 0.95 and 1.05 and with
0.80 and 1.20 had the same clock-to-output tables and the same clock tree
paths, while their setup, hold, pulse width and period figures moved with the
derate. So each output arc was the nominal delay, about 5% short of the block's
late arrival and about 5% over its early one.

The worst ``fec_valid`` path in ``func_a`` at ``ss`` shows it stage by stage.
The block was timed with ``report_checks -format full_clock_expanded``. The
model arc was read in the wrapper at 0 ps clock transition and 7.57 fF, which
is the 5 fF port load plus the 2.57 fF of the block's own wire that the model
carries as the capacitance of its ``fec_valid`` pin. The block's output buffer
sees the same 7.57 fF, and neither has a driving cell on ``clk_fec``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - setup, ``fec_valid``, ``func_a`` ``ss`` (ps)
     - block
     - block, no derate
     - model as written
     - model derated
   * - ``clk_fec`` to ``u_reset_buffer_fec.u_second/CLK``
     - 178.78
     - 170.26
     - 
     - 
   * - clock to ``QN``
     - 66.86
     - 63.67
     - 
     - 
   * - inverter, buffer, NOR2, output buffer and wires
     - 204.14
     - 194.42
     - 
     - 
   * - arrival at ``fec_valid``
     - 449.78
     - 428.36
     - 428.71
     - 450.16
   * - early clock of the reference register ``u_egress.data[441]``
     - 155.22
     - 
     - 155.22
     - 155.22
   * - uncertainty
     - 28.90
     - 
     - 28.81
     - 28.90
   * - clock reconvergence credit
     - 10.15
     - 
     - 0
     - 0
   * - slack at the 480.19 ps budget
     - +147.69
     - 
     - +158.69
     - +137.16

Hold on the same port moves the other way. The block's early arrival is
332.04 ps, the model as written gave 349.40 ps, and the model was 7.2 ps
optimistic after the 10.15 ps credit. Derated, the arc gives 331.92 ps and the
model is 10.3 ps pessimistic.

In shift at ``ss``, ``scan_out[0]`` is launched by ``u_egress.data[439]``. The
block's arrival is 477.02 ps (clock 228.24, clock to ``QN`` 115.48, data
133.30), or 454.30 ps without derate. The model arc was 454.76 ps as written
and is 477.51 ps derated. The block credits only 1.98 ps of clock reconvergence
here, so the model went from 20.3 ps optimistic to 2.5 ps pessimistic.

The SRAM's 10% derate does not apply to any port. No path from an SRAM output
reaches a port in any mode, and the SRAM read paths end on the
``u_egress.data`` registers (239.80 ps from ``rclk`` at ``ss``, derated). The
models carry the insertion of ``clk_fec`` as 156.41 to 174.50 ps (rise, 0 ps
transition), which is the nominal range of the block. The derated range is
148.58 to 183.23 ps.

A smaller fault was in the check. Its wrapper took 3% of each period as the
setup uncertainty where the constraints round it up to 0.1 ps (28.81 ps against
28.90 ps on ``clk_fec``), which gave every model up to 0.09 ps of slack that the
block did not have.

The models carry no clock reconvergence credit, which the block takes between
the launching register and the reference register of the budget. A lumped arc
cannot hold it, so once derated the models are pessimistic by that credit.

Fix
---

``flow/derate_model.py`` scales the late clock-to-output delays of each written
model by the constraints' late derate and the early ones by the early derate,
rounding outward to 0.01 ps, and leaves the transitions and the clock tree paths
alone. The view session stops if a path from an SRAM reaches a port, where the
design-wide factor would fall short. The check reads the uncertainties from the
mode's SDC, fails any port group whose setup or hold slack in a model exceeds
the block's by more than 1 ps, and prints each model's pessimism and excess.
``make views-fails`` runs the check on a copy of the ``func_a`` ``ss`` model
with ``fec_valid`` 20 ps faster and ``est_train_valid`` 20 ps slower.

.. code-block:: none

   check_views: FAIL top func_a ss: est_train_valid hold is +136.2 ps in the model, +128.4 ps in the block, 7.8 ps more
   check_views: FAIL top func_a ss: fec_valid setup is +157.2 ps in the model, +147.7 ps in the block, 9.5 ps more
   views-fails: the optimistic model was rejected in setup and hold, as it must be

Results
-------

The table gives the largest amount by which a model showed more slack than the
block (excess) and less (pessimism), over every port group in setup and hold.
The models as written were timed with the new check for the first two columns.
``make views`` took 68 seconds.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - model
     - excess before (ps)
     - pessimism before (ps)
     - excess after (ps)
     - pessimism after (ps)
   * - func_a, func_b ``ss``
     - 14.8
     - 4.9
     - 0.0
     - 18.7
   * - func_a, func_b ``ff``
     - 8.8
     - 2.5
     - 0.0
     - 10.4
   * - shift ``ss``
     - 27.1
     - 0.0
     - 0.0
     - 12.3
   * - shift ``ff``
     - 15.6
     - 0.0
     - 0.0
     - 7.5

.. code-block:: none

   check_views: top func_a ss east  out  513 pins, budget  480.2 ps on clk_fec  setup  +137.2 (block  +147.7) hold  +68.4 (block  +86.8) ps, model -18.7 to -10.3 ps
   check_views: top shift ss scan  out  740 pins, budget 4000.0 ps on scan_clk setup +5270.7 (block +5273.2) hold  +43.7 (block  +55.8) ps, model -12.3 to -2.0 ps

The largest pessimism, 18.7 ps, is on ``fec_data`` at ``ss``, whose launching
registers share 18.34 ps of clock path with the reference register. The
integration notes no longer ask for margin on the block's outputs.

Not checked
-----------

``scan_out`` in the functional modes and the reset and ``rate_sel`` inputs are
not compared, because the wrapper gives them no budget. The model writer leaves
out exceptions with ``-to``, such as the bound on ``scan_out``, which can only
make those arcs tighter. The wrapper times with propagated clocks only, so the
models' use with ideal clocks, where the nominal clock tree paths are
subtracted from the derated arcs, was not timed. The 1 ps allowance covers the
reading of the tables between their points, which was under 0.5 ps on the paths
traced here. The ``minimum_period`` figures of the models were not checked.
