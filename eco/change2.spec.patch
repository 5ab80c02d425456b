--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -572,13 +572,9 @@
 equivalent to the RTL with its patch in ``eco/`` applied, and signed off
 again.
 
-Change 2 (top) adds a register bit that holds ``quad3_ready`` low, using an
-existing register's write decode and one spare flop. Synthesis keeps no
-front-end register for write data bits that no register reads, so the bit's
-write data needs a second spare flop, the ``reg_clk`` one next to the front
-end. The top has that flop from run T25 on. Both versions of A1 start from the
-same A0, so A0's top must be a database of T25 or later even if Change 2 is
-never approved.
+The top has the ``reg_clk`` spare flop that Change 2 needs from run T25 on.
+Both versions of A1 start from the same A0, so A0's top must be a database of
+T25 or later even if Change 2 is never approved.
 
 Change 1, quads with no coverage
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -678,3 +674,74 @@
 drives 16.9 fF, through the six new gates in series (285 ps). The routed and
 extracted reserve before the change was 596.9 ps on S14. The RTL change is
 ``eco/change1.rtl.patch``.
+
+Change 2, holding quad input 3
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Change 2 adds bit 2 of ``CONTROL``, ``quad3_hold``, which holds
+``quad3_ready`` low while the driver drains stream 3. The Interface document
+gives what the ports and registers show. Without Change 2 the bit reads 0 as
+in A0.
+
+The bit is a spare flop on ``clk`` in the register block, loaded on the
+existing ``CONTROL`` write decode from ``request_wdata[2]`` and cleared by the
+block's core reset, as ``enable`` and ``flush`` are. Synthesis keeps no
+front-end register for write data bits that no register reads, so the bit's
+write data needs a second spare flop, the ``reg_clk`` one next to the front
+end. That flop takes ``reg_wdata[2]``, whose pin has no load in A0, on the
+enable of the front end's clock gate, and becomes ``request_wdata[2]``, which
+crosses to the ``clk`` domain as ``request_wdata[1:0]`` do. The bit's output
+joins the hold of stream 3's head queue after the register that retimes the
+shared hold at the west end, so it reaches the queue's ready register one
+cycle after the write and ``quad3_ready`` two cycles after it, where
+``enable`` and ``flush`` take four. A term in the ``CONTROL`` read select
+returns it as bit 2.
+
+The change takes two spare flops and 20 gates. The table is built on A0's
+top by ``flow/rop_top/eco_change2.tcl``, which finds the nets by function
+and takes the nearest free spare of each kind, so a NAND4 or NOR4 may stand
+for a NAND2 or NOR2 with its other inputs left on their tie cells. Both flops
+keep their bit inverted on QN. On a stand-in of T25 made from T23 it gives:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Where
+     - Cells
+     - Function
+   * - front end
+     - the ``reg_clk`` spare flop, 2 NAND2, NOR2 and INV
+     - ``request_wdata[2]``, loaded from ``reg_wdata[2]`` on the enable of
+       the front end's clock gate
+   * - front end
+     - 2 INV
+     - a hold delay on ``reg_wdata[2]``, which the other write data bits
+       get from a hold buffer
+   * - register block
+     - a spare flop on ``clk``, INV, 3 NAND2 and NOR2
+     - the bit, written on the ``CONTROL`` decode and cleared by the reset
+   * - spine
+     - 4 INV
+     - repeaters on the bit over about 285 um
+   * - quad input 3
+     - NAND2 and INV
+     - the ready register's D, held low by the bit
+   * - read select
+     - a NAND4 used as a NAND3, INV and NAND2
+     - bit 2 of the read data register's D
+
+The bit's write data crosses from ``reg_clk`` like the other transfer bits,
+so the constraints of A1 with Change 2 (``eco/change2.sdc.patch``) add the
+``reg_clk`` spare flop to the held transfer registers.
+
+The bit's output has no retiming register on its way west, so its path from
+the register block flop to stream 3's ready register crosses the spine in one
+cycle. In the trial, on wires estimated from placement at SS without OCV, it
+has 145.3 ps of setup slack with four repeaters. With two it kept only
+86.8 ps, since the spare flop's clock arrives 140 ps after the ready
+register's and each inverter then drives about 100 um. The ready register's
+own path goes from 182.3 ps to 142.5 ps, and the bit's flop has 400.6 ps from
+the ``CONTROL`` decode. On the stand-in, on the same kind of estimate, the
+bit's path has 159.5 ps and the ready register's own path goes from 145.1 ps
+to 102.0 ps. The ECO run must show these paths at SS and FF after
+extraction. The RTL change is ``eco/change2.rtl.patch``.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -319,7 +319,11 @@
   close that pass with a ``last`` quad.
 - ``ID`` reads the same in A0 and A1, so software cannot tell the two
   revisions apart through the block's registers. A driver that needs the
