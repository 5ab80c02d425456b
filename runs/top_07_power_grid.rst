Top power grid for the slices' real power (T21 database, T23)
=============================================================

T21 was the first top run in which sign-off counted each slice's own power
(89.1 mW from S16, 744.8 mW in all, about 4.9 W/mm2 over the 640 x 236 um
die). Its static drop was 17.0% on VDD and 17.8% on VSS against the top's
2.0%, worst at the slices' middles::

   Worstcase IR drop: 1.19e-01 V
   Percentage drop  : 17.00 %

The grid had been sized for 31.7 mW of top logic: M8 and M9 straps of
1.6 um at 25 um per pair (6.4% of each layer per net), M7 straps of
0.544 um at 10.8 um, and one feed point of one strap width at each bump.

Where the drop is
-----------------

Sign-off's own analysis script was run again on T21's database with the
resistance of one layer group set near zero at a time, and then with the
grid rebuilt by ``pdngen`` on the same routed database. Only the supplies
change, so the figures compare grids, not runs.

.. table::

   ============================================================ ======= =======
   grid on T21's database                                        VDD %   VSS %
   ============================================================ ======= =======
   T21 as built                                                  17.00   17.8
   M9 ideal                                                      8.54
   M8 ideal                                                      12.18
   M7 ideal                                                      12.76
   M7, M8 and M9 ideal                                           4.88
   M7 to M9 and V6 to V8 ideal                                   4.04
   bumps as 16 um pads on the old grid                           11.09
   new M8 and M9 mesh, M7 at 9.6 um, staggered 16 um pads        3.24    4.27
   the same, M7 at 4.8 um                                        2.83    3.91
   the same, M7 straps 1.2 um wide                               2.67    4.05
   new grid, bump columns at the slices' middles (T23's map)     3.18    3.61
   T23's map with M6 and V6 ideal                                0.90    1.10
   ============================================================ ======= =======

With M7 to M9 ideal, about 4.9% stayed. The current file shows why: the
analysis draws a slice's power at the middle of each of its M6 pins, so
each pin's share (4.2 mA on VDD) runs along the pin from the nearest M7
via to the slice's centre line::

   M6,229.9040,82.4370,M6,234.9750,82.4370,4.187e-03

A slice's cells draw their current along the whole pin, through the slice's
own grid, and the slice's run (0.51%, S16) feeds the pins over their whole
length. The top's M7 pairs now stand on each slice's middle, which takes
that walk off the figure, but the one via array there still carries each
pin's whole share (about 9.6 mA on VSS).

Grid of T23
-----------

* M8 and M9: straps of 1.6 um at 1.0 um spacing, 5.2 um per pair (31% of
  each layer per net). 1.805 um and wider needs two cuts at every via, and
  straps of 1 um and wider with a long parallel run need 1.0 um spacing
  (M8.S.8, M9.S.8).
* M7: 0.544 um straps at 9.6 um, which divides the slice column pitch of
  144 um, with a VSS and VDD pair on the middle of each slice. The
  floorplan stops if a slice has no strap of either net within 0.5 um of
  its middle.
* Bumps: 16 um pads at 50 um per rail, columns within 9.5 um of every
  slice's middle, VSS rows through the lower slices' middles, VDD rows
  halfway between; sign-off gets the strap pieces under each pad
  (``scripts/flow/bump_sources.tcl``).

``make check-ir-top`` runs the solver with the slices' pins, and the top's
own M6 straps and V6 vias, near zero resistance. It failed on T21's grid
(6.14% VDD, 6.68% VSS) and passed on the new grid laid on T21's database
(0.90% and 1.11%). Since it also makes the spine's M6 and V6 ideal, it is a
little optimistic for the top's own rows, which draw about 31 mW.

T23
---

T23 is the first routed top with this grid. Sign-off read 3.30% on VDD and
3.65% on VSS, close to the estimate on T21's database, so the figure is set
by the way the command draws the slices' power::

   fail drop/VDD: 3.3029 % (at most 2), 23.1 mV at u_slice3 (522.975, 41.937)
   fail drop/VSS: 3.6541 % (at most 2), 25.6 mV at u_slice4 (90.975, 191.787)

``make check-ir-top`` read 0.61% and 0.62% on the same database. The
pending row for ``ir`` is marked ``tool:`` for that reason, and the drop is
not signed off.

.. table::

   ========================= ============= =============
   figure                    T21           T23
   ========================= ============= =============
   sign-off drop, VDD        17.00%        3.30%
   sign-off drop, VSS        17.8%         3.65%
   ``make check-ir-top``     6.14%, 6.68%  0.61%, 0.62%
   setup at SS               -73.5 ps      +3.0 ps
   hold at FF                -89.8 ps      -49.5 ps
   router violations, DRC    0, 0          0, 0
   ========================= ============= =============

The T21 column of ``make check-ir-top`` was run on T21's database with
T21's bump points. T23's routing passed with the denser M7 straps.

The check's figures above are from its first version, which took the
slices' pins as ideal. It now draws each slice's current along the pins and
reads 3.42% and 4.97% on T23, so the ``ir`` row is no longer marked
``tool:`` (``top_08_ir_check``).
