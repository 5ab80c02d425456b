T30: the top's supply mesh on the routed database
=================================================

T30 is T29's routed top (R1's ``5_3_swap``, the same netlist, placement,
tree and routing) with one more stage, ``5_4_mesh`` (``flow/rop_top/mesh.tcl``),
then the final stage, Change 2's ECO and sign-off of the three top
configurations. The stage changes only supply shapes above the top's
signal routing: M9, its V8 arrays and pins, and M7 straps over the slices
with their V6 and V7 arrays. It aims at the one check that R1's top missed,
the IR drop as the sign-off command models it (3.07% on VDD and 3.17% on
VSS against 2.0%).

Where sign-off's drop lies
--------------------------

The command's IR script (``build/signoff/rop_top/ir/NET.tcl``) sets each
slice's power on the slice instance, and the solver joins that instance to
the middle of each of its M6 supply pins by a 1 mOhm link: all of a slice's
current (about 127 mA a net) enters the top's grid at 16 points on the line
through the slice's middle. The worst node of each net is a slice's own
node. Zero-power probe cells on the grid of R1's top, in a copy of that
script, give the drop to u_slice0 on VDD (21.5 mV) in parts:

.. table::

   ============================================================ ========
   from, to                                                     mV
   ============================================================ ========
   bump feed points to the next M9 strap outside the pad        4.4
   that strap to the M9 strap over the slice's middle           10.9
   M9 and M8 over the middle to the top's M7 strap              0.3
   the M7 strap, from M8 down to the pin crossing               1.8
   V6 (4 x 7 cuts)                                              1.5
   the pin's M6 from the middle to the M7 strap (0.336 um)      2.6
   ============================================================ ========

About 6 mV lie next to the middle and 15 mV in the M8 and M9 mesh between
the bumps and the middle. The nearest VDD bump column stood 21.5 um from
u_slice0's middle: in a row the two rails alternated 25 um apart at fixed
columns, so the slices' middles, 144 um apart and spread over 18 um of the
50 um grid, lay 3.5 um to 21.5 um from a column of each rail.

Changes tried on T29's database
-------------------------------

Each line below was analysed with a copy of the command's own IR script on
T29's database (R1), with only the sources or the supply shapes changed:
the grid rebuilt by a copy of the floorplan's power grid section with the
signal wires removed, or straps added by a script. None of these is a run.
"Stagger" moves every bump column by 25 um from one row to the next;
"rows" gives the rails alternate rows 25 um apart on shared columns.

