Change 2's route: the router's markers, and the changed nets routed beside held wires
=====================================================================================

Change 2's ECO wires 22 spare gates of the top on 47 nets, and until now
routed the whole top again in detail (1 h 59 min and 27.8 GB in R2), since
a route of the changed nets beside the kept wires read 1,452 markers after
its first pass on T26 and diverged (``top_12_t26``). The same ECO stage
(``flow/stages/eco.tcl``) wires Change 1 into the slice. This record finds
the cause on the slice, where a trial takes minutes, and tries three ways
of routing the changed nets alone. The top's trial is still to come: run R3's
top build was ended by the kernel's OOM killer in its route stage (below),
so no top database after routing was at hand.

The trials (S18) start from S16's routed slice (``build/rop_slice/final.odb``
of run R3, which rebuilt S16) with Change 1's settings, 24 spare gates and
106 nets to route again, on 4 to 6 threads, in a scratch copy of the stage.

Baseline
--------

Make's own Change 1 ECO (R3A, the stage as it was, every net keeping the
global route's guides) routed for 26 min on 10 threads (13.2 GB) and
converged, but the router moved the wires of 141 nets that Change 1 does
not touch. ``scripts/report/wire_compare.py`` on the DEFs of R3 and R3A:

.. code-block:: text

   nets: 22646 before, 22670 after
   only after: 24
   pins changed: 79
   wires changed: 247

Its passes read 641, 331, 312 and 35 markers, then none.

Attempt 1: the kept nets' guides cleared
----------------------------------------

Trial 1 cleared the guides of the 22,564 untouched nets, so that the
router takes only the changed nets as nets to route, and stopped after two
passes (``ECO_ROUTE_ITERATIONS=1``) to write the marker report.
``scripts/report/drc_markers.py`` sorts it:

