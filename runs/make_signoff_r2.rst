Run R2: ``make signoff`` from a clean checkout
=============================================

R2 is ``make signoff`` on a clean clone of commit 58d9b15 with an empty
build folder: both levels from the RTL to GDS, A1 of both levels with and
without Change 2, the sign-off command on all five configurations and the
project's checks, as one command. No earlier run did this to its end since
T21: R1 started from a build folder that an earlier commit had laid, and
T30's last stages and all A1 steps ran by hand (``runs/release_1_0.rst``,
``runs/top_15_mesh.rst``), because make wanted to run the top's routed
repair again for "unknown reasons".

Result: R2 ran to its end with exit status 0. All five sign-off runs end
in SIGNOFF PASS (the slice A0 and A1, the top A0, A1 and A1 with Change 2)
and all six project checks that ``make signoff`` runs pass. The command was
stopped once, in Change 2's ECO, and started again the same way; the
second start made only what the first had not finished.

The make fault
--------------

With ``.SECONDARY:`` and no prerequisites, GNU make 4.4.1 treats every
target as intermediate. When one of the top's databases after the route
stage was missing, make then ran the stage before it again too, and
``--debug=why`` named no prerequisite:

.. code-block:: text

   Makefile:193: update target 'build/rop_top/5_2_repair.odb' due to: unknown reasons

That is what happened in T30: the mesh database did not exist yet, and
make wanted the routed repair again (1.5 h of work, to the same database).
It also hits a make that is stopped in the swap or mesh stage and started
again.

``scripts/flow/make_probe.sh BUILD [MAKEFILE]`` shows it without running a
stage: it lays a copy of the tracked files and of a built build folder
with every date kept and only the files that the stamps read filled in,
brings it up to date with stand-ins for openroad and the GDS merge
(``scripts/flow/standin``), removes one of the top's databases after the
route stage, runs ``make final-top`` again and compares the stages that
ran with the missing one and those after it. On R1's clean build (T30),
with the Makefile of commit 332e190 (``.SECONDARY:``), it fails (long
lines cut at "..."):

.. code-block:: text

   FAIL 5_route.odb missing: ran '', expected 'rop_top 5_route rop_top 5_route_extract ...'
   ok   5_2_repair.odb missing: ran 5_route_extract 5_route_clock_SS 5_route_clock_FF 5_2_repair 5_2_repair_extract 5_3_swap 5_4_mesh final gds
   FAIL 5_3_swap.odb missing: ran 'rop_top 5_route_extract rop_top 5_route_clock_SS rop_top 5_route_clock_FF rop_top 5_2_repair ...'
        Makefile:193: update target 'build/rop_top/5_2_repair.odb' due to: unknown reasons
   FAIL 5_4_mesh.odb missing: ran 'rop_top 5_route_extract rop_top 5_route_clock_SS rop_top 5_route_clock_FF rop_top 5_2_repair ...'
        Makefile:193: update target 'build/rop_top/5_2_repair.odb' due to: unknown reasons
   ok   final.odb missing: ran final gds

A missing route database was not made again at all (an intermediate file
is made only for a target that needs it), and a missing swap or mesh
database made the routed repair run again. Commit 58d9b15 puts
``.NOTINTERMEDIATE:`` in place of ``.SECONDARY:``; the probe then passes
on the same build:

.. code-block:: text

   ok   5_route.odb missing: ran 5_route 5_route_extract 5_route_clock_SS 5_route_clock_FF 5_2_repair 5_2_repair_extract 5_3_swap 5_4_mesh final gds
   ok   5_2_repair.odb missing: ran 5_route_extract 5_route_clock_SS 5_route_clock_FF 5_2_repair 5_2_repair_extract 5_3_swap 5_4_mesh final gds
   ok   5_3_swap.odb missing: ran 5_2_repair_extract 5_3_swap 5_4_mesh final gds
   ok   5_4_mesh.odb missing: ran 5_4_mesh final gds
   ok   final.odb missing: ran final gds

The probe's stand-ins touch files only, so it shows what make decides, not
what the stages do; it reads only the top's stages after routing.

The same commits change three more things that decide whether a stopped
``make signoff`` can go on where it stopped:

- Each stage writes its database under another name and renames it
  (``save_stage`` in ``flow/lib/load.tcl``), so a run stopped while it
  writes leaves no database that make takes as done.
- Each sign-off run of ``make signoff`` is a target of its own
  (``build/signoff/NAME.pass``), made only when the run ends in SIGNOFF
  PASS, and standing while its databases and the content of every tracked
  file but the records and documents stay as they were. Any other verdict
  leaves no mark, so the run is made again. ``SIGNOFF_ARGS`` passes ``-j``
  and ``--record`` to each run.
