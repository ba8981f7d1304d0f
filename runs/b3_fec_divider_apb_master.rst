B-3: clk_fec from its divider, and a freer APB master
=====================================================

Release 1.4.1 changes the testbenches only. ``clk_fec`` now comes from a model
of the FEC neighbour's fractional divider (``tb/dfr_fec_divider.sv``), which
copies ``clk_a`` or ``clk_b`` at a phase drawn by each run and passes 49 of
every 50 pulses, so 48 of every 49 ``clk_fec`` periods are one ``clk_rx``
period and one is two. At a rate switch it moves to the new source at step 4
of the integration notes' switch sequence, at a point drawn from the change of
``rate_sel`` to one superframe after traffic resumes, and only at a rising edge
of the old source. The APB master drives a drawn delay after the rising edge of
``pclk`` and samples at the edge, with 1 to 3 idle cycles in release 1.3.1's
testbench and 0 to 3 in release 1.4's. These are working runs in the main
build on commits 6540db0 and 6cd4469, with 3 or 4 threads, on the layout of
run S-22.

Top-level runs
--------------

The sign-off command's ``bench`` check (``--only lock,design,bench``) on
6cd4469, in all four configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - runs
     - words matched
     - gap cycles
   * - ``dharwad_dfr`` (1.3.1, 941.2 ps)
     - 12 of 12
     - 2,875
     - 0
   * - ``dharwad_dfr_fast`` (1.3.1, 855.615 ps)
     - 12 of 12
     - 2,736
     - 0
   * - ``dharwad_dfr_eco`` (1.4, 941.2 ps)
     - 12 of 12
     - 2,800
     - 0
   * - ``dharwad_dfr_eco_fast`` (1.4, 855.615 ps)
     - 12 of 12
     - 2,642
     - 0

On 6540db0, where every run still drew the same phase and delay from the
default seed, the standard configurations' ``coverage``, ``gatesim`` and
``mutants`` checks passed as well: 99.7% of lines and 97.7% of branches, 24 of
24 netlist items in each, and 29 of 30 mutants with 19 of 20 in control logic
(1.3.1, survivors 25 and 109) or 20 of 20 (1.4, survivor 25). That shared
draw was the reason for 6cd4469, which mixes the test's name into the draws.
The phases and delays of the twelve runs on 6cd4469 at 941.2 ps:

.. code-block:: none

   run           clk_fec source delay (ps)   APB drive delay   clk_fec move (clk_rx cycles after rate_sel)
                 from clk_a   from clk_b     (ps)
   apb               800.0      1061.7          2722           1.4 only: A 220 of 0-349, B 73 of 0-224
   backpressure      695.5        21.7          1767
   elastic           851.8       200.0          1452
   framing_ends       41.4       218.3          1812
   lock_tuning       806.6       691.4           800           B 27 of 0-224, A 58 of 0-349
   misses             23.5       475.4          2469
   mode_b            607.1        85.7          3573
   pilots            159.1       648.0          3114
   rate_switch       809.4      1006.9          1734           B 126 of 0-224, A 19 of 0-349
   resets              3.8       986.3          3727
   training          271.1       849.1           205
   workload          801.9       836.6          2654

The ``elastic`` run used to run ``clk_fec`` 1.25 times slow to force an
overflow. It now leaves the divider on PLL B for 1,000 ``clk_rx`` cycles in
mode A, the integration notes' case of a ``clk_fec`` that is not moved, and
still sees overflows counted (9 at 941.2 ps). In release 1.3.1's testbench the four reads of the lock
registers keep a single idle cycle, since with up to three they ran past the
next training check and the bench's own guard on that overlap stopped
``lock_tuning``.

The FEC words and the power of each configuration changed with the new
clocks and stimulus, and the sign-off's ``record`` check holds a run within 2%
of ``runs/signoff.csv``, which the ECO configurations' words now missed (2,800
against 2,858, 2,642 against 2,715). ``signoff run CONFIG --only bench,power
--record`` wrote them again in all four configurations on 6cd4469:

