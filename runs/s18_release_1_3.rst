S-18: release runs of 1.3
=========================

On the build of run S-17, in the same clone of commit 16abb1b, the release bars
of both configurations were run one after the other with 8 threads.

.. code-block:: none

   signoff run signoff/dharwad_dfr.toml --release -j 8          21 minutes
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/dharwad_dfr_fast.toml --release -j 8     19 minutes
   SIGNOFF FAIL dharwad_dfr_fast (not signed off): 29 passed; failed: power, ir;
   not applicable: antenna, levels, faults

Release 1.3 is signed off at the standard grade. At the faster grade every
check passed but power and IR drop, which a release run does not let stand
open:

.. code-block:: none

   FAIL  power        5 of 6 items passed, 919 s
           fail period/clk_a: the workload test=workload runs clk_a at 0.94118 ns, and the mode
           func_a signs it off at 0.85562 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 919 s
           error run: the workload's power is not known (...)

The top-level testbench is locked for this release and clocks ``clk_a`` from a
constant of 941.18 ps. It takes a ``+period_ns`` argument but keeps its clocks,
so no workload can run at 855.62 ps, and no change of the design or of the
layout can close these two items. ``make fast-power-bound`` (run S-17) bounds
the faster grade at 105.8 mW and a 1.068% drop against the 2% limit, from the
standard grade's sign-off of the same layout. Timing, layout, logic, function,
views and recorded figures of the faster grade all passed, with the figures of
S-15.

.. list-table::
   :header-rows: 1

   * - figure
     - standard (PASS)
     - faster (power and IR open)
   * - setup, ``func_a`` SS
     - +95.1 ps at 941.18 ps
     - +46.3 ps at 855.615 ps
   * - hold, FF
     - +6.5 ps
     - +6.5 ps
   * - synthesized cells, cell area
     - 31,710, 6,434.2 um2
     - the same
   * - wire length
     - 354,500 um
     - the same
   * - power, IR drop
     - 96.3 mW, 0.97%
     - not measured; at most 105.8 mW and 1.07% by the own bound
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - the same
   * - coverage, lines and branches
     - 99.7%, 97.7%
     - the same
