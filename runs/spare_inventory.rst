Spare inventory of S16 and T23, and what A1 needs from it
=========================================================

The inventory script (``scripts/spare_inventory.tcl``, ``make
spare-inventory``) lists every spare cell of a level's database with its
kind, group, place, clock, scan chain and use. It was run on the final
databases of the slice (S16) and the top (T23)::

    make spare-inventory SPARE_FROM=<build folder of S16 and T23> SPARE_OUT=runs \
      SPARE_RUNS="rop_slice=S16 rop_top=T23"

It wrote ``spares_rop_slice_S16.csv`` and ``spares_rop_top_T23.csv``, both
generated files. Its chain walk counts 16,458 top flops over the 16 top
chains, which with the slice's 5,003 per copy gives the 56,482 flops of
T23's ``scan_chains.tsv``.

.. table::

   ========== ================================= =================================
   kind       S16 (slice)                       T23 (top)
   ========== ================================= =================================
   INVx1      122 (4 in the Change 1 group)     384
   NAND2xp5   118                               384
   NOR2xp33   122 (4 in the group)              384
   NAND4xp25  122 (4 in the group)              384
   NOR4xp25   135 (17 in the group)             384
   SDFHx1     118, all on ``clk``               384, all on ``clk``
   TIELOx1    246                               768
   TIEHIx1    120                               384
   ========== ================================= =================================

Every spare is free at both levels. The two top spare flops that
``check_spares`` reported as loaded (``spare_068_SDFHx1_0`` and
``spare_283_SDFHx1_0``) are the last top flops of chains 1 and 0: their QN
drives the A input of the ``scan_en`` AND gate in front of a slice chain,
which the check did not yet count as a chain link. The check now does.

Change 1
--------

The slice's group sits within 2.9 um of the centroid (25.8, 64.4) of
``u_intake.head_data[63:0]``, but those registers are spread over x 9.1 to
55.1 um and y 54.9 to 80.1 um, so the farthest lies 29.7 um from the group.
Every coverage bit is available in true polarity, on the net
``head_data[i]`` of the inverter behind each register's QN. The operation
valid is net ``_11861_`` (``_27214_``, AND3x2 at (79.2, 55.5)), whose only
load is the D of ``u_issue.issue_valid`` at (75.9, 39.8), 55.8 um from the
group.

.. table::

   ====== ==================== ================================================
   step   cells                function
   ====== ==================== ================================================
   1      16 NOR4 (group)      each 1 when its four coverage bits are zero
   2      4 NAND4 (group)      each 1 when its sixteen bits are not all zero
   3      1 NOR4 (group)       1 when all 64 bits are zero
   4      1 INV (group)        not all zero, driving the wire to the gate point
   5      1 NAND2 (grid)       with ``_11861_``, at the cluster nearest (79, 55)
   6      1 INV (grid)         the new D of ``u_issue.issue_valid``
   ====== ==================== ================================================

That is 24 gates, and the group's NOR4 and NAND4 are all used. The FIFO pop
is a separate net, so a ``last`` zero quad still closes its slot. Nothing is
missing in the slice.

Change 2
--------

The register front end keeps only ``request_wdata[1:0]``, because synthesis
removes the write data bits that no register reads, and every top spare flop
was on ``clk``. The new CONTROL bit 2 therefore had no register on
``reg_clk`` to take its write data from. The port ``reg_wdata[2]`` keeps its
pin at (304.4, 0.0) on a net with no load.

From run T25 on, the top's clock tree stage moves the spare flop nearest the
front end's registers onto ``reg_clk`` before the tree is built
(``spare_flops_reclocked`` in ``flow/rop_top/eco.tcl``), and ``check_spares``
requires exactly one there. A trial of the same move (written then as a
resize-stage step in the top's clock settings, not the form that landed) ran
the resize, tree and scan stages on T23's global placement. The flop moved was
``spare_003_SDFHx1_0``, 3.9 um from the front end, and it came out on
``clknet_2_2__leaf_reg_clk_regs`` as the 10th flop of chain 15:

.. table::

   ============================ ================ ==================
   figure                       T23              trial
   ============================ ================ ==================
   ``clk`` latency, spread      545.0, 114.1 ps  545.1, 114.1 ps
   ``reg_clk`` latency, spread  153.2, 11.3 ps   153.1, 11.3 ps
   chain 6 flops                4,314            4,313
   chain 15 flops               54               55
   spare check at ``4_2_scan``  (not run)        10 of 10 pass
   ============================ ================ ==================

With that flop, Change 2 takes two spare flops and 15 gates:

.. table::

   ============== ======================================= ==========================================
   where          cells                                   function
   ============== ======================================= ==========================================
   front end      the ``reg_clk`` spare flop, NAND2,      ``request_wdata[2]``, loaded from
                  NOR2, INV, NAND2 (cluster 003)          ``reg_wdata[2]`` on ``_32897_``, the
                                                          enable of the front end's clock gate
   register block ``spare_014_SDFHx1_0`` on ``clk``,      the bit, written on CONTROL's decode
                  2 INV, 2 NAND2, a NAND4 as NAND3        (``_32269_``, inverted) and cleared by
                  (clusters 014 and 025)                  the block's reset
   spine          4 INV (clusters 036, 094, 091, 088)     repeaters on the bit, about 285 um
   quad input 3   NAND2, INV (cluster 135)                the ready register's D (from
                                                          ``_42622_``) held low by the bit
   ============== ======================================= ==========================================

