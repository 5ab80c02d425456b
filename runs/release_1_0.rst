Release 1.0: run R1, every level and revision from a clean checkout
===================================================================

R1 is the release run: both levels to GDS, A1 of both levels with and
without Change 2, the sign-off command on all five configurations and the
project's checks, from a clean clone of commit 30bdad4 with its own build
folder. Later commits change documents and records only, so R1's figures
are those of the release.

How it ran
----------

The clone's build folder had been laid by ``make`` from commit 51213f3
(the slice to its GDS and views, the top to its route stage, stage for
stage as ``make signoff`` orders them). Commit 30bdad4 changes none of the
files that those stages hash, so the stamps matched and nothing before the
top's routed repair was built again. The rest ran with ``THREADS=10``
(the routed repair's thread count, as in T29; the top's other stages take
14 from the level's setup, and Change 2's ECO ran on 11), in the order of
``make signoff``, with runs side by side where memory allowed:

.. code-block:: text

   18:49  make -j2 THREADS=10 final-top eco-slice     1 h 56 min, peak 28.4 GB
            top: clock probe at SS and FF, routed repair, swap, final, GDS
            slice: Change 1's ECO and its GDS (14 min of detailed route)
   19:26  signoff run --record -j 4 signoff/rop_slice.toml          7 min
   19:33  signoff run --record -j 4 signoff/rop_slice_a1.toml       7 min
   20:15  make handoff LEVEL=rop_slice, A0 and A1                   3 min
   20:45  make eco-top (A0's top with the A1 slice's GDS)           1 min
   20:46  make THREADS=11 eco-top-change2                           1 h 46 min, peak 27.4 GB
   20:47  signoff run --record -j 4 signoff/rop_top_a1.toml         1 h 13 min
            beside it: make layer-compare of both levels (A1 without
            Change 2), make spare-inventory of A0
   22:01  make check-final, check-spares, flat-timing, fourstate, scan-flush
   22:14  signoff run --record -j 4 signoff/rop_top.toml            1 h 13 min
   22:32  signoff run --record -j 9 signoff/rop_top_a1_change2.toml 36 min
            beside it: make layer-compare of A1 with Change 2, make
            spare-inventory of A1, make handoff of the top's A1 with Change 2
   23:27  make flat-timing, check-ir-top, make handoff of the top's A0

``make flat-timing`` at 22:01 failed at once in each of its four runs,
with ``FAIL missing build/signoff/rop_top/parasitics/SS.spef``: it reads the
A0 top sign-off's parasitics, and that run, which ``make signoff`` orders
before it, had not been started yet. It was run again after that sign-off
run; the results below are that run's. ``make check-ir-top`` likewise reads
both A0 sign-off runs' output and ran after them.

The slice's sign-off runs were first compared with an out-of-date copy of
the lock (from before the die-area goals were locked) and failed only
their lock check. With the current lock both runs were made again, and
those are the runs above. A top sign-off run
needs up to 15 GB and a detailed route of the top up to 28 GB, so no top
sign-off ran beside the routed repair's detailed route; the A1 top's and,
for its last 18 minutes, A0's ran beside Change 2's, each with the higher
out-of-memory score; the kernel ended no process in R1.

Same bytes as the runs before
-----------------------------

Every database of R1 that an earlier run also built is that run's byte for
byte (MD5 of the files; a GDS file carries the date on which it was
written, so GDS files were not compared):

