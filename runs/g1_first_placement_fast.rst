G-1: release 1.2 at the faster grade
====================================

The faster grade runs mode A at 855.615 ps (1,168.75 MHz). Before any change,
release 1.2 was timed at that grade in two ways: its routed layout as released,
and its RTL and flow implemented again against the faster constraints, through
placement and global route. Both used commit acfd00f, whose only changes from
release 1.2 are the grade variable in the constraints and the faster sign-off
configuration.

Release 1.2's layout at the faster grade
----------------------------------------

``signoff run signoff/dharwad_dfr_fast.toml --only sdc,slack,corners,parasitics``
on the routed block of release 1.2 (``build/signoff/fast_on_12``, 8 minutes)
failed setup in ``func_a`` at SS only:

.. code-block:: none

   FAIL  slack        62 of 63 items passed, 451 s
           fail setup/func_a/SS: -0.024309 ns (at least 0), u_extract.stage_valid[2]$_SDFF_PP0_/QN
           to u_train_fifo.g_slot[7].g_lane[0].u_gate_lane.u_icg/ENA; 53 of 18092 endpoints miss,
           by 0.5336 ns in all

``scripts/slack_classes.py`` groups the 53 failing endpoints of that run by
start and end register:

.. list-table::
   :header-rows: 1
   :widths: 30 36 8 10

   * - start
     - end
     - endpoints
     - worst (ps)
   * - ``u_extract.stage_valid``
     - ``u_train_fifo`` slot lane clock gates
     - 6
     - -24.3
   * - ``u_lock.boundary_index``
     - ``u_lock.position``
     - 7
     - -24.0
   * - ``u_position.position``
     - ``u_position.word_payload``
     - 4
     - -23.2
   * - ``u_lock.position``
     - ``u_position.position``
     - 9
     - -22.0
   * - ``u_compact.count_limit``
     - ``u_compact.half_early``
     - 1
     - -16.4
   * - ``u_position.phase``
     - ``u_position.word_payload``
     - 17
     - -11.9
   * - ``u_position.length``
     - ``u_position.position``
     - 4
     - -8.3
   * - ``u_position.word_restart``
     - ``u_train_fifo`` slot lane clock gates
     - 2
     - -7.0
   * - ``u_correlator.threshold``
     - ``u_correlator.hunt_any_offset``
     - 1
     - -5.3
   * - ``u_lock.rebase``
     - ``u_train_fifo`` slot lane clock gates
     - 1
     - -4.5
   * - ``u_position.word_boundary_lane``
     - ``u_train_fifo`` slot lane clock gates
     - 1
     - -2.5

Every class is a register-to-register path inside ``clk_rx`` that release 1.2
met at 941.18 ps with 59 to 150 ps to spare. Mode B, scan shift and hold at FF
passed, and hold is unchanged, since it does not depend on the period. The
release path is the one that the S-11 figures foretold: 22 cells, mostly LVT,
three full adders of the space compare, and a lane gate that repair had
upsized to ``ICGx8DC`` for its 16 flops, whose enable needs 91.2 ps of setup.
Its clock reaches the gate 57.8 ps before the launching register's. The north
input ``est_pilot_ready`` kept +200 ps on this layout in mode B and did not
fail in mode A.

The SRAM read into the east registers on ``clk_fec`` was measured first, as
it has no logic to shorten. It kept +497.6 ps at SS (``u_sram_3`` to
``u_egress.data[222]``), and the SRAM write data kept +17.1 ps of hold at FF
against the macro's hold time.

First placement at the faster grade
-----------------------------------

``make groute`` with ``IMPL_GRADE=fast`` and 8 threads (8 minutes) synthesized
release 1.2's RTL against the faster ``func_a`` constraints and placed,
stitched, built the trees, repaired and routed it globally, with no change to
the RTL, the floorplan or the flow's settings. ``make endpoint-classes`` grouped
the endpoints by start and end register in every mode with the sign-off
constraints of the faster grade.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 941.18 ps (S-13 build)
     - same RTL at 855.615 ps
   * - synthesized cells
     - 31,342
     - 31,718
   * - SLVT share in synthesis
     - 1.7%
     - 2.5%
   * - starting utilization in the frozen core
     - 48.04%
     - 48.14%
   * - setup at placement, ideal clocks, ``clk_rx``
     - +51.9 ps
     - +36.2 ps
   * - setup after repair, ``clk_rx``, layout constraints
     - +35.8 ps
     - +24.1 ps
   * - setup at global route, ``clk_rx``
     - +33.6 ps
     - +23.6 ps
   * - global route overflow
     - 0.3% of the die above 100%
     - 0.3% of the die above 100%

At placement no setup endpoint in any mode came within 30 ps of failing. Hold
failed on 814 endpoints before the hold repair that follows the trees, all of
them SRAM write data and address pins against the macro's hold time (worst
-14.4 ps). The repair cleared them, as it does in release 1.2. At global route
no endpoint failed in any mode. These ``func_a`` classes kept less than 40 ps,
with the estimated wires of global routing:

.. list-table::
   :header-rows: 1
   :widths: 30 36 8 10

   * - start
     - end
     - endpoints
     - worst (ps)
   * - ``u_lock.window_after``
     - ``u_compact.pack_data``
     - 3
     - +22.1
   * - ``u_position.position``
     - ``u_position.word_payload``
     - 5
     - +23.7
   * - port ``est_train_ready``
     - ``u_train_fifo.est_train_data``
     - 17
     - +24.0
   * - port ``est_pilot_ready``
     - ``u_pilot_fifo.est_pilot_data``
     - 27
     - +26.2
   * - ``u_compact.packed_early``
     - ``u_compact`` holding clock gates
     - 2
     - +31.2
   * - port ``est_pilot_ready``
     - ``u_pilot_fifo.est_pilot_index``
     - 9
     - +31.2
   * - ``u_position.word_payload``
     - ``u_compact.count_shift``
     - 3
     - +35.4
   * - ``u_position.phase``
     - ``u_position.word_payload``
     - 6
     - +36.0
   * - ``u_compact.count_payload``
     - ``u_compact.half_total``
     - 1
     - +37.6
   * - ``u_lock.boundary_index``
     - ``u_lock.position``
     - 1
     - +37.8
   * - port ``est_pilot_ready``
     - ``u_pilot_fifo.est_pilot_pair``
     - 1
     - +39.4

The release path is not among them. ``make release-path GRADE=fast`` gives
+180.2 ps at placement, +93.4 ps after repair and at global route, and
+105.1 ps routed for its part from the truncated flags. Synthesis against the
faster period built the space compare and the write base with more SLVT cells,
and repair left the lane gates at ``ICGx1``, whose enable needs 47 ps of setup
against 91 ps for ``ICGx8DC``.

The cause of every class on release 1.2's layout is therefore the netlist's
mapping and sizing for 941.18 ps, not the depth of the logic. The attempt that
follows from it is recorded in G-2.