-  revision must learn it from outside the block.
+  revision must learn it from outside the block. It finds Change 2 with the
+  probe in Holding quad input 3.
+- The block does not show when stream 3 has drained. A driver that must know
+  that the quads of stream 3 have reached their slices waits for
+  ``STATUS.idle`` with every stream quiet.
 
 Throughput
 ~~~~~~~~~~
@@ -408,7 +412,9 @@
        ``flush``: while set, every ``quadN_ready`` is held low, and the bit
        clears itself once ``STATUS.idle`` is 1. It can clear before the write
        that set it is acknowledged. A write loads every bit, so one with
-       ``flush`` at 0 ends a pending flush. Other bits read 0.
+       ``flush`` at 0 ends a pending flush. Bit 2 ``quad3_hold``, in A1 with
+       Change 2 only: while set, ``quad3_ready`` is held low (see Holding
+       quad input 3). Other bits read 0.
    * - 0x08
      - ``STATUS``
      - RO
@@ -438,6 +444,110 @@
 ``clk`` cycles after the write lands in the ``clk`` domain. An open pass is not
 visible to ``STATUS``, because the top sees only closed tiles.
 
+Holding quad input 3
+~~~~~~~~~~~~~~~~~~~~
+
+A1 is built in two versions, with Change 2 and without it. In A1 with Change
+2, bit 2 of ``CONTROL`` (address 0x04), ``quad3_hold``, holds ``quad3_ready``
+low while it is set, so that the driver can drain stream 3 on its sending
+side. Its reset value is 0, and ``CONTROL`` still resets to 0x00000001. In A0
+and in A1 without Change 2 the bit reads 0 and ignores writes, and
+``quad3_ready`` behaves as on the other streams.
+
+A write of ``CONTROL`` loads all three bits from ``reg_wdata[2:0]``, so a
+driver that holds stream 3 alone writes 0x00000005, and one that releases it
+writes 0x00000001. ``quad3_ready`` is low while ``quad3_hold`` is 1,
+``enable`` is 0 or ``flush`` is 1, and the other streams see only ``enable``
+and ``flush``. A write of the bit also loads ``flush``, so the driver writes
+it only when ``flush`` reads 0.
+
+The write lands in the ``clk`` domain in one cycle, which we call cycle W.
+``quad3_hold`` takes the written value at the end of cycle W. When it is set,
+``quad3_ready`` is low from cycle W+2 on, and a quad can still be accepted on
+stream 3 in cycle W+1 and before. When it is cleared, ``quad3_ready`` can rise
+in cycle W+2 (with ``enable`` at 1, ``flush`` at 0 and room in the stream's
+queue). ``enable`` and ``flush`` take effect from cycle W+4, so a single write
+that sets bit 2 and clears bit 0 stops stream 3 two cycles before the others.
+
+At the register port the write is acknowledged later. ``reg_ack`` rises at
+least 2 ``reg_clk`` periods after the end of cycle W, because the
+acknowledge crosses a two-flop synchronizer. When the requester sees
+``reg_ack`` high for a write that sets the bit, ``quad3_ready`` has been low
+for at least 2 ``reg_clk`` periods less one ``clk`` cycle (10 ``clk`` cycles
+at the specified clocks), and no quad is accepted on stream 3 until a later
+write or a core reset clears the bit.
+
+A quad that was accepted on stream 3 before the hold took effect, in cycle W+1
+at the latest, is neither lost nor held back. It passes the stream's queue of
+two entries, waiting there only until the arbiter and the intake credits of its
+slice let it go, and reaches its slice ahead of every quad that the stream
+sends after the release. It is counted and resolved as usual. A quad that the
+stream offers while ``quad3_ready`` is low is not accepted, and the stream
+keeps its ``valid`` and ``data`` stable as on any stream until it is. A pass of
+stream 3 that is open when the bit is set stays open in its slice and keeps its
+slot. Each of the other streams still has a slot for its own open pass, so they
+are not stopped. ``STATUS.idle`` does not see open passes, so it can read 1
+while stream 3 is held with a pass open.
+
+Draining the stream is the driver's work on the sending side, and the block
+gives no indication that stream 3 in particular has emptied. The only thing
+that the driver learns from the block is that stream 3 accepts no quad from
+the acknowledge of the write that sets the bit until a later write or a core
+reset clears it. ``STATUS.idle`` reads 1 only when the quads of every stream
+have left the distributor, so it shows the quads of stream 3 delivered only
+while the other streams are quiet too. ``QUAD_COUNT`` counts quads at
+acceptance, over all four streams. A pass that stream 3 left open keeps its
+slot until the stream sends that pass's ``last`` quad after the release, or
+until a core reset.
+
+A read of ``CONTROL`` returns in bit 2 the value of ``quad3_hold`` in the
+cycle in which the read is performed: the last value written since the last
+core reset, or 0 when there was none.
+
+``ID`` reads 0x524F5001 in A0 and in both versions of A1, and software cannot
+tell A0 from A1 without Change 2 through the registers. It finds Change 2 with
+a probe. With no flush pending and ``CONTROL`` reading 0x00000001, the driver
+writes 0x00000005, reads ``CONTROL`` and then writes 0x00000001. The read
+returns 0x00000005 in A1 with Change 2 and 0x00000001 in A0 and in A1 without
+it, and in both cases ``enable`` and ``flush`` end as they were. In A1 with
+Change 2, stream 3 is held from the first write until the second lands, and
+its quads wait at the port as under any hold. The probe is best made while
+the block is idle, for example before traffic starts.
+
+The bit is in the ``clk`` domain. Across the resets it behaves as follows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Reset
+     - ``quad3_hold``
+   * - ``rst_n``
+     - Cleared to 0 with the rest of ``CONTROL``. Every ``quadN_ready`` is
+       low during the reset, and ``quad3_ready`` rises with the others after
+       ``rst_n`` rises (see Resets). A write of ``CONTROL`` that
+       sets the bit and meets a core reset can take effect before the reset,
+       holding stream 3 from cycle W+2 until the reset clears it. It may
+       also be performed once more after the reset, or not, as given in
+       Register transfers across resets, and which of the two happens is
+       free when ``rst_n`` falls less than 5 ``reg_clk`` periods before
+       ``reg_ack`` rises. An acknowledge seen while ``rst_n`` is low, or less
+       than 5 ``reg_clk`` periods after it falls, therefore does not make the
+       hold certain. A driver that needs stream 3 held after a core reset
+       counts on the hold only from the acknowledge of a write that sets the
+       bit after the reset has ended.
+   * - ``reg_rst_n`` alone
+     - Keeps its value, and stream 3 stays held or released as it was. A
+       write of ``CONTROL`` that the reset abandons may or may not have been
+       performed, at most once, so the driver reads ``CONTROL`` after the
+       reset to learn the bit.
+   * - both
+     - As for ``rst_n``, with the open write as for ``reg_rst_n``. It may
+       take effect before the core reset, which clears it, and it may be
+       performed once after the core reset or not at all.
+   * - scan shift
+     - Corrupted, like every register, until the resets that must follow the
+       shift clear it.
+
 Resets
 ------
 
