--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -565,15 +565,116 @@
 Respin
 ------
 
-A0 tapes out with spare cells, and A1 changes only metal. Change 1 (slice):
-quads with all-zero coverage take no tracker entry and no bank write, since
-the A1 rasterizer emits them at tile edges. It gates the lane operation valid
-with a 64-bit zero detect on the FIFO head, about 21 spare gates and 360 ps at
-SS, and a ``last`` zero quad still closes its slot. A0 therefore keeps at least
-400 ps of setup slack at SS from the FIFO head to the operation valid, and each
-slice has a dedicated spare group (at least 17 NOR4, 4 NAND4, 4 NOR2 and
-4 inverters) within 5 um of the FIFO head. Change 2 (top) adds a register bit
-that holds ``quad3_ready`` low, using an existing register's write decode and
-one spare flop. Synthesis keeps no front-end register for write data bits
-that no register reads, so the bit's write data needs a second spare flop,
-the ``reg_clk`` one next to the front end.
+A0 tapes out with spare cells, and A1 changes only metal. Change 1 is in the
+slice and so in all eight instances. Change 2 is in the top and awaits the
+customer's approval, so A1 is built both with and without it. Each change is
+at most 30 spare gates, made by a script on the routed database, proved
+equivalent to the RTL with its patch in ``eco/`` applied, and signed off
+again.
+
+Change 2 (top) adds a register bit that holds ``quad3_ready`` low, using an
+existing register's write decode and one spare flop. Synthesis keeps no
+front-end register for write data bits that no register reads, so the bit's
+write data needs a second spare flop, the ``reg_clk`` one next to the front
+end. The top has that flop from run T25 on. Both versions of A1 start from the
+same A0, so A0's top must be a database of T25 or later even if Change 2 is
+never approved.
+
+Change 1, quads with no coverage
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A quad whose 64 coverage bits are all zero is called a zero quad. The A1
+rasterizer sends zero quads at tile edges, and in A1 they take no tracker
+entry and no bank write. The change gates the lane operation valid, the net
+that loads ``issue_valid``, with a 64-bit zero detect on the FIFO head. The
+FIFO pop, the slot allocation and the slot close are decided before that gate
+and stay as they are. A zero quad therefore does at the FIFO head what any
+quad does, and nothing after it:
+
+- It leaves the FIFO in its own cycle and returns its intake credit, so the
+  slice still takes one quad per cycle.
+- When its tile has an open slot it joins that pass. Otherwise it allocates a
+  free slot, clears the slot's written bitmap and opens the pass, and with no
+  free slot it waits at the head like any other quad.
+- When it is a ``last`` quad it closes its slot, and the slot takes its color,
+  tag, mode and fill rule.
+- It loads no ``issue_valid``, so it makes no SRAM read, sets no written bit,
+  takes no tracker entry, marks no slot busy and writes no bank.
+
+Only the operation valid has a timing reserve for the detect. The allocation
+and the close steer the slot table's next state and the registered head match,
+which are late paths with no such reserve in A0, and a ``last`` zero quad must
+close its slot in any case. A pass that opens with a zero quad therefore takes
+a slot, and a pass of zero quads only holds one slot from its first quad until
+its header has left resolve. This is the specified behaviour.
+
+A slot closed by a zero quad waits in resolve only for the blends of its
+covered quads. When a zero ``last`` quad leaves the FIFO head in cycle 0 with
+no blend of its slot in flight, the header can start in cycle 2. When the
+slot's last covered quad left the head in cycle -1, its blend is in the issue
+stage in cycle 0, its write lands at the end of cycle 3 and the header can
+start in cycle 4. The tracker's slot flags are one cycle late, and this is
+safe because the last blend of a slot has entered the issue stage by the
+cycle of its close at the latest. The flags then show that blend from
+cycle 1, the first cycle in which resolve sees the slot closed, so resolve
+cannot start the slot early. A slot with no written word sends a header with
+a group count of 0 and no data beat, and the packer at the top ends that tile
+on its header without a write-back beat.
+
+A zero quad leaves a gap in the tracker, as an empty FIFO head does, so a
+later quad on the same word forwards the newest covered result or reads the
+memory. Both give the word that A0 would give, since in A0 a zero quad writes
+back the word unchanged. Resolve reads still yield to a zero quad on the same
+SRAM half until they claim it (see Issue), because the conflict check uses the
+head decision, so a zero quad can cost resolve a read cycle as it does in A0.
+
+In A0 a zero quad writes its four words with the counts that they held, or
+zero where the pass had not written them, and a word of zero resolves to a
+pixel of 0. In A1 those words stay unwritten. Every beat that both revisions
+send therefore carries the same pixels, and only the set of beats differs. A
+group of four quads that only zero quads touched is not sent in A1, where A0
+sends it with pixels of 0. The Interface document gives what the ports see in
+each revision and what the units around the block must do with it.
+
+The zero detect and the gate take 24 spare gates:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Cells
+     - Taken from
+     - Function
+   * - 16 NOR4
+     - the Change 1 group
+     - each 1 when its four coverage bits are zero
+   * - 4 NAND4
+     - the Change 1 group
+     - each 1 when its sixteen coverage bits are not all zero
+   * - NOR4
+     - the Change 1 group
+     - 1 when all 64 coverage bits are zero
+   * - INV
+     - the Change 1 group
+     - 1 when the quad has coverage, driving the wire to the gate
+   * - NAND2 and INV
+     - the spare grid near (79, 55)
+     - the operation valid and the coverage term, into the D of
+       ``u_issue.issue_valid``
+
+Each slice has a spare group for this change within 5 um of the FIFO head (at
+least 17 NOR4, 4 NAND4, 4 NOR2 and 4 inverters). On S16 it sits within 2.9 um
+of the centre of the 64 coverage registers of the head, which spread over
+x 9.1 to 55.1 um and y 54.9 to 80.1 um, so the farthest of them is 29.7 um
+from the group. The only load of the operation valid, the D of
+``u_issue.issue_valid``, is 55.8 um from the group, so the gate itself is
+taken from the grid next to the operation valid's driver and the group's
+inverter drives the wire to it. The change uses every NOR4 and NAND4 of the
+group and one of its inverters, and none of its NOR2.
+
+A0 keeps at least 400 ps of setup slack at SS from the FIFO head to the
+operation valid. On S16 a trial of the change with wires estimated from
+placement and no OCV gives 540.5 ps there before the change and 250.2 ps
+after it. Its worst path runs from ``head_data[62]``, whose inverter now
+drives 16.9 fF, through the six new gates in series (285 ps). The routed and
+extracted reserve before the change was 596.9 ps on S14. The RTL change is
+``eco/change1.rtl.patch``.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -6,7 +6,9 @@
 RGBA8 pixels on two write-back streams. This document gives what is seen at the
 ports and registers of the block top ``rop_top`` and of the hardened slice
 ``rop_slice``, fully enough to build a testbench and a reference model from it.
