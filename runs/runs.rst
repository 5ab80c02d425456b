Runs
====

Every run that decided something, oldest first. Up to T8, timing is setup
at SS with the constraints' derates and uncertainty, clocks ideal, and hold
is at SS with ideal clocks too, so it is shown only for completeness. From S7
on, rows that reached sign-off give its setup slack at SS and hold slack at
FF on extracted parasitics with propagated clocks; other rows give the
flow's own figures at the stage named. Overflow is the global router's total.
DRC is the sign-off deck's count of judged markers (the router's own count
where the run did not reach sign-off). Area is standard-cell area without
welltaps, ties, fillers and decaps, and cells leave out the same. The RTL
changed between some runs, so figures of neighbouring rows do not all come
from one netlist.

.. table::

   ==== ========= ============== ====== ======== ======= ======== ====== ======== ====== ===========================
   run  level     stage reached  WNS ps TNS ps   hold ps overflow DRC    area um2 cells  record
   ==== ========= ============== ====== ======== ======= ======== ====== ======== ====== ===========================
   S1   rop_slice placement      +9.8   0        +19.6   0        n/a    2,828    18,566 ``slice_01_first_place``
   S2   rop_slice placement      +117.5 0        +19.7   n/a      n/a    3,090    19,588 ``slice_02_scan_enable``
   S3   rop_slice global place   n/a    n/a      n/a     n/a      n/a    n/a      n/a    ``slice_03_ci_supplies``
   T1   rop_top   global place   +72.4  0        +20.1   n/a      n/a    7,753    38,867 ``slice_03_ci_supplies``
   T2   rop_top   placement      +59.9  0        +19.7   n/a      n/a    7,946    39,438 ``top_01_long_legs``
   T3   rop_top   global route   +61.2  0        +19.7   0        n/a    8,481    42,057 ``top_01_long_legs``
   T4   rop_top   global route   +81.4  0        +19.7   0        n/a    8,480    42,021 ``top_01_long_legs``
   T5   rop_top   global route   +56.5  0        +19.8   0        n/a    8,503    42,320 ``top_01_long_legs``
   S4   rop_slice global route   +86.3  0        +19.6   0        n/a    3,002    18,056 ``place_both_levels``
   T6   rop_top   global route   +55.9  0        +19.7   0        n/a    8,619    42,728 ``top_02_spine``
   S5   rop_slice global route   +55.4  0        +19.6   0        n/a    3,221    19,359 ``place_both_levels``
   T7   rop_top   global route   +51.2  0        +19.9   0        n/a    8,671    43,326 ``place_both_levels``
   S6   rop_slice global route   +45.9  0        +19.7   0        n/a    3,245    19,487 ``place_final``
   T8   rop_top   global route   +23.0  0        +20.4   0        n/a    9,262    45,485 ``place_final``
   S7   rop_slice detailed route +1.9   0        +8.7    0        0 (rt) 3,531    21,269 ``slice_04_first_route``
   T9   rop_top   clock tree     n/a    n/a      n/a     n/a      n/a    n/a      n/a    ``top_03_slice_clock``
   S8   rop_slice sign-off       +70.4  0        -48.1   0        178    3,691    22,488 ``slice_05_first_signoff``
   S9   rop_slice clock tree     n/a    n/a      -113.1  n/a      n/a    n/a      n/a    ``slice_06_clock_and_scan``
   S10  rop_slice clock tree     n/a    n/a      n/a     n/a      n/a    3,708    23,243 ``slice_06_clock_and_scan``
   S11  rop_slice detailed route +9.2   0        +10.0   0        n/a    3,677    22,813 ``slice_06_clock_and_scan``
   S12  rop_slice sign-off       +14.7  0        +6.0    0        n/a    3,676    22,273 ``slice_07_signoff``
   S13  rop_slice sign-off       +14.7  0        +6.0    0        0      3,676    22,273 ``slice_07_signoff``
   S14  rop_slice sign-off, PASS +33.0  0        +8.1    0        0      3,671    22,207 ``slice_07_signoff``
   T10  rop_top   clock tree     n/a    n/a      n/a     n/a      n/a    n/a      n/a    ``top_04_first_route``
   T11  rop_top   global route   n/a    n/a      n/a     0        n/a    10,696   56,975 ``top_04_first_route``
   T12  rop_top   detailed route -155.0 -984.6   -231.6  0        n/a    10,720   57,311 ``top_04_first_route``
   T13  rop_top   detailed route -159.9 -759.3   -222.0  0        n/a    10,733   56,964 ``top_04_first_route``
   S15  rop_slice sign-off, PASS +74.8  0        +4.6    0        0      3,607    21,841 ``top_05_routed``
   T14  rop_top   detailed route -215.4 -26276.4 -191.7  0        n/a    10,769   57,392 ``top_05_routed``
   T15  rop_top   sign-off       -77.5  -402     -78.6   0        0      10,772   57,285 ``top_05_routed``
   T16  rop_top   global route   -162.2 -10476.0 -117.7  0        n/a    10,791   57,513 ``top_05_routed``
   T17  rop_top   clock tree     -121.1 -354.0   -118.3  n/a      n/a    10,818   57,165 ``top_05_routed``
   S16  rop_slice sign-off, PASS +74.8  0        +4.6    0        0      3,645    21,841 ``top_06_second_pass``
   T21  rop_top   sign-off       -73.5  -502     -89.8   0        0      10,920   57,845 ``top_06_second_pass``
   T18  rop_top   global route   -120.0 -44994.3 -65.6   0        n/a    11,506   61,174 ``top_06_second_pass``
   T19  rop_top   clock tree     n/a    n/a      n/a     n/a      n/a    n/a      n/a    ``top_06_second_pass``
   T20  rop_top   clock tree     +2.0   0        +9.3    n/a      n/a    11,113   59,153 ``top_06_second_pass``
   T22  rop_top   detailed route -78.7  -5,263   -35.5   0        n/a    11,325   59,999 ``top_07_power_grid``
   T23  rop_top   sign-off       +3.0   0        -49.5   0        0      11,374   60,172 ``top_07_power_grid``
   T24  rop_top   routed repair  n/a    n/a      +10.0   n/a      n/a    n/a      n/a    ``top_07_power_grid``
   S17  rop_slice sign-off, PASS +75.1  0        +4.3    0        0      3,645    21,841 ``slice_08_eco_change1``
   T25  rop_top   global route   -342.2 -614.9   -74.5   0        n/a    11,387   60,553 ``top_10_t25``
   T26  rop_top   sign-off       0.0    0        -49.4   0        0      12,238   72,260 ``top_12_t26``
   T27  rop_top   sign-off       0.0    0        +3.3    0        0      12,299   73,101 ``top_13_t27``
   T28  rop_top   sign-off       0.0    0        +3.3    0        0      12,299   73,101 ``top_13_t27``
   T29  rop_top   sign-off       0.0    0        +2.2    0        0      12,333   73,514 ``top_14_t29``
   R1   rop_slice sign-off, PASS +74.8  0        +4.6    0        0      3,645    21,841 ``release_1_0``
   R1   rop_top   sign-off       0.0    0        +2.2    0        0      12,333   73,514 ``release_1_0``
   R1A  rop_slice sign-off, PASS +75.1  0        +4.3    0        0      3,645    21,841 ``release_1_0``
   R1A  rop_top   sign-off       0.0    0        +2.2    0        0      12,333   73,514 ``release_1_0``
   R1C  rop_top   sign-off       0.0    0        +3.1    0        0      12,333   73,514 ``release_1_0``
   T30  rop_slice sign-off, PASS +74.8  0        +4.6    0        0      3,645    21,841 ``top_15_mesh``
   T30  rop_top   sign-off, PASS 0.0    0        +1.5    0        0      12,333   73,514 ``top_15_mesh``
   T30A rop_top   sign-off, PASS 0.0    0        +1.5    0        0      12,333   73,514 ``top_15_mesh``
   T30C rop_top   sign-off, PASS 0.0    0        +2.9    0        0      12,333   73,514 ``top_15_mesh``
   R2   rop_slice sign-off, PASS +74.8  0        +4.6    0        0      3,645    21,841 ``make_signoff_r2``
   R2   rop_top   sign-off, PASS 0.0    0        +1.5    0        0      12,333   73,514 ``make_signoff_r2``
   R2A  rop_slice sign-off, PASS +75.1  0        +4.3    0        0      3,645    21,841 ``make_signoff_r2``
   R2A  rop_top   sign-off, PASS 0.0    0        +1.5    0        0      12,333   73,514 ``make_signoff_r2``
   R2C  rop_top   sign-off, PASS 0.0    0        +2.9    0        0      12,333   73,514 ``make_signoff_r2``
   R3   rop_slice sign-off, PASS +74.8  0        +4.6    0        0      3,645    21,841 ``top_16_change2_route``
   R3A  rop_slice sign-off, PASS +75.1  0        +4.3    0        0      3,645    21,841 ``top_16_change2_route``
   S18  rop_slice ECO, FAIL      +68.3  0        +5.3    n/a      6      3,607    21,841 ``top_16_change2_route``
   R4   rop_slice sign-off, PASS +66.7  0        +8.2    0        0      3,658    21,974 ``r4_layout``
   S19  rop_slice ECO, stuck     +64.0  0        +7.0    n/a      307 rt 3,620    21,974 ``r4_layout``
   S20  rop_slice ECO            +64.0  0        +7.0    n/a      0 (rt) 3,620    21,974 ``r4_layout``
   R4A  rop_slice sign-off, PASS +70.0  0        +7.0    0        0      3,658    21,974 ``r4_layout``
   T31  rop_top   detailed route -111.1 -1,287.9 -22.5   0        2944rt 12,076   70,325 ``r4_layout``
   R5   rop_slice sign-off, PASS +66.7  0        +8.2    0        0      3,658    21,974 ``r5_top``
   R5A  rop_slice sign-off, PASS +70.0  0        +7.0    0        0      3,658    21,974 ``r5_top``
   T32  rop_top   sign-off, FAIL -37.2  -109.8   -10.0   0        0      12,152   71,364 ``r5_top``
   R6   rop_slice sign-off, PASS +66.7  0        +8.2    0        0      3,658    21,974 ``r6_top``
   R6A  rop_slice sign-off, PASS +70.0  0        +7.0    0        0      3,658    21,974 ``r6_top``
   T33  rop_top   sign-off, FAIL 0.0    0        +2.4    0        0      12,221   72,316 ``r6_top``
   T34  rop_top   sign-off, PASS 0.0    0        +2.6    0        0      12,221   72,316 ``r6_top``
   T34A rop_top   sign-off, PASS 0.0    0        +2.6    0        0      12,221   72,316 ``r6_top``
   T34C rop_top   sign-off, FAIL 0.0    0        +1.7    0        0      12,221   72,316 ``r6_top``
   T35  rop_top   sign-off, PASS 0.0    0        +3.5    0        0      12,222   72,319 ``r7_top``
   T35A rop_top   sign-off, PASS 0.0    0        +3.5    0        0      12,222   72,319 ``r7_top``
   T35C rop_top   sign-off, PASS 0.0    0        +3.2    0        0      12,222   72,319 ``r7_top``
   ==== ========= ============== ====== ======== ======= ======== ====== ======== ====== ===========================

