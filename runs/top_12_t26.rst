T26: scan chain ends at the ports, hold margins from the global route, Vt swaps after routing
=============================================================================================

T26 is the top on the slice views with wires (S16), the floorplan of commit
39457d3 onward (M7 pairs at 4.62 um over the slices, five bump rows) and
three changes made for the misses that T25 showed at global route. Every
stage ran on 14 threads, by hand in the order of the Makefile (the runner
script stops after a named stage); the flow is that of the commit that
lands this record.

Scan ports
----------

T25 put every scan port path across up to half the die (``scan_out[14]``
-342.2 ps at global route against the func budget of 40% of the period):
the ports stand in the south channel between slice columns 1 and 2 while
each chain began and ended wherever the location order cut it. The scan
stage now takes the 2 x 15 clk flops nearest the clk chains' ports (and 2
reg_clk flops for chain 15), synchronizer stages and spares left out, and
makes them each chain's first and last element (``chain_port_ends`` in
``flow/lib/dft.tcl``):

.. code-block:: text

   [INFO FLW-0105] chain ends: 30 registers within 16.6 um of the ports' centre
   [INFO FLW-0105] chain ends: 2 registers within 3.2 um of the ports' centre

The chains keep their lengths; with every chain now ending on a top flop,
each slice segment is followed by its lockup latch (64 in all). At T26's
global route no scan port path is among the 20 worst setup paths (T25: the
five worst).

Hold: the estimate against the global route
-------------------------------------------

At the clock tree stage the top repairs hold on estimated wires. The
record of T23 and T25 (``top_09_hold``) showed that the gated branches'
long nets come out tens of picoseconds later on routed wires, so hold
repaired there is lost after routing. Two steps were tried in T26
(``flow/lib/route_probe.tcl``):

1. A probe at the clock tree stage: after setup repair, the tree is routed
   globally once; each hold endpoint under the 10 ps margin there gets the
   difference between its estimated and its routed slack as extra hold
   uncertainty on its capture clock pin, and the hold repair on estimated
   wires then works to that. The pin's uncertainty takes the place of the
   clock's (checked in the stage: ``entry[142]`` +68.3 ps estimated, -11.7 ps
   with its 80 ps margin). The same probe gives register clock pins over
   60 ps of slew on the routed wires leaf buffers of their own.

   .. code-block:: text

      probe: overflow 0; 4,580 hold endpoints under 10 ps (worst -109.9 ps),
             margins on 2,892 clock pins (cap 80 ps); 140 clock pins over
             60 ps of slew, 45 leaf buffers
      hold repair: 7,087 endpoints, 63,489 cells after it (T25: 59,595)

   A first probe ran before the stage's detailed placement, so the
   repeaters of repair still stood over the slices with their pins under
   the slices' blockages: overflow 7,406, on capacity 0. It was run again
   after legalization.

2. The route stage's global route still read hold -55.6 ps at SS and
   -49.1 ps at FF before any repair, on endpoints that the probe had seen
   within the margin: the global route of the same tree moves by tens of
   picoseconds once some thousands of buffers are placed. The route stage
   therefore takes margins from its own global route (``route_repair
   hold_margins``): two rounds of margins, hold repair on estimated wires
   and a new global route, then setup repair and a last global route. An
   incremental global route after the repair stopped on congestion
   (GRT-0116) in the first try and is replaced by a full one.

   .. code-block:: text

      global route, before repair      setup -122.7 ps   hold -55.6 ps (SS)
      round 1 (1,530 endpoints, margins on 1,473 clock pins, cap 150 ps)
                                                         hold -30.0 ps
      round 2 (1,643 endpoints, margins on 1,537 clock pins)
                                                         hold -17.0 ps
      setup repair (749 endpoints, 62 buffers), last global route
                                       setup -28.1 ps    hold -48.9 ps
                                       TNS -2,032.8 ps, 72,260 cells, overflow 0

   Each global route of the repaired netlist moves hold by some tens of
   picoseconds on other endpoints, so the rounds do not converge, and the
   last route after setup repair gives back what they gained. The worst
   setup paths at the last global route are the write-back ready inputs
   (``wb1_ready`` -28.1 ps into ``u_merge.g_stream[1].u_arbiter``).

Vt swaps on the routed database
-------------------------------

What remains after detailed routing is taken without a new cell or wire
(``flow/stages/hold_swap.tcl``, database ``5_3_swap``): a cell on the data
path of a hold miss goes to the next slower flavor (SLVT to LVT to RVT)
where its worst setup slack keeps 30 ps, and then a cell on a setup miss to
the next faster one where its hold slack keeps 15 ps. The flavors share
every layer but the implant, so the routing is untouched and only the GDS
changes. On T23's routed database with the current views (a test, not a
sign-off run):

