Run R5: the top's route and closure stages on the resolve-claim RTL
=================================================================

R5 continues run R4 in R4's build folder, which was kept: the slice of R4
(A0 and A1, with their views) and the top's clock tree database
(``4_cts``) of T31. It ran ``make final-top THREADS=14`` at commit 755e6ca,
which started at the top's route stage, and beside it the sign-off of both
slices again at that commit (``make build/signoff/rop_slice.pass
build/signoff/rop_slice_a1.pass``, at low priority). The top's A0 sign-off
then ran on its final database (``make build/signoff/rop_top.pass
SIGNOFF_CORES_rop_top=8``). A1 of the top, Change 2's ECO and their
sign-off runs did not run: the top fails sign-off in A0 (below), and
Change 2's ECO starts from A0's final database.

Slices
------

Both slices sign off again at 755e6ca, with R4's databases and figures:

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   rop_slice     setup +66.7 ps, hold +8.2 ps, 3,658.2 um2, 89.12 mW
   rop_slice_a1  setup +70.0 ps, hold +7.0 ps, 3,658.2 um2, 89.16 mW

The ``record`` check, which compares the figures with ``runs/signoff.csv``,
now passes in both; in R4 it was not applicable, since R4 wrote those rows.

Top, A0
-------

The route stage read the same database and settings as T31 and repeated
its detailed route pass for pass (24,035, 3,782 and 2,944 violations in
the first three), then converged:

.. code-block:: text

   5_route     24035 3782 2944 131 10 8 8 1 1 0
   5_2_repair  24541 4152 3090 200 15 11 8 8 1 1 1 0

The flow's figures of its stages after routing (its own extraction, setup
at SS, hold at FF):

.. code-block:: text

   [INFO FLW-0190] routed repair, before: setup -41.8 ps, hold -19.6 ps
   [INFO FLW-0196] routed repair: 24 clock pins early or slow, 0 kept for setup, 8 leaf buffers
   [INFO FLW-0191] routed repair, after the electrical repair: setup -41.8 ps, hold -19.6 ps
   [INFO FLW-0197] routed repair: 4461 capture clock pins behind the slices' outputs with 6 ps more hold margin
   [INFO FLW-0192] routed repair, after the hold repair (estimated wires on new nets): setup -41.8 ps, hold 10.0 ps
   [INFO FLW-0152] routed repair: 1039 cells new or changed, 2009 nets with new pins
   [INFO FLW-0179] before the swaps: setup -129.2 ps, hold -10.0 ps
   [INFO FLW-0180] hold swaps, round 1: 30 endpoints under 5 ps (worst -10.0 ps), 1 cells swapped
   [INFO FLW-0182] setup swaps, round 1: 52 endpoints under 0 ps (worst -129.2 ps), 48 cells swapped
   [INFO FLW-0182] setup swaps, round 2: 28 endpoints under 0 ps (worst -87.2 ps), 2 cells swapped
   [INFO FLW-0182] setup swaps, round 3: 28 endpoints under 0 ps (worst -76.8 ps), 0 cells swapped

The final database has 71,364 cells and 12,151.6 um2 (the final stage's
count). The sign-off command fails it on timing, on one port register's
clock arrival, and on the comparison with ``runs/signoff.csv``, whose top
rows are still R2's:

