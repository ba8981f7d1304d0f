S-11: release 1.2 on the frozen footprint
=========================================

Release 1.2 is the RTL of release 1.1 with the training FIFO space fix, built
by the whole flow from synthesis on the floorplan that release 1.0 froze. The
layout was made by ``make all`` with 8 threads (3 minutes 48 seconds) on the
RTL and flow of commit 26a330e, and ``signoff run signoff/dharwad_dfr.toml -j
6`` judged it (30 minutes, ``build/signoff/first12``). ``make footprint`` built
the start of the frozen check, release 1.0's routed DEF, from commit 415e2ec.

Floorplan
---------

The floorplan script no longer sizes the core from the netlist. Die, core and
the eight SRAM origins and orientations are the fixed figures of the outline
record (RTL freeze, Outline of the frozen floorplan), and the pins follow from
them. The new netlist's cells fill the fixed core to 48.0%, against 48.1% for
release 1.0.

.. code-block:: none

   die_um 137.160 105.840
   core_um 1.080 1.080 136.080 104.760
   cell_area_um2 4851.4
   macro_area_um2 1872.6
   utilization_pct 48.04

``make check-floorplan`` passed with the die, core and SRAMs as frozen, and
``make check-floorplan-sram-fails`` showed it rejecting the stitched floorplan
with ``u_elastic.u_sram_3.u_macro`` moved 0.96 um east. The sign-off command's
frozen check kept ports, pins, pin order and outline against the 1.0 DEF:

.. code-block:: none

   PASS  frozen       4 of 4 items passed, 144 s

``make footprint FOOTPRINT_COMMIT=`` with a commit that the clone does not hold
stops with ``footprint: commit ... is not in this clone``, so no frozen check
can run on a start that was not built. The abstract written from the new layout
equals the committed one of release 1.1 byte for byte, so chip integration swaps only the timing models.

Implementation
--------------

The flow closed without a change to its settings. It swapped 8,654 flops for
scan flops in 16 chains of 540 to 541, built the trees with 25.6 ps of skew
over every register at the slow corner after balancing, repaired, routed with
no router violation and added 658 hold and delay cells on the extracted wires
(release 1.0: 575). The clock report gives at most 255.7 ps of insertion
(scan_clk at slow) and 33.2 ps of skew, and every chain shifts in the routed
netlist.

Release path
------------

U-1 measured the path from the training FIFO's truncated flags through the new
early release, the write base and the extraction rotation to a beat slot at
+3 ps in synthesis's own timing. ``make release-path`` times the worst path
from ``u_train_fifo.truncated*`` to the ``u_train_fifo.g_slot`` cells at the
slow corner stage by stage, with estimated wires up to global route and the
routed parasitics at the end. It ends at the clock gate of a slot's lane, whose
enable the write base selects.

.. list-table::
   :header-rows: 1

   * - stage
     - func_a
     - func_b
     - shift
   * - placement, ideal clocks
     - +179.5 ps
     - +375.2 ps
     - +8,966.7 ps
   * - repair, behind the trees
     - +114.5 ps
     - +310.2 ps
     - +8,901.6 ps
   * - global route
     - +76.2 ps
     - +271.9 ps
     - +8,863.3 ps
   * - routed, extracted
     - +92.6 ps
     - +288.3 ps
     - +8,879.7 ps

The path meets timing at every stage, so nothing was changed for it. The same
logic ends the worst setup path of ``func_a`` in sign-off, which starts one
stage earlier at the extraction's ``stage_valid[2]`` and has +58.7 ps (below).

Sign-off
--------

.. code-block:: none

   FAIL  rebuilt      1 of 7 items passed, 10 s
   PASS  frozen       4 of 4 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        63 of 63 items passed, 590 s
   PASS  bench        19 of 19 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 1187 s
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL dharwad_dfr (not signed off): 29 passed; failed: rebuilt, record

