S-13: make signoff of release 1.2 from a clean checkout
=======================================================

``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` ran in a fresh clone of
commit 553b0bd with ``build/`` linked to an empty folder, and took 70 minutes.
It built the footprint start from commit 415e2ec, synthesized and laid out
release 1.2, ran every own check, wrote the views and ran the whole sign-off.
Every step passed, and the sign-off gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``make footprint``
     - release 1.0's routed DEF, die 137.160 x 105.840 um, 1,338 pins
   * - ``make all``
     - floorplan check passed (die, core and the eight SRAMs as frozen), and
       rejected the bad floorplan, the moved SRAM and the bad chains; clock
       report within 255.7 ps of insertion and 33.2 ps of skew; every chain
       shifts, and the cut chain was rejected
   * - ``make equiv equiv-fails``
     - stitched netlist proved equal to the RTL in 15 s; the changed gate was
       found
   * - ``make equiv EQUIV_STAGE=final``
     - routed netlist proved equal to the RTL in 14 s
   * - ``make rate-switch``, synthesized and routed netlists
     - PASS, shortest clk_rx phase 470.588 ps; switch timeline as in 1.0
       (clk_rx from the new PLL after 6.9 and 6.0 ns, lock after 547.5 and
       804.1 ns, first FEC word after 718.0 and 1,063.5 ns)
   * - ``make reset-x``, synthesized and routed netlists
     - PASS
   * - SLVT share
     - 1.7% synthesized, 3.0% routed
   * - ``make ci-benches``
     - hunt bench 10 of 10, clock switch, elastic, register and compaction
       unit benches, receive bench at 32 offsets 31 of 31; ``extract-restart``
       7 of 7 (2,464 cases), and ``extract-restart-fails`` rejected the
       sequence left open at the restart word
   * - ``make extract-restart-space``
     - 7 of 7 (3,360 cases, lost locks included)
   * - ``make receive-fewer-offsets``
     - receive bench at 16 and 8 offsets, all cases passed
   * - ``make views``
     - every model 0.0 ps more slack than the block, up to 18.8 ps less; the
       optimistic model rejected; every mode's SDC within 1 ps of sign-off,
       the helper-sourcing SDC rejected; the LEF equals the committed one
   * - ``signoff run signoff/dharwad_dfr.toml -j 8``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed, 28 s
   PASS  frozen       4 of 4 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  slack        63 of 63 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fec_words=2900 bench_fec_gap_cycles=0 synth_cells=31334 die_area_um2=14517
     core_area_um2=13997 cell_area_um2=6351.6 wire_length_um=3.3802e+05 power_mw=95.812
     period_ns=0.94118 setup_slack_ns=0.058656 hold_slack_ns=0.006795 timed_endpoints=56540
     exceptions=40 excepted_endpoints=1318 max_delays_ns=18.084
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults

The figures equal those of S-11 and S-12, since the flow repeats exactly at a
fixed thread count. The release path was not timed again here; its figures are
those of S-11 on the same layout. The mutant check's survivors are those of
S-11 (verification plan, Coverage and mutants, Survivors).
