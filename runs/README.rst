Runs
====

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Slack is the worst at the slow corner
for setup and at the fast corner for hold, in picoseconds, under the layout
constraints unless a sign-off run is named. Area is the standard-cell area
without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 9 9 9 10 9 9 9

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - T-1
     - before 8f5ed96
     - placement
     - +54.0
     - 0
     - not timed
     - not run
     - not run
     - 30,406
     - 4,707
   * - L-1
     - before fc7ba13
     - routed, GDS
     - -197
     - not kept
     - +7.1
     - 0.2% of the die over 100%
     - 0
     - 40,983
     - 6,377
   * - R-1
     - fc7ba13
     - routed, GDS
     - +27.2
     - 0
     - +7.7
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-1
     - fc7ba13
     - whole sign-off
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-2
     - 38137e0
     - whole sign-off, PASS
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-3
     - 21a3a6d
     - whole sign-off, PASS
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-4
     - b6275f9
     - make signoff, clean, PASS
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-5
     - 18e4c32
     - make signoff, clean, PASS
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-6
     - 18e4c32
     - first release sign-off, PASS, superseded by S-8
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-7
     - 415e2ec
     - make signoff, clean, PASS
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - S-8
     - 415e2ec
     - release 1.0 sign-off, PASS
     - +45.7
     - 0
     - +7.5
     - 0.2% of the die over 100%
     - 0
     - 40,078
     - 6,290
   * - E-1
     - 54e1217
     - release 1.1 ECO on the 1.0 layout, sign-off PASS
     - +45.5
     - 0
     - +7.2
     - not run (incremental)
     - 0
     - 40,136
     - 6,295
   * - S-9
     - a63c948
     - ``make signoff`` of 1.0 and 1.1, both PASS
     - +45.5
     - 0
     - +7.2
     - not run (incremental)
     - 0
     - 40,136
     - 6,295
   * - S-10
     - a63c948
     - release 1.1 sign-off, PASS
     - +45.5
     - 0
     - +7.2
     - not run (incremental)
     - 0
     - 40,136
     - 6,295
   * - S-11
     - 26a330e
     - release 1.2 from the RTL on the frozen footprint, whole sign-off
     - +58.7
     - 0
     - +6.8
     - 0.3% of the die over 100%
     - 0
     - 40,591
     - 6,352
   * - S-12
     - 311311b
     - whole sign-off with --record, PASS
     - +58.7
     - 0
     - +6.8
     - 0.3% of the die over 100%
     - 0
     - 40,591
     - 6,352
   * - S-13
     - 553b0bd
     - ``make signoff`` of 1.2 from a clean checkout, PASS
     - +58.7
     - 0
     - +6.8
     - 0.3% of the die over 100%
     - 0
     - 40,591
     - 6,352
   * - S-14
     - 553b0bd
     - release 1.2 sign-off, PASS
     - +58.7
     - 0
     - +6.8
     - 0.3% of the die over 100%
     - 0
     - 40,591
     - 6,352
   * - E-2
     - 26a330e
     - trial ECO on the 1.2 layout
     - +44.1
     - 0
     - +6.7
     - not run (incremental)
     - not run
     - 40,631
     - 
   * - G-1
     - acfd00f
     - release 1.2 timed and placed at the faster grade
     - -24.3 (faster)
     - -533.6
     - +6.8
     - 0.3% of the die over 100%
     - not run
     - 31,718 synthesized
     - 4,865 synthesized
   * - G-2
     - 2e88374
     - routed at the faster grade, GDS
     - +46.3 (faster)
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - S-15
     - 2e88374
     - whole sign-off, faster grade
     - +46.3
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - S-16
     - 2e88374
     - whole sign-off, standard grade
     - +95.1
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - S-17
     - 16abb1b
     - make signoff, both grades: PASS and OPEN
     - +95.1 / +46.3
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - S-18
     - 16abb1b
     - release 1.3: standard PASS, faster FAIL on power and IR
     - +95.1 / +46.3
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - B-1
     - 86b16df to bb027b4
     - testbench at both periods, faster power and IR measured
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - S-19
     - bb027b4
     - make signoff, both grades: PASS, and FAIL on record alone
     - +95.1 / +46.3
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - B-2
     - f18f743, f6c99c4
     - the misses run against two faults of its lost-lock cases
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - S-20
     - f6c99c4
     - make signoff, both grades: PASS
     - +95.1 / +46.3
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - S-21
     - f6c99c4
     - release 1.3.1: PASS at both grades
     - +95.1 / +46.3
     - 0
     - +6.5
     - 0.3% of the die over 100%
     - 0
     - 41,702
     - 6,434
   * - R-2
     - 907009c
     - two builds of one commit: DEF and GDS equal byte for byte
     - +35.3
     - 0
     - +7.1
     - not run
     - not run
     - 41,702
     - 6,434
   * - E-3
     - 907009c to caf6bdd
     - release 1.4 ECO on the routed 1.3.1 block, its own checks, sign-off slack
     - +95.2 / +46.4
     - 0
     - +6.5
     - not run
     - 0 router violations
     - 41,745
     - 6,438
   * - S-22
     - 79eb8af
     - ``make signoff``: 1.3.1 and 1.4 at both grades, 1.4 at the release bars, all PASS
     - +95.2 / +46.4
     - 0
     - +6.5
     - that of S-21, not measured again
     - 0
     - 41,745
     - 6,438
   * - S-23
     - b384622
     - ``make signoff``: release 1.4.1, 1.3.1 and 1.4 at both grades, 1.4 at the release bars, all PASS
     - +95.2 / +46.4
     - 0
     - +6.5
     - that of S-21, not measured again
     - 0
     - 41,745
     - 6,438
   * - B-3
     - 6540db0, 6cd4469
     - testbench with ``clk_fec`` from its divider and the freer APB master, fill of the buffer
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M-2
     - 1ff1984, 6cd4469
     - second draw of mutants on release 1.4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F-1
     - a2862fc
     - RTL sign-off function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - V-1
     - b6275f9
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M-1
     - 18e4c32, 415e2ec
     - second draw of mutants and DRC windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - H-1
     - 9f9a105
     - RTL benches at 8, 16 and 32 hunt offsets
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - V-2
     - 396e2f2
     - hand-off constraints against sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - U-1
     - d36ba99
     - RTL benches and synthesis of the training space fix
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - G-3
     - 9cc1aca to 478037c
     - release 1.5 built from its patched RTL, working sign-off runs
     - +106.4 / +43.5
     - 0
     - +7.2
     - not measured
     - 0
     - 40,602
     - 6,348
   * - S-24
     - 2c55bab
     - ``make signoff``: release 1.5 at both grades, at the release bars, both PASS
     - +106.4 / +43.5
     - 0
     - +7.2
     - not measured
     - 0
     - 40,602
     - 6,348
   * - B-4
     - b806293
     - unit bench of the ``STATE`` crossing with forced skew
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run

