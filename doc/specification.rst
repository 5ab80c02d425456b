yttrialite-rop specification
============================

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage from the rasterizer, accumulates
them per pixel in tile memories, and resolves each finished tile to RGBA8
pixels for the color back end. The block is eight copies of one hardened slice
(``rop_slice``, eight SRAMs each) plus top logic (``rop_top``), in ASAP7 at
889 ps (1.125 GHz). A GPU carries six of these blocks, one per memory
partition pair.

What is seen at the ports and registers is given in the Interface document.
This document describes how the block is built: its levels, pipelines, credit
loops, clocks, floorplan, power and test structures, and where each size and
margin comes from.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - slice
     - ``rop_slice``
     - intake FIFO, tile slots and written bitmaps, hazard tracker, four blend
       lanes with eight SRAMs, resolve, pixel output
   * - top
     - ``rop_top``
     - distributor, spine pipeline, write-back merge, register block, reset
       synchronizers and reset pipeline, scan wiring, eight ``rop_slice``
       instances

The slice is hardened once and placed eight times. Instances ``u_slice0`` to
``u_slice3`` form the lower row from west to east, ``u_slice4`` to
``u_slice7`` the upper row. Write-back stream ``wb0`` serves the lower row and
``wb1`` the upper row.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 0.889 ns
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns, asynchronous

The modes are set by case analysis on ``scan_en`` (0 in ``func``, 1 in
``shift``). Setup is closed at the SS corner (0.63 V, 100 C) and hold at FF and
TT, with 5% on-chip variation on cells and nets, 10% on the SRAM, whose only
timing view is typical, a setup uncertainty of 27 ps and a hold uncertainty
of 8 ps. There are no generated clocks.

``clk`` enters on the south edge at the centre, runs up the channel between
columns 1 and 2 to a trunk along the spine, and is balanced to the slice clock
pins plus each slice's own insertion delay from its timing view. Each slice
builds its own tree. ``reg_clk`` has a small tree in the register block.

Macro clock pins are kept out of the tree builder's balancing and hung on the
tree afterwards, each macro on a buffer of its own fed from the tree net whose
arrival puts the macro where we want it:

- The SRAM clock pins in a slice are clocked about 100 ps at SS ahead of the
  slice's registers. The first tree showed that at FF the SRAM's 50 ps hold
  time, derated by 10%, needed about 60 ps more than registers on the same
  clock give its inputs, while those inputs have over 400 ps of setup slack.
  The read path, from the SRAM to the lane's read data register, gains the
  same 100 ps of setup.
- At the top, each slice's clock pin is hung where the trunk's arrival is the
  top registers' mean less the slice's insertion delay from its slow view, so
  that the slice's registers and the top's are clocked together.

The tree builder balances a clock gate's branch against the free branches
coarsely, so two neighbouring flops can be clocked tens of ps apart. The scan
chains are therefore stitched after the tree, ordered by clock leaf first and
location second, so that most links of a chain join flops on one leaf buffer
and only the links between leaves need hold buffers at FF.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inserted in synthesis on enable
groups of at least eight registers. Every gate's test enable is on
``scan_en``, so every flop is clocked in shift mode.

Slice
-----

Data flow
~~~~~~~~~

A quad enters the slice's input register and is written into the intake
FIFO. The FIFO head is a register. From it the tile-slot lookup finds the open
slot of the quad's tile, or allocates a free one, and the issue stage sends the
quad to the four lanes. Lane ``k`` takes pixel ``k`` of the quad and owns SRAMs
``2k`` and ``2k+1``. Each lane reads the pixel word, blends the quad's mask into
it and writes the result back. When a ``last`` quad has been blended, its slot
is closed and joins the resolve queue. Resolve reads the closed slot's written
words, turns each pixel into RGBA8 and hands two pixels per cycle to the pixel
output, which sends them to the top against credits.

