S-9: make signoff from a clean checkout of release 1.1
======================================================

``make signoff`` ran as one command on a fresh clone of commit a63c948, with
``build/`` linked to an empty folder. It rebuilt the 1.0 layout from ``rtl/``
with its own checks, applied the patches of ``eco/``, made the ECO on that
layout with its own checks, wrote the hand-off views of the ECO block, and ran
the sign-off command on both configurations. The run took 84 minutes on 8
threads, about half an hour of it in the patched receive unit benches, while a
CI run shared the machine.

.. code-block:: none

   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner   (1.0)
   scan_shift: PASS                                                                                      (1.0)
   equivalence: PASS, proved equal in 13 s                                                               (1.0, stitched netlist)
   rate_switch: PASS, shortest clk_rx phase 470.588 ps                                                   (1.0, both netlists)
   eco_points: 5 points differ
   eco_diff: 9 endpoints changed, 2 flops and 136 gates to add, 128 old nets reused
   eco_patch: 5 endpoints moved, 138 cells added, 80 removed, 357 nets to route again, 2.4 s
   eco_route: 0 violations left
   85 passed, 0 failed                                                                                   (1.1 receive unit benches)
   equivalence: PASS, proved equal in 15 s                                                               (1.1 routed netlist against the patched RTL)
   rate_switch: PASS, shortest clk_rx phase 470.588 ps                                                   (1.1, both netlists)
   reset_x: PASS                                                                                         (1.1)
   scan_shift: PASS                                                                                      (1.1, the new flops in chain 14)
   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner   (1.1)
   PASS SLVT share 1.6% is within 35.0%                                                                  (1.1 synthesized)
   PASS SLVT share 2.3% is within 35.0%                                                                  (1.1 routed)
   floorplan check passed                                                                                (1.1)
   views: every view written to build/eco/views and checked
   handoff-sdc: every mode and corner matches sign-off within 1 ps
   SIGNOFF PASS dharwad_dfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dharwad_dfr_eco: 31 passed; not applicable: antenna, levels, faults

The equivalence check that finds the ECO's points prints ``equivalence: FAIL,
the netlists differ``, since a difference is what it looks for; only its list
of five points is used.

Release 1.0 gave the figures of S-7 again: setup +45.7 ps (``func_a``, SS),
hold +7.5 ps (FF), 31,635 synthesized cells, 40,078 placed, power 95.52 mW, and
the record check passed against ``runs/signoff.csv``. Its survivors are still
mutants 30 and 108.

Release 1.1 gave the figures of run E-1: setup +45.5 ps (``func_a``, SS),
+246.7 ps (``func_a``, FF), +160.5 ps (``func_b``, SS), +361.7 ps (``func_b``,
FF), +4,539 ps (shift, SS); hold +24.1 ps at SS and +7.2 ps at FF; IR drop 1.28%;
power 95.53 mW, 70.7 mW of it in the SRAMs; 31,642 synthesized cells and 40,136
placed; 0 router and DRC violations; 12 bench runs with 2,900 words and no gap;
99.7% of lines and 97.7% of branches; 29 of 30 mutants over all modules and 19
of 20 in control logic, the survivors 24 and 108 (verification plan, Coverage
and mutants). The ECO's goals passed: 138 cells added, 80 removed, none moved or
resized, 492 nets routed again. The hand-off constraint check was within
0.9 ps of sign-off in every mode and corner, and the record check passed
against the figures of run E-1. The frozen check kept ports, pins, pin order,
outline, clock trees and placement, with the two new flops and the 80 removed
gates listed.

The DRC check ran on 36 of the die's 154 windows, its default. SRAM paths,
power and IR drop rest on the SRAM's typical view and are estimates. The
released-space cases of the extraction unit bench (``make
extract-restart-space``) were not run, since they fail on both releases and
stand in ``signoff/pending``.