-Every port is synchronous to ``clk`` unless the tables say otherwise.
+Every port is synchronous to ``clk`` unless the tables say otherwise. It covers
+the first revision, A0, and the metal-only revision A1, and names the revision
+wherever the two differ.
 
 Clocks and resets
 -----------------
@@ -161,8 +163,9 @@
 
 A ``last`` quad closes the slot that holds its tile. The slot's color, tag,
 mode and fill rule are those of the ``last`` quad, also when its coverage is
-all zero. Every word of the slot that a quad of the pass wrote is read, each
-pixel is resolved, and the slot is freed for a new pass.
+all zero. In A1 such a quad writes no word, but it still closes the slot and
+supplies these fields. Every word of the slot that a quad of the pass wrote is
+read, each pixel is resolved, and the slot is freed for a new pass.
 
 Per sample ``s`` (0..15) of a pixel word:
 
@@ -207,9 +210,11 @@
   modulo 16.
 - OR mode: bits 15..0 become ``bits | mask`` and bits 63..16 become zero.
 
-A quad in a pass writes all four of its pixel words, even where its coverage is
-zero. Quads of one pass on the same quad position are applied in arrival
-order, each on the result of the one before, however close together they come.
+A quad in a pass writes all four of its pixel words, even where the mask of a
+pixel is zero. In A1 a quad whose whole coverage is zero writes none of them
+(see Quads with no coverage). Quads of one pass on the same quad position are
+applied in arrival order, each on the result of the one before, however close
+together they come.
 
 Every quad of a pass must carry the same ``mode``. The pixels of a pass whose
 quads differ in ``mode`` are undefined.
@@ -230,6 +235,92 @@
 slice's intake FIFO for a free slot, while the quads that close the other four
 wait behind it, and the slice would stop for good.
 
