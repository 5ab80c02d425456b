Integration notes
=================

``rop_top`` is placed on the die as one hard block of 640 x 236.04 um in
ASAP7. Its eight ``rop_slice`` instances are inside it, so the chip sees only
the top's pins, its supplies on M9 and two clocks. This document gives what
the chip team needs to place and connect it. Figures name the run that gave
them. T29 is the latest top run with a full sign-off and S16 the slice's
signed off run; the release run R1 (release 1.0) rebuilt both from a clean
checkout byte for byte and signed them off again with the same figures.
Figures called T23's, T26's or T28's come from earlier runs and are kept
where T29's were not taken again.

The block is not signed off (T29, R1, in A0 and in both versions of A1). At its boundary one item is open: the
top's IR drop as the sign-off command models the slices (3.07% on VDD,
3.17% on VSS against 2.0%). Every port budget, the scan pins' included, is
met at every corner in both modes, and every port register is within
44.45 ps of the mean clock arrival (T29). Each is described below. The
README's Status section lists the block's other open items.

Outline and keep-out
--------------------

The die runs from (0, 0) to (640, 236.04) um, and every coordinate here is in
the block's own frame with its origin at the southwest corner. The rows are
inset by 0.432 um at the sides and 0.54 um at the top and bottom. The slices
stand in two rows of four with their pins towards the spine. ``u_slice0``
to ``u_slice3`` lie on the south edge (R0) and ``u_slice4`` to ``u_slice7``
on the north edge (MX), at x = 24.96, 168.96, 312.96 and 456.96 um. The
spine of top logic lies between y = 88.02 and 148.02 um, the distributor in
the west strip and the write-back merge in the east strip.

The northeast corner from (599.994, 195.885) to (640, 236.04) um is kept free
for the die's thermal sensor and process monitor. The block has a placement
blockage and an obstruction on every routing and cut layer there, from M1
and V0 up to M9, V9 and Pad, and no row, cell, strap or wire. The corner is
40.006 x 40.155 um rather than 40 x 40 um, because its west edge is snapped
outward to the site grid and its south edge to the middle of a row. Inside
the block the east strip's logic borders it on the south and the west, so
the chip reaches it from outside the block, across the north or east edge.

Signals use M1 to M7. M8 and M9 carry only power, as a mesh over the whole
block outside the keep-out, so the chip routes no signal over the block.

Pins
----

All 1,394 signal pins lie on the west, east and south edges, none on the
north. Each is one wire wide and 0.4 um deep, at the die edge. The floorplan
(``flow/rop_top/floorplan.tcl``) spreads each edge's pins evenly, in the order
below and with each bus from bit 0 upwards, so they stay in place while the
port list and the outline do. Positions are pin centres in T23's final
database.

.. list-table::
   :header-rows: 1

   * - Pins, in order
     - Edge
     - Layer
     - Position (um)
   * - ``quad0_valid``, ``quad0_ready``, ``quad0_data[159:0]``
     - west
     - M4
     - y 2.03 to 59.77
   * - the same for ``quad1``
     - west
     - M4
     - y 60.11 to 117.85
   * - the same for ``quad2``
     - west
     - M4
     - y 118.19 to 175.93
   * - the same for ``quad3``
     - west
     - M4
     - y 176.32 to 234.06
   * - ``wb0_valid``, ``wb0_ready``, ``wb0_addr[26:0]``, ``wb0_tag[31:0]``,
       ``wb0_data[255:0]``
     - east
     - M4
     - y 2.03 to 97.88
   * - the same for ``wb1``
     - east
     - M4
     - y 98.17 to 194.03, below the keep-out
   * - ``scan_in[15:0]``
     - south
     - M5
     - x 301.60 to 303.04
   * - ``scan_en``
     - south
     - M5
     - x 303.18
   * - ``reg_addr[7:0]``, ``reg_write``, ``reg_req``, ``reg_wdata[31:0]``
     - south
     - M5
     - x 303.28 to 307.31
   * - ``reg_rst_n``, ``reg_clk``, ``clk``, ``rst_n``
     - south
     - M5
     - x 307.40, 307.50, 307.60, 307.74
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - south
     - M5
     - x 307.84 to 311.00
   * - ``scan_out[15:0]``
     - south
     - M5
     - x 311.10 to 312.59

