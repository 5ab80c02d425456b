Interface
=========

yttrialite-rop takes quads of path coverage on four input streams, accumulates
them per pixel in tile slots inside eight slices, and sends every closed tile as
RGBA8 pixels on two write-back streams. This document gives what is seen at the
ports and registers of the block top ``rop_top`` and of the hardened slice
``rop_slice``, fully enough to build a testbench and a reference model from it.
Every port is synchronous to ``clk`` unless the tables say otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 889 ps (1.125 GHz). 10 ns in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. It passes a two-flop
       synchronizer inside the block.
   * - ``reg_clk``
     - in
     - Register clock, 5 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register reset, active low, asynchronous to ``reg_clk``. It passes a
       two-flop synchronizer in the ``reg_clk`` domain.

Both clocks must run while either reset is asserted, because every reset is
synchronous inside the block. Each reset must be held low for at least 40 ns.
Either may be asserted alone, at any time, and both may overlap in any order.

Quad input streams
------------------

Four streams ``quad0_`` to ``quad3_`` arrive on the west edge. Each is a
valid/ready interface: a quad is accepted in a cycle where ``valid`` and
``ready`` are both high. ``ready`` is driven from a register, and a stream must
keep ``valid`` and ``data`` stable while ``valid`` is high and ``ready`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``quadN_valid``
     - in
     - 1
   * - ``quadN_ready``
     - out
     - 1
   * - ``quadN_data``
     - in
     - 160

A quad is a 2x2 group of pixels. Pixel ``p = 2y + x`` of the quad is at pixel
coordinate ``(2*qx + x, 2*qy + y)``. Every bit of the packet is used.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``coverage``
     - 16-sample mask of pixel ``p`` at bits ``16p+15 .. 16p``
   * - 95:64
     - ``color``
     - paint color, R in bits 7:0, G in 15:8, B in 23:16, A in 31:24
   * - 127:96
     - ``tag``
     - primitive tag
   * - 141:128
     - ``qx``
     - quad x; the tile x is ``qx[13:3]``, the quad column in the tile ``qx[2:0]``
   * - 155:142
     - ``qy``
     - quad y; the tile y is ``qy[13:3]``, the quad row in the tile ``qy[2:0]``
   * - 156
     - ``sign``
     - winding step is -1 when set, +1 when clear
   * - 157
     - ``mode``
     - 0 count, 1 OR
   * - 158
     - ``fill``
     - 0 nonzero, 1 even-odd
   * - 159
     - ``last``
     - the tile is closed after this quad and resolved

A tile is 16x16 pixels (8x8 quads). All quads of one tile must arrive on one
stream, in order. The quads of one path on a tile, up to and including its
``last`` quad, are called a pass of that tile.

Steering
~~~~~~~~

Each quad goes to the slice given by its tile address:

``slice = tile_x[2:0] ^ {tile_y[1], tile_y[0], tile_y[2]}``

Eight tiles in a row or a column therefore land on eight different slices,
and a 2x2 block of tiles on four. Slices 0 to 3 form the lower row, 4 to 7 the
upper row. Each slice takes at most one quad per cycle. Where two or more
streams have a quad for the same slice in one cycle, a round-robin arbiter of
that slice picks one and the others wait. A stream whose head quad waits
holds back the quads behind it, so the order between streams is free, while the
order within a stream is kept.

Write-back streams
------------------

Two streams go out on the east edge: ``wb0_`` carries the tiles of slices 0 to 3
and ``wb1_`` those of slices 4 to 7. A beat is accepted in a cycle where
``valid`` and ``ready`` are both high. ``valid``, ``data``, ``addr`` and ``tag``
are driven from registers and stay stable while ``valid`` is high and ``ready``
is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``wbN_valid``
     - out
     - 1
     - a beat is offered
   * - ``wbN_ready``
     - in
     - 1
     - the back end takes the beat
   * - ``wbN_data``
     - out
     - 256
     - 8 RGBA8 pixels; pixel ``i`` at bits ``32i+31 .. 32i``
   * - ``wbN_addr``
     - out
     - 27
     - ``{tile_y[10:0], tile_x[10:0], row[3:0], half}``
   * - ``wbN_tag``
     - out
     - 32
     - tag of the pass that closed the tile

A beat is one half-row of a tile: pixel ``i`` of the beat is at pixel
coordinate ``(16*tile_x + 8*half + i, 16*tile_y + row)``.

Resolve
~~~~~~~

A ``last`` quad closes the slot that holds its tile. The slot's color, tag,
mode and fill rule are those of the ``last`` quad, also when its coverage is
all zero. Every word of the slot that a quad of the pass wrote is read, each
pixel is resolved, and the slot is freed for a new pass.

Per sample ``s`` (0..15) of a pixel word:

.. list-table::
   :header-rows: 1

   * - Mode, fill
     - Sample covered when
   * - OR (``mode`` = 1)
     - bit ``s`` of the word is set
   * - count, nonzero
     - count ``s`` (bits ``4s+3 .. 4s``) is not 0
   * - count, even-odd
     - bit 0 of count ``s`` is set

With ``n`` covered samples (0..16), the coverage is
``cov = (n == 16) ? 255 : 16*n`` and each of the four color channels ``c``
becomes ``(c * (cov + 1)) >> 8``. All four channels are scaled, alpha too, so
a pixel with no covered sample is zero.

Beats are sent in this order. The quad rows of the tile are taken from 0 to 7,
and in each quad row the left half (quad columns 0 to 3) before the right half
(4 to 7). For each such group of four quads, the beat of the upper pixel row
(``row = 2*quad_row``) comes first and the beat of the lower pixel row
(``row = 2*quad_row + 1``) second. A group of four quads that no quad of the
pass wrote sends neither beat, and the back end takes those pixels as zero. In
a group that is sent, a pixel of a quad that was not written is zero.

Tiles of one slice leave in the order in which they were closed, so two passes
of one tile leave in their arrival order. Beats of different slices on one
write-back stream interleave by whole beats, in a round-robin over the four
slices of the row; their order is free.

Counting and blending
~~~~~~~~~~~~~~~~~~~~~

Each pixel word holds 16 four-bit counts, count ``s`` at bits ``4s+3 .. 4s``.
The first quad of a pass that covers a word starts it from zero, whatever the
memory held. A quad updates its four words as follows.

- Count mode: count ``s`` becomes ``count + (mask[s] ? (sign ? -1 : +1) : 0)``,
  modulo 16.
- OR mode: bits 15..0 become ``bits | mask`` and bits 63..16 become zero.

A quad in a pass writes all four of its pixel words, even where its coverage is
zero. Quads of one pass on the same quad position are applied in arrival
order, each on the result of the one before, however close together they come.

Every quad of a pass must carry the same ``mode``. The pixels of a pass whose
quads differ in ``mode`` are undefined.

Tile slots
~~~~~~~~~~

Each slice holds four tile slots. A quad whose tile matches an open slot of its
slice joins that pass. Any other quad opens a new pass in a free slot, and
waits while no slot is free. A closed slot never matches, so the next pass of a
tile may arrive in the cycle after the ``last`` quad of the pass before, and
takes a new slot while the old one resolves. One slice can hold up to four
passes at once, open or closed, of the same or different tiles.

A stream must close its pass on a tile, with the ``last`` quad, before it sends
a quad of another tile. Four streams then never hold more than four open
passes in one slice. A quad of a fifth open pass would wait at the head of the
slice's intake FIFO for a free slot, while the quads that close the other four
wait behind it, and the slice would stop for good.

Throughput
~~~~~~~~~~

A slice takes one quad per cycle, with no gap between passes, and sends two
pixels per cycle. While another pass blends without a gap in the SRAM half of
the tile being resolved (Specification, Tile slots and Issue), that tile is
resolved at about one quad in 11 cycles, and each of its quads holds the pass
for at most one cycle: the read of a quad claims its half at most once, and a
quad without a written word takes no read. A whole tile then leaves at most 729
cycles after its last quad instead of 149 (run ``block_throughput``), and the
stream of the pass is stalled for at most 64 cycles in that time. With every
stream sending without a gap on tiles of different slices, the block accepts 16
pixels per cycle. At two coverage layers per tile (each quad position covered
by two quads of the pass) the write-back streams carry half of that.

Output sets the long-run bound. A closed tile with all 32 groups written costs
129 pixel-output cycles (a header beat and 128 data beats of two pixels). A
slice fed one quad per cycle at two layers (128 quads a tile) therefore falls
behind by one cycle a tile, and its rate can be at most 128/129 quad per cycle
in the long run. The design reaches this bound. Once its slots are full, a
slice fed without a gap at two layers loses exactly one cycle a tile. At the
block's ports, 100 such tiles from one stream to one slice take at most 12,867
cycles (0.995 quad per cycle, run ``block_throughput``).

At one layer a tile of 64 quads needs the same 129 cycles, so a single slice
is bounded at 64/129 quad per cycle, and a block whose streams each alternate
between two slices at 128/129 of 16 pixels per cycle (15.88). The design
loses one to three more cycles a tile there, depending on the phase of the
streams. One of them is in the write-back merge, where the packer of a slice
takes no beat from its buffer while its packed beat waits for the stream. The
one-layer run of the top testbench measures the block from the first stall on,
and gives 15.75 pixels per cycle (128/130 of 16) with every stream starting in
the same cycle and 15.52 (128/132) with stream ``s`` starting ``13s`` cycles
later. At one layer the block therefore sustains 15.52 pixels per cycle, short
of its target of 16. Before the first stall, over a window of a few thousand
cycles, the slots hide the bound and the measured rate can be the full intake
rate.

A rate here is the quads that a stream accepted, divided by the cycles from
its first accepted quad to its last.

Register port
-------------

The register port is on ``reg_clk``. Its inputs are sampled and its outputs
driven by ``reg_clk`` registers, with 2 ns in and out.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``reg_req``
     - in
     - 1
   * - ``reg_write``
     - in
     - 1
   * - ``reg_addr``
     - in
     - 8
   * - ``reg_wdata``
     - in
     - 32
   * - ``reg_ack``
     - out
     - 1
   * - ``reg_rdata``
     - out
     - 32

A transfer is a four-phase handshake. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it
sees ``reg_ack`` high. ``reg_rdata`` is valid and stable while ``reg_ack`` is
high, and for a write its value is free. It is 0 while ``reg_ack`` is low. The
requester then drops ``reg_req``, the block drops ``reg_ack``, and the next
request may rise only after ``reg_ack`` has been seen low. A transfer takes
about 6 ``reg_clk`` cycles, since the request and the acknowledge each cross a
two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x524F5001
     - block identifier and revision
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``enable``: when 0, every ``quadN_ready`` is held low. Bit 1
       ``flush``: while set, every ``quadN_ready`` is held low, and the bit
       clears itself once ``STATUS.idle`` is 1. It can clear before the write
       that set it is acknowledged. A write loads every bit, so one with
       ``flush`` at 0 ends a pending flush. Other bits read 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0x00000001
     - bit 0 ``idle``: no quad, tile or beat in flight between the quad
       inputs and the write-back outputs, open passes aside. Bits 7:4
       ``slots_busy``: tiles whose ``last`` quad has left its stream's input
       queue for its slice and whose last beat has not yet left on its
       write-back stream, over all slices, saturating at 15.
   * - 0x0C
     - ``QUAD_COUNT``
     - RW
     - 0
     - quads accepted on all four streams, wrapping. A write clears it. A
       quad accepted in the cycle of the clearing write may or may not be
       counted.
   * - 0x10
     - ``PIXEL_COUNT``
     - RW
     - 0
     - pixels sent on both write-back streams (8 per beat), wrapping. A write
       clears it. A beat sent in the cycle of the clearing write may or may
       not be counted.

``reg_addr[1:0]`` is ignored. An address not in the table reads 0 and ignores
writes. A write to ``CONTROL`` takes effect on ``quadN_ready`` within 4
``clk`` cycles after the write lands in the ``clk`` domain. An open pass is not
visible to ``STATUS``, because the top sees only closed tiles.

Resets
------

``rst_n`` resets the ``clk`` domain: distributor, slices, merge and every
control and status register. While it is in effect every ``quadN_ready`` and
``wbN_valid`` is low. Quads, passes and beats in flight are lost, and every
slot of every slice is free afterwards. While ``rst_n`` is low a stream may
drop ``valid`` or change its quad. Tile memory is not cleared, and no data
left in it is ever used, because each slot keeps a bitmap of the words that
its pass has written.

``reg_rst_n`` resets the ``reg_clk`` front end only. While it is in effect
``reg_ack`` is low and ``reg_rdata`` is 0. The ``clk`` domain, its registers and
all traffic carry on.

A reset held for the minimum of 40 ns covers the two-flop synchronizer of its
own domain, the reset pipeline to the slices (four ``clk`` cycles), and at
least three ``reg_clk`` periods, so that the ``reg_clk`` side always sees a
core reset.

The outputs of a domain are quiet no later than 8 ``clk`` cycles after
``rst_n`` falls (``quadN_ready`` and ``wbN_valid`` low), or 3 ``reg_clk``
cycles after ``reg_rst_n`` falls (``reg_ack`` low, ``reg_rdata`` 0), and stay
quiet until the reset has ended. ``quadN_ready`` rises on the sixth or seventh
``clk`` edge after ``rst_n`` rises. After ``reg_rst_n`` rises, a request may be
raised in the first ``reg_clk`` cycle; it is served once the ``clk`` side has
dropped the acknowledge of any abandoned transfer.

The register port performs no transfer while the core is in reset. A
transfer that a core reset meets before its acknowledge is performed after
the reset and only then acknowledged, as given below.

The slice's own ``rst_n`` must be held low for at least 4 ``clk`` cycles; the
top holds it for as long as its own core reset.

Register transfers across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side learns of a core reset through a third synchronizer.

.. list-table::
   :header-rows: 1

   * - Event during an open transfer
     - Outcome
   * - ``rst_n`` asserted before the ``reg_clk`` side has seen the
       acknowledge, or request raised during a core reset or just after it
     - The transfer is performed in full after the core reset has ended,
       also when it had reached its register before the reset, which clears
       it. ``reg_ack`` rises once, after that. A write lands on the reset
       values, and a read returns the value after the reset.
   * - ``rst_n`` asserted after the ``reg_clk`` side has seen the acknowledge
     - The transfer completes normally, and the reset then clears a write.
       Which of the two rows applies to a core reset that falls less than 5
       ``reg_clk`` periods before ``reg_ack`` rises is free.
   * - ``reg_rst_n`` asserted
     - The transfer is abandoned and ``reg_ack`` stays low. A write may or may
       not be performed, at most once. A new request after the reset is
       served only once the ``clk`` side has dropped its acknowledge.
   * - both, in either order
     - As for ``reg_rst_n``. A write performed before the core reset is
       cleared by it, and the same write may be performed again after the
       core reset, at most once, before ``reg_rst_n`` abandons the transfer.

The ``reg_clk`` side learns of a core reset up to 20 ns after ``rst_n``
falls. When it sees one before the acknowledge, it lowers its request to the
``clk`` side, waits until it sees the core out of reset and the acknowledge
low, and raises the request again. For example, a write of 0 to ``CONTROL``
raised 2 ns after ``rst_n`` falls leaves ``CONTROL`` at 0 after the reset,
and a read of ``ID`` raised at the same point returns 0x524F5001. Such a
``reg_ack`` rises about 7 ``reg_clk`` cycles after ``rst_n`` rises.

The ``clk`` side takes a request only after it has seen it low since its own
reset, so a request is performed at most once between two core resets. In the
same way the ``reg_clk`` side takes a request only after it has seen
``reg_req`` low, so a request that is still high in the first cycle of a
``reg_rst_n`` belongs to the abandoned transfer and is served only after it
has fallen and risen again.

The requester is in the ``reg_rst_n`` domain. It drops ``reg_req`` and
ignores ``reg_ack`` while ``reg_rst_n`` is low, and ``reg_rst_n`` stays high
for at least 3 ``reg_clk`` cycles between two pulses. ``reg_ack`` may still
rise on the first two ``reg_clk`` edges after ``reg_rst_n`` falls, because the
reset reaches the front end through its synchronizer. The design relies on
``clk`` being faster than ``reg_clk``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``scan_en``
     - in
     - 1
   * - ``scan_in``
     - in
     - 16
   * - ``scan_out``
     - out
     - 16

``scan_en`` high selects shift mode, at 100 MHz on both clocks. Every flop is
in one of 16 chains, and chains invert, because the scan flop has only an
inverted output. ``scan_en`` must be low in functional mode. A shift corrupts
the state of both clock domains, so ``rst_n`` and ``reg_rst_n`` must both
follow it.

Slice ports
-----------

``rop_slice`` sees only ``clk``. Every port is registered inside the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``quad_valid``
     - in
     - 1
     - a quad (same packet as ``quadN_data``)
   * - ``quad_data``
     - in
     - 160
     -
   * - ``quad_credit``
     - out
     - 1
     - one pulse for each quad that leaves the intake FIFO
   * - ``pix_valid``
     - out
     - 1
     - a pixel beat
   * - ``pix_header``
     - out
     - 1
     - the beat is a tile header
   * - ``pix_group``
     - out
     - 5
     - ``{row[3:0], half}`` of a data beat; 0 on a header
   * - ``pix_data``
     - out
     - 64
     - two RGBA8 pixels, or the header fields
   * - ``pix_credit``
     - in
     - 1
     - one pulse for each beat that the top has taken out of its buffer
   * - ``scan_en``
     - in
     - 1
     - shift mode
   * - ``scan_in``
     - in
     - 8
     -
   * - ``scan_out``
     - out
     - 8
     -

Intake credits
~~~~~~~~~~~~~~

After reset the sender holds 12 credits. It spends one for each quad that it
drives with ``quad_valid`` high and gets one back for each cycle in which
``quad_credit`` is high. The slice's intake FIFO holds 12 quads and never
overflows while the sender keeps to its credits. ``quad_valid`` is ignored
while ``rst_n`` is low.

Pixel beats
~~~~~~~~~~~

After reset the slice holds 14 credits and spends one for each beat. Every
closed tile sends a header beat, then its data beats in the resolve order
above. A data beat carries two pixels of the 8-pixel group ``pix_group``:
beat ``b`` (0..3) of the group holds pixels ``2b`` in bits 31:0 and ``2b+1`` in
bits 63:32. The four beats of a group are sent in order, with no other beat of
the slice between them.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:0
     - tag of the closing quad
   * - 42:32
     - ``tile_x``
   * - 53:43
     - ``tile_y``
   * - 59:54
     - number of 8-pixel groups that follow (0 to 32)
   * - 63:60
     - zero

The group count lets the top tell when the last beat of a tile has arrived. A
header with a count of 0 (a pass whose words were never written) is allowed,
and the top then sends nothing for that tile.
