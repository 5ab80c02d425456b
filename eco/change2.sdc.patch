--- a/constraints/rop_top.func.sdc
+++ b/constraints/rop_top.func.sdc
@@ -96,6 +96,12 @@
 # request rises until the acknowledge falls, and clk reads them only after the
 # synchronized request.
 set held_request [get_cells {*u_reg_front*request_write* *u_reg_front*request_addr* *u_reg_front*request_wdata*}]
+# With Change 2, request_wdata[2] is the one spare flop on reg_clk.
+foreach register [all_registers -clock reg_clk -cells] {
+  if {[string match spare_* [get_full_name $register]]} {
+    lappend held_request $register
+  }
+}
 set_max_delay 889 -ignore_clock_latency -from $held_request -to [get_clocks clk]
 set_false_path -hold -from $held_request -to [get_clocks clk]
 
--- a/constraints/rop_top.shift.sdc
+++ b/constraints/rop_top.shift.sdc
@@ -84,6 +84,12 @@
 # request rises until the acknowledge falls, and clk reads them only after the
 # synchronized request.
 set held_request [get_cells {*u_reg_front*request_write* *u_reg_front*request_addr* *u_reg_front*request_wdata*}]
+# With Change 2, request_wdata[2] is the one spare flop on reg_clk.
+foreach register [all_registers -clock reg_clk -cells] {
+  if {[string match spare_* [get_full_name $register]]} {
+    lappend held_request $register
+  }
+}
 set_max_delay 889 -ignore_clock_latency -from $held_request -to [get_clocks clk]
 set_false_path -hold -from $held_request -to [get_clocks clk]
 