The west edge carries 648 pins about 0.36 um apart and the east edge 634
about 0.30 um apart. The 112 south pins are packed about 0.1 um apart into
the 11.97 um channel between slice columns 1 and 2 (x 300.99 to 312.96), the
only way from the south edge into the spine. The chip's wires reach them
from the south on M5.

Power and bumps
---------------

The block's supply pins are its M9 straps of VDD and VSS, 1.77 um wide and
5.556 um per pair (a ninth of the bump pitch), over the whole block outside
the keep-out. Sign-off feeds them from bumps on M9, taken as 16 um square
pads at 50 um pitch per rail, each joining the straps of its net that it
overlaps by at least 0.4 um (three, or two and parts of two more). Both
rails share five rows, at y = 18.02, 68.02, 118.02, 168.02 and 218.02 um.
In the rows at y = 18.02, 118.02 and 218.02 um the VDD columns stand at
x = 31.975 + 50k um and the VSS columns at x = 6.975 + 50k um; in the rows
at y = 68.02 and 168.02 um every column moves by 25 um (VDD at
x = 6.975 + 50k um, VSS at x = 31.975 + 50k um). The keep-out takes the
bumps that would stand over it, so there are 62 VDD and 61 VSS bumps. The
chip's bump map must put a pad of the right net at each of these points,
or the drops below do not hold. ``scripts/flow/bump_sources.tcl`` prints
the points from the top's mesh stage into ``signoff/rop_top.power.toml``.
Up to T29 the rows were the same but the columns fixed, VDD at
x = 19.5 + 50k um and VSS at x = 44.5 + 50k um, and M9 had 1.6 um straps
at 5.2 um.

The block draws 745.7 mW at TT on the top testbench's workload (T29), about
1.06 A at 0.7 V. Of that, 712.8 mW is the eight slices at 89.1 mW each
(S16), and the top's own logic and clock take the rest.

The specification's static IR-drop limit for the block is 3% per rail. The
drops of the two levels add, so it is shared out as 1.0% for the slice, from
its M6 supply pins to its cells, and 2.0% for the top, from the bumps to the
slices' pins and the top's own cells. At 0.7 V these are 7 mV and 14 mV.
The top's figure starts from the bumps taken as ideal sources, so the drop
of the package and of the chip's own grid ahead of the bumps comes on top of
the 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop, worst rail
     - Run
   * - slice, sign-off
     - 1.0%
     - 0.51% (3.6 mV), passes
     - S16
   * - top, sign-off
     - 2.0%
     - VDD 1.76% (12.3 mV), VSS 1.64% (11.5 mV), passes
     - T30
   * - top, ``make check-ir-top``
     - 2.0%
     - VDD 0.92%, VSS 1.43%, passes
     - T30
   * - block, slice and top added
     - 3.0%
     - about 1.9% with the top's own check, about 2.3% with the top's sign-off figure
     - S16 and T30

Sign-off's figure draws each slice's whole power at the middles of its M6
supply pins, on the line through the slice's middle; ``make check-ir-top``
keeps every resistance of the top and draws each slice's current where the
slice's own run draws it, along its pins. T30's mesh stage (the run record
"T30: the top's supply mesh on the routed database") brought the former
from 3.07% and 3.17% (T29) to the figure above.

Clocks
------

Both clocks enter on the south edge in the channel between slice columns 1
and 2. ``clk`` runs up the channel to a trunk along the spine. Each slice's
clock pin hangs on the trunk where the trunk's arrival is the top registers'
mean less the slice's own insertion delay (250.0 ps at SS, S16), so the
slices' registers and the top's are clocked together. ``reg_clk`` has a
small tree in the register block. There are no generated clocks and no
clock outputs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Insertion delay at SS, TT, FF (T29)
     - Uncertainty, setup and hold
   * - ``clk``
     - 889 ps
     - 10 ns
     - 542.4, 417.3, 346.3 ps
     - 27 ps, 8 ps
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns, asynchronous
     - 141.2, 104.7, 84.7 ps
     - 27 ps, 8 ps

The insertion delay is the mean clock arrival at the block's registers,
counted from the clock pin and taken midway between early and late arrival
at each corner. It is the same in both modes. Timing is closed with 5% on-chip variation on cells
and nets, setup at SS and hold at FF and TT. The constraints take every
input, the clocks too, as driven by a ``BUFx4_ASAP7_75t_R``.