- Change 2's ECO hangs on the content of its patched constraints, not on
  the date of the A1 copy of the tracked files, which is laid again on any
  change (a document's too). With stand-in stages, a change of the README
  now lays the copies again and runs neither the ECO nor a sign-off run.

How R2 runs
-----------

.. code-block:: text

   git clone main; build -> an empty folder
   make signoff THREADS=10 SIGNOFF_ARGS="-j 14 --record"      started 06:57

``THREADS=10`` is R1's setting: it reaches the routed repair and the ECOs,
which take their thread count from it; the other stages keep their levels'
own counts (8 for the slice, 14 for the top). The ECO of Change 2 ran on 11
threads in R1, so R2's A1 with Change 2 was not compared with R1's; it
equals T30C's, whose ECO ran on 10.

Times of the steps, from the dates of their logs (the clock of the build
machine, 26 December):

.. code-block:: text

   06:57  start, clean clone of 58d9b15, empty build folder
   07:22  the slice to GDS and its SS, TT and FF views           25 min
   07:38  the top, synthesis to the clock tree stage (4_cts)     16 min
   09:23  the top's route stage (5_route)                        1 h 45 min
   11:23  the top's extraction, clock probes at SS and FF and
          routed repair with its whole detailed route (5_2_repair,
          ten passes: 23,789, 4,585, 3,063, 161, 23, 9, 9, 1, 1, 0
          violations, as in R1)                                  2 h 00 min
   11:30  swap, mesh and final stages, the top's GDS             7 min
   11:30  Change 1's ECO on the slice (make eco-slice) begins

Same bytes as the runs before
-----------------------------

Every database that R2 had written by then equals the same database of R1
and T30 byte for byte (MD5, against the clean build of R1 and T30):

.. code-block:: text

   rop_slice  1_synth.odb, 2_floorplan.odb, 3_1_global.odb, 3_place.odb,
              4_cts.odb, final.odb; abstract rop_slice.lef,
              rop_slice_SS.lib, rop_slice_FF.lib              = S16 (R1)
   rop_top    1_synth.v, 1_synth.odb, 2_floorplan.odb, 3_1_global.odb,
              4_cts.odb, 5_route.odb, 5_2_repair.odb,
              5_3_swap.odb                                    = T29 (R1)
   rop_top    5_4_mesh.odb, final.odb, final.def, final.v   = T30

So R2's A0 is T30 at both levels, on the flow of the commit that it was
cloned from.

Change 1's ECO (11:30 to 11:46, 16 min) gave S17's database byte for byte
(``rop_slice_a1`` final.odb, final.def, final.v), and A1 of the top without
Change 2 is A0's database (``rop_top_a1`` final.odb = T30), with the A1
slices' GDS merged. Change 2's ECO began at 11:47.

How R2 was stopped and went on
------------------------------

R2 was stopped in Change 2's ECO (1 h 46 min in R1), before any sign-off
run, at 12:06, 19 minutes into the ECO (60% of its detailed route's first
pass). The build steps of ``make signoff`` (``final-slice abstract-slice
final-top eco-slice eco-top eco-top-change2``) were then run with the
stand-in stages of ``scripts/flow/make_probe.sh`` on a copy of R2's build
folder that keeps every date, in a clone of 58d9b15: only Change 2's ECO
and its GDS ran, for the one reason "target does not exist".

The same command was then started again in the same clone and build folder
at 12:16, and it ran exactly that: Change 2's ECO and its GDS, then the
five sign-off runs and the project's checks, and ended with exit status 0
at 15:56. Its output before and after the stop is
``make_signoff_r2/make_part1.log`` and ``make_signoff_r2/make_part2.log``;
the first ends in "Terminated" in the ECO, the second starts with it.

.. code-block:: text

   12:16  make signoff again, same clone and build folder
   14:15  Change 2's ECO (detailed route 1 h 53 min on 10 threads,
          0 violations, 0 antenna violations) and its GDS    1 h 59 min
   14:18  signoff run signoff/rop_slice.toml                  3 min
   14:43  signoff run signoff/rop_top.toml                    25 min
   14:46  signoff run signoff/rop_slice_a1.toml               3 min
   15:12  signoff run signoff/rop_top_a1.toml                 25 min
   15:37  signoff run signoff/rop_top_a1_change2.toml         25 min
   15:56  check-final, check-spares, check-ir-top, flat-timing,
          fourstate, scan-flush                              19 min

``/usr/bin/time`` of the second part: 3 h 40 min 27 s elapsed, 934% of a
core on average, 27.8 GB at most (the ECO's detailed route), exit status
0. The first part ran 5 h 09 min, of which the last 19 min were the ECO
that was stopped, so R2's work from an empty build folder to its end took
about 8 h 30 min on this machine with these thread counts.

Change 2's ECO gave the database of T30C byte for byte (``rop_top_a1_change2``
final.odb, MD5 c152e678..., against the clean build of R1 and T30).

