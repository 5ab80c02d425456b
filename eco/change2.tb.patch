--- a/tb/rop_top_tb.sv
+++ b/tb/rop_top_tb.sv
@@ -51,6 +51,9 @@ module rop_top_tb;
   localparam int READ_ID = 0;
   localparam int READ_CONTROL = 1;
   localparam int WRITE_CONTROL = 2;
+  localparam int WRITE_HOLD = 3;
+  localparam logic [31:0] CONTROL_HOLD = 32'h5;
+  localparam int HOLD_AT_ACK = 10;
 
   // dut ports
   logic clk = 1'b0;
@@ -703,6 +706,143 @@ module rop_top_tb;
     return case_override != "" ? case_override : name;
   endfunction
 
+  // quad3_hold at the ports
+  // While the bench counts on the hold, stream 3 must not be ready. The cycles
+  // for which quad3_ready has been low, and what each stream had taken, are
+  // kept at every rise of reg_ack.
+  bit hold_expected = 1'b0;
+  int ready3_low = 0;
+  int ready3_low_at_ack = 0;
+  int accepted_at_ack [4];
+  bit watch_falls = 1'b0;
+  longint ready_fall [4];
+
+  always @(posedge clk) begin
+    ready3_low <= quad_ready[3] ? 0 : ready3_low + 1;
+    if (hold_expected && quad_ready[3]) fail("quad3_ready high while CONTROL.quad3_hold is set");
+    for (int s = 0; s < 4; s++)
+      if (watch_falls && ready_fall[s] < 0 && !quad_ready[s]) ready_fall[s] <= cycle;
+  end
+
+  always @(posedge reg_ack) begin
+    ready3_low_at_ack = ready3_low;
+    accepted_at_ack = accepted;
+  end
+
+  task automatic check_ready_for_control(input logic [31:0] control, input string what);
+    logic [3:0] want;
+    repeat (8) @(negedge clk);
+    want = {4{control[0] & !control[1]}} & {!control[2], 3'b111};
+    if (quad_ready !== want)
+      fail($sformatf("%s: quadN_ready %b with CONTROL %h and no traffic, expected %b", what, quad_ready, control, want));
+  endtask
+
+  // A write that sets quad3_hold has held stream 3 for 10 clk cycles when reg_ack
+  // rises, and from then on it takes no quad.
+  task automatic hold_stream3(input string what);
+    reg_write_word(ADDR_CONTROL, CONTROL_HOLD);
+    $display("%s: quad3_ready low for %0d clk cycles when reg_ack rose", what, ready3_low_at_ack);
+    if (ready3_low_at_ack < HOLD_AT_ACK)
+      fail($sformatf("%s: quad3_ready low for %0d clk cycles when reg_ack rose, at least %0d wanted",
+                     what, ready3_low_at_ack, HOLD_AT_ACK));
+    if (accepted[3] != accepted_at_ack[3])
+      fail($sformatf("%s: %0d quads taken on stream 3 after reg_ack rose", what, accepted[3] - accepted_at_ack[3]));
+    hold_expected = 1'b1;
+    reg_expect(ADDR_CONTROL, CONTROL_HOLD, what);
+  endtask
+
+  task automatic release_stream3(input string what);
+    bit seen;
+    hold_expected = 1'b0;
+    reg_write_word(ADDR_CONTROL, 32'h1);
+    seen = 1'b0;
+    for (int i = 0; i < 8 && !seen; i++) begin
+      @(negedge clk);
+      seen = quad_ready[3];
+    end
+    if (!seen) fail($sformatf("%s: quad3_ready still low after the write that clears quad3_hold", what));
+    reg_expect(ADDR_CONTROL, 32'h1, what);
+  endtask
+
+  // Every pass that stream 3 closed before the hold has left on the write-back.
+  task automatic check_stream3_closed(input string what);
+    logic [159:0] packet;
+    bit [22:0] key;
+    for (int i = 0; i < accepted[3]; i++) begin
+      packet = quad_mem[3 * MAX_QUADS + i][159:0];
+      key = {slice_of(packet) >= 4, packet[155:145], packet[141:131]};
+      if (packet[159] && tile_queue.exists(key) && tile_queue[key].size() != 0)
+        fail($sformatf("%s: quad %0d of stream 3 closed its pass before the hold, but %0d beats of it are held back",
+                       what, i, tile_queue[key].size()));
+    end
+  endtask
+
+  task automatic test_quad3_hold(input string name);
+    int taken_before [4];
+    logic [31:0] data;
+
+    // hold and release while the other streams run on
+    reg_write_word(ADDR_QUAD_COUNT, 32'h0);
+    start_case(name);
+    while (accepted[3] < 40 || accepted[0] < 200) @(negedge clk);
+    hold_stream3("hold under traffic");
+    taken_before = accepted;
+    repeat (300) @(negedge clk);
+    $display("stream 3 held: streams 0 to 2 took %0d %0d %0d quads in 300 cycles", accepted[0] - taken_before[0],
+             accepted[1] - taken_before[1], accepted[2] - taken_before[2]);
+    for (int s = 0; s < 3; s++)
+      if (accepted[s] - taken_before[s] < 250 && accepted[s] < quad_count[s])
+        fail($sformatf("stream %0d took %0d quads in 300 cycles while stream 3 was held", s, accepted[s] - taken_before[s]));
+    check_stream3_closed("hold under traffic");
+
+    // a register reset alone keeps the bit
+    pulse_reg();
+    repeat (2) @(negedge reg_clk);
+    reg_expect(ADDR_CONTROL, CONTROL_HOLD, "CONTROL after a register reset with quad3_hold set");
+    repeat (100) @(negedge clk);
+    release_stream3("release under traffic");
+    finish_case(name);
+    reg_expect(ADDR_QUAD_COUNT, quad_total, "QUAD_COUNT after the hold");
+
+    // One write that sets quad3_hold and clears enable stops stream 3 two cycles
+    // before the others. The workload keeps every stream ready until then.
+    start_case("top_workload");
+    while (accepted[0] < 200) @(negedge clk);
+    foreach (ready_fall[s]) ready_fall[s] = -1;
+    watch_falls = 1'b1;
+    reg_write_word(ADDR_CONTROL, 32'h4);
+    watch_falls = 1'b0;
+    $display("CONTROL 4: quadN_ready fell in cycles %0d %0d %0d %0d", ready_fall[0], ready_fall[1], ready_fall[2],
+             ready_fall[3]);
+    for (int s = 0; s < 3; s++)
+      if (ready_fall[s] - ready_fall[3] != 2)
+        fail($sformatf("quad%0d_ready fell in cycle %0d and quad3_ready in cycle %0d, 2 cycles apart wanted",
+                       s, ready_fall[s], ready_fall[3]));
+    reg_expect(ADDR_CONTROL, 32'h4, "CONTROL with only quad3_hold set");
+    reg_write_word(ADDR_CONTROL, 32'h1);
+    finish_case("top_workload");
+
+    // a core reset clears the bit, and stream 3 is ready with the others after it
+    start_case(name);
+    while (accepted[3] < 60) @(negedge clk);
+    hold_stream3("hold before a core reset");
+    repeat (50) @(negedge clk);
+    hold_expected = 1'b0;
+    rst_n = 1'b0;
+    drive_on = 1'b0;
+    repeat (CORE_GRACE + 2) @(negedge clk);
+    load_case("top_after_reset");
+    expect_case();
+    cycle_limit = cycle + 40000 + 16 * (quad_total + beat_total);
+    #(RESET_NS);
+    drive_on = 1'b1;
+    rst_n = 1'b1;
+    check_ready_after_reset("core reset with quad3_hold set");
+    reg_read(ADDR_CONTROL, data);
+    if (data !== 32'h1) fail($sformatf("CONTROL reads %h after a core reset with quad3_hold set", data));
+    finish_case("top_after_reset");
+  endtask
+
   // register port: four-phase transfers, driven and sampled on the falling reg_clk edge
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] data);
@@ -761,6 +901,7 @@ module rop_top_tb;
   function automatic string access_name(input int access);
     if (access == READ_ID) return "read of ID";
     if (access == READ_CONTROL) return "read of CONTROL";
+    if (access == WRITE_HOLD) return "write of 5 to CONTROL";
     return "write of 0 to CONTROL";
   endfunction
 
@@ -776,11 +917,15 @@ module rop_top_tb;
     if (access == READ_CONTROL) reg_write_word(ADDR_CONTROL, 32'h0);
   endtask
 
+  function automatic logic [31:0] value_written(input int access);
+    return access == WRITE_HOLD ? CONTROL_HOLD : 32'h0;
+  endfunction
+
   task automatic raise_access(input int access);
     reg_req = 1'b1;
-    reg_write = access == WRITE_CONTROL;
+    reg_write = access >= WRITE_CONTROL;
     reg_addr = access == READ_ID ? ADDR_ID : ADDR_CONTROL;
-    reg_wdata = 32'h0;
+    reg_wdata = value_written(access);
   endtask
 
   // resets at the minimum length, asynchronous to both clocks
@@ -908,7 +1053,7 @@ module rop_top_tb;
                 if (verbose && core_hit)
                   $display("%0t: reg_ack rose %0.3f ns after rst_n fell, data %h, performed after the reset %0d",
                            $realtime, ack_time - core_start, data, performed_after);
-                if (access != WRITE_CONTROL && data !== expected)
+                if (access < WRITE_CONTROL && data !== expected)
                   fail($sformatf("%s: read acknowledged %0.3f ns after rst_n fell returned %h, expected %h",
                                  label, ack_time - core_start, data, expected));
               end
@@ -930,19 +1075,21 @@ module rop_top_tb;
     // ends, so the write is never performed again. A write abandoned by a register
     // reset alone may have landed, at most once.
     either = 1'b0;
-    if (kind != KIND_REG) expected = performed_after && access == WRITE_CONTROL ? 32'h0 : 32'h1;
+    if (kind != KIND_REG) expected = performed_after && access >= WRITE_CONTROL ? value_written(access) : 32'h1;
     else if (access == READ_CONTROL) expected = 32'h0;
     else if (access == READ_ID) expected = 32'h1;
-    else if (phase == DONE) expected = 32'h0;
+    else if (phase == DONE) expected = value_written(access);
     else either = 1'b1;
 
     // follow-up transfers, the first in the first reg_clk cycle after the resets
     reg_read(ADDR_CONTROL, control);
     if (either) begin
-      if (control !== 32'h0 && control !== 32'h1) fail($sformatf("%s: CONTROL reads %h afterwards", label, control));
+      if (control !== value_written(access) && control !== 32'h1)
+        fail($sformatf("%s: CONTROL reads %h afterwards", label, control));
     end else if (control !== expected) begin
       fail($sformatf("%s: CONTROL reads %h afterwards, expected %h", label, control, expected));
     end
+    if (!drive_on) check_ready_for_control(control, label);
     reg_write_word(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_CONTROL, 32'h1, label);
     reg_expect(ADDR_ID, ID_VALUE, label);
@@ -1189,7 +1336,7 @@ module rop_top_tb;
     wb_hold = 1'b1;
     start_case(name);
     fork
-      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL with enable cleared");
+      reg_expect(ADDR_CONTROL, 32'h4, "CONTROL with enable cleared and quad3_hold set");
       repeat (100) begin
         @(negedge clk);
         if (quad_ready != 4'h0) fail($sformatf("quadN_ready %b after CONTROL.enable was cleared", quad_ready));
@@ -1489,7 +1636,7 @@ module rop_top_tb;
     measure_transfer(length);
     for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
       rounds = kind == KIND_CORE ? 5 : 2;
-      for (int access = READ_ID; access <= WRITE_CONTROL; access++)
+      for (int access = READ_ID; access <= WRITE_HOLD; access++)
         for (int offset = 0; offset <= length; offset++)
           for (int round = 0; round < rounds; round++) begin
             fraction_ns = (round + ($urandom % 1000) / 1000.0) * reg_period_ns / rounds;
@@ -1555,8 +1702,12 @@ module rop_top_tb;
       end
       "registers": begin
         test_registers(pick("top_after_reset"));
-        if (case_override == "") test_status_steps("top_status");
+        if (case_override == "") begin
+          test_status_steps("top_status");
+          test_quad3_hold("top_quad3_hold");
+        end
       end
+      "quad3_hold": test_quad3_hold(pick("top_quad3_hold"));
       "reset_core": begin
         test_reset_core(pick("top_random"), "top_after_reset");
         test_requests_near_core_reset();
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -661,6 +661,25 @@ def top_resolve_zero():
 
 # top cases
 
+def top_quad3_hold():
+    # Streams 0 to 2 run two-layer passes without a gap while stream 3 is held.
+    # Stream 3 alternates passes of one quad and of 24 quads on tiles of its own,
+    # never the same tile twice, so that the bench can tell which of its passes
+    # closed before the hold, and a hold can meet a pass that is open.
+    rng = random.Random(212)
+    streams = []
+    for stream in range(3):
+        even = tiles_of_slice(2 * stream, 6, (300, 1700))
+        odd = tiles_of_slice(2 * stream + 1, 6, (300, 1700))
+        tiles = [tile for pair in zip(even, odd) for tile in pair]
+        streams.append(back_to_back([layered_pass(rng, tile, 2, fill=index % 2) for index, tile in enumerate(tiles)]))
+    tiles = [tile for pair in zip(tiles_of_slice(6, 20, (300, 1700)), tiles_of_slice(7, 20, (300, 1700)))
+             for tile in pair]
+    passes = [positions_pass(rng, tile, sparse_positions(rng, 24 if index % 2 else 1)) for index, tile in enumerate(tiles)]
+    streams.append(back_to_back(passes))
+    write_top_case("quad3_hold", streams)
+
+
 def spread_streams(rng, layers, count, origin):
     # stream s alternates tiles of slices 2s and 2s+1
     streams = []
@@ -867,6 +886,7 @@ def main():
     top_status()
     top_zero_quads()
     top_resolve_zero()
+    top_quad3_hold()
 
 
 if __name__ == "__main__":