The specification keeps every register on a port path within 5% of the
period from the mean arrival, which is 44.45 ps on ``clk``, 250 ps on
``reg_clk`` and 500 ps in shift, so that one reference serves all of them.
T29 meets it at every corner: on ``clk`` the farthest of the 2,046 port
registers is 33.9 ps from the mean at SS, 28.0 ps at TT and 26.6 ps at FF,
on ``reg_clk`` 7.0 ps at SS, and in shift 33.9 ps at SS against 500 ps.
(T28 missed it at SS, with 40 registers up to 46.8 ps early; T29's routed
repair gives the early ones a leaf buffer of their own.)

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The constraints (``constraints/rop_top.func.sdc``
and ``constraints/rop_top.shift.sdc``) take that reference from the sign-off
command's SDC helper, and ``signoff/rop_top.limits.toml`` holds the
specification's budgets. An input delay is the time that the outside uses
before the pin, and an output delay the time that it needs after the pin.
For example, quad data may reach its pin up to 400 ps after the ``clk`` edge
reaches the block's registers, which at SS in T23 is 917.1 ps after the edge
at the ``clk`` pin. To meet the budgets, the chip's tree brings ``clk`` to
the block's pin earlier than to the neighbouring registers by the block's
insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports, functional mode
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Load
   * - ``quadN_valid``, ``quadN_data``
     - ``clk``
     - 400 ps, 0
     -
     -
   * - ``quadN_ready``
     - ``clk``
     -
     - 400 ps, 0
     - 4 fF
   * - ``wbN_ready``
     - ``clk``
     - 445 ps, 0
     -
     -
   * - ``wbN_valid``, ``wbN_data``, ``wbN_addr``, ``wbN_tag``
     - ``clk``
     -
     - 445 ps, 0
     - 10 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2,000 ps, 0
     -
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 2,000 ps, 0
     - 4 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 356 ps, 0
     - 356 ps, 0
     - 4 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 2,000 ps, 0
     - 2,000 ps, 0
     - 4 fF

In shift mode every pin has 4,000 ps in and out (40% of the 10 ns period),
with minimum 0, on the clock of its chain or port. The register port and
chain 15 are on ``reg_clk``, every other pin on ``clk``. ``scan_en`` is held
at 0 in functional mode and at 1 in shift. ``rst_n`` and ``reg_rst_n`` are
asynchronous. Their wires inside the block are bounded to 889 ps from the
pin to the first stage of their synchronizers, with no hold check.

In T29 every port path meets its budget in both modes at every corner,
the scan pins' 40% budget in functional mode included. Output setup is
+164.3 ps at SS to ``wb0_valid``, output hold +42.4 ps at FF to
``scan_out[15]``, and the worst input hold +2.2 ps at FF from
``quad0_data[27]`` into the stream 0 input queue (T23, timed with the scan
pins cut in functional mode: setup +3.0 ps at SS from ``wb1_ready``).

Resets
------

Both resets are active low and asynchronous to their clocks. Each passes a
two-flop synchronizer in its own domain, and the core reset then a pipeline
of three registers to the slices, each of which registers it once more.
Every reset is synchronous inside the block, so both clocks must run while
either reset is low. The resets may be asserted alone or together, in any
order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low
     - While low
     - After release
   * - ``rst_n``
     - the ``clk`` domain: distributor, slices, merge and every register
       of the register map
     - 40 ns (the design needs 21.3 ns)
     - Every ``quadN_ready`` and ``wbN_valid`` is low at the latest 8
       ``clk`` cycles after the fall. No register transfer is performed.
     - ``quadN_ready`` rises on the sixth or seventh ``clk`` edge after
       ``rst_n`` rises
   * - ``reg_rst_n``
     - the ``reg_clk`` front end of the register port only
     - 40 ns (the design needs 27.7 ns), and high for at least 3
       ``reg_clk`` cycles between two pulses
     - ``reg_ack`` is low and ``reg_rdata`` 0 at the latest 3 ``reg_clk``
       cycles after the fall. Traffic and the ``clk`` domain carry on.
     - a request may rise in the first ``reg_clk`` cycle

