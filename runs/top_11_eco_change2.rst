Top A1: Change 2 wired into a stand-in of T25
=============================================

``make eco-top-change2`` builds A1 of the top with Change 2. The ECO stage
(``flow/stages/eco.tcl``) reads A0's routed top and then the change's
settings (``flow/rop_top/eco_change2.tcl``), which build the gate table from
that database. ``make eco-top`` builds A1 without Change 2, which is A0's top
with the A1 slices' GDS merged in, since Change 1 leaves the top's metal as
it was. The two sign-off configurations are ``signoff/rop_top_a1.toml`` and
``signoff/rop_top_a1_change2.toml``.

A0's top for A1 is T25, the first run with a spare flop on ``reg_clk``, and
T25 had not finished routing when this was tried. We therefore made a
stand-in from a copy of T23's ``final.odb``: ``spare_003_SDFHx1_0/CLK`` was
moved from ``clknet_leaf_210_clk_regs`` to ``clknet_2_2__leaf_reg_clk_regs``,
the ``reg_clk`` leaf of the nearest front-end register (0.8 um away), which
is also the leaf that the clock tree trial gave it. The move left the wires
of both clock nets as they were, and the flop stayed in chain 6 (T25 puts it
in chain 15). The stage was then run on the stand-in up to the incremental
global route, and the database and netlist were written there, without the
detailed route.

Stage and settings
------------------

The stage now handles spare flops. A flop is free when its D is on a tie
cell and its QN reaches only the next scan input, through hold buffers if
the chain has them. In the table a flop moves its D and names its existing QN
net, so it keeps its clock, scan enable and chain link, and the stage checks
its clock against ``eco_flop_clocks``. The settings are read after the
database. On S16 the slice's gate list, DEF and netlist after the
incremental global route are byte for byte those of the stage before this
change, and the stage's detailed route and later steps are unchanged.

The settings find each A0 net from RTL register or port names, through the
netlist, and check by case analysis where the structure alone could pick the
wrong net or polarity. Buffers are not counted as gates, since hold repair
places them differently from run to run:

.. table::

   ================================== ============================================ ===================================
   function                           how it is found                              net on T23
   ================================== ============================================ ===================================
   CONTROL write decode, low active   the one net within two gates of both the     ``_32269_``
                                      ``enable`` and ``flush`` registers' D, high
                                      while ``request_write`` is low
   register block's core reset        input of ``flush``'s D gate driven from a    ``...g_branch[10]...chain_n[1]``,
                                      reset pipe register, and the inverter on it  ``_32574_``
                                      nearest ``flush``
   front end's load enable            ENA of the clock gate of                     ``_32897_`` (``_59792_``)
                                      ``u_reg_front.request_wdata[0]``
   ready register of quad input 3     behind the buffers of port ``quad3_ready``   ``...g_stream[3].u_queue.in_ready``
   select of addresses 1 and 3        near both ``read_data[1]`` and ``flush``'s   ``_32507_``
                                      D, low with ``request_addr[0]`` low or
                                      ``request_addr[2]`` high
   ``reg_clk`` spare flop             the one spare flop whose clock is            ``spare_003_SDFHx1_0``
                                      ``reg_clk``
   bit's spare flop                   nearest free spare flop on ``clk`` to        ``spare_014_SDFHx1_0``
                                      ``enable`` and ``flush``
   ================================== ============================================ ===================================

Every gate is the nearest free spare of its kind to the logic that it
joins. A cluster has one NAND2 and one NOR2, so a NAND2 or NOR2 may be a
NAND4 or NOR4 with its other inputs left on their tie cells. The repeaters
stand at a quarter, a half and three quarters of the way up the centre
channel and west along the spine. The gate list on the stand-in is
``eco_change2_gates_standin.tsv``:

.. table::

   ========================= ======================================== ================================
   where                     cells                                    clusters
   ========================= ======================================== ================================
   front end                 the ``reg_clk`` flop, NAND2, NOR4 as     003
                             NOR2, INV, NAND4 as NAND2
   register block            the ``clk`` flop, INV, NAND2, NAND4 as   014, 025
                             NAND2, NAND2, NOR4 as NOR2
   spine                     4 INV                                    025, 100, 146, 141
   quad input 3              NAND2, INV                               135
   CONTROL read              NAND4 as NAND3, INV, NAND4 as NAND2      025, 036
   hold delay on             2 INV                                    047, 058
   ``reg_wdata[2]``
   ========================= ======================================== ================================

That is 20 gates and two flops, against the plan's 15 gates without the read
select. Both flops keep the bit inverted on QN. The stage reported::

   [INFO FLW-0164] ECO change2: spare flops spare_003_SDFHx1_0 on reg_clk and spare_014_SDFHx1_0 on clk
   [INFO FLW-0160] ECO change2: 22 spare gates, 47 nets to route again (26 had wires)

