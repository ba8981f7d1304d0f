S-23: make signoff of release 1.4.1 from a clean checkout
=========================================================

A fresh clone of commit b384622, with ``build/`` linked to an empty folder, ran
``make signoff`` with the flow at 8 threads and each sign-off run at ``-j 8``.
It started at 00:05 and took 3 hours 1 minute. Release 1.4.1 changes the testbenches
only, so this run is mainly that of the new testbench on the released block:
every bench run, gate simulation, mutant, power workload and netlist simulation
ran with ``clk_fec`` from its divider and the new APB master.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - phase
     - time
     - note
   * - footprint, the 1.3.1 block to GDS, its own checks and unit benches,
       ``make fec-fill``, views
     - 00:05 to 01:00
     - the unit benches three at a time
   * - ``signoff run signoff/dharwad_dfr.toml``
     - 01:00 to 01:30
     - beside the ECO's build
   * - ``signoff run signoff/dharwad_dfr_fast.toml``
     - 01:30 to 02:03
     - beside the ECO's build, which ended at 02:15 with its views
   * - ``signoff run signoff/dharwad_dfr_eco.toml --release``
     - 02:15 to 02:39
     - 
   * - ``signoff run signoff/dharwad_dfr_eco_fast.toml --release``
     - 02:39 to 03:06
     - 

The ECO's build also ran ``make apb-pslverr-fails`` and the second draw of
mutants on release 1.4 (``--only mutants --seed 2``).

.. code-block:: none

   footprint: building release 1.0 from 415e2ecce0beafcd49d3eeac4b6872473925168e
   equivalence: PASS, proved equal in 24 s                (1.3.1, stitched and routed netlists)
   rate_switch: PASS, shortest clk_rx phase 470.6 ps      (1.3.1, both netlists, standard)
   rate_switch: PASS, shortest clk_rx phase 427.808 ps    (1.3.1, both netlists, faster)
   fec-fill: every run passed and printed its fill
   PASS handover single
   PASS handover double
   handover-fails: three changes of rate_sel brought 39 loads onto the reload, as they must
   misses-lost-lock-fails: boundary_unmasked at 0.9412 ns was rejected in the lost-lock case at N = 156, as it must be
   misses-lost-lock-fails: rebase_unreduced at 0.855615 ns was rejected in the lost-lock case at N = 128, as it must be
                                                          (and the other two of the four cases)
   apb-back-to-back-fails: the register block of release 1.3.1 was rejected at both seeds, as it must be
   views: every view of both grades written to build/views and checked
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dharwad_dfr_fast: 31 passed; not applicable: antenna, levels, faults
   eco_patch: 7 endpoints moved, 84 cells added (84 inside the guide), 41 removed, 184 nets to route again, 4.8 s
   eco_route: 0 violations left, 10.8 s
   apb-pslverr-fails: the case held was rejected with "apb_pslverr is 1 while apb_pready is 0", as it must be
   apb-pslverr-fails: the case in_reset was rejected with "apb_pslverr is 1 while presetn is asserted", as it must be
   PASS  mutants      2 of 2 items passed, 231 s          (1.4, --seed 2: 26 of 30, 19 of 20)
   rate_switch: PASS, shortest clk_rx phase 470.6 ps      (1.4, both netlists, standard)
   rate_switch: PASS, shortest clk_rx phase 427.808 ps    (1.4, both netlists, faster)
   reset_x: PASS                                          (1.4, both netlists)
   scan_shift: PASS                                       (1.4, 16 chains)
   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner
   views: every view of both grades written to build/eco/views and checked
   SIGNOFF PASS dharwad_dfr_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dharwad_dfr_eco_fast: 31 passed; not applicable: antenna, levels, faults

Every own check passed for both releases, each failing case was rejected as it
must be, and the four configurations ended in SIGNOFF PASS. The two of release
1.4 ran with ``--release`` and had nothing open, and their ``record`` check
found the figures within 2% of ``runs/signoff.csv``, whose FEC words and power
run B-3 wrote with this testbench. Their ``gatesim`` check ran the twelve runs
with ``clk_fec`` from its divider on the ECO's synthesized and routed netlists
at 941.18 and 855.615 ps.