For S1 to T8, WNS is the placement figure. Where a global route was run, its own WNS was
-26.4 ps (S1), +17.7 ps (T3), +36.3 ps (T4), +28.4 ps (T5), +47.5 ps (S4),
+19.0 ps (T6), +20.4 ps (S5) and -12.7 ps with TNS -15.5 ps (T7), +15.9 ps (S6) and +7.0 ps (T8). S3 is the CI check that found unconnected supplies, T1
stopped in repair on stale parasitics, and T5 tried a placement density of
0.45, which was dropped. The trial synthesis counts are in
``synth_counts.rst``.

Pictures of the placed slice and top, and the routing usage of both after
global route, are ``rop_slice_place.png``, ``rop_top_place.png``,
``rop_slice_groute_usage.png`` and ``rop_top_groute_usage.png``. The routed
slice of S14 is ``rop_slice_final.png``, and the top of T12 after its clock
tree is ``rop_top_cts.png``. S9 to S11 and T9 and T10 stopped before detailed
routing or in it; their figures are the flow's at the stage named. The main
figures of the signed-off slice are recorded in ``signoff.csv``.

S15 to T17 (``top_05_routed``): S15 is the slice rebuilt with the repair
stage's clock wires on M5, signed off again after its GDS was written anew
by the same flow (S15b, same figures). T14 and T16 give their global-route
figures; T14 was stopped after the detailed router's second pass (4,779
violations) and T16 in its first. T15 is the first routed top: router 0
violations, sign-off DRC 0 judged on 308 of 1,536 windows; its WNS and TNS
are sign-off's at SS, its hold at FF (-95.3 ps at SS). T17 is the top of
the floorplan with the slice columns moved west, made by a ``make`` that
was meant only to check T15's spare cells and found the floorplan changed;
it was stopped at the start of detailed routing, and T15's final database,
which that make did not reach, stayed as it was. The routed top of T15 is
``rop_top_final.png``.