.. code-block:: text

   rop_slice    final.odb                       = S16
   rop_slice_a1 final.odb, final.def            = S17
   rop_top      5_2_repair.odb, 5_3_swap.odb,
                final.odb, final.def, final.v   = T29
   rop_top_a1   final.odb                       = T29 (A0's database, by design)

The routed repair's detailed route read T29's counts pass for pass (23,789,
4,585, 3,063, 161, 23, 9, 9, 1, 1, 0). The slice's hand-off views of A0 and
A1 equal the earlier ones but for each GDS and the date line of each SPEF.
So R1's A0 is T29, and its sign-off figures repeat T29's.

Sign-off
--------

Each with ``--record``, so ``runs/signoff.csv`` holds R1's figures (the
rows of A0's slice and top and of the A1 slice did not change: they
repeat S16's, T29's and S17's to the last digit):

.. code-block:: text

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rop_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rop_top_a1 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rop_top_a1_change2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

.. table::

   ============================= =========== =========== =========== =========== ===========
   figure                        slice A0    slice A1    top A0      top A1      top A1 + C2
   ============================= =========== =========== =========== =========== ===========
   setup at SS, func (ps)        +74.8       +75.1       0.0         0.0         0.0
   hold, worst corner (ps)       +4.6 FF     +4.3 FF     +2.2 FF     +2.2 FF     +3.1 FF
   port skew, clk at SS (ps)     pass        pass        33.9        33.9        34.8
   clock slew at TT (ps)         pass        pass        50.8        50.8        49.7
   IR drop, VDD / VSS (%)        0.51        0.51        3.07 / 3.17 3.07 / 3.17 3.07 / 3.17
   power at TT (mW)              89.1        89.1        745.7       746.0       746.0
   wire (um)                     136,174     137,861     959,178     959,178     959,829
   router violations, DRC judged 0, 0        0, 0        0, 0        0, 0        0, 0
   ============================= =========== =========== =========== =========== ===========

A0 of the top repeats T29's run item for item (each check's items and
texts are the same but for the build folder's path). A1 without Change 2 is
A0's top database with the A1 slices' GDS and power, so only power (each
slice counted with its own A1 run) differs. With Change 2,
the setup path is A0's (``u_slice4/scan_out[0]`` into a scan lockup latch,
which borrows), hold at FF is +3.1 ps (``quad0_data[27]`` into the stream 0
input queue, as in A0), every ``[frozen]`` item reads 0 changes (ports,
clock tree, placement, base layers, pins, pin order, outline) and the cell
goals read 0 added, removed, resized and moved. Its DRC deck ran on 308 of
the die's 1,536 windows, as A0's. IR drop is the same in all three top
configurations: the grid is the same.

Change 1 (slice) and Change 2 (top)
-----------------------------------

``make eco-slice``: 24 spare gates, 106 nets routed again (82 had wires),
detailed route 14 min, peak 13.6 GB; S17's database byte for byte.

``make eco-top-change2`` on R1's A0: the same 22 spare gates as on T28
(``runs/eco_change2_gates.tsv``, unchanged), 47 nets with new pins (26 had
wires), then the whole top routed again along its guides:

.. code-block:: text

   [INFO FLW-0164] ECO change2: spare flops spare_003_SDFHx1_0 on reg_clk and spare_014_SDFHx1_0 on clk
   [INFO FLW-0160] ECO change2: 22 spare gates, 47 nets to route again (26 had wires)
   [INFO FLW-0165] ECO change2: wires of 72997 nets removed for a whole detailed route, 0 nets without guides
   detailed route, violations after each pass: 23,712, 4,336, 3,190, 169, 16, 13, 13, 1, 1, 0
   [INFO DRT-0267] cpu time = 15:22:29, elapsed time = 01:40:40, peak = 26729.20 (MB)
   final: wns_ps -1.2 tns_ps -2.2 hold_ps 4.8 util_pct 70.4 cell_area_um2 12333.3 cells 73514

The stage took 1 h 46 min on 11 threads (peak 27.4 GB), beside the A1 top's
sign-off run. The flow's own timing at its end (its extraction, SS and FF
in one session) reads -1.2 ps of setup; sign-off reads 0.0 ps at SS (a
scan lockup latch that borrows, as in A0) and passes. T28's run of the same
ECO took 1 h 42 min in detailed route and its pass counts differ from R1's,
since T29's routing is the start.

The project's checks
--------------------

Each with ``make`` in R1's clean build, on A0's final databases:

