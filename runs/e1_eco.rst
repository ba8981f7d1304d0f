E-1: the functional ECO of release 1.1 on the routed 1.0 block
===============================================================

Release 1.1 keeps the lock through a ``HIT`` or ``MISSES`` write and reads
``ID`` 0x4446_5202 (interface, Registers). The change is ``eco/rtl.patch``. The
ECO (``make eco``, ``flow/eco.mk``) synthesizes the patched RTL, takes the
points where the two synthesized netlists differ from the equivalence check,
rebuilds those cones in the routed 1.0 database with ``scripts/eco_diff.py`` and
``flow/eco_patch.tcl``, and routes the changed nets with ``flow/eco_route.tcl``.
Fill, extraction and the GDS use the released flow's own steps.

The equivalence check named five points: the data of ``rx_config_changed`` and
of ``apb_prdata[0]`` and ``[1]`` (the new ``ID``), and the enables of the
correlator's threshold gate and the lock machine's framing gate. With the two
new flops, ``rx_lock_changed`` and ``lock_update``, nine endpoints were rebuilt.

.. code-block:: none

   eco_diff: 9 endpoints changed, 2 flops and 136 gates to add, 128 old nets reused
   eco_patch: 5 endpoints moved, 138 cells added, 80 removed, 357 nets to route again, 2.9 s
   eco: u_apb_regs.rx_lock_changed$_SDFF_PP0_ stitched into chain 14 behind u_apb_regs.toggle_rx_taken$_SDFF_PP0_
   eco: u_lock.lock_update$_SDFF_PP0_ stitched into chain 14 behind u_apb_regs.rx_config_changed$_SDFF_PP0_
   eco_route: 0 violations left, 5.7 s

The new cells are placed at the mean of the cells that they connect to, and
legalized with every start cell locked, so none of the 1.0 cells moved. Each
new flop takes the clock leaf net of a register on the same clock that feeds
it, and joins that register's scan chain right behind it. The incremental
global route and the detailed route left no violation, and no hold cell was
needed on the extracted wires.

What failed first
-----------------

The first ECO reused old nets by their cones in the synthesized 1.0 netlist.
The sign-off equivalence check then failed:

.. code-block:: none

   FAIL  equiv        5 of 6 items passed, 363 s
         fail registers: 3 of 8666 registers' next states differ from the synthesised netlist:
         u_apb_regs.rx_config_changed, u_apb_regs.rx_lock_changed, u_lock.lock_update

Repair had moved an inverter of the clk_rx reset, ``_33957_``, behind another
inverter, so the gate kept its synthesized name while its net changed polarity.
The ECO had taken that net for the reset's inverse. ``scripts/eco_diff.py`` now
indexes the routed netlist's own nets by their cones, and the ECO's routed
netlist proves equal to the patched RTL in 15 s (``make eco-equiv``).

The equivalence check's report lists at most 16 differing points. A second
patch, the training space fix of run U-1, gave 3,517, so the ECO would have
missed most of them. ``tools/eco_points.sh`` now stops when the report names
fewer points than the log counts. That fix was then deferred (run U-1).

Before and after
----------------

Sign-off slack of the 1.0 block (run S-7) and of the ECO block, setup at SS and
hold at FF:

.. list-table::
   :header-rows: 1

   * - mode
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func_a
     - +45.7 ps
     - +45.5 ps
     - +7.6 ps
     - +7.6 ps
   * - func_b
     - +160.7 ps
     - +160.5 ps
     - +7.6 ps
     - +7.6 ps
   * - shift
     - +4,539.3 ps
     - +4,539.1 ps
     - +7.5 ps
     - +7.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells (routed, taps left out)
     - 40,078
     - 40,136
   * - cell area
     - 6,289.7 um2
     - 6,294.8 um2
   * - utilization
     - 58.85%
     - 58.89%
   * - cells added, removed, moved, resized
     -
     - 138, 80, 0, 0
   * - nets routed again (sign-off's count)
     -
     - 492
   * - router violations
     - 0
     - 0

The worst paths did not change: the func_a setup path still runs from
``est_pilot_ready`` into ``u_pilot_fifo.est_pilot_data``. The new logic's worst
path, from the pclk registers into ``rx_lock_changed`` under the crossing's
bound of one clk_rx period, has +450.5 ps at SS. The 1.1 figures are those of
``signoff run signoff/dharwad_dfr_eco.toml --record`` on the ECO of commit
54e1217, and run S-9 repeated them from a clean checkout.