The hold reaches ``quad3_ready`` two cycles after the write is performed.
CONTROL reads bit 2 back only with two or three more gates on
``read_data[2]``'s D. The bit's write data crosses from ``reg_clk`` as
``request_wdata[1:0]`` do.

Trial wiring
------------

Both changes were wired into copies of S16 and T23 in a scratch session,
and timed at SS with the flow's constraints and wires estimated from
placement (no OCV, no extraction). Change 2's front-end flop does not exist
in T23, so ``request_wdata[1]``'s QN stood in for its output.

.. table::

   ============================================= ========= =========
   endpoint, setup slack at SS                   before    after
   ============================================= ========= =========
   ``u_issue.issue_valid`` (Change 1)            540.5 ps  250.2 ps
   quad input 3's ready register (Change 2)      182.3 ps  142.5 ps
   the bit's path into that register             (none)    145.3 ps
   the bit's flop D, from CONTROL's decode       (none)    400.6 ps
   ============================================= ========= =========

Change 1's worst path runs from ``head_data[62]`` through its inverter, whose
load grows to 16.9 fF and whose delay to 150.6 ps, and the six new gates
(285 ps). Hold at ``u_issue.issue_valid`` is +148.1 ps. With two repeaters in
place of four the bit's path kept only 86.8 ps, since the spare flop's clock
arrives 140 ps after the ready register's and each INVx1 then drives about
100 um.

Not checked
-----------

The trial timing is not sign-off timing: no extraction, no OCV and no FF
corner (hold at quad input 3's ready register is set by the input port in
this session, before and after). No equivalence was run. The trial stopped
after the scan stage: repair, routing and sign-off of a top with the
``reg_clk`` spare flop are left to the next top run, as are the scan flush
of chain 15 and the flop's clock slew. T23's own spare check now fails on
the missing ``reg_clk`` flop.

The top's inventory on T28, before and after Change 2
------------------------------------------------------

``make spare-inventory`` on T28's final database and on A1 with Change 2
built on it (folders of links to each run's build folders as
``SPARE_FROM``) wrote ``spares_rop_top_T28.csv`` and
``spares_rop_top_T28_A1_change2.csv`` (since replaced by R1's tables, which
are the same line for line, below). Both read 3,456 spare cells and walk
16 chains:

.. table::

   ========== ======= ============== =======================
   kind       clock   T28 (A0)       T28, A1 with Change 2
   ========== ======= ============== =======================
   INVx1              384 free       374 free, 10 wired
   NAND2xp5           384 free       380 free, 4 wired
   NAND4xp25          384 free       380 free, 4 wired
   NOR2xp33           384 free       384 free
   NOR4xp25           384 free       382 free, 2 wired
   SDFHx1     clk     383 free       382 free, 1 wired
   SDFHx1     reg_clk 1 free         1 wired
   ========== ======= ============== =======================

The 22 wired cells are the gates of ``runs/eco_change2_gates.tsv``. Tie
cells are counted in the tables and left out here.

Release run R1: both levels, before and after each change
---------------------------------------------------------

In R1's clean build, ``make spare-inventory SPARE_OUT=... SPARE_RUNS="rop_slice=R1
rop_top=R1"`` on A0, and the same with ``SPARE_FROM`` a folder of links to
the A1 slice and to A1 of the top with Change 2 (``rop_slice=R1_A1
rop_top=R1_A1_change2``), wrote ``spares_rop_slice_R1.csv``,
``spares_rop_slice_R1_A1.csv``, ``spares_rop_top_R1.csv`` and
``spares_rop_top_R1_A1_change2.csv``. Apart from the run named in the
header, each equals the table of the same database in an earlier run line
for line: ``spares_rop_slice_S16.csv``, ``spares_rop_slice_S16_A1.csv``,
and T28's top tables above (T29's routed repair and swaps touched no
spare). The slice reads 1,103 spare cells and walks 8 chains:

.. table::

   ========== ======= ============== =======================
   kind       clock   R1 (A0)        R1, A1 (Change 1)
   ========== ======= ============== =======================
   INVx1              122 free       120 free, 2 wired
   NAND2xp5           118 free       117 free, 1 wired
   NAND4xp25          122 free       118 free, 4 wired
   NOR2xp33           122 free       122 free
   NOR4xp25           135 free       118 free, 17 wired
   SDFHx1     clk     118 free       118 free
   ========== ======= ============== =======================

The 24 wired cells are the gates of ``runs/eco_change1_gates.tsv``. The
top's counts are those of the T28 table above, for A0 and for A1 with
Change 2; A1 without Change 2 has A0's top database, so its top inventory
is A0's.