S16 to T21 (``top_06_second_pass``): S16 and T21 are ``make signoff`` from a
clean checkout of commit 8b5bd8b, both levels rebuilt to GDS and signed off,
with the project's checks after them. T18 (commit 7d6e039, head queues in
the distributor) was stopped in detailed routing for the read-pointer copy
that its global route asked for. T19 (commit ef3a84c) stopped in its scan
stage on a clock gate that the tree builder had left without a clock, and
T20 (commit f483807) reached the end of its clock-tree stages and was
stopped before routing, when the time of this pass ran out; its figures are
the flow's at placement estimates (hold at SS and FF together).

T22 to T24 (``top_07_power_grid``): T22 is HEAD's top on the flow of commit
f483807, continued from T20's clock-tree database; its figures are the
flow's at global route, and it was stopped in the third pass of detailed
routing (2,818 violations) to give its cores to T23. T23 (commit 93e8750)
has the new power grid and setup repair at global route, and is routed and
signed off in both modes; its global-route figures were WNS -0.1 ps and
hold -55.5 ps. T24 ran the routed repair stage on T23's routed database:
hold went from -49.5 ps to +10.0 ps at placement (1,929 buffers), and its
detailed route was stopped at 1,519,892 violations in its first pass. The
global-route picture of T23 is ``rop_top_groute_t23.png``. The cause of
T24's violations, and tests of the stage on copies of T23's database, are in
``top_08_routed_repair``.

