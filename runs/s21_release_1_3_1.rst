S-21: release 1.3.1
===================

On the build that run S-20 had just made from a clean checkout of commit
f6c99c4, with nothing else changed, the sign-off command ran each configuration
with the release bars, one after the other, at ``-j 8``:

.. code-block:: none

   signoff run signoff/dharwad_dfr.toml --release -j 8          35 min 24 s
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/dharwad_dfr_fast.toml --release -j 8     33 min 7 s
   SIGNOFF PASS dharwad_dfr_fast: 31 passed; not applicable: antenna, levels, faults

Both reports state a release run, with no check left out and nothing open.
``signoff/pending`` is empty. In both, ``record`` passed 17 of 17 items against
``runs/signoff.csv`` as committed in 9ad9871, and ``goals`` 3 of 3.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dharwad_dfr``
     - ``dharwad_dfr_fast``
   * - ``clk_a`` period judged
     - 941.18 ps
     - 855.615 ps
   * - setup, ``func_a`` SS / FF
     - +95.1 / +273.9 ps
     - +46.3 / +225.2 ps
   * - setup, ``func_b`` SS / FF
     - +210.1 / +379.3 ps
     - +210.1 / +364.1 ps
   * - hold, worst
     - +6.5 ps
     - +6.5 ps
   * - power, workload
     - 96.27 mW, 4,252 ns
     - 102.90 mW, 3,782 ns
   * - IR drop
     - 0.971% (6.80 mV)
     - 1.068% (7.48 mV)
   * - FEC words, gap cycles
     - 2,900, 0
     - 2,760, 0
   * - lines, branches
     - 99.7%, 97.7%
     - 99.7%, 97.7%
   * - mutants, all and control
     - 29 of 30, 19 of 20 (25 and 109 survive)
     - 29 of 30, 19 of 20 (25 and 109 survive)
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Every figure equals run S-20's. The power check of the faster configuration
notes "the workload test=workload runs clk_fec at 0.87308 ns, and the mode
func_a signs it off at 0.85562 ns", and the standard one the same with 0.96041
and 0.94118 ns. The bench runs ``clk_fec`` at its nominal 49/50 of the ``clk_a``
rate, as the interface states, and ``clk_a`` at the period judged; the check
passed in both. The DRC check ran on 36 of the die's 154 windows, its default.

Not run here
------------

A second draw of mutants was not part of the release runs; its counts are those
of the working runs in the verification plan (Coverage and mutants).