.. list-table::
   :header-rows: 1

   * - configuration
     - FEC words, before and after
     - power at TT (mW), before and after
   * - ``dharwad_dfr``
     - 2,900, 2,875
     - 96.28, 95.82
   * - ``dharwad_dfr_fast``
     - 2,760, 2,736
     - 102.90, 102.33
   * - ``dharwad_dfr_eco``
     - 2,858, 2,800
     - 96.31, 96.01
   * - ``dharwad_dfr_eco_fast``
     - 2,715, 2,642
     - 102.96, 102.63

Fill of the elastic buffer
--------------------------

``make fec-fill`` builds the top-level testbench on the RTL with a monitor bound
to the elastic buffer, and takes the fill (words written less words read) at
each ``clk_fec`` edge once reading has started, until traffic stops. The buffer
holds 64 words and ``START`` is 16. On 6cd4469:

.. code-block:: none

   period_ns  test      clk_fec   least   most  depth  START      to empty       to full
   0.9412     workload  divider      20     22     64     16            20            42
   0.9412     workload  even         20     22     64     16            20            42
   0.9412     mode_b    divider      19     21     64     16            19            43
   0.9412     mode_b    even         20     21     64     16            20            43
   0.855615   workload  divider      20     22     64     16            20            42
   0.855615   workload  even         19     21     64     16            19            43
   0.855615   mode_b    divider      19     21     64     16            19            43
   0.855615   mode_b    even         19     21     64     16            19            43

Reading starts at the superframe boundary after the fill reaches ``START``, so
the fill has grown past it by then, and it then moves by two or three words as
the divider's long cycle and the input's pilot and training gaps come and go.
The divider does not move the fill by more than one word against the even
clock. ``START`` leaves at least 19 words to empty and at least 42 to full.

Netlist rate switch and unit bench
----------------------------------

``make rate-switch`` on the synthesized netlist with the divider (6540db0) kept
the shortest ``clk_rx`` phase at 470.6 ps at the standard grade and 427.808 ps
at the faster one. At the standard grade the divider moved to B 57 ``clk_rx``
cycles after the change (drawn from 0 to 224) and back to A after 231 (0 to
349). The block locked 547.7 ns after the switch to B with its first FEC word
at 718.3 ns, and 803.7 ns and 1,062.7 ns after the switch back to A. The elastic
buffer's unit bench (``tests/unit/run_clock_buffer_registers.sh``) passed all
28 runs with ``+divided`` now taken from the same divider module.

APB master
----------

Release 1.4's ``apb`` run at 941.2 ps issued 445 accesses back to back and 126
after 1 to 3 idle cycles (45, 36 and 45), with chains of up to 154 accesses
with ``apb_psel`` held high. Release 1.3.1's issued 71, 51 and 76 after 1, 2
and 3 idle cycles. While ``apb_psel`` is low, the master drives random values on
the other outputs.

``make apb-pslverr-fails`` builds release 1.4 with one of two faults in
``dfr_apb_regs.sv`` and runs the ``apb`` run on it. Both were rejected, each by
its own half of the check:

.. code-block:: none

   held one cycle past the ready cycle of a refused access
     ERROR 5877001 ps: apb_pslverr is 1 while apb_pready is 0
   not cleared while presetn is asserted (release 1.3.1's output)
     ERROR 16934001 ps: apb_pslverr is not low at once after presetn is asserted in the second
       access-phase cycle of a refused read of 0x0f8
     ERROR 16934001 ps: apb_pslverr is 1 while presetn is asserted

The first fault is the one that only the check outside ready can see. The
second is also caught by the directed case of design review AP-05, at the same
edge. The target fails if a fault changes nothing in the RTL or is not rejected
with its own message.

Not run here
------------

The netlist rate switch was not repeated on 6cd4469, nor on the routed netlist;
run S-23 does both. The even clock runs only in ``make fec-fill``.
