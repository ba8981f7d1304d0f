S-12: recorded figures of release 1.2
=====================================

``signoff run signoff/dharwad_dfr.toml -j 8 --record`` ran on the layout of run
S-11 (19 minutes), after the hand-off views and the hand-off figures had been
renewed from S-11 (commit 311311b). Every check passed, and the
command wrote its figures to ``runs/signoff.csv`` in place of those of release
1.0.

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed, 18 s
   PASS  frozen       4 of 4 items passed, 140 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fec_words=2900 bench_fec_gap_cycles=0 synth_cells=31334 die_area_um2=14517
     core_area_um2=13997 cell_area_um2=6351.6 wire_length_um=3.3802e+05 power_mw=95.812
     period_ns=0.94118 setup_slack_ns=0.058656 hold_slack_ns=0.006795 timed_endpoints=56540
     exceptions=40 excepted_endpoints=1318 max_delays_ns=18.084
   SIGNOFF PASS dharwad_dfr: 30 passed; not applicable: antenna, levels, faults, record

The rows of release 1.1 (``dharwad_dfr_eco``) were taken out of the file, since
its configuration is no longer in the tree. Commit a63c948 keeps them. The
figures equal those of S-11.