Tile slots and memory layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice has four tile slots. Each is free, open or closed, and an open or
closed slot holds a tile address. Per lane the word address is
``{slot[1:0], quad[5:0]}``, where ``quad = {qy[2:0], qx[2:0]}`` is the quad's
position in its tile. ``slot[1]`` selects one of the lane's two SRAMs, so
slots 0 and 1 live in the even SRAMs and slots 2 and 3 in the odd ones. We
call the two groups the lower and upper half.

The lookup compares the head quad's tile with every slot that is open. A
closed slot never matches, so the next pass of a tile takes a new slot while
the old one still resolves. A miss allocates a free slot. It picks the half
with fewer closed slots, on a tie the half of the oldest closed slot (the one
that resolve is serving), and with no closed slot the lowest free slot. When
the chosen half has no free slot, the other half is taken. The aim is to put
the new pass in the half that resolve will leave first, so that blending and
resolve use different memories. When no slot is free, the head waits.

A slice can never hold more open passes than it has slots. A quad of a fifth
open pass would wait at the FIFO head while the quads that close the other
four wait behind it, so the interface requires every stream to close its pass
on a tile before it sends a quad of another tile.

Each slot has a 64-bit written bitmap, one bit per quad position, cleared when
the slot is allocated. The first blend of a word in a pass takes zero in place
of the memory data, through a registered select, and sets the bit. Resolve
reads only words whose bit is set. The memory is therefore never cleared, and
its contents after power-up, a reset or a scan shift are never used.

Issue
~~~~~

Each cycle the slice can issue one blend and one resolve read, when they use
different halves. On a conflict the blend goes first, unless the read claims
its half. A read claims it once it has waited 10 cycles and the upper-row beat
that needs it is ready with a pixel credit and no read is ahead of it. The
head quad then waits for that cycle if it would blend in the claimed half. A
pass of any length in the half of the tile being resolved therefore slows
resolve but never stops it. A claim costs the intake a cycle. The wait of 10
cycles lets short conflicts pass on the read-ahead, which keeps the one-layer
rate of the block (see the Interface, Throughput). Once an operation is issued
the lanes never stall, so the stall reaches only the FIFO head and the issue
registers. The FIFO pop and the lane operation valid are separate nets. The
second is the net that the A1 zero-coverage change gates (see Respin).

Lanes and the hazard tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane pipeline is fixed: the issue register drives the SRAM read address,
the read data is registered in the lane, the blend result is registered, and
the result register drives the SRAM write. A read in the same cycle as a write
to the same address returns the old data.

The hazard tracker keeps the slot and quad address of every issued blend until
its write has landed. A later quad on the same address blends against the
newest in-flight result instead of the memory data. The select is computed a
cycle early and registered, so the blend loop is only: result register,
forwarding mux, 4-bit add or OR per sample, mode select, result register. A
quad can therefore repeat an address in every cycle at full rate.

Resolve
~~~~~~~

Closed slots are resolved in closing order. Resolve first sends a header beat
with the tile address, the tag and the number of 8-pixel groups that follow.
It then works through the tile in groups of four quads (a quad row's left or
right half), reading one quad position at a time across the four lanes. It
skips a group with no written word, and reads no memory for an unwritten quad
in a group that is sent. Each quad gives two pixels of the upper row and two
of the lower.

Reads and beats are sequenced apart. The read side applies the fill rule,
counts the covered samples of each pixel and puts the counts in a buffer of
16 quads, so it can run up to four groups ahead of the beats. The beat side
spends a pixel credit per beat, sends the upper row's four beats of a group
and then the lower row's four from the buffer, and forms the 8-bit coverage
and scales the four channels, two pixels per cycle. The read-ahead matters at
the end of a tile. At full intake rate the next pass but one starts to blend
in the half of the tile being resolved before its last beats are out, and
while the blend wins the memory, resolve lives on the words that it has
already read. When those run out, its reads claim the half (see Issue). The
slot is freed after its last beat.

Resolve starts the oldest closed slot only when the hazard tracker holds no
blend of that slot. The writes of its last blends have then landed, and its
written bitmap, which the header copies, is complete. For example, when the
``last`` quad of a pass leaves the FIFO head in cycle 0 and no other blend of
the slot is in flight, its write lands at the end of cycle 4, the header can
start in cycle 5 and the first resolve read is at the end of cycle 8. A new
pass therefore never takes a slot while one of its writes is in flight.