+Quads with no coverage
+~~~~~~~~~~~~~~~~~~~~~~
+
+A quad whose 64 coverage bits are all zero is a zero quad. The A0 rasterizer
+never sends one, and the A1 rasterizer sends them at tile edges. In both
+revisions a zero quad is a quad of its tile's pass under every rule above. It
+is accepted, takes and returns an intake credit and is counted in
+``QUAD_COUNT`` like any quad. It opens a pass when its tile has no open pass in
+its slice, and then takes a free slot or waits for one. Its stream must close
+that pass with a ``last`` quad before it sends a quad of another tile, and it
+carries the mode of its pass. A quad with any coverage bit set writes all four
+of its words in both revisions. The revisions differ as follows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - A0
+     - A1
+   * - zero quad within a pass
+     - writes its four words, unchanged, or zero where the pass had not
+       written them
+     - writes no word
+   * - zero ``last`` quad
+     - closes the pass, which takes its color, tag, mode and fill rule, and
+       writes its four words
+     - closes the pass, which takes its color, tag, mode and fill rule, and
+       writes no word
+   * - pass that opens with a zero quad
+     - takes a free slot, or waits at the intake FIFO head for one
+     - the same: takes a free slot, or waits for one
+   * - pass of zero quads only
+     - takes a slot until resolved; the slice sends a header and every group
+       that holds one of its quads, with pixels of 0
+     - takes a slot until resolved; the slice sends a header with a group
+       count of 0 and no data beat, and the top sends nothing
+
+Every beat that both revisions send carries the same pixels, and only the
+set of beats differs. A group of four quads (two 8-pixel groups, two
+write-back beats) is sent in A0 when any quad of the pass, a zero quad too,
+lies on one of its positions, and in A1 only when a quad with coverage does.
+In a group that is sent, a position that only zero quads touched has pixels
+of 0 in both revisions. A1 therefore leaves out each group that only zero
+quads touched, where A0 sends its two write-back beats with every pixel
+0x00000000 and the pass's tag. A pass of zero quads only gives no write-back
+beat at all in A1, so its tag is never seen there. ``PIXEL_COUNT`` counts 16
+pixels fewer in A1 for each group of four quads left out, and the header at
+the slice port counts two 8-pixel groups fewer.
+
+``STATUS.slots_busy`` counts a tile with no group from when its ``last`` quad
+leaves its stream's input queue until the packer of its slice at the top
+takes its header. The packer takes a header only after it has handed every
+earlier beat of that slice to the write-back stream's output registers, so
+while the stream is stalled the tile stays counted. The count falls 4 ``clk``
+cycles after the packer takes the header.
+
+For example, take a pass in count mode with a covered quad at quad column 0
+of quad row 0, a zero quad at column 4 of row 0 and a zero ``last`` quad at
+column 0 of row 7. A0 sends both halves of quad row 0 and the left half of
+quad row 7, six write-back beats, with the pixels of the two zero quads at 0,
+and its header at the slice port counts 6 groups of 8 pixels. A1 sends only
+the left half of quad row 0, two write-back beats, and its header counts 2.
+Both take the color and tag of the ``last`` quad.
+
+Integration of A1
+~~~~~~~~~~~~~~~~~
+
+The ports show only the differences above. The units around the block must
+meet the following for A1, because the block cannot check them.
+
+- The color back end must leave the pixels of a group that is not sent as
+  they were, and must do the same with a pixel of 0x00000000, so that A1's
+  missing groups and A0's beats of zero pixels give the same picture. A back
+  end that composites every beat does so. One that keeps the latest beat of
+  each address does not: when a later pass of a tile touches a group with
+  zero quads only, A0 overwrites that group with 0 and A1 leaves the earlier
+  pass's pixels.
+- A unit that follows passes by their tag must not wait for a beat of a pass
+  of zero quads only, since A1 sends none.
+- The A1 rasterizer's zero quads obey every rule of a pass above. In
+  particular a zero quad that opens a pass takes a slot, and its stream must
+  close that pass with a ``last`` quad.
+- ``ID`` reads the same in A0 and A1, so software cannot tell the two
+  revisions apart through the block's registers. A driver that needs the
+  revision must learn it from outside the block.
+
 Throughput
 ~~~~~~~~~~
 
@@ -308,7 +399,7 @@
      - ``ID``
      - RO
      - 0x524F5001
-     - block identifier and revision
+     - block identifier, the same in A0 and A1
    * - 0x04
      - ``CONTROL``
      - RW
@@ -560,4 +651,5 @@
 
 The group count lets the top tell when the last beat of a tile has arrived. A
 header with a count of 0 (a pass whose words were never written) is allowed,
-and the top then sends nothing for that tile.
+and the top then sends nothing for that tile. A0 never sends one, and A1 sends
+one for each pass of zero quads only.
