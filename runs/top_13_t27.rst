T27 and T28: hold and slew repaired on the routed top, a whole detailed route along the kept guides
====================================================================================================

T27 takes T26's routed top (``5_route``, the same netlist, placement, tree
and routing) through the routed repair stage as it is now
(``flow/stages/routed_repair.tcl``), then the swap stage and the final
stage. T28 is T27's routed repair with the swap stage's slew swaps added;
its routing is T27's. Every stage ran on 14 threads, by hand in the
Makefile's order, on the flow of the commit that lands this record.

The routed repair
-----------------

T24's repair (``top_08_routed_repair``) and Change 2's ECO on T26
(``top_12_t26``) both wired a few changed nets into the kept routing of the
top, and neither detailed route converged: T24 read 1.5 million violations
at 60% of its first pass, and Change 2 stood at 1,375 metal spacing
violations on M1 and M2 in its second pass (469 and 904), each of its passes
taking over half an hour. The cause of either is not found. The stage now
keeps no wire: the repair changes the netlist and legalizes the new cells
among the locked ones, an incremental global route gives guides to the nets
that changed, every other net keeps the guides of the routed database,
every signal wire is removed, and the detailed router starts from nothing
along those guides, as the route stage's own detailed route does. Filler
and decap cells now go in before that detailed route: the final stage put
them in after routing, beside routed pins that the router had never seen
next to the decaps' M1 shapes. The extraction comes from a session of its
own (``flow/stages/extract.tcl``), as the swap stage's does.

.. code-block:: text

   [INFO FLW-0190] routed repair, before: setup -20.9 ps, hold -59.4 ps
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0037] Found 10 long wires.
   [INFO RSZ-0038] Inserted 12 buffers in 14 nets.
   [INFO RSZ-0046] Found 1846 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 829 hold buffers.
   [INFO FLW-0192] routed repair, after the hold repair (estimated wires on new nets): setup -20.9 ps, hold 10.0 ps
   [INFO FLW-0152] routed repair: 841 cells new or changed, 1587 nets with new pins
   [INFO DPL-0001] Placed 192058 filler instances.
   [INFO FLW-0153] routed repair: wires of 71023 nets removed, 0 nets with pins and no guide

The figures are the flow's, on its own extraction of T26's ``5_route`` at
SS and FF with the flow's constraints, before T26's Vt swaps. Hold repair
worked to a margin of 10 ps (``routed_hold_margin``) with every setup slack
kept at 10 ps (``routed_setup_margin``); legalization moved the 841 new
cells by 15.0 um at most and no locked cell.

The detailed route took 1 h 15 min 50 s to no violation, in ten passes like
the route stage's own (T27: 23,643 after the first pass, 4,313, 2,979, 173,
9, 5, 5, 1, 1, 0; T26's route stage: 23,054, 4,311, 3,133, 170, 13, 9, 9, 1,
1, 0, in 1 h 36 min), peak memory 29.5 GB. Wire length 958,538 um against
T26's 957,356 um. The whole stage took 1 h 20 min.

The swap stage on T27
---------------------

.. code-block:: text

   [INFO FLW-0179] before the swaps: setup -20.2 ps, hold 3.3 ps
   [INFO FLW-0184] clock leaf swaps: 5 clock pins over 58 ps of slew at SS, 3 leaf buffers swapped
   [INFO FLW-0180] hold swaps, round 1: 6 endpoints under 5 ps (worst 3.3 ps), 0 cells swapped
   [INFO FLW-0182] setup swaps, round 1: 125 endpoints under 0 ps (worst -20.2 ps), 96 cells swapped
   [INFO FLW-0182] setup swaps, round 2: 23 endpoints under 0 ps (worst -0.1 ps), 0 cells swapped

After detailed routing, hold on the flow's extraction was +3.3 ps (T26:
-59.4 ps at the same point), so the margin of 10 ps on estimated wires for
the new nets held to within 7 ps. The clock leaf swaps (new in the stage)
put the three trunk buffers (BUFx24) whose registers had over 58 ps of
clock slew at SS into SLVT; the slowest pin went from 76.7 to 75.6 ps only,
since its slew comes from a long wire, not from the buffer.

