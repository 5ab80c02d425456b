--- a/rtl/rop_issue.sv
+++ b/rtl/rop_issue.sv
@@ -42,6 +42,7 @@
   logic                  last_phase;
   logic                  bank_row;
   logic                  claimed;
+  logic                  head_covered;
   logic                  operation_valid;
 
   assign hit = |head_match;
@@ -81,10 +82,11 @@
   assign use_slot = hit ? match_slot : alloc_slot;
   assign blend_half = use_slot[SLOT_BITS-1];
 
-  // The operation valid is kept apart from the FIFO pop because the A1 zero-coverage
-  // gate goes on this signal alone. Keep its path short, since that gate adds about
-  // 360 ps here.
-  assign operation_valid = head_valid & (hit | any_free) & ~claimed;
+  // A quad with no covered sample still pops, allocates and closes its slot, but
+  // issues no operation, so it takes no tracker entry, no written bit and no bank
+  // write. The gate sits on the operation valid alone, apart from the FIFO pop.
+  assign head_covered = |head_coverage;
+  assign operation_valid = head_valid & (hit | any_free) & ~claimed & head_covered;
 
   // SRAM word: {half, row, quad position}
   assign bank_row = (LANES == 4) ? use_slot[0] : phase;