The core reset's minimum is its own synchronizer and three ``reg_clk``
periods, so that the register front end always sees it, plus the pipeline
to the slices. The register reset's minimum is its synchronizer and front
end, the dropped request's crossing into ``clk`` and the acknowledge
synchronizer. The Interface document (Resets, and Register transfers across
resets) sets both at 40 ns and says what happens to a register transfer
that a reset meets. The Specification (Resets) derives the lengths. The
design relies on ``clk`` being faster than ``reg_clk``.

Scan and test mode
------------------

``scan_en`` low selects functional mode, in which the flops capture, and
high selects shift, at 100 MHz on both clocks. The block has no other test
pin. Every flop is a scan flop (``SDFHx1``), every clock gate's test enable
is on ``scan_en``, so every flop is clocked in shift, and the SRAM enables in
the slices are held off while ``scan_en`` is high. A shift corrupts the state
of both clock domains, so ``rst_n`` and ``reg_rst_n`` must both follow it
before functional traffic.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 run
on ``clk`` through the 64 slice chains and the top's flops. Each slice has
eight chains of 625 or 626 flops (5,003 in all, S16). Chain 15 holds the
``reg_clk`` flops alone, so ``reg_clk`` must be pulsed with ``clk`` in
shift. Every flop inverts, because the scan flop has only an inverted
output, and nothing else on a chain does, so a chain with an odd number of
flops delivers its data inverted. A lockup latch (``DLLx1``, open while
``clk`` is low) follows each slice chain that a top chain leaves. It adds
no shift cycle. Every slice chain's input passes an AND with ``scan_en``,
so each slice sees 0 on its scan inputs in functional mode. In the nine
chains that start in a slice in T23, that gate is the first element after
``scan_in``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (T23)
     - Of them in slices
     - Lockup latches
     - Last element before ``scan_out``
   * - 0
     - ``clk``
     - 4,083
     - 2,502
     - 4
     - ``u_slice4``, through a latch
   * - 1
     - ``clk``
     - 3,975
     - 3,752
     - 6
     - ``u_slice0``, through a latch
   * - 2
     - ``clk``
     - 3,752
     - 3,752
     - 6
     - ``u_slice0``, through a latch
   * - 3
     - ``clk``
     - 3,753
     - 2,502
     - 4
     - ``u_slice1``, through a latch
   * - 4
     - ``clk``
     - 3,295
     - 3,127
     - 5
     - ``u_slice5``, through a latch
   * - 5
     - ``clk``
     - 3,752
     - 3,752
     - 6
     - ``u_slice5``, through a latch
   * - 6
     - ``clk``
     - 4,314
     - 3,127
     - 5
     - ``u_slice6``, through a latch
   * - 7
     - ``clk``
     - 3,742
     - 3,127
     - 5
     - ``u_slice2``, through a latch
   * - 8
     - ``clk``
     - 3,752
     - 3,752
     - 6
     - ``u_slice2``, through a latch
   * - 9
     - ``clk``
     - 3,201
     - 625
     - 1
     - a merge buffer flop
   * - 10
     - ``clk``
     - 4,061
     - 1,251
     - 2
     - ``u_slice7``, through a latch
   * - 11
     - ``clk``
     - 3,752
     - 3,752
     - 6
     - ``u_slice7``, through a latch
   * - 12
     - ``clk``
     - 3,619
     - 3,127
     - 5
     - ``u_slice3``, through a latch
   * - 13
     - ``clk``
     - 3,616
     - 1,876
     - 3
     - a merge packer flop
   * - 14
     - ``clk``
     - 3,761
     - 0
     - 0
     - a write-back output flop
   * - 15
     - ``reg_clk``
     - 54
     - 0
     - 0
     - a register front end flop

The chains hold 56,482 flops and 64 latches. The longest, chain 6, takes
4,314 shift cycles to load (43.1 us at 100 MHz). The top's build lists each
chain's ports, flops, latches and inverting elements in
``build/rop_top/reports/scan_chains.tsv``, and the slice's build its own in
``build/rop_slice/reports/scan_chains.tsv``.