The lanes blend each quad in its own mode, while resolve reads the whole slot
in the mode of the ``last`` quad and takes the color, tag and fill rule from
it too, whatever its coverage. The interface therefore requires one mode for
every quad of a pass.

Top
---

Distributor
~~~~~~~~~~~

The distributor sits at the west end of the spine. Each stream has a
two-entry head queue with a registered ready, so ``quadN_ready`` is a
register and a stream still runs at one quad per cycle. The queue holds the
same quads in the same cycles as a two-entry skid stage: ``quadN_ready`` is
high in a cycle after which at least one entry is free and ``hold`` was low.
Each free entry takes the stream's data in every cycle, so the load of an
entry depends on its own used flag only, and the head is the older entry,
selected by a read pointer (one copy of it for each 16 data bits). Each
entry keeps, decoded on the way in, the slice that its tile address steers
to. Each slice has a 4:1 round-robin arbiter over the streams and a credit
counter, and takes at most one quad per cycle.

Spine
~~~~~

Eight point-to-point 160-bit intake buses flow east from the distributor, and
eight pixel buses of 71 wires flow east to the merge. No top wire runs more
than about 250 um between flops. Spine data registers carry no reset and no
enable; valid bits carry a reset.

Write-back merge
~~~~~~~~~~~~~~~~

At the east end each slice has a 14-beat buffer, which takes header and data
beats, and a packer that gathers the four data beats of a group into one
8-pixel beat with its own address and tag. Each write-back stream runs a
round-robin over its row's four packers and sends one 256-bit beat per cycle
from registers at the pins.

Register block
~~~~~~~~~~~~~~

A small ``reg_clk`` front end registers the register port and runs the
four-phase handshake. The request crosses into ``clk`` through a two-flop
synchronizer, where every control and status register lives. The
acknowledge crosses back through another, and the read data, held stable in
``clk`` while the acknowledge is high, is sampled in ``reg_clk`` after the
synchronized acknowledge. A third synchronizer carries "core in reset" into
``reg_clk``, and the front end starts a transfer only while that flag shows
the core out of reset.

A core reset reaches the ``reg_clk`` side up to 20 ns after ``rst_n`` falls,
so a transfer can be open, or even be started, while the core is already in
reset. When the front end sees the reset before the acknowledge, it lowers
the request, waits until it sees the core out of reset and the acknowledge
low, and raises the request again. The transfer is then performed on the
registers after the reset and acknowledged once. The ``clk`` side takes a
request only after it has seen it low since its own reset, so a request held
across the reset is not taken until it is raised again, and no request is
performed twice between two core resets. A transfer whose acknowledge the
front end has seen before the reset stays completed, and the reset clears
its write.

A request that the driver raises after ``rst_n`` falls is never performed
before the core reset reaches the register block, so it cannot be
acknowledged from the old registers. The request passes the port register,
the request register and the two-flop synchronizer into ``clk``, and is
performed more than 1 ``reg_clk`` period and 2 ``clk`` cycles after it rises
(6.8 ns). The register block is held in reset from the sixth ``clk`` edge
after ``rst_n`` falls (5.3 ns at most), behind the reset synchronizer and its
three pipeline registers. A ``reg_rst_n`` alone abandons its transfer, with
``reg_ack`` low and ``reg_rdata`` 0, and the next request waits until the
acknowledge has fallen.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer in their own
domain. Resets are synchronous inside, because the ASAP7 scan flop has no
asynchronous reset. The top sends each slice a registered copy of the core
reset. Data-path registers carry no reset.

Latency and credit loops
------------------------

The figures below were read from the top testbench with single quads on idle
slices (run ``largest``), and follow from the registers named.

A quad that is in the slice's input register in cycle 1 passes the FIFO
head, the issue register (which gives the SRAM its read address), the lane's
read data register and the result register, and the SRAM takes its write at
the end of cycle 6. A quad therefore reaches its bank write 6 cycles after the
slice input, against the bound of 7.

