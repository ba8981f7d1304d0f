S-20: make signoff of release 1.3.1 from a clean checkout
=========================================================

A fresh clone of commit f6c99c4, with ``build/`` linked to an empty folder, ran
``make signoff`` with the flow at 8 threads and the sign-off at ``-j 8``. It took
136 minutes 49 seconds, on a machine that also ran CI, a build of release 1.3
for the comparison below and run B-2 for part of that time. The first 26
minutes of an earlier start on commit 5a45089 were stopped when the lost-lock
fault check (run B-2) was added to ``make signoff``; nothing of it is used here.

.. code-block:: none

   footprint: building release 1.0 from 415e2ecce0beafcd49d3eeac4b6872473925168e
   grade_design: PASS, design_fast.json is current
   equivalence: PASS, proved equal in 21 s          (stitched netlist)
   equivalence: PASS, proved equal in 22 s          (routed netlist)
   rate_switch: PASS, shortest clk_rx phase 470.6 ps      (both netlists, standard)
   rate_switch: PASS, shortest clk_rx phase 427.808 ps    (both netlists, faster)
   rate-switch-fails: the open gate was rejected for its short clk_rx phases, as it must be
   latency: 14 passed, 0 failed
   latency-fails: the extra stage was rejected for the latency bound in every phase of all 14 runs, as it must be
   misses-lost-lock-fails: boundary_unmasked at 0.9412 ns was rejected in the lost-lock case at N = 156, as it must be
   misses-lost-lock-fails: boundary_unmasked at 0.855615 ns was rejected in the lost-lock case at N = 156, as it must be
   misses-lost-lock-fails: rebase_unreduced at 0.9412 ns was rejected in the lost-lock case at N = 128, as it must be
   misses-lost-lock-fails: rebase_unreduced at 0.855615 ns was rejected in the lost-lock case at N = 128, as it must be
   handoff-sdc: every mode and corner of both grades matches sign-off within 1 ps
   views: every view of both grades written to build/views and checked
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dharwad_dfr_fast: 31 passed; not applicable: antenna, levels, faults

Every own check passed: equivalence of the RTL with the stitched and the routed
netlists, the rate switch on both netlists at both grades and its failing case
at the faster grade, the four-state reset check on both netlists, scan shift
through the 16 chains and its failing case, the clock report (254.9 ps
insertion, 35.5 ps skew at most) and its failing cases, the training release
path (+105.1 ps at the faster grade and +188.0 ps at the standard one on the
routed layout) and its failing case, the SLVT share (2.5% of the synthesized
and 3.0% of the routed netlist), the floorplan and chain checks and their
failing cases, the unit benches (the latency bench's 14 runs and the receive
bench at 32, 16 and 8 hunt offsets among them), the lost-lock fault check and
the views. Both configurations ended in SIGNOFF PASS, the faster one with its
bench, gate simulations, coverage, mutants and power workload at 855.615 ps and
its figures held to those recorded in 9ad9871.

.. list-table::
   :header-rows: 1

   * - figure
     - standard
     - faster
   * - ``clk_a`` period judged
     - 941.18 ps
     - 855.615 ps
   * - setup, ``func_a`` SS / FF
     - +95.1 / +273.9 ps
     - +46.3 / +225.2 ps
   * - setup, ``func_b`` SS / FF
     - +210.1 / +379.3 ps
     - +210.1 / +364.1 ps
   * - setup, ``shift`` SS
     - +4,521.1 ps
     - +4,521.1 ps
   * - hold, SS / FF
     - +23.0 / +6.5 ps
     - +23.0 / +6.5 ps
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
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - cells, synthesized and routed
     - 31,710, 41,702
     - the same
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Every figure equals run S-19's. Both mutant checks leave 25 and 109 of the
default draw.

Against release 1.3
-------------------

Release 1.3 (commit 16abb1b) was built again for this comparison from a fresh
clone (``make footprint``, ``make all`` and ``make views`` at 8 flow threads).
``scripts/compare_layout.py`` compared its routed DEF and GDS with S-20's:

.. code-block:: none

   compare_layout: DEF 1280995 and 1280995 lines, 76 and 76 with clock-named buffers
   compare_layout: DEF equal beyond the buffer names
   compare_layout: GDS geometry equal, properties differ
   compare_layout: SAME

The synthesized netlist is the same byte for byte. The routed DEF, GDS, netlist
and SPEF differ only in the names of the 76 scan-in delay buffers, which the
flow takes from the Tcl clock, in the GDS properties that carry those names and
in the SPEF's date. The LEF, the ten timing models and the six hand-off SDCs
written by ``make views`` are the same byte for byte as 1.3's, and the LEF and
the ten models as the committed ``views/``.

Not checked here
----------------

The hunt bench and the unit benches other than the clock switch and latency
benches ran at the standard period only. ``make apb-back-to-back`` and ``make
latency-gaps``, listed misses, are not part of ``make signoff``.
