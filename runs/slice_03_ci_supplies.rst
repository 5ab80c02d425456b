Slice: supplies of repair cells
===============================

The first ``make ci-slice`` on the globally placed slice failed its supply
check with 11,194 faults:

.. code-block:: text

   FAULT supply pin place6754/VSS is not on a GROUND net
   FAULT supply pin place6753/VDD is not on a POWER net
   ...
   checks on 3_1_global: 11194 faults

Every tie cell from ``repair_tie_fanout``, every port buffer and every buffer
of the timing-driven placer had its VDD and VSS pins unconnected, because
``global_connect`` ran only in the floorplan. ``save_stage`` now runs
``global_connect`` before it writes a database, so every saved stage has its
supplies joined. The same check then reported 0 faults.

The next top run met a side effect: ``global_connect`` after
``estimate_parasitics`` left the parasitics stale, and ``repair_design``
stopped with ``EST-0104 inconsistent parasitics state``. The place stage
estimates the parasitics again before each electrical repair.

Before legalization the cells sit off their rails, so the CI check traces the
grid alone there (``check_power_grid -floorplanning``) and leaves
``check_placement`` to the detailed-placement stage.