With write-back ready, a pass of a single quad sends its last beat at most 50
cycles after its quad is accepted, also when another pass blends without a
gap in the half of its slot and a second single-quad tile of the same slice is
resolved before it (runs ``back_to_back`` and, in A1 with zero quads,
``zero_quads``), where the two tiles take 39 and 48 cycles.

Intake credit loop, counted from the cycle in which the distributor grants a
quad and spends the slice's credit:

.. list-table::
   :header-rows: 1

   * - Step
     - Columns 0 and 1
     - Columns 2 and 3
   * - grant, credit spent
     - 0
     - 0
   * - distributor output register
     - 1
     - 1
   * - spine stage
     - none
     - 2
   * - slice input register
     - 2
     - 3
   * - FIFO head, popped
     - 3
     - 4
   * - ``quad_credit`` register
     - 4
     - 5
   * - spine stage on the way back
     - none
     - 6
   * - next grant on that credit
     - 5
     - 7

The loop is 5 or 7 cycles, and the pool of 12 holds the longer one plus 5.

Pixel credit loop, counted from the cycle in which resolve issues a beat and
spends its credit:

.. list-table::
   :header-rows: 1

   * - Step
     - Columns 0 and 1
     - Columns 2 and 3
   * - beat issued, credit spent
     - 0
     - 0
   * - three wait stages, select, scale, round
     - 1 to 6
     - 1 to 6
   * - ``pix_valid`` register at the slice pin
     - 7
     - 7
   * - spine stage
     - 8
     - none
   * - merge buffer written and popped
     - 9
     - 8
   * - ``pix_credit`` register
     - 10
     - 9
   * - spine stage on the way back
     - 11
     - none
   * - slice credit register, credit spent again
     - 12
     - 10

The loop is 12 cycles for columns 0 and 1 and 10 for columns 2 and 3. The
merge buffer and the slice's pixel credits hold 14 beats, the longer loop
plus 2 (design review R1). The 12 of the first estimate would have held the
loop with no margin.

Resets
------

The minimum lengths follow from the register handshake model. A core reset
must last for its own synchronizer and then three ``reg_clk`` edges, so that
the ``reg_clk`` side sees it while the ``clk`` side is still in reset and
never withdraws a request that has already been performed after the reset:
3 ``clk`` cycles and 3 ``reg_clk`` periods, 17.7 ns, and 21.3 ns with the
reset pipeline to the slices. The model fails with one edge and passes with
two, so the third is margin. A register reset must last for its own
synchronizer and the front end (15 ns), the dropped request's crossing into
``clk`` (2.7 ns) and the acknowledge synchronizer (10 ns), 27.7 ns. The
interface sets both at 40 ns, which keeps a margin of at least 12 ns on each.

The reset pipeline registers the synchronized core reset three times on its
way to each slice, which then registers it once more at its boundary, and
three times on its way to the distributor, the merge and the register block.
The rise of ``quadN_ready`` that the Interface gives under Resets therefore
follows the two synchronizer stages, the three pipeline registers and the
distributor's ready register.

Size
----

The first synthesis (``runs/synth_counts.rst``) counted 19,677 cells for the
slice at ``LANES`` = 4 and 13,878 at ``LANES`` = 2, before scan, repair and
spare cells, and 40,563 for the top logic. The plan had estimated 28,000 for
the slice with scan, spares and repair, and 22,000 for the top. The slice is
smaller than planned because its lanes need no adders wider than 4 bits and
the resolve multipliers are 8 by 5 bits. The top is larger, because each of
the eight merge buffers holds 14 beats of 70 bits (15,500 cells together) and
the queues on the quad inputs and the skid stages on the write-back outputs
hold two entries of 160 and 318 bits. Placed, with scan flops and ties, the slice had
about 19,500 cells and the top about 45,500 at the trial netlist. Routed, with
spare cells, the clock tree and hold buffers, the slice has 22,273 cells
(run S14), fillers, decaps and taps left out. The top has 57,311 cells after
its clock tree and repair (run T12), 6,182 of them hold buffers, so the block
is about 235,000 cells. Two lanes save about 5,800
cells per slice but cannot carry one quad per cycle, so ``LANES`` stays 4.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. It was
frozen after the first pass of both levels through routing and sign-off,
whose last RTL changes were the register transfer performed again after a
core reset and the scan chains left to the layout flow in ``rop_top``. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Since the freeze, the second pass of the top changed the distributor, each
time for a sign-off or global-route report named in the commit: the skid
stages became head queues whose data loads depend on their own used flags
(the clock-gate enables of the skid stages came through about ten levels of
slice-select logic), and the queues' read pointer was copied for each 16
data bits (its fanout to 160 selects). Neither changes what the ports see:
a co-simulation against the skid version (``scripts/cosim/run.sh``) compares
every port in every cycle.

