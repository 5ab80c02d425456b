--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=reset_core +seed=1",
       "+test=reset_reg +seed=2",
       "+test=reset_transfer +seed=3",
-      "+test=random +seed=4"
+      "+test=random +seed=4",
+      "+test=zero_quads"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/rop_slice.json
+++ b/designs/rop_slice.json
@@ -45,7 +45,9 @@
       "+test=last_write",
       "+test=random +seed=1",
       "+test=backpressure +seed=2",
-      "+test=reset_mid_tile +seed=3"
+      "+test=reset_mid_tile +seed=3",
+      "+test=zero_quads",
+      "+test=zero_workload"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -1,4 +1,4 @@
-"""Bit-exact reference model of yttrialite-rop at the rop_slice and rop_top ports."""
+"""Bit-exact reference model of yttrialite-rop A1 at the rop_slice and rop_top ports."""
 
 from dataclasses import dataclass
 
@@ -132,6 +132,11 @@ class Pass:
         self.words = {}  # quad position -> four pixel words
 
     def apply(self, quad):
+        # A quad with no coverage joins or opens the pass and may close it, but
+        # writes no word, so a group that only such quads touched is not sent.
+        if quad.coverage == 0:
+            return
+
         # the first write of a position starts from zero whatever the memory holds
         words = self.words.setdefault(quad.position, [0, 0, 0, 0])
         for pixel in range(4):
