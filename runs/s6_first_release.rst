S-6: first release sign-off
===========================

After run S-5, ``make views`` was run once more on the same build (nothing was
rebuilt, and the view check and its failing input passed again), followed by
``signoff run signoff/dharwad_dfr.toml --release -j 8`` on commit 18e4c32. It
took 14 minutes and gave SIGNOFF PASS with the release bars applied and nothing
open. The report gives ``release: true`` and no check left out.

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        63 of 63 items passed, 244 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fec_words=2900 bench_fec_gap_cycles=0 synth_cells=31635 die_area_um2=14517
     core_area_um2=13997 cell_area_um2=6289.7 wire_length_um=3.5237e+05 power_mw=95.521
     period_ns=0.94118 setup_slack_ns=0.045688 hold_slack_ns=0.00747 timed_endpoints=56522
     exceptions=40 excepted_endpoints=1314 max_delays_ns=18.084
   SIGNOFF PASS dharwad_dfr: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of S-5. The checks that did not apply are ``frozen``
(nothing is frozen), ``antenna`` (the kit has no antenna rules), ``levels`` (no
hardened block) and ``faults`` (no planted fault is listed). The DRC check ran
on 36 of the die's 154 windows, its default, and the equivalence check of the
RTL notes that 10 of 27,862 compare points rest on 20,000 random cycles rather
than a proof.

This release sign-off was superseded. A second draw of mutants afterwards (run
M-1) showed the testbench weaker than the default draw suggested, the bench was
sharpened, and release 1.0 was signed off again on commit 415e2ec in runs S-7
and S-8. On 18e4c32 the hand-off views are the LEF and the six
timing models committed in ``views/``, which the ``rebuilt`` check held to the
ones rebuilt from this layout, with the GDS, netlist, SPEF and per-mode SDC that
``make views`` writes to ``build/views``.
