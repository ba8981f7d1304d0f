E-2: the ECO stages on the 1.2 database
=======================================

The functional ECO stages of release 1.1 now take the base database and the
patch as inputs (``ECO_BASE``, ``ECO_BASE_NETLIST`` and ``ECO_PATCH`` in
``flow/eco.mk``). To see that they serve the next ECO on release 1.2, they were
run once on the routed 1.2 block of run S-11 with a trial patch,
``tests/cases/eco_identity.patch``, which sets ``ID`` to 0x4446_5204. The patch
is a test input only and is not part of any release.

.. code-block:: none

   make eco-layout ECO_PATCH=tests/cases/eco_identity.patch FLOW_THREADS=4
   make eco-equiv eco-check-floorplan eco-scan-shift ECO_PATCH=tests/cases/eco_identity.patch

.. code-block:: none

   eco_points: 3 points differ
   eco_diff: 3 endpoints changed, 0 flops and 68 gates to add, 29 old nets reused
   eco_patch: 3 endpoints moved, 68 cells added, 28 removed, 158 nets to route again, 3.6 s
   eco_route: 0 violations left, 8.4 s
   equivalence: PASS, proved equal in 18 s
   floorplan check passed
   scan_shift: PASS

The three points are the bits of the ``ID`` read data that change. The layout
took 79 seconds, the routed slack did not move (+44.1 ps setup at the slow
corner, +6.7 ps hold at the fast one, in the flow's own timing), and the
routed netlist was proved equal to the patched RTL. Without ``ECO_PATCH`` the
stages stop with ``eco: no patch given``. Not run: the sign-off command on the
trial ECO, its unit benches and its views, since it has no configuration of its
own.