Flat timing of T23 with S16 (``top_08_flat_timing``) was run again after the
flat script took sign-off's port references and clock-gate arcs. It is no
run of its own and has no row above.

The top's IR check was reworked on T23's database (``top_08_ir_check``).
The grids compared there were rebuilt on copies of that database and only
analysed, so none of them is a run.

T25 (``top_10_t25``) ended in its detailed route with the session (3,702
violations after the first optimization pass); its figures are the global
route's, after setup repair.

T26 (``top_12_t26``) is the top with scan chain ends at the ports, hold
margins from the global route and Vt swaps on the routed database. Its
figures are sign-off's: setup 0.0 ps at SS in func, hold -49.4 ps at FF at
472 endpoints; its area and cells are the flow's counts at its final
stage.

T27 (``top_13_t27``) is T26's routed top through the routed repair (hold and
electrical repair on its extraction, then a whole detailed route along the
kept guides) and the swap stage; T28 is T27's routed repair with the swap
stage's slew swaps. Both are signed off in both modes: hold +3.3 ps at FF,
setup 0.0 ps at SS; T27 misses data slew at 13 pins, T28 passes it, and
both miss only the clock row and IR drop besides. Area and cells are the
flow's counts at the final stage.
A1 of the top on T28 (same record): with Change 2, 22 spare gates wired in
and the whole top routed again, its own sign-off ends SIGNOFF OPEN with
28 checks passed (frozen, equivalence to the patched RTL and the cell goals
among them), hold +3.9 ps at FF, setup 0.0 ps, and the clock and IR rows
open as A0's. Without Change 2 (A0's database, A1 slice GDS), its first run
failed only on its configuration's ``[frozen]`` table, which compared A0's
database with itself.

T29 (``top_14_t29``) is T26's routed top through the routed repair with
clock leaves: port registers clocked over 36 ps before the mean, and clock
pins over 58 ps of slew, get leaf buffers of their own before its hold
repair, which now also times the scan hops and keeps 6 ps more margin
behind the slices' outputs. Its sign-off ends SIGNOFF OPEN with only IR
drop open: port skew 33.9 ps at SS, clock slew 50.8 ps at TT, hold +2.2 ps
at FF, setup 0.0 ps at SS, in both modes. Area and cells are the flow's
counts at the final stage.

