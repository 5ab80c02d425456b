Slice A1: Change 1 on the routed slice
======================================

``make eco-slice`` builds A1 of the slice from the routed A0 database of
S16. The ECO stage (``flow/stages/eco.tcl``, settings in
``flow/rop_slice/eco_change1.tcl``) wires 24 spare gates into
``build/rop_slice/final.odb`` and moves the D pin of
``u_issue.issue_valid`` from the A0 operation valid (``_11861_``) to the
gated one. It destroys the wires of every net whose pins changed, routes
them with an incremental global route and a detailed route, and writes
``build/rop_slice_a1/final.{odb,def,v,gds}``. No cell is added, moved or
resized, and the fill stays where A0 placed it. The gate list is
``eco_change1_gates.tsv``, written by the stage. The runs below started from
a copy of S16's build folder with ``make -o build/rop_slice/final.odb
eco-slice THREADS=4``, since HEAD's flow would otherwise rebuild A0 first.

.. table::

   ===== ============================ =================================== ==================
   gates cells                        function                            place
   ===== ============================ =================================== ==================
   16    NOR4 ``spare_change1_*``     four ``head_data`` bits all zero    Change 1 group
   4     NAND4 ``spare_change1_*``    sixteen bits not all zero           Change 1 group
   1     NOR4 ``spare_change1_*``     all 64 bits zero                    Change 1 group
   1     INV ``spare_change1_*``      ``head_covered``, drives 55 um      Change 1 group
   1     NAND2 ``spare_066_*``        with ``_11861_``                    cluster 066
   1     INV ``spare_066_*``          new D of ``u_issue.issue_valid``    cluster 066
   ===== ============================ =================================== ==================

Cluster 066 lies 4.8 um from the driver of ``_11861_``, on the side of the
group. The stage stops when a named spare is not free (an input off its tie
cell, or a loaded output) and when a change has more than 30 gates.

First route: DRT-1231
---------------------

The first detailed route stopped 22 minutes in, at the start of its third
pass, on a cell that no new wire comes near:

.. code-block:: text

   [INFO FLW-0160] ECO change1: 24 spare gates, 103 nets to route again (79 had wires)
   [INFO DRT-0199]   Number of violations = 630.
   [ERROR DRT-1231] Pin _32539_/B does not have access point

``_32539_`` is an XOR2 of the intake at (84.8, 73.7) um. The settings now
name it in ``eco_reroute_cells``, so that its three nets lose their wires
with the change's own, and the stage routes again, up to three times, after
a DRT-1231 on any other cell. The second run routed clean in its first
attempt:

.. code-block:: text

   [INFO FLW-0160] ECO change1: 24 spare gates, 106 nets to route again (82 had wires)
   [INFO DRT-0199]   Number of violations = 641.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:54:51, elapsed time = 00:30:46, memory = 10040.02 (MB), peak = 11046.05 (MB)
   [INFO ANT-0002] Found 0 net violations.

The stage took 33 minutes on 4 threads, almost all of it detailed route,
which works over the whole slice however few nets changed.

Bench on A0's cases
-------------------

The first sign-off run of A1 failed ``bench`` on ``closing_quad``,
``random`` and ``backpressure``, since the cases came from the A0 model,
in which a zero quad writes its four words:

.. code-block:: text

   fail run/test=closing_quad: BENCH FAIL pixel beat 66: got 40020142d1af99285e expected 40028142d1af99285e

``eco/change1.model.patch`` makes a quad with no coverage write no word in
the model's pass. ``make eco-slice`` applies it to a copy of the model and
writes that copy's cases to ``build/rop_slice_a1/tests/cases``, which the A1
design hands to the bench with ``+cases``. ``closing_quad``, ``random`` and
``top_shared_slice`` change. ``eco/change1.spec.patch`` no longer applied to
the specification, whose Respin section had gained two sentences on
Change 2, so it was rewritten against the current text, and it now names
the 24 gates that were built.