.. code-block:: text

   before the swaps: setup -299.7 ps, hold -31.3 ps
   hold rounds 1-8: 1,698 endpoints under 5 ps -> 1,186; worst -31.3 -> -29.4 ps;
                    642 cells to a slower Vt
   setup rounds 1-3: 34 endpoints -> 28; worst -299.7 -> -151.2 ps
                    (T23's scan port paths); 156 cells to a faster Vt

The worst hold paths run from a slice's pixel output straight into a merge
buffer register, with no cell between to swap; they need a buffer, which
this stage does not add. Two faults of the tool were met on the way: path
ends read with ``get_property`` after an extraction in the same session,
or after a swap, stopped the session with a segmentation fault; the stage
reads everything off the path ends before any change and takes its
extraction from a session of its own (``flow/stages/extract.tcl``).

Detailed route and the swaps
----------------------------

The detailed route on 14 threads took 1 h 36 min to no violation (23,054
after the first pass, 4,311, 3,133, 170, 13, 9, 9, 1, 1, 0; peak memory
27.1 GB). The extraction in a session of its own took 36 s, the swap stage
about a minute:

.. code-block:: text

   before the swaps: setup -20.9 ps, hold -59.4 ps (own extraction, SS and FF)
   hold rounds 1-5: 1,009 endpoints under 5 ps -> 798; worst -59.4 -> -49.4 ps;
                    296 cells to a slower Vt
   setup rounds 1-2: 61 endpoints -> 22 at -0.0 ps; 65 cells to a faster Vt
   (the list of swaps: reports/5_3_swap.tsv in the run's build folder)

The final database has 72,260 cells (T25 at global route: 60,553), SLVT
16.4% of them, and the stage's own figures on its extraction at SS alone
give setup 0.0 ps and hold -61.7 ps.

Sign-off
--------

``signoff run signoff/rop_top.toml`` on T26 (``--record`` in a second run,
whose figures are those of ``runs/signoff.csv``):

.. code-block:: text

   PASS  lock design bench size placement structure coverage crossings grid macros
         rtl equiv parasitics corners gatesim power lvs constrained exceptions
         routing mutants drc levels
   FAIL  electrical  slew/SS: 28 pins over; worst u_merge.g_slice[0].u_buffer.entry[3]$_DFFE_PP_/SI
                     0.3621 ns (at most 0.32); 13 at TT, 15 at FF, the same in shift
   OPEN  slack       setup passes (func: 0.0 ps at SS, +91.8 ps at TT, +151.3 ps at FF;
                     shift +368.0 ps at SS); hold -46.4 ps at SS (58 endpoints), -47.5 ps at TT
                     (125), -49.4 ps at FF (472 of 34,057): g_spine[5].u_pixel_stage ->
                     u_merge.g_slice[5].u_buffer entries, D and SI
   OPEN  ir          3.0721% VDD (21.5 mV at u_slice0), 3.1716% VSS (22.2 mV at u_slice7)
   OPEN  clocks      port registers up to 47.9 ps from the mean at SS (68 of 2,046 over
                     44.45 ps); clock slew 73.5 ps at 3 pins at TT (u_merge.g_slice[2]...entry[99])
   FAIL  sdc         only because the pending row for the scan budget had nothing left to
                     cover: the row is removed
   FAIL  record      cell area, excepted endpoints, exceptions and wire length against T23's
                     recorded figures
   figures: 73,414 placed cells, cell area 12,288 um2, wire 957,357 um, router 0 violations,
            DRC 0 judged (308 of 1,536 windows), power 745.3 mW, clock latency 540.4 ps at SS

The second run, with ``--record``, gave the same figures (hold
-0.049389 ns, setup 0.0 ns, 745.3 mW) with the pending rows of this commit,
and ends::

   SIGNOFF OPEN rop_top (not signed off): 25 passed; open: ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against T23: hold at FF misses at 472 endpoints in place of 1,759 at about
the same worst slack, setup and the scan port budgets pass, clock slew
misses at 3 pins in place of 26, the IR figure falls from 3.30%/3.65% to
3.07%/3.17%, and the port skew rises from 4 to 68 registers over the limit
(the leaf buffers and hold margins changed the tree's arrivals; not yet
analysed). The electrical misses are new: the route stage's last global
route follows its setup repair with no electrical repair after it.

The project's checks on T26: ``make check-final`` (floorplan, channels
11.97 um, SLVT 16.4%, scan structure) and ``make check-spares`` (2.20% of
cell area, worst 12.39 um, 384 chain links, 1 spare flop on ``reg_clk``)
pass; ``make scan-flush SCAN_LEVELS=rop_top`` passes (16 chains, 8,594
shift cycles); ``make check-ir-top`` passes (1.38% VDD, 1.58% VSS); flat
timing with S16 matches sign-off (hold -46.4 ps at SS on 74 endpoints,
-49.4 ps at FF on 576, both modes; setup passes); ``make layer-compare
LEVEL=rop_top`` of T26's A1 (A0's metal with the A1 slice's GDS) against
A0 passes with 11 differing layers, all interconnect or via (184 s).

A1 on T26
---------

The A1 top without Change 2 was built (A0's database and the A1 slice's
GDS, S17). Its sign-off ran beside A0's and was ended by the kernel's
out-of-memory killer (11.6 GB resident) ten minutes in, with every check
passed up to ``rtl``; it was not run again in this session. Change 2's ECO
on T26 stopped first on its reset lookup (the inverter on the register
block's reset now sits behind a repair buffer; the lookup now searches the
net's buffer tree), then found its nets and spares (22 spare gates, spare
flops ``spare_003`` on ``reg_clk`` and ``spare_014`` on ``clk``, 47 nets to
route again) and went into its detailed route. Its router did not keep to
those nets: 1,452 violations after the first pass and 1,375 after the
first optimization pass (about 25 and 27 minutes, 23 GB), 6,875 at 30% of
the second, when it was stopped for the time at hand. The same ECO stage routed
the slice's Change 1 clean (S17); at the top it meets the fault that the
routed repair stage met (``top_08_routed_repair``), with spare cells only and
no new placement, so the cause lies in the detailed route of a few nets on
the routed top, not in legalization. It has no routed database and no
sign-off.

The picture of the routed top is ``rop_top_final_t26.png``, made by
``scripts/flow/layout_image.py`` from T26's DEF with ``IMAGE_LAYERS="OUTLINE
M4 M5 M6 M7"`` (the fill cells' outlines cover the signal wires at this
size).
