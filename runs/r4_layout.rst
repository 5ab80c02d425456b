Run R4: both levels on the resolve-claim RTL
============================================

R4 lays the design out again on the RTL of commit dc5f742, in which a
resolve read claims its SRAM half (``rtl_01_resolve_claim``). It started
from an empty build folder on one machine, with ``make abstract-slice
THREADS=8``, then ``make final-top THREADS=14`` beside ``make eco-slice
THREADS=4``, the slice's sign-off run (``--record``) and the A1 trials
below. The top's RTL did not change, but its flow reads the slice's new
views, so it is laid out again too.

Slice, A0
---------

The slice closed in the flow's stages as before (final stage: WNS +64.0 ps,
hold +7.0 ps, 21,974 cells, 3,619.7 um2) and passes sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 354 s
   PASS  gatesim      20 of 20 items passed, 733 s
   PASS  drc          3 of 3 items passed, 768 s
   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table::

   ============================ ============ ============
   figure                       S16 (R2)     R4
   ============================ ============ ============
   setup at SS                  +74.8 ps     +66.7 ps
   hold at FF                   +4.6 ps      +8.2 ps
   synthesized cells            19,665       19,710
   cell area (sign-off)         3,645.0 um2  3,658.2 um2
   wire length                  136,174 um   135,829 um
   power at TT, workload        89.1 mW      89.1 mW
   ============================ ============ ============

The routed slice is ``rop_slice_final_r4.png`` (the flow's picture of its
final stage).

Slice, A1: Change 1
-------------------

Change 1's settings now pick the spare cluster of the operation valid's
NAND2 and inverter by distance to the register, its driver and the zero
detect group, and no longer name a cell to route again. On R4's layout
they picked cluster 066 again. The incremental route then stopped in its
third pass on a pin of the intake, and the stage's retry routed that
cell's nets again:

.. code-block:: text

   [INFO FLW-0160] ECO change1: 24 spare gates, 103 nets to route again (79 had wires)
   [INFO DRT-0199]   Number of violations = 596.
   [INFO DRT-0199]   Number of violations = 307.
   [ERROR DRT-1231] Pin u_intake.head_data\[44\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0161] ECO change1: no access point on u_intake.head_data\[44\]$_DFFE_PP_, its nets are routed again
   [INFO DRT-0199]   Number of violations = 7742.
   ...
   [INFO DRT-0199]   Number of violations = 307.

The cell is a flop, so its nets include a clock leaf net and the scan
enable, which the retry destroyed and routed again. The route stopped
changing at 307 markers, and the stage wrote the database anyway. Of the
307, 262 are metal spacing on M1 and M2, most of them between the roots of
the clock tree (``clknet_0_*``) and the supply rails, all over the slice
(``scripts/report/drc_markers.py``). The same kind of marker on A0's own
wires stopped the first attempt of ``top_16_change2_route``. The ECO stage
now stops when its detailed route leaves any marker, and was seen to stop
on this report.

A trial of the same change with ``eco_route_all`` set, so that the slice is
routed again in detail as a whole along its guides (as Change 2 is on the
top), ran in a copy of the tree on 6 threads and converged:

.. code-block:: text

   [INFO FLW-0165] ECO change1: wires of 22710 nets removed for a whole detailed route, 0 nets without guides
   [INFO DRT-0199]   Number of violations = 7435.
   [INFO DRT-0199]   Number of violations = 879.
   [INFO DRT-0199]   Number of violations = 506.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   final: wns_ps 64.0 tns_ps 0.0 hold_ps 7.0 util_pct 52.3 cell_area_um2 3619.7 cells 21974

Setup at SS into ``issue_valid`` through the zero detect is +331.4 ps on
the stage's extraction. The whole route moves wires of 10,856 of the
22,789 nets that A0 has (``scripts/report/wire_compare.py`` on the two
DEFs), against 267 in R2's route of the changed nets, while cells, places
and the clock tree stay as they are. Change 1's settings now set
``eco_route_all``, and ``make eco-slice THREADS=8`` built A1 with them.

The A1 slice signs off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 62 s
   PASS  rtl          6 of 6 items passed, 250 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  drc          3 of 3 items passed, 608 s
   SIGNOFF PASS rop_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table::

   ============================ ============ ============ ============
   figure                       S17 (R2A)    R4           R4A
   ============================ ============ ============ ============
   setup at SS                  +75.1 ps     +66.7 ps     +70.0 ps
   hold at FF                   +4.3 ps      +8.2 ps      +7.0 ps
   wire length                  137,861 um   135,829 um   137,469 um
   power at TT, workload        89.1 mW      89.1 mW      89.2 mW
   nets whose wires changed     267          n/a          10,856
   ============================ ============ ============ ============

Top
---

The top's stages up to global routing ran as before on the new slice
views. After the route stage's global route and timing repair (stage
``5_1_groute``): WNS -111.1 ps, TNS -1,287.9 ps and hold -22.5 ps, left to
the routed repair as in R2, overflow 0, 70,325 cells and 12,075.6 um2.
Its detailed route gave 24,035, 3,782 and 2,944 violations in its first
three passes, at lower priority than the A1 slice from its second pass on,
and was stopped there: the routed repair (2 hours in R2) and the sign-off
run could not end within the session. The top in A0 and A1, and A1 with
Change 2, are not signed off on this RTL.

Times
-----

From ``build/steps.tsv`` (``scripts/report/step_times.py``), with other
work beside each step:

.. table::

   ======================================== ============ ===========
   step                                     time         peak memory
   ======================================== ============ ===========
   slice synthesis to clock tree            6 min        1.0 GB
   slice route stage, 8 threads             30 min       12.2 GB
   slice final stage, GDS and three views   4 min        0.8 GB
   slice sign-off, 4 cores                  13 min       6.6 GB
   Change 1's ECO, whole route, 8 threads   31 min       12.4 GB
   A1 slice views and sign-off              12 min       6.6 GB
   top synthesis to clock tree, 14 threads  30 min       3.4 GB
   ======================================== ============ ===========

The first try of Change 1's ECO, with the route of the changed nets on 4
threads at low priority beside the top, took 1 h 31 min.