Floorplan
---------

Slice
~~~~~

The slice is a 3:2 rectangle with its long edge horizontal. The first outline
was 124 x 83 um. At RTL freeze the outline was fixed at 132.03 x 88.02 um
(2,445 sites by 326 rows) for 52% utilization: at global route of the trial
netlist the standard cells, taps and SRAMs took 5,871 um2, the spare cells
add about 75 um2, and 5,946 um2 at 52% is a core of 11,435 um2, which with
the core margins of 0.43 um at the sides and 0.54 um at the top and bottom is
that outline. All pins lie on the north edge, which faces the spine (the slice's
own frame). The eight SRAMs (8.36 x 33.6 um each, pins on the left edge on M4)
stand in one row along the south edge as four lane pairs. Each pair is
mirrored so that its pins face a shared lane channel of about 10 um, where the
lane's logic sits. Intake and resolve lie between the SRAM row and the pin
edge.

Top
~~~

The top is a rectangle of 640 x 236.04 um (first estimated at 615 x 226 um
around the first slice outline), with the slices in two rows of four on
either side of the spine. The lower row is placed R0 and
the upper row MX, so that both rows face the spine with their pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Width or height
     - Contents
   * - west strip
     - about 25 um
     - distributor, quad pins
   * - slice columns
     - 4 x 132.03 um, 12 um channels
     - slices
   * - east strip
     - 50.88 um, at least 48 um
     - write-back merge, wb pins below the keep-out
   * - spine
     - about 60 um
     - top logic between the rows
   * - keep-out
     - at least 40 x 40 um, northeast corner
     - thermal sensor and process monitor, all layers blocked

The width is 25 + 4 x 132.03 + 3 x 12 + 50.88 = 640 um, and the height is
2 x 88.02 + 60 = 236.04 um. The keep-out's west edge is snapped outward to
the site grid and its south edge outward to the middle of a row (at
195.885 um), so that it is 40.16 um tall: a keep-out edge on a row boundary
would touch that row's supply rail, which the grid builder then drops. Register, clock, reset and scan pins are on the south
edge and reach the spine through the channel between columns 1 and 2.

Layers
~~~~~~

Slice signals and supplies use M1 to M6. Top signals use M1 to M7, and M8 and
M9 carry only power.

Power
-----

The slice has M1 and M2 rails, M5 and M6 straps, and M5 straps over the SRAMs
to reach their M4 supply stripes. Its M6 straps are its supply pins, which the
top reaches from M7. The top has an M8 and M9 mesh fed by bumps on M9 at
50 um pitch per rail, then M7 straps down to the slices and the spine grid.

Each slice draws about 89 mW, so the top carries about 0.75 W over
0.15 mm2 (4.9 W/mm2), which is far above what the first top grid was sized
for. M8 and M9 carry nothing but power, so both are a dense mesh at the
1.0 um spacing that long straps of 1 um and more need, below the width of
1.805 um from which every via needs two cuts. M8 has 1.6 um straps at 5.2 um
per VDD and VSS pair (31% of the layer per net). M9 has 1.77 um straps at a
ninth of the bump pitch, 5.556 um per pair (32% per net), laid from the
bump columns so that a bump stands on the middle of a strap of its net in
its columns' own rows. M7 keeps 0.544 um straps. Outside the slices they
are 9.6 um apart, a pitch that divides the slice column pitch of 144 um.
Over each slice a VSS and VDD pair stands every 4.62 um, with a pair on
the slice's middle and the outermost pairs about 0.3 um inside the ends of
its M6 pins, and straps of alternate nets 0.672 um apart fill the gaps
between the pairs (four in each gap), each joined to every pin and M8 strap
of its net. These straps end at the slice's outermost pins, short of the
die's edge.

