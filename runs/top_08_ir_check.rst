The top's IR check with the slices' own draw points (T23)
=========================================================

``make check-ir-top`` used to make the slices' M6 pins, and with them the
top's own M6 and V6, near ideal. It read 0.61% and 0.62% on T23, where
sign-off reads 3.30% and 3.65%. The pins are only 0.288 um wide (1.32 ohm
per um), and the slice's own run takes them as ideal sources too, so the
drop along a pin, between the places where the top's M7 lands on it, was
counted at neither level.

The check now keeps every resistance of the top as the database has it and
draws each slice's current where S16's own analysis draws it: at the V5 cut
arrays under the slice's M6 pins, 784 points on VDD and 833 on VSS, each
with its own current from the slice's ``ir/NET.current.csv``. A small load
cell on M6 stands at each point (6,272 and 6,664 in all), and the slice
itself draws nothing. The currents add up to the slice's power (the check
fails if they are 1% off), each point must come back solved, and each slice
and the top's own cells are judged apart.

Result on T23
-------------

``make check-ir-top`` on T23 (exit 2 from make)::

   ok ir-top VDD top cells: 0.85% (6.0 mV) at (306.0720, 20.2500), at most 2.0%
   FAIL ir-top VDD u_slice3: 3.42% (23.9 mV) at (457.7120, 6.8370), over 2.0%
   FAIL ir-top VDD u_slice5: 2.83% (19.8 mV) at (169.7120, 207.6030), over 2.0%
   FAIL ir-top VSS top cells: 2.60% (18.2 mV) at (304.8300, 1.6200), over 2.0%
   FAIL ir-top VSS u_slice2: 4.97% (34.8 mV) at (313.6920, 6.4530), over 2.0%
   FAIL ir-top VSS u_slice5: 4.57% (32.0 mV) at (298.9920, 234.9870), over 2.0%

Every slice fails on both nets (VDD 2.83% to 3.42%, VSS 4.57% to 4.97%),
and the top's own cells fail on VSS. The worst points are the ends of the
pins over the SRAM row, next to the die's north and south edges. Along a
pin the drop rises by 3 to 4 mV between M7 crossings 9.6 um apart, and by
about 14 mV over the last 7.6 um to each pin end, since the 9.6 um pitch
with a pair on the middle leaves no strap nearer the slice's edges. With M6
made ideal (a copy of the check) the same database reads 0.64% and 0.73%,
so nearly all of the drop lies in the slices' pins. VSS is worse than VDD
at the die's edges because its bump rows (44 um to 194 um) stop 42 to 44 um
short of them, where VDD's stop 17 to 19 um short.

The figure is on the safe side in one respect: the top sees only the
slice's abstract, so the slice's M1 and M2 rails, which run along the pins
and carry some of that current, are left out.

Shown failing on bad inputs
---------------------------

On a copy of T23's database with the M7 pair on u_slice3's middle (which
runs on over u_slice7) and its V6 and V7 arrays removed (180 shapes), the
middle of u_slice3 drops 12.1 mV on VSS in place of 9.8 mV, and the worst
figures of the two slices rise::

   FAIL ir-top VSS u_slice3: 5.02% (35.1 mV) at (457.6920, 6.4530), over 2.0%
   FAIL ir-top VSS u_slice7: 4.73% (33.1 mV) at (457.6920, 234.9870), over 2.0%

Since T23 fails already, the check was also run on a grid from the table
below on which every slice passes on VDD (M7 at 4.5 um over the slices and
9.0 um elsewhere), with every
M7 strap, V6 and V7 over the west half of u_slice3's column removed (2,249
shapes). Exactly the two damaged slices fail on VDD::

   ok ir-top VDD u_slice2: 1.24% (8.7 mV) at (413.5520, 1.4370), at most 2.0%
   FAIL ir-top VDD u_slice3: 68.99% (482.9 mV) at (457.7120, 28.4370), over 2.0%
   FAIL ir-top VDD u_slice7: 68.88% (482.2 mV) at (457.7120, 207.6030), over 2.0%

Its first try left the pins of the removed straps at the die's edges, and
the check stopped on the solver's error, as it must::

   FAIL ir-top VDD: the solver stopped: PSM-0069

The first version of the rework crashed in the solver (signal 11, on load
cells made in the database with no LEF behind them), and ``make`` reported
``FAIL ir-top: no result`` with exit 1. The load cells are now read from a
LEF that the check writes.

Grids on T23's database
-----------------------

The supplies of T23's database were rebuilt with the floorplan's pdngen
commands and one change at a time, and analysed with this check and with a
copy of the old check that keeps M6 and V6 and draws each slice's power at
the slice instance, as sign-off does (it reads exactly sign-off's T23
figures). None of these is a run.

.. table::

   ====================================================== ============= =============
   grid                                                   this check    as sign-off
                                                          VDD, VSS      VDD, VSS
   ====================================================== ============= =============
   T23 as built                                           3.42%, 4.97%  3.30%, 3.65%
   M7 pair on u_slice3's middle removed                   3.42%, 5.02%
   M6 to M7 cuts at 0.078 um pitch over the slices        3.13%, 4.62%  2.53%, 2.96%
   the same, and M7 at 9.0 um                             1.90%, 3.41%  2.51%, 2.95%
   the same, and M7 at 4.5 um over the slices             1.49%, 2.72%  2.29%, 2.83%
   cuts at 0.078 um, slice grid M7 at 4.8 um (core 9.6)   1.52%, 2.83%  2.29%, 2.77%
   ====================================================== ============= =============

The 0.078 um cut pitch gives 4 x 7 cuts at each crossing in place of
3 x 2. An M7 pitch of 9.0 um (144/16, still a pair on each slice's middle)
puts a strap of each net 2.3 to 2.9 um from the slices' pin ends. The last
two rows give the slice's macro grid M7 straps of its own, with their own
V7 arrays to M8, and pdngen then leaves out the core grid's M7 over the
slices. On every grid VDD passes and VSS fails, worst at the die's north
and south edges. The top routes only 395 um of signal wire on M7 (T23), so
the extra straps cost little. M7 cannot be made wider to help: the flow's KLayout deck allows
at most 640 nm across an upright M7 (M7.W.2) and the technology LEF's width
table ends at 0.544 um.

Not checked
-----------

None of these grids has been through DRC or a routed top run. The VSS figure at the die's north and south edges needs the
bump map as well, which was not changed here. The check was run with one
slice power (S16's) for all eight slices, as sign-off does.