--- a/tb/rop_slice_tb.sv
+++ b/tb/rop_slice_tb.sv
@@ -383,6 +383,9 @@ module rop_slice_tb;
       "random": run_case(case_override != "" ? case_override : "slice_random", 1'b0, "");
       "backpressure": run_case(case_override != "" ? case_override : "slice_random", 1'b0, "");
       "reset_mid_tile": reset_mid_tile(case_override != "" ? case_override : "slice_after_reset");
+      "zero_quads": run_case(case_override != "" ? case_override : "slice_zero_quads", 1'b0, "");
+      "zero_workload": run_case(case_override != "" ? case_override : "slice_zero_workload", 1'b1,
+                                "quads_per_cycle_zero_edges");
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/tb/rop_top_tb.sv
+++ b/tb/rop_top_tb.sv
@@ -1323,6 +1323,16 @@ module rop_top_tb;
     finish_case(name);
   endtask
 
+  // Zero quads are accepted and counted like any quad, and a group that only they
+  // touched is left out of the write-back and of PIXEL_COUNT.
+  task automatic test_zero_quads(input string name);
+    wb_random = 1'b1;
+    run_plain(name);
+    reg_expect(ADDR_QUAD_COUNT, quad_total, "QUAD_COUNT after zero quads");
+    reg_expect(ADDR_PIXEL_COUNT, 8 * beat_total, "PIXEL_COUNT after zero quads");
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after zero quads");
+  endtask
+
   // core reset in mid-traffic, then a clean case offered in the first cycle after it
   task automatic test_reset_core(input string name, input string after);
     int stop_at;
@@ -1553,6 +1563,11 @@ module rop_top_tb;
       end
       "reset_reg": test_reset_reg(pick("top_random"));
       "reset_transfer": test_reset_transfer();
+      "zero_quads": begin
+        test_zero_quads(pick("top_zero_quads"));
+        if (case_override == "") test_resolve_wait("zero_");
+      end
+      "resolve_wait_zero": test_resolve_wait("zero_");
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -505,6 +505,160 @@ def slice_last_write():
     write_slice_case("last_write", items)
 
 
+# quads with no coverage
+
+def zeroed(quad):
+    return replace(quad, coverage=0)
+
+
+def zero_place_pass(rng, tile, place, mode, overlap):
+    # One pass with its zero quads in one place. P and Q are covered positions in
+    # two groups. With overlap the zero quads fall on P right next to covered quads
+    # of P, so a blend of the word is in the tracker. Without it they fall on R, a
+    # group that no covered quad touches, eight idle cycles from any other quad.
+    # The last quad carries its own color, tag and fill rule, the others the other
+    # fill rule, so the closing fields show in every pixel.
+    p = rng.choice(TILE_POSITIONS)
+    q = p ^ 36
+    r = p ^ 4
+    paint = random_paint(rng, mode, fill=rng.getrandbits(1))
+    other = dict(paint, fill=1 - paint["fill"])
+    closing = random_paint(rng, mode, fill=paint["fill"])
+    gap = 0 if overlap else 8
+    spot = p if overlap else r
+
+    def covered(position, **fields):
+        return make_quad(rng, tile, position, other, **fields)
+
+    def zero(position, **fields):
+        return make_quad(rng, tile, position, other, coverage=0, **fields)
+
+    if place == "first":
+        plan = [(gap, zero(spot)), (gap, covered(p)), (0, covered(p)), (0, covered(q)), (0, covered(p))]
+    elif place == "middle":
+        plan = [(0, covered(p)), (0, covered(q)), (0, covered(p)), (gap, zero(spot)), (gap, covered(p)),
+                (0, zero(spot)), (0, covered(q)), (0, covered(p))]
+    elif place == "last":
+        plan = [(0, covered(q)), (0, covered(p)), (0, covered(p)), (gap, zero(spot))]
+    elif place == "only":
+        plan = [(40, zero(spot))]
+    else:
+        plan = [(gap, zero(spot)), (0, zero(spot)), (0, zero(q)), (gap, zero(spot ^ 32)), (0, zero(spot))]
+
+    gaps = [item_gap for item_gap, _ in plan]
+    quads = [quad for _, quad in plan]
+    quads[-1] = replace(quads[-1], color=closing["color"], tag=closing["tag"], fill=closing["fill"], last=1)
+    items = list(zip(gaps, quads))
+
+    # With overlap a pass that starts with zero quads follows at once a pass of the
+    # same tile that ended with covered quads on P, so that its blends are still in
+    # the tracker, in the other slot.
+    if overlap and place in ("first", "only", "all"):
+        before = [covered(p), covered(q), covered(p), covered(p, last=1)]
+        items = [(0, quad) for quad in before] + items
+    return items
+
+
+def slice_zero_quads():
+    rng = random.Random(109)
+    tiles = tiles_of_slice(4, 24, (1200, 1300))
+    items = []
+
+    # every place of the zero quads, in both modes, with and without a blend of
+    # the same word in flight
+    index = 0
+    for mode in (0, 1):
+        for overlap in (True, False):
+            for place in ("first", "middle", "last", "only", "all"):
+                items += zero_place_pass(rng, tiles[index % 8], place, mode, overlap)
+                index += 1
+
+    # Three passes stay open, so each short pass below takes the one free slot as
+    # soon as resolve frees it. Every third has only zero quads, which hold the
+    # slot until their header has left.
+    holders = tiles[8:11]
+    holder_paint = {tile: random_paint(rng, mode=1) for tile in holders}
+    for tile in holders:
+        items.append((80, make_quad(rng, tile, rng.choice(TILE_POSITIONS), holder_paint[tile])))
+    for step in range(36):
+        tile = tiles[11 + step % 4]
+        paint = random_paint(rng)
+        quads = close([make_quad(rng, tile, rng.choice(TILE_POSITIONS), paint) for _ in range(1 + step % 3)])
+        if step % 3 == 0:
+            quads = [zeroed(quad) for quad in quads]
+        elif step % 3 == 1:
+            quads[-1] = zeroed(quads[-1])
+        items += [(step % 7 if index == 0 else 0, quad) for index, quad in enumerate(quads)]
+        holder = rng.choice(holders)
+        quad = make_quad(rng, holder, rng.choice(TILE_POSITIONS), holder_paint[holder])
+        items.append((0, zeroed(quad) if step % 2 else quad))
+    for tile in holders:
+        items.append((0, make_quad(rng, tile, rng.choice(TILE_POSITIONS), holder_paint[tile], last=1)))
+
+    # four open passes taking turns on one quad position, a third of them zero
+    turns = four_passes_one_position(rng, tiles[16:20])
+    items += [(gap, zeroed(quad) if rng.random() < 0.3 else quad) for gap, quad in turns]
+
+    # sparse passes at one zero quad in two
+    for tile in tiles[20:24]:
+        quads = positions_pass(rng, tile, sparse_positions(rng, 40))
+        items += [(random_gap(rng), zeroed(quad) if rng.random() < 0.5 else quad) for quad in quads]
+
+    write_slice_case("zero_quads", items)
+
+
+def edge_pass(rng, tile, layers, fill, edges):
+    # The A1 rasterizer sends zero quads where a tile's edge lies outside the path,
+    # here the quad row or column on each named edge, in every layer.
+    quads = layered_pass(rng, tile, layers, fill=fill)
+    outside = set()
+    for edge in edges:
+        for step in range(8):
+            outside.add({"top": step, "bottom": 56 + step, "left": 8 * step, "right": 8 * step + 7}[edge])
+    return [zeroed(quad) if quad.position in outside else quad for quad in quads]
+
+
+def slice_zero_workload():
+    # the tiles of slice_workload, each with zero quads on one or two edges
+    rng = random.Random(110)
+    sides = (("top",), ("left", "bottom"), ("right",), ("bottom", "right"))
+    passes = [edge_pass(rng, tile, 3 if index % 4 == 3 else 2, index % 2, sides[index % 4])
+              for index, tile in enumerate(slice_workload_tiles())]
+    write_slice_case("zero_workload", back_to_back(passes))
+
+
+def top_zero_quads():
+    # Stream 0 opens with the Interface document's example. Every stream then
+    # works on its two slices with passes that hold zero quads in each place.
+    rng = random.Random(211)
+    streams = []
+    for stream in range(STREAMS):
+        even = tiles_of_slice(2 * stream, 6, (640, 640))
+        odd = tiles_of_slice(2 * stream + 1, 6, (640, 640))
+        items = []
+        if stream == 0:
+            paint = random_paint(rng, mode=0)
+            items += [(0, make_quad(rng, even[5], 0, paint, coverage=(1 << 64) - 1)),
+                      (0, make_quad(rng, even[5], 4, paint, coverage=0)),
+                      (0, make_quad(rng, even[5], 56, random_paint(rng, mode=0), coverage=0, last=1))]
+        for index, place in enumerate(("first", "middle", "last", "only", "all")):
+            mode = (stream + index) % 2
+            items += zero_place_pass(rng, even[index], place, mode, overlap=stream % 2 == 0)
+            items += zero_place_pass(rng, odd[index], place, 1 - mode, overlap=stream % 2 == 1)
+        items += [(0, quad) for quad in edge_pass(rng, odd[5], 1, stream % 2, ("top", "left"))]
+        streams.append(items)
+    write_top_case("zero_quads", streams)
+
+
+def top_resolve_zero():
+    # the cases of top_resolve_wait with a long pass of zero quads
+    def zero_quad(rng, tile, paint):
+        return zeroed(make_quad(rng, tile, rng.choice(TILE_POSITIONS), paint))
+
+    rng = random.Random(214)
+    resolve_wait_cases(rng, "zero_", (1400, 1010), zero_quad)
+
+
 # top cases
 
 def spread_streams(rng, layers, count, origin):
@@ -698,6 +852,8 @@ def main():
     slice_after_reset()
     slice_closing_quad()
     slice_last_write()
+    slice_zero_quads()
+    slice_zero_workload()
     top_workload()
     top_one_layer()
     column_case("column0", 203, (0, 4))
@@ -709,6 +865,8 @@ def main():
     top_after_reset()
     top_shared_slice()
     top_status()
+    top_zero_quads()
+    top_resolve_zero()
 
 
 if __name__ == "__main__":
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -82,10 +82,10 @@ def test_beat_order_and_skipped_groups():
 
 def test_header_layout():
     # one written quad gives two 8-pixel groups, so bits 59:54 hold 2
-    quad = quad_at((2047, 2047), 63, 0, tag=0xFFFF_FFFF, last=1)
+    quad = quad_at((2047, 2047), 63, 1, tag=0xFFFF_FFFF, last=1)
     assert model.run_slice([quad])[0] == model.PixelBeat(1, 0, 0x00BF_FFFF_FFFF_FFFF)
 
-    quad = quad_at((1, 2), 0, 0, tag=0x1234_5678, last=1)
+    quad = quad_at((1, 2), 0, 1 << 63, tag=0x1234_5678, last=1)
     assert model.run_slice([quad])[0].data == 0x0080_1001_1234_5678
 
 
@@ -99,7 +99,7 @@ def test_header_group_count():
     # Sparse tile: positions 0 and 1 share the group of quad row 0, left half.
     # Position 9 is quad row 1, left half, and 36 is quad row 4, right half.
     tile = (5, 7)
-    quads = [quad_at(tile, position, 0) for position in (0, 1, 9)]
+    quads = [quad_at(tile, position, 1 << 16) for position in (0, 1, 9)]
     quads.append(quad_at(tile, 36, FULL, last=1))
     beats = model.run_slice(quads)
     assert header_groups(beats[0]) == 6
@@ -146,6 +146,68 @@ def test_two_passes_of_one_tile():
     assert beats[10].data == COLOR
 
 
+# quads with no coverage
+
+def test_zero_quads_write_nothing():
+    # The Interface document's example: a covered quad at quad column 0 of quad
+    # row 0, a zero quad at column 4 of row 0 and a zero last quad at column 0 of
+    # row 7. Only the left half of quad row 0 goes out, with the last quad's fields,
+    # and the header counts its two 8-pixel groups.
+    tile = (12, 34)
+    quads = [
+        quad_at(tile, 0, FULL, color=0x1111_1111, tag=1, fill=1),
+        quad_at(tile, 4, 0, color=0x2222_2222, tag=2, fill=1),
+        quad_at(tile, 56, 0, color=COLOR, tag=3, fill=0, last=1),
+    ]
+    beats = model.run_slice(quads)
+    assert header_groups(beats[0]) == 2
+    assert beats[0].data & 0xFFFF_FFFF == 3
+    assert [beat.group for beat in beats[1:]] == [0] * 4 + [2] * 4
+    assert beats[1].data == COLOR
+    assert [beat.data for beat in beats[2:5]] == [0, 0, 0]
+
+    wb0, wb1 = model.run_top([quads, [], [], []])
+    beats = wb0 + wb1
+    assert [beat.addr & 31 for beat in beats] == [0, 2]
+    assert [beat.tag for beat in beats] == [3, 3]
+    assert beats[0].data == COLOR
+    assert beats[1].data == 0
+
+
+def test_zero_quads_keep_words():
+    # A zero quad between two covered quads of one word leaves the count as it
+    # was, and a zero quad that opens the pass leaves the word unwritten.
+    tile = (3, 3)
+    quads = [
+        quad_at(tile, 9, 0),
+        quad_at(tile, 9, FULL, sign=0),
+        quad_at(tile, 9, 0, sign=1),
+        quad_at(tile, 9, FULL, sign=0),
+        quad_at(tile, 9, 0, color=COLOR, fill=1, last=1),
+    ]
+    beats = model.run_slice(quads)
+    # counts of 2 everywhere: even-odd covers nothing
+    assert header_groups(beats[0]) == 2
+    assert all(beat.data == 0 for beat in beats[1:])
+    quads[-1] = quad_at(tile, 9, 0, color=COLOR, fill=0, last=1)
+    beats = model.run_slice(quads)
+    assert beats[1].data == 0 and beats[5].data == 0
+    assert beats[2].data == COLOR
+
+
+def test_pass_of_zero_quads():
+    # A pass with no covered quad sends a header with a group count of 0 and no
+    # data beat, and nothing at the top.
+    tile = (40, 41)
+    quads = [quad_at(tile, position, 0, tag=7) for position in (0, 27, 63)]
+    quads.append(quad_at(tile, 5, 0, tag=8, last=1))
+    beats = model.run_slice(quads)
+    assert len(beats) == 1
+    assert header_groups(beats[0]) == 0
+    assert beats[0].data & 0xFFFF_FFFF == 8
+    assert model.run_top([[], [], quads, []]) == ([], [])
+
+
 def test_fifth_open_pass_stalls():
     quads = [quad_at((tile, 0), 0, 0) for tile in range(5)]
     try:
