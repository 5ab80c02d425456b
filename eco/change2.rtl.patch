--- a/rtl/rop_distributor.sv
+++ b/rtl/rop_distributor.sv
@@ -10,6 +10,7 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 hold,
+  input  logic                 quad3_hold,
 
   input  logic [3:0]           quad_valid,
   output logic [3:0]           quad_ready,
@@ -27,6 +28,7 @@
   localparam logic [3:0] CREDITS_FULL = 4'(CREDITS);
 
   logic                 hold_q;
+  logic [3:0]           stream_hold;
   logic [3:0]           head_valid;
   logic [3:0][159:0]    head_data;
   logic [3:0]           head_pop;
@@ -48,6 +50,10 @@
     end
   end
 
+  // Stream 3 has a hold of its own, which skips the retiming register and so
+  // reaches quad3_ready two cycles earlier than the shared hold.
+  assign stream_hold = {hold_q | quad3_hold, {3{hold_q}}};
+
   // stream head queues
   for (genvar n = 0; n < 4; n++) begin : g_stream
     logic [2:0] in_slice;
@@ -64,7 +70,7 @@
     ) u_queue (
       .clk       (clk),
       .rst_n     (rst_n),
-      .hold      (hold_q),
+      .hold      (stream_hold[n]),
       .in_valid  (quad_valid[n]),
       .in_ready  (quad_ready[n]),
       .in_data   (quad_data[n]),
--- a/rtl/rop_reg_block.sv
+++ b/rtl/rop_reg_block.sv
@@ -26,7 +26,8 @@
   input  logic        distributor_empty,
   input  logic        merge_empty,
 
-  output logic        quad_hold
+  output logic        quad_hold,
+  output logic        quad3_hold
 );
 
   localparam logic [5:0] ADDR_ID          = 6'h00;
@@ -96,7 +97,7 @@
   always_comb begin
     case (request_addr)
       ADDR_ID:          read_value = ID;
-      ADDR_CONTROL:     read_value = {30'd0, flush, enable};
+      ADDR_CONTROL:     read_value = {29'd0, quad3_hold, flush, enable};
       ADDR_STATUS:      read_value = {24'd0, slots_busy, 3'd0, status_idle};
       ADDR_QUAD_COUNT:  read_value = quad_count;
       ADDR_PIXEL_COUNT: read_value = pixel_count;
@@ -179,10 +180,12 @@
       flush <= 1'b0;
       flush_age <= '0;
       quad_hold <= 1'b0;
+      quad3_hold <= 1'b0;
     end else begin
       if (write_control) begin
         enable <= request_wdata[0];
         flush <= request_wdata[1];
+        quad3_hold <= request_wdata[2];
         flush_age <= '0;
       end else begin
         if (flush && flush_age != 4'd15) begin
--- a/rtl/rop_top.sv
+++ b/rtl/rop_top.sv
@@ -94,6 +94,7 @@
   logic [1:0][31:0]    wb_tag;
 
   logic                quad_hold;
+  logic                quad3_hold;
   logic [2:0]          quads_accepted;
   logic [7:0]          last_sent;
   logic                distributor_empty;
@@ -149,6 +150,7 @@
     .clk            (clk),
     .rst_n          (distributor_reset_n),
     .hold           (quad_hold),
+    .quad3_hold     (quad3_hold),
     .quad_valid     (quad_valid),
     .quad_ready     (quad_ready),
     .quad_data      (quad_data),
@@ -391,7 +393,8 @@
     .tile_empty        (tile_empty),
     .distributor_empty (distributor_empty),
     .merge_empty       (merge_empty),
-    .quad_hold         (quad_hold)
+    .quad_hold         (quad_hold),
+    .quad3_hold        (quad3_hold)
   );
 
 endmodule
