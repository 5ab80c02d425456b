The routed repair's detailed route
==================================

Run T24 took T23's routed top through the routed repair stage
(``flow/stages/routed_repair.tcl``). Hold repair went from -49.5 ps to
+10.0 ps with 1,929 buffers, and the detailed route that followed was
stopped in its first pass::

   [INFO RSZ-0032] Inserted 1929 hold buffers.
   [INFO FLW-0152] routed repair: 2197 cells new or changed, 3914 nets to route again (1973 had wires)
   [INFO DRT-0157] Number of guides:     652354
   [INFO DRT-0184] Done with 286364 vertical wires in 23 frboxes and 230038 horizontal wires in 9 frboxes.
       Completing 20% with 325573 violations.
       Completing 60% with 1519892 violations.

T23's own detailed route, which started from nothing, read 639,741 guides,
assigned 281,208 and 226,727 wires, and stood at 1,799 violations at 20%.

Cause
-----

Two faults of the stage are shown, and a third is not yet found.

The routed database keeps the global route's guides. On T23's
``5_route.odb`` all 59,673 routed nets have both wires and guides (639,741
guides). The detailed router takes every net with guides as a net to route,
so T24's router read guides for the whole top and assigned tracks to all of
it: it started over on every net, not on the 3,914 that the repair changed.

The detailed placement after repair could move any cell. It moved 256 cells
that repair had not touched (2,197 cells new or changed against 1,941 new),
and each of their nets lost its wires.

The guides are not the cause of the violations, though. With both faults
fixed, the first pass still read 336,387 violations at 20%, as T24 did. The
router's first pass was then run on windows of the die, with everything
outside the window deleted (scratch scripts, not in the repository):

.. table::

   ============================================ ======== ====== =================
   window, database                             nets     routed violations, pass 1
   ============================================ ======== ====== =================
   spine, 60 x 60 um, T23 as routed             3,007    1      0
   same, every net keeping its guides           3,007    all    0
   slice 1 edge, 170 x 40 um, T23 as routed     900      1      8
   merge buffers, 60 x 60 um, T23, wires cut    2,531    132    233
   merge buffers, after the stage's repair      2,632    147    86,032
   ============================================ ======== ====== =================

So the router keeps T23's wiring and reroutes 132 cut nets in the busiest
window with an ordinary first pass, but the same window after the stage's
repair (101 hold buffers and 12 repeaters in the whole top) reads 86,032
violations and ends with ``[ERROR DRT-0206] checkConnectivity error``: 335
nets are left open, more than were routed. Most of the router's markers
name the scan-enable nets of ``u_merge.g_slice[2]`` (``net31730`` 27 times,
``net31729`` 12), which the repair did not change, next to the D pins of the
flops that got hold buffers, such as ``entry[946]`` at (437.47, 91.75) on M2.
What the repair does to the database that causes this is not yet found.
These leads are open:

- The incremental global route leaves pins of the new nets outside their
  guides: 30 of the 172 nets, for example ``hold37412/Y`` at (446.29,
  91.13) with its first guide from 446.31. A try that gave each such net one
  guide over its pins on every layer made no difference (74,284 violations
  at 90% of the pass, against 74,377), and was dropped.
- The repair names nets that T23 did not have: ``merge_pix_beat[45]`` (14
  pins) is among the open nets.
- With the guides kept on every net, the same window stopped on
  ``[ERROR DRT-0222] Pin hold36930/A is not visited by any guide``, at a
  cell that repair had not touched.

The layer settings of the stage are those of the route stage (signal M2 to
M7, clock M4 to M7, the same global-route adjustments), the clock nets keep
their non-default rules from the database, and the routed database holds no
filler or decap cells (fillers go in at the final stage), so
``remove_fillers`` has nothing to do. Repair runs on wire-load estimates for
the nets that it changes (EST-0027), since only the extracted parasitics are
loaded.

Fix, so far
-----------

The stage now locks every cell that repair left alone while the new and
resized cells are legalized, and clears the guides of every net that still
has wires before the detailed route. On a copy of T23's ``5_route.odb`` at
4 threads, with the hold budget cut to 0.05% of the cells:

.. table::

   =============================== ============= ================
   figure                          T24           fixed stage test
   =============================== ============= ================
   hold buffers (and repeaters)    1,929 (12)    101 (12)
   cells new or changed            2,197         113
   nets routed again (with wires)  3,914 (1,973) 172 (59)
   guides read by the router       652,354       1,966
   wires in track assignment       516,402       1,401
   violations at 20% of pass 1     325,573       336,387
   =============================== ============= ================

The test's router was stopped at 20% of its first pass, 19 minutes into the
run, by the rule that a test route is stopped once its violations pass a
few thousand. Its pin access took 5 minutes and the first 10% of the pass
2.5 minutes.

Not done
--------

The stage is still not safe to run: the violations come from the repair's
changes, and their cause is open. No detailed route of the fixed stage
finished, so slack, wire changes of untouched nets and the stage's run time
are unchecked. The types of the markers are not known either: the window's
pass ends in ``DRT-0206`` before the router writes its report, even with
``-drc_report_iter_step 1``. The stage stays out of the top's chain (``make repair-top``).

Outcome
-------

The stage was rewritten for run T27 (``top_13_t27``): it keeps no wire,
routes the whole top again in detail along the routed database's global
route guides (new guides only for the nets that the repair changed), and
places fillers and decaps before that route. T27's route converged in ten
passes like the route stage's own. The cause of the violations recorded
above was not found.