The chains are stitched again in every run, so each length above is T23's.
From T26 on, every chain begins and ends on a top register within 17 um of
the scan ports, so no chain ends in a slice, every slice segment is
followed by its lockup latch (64 in all), and each ``scan_out`` changes
after the rising edge of ``clk``; T26's chain list is in its build folder
(``reports/scan_chains.tsv``, 56,482 flops in all). Before T26, two changes
came with the next top run. A chain that ends in a slice goes to
its ``scan_out`` without a lockup latch, since a latch that opens on the
falling edge of ``clk`` would leave only 89 ps of the functional output
budget. In T23 twelve chains end in a slice (0 to 8, 10, 11 and 12). Each
such chain has one latch fewer, and its ``scan_out`` changes after the
rising edge of ``clk`` rather than the falling one. The shift count does not
change. Also, the spare flop nearest the register front end moves onto
``reg_clk`` before the tree is built, so chain 15 gains one spare flop. In a
trial stitch on T23's placement it became the tenth flop of chain 15 (55
flops), and chain 6 had one flop fewer (4,313).

Revisions A0 and A1
-------------------

A0 tapes out with spare cells. A1 changes only metal. Instances, placement
and the clock tree stay as they are, and only interconnect and via layers
differ. The outline, keep-out, pins, bumps and budgets are the same in both
revisions, so the chip's floorplan needs no change for A1. A1 is built in
two versions, with Change 2 and without it, because Change 2 awaits the
customer's approval.

.. list-table::
   :header-rows: 1

   * - Change
     - A0
     - A1
   * - Change 1 (quads with no coverage), in the slice and so in all eight
       instances
     - A quad whose 64 coverage bits are all zero writes its four words
       like any quad.
     - Such a quad takes no tracker entry and no bank write, but still opens
       or closes its pass. A group of four quads that only such quads
       touched is not sent.
   * - Change 2 (``CONTROL`` bit 2, ``quad3_hold``), in the top
     - The bit reads 0 and ignores writes.
     - With Change 2, ``quad3_ready`` is held low while the bit is set, so
       that the driver can drain stream 3. Without it, as in A0.

The A0 rasterizer never sends a zero-coverage quad and the A1 rasterizer
sends them at tile edges. Resolved pixels are the same in both revisions.
Only the set of write-back beats differs. A1 leaves out each group that only
zero quads touched, where A0 sends its two beats with every pixel 0, so
``PIXEL_COUNT`` counts 16 pixels fewer in A1 for each group left out. A pass
of zero quads alone gives no write-back beat at all in A1. With a rasterizer
that sends no zero quad the two revisions behave alike.

Change 2 is enabled by software. In A1 with Change 2, a write of
0x00000005 to ``CONTROL`` (address 0x04) holds stream 3 and a write of
0x00000001 releases it, since a write loads bits 2 to 0 together.
``quad3_ready`` is low from the second ``clk`` cycle after the write lands
in the ``clk`` domain, which is before ``reg_ack`` rises, and the other
streams carry on. Quads that stream 3 had delivered before then pass through
as usual. ``rst_n`` clears the bit, and ``reg_rst_n`` alone keeps it. ``ID``
reads 0x524F5001 in every revision, so software tells the versions apart by
writing 1 to bit 2 and reading it back.

Both changes come as patches in ``eco/``, one for the RTL and one for the
Specification and Interface text of each. The Interface's sections Quads with
no coverage and Holding quad input 3, which the text patches add, give the
A1 behaviour above in full. Change 1 wires 24 spare gates of the group at
each slice's FIFO head (``make eco-slice``), and Change 2 wires 22 spare
cells of the top, two of them spare flops, one on ``reg_clk`` and one on
``clk`` (``make eco-top-change2``; the gate lists are in ``runs/``). Both
are on the routed A0 databases, no cell is added, removed, moved or
resized, and a layer compare of each A1 GDS against A0's differs only on
interconnect and via layers (release run R1, ``runs/release_1_0.rst``).

Views
-----

``make handoff LEVEL=rop_top REVISION=A0`` (and ``REVISION=A1`` with
``HANDOFF_FROM`` naming the A1 build folder) writes each revision's views
into ``build/handoff/REVISION/rop_top``: GDS with the slices' GDS merged,
LEF, Liberty at SS, TT and FF, the Verilog netlist, SPEF per corner from
the sign-off run and SDC per mode, with their checksums and sources
(``runs/handoff_views.rst``). The SDC files source the sign-off command's
SDC helper for the mean clock arrival. In a session without the command,
each budget above is taken against the clock pin by adding the insertion
delay of the Clocks table.
