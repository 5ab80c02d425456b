Run R6: the top's routed repair aimed at R5's misses
====================================================

R6 continues in the build folder of R4 and R5, which was kept: the slices of
R4 (A0 and A1, with their views) and the top's route stage database
(``5_route``) of R5. It changes the top's routed repair
(``flow/stages/routed_repair.tcl``, settings in ``flow/rop_top/closure.tcl``)
in three ways, one for each miss of R5's A0 sign-off (``r5_top``), and runs
``make final-top THREADS=14``, which starts at the routed repair. T33 is the
first such run and T34 the second, with the rule for late port registers
changed after T33's sign-off.

The routed repair's changes
---------------------------

Setup. The nets of every path with less than 20 ps of setup slack at SS
(``routed_setup_protect_ps``) are ``dont_touch`` while the electrical and
hold repairs run, so that neither puts a wire or hold buffer on them. In R5
such buffers took the ``wb0_ready`` path into stream 0's write-back arbiter
from +6.2 ps to -37.2 ps at sign-off.

Hold behind slice outputs. The detailed route that follows the repair
takes detours out of some slice outputs' wires (R5: 40.0 ps to 7.5 ps at FF
on ``u_slice6/pix_data[31]``), so the hold repair now counts at most 5 ps
of such a wire (``routed_slice_wire_trust_ps``). The excess of each load's
wire at FF goes onto the hold margin of every capture pin behind it, on top
of the 6 ps that all paths from slice outputs keep.

Late port registers. A register on a port path more than 36 ps after its
clock's mean at SS or FF (``routed_port_late_ps``) leaves its leaf buffer,
unless a path that it captures has less than 40 ps of setup slack. In T33
it moved onto its leaf buffer's input net; in T34 it gets a leaf buffer of
its own near it on that net (below).

The repair's own figures (T34's log; T33's differ only in the late
register's line):

.. code-block:: text

   [INFO FLW-0190] routed repair, before: setup -41.8 ps, hold -19.6 ps
   [INFO FLW-0196] routed repair: 24 clock pins early or slow, 0 kept for setup, 8 leaf buffers
   [INFO FLW-0199] routed repair: 5 port registers late, 1 on 1 leaf buffers of their own
   [INFO FLW-0198] routed repair: 125 endpoints under 20 ps of setup slack, 299 nets dont_touch (42 path pins not in the database)
   [INFO FLW-0195] routed repair: 1504 slice output loads with wires over 5 ps at FF, 1955 capture clock pins with more hold margin
   [INFO RSZ-0032] Inserted 1966 hold buffers.
   [INFO FLW-0192] routed repair, after the hold repair (estimated wires on new nets): setup -41.8 ps, hold -1.5 ps
   [INFO FLW-0152] routed repair: 1991 cells new or changed, 3706 nets with new pins

Of the 1,955 capture pins, 149 get more than 20 ps, up to 35.3 ps on merge
buffer flops of slice 6. Four of the five late port registers are the
``tile_sent`` flops of the same arbiter, whose captured paths have 6 to
28 ps, so they stay; they are 41 ps late at SS, inside the 44.45 ps
allowed. The setup figure of the flow is its own reading with both corners
loaded; sign-off's follows.

T33
---

