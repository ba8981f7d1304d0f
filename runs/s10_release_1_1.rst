S-10: release 1.1
=================

``signoff run signoff/dharwad_dfr_eco.toml --release`` ran in the clean clone
of run S-9, on the layout, netlists and views that its ``make signoff`` had just
built from commit a63c948. It took 20 minutes on 8 threads. Every check of the
command passed, and none of its items is open. ``signoff/pending`` holds one
row of the project's own, ``make extract-restart-space`` (Open items), which
the command does not judge. The figures equal those of S-9 and E-1.

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed, 12 s
   PASS  frozen       7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 563 s
   PASS  bench        19 of 19 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dharwad_dfr_eco: 31 passed; not applicable: antenna, levels, faults

Worst paths
-----------

``scripts/worst_paths.py`` gives each mode's worst setup path at SS and worst
hold path at FF from the run's timing reports. Cells count every cell between
the launching register or port and the capturing register, buffers included,
and leave out the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 10 9 27 30 8 10

   * - mode
     - check
     - start
     - end
     - cells
     - slack
   * - ``func_a``
     - setup at SS
     - ``est_pilot_ready``
     - ``u_pilot_fifo.est_pilot_data[10]$_SDFF_PP0_``
     - 16
     - +45.5 ps
   * - ``func_a``
     - hold at FF
     - ``u_compact.g_holding[18].held[4]$_DFF_P_``
     - ``u_compact.g_holding[30].held[12]$_DFF_P_``
     - 2
     - +7.6 ps
   * - ``func_b``
     - setup at SS
     - ``est_pilot_ready``
     - ``u_pilot_fifo.est_pilot_data[10]$_SDFF_PP0_``
     - 16
     - +160.5 ps
   * - ``func_b``
     - hold at FF
     - ``u_compact.g_holding[18].held[4]$_DFF_P_``
     - ``u_compact.g_holding[30].held[12]$_DFF_P_``
     - 2
     - +7.6 ps
   * - ``shift``
     - setup at SS
     - ``scan_lockup_1_3``
     - ``u_pilot_fifo.g_entry[15].stored[45]$_DFF_P_``
     - 8
     - +4539.1 ps
   * - ``shift``
     - hold at FF
     - ``rx_data[360]``
     - ``u_ingress.in_data[360]$_DFF_P_``
     - 6
     - +7.2 ps

The setup path of both functional modes starts at the north input
``est_pilot_ready``, whose budget leaves the block less than half of the
``clk_rx`` period (the port budgets in the integration notes). It runs through
the pilot FIFO's pop logic, which picks the next entry from 16, into the output
register ``est_pilot_data``. The input budget and that selection limit it, and
mode B has 201.7 ps more of period. The hold path of both functional modes is a
direct link of two cells between holding registers of the compaction, clocked
from two leaves of the clk_rx tree. The hold uncertainty of 8 ps and the
skew between the leaves limit it. In shift, setup has the whole 10 ns period,
and the worst hold path comes from the west input ``rx_data[360]``, whose
minimum input delay is 0, into its input register through the hold cells that
repair put there (Open items). The new logic of 1.1 is not on any worst path.
Its worst setup path, from the pclk registers into ``rx_lock_changed`` under
the crossing's bound of one clk_rx period, has +450.5 ps at SS.

SRAM paths, power and IR drop rest on the SRAM's typical view and are
estimates. The DRC check ran on 36 of the die's 154 windows, its default.
