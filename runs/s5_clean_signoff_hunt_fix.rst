S-5: make signoff from a clean checkout, after the hunt fix
===========================================================

``make signoff`` ran as one command on a fresh clone of commit 18e4c32, with
``build/`` linked to an empty folder. Against run S-4 this commit adds the hunt
fix for 8 and 16 offsets (run H-1), the clock report's check of every domain,
the switch timeline in the rate-switch simulation, the derated timing models
with their stricter check (run V-1), and the committed hand-off views, which
``make signoff`` now rebuilds ahead of the sign-off command. The synthesized
netlist is the same as in S-4 byte for byte, so the layout is too. The run took
25 minutes on 8 threads.

.. code-block:: none

   clock_report: every domain within 350.0 ps of insertion and 80.0 ps of skew in every mode and corner
   scan shift: every chain shifts
   views: every view written to build/views and checked
   equivalence: PASS, proved equal in 12 s
   rate_switch: PASS, shortest clk_rx phase 470.588 ps        (synthesized and routed netlists)
   reset_x: PASS
   PASS SLVT share 1.9% is within 35.0%                       (synthesized)
   PASS SLVT share 2.3% is within 35.0%                       (routed)
   PASS  rebuilt      7 of 7 items passed, 21 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dharwad_dfr: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off figures equal those of S-4: setup +45.7 ps (``func_a``, SS),
+246.6 ps (``func_a``, FF), +160.7 ps (``func_b``, SS), +4,539 ps (shift, SS);
hold +24.1 ps at SS and +7.5 ps at FF (shift); IR drop 1.28% (9.0 mV); power
95.5 mW, of which the SRAMs take 70.7 mW; 40,078 placed cells, 6,289.7 um2 of
cells, 58.85% utilization; 0 router and DRC violations; 2,900 bench words with
no gap; 99.7% of lines and 97.7% of branches; 29 of 30 mutants caught over all
modules and 19 of 20 in control logic. ``runs/signoff.csv`` was left as it was.

Clock report of the routed block, every domain of every mode (insertion is the
latest arrival from the clock port, skew the spread of the mean arrival):

.. code-block:: none

   mode    corner domain    registers   insertion_ps  skew_ps    sram_ps
   func_a  slow  clk_a             6          221.4      0.1          -
   func_a  slow  clk_b             6          228.6     11.4          -
   func_a  slow  clk_fec         587          193.2     11.3 -9.5..+4.0
   func_a  slow  clk_rx         7596          247.1     25.9          -
   func_a  slow  pclk            470          149.7      9.3          -
   func_a  fast  clk_a             6          138.5      0.1          -
   func_a  fast  clk_b             6          139.3      6.0          -
   func_a  fast  clk_fec         587          118.3      7.8 -7.3..+3.1
   func_a  fast  clk_rx         7596          157.1     21.1          -
   func_a  fast  pclk            470           93.3      7.6          -
   func_b  slow  clk_a             6          221.4      0.1          -
   func_b  slow  clk_b             6          228.6     11.4          -
   func_b  slow  clk_fec         587          193.2     11.3 -9.5..+4.0
   func_b  slow  clk_rx         7596          248.7     25.9          -
   func_b  slow  pclk            470          149.7      9.3          -
   func_b  fast  clk_a             6          138.5      0.1          -
   func_b  fast  clk_b             6          139.3      6.0          -
   func_b  fast  clk_fec         587          118.3      7.8 -7.3..+3.1
   func_b  fast  clk_rx         7596          157.7     21.1          -
   func_b  fast  pclk            470           93.3      7.6          -
   shift   slow  scan_clk       8665          255.1     31.0 -3.8..+9.7
   shift   fast  scan_clk       8665          160.6     21.1 -6.8..+3.7

The clock report's new rule was seen to fail on a bad input in ``make
clock-report-fails``: with ``clk_a`` left out of the list for ``func_a`` and a
``clk_c`` added, it reported both domains at both corners.

Rate switch on the routed netlist, times from the change of ``rate_sel``:

.. list-table::
   :header-rows: 1

   * - switch
     - ``clk_rx`` from the new PLL
     - locked
     - first FEC word
   * - A to B
     - 6.9 ns
     - 547.5 ns
     - 718.0 ns
   * - B to A
     - 6.0 ns
     - 804.1 ns
     - 1,063.5 ns

The synthesized netlist gave the same times. The timeline was seen to fail on a
netlist whose ``fec_valid`` was tied low: ``switch_timeline: FAIL, 0 switches
seen and 0 timed to their first FEC word, 2 expected``, and the rate-switch
check failed with it.

Timing models against the routed block (``make views``): no model shows more
slack than the block at any port group. The models are pessimistic by up to
18.7 ps (``func_a`` and ``func_b`` at SS), 10.4 ps (at FF), 12.3 ps (shift at
SS) and 7.5 ps (shift at FF).

The DRC check ran on 36 of the die's 154 windows, its default. SRAM paths,
power and IR drop rest on the SRAM's typical view and are estimates.