S17 is A1 of the slice (``slice_08_eco_change1``), which is Change 1 wired into S16's
routed database by ``make eco-slice``: 24 spare gates, 106 nets routed
again, no cell added, moved or resized. Its own sign-off configuration
passes with setup +75.1 ps at SS, hold +4.3 ps at FF, 0 router violations
and 0 judged DRC markers, on S16's cells and area. The new path into
``u_issue.issue_valid`` keeps +279.6 ps of setup at SS and +70.5 ps of hold
at FF.

R1 is the release run (``release_1_0``): ``make`` from a clean checkout of
commit 30bdad4, with the sign-off command on every configuration. R1 is A0
(the slice and the top), R1A is A1 without Change 2 (the A1 slice, and A0's
top database with the A1 slices' GDS), R1C is A1 of the top with Change 2
(22 spare gates wired in, the whole top routed again in detail). R1's slice
and top are S16's and T29's databases byte for byte, and R1A's slice is
S17's. Every top configuration ends SIGNOFF OPEN with only IR drop open;
both slice configurations pass. Area and cells are the flow's counts at the
final stage (the ECOs add no cell).

T30 (``top_15_mesh``) is R1's routed top (T29's) with the mesh stage
(``5_4_mesh``): M9 laid again at a ninth of the bump pitch from the bump
columns, M7 straps of alternate nets between the slice grid's pairs over the
slices, and staggered bump columns. T30A is A1 of it without Change 2 (its
database with the A1 slices' GDS) and T30C A1 with Change 2 (22 spare gates,
the whole top routed again in detail, 0 violations). Sign-off reads 1.76% on
VDD and 1.64% on VSS for the top's IR drop (R1: 3.07% and 3.17%), and the
top passes; hold at FF moved from +2.2 ps to +1.5 ps in A0. The slice row
is S16's database signed off again on the GDS that make wrote again.

R2 (``make_signoff_r2``) is ``make signoff`` from a clean checkout of
commit 58d9b15 with an empty build folder, on the Makefile that no longer
runs the routed repair again for "unknown reasons", with every sign-off
run and project check that it holds. R2 is A0 at both levels, R2A A1
without Change 2 and R2C A1 of the top with Change 2, as for R1. It was
stopped once in Change 2's ECO and started again with the same command,
which made only what was left, and it ended with exit status 0: all five
sign-off runs SIGNOFF PASS, and check-final, check-spares, check-ir-top,
flat-timing, fourstate and scan-flush pass. Its databases are S16's and
T30's (A0), S17's and T30C's byte for byte, and its sign-off figures and
notes are those of their runs.
Area and cells are the flow's counts at the final stage.

R3 rebuilt the slice from an empty build folder while the Makefile was
being changed for the release run; no stage's hashed inputs differ from
R2's. The slice in A0 (R3) and A1 (R3A) went to GDS with its views and the
A1 slice's own views, and was signed off under ``--release`` with R2's
figures. Its top was ended by the kernel's OOM killer in the route stage
while slice trials ran beside it, started again, and stopped by hand in
the route's second pass, when it could no longer end in time for a top
trial.
S18 is trial 12 of ``top_16_change2_route``: Change 1 wired into S16 with
only its nets routed, beside the held wires of every other net. Its WNS and
hold are the ECO stage's own figures (setup at SS, hold at FF, on its
extraction), its DRC the sign-off deck's judged markers, and its routing
check failed on 15 corner-spacing markers, in a
run of the frozen, routing, DRC, LVS, equivalence and placement checks only.

R4 lays both levels out again on the RTL of commit dc5f742 from an empty
build folder. S19 is Change 1's ECO with the route of the changed nets
beside the kept wires, which stopped changing at 307 router markers, and
S20 the same change routed again as a whole in a copy of the tree on 6
threads; their WNS and hold are the ECO stage's own. R4A is A1 of the slice
built by ``make eco-slice THREADS=8`` with the whole route. T31 is R4's top,
stopped in the third pass of its detailed route; its WNS, TNS and hold are
those after the route stage's global route and repair, and its DRC the
router's count after that pass.

R5 goes on in R4's build folder at commit 755e6ca. R5 and R5A are both
slices signed off again, with R4's databases and figures. T32 is T31's top
taken from its clock tree database through the route stage, the routed
repair, the swap, mesh and final stages; its WNS, TNS and hold are the
sign-off command's (setup at SS, hold at FF), which fails it on slack and
on one port register's clock arrival. Its routed layout is
``rop_top_final_r5.png``.