.. table::

   ========================================================== ============
   supply shapes and bumps                                    VDD, VSS %
   ========================================================== ============
   R1 as built                                                3.07, 3.17
   R1, bumps staggered                                        2.43, 2.44
   R1, bumps in alternate rows, columns on the best residue   2.22, 2.85
   R1, 20 um pads (not kept: larger than the plan's)          2.80, 2.78
   VSS strap on the middle, VDD 0.672 um east                 3.42, 2.87
   M8 at 5.4 um over the pins (pitch of the slice's rows)     3.36, 3.01
   8 more M7 straps within 3 um of each middle                2.77, 2.84
   the same, bumps staggered                                  2.13, 2.02
   M8 and M9 2.0 um at 6.0 um, 8 more M7 straps, staggered    1.74, 2.07
   the same with M7 at 1.344 um over whole slices             1.68, 1.87
   M9 2.0 um at 6.25 um, M7 filled, alternate rows            1.77, 1.93
   the stage's first form (the same, columns 1.56 um apart)   1.65, 2.14
   **the stage: M9 1.77 um at 50/9 um, M7 filled, staggered** 1.77, 1.64
   ========================================================== ============

The pins' M6 segment and the M7 run to M8 matter about equally; the M8
pitch set to the slice's rows lost more in M8's width than it saved in M7.
M7 straps between the pairs lower the drop next to the middle by about
2.5 mV. The largest part is the bumps' distance: with the rails in
alternate rows, one rail has one row inside each slice and VSS stayed
worst. Staggered rows give each slice a bump of each rail within 9 um of
its middle in one of its two rows. M9 at a ninth of the bump pitch puts a
bump of either rail on the middle of a strap of its net in its columns'
own rows (three straps under the pad), and between strap pairs in the rows
that move by 25 um (two straps and parts of two more).

What the stage does
-------------------

- Removes the floorplan's M9 straps (1.6 um at 5.2 um), their V8 arrays and
  the M9 pins, and lays M9 straps of 1.77 um at 5.556 um (below the two-cut
  width of 1.805 um, 1.0 um apart), VDD's from the column on the slices'
  mean middle on the 50 um grid (31.975 um) and VSS's 25 um from it; each
  is as long as the floorplan's strap nearest to it, so those by the
  keep-out stop short of it. Each crossing with an M8 strap of its net
  gets the floorplan's 1.6 um V8 array, and each strap is a pin.
- Fills each gap between the slice grid's M7 pairs with straps of
  alternate nets 0.672 um apart (four in each 4.62 um gap), joined by the
  floorplan's V6 array to every pin of their net and by its V7 array to
  every M8 strap of their net. A strap that would come within 0.3 um of a
  signal wire or via on M7 is left out.
- Runs ``check_power_grid`` on both nets.

M8, the slice grid's pairs, the core grid's M7 and every layer below are
the floorplan's. The top routes signals up to M7 only, and the signal wires
on M7 over the slices lie at their edges, so no signal wire moves.
``scripts/flow/bump_sources.tcl`` now reads this stage and writes the
staggered bump map into ``signoff/rop_top.power.toml``; it stops if a pad
joins fewer than three straps.

The stage on T29's database::

   [INFO FLW-0140] bump columns VDD 31.9750, VSS 56.9750 um on the 50 um grid
   [INFO FLW-0141] removed 11196 M9 straps and V8 arrays
   [INFO FLW-0142] 1363 signal shapes on M7
   [INFO FLW-0143] added VDD M7: 440
   [INFO FLW-0143] added VDD M9: 115
   [INFO FLW-0143] added VDD V6: 7040
   [INFO FLW-0143] added VDD V7: 7480
   [INFO FLW-0143] added VDD V8: 5111
   [INFO FLW-0143] added VSS M7: 440
   [INFO FLW-0143] added VSS M9: 114
   [INFO FLW-0143] added VSS V6: 6816
   [INFO FLW-0143] added VSS V7: 7040
   [INFO FLW-0143] added VSS V8: 5074
   [INFO FLW-0144] M7 straps left out by a signal wire: 16
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The bump map has 62 VDD and 61 VSS bumps (64 and 60 before).

Why a stage after routing
-------------------------

The grid belongs in the floorplan, and a rebuild of the top from its
floorplan with it would take about ten hours here (to routing about 3 h 20
min, the routed repair 2 h 15 min, then Change 2's ECO and the sign-offs).
The stage changes nothing that placement, the clock tree or routing read
except M7 over the slices, where the router had left the tracks near the
middles empty. So the mesh is laid on the routed database, and the
floorplan's own M9 (``flow/rop_top/floorplan.tcl``) is only what the
placement and routing stages see; a rebuild of the top should move the
stage's shapes into the floorplan.

A weakness of the stage found on the way: one trial form of it (VSS's
columns on the middle, VDD's 3.125 um east) left M1 rails in the channel
between u_slice5 and u_slice6 unconnected, and ``check_power_grid`` stopped
it (PSM-0069); the cause was not found. The form kept passes that check on
both nets, and sign-off's own grid check.

How T30 was built
-----------------

On the clean clone of release run R1 (commit 30bdad4 with its build folder),
pulled to commit 332e190:

- ``make THREADS=8 final-top`` wrote the slice's final stage again (the
  final stage's script had changed; the database, DEF and netlist came out
  byte for byte S16's, the GDS with a new date) and its views (the same
  content, so the top's stamps did not change), then wanted to run the
  top's routed repair again (``--debug=why``: "unknown reasons", where
  ``make build/rop_top/5_2_repair.odb`` alone found nothing to do). That run
  was stopped, and ``make -o build/rop_top/5_2_repair.odb -o
  build/rop_top/5_3_swap.odb THREADS=8 final-top`` ran the mesh stage, the
  final stage and the GDS.
- With the same ``-o`` options, ``make eco-top`` wanted to run the mesh
  stage again ("unknown reasons"), so A1 of the top (A0's database with the
  A1 slices' GDS) and Change 2's ECO were run by the Makefile's recipes by
  hand, Change 2's on 10 threads.

Sign-off runs that were stopped
-------------------------------

- The first sign-off of T30's top found the IR row of ``signoff/pending``
  with nothing under it and failed that item, and its IR figures meant
  nothing: make had written the slice's GDS again, so the slice's own
  sign-off run no longer matched its GDS, and the command took each slice's
  power as nothing ("the power of rop_slice is only what Liberty and
  power.macro_mw state, if anything"; 32.9 mW in all, 0.51% on VDD). It was
  stopped; the row was removed and the slice was signed off again on its
  GDS (SIGNOFF PASS, 28 checks).
- The next run of the top beside Change 2's detailed route was ended by the
  kernel for memory (the command's own process at 12.8 GB, the route at
  25 GB), and one more at 3 jobs was stopped at 37 GB of 47 in use. The
  top's sign-offs then waited for the route to finish.

Sign-off of T30
---------------

With the route finished, the top (6 jobs) and A1 with Change 2 (7 jobs) ran
side by side, then A1 without Change 2. ``signoff run --record`` on each:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 906 s
           drop/VDD: 1.7573 % (at most 2), 12.3 mV at u_slice3 (522.975, 41.937)
           drop/VSS: 1.6426 % (at most 2), 11.5 mV at u_slice6 (378.975, 191.787)
   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  ir           2 of 2 items passed, 1073 s
           drop/VDD: 1.758 % (at most 2), 12.3 mV at u_slice3 (522.975, 41.937)
           drop/VSS: 1.6434 % (at most 2), 11.5 mV at u_slice6 (378.975, 191.787)
   SIGNOFF PASS rop_top_a1_change2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  ir           2 of 2 items passed, 986 s
           drop/VDD: 1.758 % (at most 2), 12.3 mV at u_slice3 (522.975, 41.937)
           drop/VSS: 1.6434 % (at most 2), 11.5 mV at u_slice6 (378.975, 191.787)
   SIGNOFF PASS rop_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The estimate on the swap database before the final stage (1.77% and 1.64%,
"Changes tried" above) holds. Every other figure of A0 is T29's or within a
few picoseconds of it: setup 0.0 ps at SS (a scan lockup latch that
borrows), hold +1.5 ps at FF (T29: +2.2 ps; the M7 straps beside the few
signal wires on M7 over the slices add coupling), +7.1 ps at SS and +3.5 ps
at TT; port registers within 33.8 ps of the mean; clock slew 50.8 ps at
TT; power 745.7 mW; router 0 violations, DRC 0 judged markers (the stock
via-width classes count 506,411 markers, from 361,577, since there are
more arrays). A1 with Change 2: hold +2.9 ps at FF, setup 0.0 ps, port
registers 34.8 ps, slew 49.7 ps, no cell added, removed, resized or moved,
equivalence with the RTL patched by both changes. Change 2's ECO took
1 h 58 min and 26.8 GB on 10 threads (its detailed route 23,712
violations after the first pass, 0 after the tenth; the flow's own setup
figure -1.3 ps, sign-off's 0.0 ps).

``make check-ir-top`` (each slice's current where the slice's own run draws
it, every top resistance kept): worst VDD 0.92% (u_slice3), VSS 1.43%
(u_slice7), top cells 0.67% and 0.92% (T29: 1.38% and 1.58%). The
floorplan and spare checks on T30's final databases pass (0 of 13 and 0 of
15 floorplan checks failed; spares 2.35% and 2.18%). T30's netlist is T29's byte for
byte, so R1's scan flush and four-state runs stand for it. Flat timing
(``make flat-timing``'s four runs, by hand) passes: func SS setup 0.0 ps,
hold 5.9 ps; func FF setup 145.8 ps, hold 2.3 ps; shift SS setup 368.8 ps,
hold 5.9 ps; shift FF setup 628.2 ps, hold 2.3 ps. The hand-off views of
T30's A0 top build (``make handoff LEVEL=rop_top REVISION=A0``); the layer
compares and spare inventories were not run again (the cells are T29's, and
A1 with Change 2's ``[frozen]`` table passes).
