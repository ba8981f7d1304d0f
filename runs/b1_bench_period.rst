B-1: the testbench at the period it is given
============================================

Release 1.3's top-level testbench clocked ``clk_a`` from a constant of
941.18 ps and ignored ``+period_ns``, so the faster configuration's bench runs,
gate simulations, mutants and power workload all ran at the standard period.
The bench now clocks ``clk_a`` at the first ``+period_ns`` it is given and
``clk_fec`` in mode A at 49/50 of that rate, and the faster configuration reads
``design_fast.json`` (``make design-grades``), whose first clock is 0.855615 ns.
These are working runs on the layout of release 1.3 in the main build, from
commit 86b16df to bb027b4, with 4 to 6 threads.

The bench runs the period it is given
-------------------------------------

The netlist rate switch (``scripts/rate_switch.sh`` on the synthesized netlist)
prints the periods at the start of the run and the shortest ``clk_rx`` phases
that the monitor on the switch's OR3 cell measured:

.. code-block:: none

   standard  INFO clock periods in ps: clk_a 941.200, clk_b 1142.857, clk_fec 960.408 in mode A
             and 1166.181 in mode B, pclk 10000.0, scan_clk held low
             clock_phase_monitor: shortest high 470.600 ps, shortest low 470.600 ps,
             longest low 4069.794 ps, limit 470.600 ps
   faster    INFO clock periods in ps: clk_a 855.615, clk_b 1142.857, clk_fec 873.077 in mode A
             and 1166.181 in mode B, pclk 10000.0, scan_clk held low
             clock_phase_monitor: shortest high 427.808 ps, shortest low 427.808 ps,
             longest low 3362.210 ps, limit 427.808 ps

The same script rejected release 1.3's bench at both periods, because that bench
prints no periods and runs 941.176 ps whatever it is given.

Top-level runs at four periods
------------------------------

The first try failed ``lock_tuning`` at 855.615 ps: its four register reads,
started 60 ns after a training start, outlasted the 213.9 ns superframe at
N = 8000 (design review, TB-01). With the reads started after the interface's
counter lag, every run passes at both grades and at both ends of the accepted
range (``tests/run_bench.sh --no-hunt --period-ns P``, 4 threads):

.. list-table::
   :header-rows: 1

   * - ``clk_a``
     - runs
     - FEC words, gap cycles
     - all runs
   * - 941.2 ps
     - 12 of 12
     - 2,900, 0
     - 2.4 s
   * - 855.615 ps
     - 12 of 12
     - 2,760, 0
     - 2.7 s
   * - 848.0 ps
     - 12 of 12
     - 2,793, 0
     - 2.0 s
   * - 950.5 ps
     - 12 of 12
     - 2,865, 0
     - 2.8 s

``signoff run signoff/dharwad_dfr_fast.toml --only lock,bench`` passed its 19
bench items at 855.615 ps in 85 s, and ``--only gatesim,coverage,power,ir``
passed with every run on the synthesized and the routed netlist from all four
starts (24 of 24 items).

Power and IR drop of the faster grade
-------------------------------------

Release 1.3 bounded the faster grade's power and drop from the standard grade's
sign-off of the same layout (``make fast-power-bound``, run S-17): leakage
unchanged, the rest scaled by the period ratio of 1.1. The sign-off now
measures both:

.. list-table::
   :header-rows: 1

   * - figure
     - standard, measured
     - faster, own bound (S-17)
     - faster, measured
     - margin of the bound
   * - power
     - 96.28 mW
     - 105.79 mW
     - 102.90 mW
     - 2.89 mW (2.7%)
   * - IR drop
     - 0.9713% (6.80 mV)
     - 1.0684%
     - 1.0680% (7.48 mV)
     - 0.0004 points

The bound held. The power rose by 6.9%, less than the ratio, mostly because the
24 mW added for the SRAMs (3 mW each) and the leakage do not scale with the
clock. The worst drop rose by 9.96%, almost the whole ratio, so the bound was
tight there. The workload ran 3,782 ns at the faster grade against 4,252 ns at the
standard one, with ``clk_fec`` at its nominal 873.08 ps, which the power check
allows as a slower clock.

Not run here
------------

The whole sign-off of both configurations and the release runs are S-19 to
S-21. The hunt bench and the unit benches other than the clock switch and
latency benches were not run at the faster period.
