B-4: the STATUS.STATE crossing with forced skew
===============================================

The design review of release 1.5 (RS-02, RS-05) showed its two earlier forms of
the ``STATE`` crossing failing only under skew: a clear of the Johnson code at
the first edge of ``rst_rx_n`` moves two or three bits at once, and a
synchronous clear of the ``pclk`` copy by an asynchronous reset can reach its
bits at different edges. ``tests/unit/status_tb.sv`` repeats those cases in the
project. It runs the register block of release 1.5 (``rtl/`` with
``eco/rtl.patch`` and ``eco/rtl_1_5.patch``) and injects each skew with a sed
script on a copy of ``dfr_apb_regs.sv``. Run on commit b806293 in the working
tree, beside run S-24.

.. code-block:: none

   PASS status_tb no_skew mode A seed 1: code moves 1 to 600 ps before a pclk edge 303, moves of more than one bit 240
   PASS status_tb bit_skew mode B seed 1: code moves 1 to 600 ps before a pclk edge 372, moves of more than one bit 240
   PASS status_tb reset_skew_low mode B seed 2: code moves 1 to 600 ps before a pclk edge 369, moves of more than one bit 242
     first STATUS after presetn: 00000112
     first LOCK_COUNT after presetn: 3
   FAIL 65415001 ps [rst_rx_n from every code]: STATE sample 2 at a pclk edge (code 100), a state that the lock
        machine did not hold in the four pclk cycles before (now 0)
   REJECTED first_form_bit_skew mode A seed 1: 56 errors in the rst_rx_n section
   REJECTED second_form_reset_skew mode A seed 1: 54 errors in the rst_rx_n section
   status-crossing-fails: both earlier forms were rejected with the clocks of both modes, as they must be

``make status-crossing`` passed 16 of 16 runs (no skew, bit 2 of the code
600 ps late, the copy's clear 50 ps late at bit 2, and at bits 1 and 0; modes A
and B; seeds 1 and 2) in 16.7 s with the builds. ``make
status-crossing-fails`` rejected all 6 runs of the two earlier forms in 9.1 s.
Replacing only the clear's timing of the first form is not rejected, since the
hold of the ``pclk`` copy already shows hunt from the assertion, so the
committed first form also shows the copy without that hold, as the first form
did. Skew is a fixed delay in the simulation: metastability and the ordering of
RS-07 are not simulated.