A first version of the clock step also steered the port registers' skew by
Vt swaps of their leaf buffers. On T26 it read the SS arrivals of 2,047
port registers with a mean of 549.9 ps, 125 late by over 38.5 ps and none
early, where sign-off read a mean of 540.4 ps with 68 early by over
44.45 ps; swaps steered by these figures would not follow sign-off's, and
that part was taken out before T27 ran. A first count found 5 port
registers, since ``get_fanout`` from all inputs at once returns few cells
and the database keeps bus brackets escaped; the stage now goes port by
port.

Sign-off of T27
---------------

``signoff run signoff/rop_top.toml`` on T27, with the pending rows of T26:

.. code-block:: text

   PASS  lock design size bench structure placement coverage crossings grid equiv
         macros rtl parasitics corners power lvs gatesim exceptions constrained sdc
         routing mutants drc levels goals
   FAIL  slack       30 of 31 items passed: nothing fails under the pending row
                     rop_top*:slack: remove the row
   OPEN  electrical  slew/func/SS: 13 pins over; worst _45461_/A1 0.3298 ns (at most 0.32),
                     _45544_/A1 0.3292 ns (the same in shift)
   OPEN  ir          3.0721% VDD (21.5 mV at u_slice0), 3.1716% VSS (22.2 mV at u_slice7)
   OPEN  clocks      port_skew/func/SS/clk 46.8 ps (at most 44.45), entry_data[147] of
                     stream 2's input queue at 493.5 ps against a mean of 540.3 ps; 40 of
                     2,046 port registers over; slew/TT 73.5 ps at 2 pins (at most 60)
   FAIL  record      hold_slack_ns: 0.003275, recorded as -0.049389
   figures: hold +3.3 ps at FF, 74,255 placed cells, cell area 12,350 um2, wire 958,538 um,
            749,369 vias, router 0 violations, DRC 0 judged (308 of 1,536 windows),
            power 745.4 mW

Hold passes in both modes at every corner for the first time at the top
(T26: -49.4 ps at FF on 472 endpoints), and setup passes. The slack check
fails only because its pending row had nothing left to cover, and the
record check because the recorded hold figure is T26's; the row is removed
for T28, which runs with ``--record``.

The 13 slew pins are the loads of two placement buffers (``place28211``, 13
loads, and ``place28190``, 14 loads, both BUFx3 in LVT). The flow's
extraction gives the same slews as sign-off's (329.8 ps at ``_45461_/A1``
in both), so they are not an extraction difference: the routed repair's
electrical repair ran on the route stage's wires, where these nets were
under the limit, and the new detailed route made them a little longer.

T28: slew swaps
---------------

The swap stage now ends with slew swaps: the driver of every net with an
input pin over ``slew_swap_limit_ps`` (310 ps) at SS goes one Vt faster
where its hold slack keeps 15 ps. On T27's routed repair, in a session of
its own before T28 (same stage, scratch folder):

.. code-block:: text

   [INFO FLW-0186] slew swaps: 19 input pins over 310 ps at SS, 2 drivers, 2 swapped
   place28211  BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL  (hold slack 163.9 ps)
   place28190  BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL  (hold slack 56.5 ps)
   after: _45461_/A1 315.5 ps, _45544_/A1 314.9 ps, place28189/A 313.9 ps at SS

Sign-off of T28
---------------

``signoff run --record signoff/rop_top.toml`` on T28, with the slack and
electrical rows removed from ``signoff/pending``:

