S-24: make signoff of release 1.5 from a clean checkout
=======================================================

A fresh clone of commit 2c55bab, with ``build/`` linked to an empty folder, ran
``make signoff`` with the flow at 8 threads and each sign-off run at ``-j 8``.
It started at 22:59:48 and ended at 00:35:29, 1 hour 36 minutes. Release 1.5 is
a new implementation, so the run builds the release from its patched RTL and no
longer builds release 1.3.1 or runs its configurations. CI ran beside it on the
same commit and passed in 10 min 24 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - phase
     - time
     - note
   * - footprint of release 1.0, synthesis and layout of release 1.5
     - 22:59 to 23:03
     -
   * - the release's own checks of ``make eco``
     - 23:03 to 23:29
     - the receive unit bench at 32, 16 and 8 offsets is most of it
   * - netlist checks, the benches three at a time, release path, views
     - 23:29 to 23:54
     -
   * - second draw of mutants (``--seed 2``)
     - 23:54 to 23:59
     -
   * - ``signoff run signoff/dharwad_dfr_eco.toml --release``
     - 23:59 to 00:15
     -
   * - ``signoff run signoff/dharwad_dfr_eco_fast.toml --release``
     - 00:15 to 00:35
     -

.. code-block:: none

   scan_swap: 8661 flops swapped, 12 reset synchronizer stages kept off the chains
   stitch: 8661 flops in 16 chains, 4 lockup latches, 1.4 s
   equivalence: PASS, proved equal in 11 s                (stitched netlist against the patched RTL)
   equivalence: PASS, proved equal in 13 s                (routed netlist against the patched RTL)
   rate_switch: PASS, shortest clk_rx phase 470.6 ps      (both netlists, standard)
   rate_switch: PASS, shortest clk_rx phase 427.808 ps    (both netlists, faster)
   reset_x: PASS                                          (both netlists)
   scan_shift: PASS                                       (16 chains, 541 to 542 flops)
   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner
   release_path final func_a slow slack 142.8 ps (standard), 59.8 ps (faster)
   release-cases: each of the three cases passed on release 1.5 at 0.9412 and 0.855615 ns
   release-cases-fails: each of the three cases was rejected on release 1.4 at both periods, as it must be
   misses-lost-lock-fails, apb-back-to-back-fails, apb-pslverr-fails, handover-fails, latency-fails,
   extract-restart-fails, rate-switch-fails, reset-x-fails, equiv-fails, clock-report-fails,
   scan-shift-fails, release-path-fails, views-fails: each failing case rejected, as it must be
   views: every view of both grades written to build/eco/views and checked
   PASS  mutants      2 of 2 items passed                 (--seed 2: 26 of 30, 19 of 20)
   SIGNOFF PASS dharwad_dfr_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dharwad_dfr_eco_fast: 31 passed; not applicable: antenna, levels, faults

Both configurations ran with ``--release`` and had nothing open. Their
``record`` check found the figures within 2% of ``runs/signoff.csv``, which the
working runs of G-3 wrote on the same layout, and their ``rebuilt`` check found
the committed abstract and ten timing models equal to the rebuilt ones. The
routed DEF and GDS equal those of the working build byte for byte. The static
IR drop bar is the locked 1.8% of 0.70 V.

.. list-table::
   :header-rows: 1

   * - figure
     - standard grade
     - faster grade
   * - setup, ``func_a`` SS / FF
     - +106.4 / +289.4 ps
     - +43.5 / +240.6 ps
   * - setup, ``func_b`` SS / FF
     - +221.4 / +404.4 ps
     - +221.4 / +365.6 ps
   * - hold, every mode
     - +7.2 ps
     - +7.2 ps
   * - static IR drop, VDD
     - 0.935% (6.55 mV)
     - 1.017% (7.12 mV)
   * - power at TT
     - 95.76 mW
     - 102.35 mW
   * - FEC words, gap cycles
     - 2,800, 0
     - 2,642, 0
   * - coverage, lines and branches
     - 99.75%, 97.77%
     - the same
   * - mutants, default draw
     - 29 of 30, 20 of 20 (survivor 25)
     - 28 of 30, 20 of 20 (survivors 8 and 25)
   * - cells, synthesized and routed
     - 31,855, 40,602
     - the same

Mutant 8 (a bit of the Gray decode of ``u_elastic.read_pointer_seen`` stuck at
1) survives at the faster grade, as in run S-23, and stays a listed item that
needs a better test. Not run here: release 1.3.1's configurations, ``make
latency-gaps`` and ``make handover-reset-skew`` (listed misses), and the
``STATE`` crossing bench with forced skew, which was added after this commit
and runs in CI (run B-4).
