S-4: make signoff from a clean checkout
=======================================

``make signoff`` ran as one command on a fresh clone of commit b6275f9, which
takes the corrected limits (the east output budget from the nominal ``clk_fec``
period, 480.1 ps in mode A and 583.0 ps in mode B, and the die area as a goal of
at most 14,517.1 um2), with ``build/`` linked to an empty folder. It took
19 minutes on 8 threads: about 4 minutes for the build from synthesis to the
GDS with the floorplan, chain, clock and scan checks, 1 minute for equivalence,
the rate switch on both netlists, the four-state reset check and the SLVT share,
and 14 minutes for the sign-off command.

.. code-block:: none

   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner
   scan shift: every chain shifts
   equivalence: PASS, proved equal in 12 s
   rate_switch: PASS, shortest clk_rx phase 470.588 ps        (synthesized and routed netlists)
   reset_x: PASS
   PASS SLVT share 2.3% is within 35.0%
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dharwad_dfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of S-3, because the layout is the same: setup
+45.7 ps (``func_a``, SS) and +160.7 ps (``func_b``, SS), hold +7.5 ps (shift,
FF), IR drop 1.28%, power 95.5 mW, die 14,517.0 um2, 0 router and DRC
violations, 2,900 bench words with no gap, 99.7% of lines and 97.7% of branches
covered, 29 of 30 mutants caught. ``runs/signoff.csv`` was left as it was.
The check ``goals`` is new in this run and passed on the die area. The DRC check
ran on 36 of the die's 154 windows, its default.