Sign-off
--------

``signoff run signoff/rop_slice_a1.toml --record`` (out folder
``build/signoff/rop_slice_a1``) gives SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 84 s
   PASS  rtl          6 of 6 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  slack        36 of 36 items passed, 63 s
   PASS  drc          3 of 3 items passed, 261 s
   SIGNOFF PASS rop_slice_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

A second run of the committed stage from S16 (32 minutes) wrote the same
DEF and netlist byte for byte, and ``signoff run`` on it gave SIGNOFF PASS
again, now with ``record`` passing against the figures of the first
(29 passed).

``rtl`` proves all 72 outputs, 4,993 register next states and 1,168 SRAM
inputs equal to the RTL with ``eco/change1.rtl.patch`` applied. ``frozen``
finds no change in ports, clock tree, placement, base layers, pins, pin
order or outline against S16's database, with 0 cells added, removed,
resized or moved. It counts 267 nets rerouted, against the 106 whose wires
the stage destroyed, because the router also moves neighbouring wires.

.. table::

   ========================================== ============ ============
   figure                                     S16 (A0)     A1
   ========================================== ============ ============
   setup at SS into ``issue_valid``           +524.7 ps    +279.6 ps
   hold at FF into ``issue_valid``            +54.5 ps     +70.5 ps
   setup at SS, whole slice                   +74.8 ps     +75.1 ps
   hold at FF, whole slice                    +4.6 ps      +4.3 ps
   router violations, DRC judged              0, 0         0, 0
   wire length                                136,174 um   137,861 um
   power at TT (workload)                     89.1 mW      89.1 mW
   IR drop                                    0.51%        0.51%
   ========================================== ============ ============

The setup path at SS now starts at ``u_intake.head_data[62]``. Its
inverter drives 16.6 fF and takes 130.9 ps, and the six new gates and the
wire to cluster 066 take 281.4 ps, against the plan's estimate of 360 ps.
The hold path at FF comes from ``u_slot_table.head_match[1]`` through
``_11861_`` and the NAND2. The stage's own report gives +88.1 ps of hold
at FF through the zero detect (``build/rop_slice_a1/reports/eco_change1_timing.rpt``).

Spares after the change
-----------------------

The inventory script on A1's database (``DB=build/rop_slice_a1/final.odb``,
written to ``spares_rop_slice_S16_A1.csv``) lists the 24 gates as wired and
everything else as in S16:

.. code-block:: text

   spare inventory rop_slice (S16 with Change 1 (A1)): 1103 cells, 8 chains walked
     INVx1      -        free     120
     INVx1      -        wired      2
     NAND2xp5   -        wired      1
     NAND4xp25  -        wired      4
     NOR2xp33   -        free     122
     NOR4xp25   -        free     118
     NOR4xp25   -        wired     17

The Change 1 group keeps its 4 NOR2 and 3 inverters free, and its tie cells
stay in place with fewer loads.

Checks seen to fail
-------------------

.. code-block:: text

   $ LEVEL=rop_slice BUILD_DIR=/tmp/fault ECO_CHANGE=change1 \
       ECO_START=build/rop_slice_a1/final.odb openroad -no_init -exit flow/stages/eco.tcl
   Error: eco.tcl, 91 ECO: spare spare_change1_NOR4xp25_0/A is not on a tie cell

   $ # change1's settings with seven more inverters, as ECO_CHANGE=fault
   Error: eco.tcl, 127 ECO fault: 31 gates, over 30

Not checked
-----------

``lock`` was not applicable in this run, as the build tree had no locked
copy beside it. Run alone on an export of the same commit with the locked
files beside it, it passes (1 of 1 items).
The top has not been rebuilt on A1's views; Change 1 leaves the
slice's ports, pins and clock tree as they were, but its abstract was not
written again. The scan flush and the four-state run were not repeated on
A1.
