S-17: make signoff of release 1.3 from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of commit 16abb1b, with ``build/`` a link
to an empty folder and the flow at its default of 8 threads. It took 87 minutes
and exited 0. It built the footprint start from commit 415e2ec, the block at the
faster grade from synthesis to GDS, every own check, the views of both grades,
and then ran the sign-off of the standard and of the faster configuration, one
after the other.

.. code-block:: none

   SIGNOFF PASS dharwad_dfr: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN dharwad_dfr_fast (not signed off): 29 passed; open: power, ir; not applicable: antenna, levels, faults

The faster configuration's power and IR checks failed as listed in
``signoff/pending``: the top-level testbench runs ``clk_a`` at 941.18 ps only.
Every other check of it passed, ``rebuilt`` with the four faster models and
``record`` against its row included. The layout equals that of S-15 and S-16:
the sign-off figures (31,710 synthesized cells, 6,434.2 um2, 354,500 um of wire,
setup +95.1 ps at the standard grade and +46.3 ps at the faster one, hold
+6.5 ps) are the same to the last digit.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - equivalence of the RTL with the stitched and the routed netlist
     - proved in 17 s and 15 s; ``equiv-fails`` found the changed gate
   * - rate switch, synthesized and routed netlists
     - pass, shortest ``clk_rx`` phase 470.588 ps; switch timeline as in
       release 1.2 (locked 547.5 ns and 804.1 ns after the change, first FEC
       word after 718.0 ns and 1,063.5 ns)
   * - clock switch unit bench at 941.18 and 855.615 ps
     - 8 seeds each pass; ``clock-switch-fails`` rejects the open ``clk_b``
       gate at the faster period
   * - four-state reset, both netlists
     - pass
   * - scan shift through every chain, routed netlist
     - pass; the cut chain is rejected
   * - clock report, both grades
     - 254.9 ps insertion and 35.5 ps skew at most, at both grades; the late
       register and the wrong domain lists are rejected
   * - SLVT share
     - 2.5% synthesized, 3.0% routed
   * - floorplan and chain checks
     - pass; the bad floorplan, the moved SRAM and the bad chains are
       rejected
   * - latency, input register to SRAM write
     - 5 runs pass with the longest at 11 edges; the extra stage makes all 5
       fail at 12
   * - training release path, routed, ``func_a`` at SS
     - +105.1 ps at the faster grade, +188.0 ps at the standard one; the
       block without the flags is refused
   * - unit benches
     - extraction 7 of 7 and the space runs 7 of 7, receive at 32, 16 and 8
       hunt offsets (31 and 54 runs), hunt bench 10 of 10, clock switch,
       elastic buffer and registers
   * - timing models, both grades
     - 10 models, 0.0 ps of excess in every one; the optimistic copy is
       rejected at both grades
   * - hand-off constraints, both grades
     - every mode and corner within 1 ps of sign-off (0.57 ps at most); the
       constraints that source the helper are refused
   * - faster grade's power and drop, bound
     - at most 105.8 mW and 1.068%; a 1.9% standard drop is rejected
