G-2: the block implemented at the faster grade
===============================================

Cause
-----

Run G-1 found 53 endpoints in 11 classes that release 1.2's layout misses at
855.615 ps, all inside ``clk_rx`` in mode A, worst -24.3 ps. The same RTL,
synthesized and laid out against the faster constraints, had no failing
endpoint at placement or global route. The cause of every class is therefore
the mapping and sizing of the netlist for 941.18 ps: synthesis met that period
with LVT cells and slower structures, and repair upsized the slot lane clock
gates of the training FIFO to ``ICGx8DC``, whose enable needs 91 ps of setup.
None of the classes is limited by the depth of its logic, by a wire or by a
clock arrival that the faster target cannot mend.

Fix
---

The whole flow runs at the faster grade (``IMPL_GRADE = fast`` in the
Makefile): synthesis takes the faster ``func_a`` constraints, and placement,
the trees, repair and routing the faster layout constraints, with no other
change to the RTL, the floorplan or the flow's settings. The standard grade is
judged on the same layout. ``make all`` with 8 threads built it in about
8 minutes on commit 2e88374, whose flow inputs equal those of acfd00f, and
``signoff run`` judged it in both configurations: the faster one in run S-15
and the standard one in run S-16.

Figures
-------

The classes of G-1, before (release 1.2's layout at the faster grade) and
after (the new layout at the faster grade, run S-15), at SS. The figure after
is the worst endpoint of the same start and end registers.

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 12

   * - start
     - end
     - before (ps)
     - after (ps)
   * - ``u_extract.stage_valid``
     - ``u_train_fifo`` slot lane clock gates
     - -24.3
     - +78.6 or more
   * - ``u_lock.boundary_index``
     - ``u_lock.position``
     - -24.0
     - +48.3
   * - ``u_position.position``
     - ``u_position.word_payload``
     - -23.2
     - +49.2
   * - ``u_lock.position``
     - ``u_position.position``
     - -22.0
     - over +60
   * - ``u_compact.count_limit``
     - ``u_compact.half_early``
     - -16.4
     - +73.3
   * - ``u_position.phase``
     - ``u_position.word_payload``
     - -11.9
     - +59.7
   * - ``u_position.length``
     - ``u_position.position``
     - -8.3
     - over +60
   * - ``u_position.word_restart``
     - ``u_train_fifo`` slot lane clock gates
     - -7.0
     - over +60
   * - ``u_correlator.threshold``
     - ``u_correlator.hunt_any_offset``
     - -5.3
     - over +60
   * - ``u_lock.rebase``
     - ``u_train_fifo`` slot lane clock gates
     - -4.5
     - over +60
   * - ``u_position.word_boundary_lane``
     - ``u_train_fifo`` slot lane clock gates
     - -2.5
     - +78.6

"Over +60" means that no endpoint of the class came within 60 ps of failing
(``scripts/slack_classes.py --below-ps 60`` on the run's timing tables). The
slot lane gates are ``ICGx1`` now, with 47 ps of enable setup, and the path
from ``u_extract.stage_valid[2]`` has 21 cells, 13 of them SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's layout at the faster grade
     - new layout at the faster grade (S-15)
     - new layout at the standard grade (S-16)
   * - setup, ``func_a`` SS
     - -24.3 ps, 53 endpoints
     - +46.3 ps
     - +95.1 ps
   * - setup, ``func_b`` SS
     - +182.8 ps
     - +210.1 ps
     - +210.1 ps
   * - hold, every mode, FF
     - +6.8 ps
     - +6.5 ps
     - +6.5 ps
   * - SLVT share, routed
     - 3.0%
     - 3.0%
     - 3.0%

The worst setup path at the faster grade is now the north input
``est_train_ready`` into the training FIFO's output register (+46.3 ps, 11
cells): the input arrives 342.25 ps after the clock by its budget of 40%, and
the pop decision then passes a buffer with 47 loads on its way to the 129-bit
head register. ``est_pilot_ready`` into the pilot FIFO's output register follows at
+46.8 ps. Both are bounded by the port budget rather than by the logic behind
it. The new layout passes every timing check at both grades, so no second
attempt was needed, and no RTL change was made.

Not taken
---------

Two changes of the RTL were tried beside this attempt, each on the same
faster constraints with 4 threads, and neither was kept. Computing the slot
gate enables of the training FIFO for both outcomes of the early release and
selecting at the gate was proved equal to release 1.2 register by register,
but the release path report fell from +180.2 to +144.5 ps at placement, the
worst path into a slot gate routed at +46.7 ps against +54.7 ps without it,
and the block grew by 307 cells. Registering the 64 lane enables and delaying
the write data by a cycle cost 576 flops and left the release logic at
+59.7 ps routed. In both, synthesis spent the time gained on area elsewhere,
and the lane gates' size, not the logic, set what remained.
