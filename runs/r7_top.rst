Run R7: slew margin in the top's routed repair, for Change 2's whole route
==========================================================================

R7 continues in the build folder of R4 to R6: the slices of R4 (A0 and A1,
with their views) and the top's route stage database (``5_route``) of R5.
It changes the top's routed repair (``flow/stages/routed_repair.tcl``,
settings in ``flow/rop_top/closure.tcl``) so that A0 leaves slew margin for
the whole detailed route of a metal-only revision, and runs ``make
final-top THREADS=14``, which starts at the routed repair (T35). Then
``make eco-top`` builds A1 of the top on it (T35A) and ``make
eco-top-change2 THREADS=14`` Change 2's ECO (T35C). All three sign off.

Cause
-----

R6's A1 with Change 2 (T34C) failed sign-off on the slew of ``net28221``:
309.1 ps at SS in A0 (T34), 321.3 ps after the ECO's whole detailed route
(320 ps allowed). A timing session on each sign-off run's own extraction
(the sign-off netlist, Liberty and SPEF, outside the repository) shows
that the route did not lengthen the net:

.. table::

   ========================================== ============ ============
   figure, ``net28221`` at SS                 T34 (A0)     T34C
   ========================================== ============ ============
   wire capacitance                           23.38 fF     23.41 fF
   resistance, sum of the SPEF's segments     5,856 ohm    5,930 ohm
   driver output slew (``place28222``, BUFx3) 186.4 ps     186.0 ps
   slew at ``_45611_/A1``                     303.1 ps     316.9 ps
   ========================================== ============ ============

Its 25 loads sit 21 to 62 um from the driver, and the rise from 186 ps at
the driver to over 300 ps at the far pins is the wire's own: a resistive
tree, which a route of the same length (118 um in both, on M2 to M7) but
another shape took 12 to 14 ps further. The same route took
``net25827`` (73 loads, 24 to 49 um from a BUFx10) from 296.3 to 319.9 ps
at FF, 0.1 ps inside the limit. Neither is mended by the swap stage's Vt
swap: ``place28222`` is already SLVT, and ``net25827``'s driver gives
58 ps of the 288 ps at SS. On the route stage's extraction, from which the
routed repair starts, ``net25827`` was at 326.8 ps at SS and 338.8 ps at
FF; the repair's ``repair_design`` judges nets on its Steiner estimate,
and in T34 left the net as it was (a BUFx10 in both), after which the
repair's own whole route took it to 296.3 ps at FF. A route's shape alone
moves such nets by tens of picoseconds.

The routed repair's change
--------------------------

- ``repair_design`` runs with ``-slew_margin 15``
  (``routed_slew_margin_pct``), so that it repairs to 272 ps on its
  estimate.
- After it, every signal net still over 272 ps at SS or FF on the
  extraction (or, for nets that the repair changed, on its estimate), with
  at least two loads, none on a slice, gets a BUFx6f (LVT,
  ``routed_slew_split_cell``) at the centroid of its loads, which takes
  every load, if its driver keeps 50 ps of setup slack
  (``routed_slew_split_setup_ps``). The nets split are listed in
  ``reports/5_2_repair_slew_splits.txt``.

A first start with the margin alone (``repair_design`` counting 6 slew
violations instead of 3) was stopped in its detailed route when the
route stage's extraction showed ``net25827`` over the margin, since the
repair's estimate had passed it. A start at 8 threads before it was
stopped in its clock probes, to keep R6's 14.

T35: A0
-------

The repair's figures:

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 20 nets.
   [INFO FLW-0200] routed repair: 1 nets over 272 ps of slew at SS or FF, 1 split at their loads' centroid: setup -41.8 ps, hold -35.8 ps
   [INFO RSZ-0032] Inserted 1965 hold buffers.
   [INFO FLW-0192] routed repair, after the hold repair (estimated wires on new nets): setup -41.8 ps, hold -1.5 ps
   [INFO FLW-0152] routed repair: 1994 cells new or changed, 3712 nets with new pins

The net split is ``net25827`` (73 loads, 338.8 ps, 82.4 ps of setup slack
at its driver), by ``slew_split49686`` at (233.12, 115.44) um. The
detailed route converged (24,592, 4,101, 2,861, 172, 10, 9, 9, 1, 1 and 0
violations; the repair step took 1 h 24 min at 28.4 GB), and the swap
stage took the flow from -38.4 ps of setup and -2.6 ps of hold to 0.0 and
+3.5 ps (2 cells to a slower Vt, 44 to a faster one, no clock leaf and no
slew swap). The final stage counts 72,319 cells and 12,221.5 um2.