Constraints and hold
--------------------

The constraints bound every crossing from the front end's transfer
registers to one ``clk`` period and take it out of hold, by name. The spare
flop is not among those names, so the bit's flop first missed hold at FF by
235.2 ps on its path from ``spare_003_SDFHx1_0``, timed as a synchronous
path between the two clocks. ``eco/change2.sdc.patch`` adds the one spare
flop on ``reg_clk`` to the held transfer registers in both modes, and the
A1 variant with Change 2 is timed and signed off on the patched copy of the
constraints.

With the crossing constrained, ``reg_wdata[2]`` still reached the flop's D
16.6 ps after the clock edge at FF and missed hold by 6.8 ps, where the
other write data bits pass a hold buffer (+14.9 ps on ``request_wdata[1]``).
Two inverters now delay the port (+50.8 ps).

Timing on wires estimated from placement, func mode, setup at SS and hold at
FF, before (the stand-in) and after the wiring:

.. table::

   ==================================================== ============ ============
   endpoint                                             stand-in     Change 2
   ==================================================== ============ ============
   quad input 3's ready register, setup                 +145.1 ps    +102.0 ps
   the same, hold                                       +45.1 ps     +60.2 ps
   the same, setup from the bit's flop over the spine   (none)       +159.5 ps
   ``read_data[2]``, setup (held crossing, clk)         +538.0 ps,   +353.3 ps,
                                                        +621.0 ps    +380.7 ps
   ``read_data[2]``, hold                               +22.1 ps     +72.4 ps
   the bit's flop, setup (held crossing, clk)           (none)       +468.4 ps,
                                                                     +437.6 ps
   the bit's flop, hold                                 (none)       +71.0 ps
   ``request_wdata[2]`` flop, setup and hold            (none)       +2,731.1 ps,
                                                                     +50.8 ps
   ==================================================== ============ ============

The ready register's worst setup path still starts at ``quad3_valid`` (400 ps
input delay) and now ends through the NAND2 and the inverter of cluster 135.

Equivalence
-----------

A scratch copy of ``signoff/rop_top_a1_change2.toml`` with the stand-in's
wired database and netlist as its files, and the stand-in as the frozen
start, passed ``rtl``, ``equiv`` and ``frozen``::

   $ signoff run <copy> --only rtl,equiv,frozen --out build/signoff/rop_top_a1_change2_test
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  rtl          6 of 6 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 127 s

``rtl`` proves 669 outputs, 16,272 register next states and 16,076 clocks and
resets equal to the RTL with Change 1 and Change 2 (T23 had 16,074, the two
spare flops are the difference). ``frozen`` finds no cell added, removed,
resized or moved, and 26 nets rerouted. The same netlist against the RTL of
Change 1 alone fails on the two registers whose D moved::

   FAIL  rtl          5 of 6 items passed, 94 s
        fail registers: 2 of 16270 registers' next states differ from the RTL: u_distributor.g_stream[3].u_queue.in_ready, u_reg_block.read_data[2]

Checks seen to fail
-------------------

.. code-block:: text

   $ LEVEL=rop_top BUILD_DIR=build/eco_fault_t23 ECO_CHANGE=change2 \
       ECO_START=<T23>/final.odb openroad -no_init -exit flow/stages/eco.tcl
   Error: eco.tcl, 114 ECO change2: 0 candidates for the reg_clk spare flop (), not one

   $ # the same on the stand-in's wired database
   [INFO FLW-0164] ECO change2: spare flops spare_003_SDFHx1_0 on reg_clk and spare_025_SDFHx1_0 on clk
   Error: eco.tcl, 155 ECO: spare flop spare_003_SDFHx1_0/D is not on a tie cell

Not checked
-----------

The detailed route was not run. The stage's route works over the whole
design however few nets changed (31 of the slice stage's 33 minutes), the
top's own detailed route takes about two hours on 8 threads, and the machine
had 11 to 15 GB free while T25 was routing. The extraction, the stage's own timing
report, the GDS merge and the layer compare therefore did not run either,
and the timing above is on wires estimated from placement, without OCV. The
stand-in's clock wires were not routed again, the ``reg_clk`` flop sat in a
``clk`` chain, and the shift mode, ``structure`` and ``crossings`` (with the
new crossing entry) were not run. ``make eco-top`` was not run, because it
needs T25 and the A1 slice in the same build folder. The specification's
patch (``eco/change2.spec.patch``) now gives the 20 gates of this table, and
its figures come from the stand-in, not from T25.