The sign-off runs
-----------------

Each run's whole output is in ``make_signoff_r2/signoff_NAME.out``; the
last lines:

.. code-block:: text

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rop_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rop_top_a1_change2: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` each run wrote its figures to ``runs/signoff.csv`` of the
clone; the file came out equal to the one of commit 58d9b15, which holds
T30's figures and the slice's from its run again on T30's build, so every
recorded figure of R2 is the figure of those runs: setup 0.0 ps at SS and
hold +1.5 ps at FF in the top's A0 and A1 without Change 2, hold +2.9 ps
at FF with Change 2, setup +74.8 ps and hold +4.6 ps in the A0 slice and
+75.1 ps and +4.3 ps in the A1 slice, power 745.7 mW (A0) and 746.0 mW (A1
with Change 2). Each run's ``report.json`` was compared with the one of
the same configuration in the clean build of R1 and T30 (T30's runs for
the slice and the three tops, R1's for the A1 slice), with the build
folders' paths taken out: every check's verdict, items, notes and figures
are the same, and only the checks' run times and the bench's RTL
simulation time (a figure that is not recorded) differ. So the notes are
T30's too, among them the four surviving mutants of the top's bench
(``read_data[24]``, the merge's empty term, ``req_armed`` and ``armed``),
and the DRC's 308 of the top's 1,536 windows.

The project's checks
--------------------

All six passed (``make_part2.log``):

.. code-block:: text

   floorplan rop_slice on final: utilization 52.2%, 0 of 13 checks failed
   floorplan rop_top on final: utilization 70.4%, 0 of 15 checks failed
   ok   spare area at least 2.0% of standard-cell area   84.8 of 3606.6 um2, 2.35%, 619 gates and 118 flops   (slice)
   ok   spare area at least 2.0% of standard-cell area   268.7 of 12333.3 um2, 2.18%, 1920 gates and 384 flops (top)
   ok   spare outputs unloaded, QN only on chain links   0 open, 384 chain links (4 through a scan_en gate to a slice); 0 faults
   ok   spare flops clocked by clk or reg_clk, SE on scan_en 384 flops, 383 on clk, 1 on reg_clk; 0 faults
   ok ir-top VDD u_slice3: 0.92% (6.5 mV) at (557.5520, 1.4370), at most 2.0%      (worst of VDD)
   ok ir-top VSS u_slice7: 1.43% (10.0 mV) at (584.4320, 234.9870), at most 2.0%   (worst of VSS)
   ok flat func SS: setup 0.0 ps (0 endpoints), TNS 0.0 ps, hold 5.9 ps (0 endpoints)
   ok flat func FF: setup 145.8 ps (0 endpoints), TNS 0.0 ps, hold 2.3 ps (0 endpoints)
   ok flat shift SS: setup 368.8 ps (0 endpoints), TNS 0.0 ps, hold 5.9 ps (0 endpoints)
   ok flat shift FF: setup 628.2 ps (0 endpoints), TNS 0.0 ps, hold 2.3 ps (0 endpoints)
   fourstate: pass
   scan flush rop_slice: 8 chains, 1384 shift cycles, pass
   scan flush rop_top: 16 chains, 8594 shift cycles, pass

(The lines are cut to the figures; the annotations in parentheses are not
in the log.)

Worst paths and pictures
------------------------

``worst_paths_r2.rst`` holds the worst setup path at SS and hold path at FF
of each mode, for the A0 slice, the A0 top and the top's A1 with Change 2,
written by ``scripts/report/worst_paths.py`` from R2's sign-off folders
(on a folder whose report ends in a path without a slack line it exits 1
with "FAIL worst_paths: ... the last path has no slack line", as tried on
a cut report before the excerpts were written).
The top's worst setup path in func is a scan lockup latch that borrows
(0.0 ps); the worst one that borrows from no latch among those that the
report lists is +368.8 ps, and the report lists only a few paths of each
group, so that figure is not the design's worst flip-flop endpoint.

The pictures of the routed levels are the same files as before:
``scripts/flow/layout_image.py`` on R2's top DEF with
``IMAGE_LAYERS="OUTLINE M4 M5 M6 M7"`` gives ``rop_top_final_t30.png``
byte for byte, and the slice's final stage drew ``rop_slice_final.png``
byte for byte.

What R2 shows
-------------

One ``make signoff`` from a clean checkout of commit 58d9b15 and an empty
build folder built both levels to GDS in A0 and A1, with and without
Change 2, gave SIGNOFF PASS on all five sign-off configurations, and
passed every project check that it runs. It was stopped once and started
again with the same command; the second start made only what the first
had not finished. It does not show that one uninterrupted run gives the
same (the stop lost 19 minutes of the ECO and nothing else), nor anything
about a checkout other than 58d9b15; the commits after it change records,
documents and scripts that ``make signoff`` does not run.