The M9 straps and the M7 straps between the pairs are laid by a stage on
the routed database (``5_4_mesh``), since they came after the top was
routed; the floorplan's own M9 (1.6 um at 5.2 um) is what placement and
routing see. No signal uses M8 or M9, and the router left the M7 tracks
near the slices' middles empty, so the stage moves no signal wire.

The bumps are taken as 16 um square pads at 50 um pitch per rail. Both
rails share five rows, on the die's middle and every 50 um from it, 18 um
from its north and south edges at the outermost. In a row the VDD and VSS
pads alternate 25 um apart, and every column moves by 25 um from one row to
the next, so that each slice has a pad of each rail within 9 um of its
middle in one of its two rows. A pad joins every M9 strap of its net that it
overlaps by at least 0.4 um (three straps, or two and parts of two more),
and sign-off gets those straps under each pad as its power sources.

Sign-off's analysis takes each slice's power at the middle of each of its M6
pins, so that one via array there carries the whole pin's share, where the
slice's cells draw their current along the whole pin. The slice's own run
takes its M6 pins as ideal sources, so the drop along a pin, between the
points where the top's M7 lands on it, belongs to neither run. Our own
check (``make check-ir-top``) therefore keeps every resistance of the top
and draws each slice's current at the points along its pins where the
slice's own run draws it (its V5 arrays), so that the slice's run adds its
share to this one.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1.0% for the slice and 2.0% for the top. Each SRAM is taken
as 3.5 mW.

Test
----

Every flop is a scan flop (``SDFHx1``, which has only an inverted output, so
chains invert). Chains are stitched on the built clock tree, per clock
domain, by clock leaf and location (see Clocks and modes): eight in the slice
and sixteen at the top. At the top, fifteen chains run on ``clk`` through the
64 slice chains and the top's flops, and the sixteenth holds the ``reg_clk``
flops alone. A lockup latch (``DLLx1``, open while ``clk`` is low) follows
every slice chain where the top chain leaves the slice. A synchronizer's
second stage always follows its first on a chain, so no chain ends on a
first stage. Each level lists its chains (ports, flops, latches and
inverting elements) in ``build/LEVEL/reports/scan_chains.tsv``. The SRAM read and write enables are held off while ``scan_en`` is
high.

Spare cells take 2% of the cell area of each level, in clusters of
``INVx1``, ``NAND2xp5``, ``NOR2xp33``, ``NAND4xp25``, ``NOR4xp25`` and
``SDFHx1`` on a grid of at most 21 um, so that every point of a row lies within
15 um of each kind. Spare flops sit on clock leaves and in chains, on
``clk`` except at the top the one nearest the register front end, which is
moved to ``reg_clk`` before the tree is built. Inputs are tied and outputs are
left open.

Respin
------

A0 tapes out with spare cells, and A1 changes only metal. Change 1 (slice):
quads with all-zero coverage take no tracker entry and no bank write, since
the A1 rasterizer emits them at tile edges. It gates the lane operation valid
with a 64-bit zero detect on the FIFO head, about 21 spare gates and 360 ps at
SS, and a ``last`` zero quad still closes its slot. A0 therefore keeps at least
400 ps of setup slack at SS from the FIFO head to the operation valid, and each
slice has a dedicated spare group (at least 17 NOR4, 4 NAND4, 4 NOR2 and
4 inverters) within 5 um of the FIFO head. Change 2 (top) adds a register bit
that holds ``quad3_ready`` low, using an existing register's write decode and
one spare flop. Synthesis keeps no front-end register for write data bits
that no register reads, so the bit's write data needs a second spare flop,
the ``reg_clk`` one next to the front end.