.. code-block:: text

   PASS  lock design size structure crossings bench equiv rtl grid placement coverage
         electrical parasitics corners slack macros power lvs exceptions constrained
         sdc gatesim routing mutants drc levels goals
   OPEN  ir          3.0721% VDD (21.5 mV at u_slice0), 3.1716% VSS (22.2 mV at u_slice7)
   OPEN  clocks      port_skew/func/SS/clk 46.8 ps (at most 44.45), 40 of 2,046 over;
                     slew/TT 73.5 ps at 2 pins (at most 60), in both modes
   SIGNOFF OPEN rop_top (not signed off): 27 passed; open: ir, clocks; not applicable:
         frozen, antenna, rebuilt, faults, record

   setup, func:  0.0 ps at SS (u_slice4/scan_out[0] to a scan lockup latch, which
                 borrows), +92.0 ps at TT, +148.0 ps at FF; shift +366.4 ps at SS
   hold:         +25.2 ps at SS, +15.8 ps at TT, +3.3 ps at FF (u_slice6/pix_group[3]
                 to u_merge.g_slice[6].u_buffer.entry[67]/D), the same in shift
   slew:         passes (T27: 13 pins up to 329.8 ps)
   figures:      74,255 placed cells, cell area 12,350 um2, wire 958,538 um, 749,369 vias,
                 router 0 violations, DRC 0 judged (308 of 1,536 windows, 3,518 s),
                 power 745.4 mW, clock latency 540.3 ps at SS (415.9 TT, 345.2 FF)

Every check of the top now passes but two: the clock row (port skew at SS
and clock slew at two pins) and IR drop as the command models the slices.
T28's figures are those of ``runs/signoff.csv``.

The project's checks on T28
---------------------------

- ``make check-final``: 15 of 15 pass (utilization 70.3%, SLVT 16.4% of
  73,101 cells, 16 chains, each scan input on one SI pin or gate).
- ``make check-spares``: pass (2.19% of cell area, worst 12.39 um, 384 chain
  links, 383 spare flops on ``clk`` and 1 on ``reg_clk``).
- ``make flat-timing``: setup passes in both modes; hold passes at SS
  (+25.3 ps) and misses at FF by -1.0 ps on 3 endpoints, in both modes:
  ``u_slice6/u_pix_out.pix_group[3]`` into ``u_merge.g_slice[6].u_buffer``
  entries 67, 627 and 137, the path on which the top's own sign-off with the
  slice's timing view reads +3.3 ps. Term by term at FF, with the 5% early
  derate: the top's clock tap buffer in front of ``u_slice6`` takes 29.5 ps
  in the sign-off run, which sees the slice's clock pin as the view's pin
  capacitance, and 27.6 ps flat, which sees the slice's clock net; the
  view's arc from the slice's clock pin to ``pix_group[3]`` falling is
  192.3 ps, the slice alone in OpenSTA with its sign-off SPEF and the same
  pin slew and load gives 191.1 ps (201.1 ps without the derate), and flat
  timing about 190 ps. Neither the view nor flat timing is wrong by itself:
  the view's table and its clock pin model are each 1 to 2 ps kind to hold,
  4.3 ps in all, within the 4 to 6 ps by which flat timing is known to read
  hold worse than a level alone. The routed repair's hold margin
  (``routed_hold_margin``, 10 ps on estimated wires) left +3.3 ps after the
  route; a margin that leaves 5 ps on the slices' outputs would cover it.
  The flat row stays in ``signoff/pending`` with these figures.
- ``make scan-flush SCAN_LEVELS=rop_top``: pass, 16 chains, 8,594 shift
  cycles, on T28's final database.
- ``make check-ir-top``: pass, 1.38% on VDD (``u_slice0``) and 1.58% on VSS
  (``u_slice4``) against 2.0%, the same as on T26.
- ``make layer-compare LEVEL=rop_top``: T28's A1 (A0's database with the A1
  slice's GDS) against A0 passes, 11 differing layers, all interconnect or
  via (667 s).

What is next
------------

