S-14: release 1.2
=================

``signoff run signoff/dharwad_dfr.toml --release -j 8`` ran in the clean clone
of run S-13, on the layout, netlists and views that its ``make signoff`` had
just built from commit 553b0bd. It took 24 minutes. Every check of the command
passed under the release bars, none of its items is open, and
``signoff/pending`` is empty. The figures equal those of S-11, S-12 and S-13.

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed, 25 s
   PASS  frozen       4 of 4 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  slack        63 of 63 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 1265 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults

Coverage is 99.7% of lines and 97.7% of branches. The mutant check caught 29 of
30 over all modules and 18 of 20 in control logic; its survivors are 25, 93 and
109, whose verdicts the verification plan gives (Coverage and mutants,
Survivors). Mutant 93 can
change a port and is caught by the extraction unit bench, which the sign-off
does not run.

Worst paths
-----------

``scripts/worst_paths.py`` on the run's timing reports gives the same paths as
S-11, where what limits each is described:

.. code-block:: none

   mode    check  corner  start                                  end                                                   cells  slack_ps
   func_a  setup  SS      u_extract.stage_valid[2]$_SDFF_PP0_    u_train_fifo.g_slot[7].g_lane[0].u_gate_lane.u_icg    22     58.7
   func_a  hold   FF      u_train_fifo.g_slot[1].g_lane[4].symbol[0]$_DFF_P_  u_train_fifo.g_slot[5].g_lane[4].symbol[0]$_DFF_P_  1  6.8
   func_b  setup  SS      est_pilot_ready                        u_pilot_fifo.est_pilot_data[25]$_SDFF_PP0_            17     182.8
   func_b  hold   FF      u_train_fifo.g_slot[1].g_lane[4].symbol[0]$_DFF_P_  u_train_fifo.g_slot[5].g_lane[4].symbol[0]$_DFF_P_  1  6.8
   shift   setup  SS      scan_lockup_1_3                        u_pilot_fifo.g_entry[11].stored[45]$_DFF_P_           7      4541.9
   shift   hold   FF      u_train_fifo.g_slot[1].g_lane[4].symbol[0]$_DFF_P_  u_train_fifo.g_slot[5].g_lane[4].symbol[0]$_DFF_P_  1  6.8

SRAM paths, power and IR drop rest on the SRAM's typical view and are
estimates. The DRC check ran on 36 of the die's 154 windows, its default.