.. code-block:: text

   markers: 343
   by type and layer:
       170  Metal Spacing                  M2
        99  Metal Spacing                  M1
        33  Lef58EolKeepOut                M2
         8  Lef58SpacingEndOfLine          M2
         7  Metal Spacing                  M3
         6  Lef58EolKeepOut                M3
         6  Short                          M2
         5  Short                          M3
   ...
   by class (changed nets: 106, near = within 5 um of a changed net's marker):
        46  changed
        31  against kept
        40  near
       226  elsewhere

Two thirds of the markers lie away from the change, on A0's own wires. By
the nets that they name, 157 are a clock net (``clknet_0_*``, the roots of
the gated clocks' trees) against the VSS or VDD rail on M1 or M2, 29 a
clock net alone, and 63 another signal against a rail; 77 name a changed
net. The router marks kept wires of every window that it visits, and those
that it marks it tries to mend by ripping up their nets. With the guides
of the kept nets cleared it could not, and the same route run on (trial 2)
went 658, 343, 311, 273, 266 over five passes and was stopped. S16's own
route ended with no marker, and the sign-off command passes S16 and S17,
so these are the router's second reading of wires that it wrote.

Two other causes were tried and ruled out:

.. table::

   ======= ============================================== ==========================
   trial   change                                         markers after pass 1
   ======= ============================================== ==========================
   1       guides of untouched nets cleared                343
   3       and the 37,015 filler and decap cells taken     the same counts at 30% and
           out for the route (placed after S16's route)    60% of the pass; stopped
   4       and the non-default rules of the 83 kept        353
           clock nets lifted for the route
   ======= ============================================== ==========================

Attempt 2: every kept wire held
-------------------------------

The kept wires are held as fixed shapes, which the router neither marks
nor moves: every net but the changed ones becomes a special net whose
wiring is its own routing as special boxes (``flow/lib/hold_wires.tcl``,
the routing read from the block's DEF by ``scripts/flow/def_routes.py``).
In the ECO's own session that route converged (127, 20, 42, 10, 3, 1, 1, 0
markers) but the router then stopped with ``[ERROR DRT-0300] Preferred
access point is not found`` before writing its wires (trials 6 to 8, also
with every wireless net special). With the held nets' stored access points
taken off it passed that point and crashed (``double free or corruption``)
in its post-processing (trial 10), and ``-no_pin_access`` left the guides
unconnected (``DRT-0218``, trial 9). The route therefore runs in a session
of its own (``flow/stages/eco_route.tcl``) on the edited block's DEF and
the changed nets' guides, and the ECO's session encodes the routed nets'
wires back from that session's DEF. Trial 11 stopped on a wrong call of
the wire encoder, fixed for trial 12:

.. code-block:: text

   [INFO FLW-0167] ECO: guides of 22564 untouched nets cleared, 106 nets to route
   [INFO FLW-0171] ECO: wires of 22564 kept nets held as 452836 fixed shapes   (route session)
   [INFO DRT-0199]   Number of violations = 132.  ... 24, 27, 1, 1, 0
   [INFO FLW-0172] ECO: wires of 96 routed nets encoded

It changed the wires of the 106 nets and of no other (``wires changed: 82``,
24 new nets, ``changed and not expected: 0``), in 8 min on 4 threads and
5.3 GB. The other ten changed nets have one pin or none after the change,
so they carry no wire. But the sign-off command, run on a scratch copy
whose A1 slice folder held the trial's database and GDS (``--only
frozen,routing,drc,lvs,equiv,placement``), failed it:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 467 s
         fail rules/Corner_Spacing/M2: 1 ... _08142_ and change1_covered_quarter_3 at 27.312 65.007 um
         fail rules/Corner_Spacing/M3: 14 ... _05647_ and head_data[50] at 50.715 52.746 um, ...
   FAIL  drc          3 of 4 items passed, 876 s
         fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Every one of them is a changed net against a held wire. The router keeps
the corner-to-corner spacing of M2 and M3 (20 nm, against 18 nm of side
spacing) only between wires that it routes, not against fixed shapes.

Attempt 3: held wires, with the changed nets' neighbours free
-------------------------------------------------------------

Kept nets that share a global-route cell with a changed net keep their
guides and stay regular in the route session, so the router checks every
rule between them and the changed nets and may move them; all other wires
stay held. The nets that it moves are encoded back with the changed ones
and listed (``reports/eco_CHANGE_moved_nets.txt``). Trial 13:

.. code-block:: text

   [INFO FLW-0175] ECO: 549 kept nets share a routing cell with a changed net
   [INFO DRT-0199]   Number of violations = 594.  ... 385, 375, 2, 0
   [INFO FLW-0176] ECO: 89 of 549 neighbouring kept nets moved by the router
   [INFO FLW-0172] ECO: wires of 185 routed nets encoded

Against S16 the 106 changed nets and the 89 named neighbours changed, and no
other net (``changed and not expected: 89``, against 141 in the whole
route). It took 24 min 49 s on 4 threads, 8.4 GB at most, so on the slice
it saves memory and moves fewer nets but little time: the neighbours bring
back the router's own markers of A0's wires, which take three passes to
clear. The sign-off command failed it as it failed attempt 2, now along
the edge between free and held wires:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 273 s
         fail rules/Corner_Spacing/M2: 4 ... _09834_ and net7406 at 55.998 75.429 um, ...
         fail rules/Corner_Spacing/M3: 21 ... _05710_ and head_data[49] at 55.935 41.641 um,
               _06849_ and _07306_ at 52.371 55.469 um, ...
   FAIL  drc          3 of 5 items passed, 408 s
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Attempt 4: the neighbours' wires checked but not rerouted
---------------------------------------------------------

The neighbours of attempt 3 stay regular wires in the route session but
lose their guides, so that the router checks every rule against them and
should route only the changed nets, and the route is cut at nine passes
(``ECO_ROUTE_ITERATIONS=8``). Trial 14, on 6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 635.  ... 395, 384, 365, 360, 359, 359, ...
   [INFO FLW-0176] ECO: 16 of 549 neighbouring kept nets moved by the router
   [INFO FLW-0172] ECO: wires of 112 routed nets encoded

The 358 markers left name no changed net (``drc_markers.py``: 358
elsewhere), 48 of them name one of the 16 neighbours that the router moved
although they had no guides, and the sign-off command failed it again:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 279 s
         fail rules/Corner_Spacing/M2: 1 ...
         fail rules/Corner_Spacing/M3: 20 ...
   FAIL  drc          3 of 5 items passed, 310 s
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Each of the 21 routing failures pairs a held wire with a changed net (5)
or with a moved neighbour (16).

Outcome
-------

.. table::

   ========= =================================== ========= ============ ======= ============ ==============
   attempt   kept wires                          converged other nets   time    peak memory  sign-off
                                                           moved
   ========= =================================== ========= ============ ======= ============ ==============
   whole     every net rerouted along its guides yes       141          26 min  13.2 GB      PASS (S17, R3A)
   1         in place, guides cleared            no        not written  stopped n/a          not run
   2         all held                            yes       0            8 min   5.3 GB       FAIL, 15 + 6
   3         held, 549 neighbours free           yes       89           25 min  8.4 GB       FAIL, 25
   4         held, 549 neighbours checked only   no, cut   16           24 min  9.0 GB       FAIL, 21 + 11
   ========= =================================== ========= ============ ======= ============ ==============

Times are on 10 threads for the whole route and on 4 to 6 for the others;
the sign-off figures are the routing check's and the DRC deck's failures.
The cause of attempt 1's failure is found and answered by holding the
kept wires, but the router then breaks the corner-to-corner spacing of M2
and M3 against every wire that it holds, so none of the three attempts
gives a database that signs off. Change 2 keeps the whole-top route
(``eco_route_all`` in ``flow/rop_top/eco_change2.tcl``). The stage keeps
the held route as settings that no level uses (``eco_route_changed``,
``eco_hold_kept_wires``), for a next attempt that checks the routed nets
against the held wires with the sign-off deck's corner rule and frees the
held nets that they break, which has not been tried.

The four attempts ran on the slice's Change 1, not on the top's Change 2,
because R3 built no routed top. The cause that they
show lies in the router and the held shapes, not in the level.

Not done
--------

- No attempt has run on the top, so the top's own marker report after a
  short route, asked for on Change 2's 47 nets, is still to be written.
- The held shapes are drawn from the DEF's routing with the layer's or the
  non-default rule's width and the DEF's extensions. A held wire drawn
  narrower than it is would let the router come too close to it, which only
  the sign-off deck would show.

Own scripts seen to fail on bad input: ``wire_compare.py`` on a DEF cut
before its NETS section, ``def_routes.py`` on one cut inside it,
``drc_markers.py`` on a report with an unread line, and ``step_times.py``
on R3's step log, which holds the two ended route stages.

The top's route stage killed
----------------------------

R3, the rebuild from an empty build folder, ran the top's route
stage beside the trials. At 01:18 the kernel ended it (``Out of memory:
Killed process 23775 (openroad.bin) ... anon-rss:22668572kB``) while three
trial sessions were still running: an earlier kill by name had ended only their
wrapper shells. The stage was started again from its clock-tree database
at 02:13, and the trials' processes since carry an OOM score of 1000. It
was stopped by hand at 03:21, in its second pass (23,054 markers after the
first, 24.7 GB), since it could no longer end in time for a top trial.