Its detailed route converged (24,772, 4,036, 2,955, 209, 18, 10, 10, 1, 1
and 0 violations), and the swap stage left the flow at -1.4 ps of setup
and +2.4 ps of hold, from -35.2 and -3.7 ps. The final database has 72,316
cells and 12,221.0 um2 (the final stage's count). Sign-off
(``signoff run --record -j 12 signoff/rop_top.toml``, 31 minutes):

.. code-block:: text

   SIGNOFF FAIL rop_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        30 of 30 items passed, 244 s
   FAIL  clocks       14 of 16 items passed, 896 s
     fail slew/func/TT: 92.866 ps (at most 60), u_merge.g_stream[0].u_arbiter.beat_sent$_SDFF_PN0_/CLK; 1 of 16522 pins over
     fail slew/shift/TT: the same pin
   PASS  drc          3 of 3 items passed, 1846 s

Setup and hold pass: hold +2.4 ps at FF, on a merge buffer flop of slice 4
fed from the spine, and the only paths at 0 ps of setup are the scan
lockup latches, which borrow. ``beat_sent`` is now 14 ps before the mean
at SS (517.6 ps against 532.0 ps), but its clock pin hangs on a long branch
of the leaf's input net, which drives leaf buffers and no register, and
its slew is 92.9 ps at TT. The run with ``--record`` wrote its figures
into ``runs/signoff.csv`` although it failed; T34's run writes them again.

T34
---

The late register gets a BUFx4 leaf buffer of its own at its clock pin,
fed from the leaf's input net, as early registers get one from their own
leaf net. The register then skips the old leaf's load and long wire, and
its clock pin is driven from a few microns away.

Its detailed route converged in one pass fewer (24,607, 3,993, 3,037, 208,
16, 10, 10 and 0 violations); its other steps read as T33's, and the swap
stage left the flow at 0.0 ps of setup and +2.6 ps of hold, from -39.4 and
-3.4 ps. The final stage counts 72,316 cells and 12,221.0 um2, as in T33.
Sign-off (``signoff run --record -j 6 signoff/rop_top.toml``, 52 minutes
beside Change 2's ECO):

.. code-block:: text

   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack        30 of 30 items passed, 267 s
   PASS  clocks       16 of 16 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 3085 s
     note: the deck ran on 308 of the die's 1536 windows; --seed draws others

.. table::

   ================================ ============ ============ ============
   figure                           R5 (T32)     T33          T34
   ================================ ============ ============ ============
   setup at SS                      -37.2 ps     met          met
   hold at FF                       -10.0 ps     +2.4 ps      +2.6 ps
   beat_sent after the mean, SS     +58.0 ps     -14.4 ps     +38.1 ps
   beat_sent clock slew at TT       in limit     92.9 ps      in limit
   cell area (sign-off)             12,202 um2   12,271.4 um2 12,271.5 um2
   power at TT                      745.66 mW    745.67 mW    745.67 mW
   verdict                          FAIL         FAIL         PASS
   ================================ ============ ============ ============

The worst hold path at FF runs from the spine's pixel stage of slice 4 into
that slice's merge buffer (``g_spine[4].u_pixel_stage.g_pipe.data_q[27]``
to ``u_merge.g_slice[4].u_buffer.entry[727]``), a path inside the top.
``beat_sent`` sits 38.1 ps after the mean at SS (570.4 against 532.3 ps),
inside the 44.45 ps allowed. The ``tile_sent`` registers that kept their
leaf pass too. The run wrote the top's rows of ``runs/signoff.csv``.

The project's floorplan and spare checks ran on T34 and both slices
(``make check-final check-spares``): every check ``ok``, 15 of 15 floorplan
checks on the top at 70.3% utilization. ``check-ir-top``, ``fourstate``
and ``scan-flush`` were started with them beside Change 2's ECO and A1's
sign-off, and were stopped when the kernel ended A1's sign-off run for
memory; they have not run on T34.

The routed layout of the top is ``rop_top_final_r6.png`` (the flow's
picture of T34's final stage).

Times
-----

From ``build/steps.tsv``:

.. table::

   ======================================== ============ ===========
   step                                     time         peak memory
   ======================================== ============ ===========
   each slice's sign-off, 2 cores           26 min       6.6 GB
   T33 routed repair, 14 threads            1 h 22 min   28.6 GB
   T34 routed repair, 14 threads            1 h 24 min   28.7 GB
   swap, mesh and final stages, GDS         6 min        4.3 GB
   T33 sign-off, 12 cores                   31 min       16.5 GB
   T34 sign-off, 6 cores, beside Change 2   52 min       16.5 GB
   ======================================== ============ ===========

The slices' runs were at low priority beside T33's routed repair. Each
routed repair step includes the route stage's extraction and clock probes
(2 min).

A1 and A1 with Change 2
-----------------------

``make eco-top-change2 THREADS=9`` built A1 of the top on T34 (A0's top
with the A1 slices' GDS, T34A) and then Change 2's ECO on it (T34C), beside
T34's sign-off. The ECO found the same 22 spare gates, 47 nets and spare
flops as in R2 (``spare_003_SDFHx1_0`` on ``reg_clk``, ``spare_014_SDFHx1_0``
on ``clk``); only the names of scan-chain links in ``eco_change2_gates.tsv``
differ. Its whole detailed route converged (24,585, 4,097, 3,070, 158, 11,
8, 8, 1, 1 and 0 violations) in 1 h 58 min at 26.2 GB.

A1's first sign-off run was ended by the kernel for lack of memory while
the ECO routed and the project's checks ran beside it (``Out of memory:
Killed process ... (python3) ... anon-rss:11570820kB``), and a later one,
on 3 cores, the same way at 16.2 GB. A run between them, started by hand
without make, stopped at once on the missing copy of A1's sources
(``build/rop_top_a1/tree``, which make lays). Both sign-off runs then ran
side by side after the ECO, on 7 cores each.

A1 signs off:

.. code-block:: text

   SIGNOFF PASS rop_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with T34's figures (hold +2.6 ps at FF). T34C fails sign-off on the slew
limit of one net, and on nothing else:

.. code-block:: text

   SIGNOFF FAIL rop_top_a1_change2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 335 s
     fail slew/func/SS: 3 pins over; worst _45631_/A1 0.3213 ns (at most 0.32), _45643_/A1 0.3212 ns (at most 0.32)
     fail slew/shift/SS: the same pins
   PASS  frozen       7 of 7 items passed, 219 s

The three pins are the loads of ``net28221``, which Change 2 does not
touch. In T34 its slew at SS was 309.1 ps, just under the 310 ps at which
the swap stage takes a driver to a faster Vt (``slew_swap_limit_ps``), and
the whole detailed route of the ECO, along the same guides, left it at
321.3 ps. A metal-only revision may not swap the driver, so the margin has
to be left in A0: a lower ``slew_swap_limit_ps``, or a non-default rule or
higher layers for such nets in the ECO. Either needs A0's final stages, its
sign-off and Change 2's ECO again (about 3 hours), which this run did not
do. Its other checks pass, with hold +1.7 ps at FF. Both runs had
``--record`` and wrote their rows of ``runs/signoff.csv``, the failing one
too.

Project checks
--------------

On T34 and the slices of R4, after the ECO had ended (``make -k
fourstate scan-flush``, then ``make -k check-ir-top flat-timing``), every
line ``ok``:

.. code-block:: text

   scan flush rop_slice: 8 chains, 1384 shift cycles, pass
   scan flush rop_top: 16 chains, 8646 shift cycles, pass
   ok   fourstate rop_top BCRB: 1372 clk and 243 reg_clk cycles checked, 1216 quads, 2240 beats, 24 register transfers, 0 unknown
   ok ir-top VSS u_slice7: 1.43% (10.0 mV) at (584.4320, 234.9870), at most 2.0%
   ok flat rop_top func FF: setup 146.7 ps (0 endpoints), TNS 0.0 ps, hold 2.6 ps (0 endpoints)
   ok flat rop_top shift FF: setup 611.0 ps (0 endpoints), TNS 0.0 ps, hold 2.6 ps (0 endpoints)

Flat timing, on the slices' own netlists and extraction, reads the same
+2.6 ps of hold at FF as sign-off on the slices' timing views. Not run on
this layout: flat timing of the A1 tops (``make flat-timing-a1``), the
hand-off views of any revision, the layer compares and the worst-path
reports of ``make signoff``.