Both failures were expected. ``rebuilt`` held the committed timing models of
release 1.1 to the ones rebuilt from this layout, and ``record`` held the
figures to those of release 1.0 in ``runs/signoff.csv``. The hand-off figures,
the committed views and the recorded figures were then renewed from this run
and run S-12. The mutant check's survivors (25, 93 and 109 of the default draw)
are treated in the verification plan.

Worst paths
-----------

From ``scripts/worst_paths.py`` on the run's timing reports:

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
     - ``u_extract.stage_valid[2]$_SDFF_PP0_``
     - ``u_train_fifo.g_slot[7].g_lane[0].u_gate_lane.u_icg``
     - 22
     - +58.7 ps
   * - ``func_a``
     - hold at FF
     - ``u_train_fifo.g_slot[1].g_lane[4].symbol[0]$_DFF_P_``
     - ``u_train_fifo.g_slot[5].g_lane[4].symbol[0]$_DFF_P_``
     - 1
     - +6.8 ps
   * - ``func_b``
     - setup at SS
     - ``est_pilot_ready``
     - ``u_pilot_fifo.est_pilot_data[25]$_SDFF_PP0_``
     - 17
     - +182.8 ps
   * - ``func_b``
     - hold at FF
     - ``u_train_fifo.g_slot[1].g_lane[4].symbol[0]$_DFF_P_``
     - ``u_train_fifo.g_slot[5].g_lane[4].symbol[0]$_DFF_P_``
     - 1
     - +6.8 ps
   * - ``shift``
     - setup at SS
     - ``scan_lockup_1_3``
     - ``u_pilot_fifo.g_entry[11].stored[45]$_DFF_P_``
     - 7
     - +4,541.9 ps
   * - ``shift``
     - hold at FF
     - ``u_train_fifo.g_slot[1].g_lane[4].symbol[0]$_DFF_P_``
     - ``u_train_fifo.g_slot[5].g_lane[4].symbol[0]$_DFF_P_``
     - 1
     - +6.8 ps

The ``func_a`` setup path starts at the extraction stage that flags a
sequence start and runs through the early release, the write base adder and
the slot select into the enable of a lane's clock gate. The clock gate's setup
(91 ps) and the adder chain (three full adders) limit it, and the gate's leaf
comes 117 ps earlier than the launching register's. In mode B the north input
``est_pilot_ready`` limits setup, as in release 1.1, since its budget leaves the
block less than half of the ``clk_rx`` period. Hold in every mode is limited
by a one-cell link between two beat slots of the training FIFO, whose symbols
shift between slots, clocked from two leaves of the clk_rx tree, with the 8 ps
hold uncertainty.

Release 1.1 against 1.2
-----------------------

Release 1.1 figures are those of run S-10, release 1.2 figures those of this
run. Slack is sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells
     - 31,642
     - 31,334
   * - routed cells
     - 40,136
     - 40,591
   * - hold and delay cells added at routing
     - 575 (the 1.0 layout; the ECO added none)
     - 658
   * - utilization, floorplan / routed
     - 48.1% / 58.9%
     - 48.0% / 59.3%
   * - setup func_a, SS / FF
     - +45.5 / +246.7
     - +58.7 / +258.1
   * - setup func_b, SS / FF
     - +160.5 / +361.7
     - +182.8 / +373.1
   * - setup shift, SS / FF
     - +4,539.1 / +4,610.8
     - +4,541.9 / +4,617.5
   * - hold func_a and func_b, SS / FF
     - +24.1 / +7.6
     - +19.6 / +6.8
   * - hold shift, SS / FF
     - +24.1 / +7.2
     - +19.6 / +6.8
   * - power (estimate)
     - 95.5 mW
     - 95.8 mW
   * - static IR drop (estimate)
     - 1.28%
     - 0.95%
   * - wire length
     - 354,038 um
     - 338,017 um
   * - router violations / DRC markers judged
     - 0 / 0
     - 0 / 0
   * - clock insertion / skew (own report)
     - 255.1 / 31.0 ps
     - 255.7 / 33.2 ps

Power and IR drop rest on the SRAM's typical view. The DRC check ran on 36 of
the die's 154 windows, its default.
