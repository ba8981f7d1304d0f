S-15 and S-16: release 1.3 at both grades
==========================================

The layout of run G-2, built by ``make all`` with 8 threads at the faster grade
on commit 2e88374, was judged by the whole sign-off in both configurations, one
after the other with 8 threads: ``signoff run signoff/dharwad_dfr_fast.toml``
(S-15, 19 minutes) and ``signoff run signoff/dharwad_dfr.toml`` (S-16,
22 minutes). ``make footprint`` had built the frozen start from commit
415e2ec.

Verdicts
--------

.. code-block:: none

   S-15  SIGNOFF FAIL dharwad_dfr_fast (not signed off): 27 passed; failed: power, ir, rebuilt, record
   S-16  SIGNOFF FAIL dharwad_dfr (not signed off): 30 passed; failed: record

In S-15 the power check found the workload at the standard period:

.. code-block:: none

   FAIL  power        5 of 6 items passed, 869 s
           fail period/clk_a: the workload test=workload runs clk_a at 0.94118 ns, and the mode
           func_a signs it off at 0.85562 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 869 s
           error run: the workload's power is not known (period/clk_a: ...)

The top-level testbench clocks ``clk_a`` at 941.18 ps from a constant and is
locked for this release, so no run can give the faster grade's workload. Both
items are listed in ``signoff/pending`` for the faster configuration, and
``make fast-power-bound`` stands in for them. It takes S-16's power and drop on
the same layout, checks that both runs judged the same DEF, GDS and netlist,
and scales the dynamic power and the drop by the period ratio of 1.1. Each
cell then does per cycle what it did at the standard grade, and the static
drop of the grid is a sum of the sink currents with non-negative weights, so
the scaled drop bounds every node's:

.. code-block:: none

   fast_power_bound: standard grade 96.28 mW, 0.971% (6.80 mV)
   FIGURE fast_power_bound_mw 105.79
   FIGURE fast_ir_drop_bound_pct 1.068
   fast_power_bound: PASS, the faster grade's drop is at most 1.068% (limit 2.0%)

The faster configuration's views did not exist yet (``rebuilt``), and neither
configuration had a recorded row for the new figures (``record``). Every
timing, layout, logic and function check passed in both.

Worst paths
-----------

From ``scripts/worst_paths.py`` on each run's timing reports, setup at SS and
hold at FF. Cells are those between the launching register or port and the
capturing one, buffers included.

.. list-table::
   :header-rows: 1
   :widths: 10 12 24 30 6 9

   * - grade
     - mode, check
     - start
     - end
     - cells
     - slack
   * - faster
     - ``func_a`` setup
     - ``est_train_ready``
     - ``u_train_fifo.est_train_data[32]``
     - 11
     - +46.3 ps
   * - faster
     - ``func_b`` setup
     - ``est_train_ready``
     - ``u_train_fifo.est_train_data[32]``
     - 11
     - +210.1 ps
   * - faster
     - ``shift`` setup
     - ``scan_lockup_0_2``
     - ``u_egress.data[501]``
     - 11
     - +4,521.1 ps
   * - standard
     - ``func_a`` setup
     - ``est_train_ready``
     - ``u_train_fifo.est_train_data[32]``
     - 11
     - +95.1 ps
   * - standard
     - ``func_b`` setup
     - ``est_train_ready``
     - ``u_train_fifo.est_train_data[32]``
     - 11
     - +210.1 ps
   * - standard
     - ``shift`` setup
     - ``scan_lockup_0_2``
     - ``u_egress.data[501]``
     - 11
     - +4,521.1 ps
   * - both
     - hold, every mode
     - ``u_train_fifo.g_slot[1].g_lane[0].symbol[0]``
     - ``u_train_fifo.g_slot[5].g_lane[0].symbol[0]``
     - 2
     - +6.5 ps

In both functional modes of both grades the north input ``est_train_ready``
limits setup. Its budget takes 40% of the ``clk_rx`` period, and the rest goes
to the pop decision and the 129-bit head register's multiplexer, behind a
buffer with 47 loads. ``est_pilot_ready`` follows within 0.5 ps. In ``shift`` a
chain passes from a lockup latch to an east register. Hold in every mode is
limited by a scan link between two beat slots of the training FIFO, from one
lane clock gate to another, with the 8 ps hold uncertainty and the layout's
hold margin of 3 ps on routed wires.

Release 1.2 against 1.3
-----------------------

Release 1.2 figures are those of run S-13 on commit 553b0bd, release 1.3
figures those of S-15 (faster grade) and S-16 (standard grade). Slack is
sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells
     - 31,334
     - 31,710
   * - routed cells
     - 40,591
     - 41,702
   * - SLVT share, synthesized / routed
     - 1.7% / 3.0%
     - 2.5% / 3.0%
   * - hold cells added on routed wires
     - 658
     - 582
   * - utilization, floorplan / routed
     - 48.04% / 59.29%
     - 48.14% / 59.88%
   * - setup ``func_a`` SS / FF, standard grade
     - +58.7 / +258.1
     - +95.1 / +273.9
   * - setup ``func_a`` SS / FF, faster grade
     - -24.3 / not run (G-1, release 1.2's layout)
     - +46.3 / +225.2
   * - setup ``func_b`` SS / FF, standard grade
     - +182.8 / +373.1
     - +210.1 / +388.9
   * - setup ``func_b`` SS / FF, faster grade
     - not run
     - +210.1 / +364.1
   * - setup ``shift`` SS / FF
     - +4,541.9 / +4,617.5
     - +4,521.1 / +4,600.3
   * - hold, every mode and grade, SS / FF
     - +19.6 / +6.8
     - +23.0 / +6.5
   * - power, standard grade workload at TT
     - 95.8 mW
     - 96.3 mW; faster grade at most 105.8 mW (bound)
   * - static IR drop
     - 0.95%
     - 0.97%; faster grade at most 1.07% (bound)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The faster ``func_b`` at FF is limited by the clock switch's synchronizer into a
lockup latch on ``clk_a``, which the faster grade clocks at 855.615 ps in mode B
too. The clock report (``make clock-report`` at each grade) gives 254.9 ps of
insertion and 35.5 ps of skew at most, both for ``scan_clk`` in shift, and the
same figures at both grades, since neither depends on the period. ``make
release-path`` gives the training release path routed at SS as +105.1 ps in
the faster ``func_a`` and +188.0 ps in the standard one.