- Clock slew at the two pins: the routed repair can give the slow clock
  pins leaf buffers of their own before its detailed route (as the clock
  tree stage's probe does on the global route), now that every wire is
  routed again there.
- Port skew: the 40 port registers 2.4 ps early at SS sit on a few leaves;
  a buffer on those leaves in the same stage, before its hold repair, would
  move them about 15 ps later, inside the limit at every corner. Neither was
  run.
- Flat hold at FF: a larger hold margin on the slices' outputs in the routed
  repair (above).
- ``make signoff`` from a clean checkout for release 1.0; the A1
  sign-offs and hand-off views are below and in ``handoff_views``.

A1 on T28
---------

A1 without Change 2 is T28's database and netlist with the A1 slice's GDS
(S17). A1 with Change 2 is Change 2's ECO on that database
(``flow/stages/eco.tcl`` with ``flow/rop_top/eco_change2.tcl``), which now
routes the whole top again along its guides after wiring in the spares
(``eco_route_all``):

.. code-block:: text

   [INFO FLW-0164] ECO change2: spare flops spare_003_SDFHx1_0 on reg_clk and spare_014_SDFHx1_0 on clk
   [INFO FLW-0160] ECO change2: 22 spare gates, 47 nets to route again (26 had wires)
   [INFO FLW-0165] ECO change2: wires of 72584 nets removed for a whole detailed route, 0 nets without guides
   violations after each pass: 23,625, 4,303, 2,873, 148, 12, 5, 5, 1, 1, 0
   detailed route 1 h 42 min on 10 threads beside two sign-off runs, peak 26.0 GB;
   antennas 0; the stage 1 h 48 min

On the stage's own extraction, the new paths keep setup +226.0 ps into the
ready register of quad input 3 and +465.1 ps into the read data register,
and hold +34.9 ps at ``spare_003`` from ``reg_wdata[2]``
(``reports/eco_change2_timing.rpt`` in its build folder; gate list
``runs/eco_change2_gates.tsv``).

A first Change 2 run on T27 was stopped at 80% of its first pass, at
14,006 violations (T27's own repair: 14,020 at the same point), when T28
replaced T27 as A0.

The first A1 sign-off on T28 passed its IR check at 0.52% and 0.62%: with
no report for the hardened slice, the command counted the A1 slices with no
power. Both A1 configurations now name the A1 slice's own sign-off report,
and the A1 slice was signed off again first (``signoff run --record
signoff/rop_slice_a1.toml``: SIGNOFF PASS, 29 checks, 7 min); that first A1
run was stopped.

Sign-off of A1 with Change 2 (``signoff run --record
signoff/rop_top_a1_change2.toml``, beside A1's):

.. code-block:: text

   PASS  lock design bench size placement structure crossings grid equiv coverage
         macros frozen parasitics electrical corners slack rtl power lvs gatesim
         exceptions constrained sdc routing mutants drc levels goals
   OPEN  clocks      port_skew/func/SS/clk 47.5 ps (36 of 2,046 over); slew/TT 74.1 ps
                     at 4 pins
   OPEN  ir          3.0736% VDD, 3.173% VSS
   SIGNOFF OPEN rop_top_a1_change2 (not signed off): 28 passed; open: ir, clocks

   equiv: proved equal to the RTL with Change 1 and Change 2's patches (scan_en = 0)
   frozen: 7 of 7; goals cells_added, cells_removed, cells_resized, cells_moved 0
   setup 0.0 ps at SS (+328.0 ps in shift), hold +3.9 ps at FF, +23.8 ps at SS
   74,255 placed cells, wire 959,215 um, router 0 violations, DRC 0 judged, 745.7 mW

The whole detailed route moves the clock wires too, so A1 with Change 2
reads the clock row a little differently from A0 (47.5 ps against 46.8 ps,
4 slow pins against 2). ``make layer-compare LEVEL=rop_top
A1=build/rop_top_a1_change2/final.gds`` against T28's A0 passes with 13
differing layers (M1 to M7 and V1 to V6), all interconnect or via (565 s).

Sign-off of A1 without Change 2 (``--record``, beside the run above) ended
SIGNOFF FAIL on its configuration: 26 checks passed, ir and clocks open as
A0's, and ``frozen`` stopped with ``frozen.start is the final layout
itself`` (the database is A0's byte for byte: both files have the same
SHA-256), so the four cell goals had no figure. Its configuration now has
no ``[frozen]`` table and no cell goals, with that reason written in it;
what A1 changes at this level is inside the merged GDS, and the layer
compare above covers it. Its second run, on that configuration (without
``--record``; the record check compared it with the first run's figures
and passed), ended::

   SIGNOFF OPEN rop_top_a1 (not signed off): 28 passed; open: ir, clocks;
   not applicable: frozen, antenna, rebuilt, faults
