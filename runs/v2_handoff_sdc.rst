V-2: hand-off constraints against sign-off
==========================================

``make views`` on the routed layout of commit 396e2f2 wrote the constraints of
each mode with every value resolved, then timed each mode at ``ss`` and ``ff``
in a plain OpenSTA session (``sta``), one corner a session, from the hand-off
netlist, parasitics and constraints alone, with no sign-off helper defined. The
figures were compared with ``signoff run signoff/dharwad_dfr.toml --only
timing`` on the same layout, whose slack, clocks, sdc, constrained, exceptions,
electrical, corners and parasitics checks all passed (``SIGNOFF PARTIAL``,
setup +45.688 ps and hold +7.470 ps).

Cause
-----

The first pass used the hand-off SPEF as ``make views`` then made it, a copy of
the layout's own ``final.spef``, and missed sign-off by up to 5.9 ps. The
constraints were not at fault: in ``func_a`` at ``ss``, with sign-off's own
SPEF, the first constraint file gave sign-off's hold exactly and its setup
within 0.8 ps. The layout tool's
extraction leaves out the resistance of the vias, and its SPEF did not change
when the cut layers were given the kit's resistance. Sign-off extracts with the
kit's via resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7).

The reference register of each port budget cost the rest. Sign-off sources
the constraints with one corner loaded and picks, at each corner, the register
nearest that corner's mean clock arrival, so ``ss`` and ``ff`` use different
registers. One hand-off file must serve both, so the view session loads both
corners and the helper picks the register nearest the mean at both. By
sign-off's own arrivals, those registers lie within 0.19 ps of sign-off's
choice at every corner. Output slack moves a little more, because the credit
for clock reconvergence depends on the path that the launching register
shares with the reference register.

Fix
---

``make views`` now extracts ``dharwad_dfr.spef`` in OpenROAD from the routed
DEF, with the kit's ``setRC.tcl`` sourced first. The result equals sign-off's
``parasitics/SS.spef`` except for its date line. The timing models still come
from ``final.spef``, so that their figures stay as they were. All six models
and their checks came out of the rebuild identical to the byte.

Results
-------

Each cell gives the check's worst slack minus sign-off's, in ps, with the
layout's parasitics and then with the hand-off parasitics. Output columns are
the worst over the output ports. Both passes read the same constraint files.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode, corner
     - setup
     - hold
     - outputs, setup
     - outputs, hold
   * - ``func_a`` ``ss``
     - -2.547, 0.000
     - +0.771, 0.000
     - -3.446, +0.001
     - +1.335, 0.000
   * - ``func_a`` ``ff``
     - -0.756, -0.096
     - +0.139, 0.000
     - -1.678, +0.128
     - +0.480, +0.051
   * - ``func_b`` ``ss``
     - -2.547, 0.000
     - +0.771, 0.000
     - -3.446, +0.001
     - +1.335, 0.000
   * - ``func_b`` ``ff``
     - -0.756, -0.096
     - +0.139, 0.000
     - -1.678, +0.128
     - +0.480, +0.051
   * - ``shift`` ``ss``
     - +3.044, 0.000
     - +0.771, 0.000
     - -5.887, +0.639
     - +1.628, +0.784
   * - ``shift`` ``ff``
     - -1.020, 0.000
     - +0.243, +0.104
     - -3.320, -0.115
     - -0.050, -0.444

Every file read without a warning, and each held every setting that the
project's files make in its mode (7,961 in ``func_a`` and ``func_b``, 8,012 in
``shift``). ``make handoff-sdc-fails`` ran the check on a copy of the
``func_a`` file that sources the helper and lets it place one budget:

.. code-block:: none

   check_handoff_sdc: FAIL func_a ss: sdc: source is no SDC command (1 calls, first: source /opt/signoff/sdc.tcl)
   check_handoff_sdc: FAIL func_a ss: sdc: at_mean_arrival is no SDC command (1 calls, first: at_mean_arrival clk_rx)
   check_handoff_sdc: FAIL func_a ss: timer: reading the constraints defined at_mean_arrival, mean_clock_arrival
   check_handoff_sdc: FAIL func_a ss: output_setup differs from sign-off by +6.890 ps
   handoff-sdc-fails: the constraints that source the helper were rejected, as they must be

The output slack moved by 6.9 ps in that copy because the helper asks for
arrivals before ``set_load`` is read, and the timer then keeps the outputs'
reduced wire models without the load. ``make views`` took 91 seconds with four
threads.

Not checked: the typical corner, every path other than the worst of each kind,
and a timer other than OpenSTA. The sign-off figures in
``tests/cases/signoff_slack.tsv`` belong to this layout and must be written
again from a sign-off run after any layout change. The timing models still rest
on the layout's own parasitics, without via resistance.