Each run has a record named after it in this folder: T-1 (trial synthesis and
placement: size, outline and the SRAM fallback), L-1 (first routed pass: the
constraint gaps it found, and the clock and grid decisions), R-1 (clean build),
F-1 (function checks on the RTL), S-1 (first whole sign-off run), S-2 (sign-off
pass), S-3 (sign-off on the final bench), S-4 (``make signoff`` from a clean checkout
under the corrected limits), S-5 (the same after the hunt fix), S-6 (first release sign-off), S-7 (``make signoff`` on the commit of release
1.0), S-8 (release 1.0), E-1 (the ECO of release 1.1), S-9 (``make signoff`` on the
commit of release 1.1), S-10 (release 1.1), S-11 (release 1.2 on the frozen footprint), S-12 (its recorded figures), S-13 (``make signoff`` on the commit of release 1.2), S-14 (release 1.2), E-2 (the ECO stages on the 1.2 layout), G-1 (release 1.2 at the faster grade, by failing class), G-2
(the block implemented at the faster grade), S-15 and S-16 (release 1.3 at both grades), S-17 (``make signoff`` on
the commit of release 1.3), S-18 (release 1.3), B-1 (the testbench at the period it is given, and the faster grade's
power against release 1.3's bound), S-19 (``make signoff`` on a commit before release 1.3.1), B-2 (the ``misses`` run
against two faults of its lost-lock cases), S-20 (``make signoff`` on the commit of release 1.3.1), S-21 (release 1.3.1), R-2 (two
builds of one commit, and the names changed from 1.3.1), E-3 (the ECO of release 1.4), B-3 (the testbench of release 1.4.1: ``clk_fec`` from its divider, the APB master and
the buffer's fill), M-2 (a second draw of mutants on release 1.4), S-22 (``make signoff`` on the
commit of release 1.4, with its release runs), S-23 (``make signoff`` on the commit of release 1.4.1, with the release
runs of 1.4), H-1 (hunt at 8,
16 and 32 offsets), M-1 (a second draw of mutants and DRC windows), N-1 (netlist checks), U-1 (released training space and
its 1.1 patch), V-1 (timing models against the routed block) and V-2 (hand-off constraints in a plain timer against
sign-off). The RTL
freeze and the outline of the frozen floorplan have a record of their own.
``signoff.csv`` holds the main figures of release 1.3.1 for both configurations,
written by the sign-off command's ``--record`` with the checks that give them,
on the layout of S-15 and S-16, which is also that of S-19 and S-20. The faster
configuration's FEC words and power were written again once its bench ran at
855.615 ps (commit 9ad9871). The rows of ``dharwad_dfr_eco`` and
``dharwad_dfr_eco_fast`` hold those of release 1.5, written in run G-3 by a
whole ``signoff run signoff/dharwad_dfr_eco.toml --record`` and by the faster
configuration's ``--only bench,power,placement,routing,slack,exceptions,size
--record`` on the layout that S-24 rebuilt byte for byte (commit 478037c). The
faster row's ``timed_endpoints`` stays release 1.4's 56,547, within 2% of the
56,592 that S-24 measured. The records G-3, S-24 and B-4 cover release 1.5.