Sign-off (``signoff run --record -j 7 signoff/rop_top.toml``, 44 minutes,
beside A1's):

.. code-block:: text

   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   13 of 13 items passed, 257 s
   PASS  slack        30 of 30 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 895 s

.. table::

   ==================================== ============ ============
   figure                               T34 (R6)     T35
   ==================================== ============ ============
   worst slew, SS                       309.1 ps     274.4 ps
   worst slew, FF                       296.3 ps     260.6 ps
   worst slew, TT                       286.4 ps     252.1 ps
   setup at SS                          met          met
   hold at FF                           +2.6 ps      +3.5 ps
   worst port register from the mean    38.1 ps      44.3 ps
   (SS, 44.45 ps allowed)               (beat_sent)  (tile_sent[0])
   cell area (sign-off)                 12,271.5 um2 12,272 um2
   power at TT                          745.67 mW    745.7 mW
   verdict                              PASS         PASS
   ==================================== ============ ============

The worst slew pins now are ``_44644_/A1`` at SS and ``_53405_/B2`` at FF
and TT. ``repair_design`` took ``net28221`` within the margin: its driver
keeps 6 of the 25 loads, and a new BUFx16f (``load_slew49676``) the other
19. The only setup paths at
0 ps are the scan lockup latches, which borrow; hold's worst is the same
spine-to-merge-buffer path of slice 4 as in T34. The ``tile_sent[0]``
register of stream 0's arbiter is 44.3 ps after its clock's mean at SS,
0.1 ps inside the limit; R6's record gives the ``tile_sent`` registers
as 41 ps late on the routed repair's own figures. Sign-off's IR drop is
1.76% on VDD and 1.64% on VSS (2% allowed).

T35A: A1
--------

``make eco-top`` laid A1 of the top (A0's top metal with the A1 slices'
GDS) and sign-off passed with T35's figures (``-j 7``, 46 minutes):

.. code-block:: text

   SIGNOFF PASS rop_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

T35C: A1 with Change 2
----------------------

``make eco-top-change2 THREADS=14`` ran Change 2's ECO on T35A, alone on
the machine after A0's sign-off and beside the end of A1's. It found the
same 22 spare gates, 47 nets and spare flops as in R6 (``spare_003_SDFHx1_0``
on ``reg_clk``, ``spare_014_SDFHx1_0`` on ``clk``), and its gate table is
the same as ``eco_change2_gates.tsv``. Its whole detailed route converged
(24,569, 3,984, 3,140, 179, 10, 10, 1, 1 and 0 violations) in 1 h 20 min
at 27.8 GB. Sign-off (``signoff run --record -j 14
signoff/rop_top_a1_change2.toml``, 26 minutes, with the project's checks
beside it):

.. code-block:: text

   SIGNOFF PASS rop_top_a1_change2: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        30 of 30 items passed, 229 s
   PASS  clocks       16 of 16 items passed, 860 s

.. table::

   ==================================== ============ ============ ============
   figure                               T35 (A0)     T35C         T34C (R6)
   ==================================== ============ ============ ============
   worst slew, SS                       274.4 ps     280.2 ps     321.3 ps
   worst slew, FF                       260.6 ps     265.1 ps     319.9 ps
   worst slew, TT                       252.1 ps     262.7 ps     308.9 ps
   hold at FF                           +3.5 ps      +3.2 ps      +1.7 ps
   tile_sent[0] after the mean, SS      44.3 ps      42.7 ps      41.7 ps
   power at TT                          745.7 mW     746.0 mW     746.0 mW
   verdict                              PASS         PASS         FAIL
   ==================================== ============ ============ ============

The route moved the worst pin slew by at most 10.6 ps (TT) against the
45.6 ps of margin that A0 left at SS. Setup is met (0 ps only on the
scan lockup latches), and the frozen check finds no change to ports,
clock tree, placement, base layers, pins or outline.

Views and compares
------------------

After the sign-off runs, each revision's hand-off views were written
(``make handoff-rop_slice-A0 handoff-rop_slice-A1 handoff-rop_top-A0
handoff-rop_top-A1 handoff-rop_top-A1_change2``), each ``ok``. The SDC of
A1 with Change 2 comes from its patched constraints: its ``func`` mode
holds the ``set_max_delay`` lines from ``spare_003_SDFHx1_0``, which A1's
does not. The layer compares (``make layer-compare-rop_slice
layer-compare-rop_top_a1 layer-compare-rop_top_a1_change2``) find only
interconnect and via layers differing (11, 11 and 13 layers). Flat
timing of both A1 tops (``make flat-timing-a1``) reads every line ``ok``:

.. code-block:: text

   ok flat rop_top_a1 func FF: setup 146.6 ps (0 endpoints), TNS 0.0 ps, hold 3.5 ps (0 endpoints)
   ok flat rop_top_a1_change2 func FF: setup 145.1 ps (0 endpoints), TNS 0.0 ps, hold 3.2 ps (0 endpoints)
   ok flat rop_top_a1_change2 shift FF: setup 593.6 ps (0 endpoints), TNS 0.0 ps, hold 3.2 ps (0 endpoints)

Not run on this layout: the worst-path reports (``make
endpoint-paths-NAME``) and a release run with ``make signoff``
(``--release``), whose time and peak memory stay unmeasured.

Project checks
--------------

On T35 and the slices of R4, beside Change 2's ECO (``make -k
check-final check-spares fourstate scan-flush check-ir-top flat-timing``),
every line ``ok``:

.. code-block:: text

   floorplan rop_top on final: utilization 70.3%, 0 of 15 checks failed
   fourstate: pass
   scan flush rop_slice: 8 chains, 1384 shift cycles, pass
   scan flush rop_top: 16 chains, 8646 shift cycles, pass
   ok ir-top VSS u_slice7: 1.43% (10.0 mV) at (584.4320, 234.9870), at most 2.0%
   ok flat rop_top func FF: setup 146.6 ps (0 endpoints), TNS 0.0 ps, hold 3.5 ps (0 endpoints)
   ok flat rop_top shift FF: setup 615.2 ps (0 endpoints), TNS 0.0 ps, hold 3.5 ps (0 endpoints)

Flat timing, on the slices' own netlists and extraction, reads the same
+3.5 ps of hold at FF as sign-off on the slices' timing views.

The routed layout of the top is ``rop_top_final_r7.png`` (the flow's
picture of T35's final stage).
