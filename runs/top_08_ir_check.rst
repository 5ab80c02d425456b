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

Grid for the run after T25
--------------------------

T25 carries only the 0.078 um cut pitch. Two changes, both to the top
alone, bring the check under 2.0% on both nets when laid on T23's database.

The slice grid now has its own M7 pairs, 4.62 um apart, still with a pair on
each slice's middle. The pitch is the largest up to half the core's (4.8 um)
that brings the outermost pairs to about 0.3 um inside the pin ends, so the
last 7.6 um of each pin are fed too. With ``-grid_over_pg_pins`` the grid
covers only the slice's supply pins, and its straps stop at the outermost
pins (y = 0.74 and 1.29 um at the south edge) in place of running onto the
die's edge, where pdngen made 216 M7 pins of each net. The floorplan now
also stops if a slice has no M7 strap of either net within 1.5 um of each
end of its pins.

The bump rows of both rails now lie at y = 18, 68, 118, 168 and 218 um,
18 um from the north and south edges. To keep the pads 25 um apart, as
before, the two rails no longer share columns: VDD stands 12.5 um west and
VSS 12.5 um east of the slices' middles (64 VDD and 60 VSS bumps, from 64
and 51). The ``[power]`` sources were generated again by
``scripts/flow/bump_sources.tcl`` from the new floorplan.

Neither change alone is enough. The new M7 alone leaves VSS at 2.73%,
worst at the die's edges 42 to 44 um from the VSS rows, and the new rows
alone leave the pins' own drop between the 9.6 um straps (3.29%, 3.21%).
Together they read, worst slices of each net::

   ok ir-top VDD u_slice0: 1.38% (9.7 mV) at (47.4720, 1.4370), at most 2.0%
   ok ir-top VDD u_slice4: 1.30% (9.1 mV) at (47.4720, 229.2030), at most 2.0%
   ok ir-top VSS u_slice4: 1.58% (11.1 mV) at (125.5520, 234.9870), at most 2.0%
   ok ir-top VSS u_slice6: 1.55% (10.8 mV) at (413.5520, 234.9870), at most 2.0%

The figures below come from T23's database with the supplies rebuilt by the
power grid section of the floorplan (the signal wires removed, since pdngen
leaves out straps that touch them), then this check and the copy that draws
each slice's power as sign-off does. The T25 row reproduces the table above.

.. table::

   ================================================= ============= =============
   grid on T23's database                            this check    as sign-off
                                                     VDD, VSS      VDD, VSS
   ================================================= ============= =============
   T25 (cuts at 0.078 um), T23's bump map            3.13%, 4.62%  2.53%, 2.96%
   T25, new bump rows                                3.29%, 3.21%  3.25%, 3.25%
   slice M7 at 4.62 um, T23's bump map               1.51%, 2.73%  2.28%, 2.83%
   **slice M7 at 4.62 um, new bump rows (proposed)** 1.38%, 1.58%  3.07%, 3.17%
   the same, VDD columns on the slices' middles      1.40%, 1.91%  2.22%, 3.18%
   ================================================= ============= =============

The new bump map costs sign-off's figure 0.8% on VDD and 0.3% on VSS. Sign-off draws each
slice's whole power on the line through its middle, 44 um from the die's
edge, where T23's map had a VSS row and a column of both rails within 9 um.
The new columns stand 3.5 um to 21.5 um from the slices' middles and the
rows 25 um from them, and the worst points are the middles farthest from a
column of their net (u_slice0 on VDD, u_slice7 on VSS)::

   FAIL ir-top VDD: 3.07% (21.5 mV) over 2.0%
   FAIL ir-top VSS: 3.17% (22.2 mV) over 2.0%

No map on the 50 um grid per rail serves both: rows near the die's edges
for both rails put them 25 um from the slices' middles, and two interleaved
column sets cannot both lie near all four slice middles, which span 18 um
of the 50 um grid. The last row keeps VDD's columns on the middles and
moves only VSS's by 25 um, which helps VDD in sign-off's model (2.22%) but
leaves VSS at 1.91% in this check and 3.18% in sign-off's. We chose the map
with both rails 12.5 um off the middles, which passes this check with the
most margin.

The floorplan stage itself was run on a copy of T23's ``1_synth.odb``
(3 min 20 s). pdngen, the strap checks of the floorplan and
``check_power_grid`` on both nets pass, and the floorplan's supply pins are
the 123 M9 pins of each net that T23 has, with no M7 pin::

   [INFO FLW-0121] slice M7 pitch 4.62 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

With the slice grid's pitch forced back to 9.6 um on a copy, the new end
check stops the floorplan as it must::

   Error: regrid.tcl, 33 no VDD M7 strap within 1.5 um of the west pin end of u_slice0

For a quick DRC, the supply shapes of M5 to M9 and V5 to V8 and the slices'
M6 pins in four windows (the west pin end of u_slice2 at the south edge,
u_slice2's middle by the spine, u_slice6's east end at the north edge and
the keep-out's corner) were run through the flow's KLayout deck, on the new
floorplan and on T23's. Both give only the via-width classes V5.M6.AUX.2,
V6.M7.AUX.2 and V7.M8.AUX.2, which T23's grid also has and sign-off passed
(2,645 V6 and 18,472 V7 markers away from the window borders, from 553 and
12,891, since there are more and larger arrays). No other class appears
away from the window borders.

Not checked
-----------

None of these grids has been through a routed top run. The new M7 pairs
take about a quarter of M7 over the slices for each net, where the top
routed almost nothing in T23, but placement and routing of the next run
will show whether anything moves. The quick DRC covers four windows only,
and leaves out M1 to M4 and the slices' own layout. Sign-off's own IR run
was not repeated on these grids, only its stand-in. The check was run with
one slice power (S16's) for all eight slices, as sign-off does.

Routed: T26
-----------

T26 carries the last grid of the table (M7 pairs 4.62 um apart over every
slice, both rails' bumps in five rows) through placement, routing and
sign-off (``top_12_t26``). Sign-off reads 3.0721% on VDD (21.5 mV at
u_slice0) and 3.1716% on VSS (22.2 mV at u_slice7), as the stand-in on
T23's database foresaw (3.07%, 3.17%); ``make check-ir-top`` passes at
1.38% and 1.58% (worst u_slice4 on VSS). The routed top's DRC judged no
marker in its 308 windows. Sign-off's figure stays over 2.0%: it draws each
slice's whole power at the middle of each of its M6 supply pins, where our
check spreads it as the slice's own run draws it. The attempts so far: T21
(17.0%, 17.8%), T23 (3.30%, 3.65%), T25's denser V6 arrays (2.53%, 2.96%
on T23's database only) and T26 (3.07%, 3.17%). The best figure in
sign-off's model is therefore still T25's arrays on T23's database, which
T26's grid does not carry: the M7 pairs over the slices lower the project's check's
drop but not the command's, whose current enters at each pin's middle.

T30: the mesh stage
-------------------

T30 (``top_15_mesh``) lays the top's M9 again on the routed database at a
ninth of the bump pitch, from the bump columns, fills the gaps between the
slice grid's M7 pairs with straps of alternate nets, and staggers the bump
columns from one row to the next. The figures of its sign-off are in that
record and in the README.