The block is the one of release 1.4. The routed 1.3.1 DEF, GDS and netlist and
the ECO's DEF, GDS and netlist, LEF and ten timing models equal those of the
main build of runs R-2 and E-3 byte for byte, and so those of run S-22.

Figures
-------

From the four sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1 standard
     - 1.4 standard
     - 1.3.1 faster
     - 1.4 faster
   * - setup, ``func_a`` SS
     - +95.1 ps
     - +95.2 ps
     - +46.3 ps
     - +46.4 ps
   * - setup, ``func_a`` FF
     - +273.9 ps
     - +273.9 ps
     - +225.2 ps
     - +225.2 ps
   * - setup, ``func_b`` SS
     - +210.1 ps
     - +210.2 ps
     - +210.1 ps
     - +210.2 ps
   * - setup, ``func_b`` FF
     - +379.3 ps
     - +379.3 ps
     - +364.1 ps
     - +364.1 ps
   * - setup, ``shift`` SS
     - +4,521.1 ps
     - +4,521.1 ps
     - +4,521.1 ps
     - +4,521.1 ps
   * - setup, ``shift`` FF
     - +4,600.3 ps
     - +4,600.3 ps
     - +4,600.3 ps
     - +4,600.3 ps
   * - hold, every mode, SS
     - +23.0 ps
     - +23.0 ps
     - +23.0 ps
     - +23.0 ps
   * - hold, every mode, FF
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
   * - power, workload
     - 95.82 mW, 4,310 ns
     - 96.01 mW, 4,177 ns
     - 102.33 mW, 3,850 ns
     - 102.63 mW, 3,687 ns
   * - IR drop
     - 0.971% (6.80 mV)
     - 0.971% (6.80 mV)
     - 1.068% (7.48 mV)
     - 1.068% (7.48 mV)
   * - FEC words, gap cycles
     - 2,875, 0
     - 2,800, 0
     - 2,736, 0
     - 2,642, 0
   * - lines, branches
     - 99.7%, 97.7%
     - 99.7%, 97.7%
     - 99.7%, 97.7%
     - 99.7%, 97.7%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - cells, synthesized and placed
     - 31,710, 41,702
     - 31,703, 41,745
     - 31,710, 41,702
     - 31,703, 41,745
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - clock skew, latency
     - 32.9 ps, 221.1 ps
     - 32.9 ps, 221.1 ps
     - 32.9 ps, 221.1 ps
     - 32.9 ps, 221.1 ps

Timing, cells, routing, IR drop and DRC are those of run S-22. The testbench
moved the FEC words and the workload's power (run B-3 gives both before and
after), and one mutant kill. In the faster configuration of release 1.4 the
default draw caught 28 of 30, against 29 of 30 in S-22: mutant 8, bit of the
Gray decode of ``u_elastic.read_pointer_seen`` stuck at 1, survived. The
``elastic`` run catches it in the other three configurations. It changes the
write side's view of the read pointer, so it shows only when the buffer fills,
which only the ``elastic`` run's slow ``clk_fec`` brings about, and at 855.615 ps
with release 1.4's testbench that run did not reach it. It can change a port
(the point at which an overflow is counted), so it is listed as an open item
that needs a better test; the check's bar (26 of 30) is met.

The clock report of the ECO's routed block (``make eco-clock-report``) gives
254.9 ps of insertion and 35.5 ps of skew at most, both at ``scan_clk`` in
shift at the slow corner, and ``make fec-fill`` gave the table of run B-3 again:
the fill once reading has started stays between 19 and 22 words of 64, at least
19 to empty and 42 to full with ``START`` at 16, with the divider and with the
even clock, in modes A and B at both grades.

The netlist rate switch with the divider (routed netlist, standard grade) drew
the move of ``clk_fec`` 126 ``clk_rx`` cycles after the change to mode B and 19
after the change back, and the block locked 547.5 ns and 803.9 ns after the
changes, with its first FEC word 719.9 ns and 1,063.5 ns after them.

Not checked here
----------------

``make handover-reset-skew`` (design review, HO-02) and ``make latency-gaps``
are listed misses and not part of ``make signoff``. The hunt bench, the
hand-over bench and the unit benches other than the clock switch and latency
benches ran at the standard period only.
