S-7: make signoff from a clean checkout of release 1.0
======================================================

``make signoff`` ran as one command on a fresh clone of commit 415e2ec, with
``build/`` linked to an empty folder. Against run S-5 this commit adds the
sharper testbench of run M-1 and documents. The RTL, constraints and flow are
those of S-5, so the netlist and the layout are the same. The run took
23 minutes on 8 threads.

.. code-block:: none

   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner
   scan shift: every chain shifts
   views: every view written to build/views and checked
   equivalence: PASS, proved equal in 15 s
   rate_switch: PASS, shortest clk_rx phase 470.588 ps        (synthesized and routed netlists)
   reset_x: PASS
   PASS SLVT share 1.9% is within 35.0%                       (synthesized)
   PASS SLVT share 2.3% is within 35.0%                       (routed)
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dharwad_dfr: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of S-5 but the power, which moved from 95.521 to
95.522 mW because the workload's activity comes from the bench: setup
+45.7 ps (``func_a``, SS), +246.6 ps (``func_a``, FF), +160.7 ps (``func_b``,
SS), +361.6 ps (``func_b``, FF), +4,539 ps (shift, SS); hold +24.1 ps at SS and
+7.5 ps at FF; IR drop 1.28%; SRAMs 70.7 mW of the power; 40,078 placed cells;
0 router and DRC violations; 2,900 bench words with no gap; 99.7% of lines and
97.7% of branches; 29 of 30 mutants over all modules and 19 of 20 in control
logic, the survivors still 30 and 108. ``runs/signoff.csv`` was left as it was,
and the record check passed against it.

The clock report, the scan shift, the timing-model comparison (no excess, up to
18.7 ps pessimistic) and the rate-switch times (clk_rx from the new PLL after
6.9 ns and 6.0 ns, lock after 547.5 ns and 804.1 ns, first FEC word after
718.0 ns and 1,063.5 ns, for A to B and B to A) are the same as in S-5, whose
record gives them in full.

The DRC check ran on 36 of the die's 154 windows, its default. SRAM paths,
power and IR drop rest on the SRAM's typical view and are estimates.
