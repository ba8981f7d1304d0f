S-19: make signoff of release 1.3.1 from a clean checkout
=========================================================

A fresh clone of commit bb027b4, with ``build/`` linked to an empty folder, ran
``make signoff`` with the flow at 8 threads and the sign-off at ``-j 8``. It took
87 minutes 39 seconds.

.. code-block:: none

   footprint: building release 1.0 from 415e2ecce0beafcd49d3eeac4b6872473925168e
   grade_design: PASS, design_fast.json is current
   equivalence: PASS, proved equal in 16 s          (stitched netlist)
   equivalence: PASS, proved equal in 18 s          (routed netlist)
   rate_switch: PASS, shortest clk_rx phase 470.6 ps      (both netlists, standard)
   rate_switch: PASS, shortest clk_rx phase 427.808 ps    (both netlists, faster)
   rate-switch-fails: the open gate was rejected for its short clk_rx phases, as it must be
   latency: 14 passed, 0 failed
   latency-fails: the extra stage was rejected for the latency bound in every phase of all 14 runs, as it must be
   handoff-sdc: every mode and corner of both grades matches sign-off within 1 ps
   views: every view of both grades written to build/views and checked
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults
   FAIL  record       14 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
           fail bench_fec_words: 2760, recorded as 2900 (within 58)
   SIGNOFF FAIL dharwad_dfr_fast (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every own check passed: equivalence of the RTL with the stitched and the routed
netlists, the rate switch on both netlists at both grades and its failing case
at the faster grade, the four-state reset check on both netlists, scan shift
through the 16 chains, the clock report (254.9 ps insertion, 35.5 ps skew at
most), the training release path (+105.1 ps at the faster grade and +188.0 ps
at the standard one on the routed layout), the SLVT share (2.5% and 3.0%), the
floorplan and chain checks, the unit benches (the latency bench's 14 runs among
them) and the views. The standard configuration ended in SIGNOFF PASS.

The faster configuration passed every check but ``record``. Its bench, gate
simulations, coverage, mutants and power workload now run ``clk_a`` at
855.615 ps, so the workload carries 2,760 FEC words instead of 2,900, and its
power is measured for the first time. ``runs/signoff.csv`` still held release
1.3's figures, taken with the bench at the standard period. The figures were
then written with ``--record`` (``--only bench,power`` on the same layout) and
committed in 9ad9871, which changes nothing else. The release runs of S-20
compare against them.

.. list-table::
   :header-rows: 1

   * - figure
     - standard
     - faster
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

The standard grade's ``func_b`` setup at FF reads +379.3 ps here. Release 1.3's
README and the S-15 record gave +388.9 ps, a figure that no sign-off report of
this layout shows; the README now gives the sign-off's.

Both configurations' mutant checks leave 25 and 109 of the default draw, the
same as before. Mutant 93 is now caught by the ``misses`` run, at 941.2 ps in
the standard configuration and at 855.615 ps in the faster one.

Against release 1.3
-------------------

``scripts/compare_layout.py`` compared the routed DEF and GDS with those of run
S-17 (commit 16abb1b):

.. code-block:: none

   compare_layout: DEF 1280995 and 1280995 lines, 76 and 76 with clock-named buffers
   compare_layout: DEF equal beyond the buffer names
   compare_layout: GDS geometry equal, properties differ
   compare_layout: SAME

The synthesized netlist is the same byte for byte. The routed DEF, GDS and
netlist differ only in the names of the 76 scan-in delay buffers, which the flow
takes from the Tcl clock, and in the GDS properties that carry those names. The
LEF, the ten timing models and the six hand-off SDCs written by ``make views``
are the same byte for byte as S-17's and as the committed ``views/``.

Not checked here
----------------

The hunt bench and the unit benches other than the clock switch and latency
benches ran at the standard period only. ``make apb-back-to-back``, a listed
miss, is not part of ``make signoff``.
