--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -548,9 +548,6 @@
 equivalent to the RTL with its patch in ``eco/`` applied, and signed off
 again.
 
-Change 2 (top) adds a register bit that holds ``quad3_ready`` low, using an
-existing register's write decode and one spare flop.
-
 Change 1, quads with no coverage
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -609,3 +606,28 @@
 4 NOR2 and 4 inverters). They take about 360 ps at SS, so A0 keeps at least
 400 ps of setup slack at SS from the FIFO head to the operation valid, and
 has 596.9 ps (run S14). The RTL change is ``eco/change1.rtl.patch``.
+
+Change 2, holding quad input 3
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Change 2 adds bit 2 of ``CONTROL``, ``quad3_hold``, which holds
+``quad3_ready`` low while the driver drains stream 3. The Interface document
+gives what the ports and registers show. Without Change 2 the bit reads 0 as
+in A0.
+
+The bit is one spare flop in the ``clk`` domain. The existing ``CONTROL``
+write decode loads it from ``request_wdata[2]``, and the register block's
+core reset clears it, as for ``enable`` and ``flush``. Its output joins the
+hold of stream 3's head queue after the register that retimes the shared hold
+at the west end, so it reaches the queue's ready register one cycle after the
+write and ``quad3_ready`` two cycles after it, where ``enable`` and ``flush``
+take four. A term in the ``CONTROL`` read select returns it as bit 2. The
+change is that flop and about a dozen gates: the flop's load select and reset,
+the OR into stream 3's hold, and the read term. The RTL change is
+``eco/change2.rtl.patch``.
+
+The flop's output has no retiming register on its way west. Whichever end of
+the spine the spare flop is taken from, one of its two paths, the write
+decode into it or its output to stream 3's ready register, crosses from the
+register block to the west strip in one cycle, and the ECO run must show that
+path's slack at SS.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -375,7 +375,9 @@
      - 0x00000001
      - bit 0 ``enable``: when 0, every ``quadN_ready`` is held low. Bit 1
        ``flush``: while set, every ``quadN_ready`` is held low, and the bit
-       clears itself once ``STATUS.idle`` is 1. Other bits read 0.
+       clears itself once ``STATUS.idle`` is 1. Bit 2 ``quad3_hold``, in A1
+       with Change 2 only: while set, ``quad3_ready`` is held low (see Holding
+       quad input 3). Other bits read 0.
    * - 0x08
      - ``STATUS``
      - RO
@@ -402,6 +404,82 @@
 ``clk`` cycles after the write lands in the ``clk`` domain. An open pass is not
 visible to ``STATUS``, because the top sees only closed tiles.
 
+Holding quad input 3
+~~~~~~~~~~~~~~~~~~~~
+
+A1 is built in two versions, with Change 2 and without it. In A1 with Change
+2, bit 2 of ``CONTROL`` (address 0x04), ``quad3_hold``, holds ``quad3_ready``
+low while it is set, so that the driver can drain stream 3. Its reset value is
+0, and ``CONTROL`` still resets to 0x00000001. In A0 and in A1 without Change
+2 the bit reads 0 and ignores writes, and ``quad3_ready`` behaves as on the
+other streams. ``ID`` reads 0x524F5001 in every revision, so software tells the
+versions apart by writing 1 to the bit and reading it back.
+
+A write of ``CONTROL`` loads all three bits from ``reg_wdata[2:0]``, so a
+driver that holds stream 3 alone writes 0x00000005, and one that releases it
+writes 0x00000001. ``quad3_ready`` is low while ``quad3_hold`` is 1,
+``enable`` is 0 or ``flush`` is 1, and the other streams see only ``enable``
+and ``flush``.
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
+two entries, reaches its slice and is counted and resolved as usual. A quad
+that the stream offers while ``quad3_ready`` is low is not accepted, and the
+stream keeps its ``valid`` and ``data`` stable as on any stream until it is.
+A pass of stream 3 that is open when the bit is set stays open in its slice
+and keeps its slot. Each of the other streams still has a slot for its own
+open pass, so they are not stopped. ``STATUS.idle`` does not see open passes,
+so it can read 1 while stream 3 is held with a pass open.
+
+A read of ``CONTROL`` returns in bit 2 the value of ``quad3_hold`` in the
+cycle in which the read is performed: the last value written since the last
+core reset, or 0 when there was none.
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
+       low during the reset, and ``quad3_ready`` rises with the others within
+       8 ``clk`` cycles after ``rst_n`` rises. A write of ``CONTROL`` that the
+       core reset meets before its acknowledge is performed only after the
+       reset and acknowledged about 7 ``reg_clk`` cycles after ``rst_n``
+       rises (see Register transfers across resets), so stream 3 can accept
+       quads until that write lands. A driver that needs stream 3 held after
+       a core reset counts on the hold only from the acknowledge of a write
+       that sets the bit after the reset.
+   * - ``reg_rst_n`` alone
+     - Keeps its value, and stream 3 stays held or released as it was. A
+       write of ``CONTROL`` that the reset abandons may or may not have been
+       performed, at most once, so the driver reads ``CONTROL`` after the
+       reset to learn the bit.
+   * - both
+     - As for ``rst_n``, with the open write as for ``reg_rst_n``: it may be
+       performed once after the core reset or not at all.
+   * - scan shift
+     - Corrupted, like every register, until the core reset that must follow
+       the shift clears it.
+
 Resets
 ------
 
