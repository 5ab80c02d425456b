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
threads in R1, so R2's A1 with Change 2 is not R1's byte for byte.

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

Where R2 stands
---------------

R2 was stopped in Change 2's ECO (1 h 46 min in R1), before any sign-off
run, to go on with the same command in the same clone and build folder.
With the Makefile of commit 58d9b15, make then runs only what has no
database or mark yet: Change 2's ECO, the five sign-off runs (each with
``-j 14 --record``) and the project's checks. The make was ended at
12:06, 19 minutes into the ECO (60% of its detailed route's first pass).
The build steps of ``make signoff`` (``final-slice abstract-slice
final-top eco-slice eco-top eco-top-change2``) were then run with the
stand-in stages of ``scripts/flow/make_probe.sh`` on a copy of R2's build
folder that keeps every date, in a clone of 58d9b15: only Change 2's ECO
and its GDS ran, for the one reason "target does not exist". No sign-off
figure of R2 exists yet; the README's figures stay T30's, which R2's databases repeat
byte for byte so far.