.. code-block:: text

   make check-final   floorplan rop_slice on final: utilization 52.2%, 0 of 13 checks failed
                      floorplan rop_top on final: utilization 70.4%, 0 of 15 checks failed
   make check-spares  every item ok at both levels, none failed (slice 2.35% of cell area,
                      worst 6.68 um; top 2.18%, worst 12.39 um)
   make fourstate     fourstate: pass (slice and three top reset orders, 0 unknown)
   make scan-flush    scan flush rop_slice: 8 chains, 1384 shift cycles, pass
                      scan flush rop_top: 16 chains, 8594 shift cycles, pass
   make flat-timing   ok flat func SS: setup 0.0 ps (0 endpoints), TNS 0.0 ps, hold 5.8 ps (0 endpoints)
                      ok flat func FF: setup 145.6 ps (0 endpoints), TNS 0.0 ps, hold 2.3 ps (0 endpoints)
                      ok flat shift SS: setup 368.8 ps (0 endpoints), TNS 0.0 ps, hold 5.8 ps (0 endpoints)
                      ok flat shift FF: setup 628.2 ps (0 endpoints), TNS 0.0 ps, hold 2.3 ps (0 endpoints)
   make check-ir-top  ok for every slice and the top cells on both rails: worst VDD 1.38%
                      (u_slice0), worst VSS 1.58% (u_slice4), at most 2.0%

Each figure equals that of the same check on T29 and S16 where it was run
there. The project's checks run on A0; none of them
was run on the A1 databases in R1 (A1's scan chains, spares and timing are
judged by A1's own sign-off runs and the spare inventories).

Layer compare and spare inventories
-----------------------------------

``runs/layer_compare.rst`` (section Release run R1): the slice's A1 differs
from A0 on 11 layers, the top's A1 without Change 2 on 11 and with Change
2 on 13, all interconnect or via. ``runs/spare_inventory.rst`` (section
Release run R1) gives each level's spare cells before and after each
change; the tables are ``runs/spares_*_R1*.csv``.

Hand-off views (``make handoff``, two threads): the slice's A0 and A1
(3 min together), the top's A0 (4 min) and the top's A1 with Change 2 (4.5
min, ``REVISION=A1_change2 HANDOFF_FROM=build/rop_top_a1_change2
HANDOFF_SIGNOFF=build/signoff/rop_top_a1_change2``) all passed. The slice's
views and the top's A0 views equal those written from S16, S17 and T29 but
for each GDS and the date line of each SPEF. The top's A1 views without
Change 2 are A0's but for the GDS (its database is A0's) and were not
written separately. Sizes of the top's A1 with Change 2: GDS 148,947,276,
LEF 224,469, netlist 17,936,353, Liberty 1,142,413 (SS), 1,141,040 (TT),
1,139,681 (FF), SPEF 124,422,668 per corner, SDC 669,035 (func) and 651,828
(shift) bytes. No view is committed.

A weakness of the A1 top sign-offs
----------------------------------

The A1 top configurations (``signoff/rop_top_a1.toml`` and
``signoff/rop_top_a1_change2.toml``) time the eight slices on A0's slice
views (``build/rop_slice/abstract``), since Change 1 keeps the slice's pins
and clock tree; only the GDS and the power are the A1 slice's. The A1
slice's own views, written by ``make handoff`` in R1 from its sign-off
parasitics, differ from A0's (written the same way) in about 860 lines of
each corner's Liberty file. Compared table by table (A1 minus A0):

.. code-block:: text

   SS  functional pins: clock to output -0.05 to +2.03 ps, setup and hold
       constraints -2.01 to +2.03 ps; scan_out pins: clock to output up to +6.68 ps
   FF  functional pins: clock to output -0.08 to +1.26 ps, constraints
       -1.32 to +1.27 ps; scan_out pins: clock to output up to +3.55 ps

So a boundary path of an A1 top may read up to about 2 ps differently
with the A1 slice's views (6.7 ps on a scan output at SS, where the top's
worst func setup path ends in a lockup latch that borrows). A1 with Change
2 keeps +3.1 ps of hold at FF, and the worst hold paths of all three tops
run from input ports into the top's own input queues, not through a slice.
No sign-off run of an A1 top on the A1 slice's views was made.