.. code-block:: text

   SIGNOFF FAIL rop_top (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

   FAIL  slack        25 of 30 items passed, 277 s
     fail setup/func/SS: -0.037208 ns (at least 0), wb0_ready to u_merge.g_stream[0].u_arbiter.tile_sent[0]$_SDFF_PN0_/D; 4 of 34062 endpoints miss, by 0.1098 ns in all
     fail hold/func/TT: -0.003254 ns (at least 0), u_slice6/pix_data[31] to u_merge.g_slice[6].u_buffer.entry[941]$_DFFE_PP_/D; 2 of 34057 endpoints miss, by 0.003671 ns in all
     fail hold/func/FF: -0.009973 ns (at least 0), u_slice6/pix_data[31] to u_merge.g_slice[6].u_buffer.entry[941]$_DFFE_PP_/D; 17 of 34057 endpoints miss, by 0.07569 ns in all
     fail hold/shift/TT, hold/shift/FF: the same endpoints
   FAIL  clocks       13 of 16 items passed, 932 s
     fail port_skew/func/SS/clk: 0.057951 ns (at most 0.04445), u_merge.g_stream[0].u_arbiter.beat_sent$_SDFF_PN0_/CLK at 0.5909, mean 0.5329; 1 of 2046 port registers over
     fail port_skew/func/TT/clk, port_skew/func/FF/clk: the same register, 50.7 and 46.4 ps late
   PASS  drc          3 of 3 items passed, 2284 s
     note: the deck ran on 308 of the die's 1536 windows; --seed draws others
   FAIL  record       19 of 22 items passed, 0 s
     fail listed: 8 figures are not in runs/signoff.csv (--record writes them): ...
     fail bench_pixels_per_cycle_one_layer: 15.518, recorded as 16 (within 0.32)
     fail setup_slack_ns: -0.037208, recorded as 0 (within 0.0178)

Its other figures: 12,202 um2 of cells, 745.66 mW at TT on the workload,
hold -10.0 ps at FF. The ``record`` check fails on the bench figures that
the resolve claim added and the one-layer figure (``signoff/pending``),
which a passing run writes with ``--record``, and on the setup slack. The
whole output is ``build/signoff/rop_top.out`` of the run, 38 minutes on 8
cores beside the analysis sessions below; it is not kept in the tree.

Causes
------

The paths below were read in OpenSTA sessions on the top's databases of
this run with the flow's constraints and the flow's extraction of each
(``5_route.spef`` for the route stage, ``5_2_repair.spef`` for the routed
repair and the swap stage), as ``flow/stages/hold_swap.tcl`` loads them.

Setup, ``wb0_ready`` to the write-back arbiter of stream 0. The input has
445 ps of its 889 ps taken outside (Integration notes, Port budgets), and
its path to ``tile_sent`` runs across the top from the pin. After the
route stage it had +6.2 ps. The routed repair put four cells on it: two
wire buffers from its electrical repair (``repair_design
-max_wire_length``) on the two long nets of the path, and two hold
buffers, right behind the input buffer, from its hold repair, for the hold
of the same input into the arbiter's output registers
(``u_output.out_data``), although the path had 6.2 ps and the repair is
set to keep 10 ps of setup slack (``routed_setup_margin``). After the
detailed route that follows, the path read -129.2 ps in the flow; the swap
stage took all of its cells to the fastest Vt and left -76.8 ps in the
flow and -37.2 ps in sign-off:

.. code-block:: text

   after the route stage                after the routed repair and the swaps
   wb0_ready (in)            1080.7     wb0_ready (in)            1079.8
   input16813  BUFx12f_SL    1105.9     input16813  BUFx12f_SL    1101.6
                                        hold49850   BUFx2_SL      1130.2
   rebuffer49570             1131.6     rebuffer49570             1150.6
                                        hold49851   BUFx2_SL      1171.7
   rebuffer49527             1150.3     rebuffer49527             1189.8
                                        wire49680   BUFx2_SL      1254.2
   _53445_     AND4x1_SL     1226.3     _53445_     AND4x1_SL     1312.9
   place27241  BUFx10_SL     1252.7     place27241  BUFx10_SL     1339.4
                                        wire49671   BUFx2_SL      1389.8
   rebuffer49569             1360.0     rebuffer49569             1429.5
   _53449_     AND3x1_SL     1378.8     _53449_     AND3x1_SL     1452.4
   slack                     +6.2 ps    slack                     -76.8 ps

The hold paths through the two hold buffers now have at least 50 ps of
slack at FF in the flow.

Hold, slice outputs into the merge buffers. In the flow's reading the
endpoints under 0 ps at FF are flops of the merge buffers of slices 6 and
2, driven straight from a slice's output pin, with no cell of the top between to swap. The data
arrival there is the slice's clock-to-output and the wire. For
``u_slice6/pix_data[31]`` into ``entry[941]`` the wire took 40.0 ps at FF
(134 ps of slew at the flop) after the route stage and 7.5 ps (36 ps)
after the routed repair's detailed route, which routed the same net along
the same guides again: hold went from +21.5 ps to -10.0 ps in the flow.
The routed repair had seen +21.5 ps, over its margin of 10 ps plus the
6 ps kept for slice outputs (``routed_slice_hold_extra_ps``), so it did
not touch the path. Of the endpoints in the fan-out of the slices'
outputs, 48 had under 5 ps of hold slack at FF after the route stage and
28 after the swap stage.

Port skew, ``beat_sent`` of stream 0. The register arrives 58 ps after the
mean at SS; after the route stage its clock pin was already at 593.5 ps in
the flow's probe. The routed repair moves only early port registers
(``routed_port_early_ps``), so a late one stays late.

What the top needs next
-----------------------

Each miss comes from the routed repair and the whole detailed route after
it: the second route moved hold on a slice output's net by 31.5 ps, and
the repair's buffers took the setup of a path that was already under the
margin that the repair keeps. Not yet tried, each to be judged on the
routed repair's figures before its detailed route and then on sign-off:

- the routed repair leaves the nets of paths under a setup limit alone
  (no wire or hold buffers on them), and its electrical repair does not
  buffer a long wire that breaks no limit;
- more hold margin on the paths behind slice outputs in the routed repair,
  or hold buffers at the flops of the merge buffers that miss;
- late port registers moved onto an earlier leaf by the routed repair, as
  early ones get a leaf buffer now.

One trial ran the routed repair on the route stage's database of this run,
in a copy of the stage outside the tree (8 threads), with two changes, and
stopped before its detailed route: the nets of every path under 20 ps of
setup slack at SS were set ``dont_touch`` for the electrical and hold
repair, and the paths behind slice outputs kept 20 ps more hold margin
instead of 6:

.. code-block:: text

   [INFO FLW-0198] trial: 125 endpoints under 20 ps, 299 nets left alone
   [INFO RSZ-0038] Inserted 17 buffers in 18 nets.
   [INFO FLW-0197] routed repair: 4461 capture clock pins behind the slices' outputs with 20 ps more hold margin
   [INFO RSZ-0046] Found 4459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4073 hold buffers.
   [WARNING FLW-0151] routed hold repair stopped at 5% of the cells in buffers: RSZ-0060
   [INFO FLW-0192] routed repair, after the hold repair (estimated wires on new nets): setup -41.8 ps, hold -2.0 ps
   [INFO FLW-0199] trial: 53 of the nets left alone have new pins

The ``wb0_ready`` path kept its cells and its +6.2 ps, but 53 of the 299
nets still changed pins (hold buffers go in at a load pin, so its net loses
that pin although the net is ``dont_touch``), and 20 ps more margin on
every path behind a slice output asks for a buffer on nearly all of them
and runs out of the 5% budget. Neither change is taken as it stands: the
hold margin has to be aimed at the few flops that the second route moves
(48 under 5 ps after the route stage), and the setup paths need their
loads kept too.

Each is a change to the routed repair, so the top is routed again in detail
from its route stage's database (1 h 22 min here), then A1 and Change 2's
whole-top ECO (about 2 hours) and the three sign-off runs (about 25 min
each).

Times
-----

From ``build/steps.tsv``:

.. table::

   ======================================== ============ ===========
   step                                     time         peak memory
   ======================================== ============ ===========
   slice sign-off, 4 cores, low priority    8 min        6.6 GB
   A1 slice sign-off, 4 cores               9 min        6.6 GB
   top sign-off, 8 cores                    38 min       16.2 GB
   top route stage, 14 threads              2 h 03 min   26.3 GB
   extraction and clock probes              2 min        1.4 GB
   routed repair, 14 threads                1 h 22 min   28.5 GB
   swap, mesh and final stages, GDS         7 min        4.3 GB
   ======================================== ============ ===========

The routed layout of the top is ``rop_top_final_r5.png`` (the flow's
picture of its final stage).

Change 2's lookup
-----------------

Change 2's ECO stage (``flow/stages/eco.tcl`` with
``flow/rop_top/eco_change2.tcl``) was started once on the top's clock tree
database, with the constraints of A1 with Change 2 and the A1 slice's
views, in a folder outside the build, and stopped in its detailed route's
pin access, to see that its lookups still find one net or cell each on
this netlist:

.. code-block:: text

   [INFO FLW-0162] ECO change2: CONTROL write decode _32269_, reset u_reset_pipe.g_branch\[10\].g_chain.chain_n\[1\] and _32574_, load enable _32897_ of _59792_
   [INFO FLW-0163] ECO change2: ready register u_distributor.g_stream\[3\].u_queue.in_ready$_SDFF_PN0_, read data register u_reg_block.read_data\[2\]$_SDFFCE_PN0P_, read select _32507_
   [INFO FLW-0164] ECO change2: spare flops spare_003_SDFHx1_0 on reg_clk and spare_014_SDFHx1_0 on clk
   [INFO FLW-0160] ECO change2: 22 spare gates, 47 nets to route again (0 had wires)

Its gate table lists the same 22 spare gates, pins and roles as
``eco_change2_gates.tsv`` of R2; only the names of three scan-chain links
differ. The reg_clk spare flop is ``spare_003_SDFHx1_0``, the one that the
qualified crossing of A1 with Change 2 names.
