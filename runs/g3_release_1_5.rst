G-3: release 1.5 built from its patched RTL
===========================================

Release 1.5 changes the reset of the elastic buffer's control and the crossing
of ``STATUS.STATE`` (design review, Release 1.5). The first form was written
as ``eco/rtl_1_5.patch`` on top of release 1.4's patch. Because the buffer
change touches the synchronous reset of about 50 control flops and adds four
synchronizer flops, it was built as a new implementation rather than as a
functional ECO: ``make eco`` now applies the patches to a copy of ``rtl/`` and
runs the whole flow on it, at the faster grade, in ``build/eco``. Synthesis and
layout took about 7 minutes at 8 threads. The run below is the working run on
the final patch, before the testbench patch was merged.

What failed first
-----------------

The first build stitched chain 0 out of the ``pclk`` domain from a
synchronizer first stage, so the first stage fed a lockup latch as well as its
second stage, and the crossing check failed:

.. code-block:: none

   FAIL  crossings    8 of 9 items passed
         fail synchroniser/u_elastic.write_gray: u_apb_regs.u_miss_count.count_gray[2] to
         u_apb_regs.g_count[2].u_count_sync.first_stage[2]: stage 1 of 2 (...) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_0_2, ...

The stitcher already kept first stages off the chain ends. It now does the same
at each change of domain inside a chain (commit 9cc1aca). Release 1.3.1's chains
are unchanged, since none of them left a domain from a first stage.

The second review's reset of the ``STATE`` copy (``u_reset_status``) is a new
crossing from ``clk_rx`` into ``pclk``, which the check listed as unlisted with
a draft entry of scheme ``reset``. Both configurations now name it with its
reason.

Result
------

Sign-off's timing of the layout (``--only crossings,slack,frozen`` at the
faster grade, ``--only slack`` at the standard grade):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run S-23)
     - release 1.5 (G-3)
   * - setup, ``func_a`` SS, standard grade
     - +95.2 ps
     - +106.4 ps
   * - setup, ``func_a`` SS, faster grade
     - +46.4 ps
     - +43.5 ps
   * - hold, every mode, FF
     - +6.5 ps
     - +7.2 ps
   * - cells after routing (flow report)
     - 41,745
     - 40,602
   * - router violations
     - 0
     - 0

``crossings`` passed with its 10 items, and ``frozen`` found the outline, pins
and pin order of release 1.0's footprint. The hand-off views were rebuilt and
checked (``make eco-handoff-views``), and ``eco/signoff_slack.tsv`` and
``eco/signoff_slack_fast.tsv`` hold this run's slack for the hand-off
constraint check. The abstract equals release 1.3.1's byte for byte.
