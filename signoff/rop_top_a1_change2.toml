include = ["signoff/rop_top.limits.toml", "signoff/rop_top.power.toml"]
design = "designs/rop_top_a1_change2.json"

# A1 of the top with Change 2: A0's routed top with the slices of A1
# (Change 1) and CONTROL bit 2 wired into the top's spares by make
# eco-top-change2. The RTL and bench are the copy with the patches of
# Change 1 and Change 2 applied. The ECO's own netlist stands as the
# synthesised one, because the change is made on the routed database and
# never synthesised.
[files]
synth = "build/rop_top_a1_change2/final.v"
odb = "build/rop_top_a1_change2/final.odb"
gds = "build/rop_top_a1_change2/final.gds"

# metal-only against A0
[frozen]
start = "build/rop_top/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "A1 changes only metal: instances, placement and the clock tree stay as in A0, and spare cells are wired in"

# no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# modes, on the constraints with eco/change2.sdc.patch applied
[[mode]]
name = "func"
sdc = ["build/rop_top_a1_change2/tree/constraints/rop_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rop_top_a1_change2/tree/constraints/rop_top.shift.sdc"]

# tile SRAM inside every slice, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# hardened slice, eight copies, A1 with Change 1, on the A1 slice's own
# LEF and timing views (make abstract-slice-a1)
[[macro]]
name = "rop_slice"
lef = "build/rop_slice_a1/abstract/rop_slice.lef"
gds = "build/rop_slice_a1/final.gds"
# Each copy counts with the power of the A1 slice's own sign-off run, which
# must pass on the same GDS (signoff/rop_slice_a1.toml).
report = "build/signoff/rop_slice_a1/report.json"
lib = { slow = "build/rop_slice_a1/abstract/rop_slice_SS.lib", typical = "build/rop_slice_a1/abstract/rop_slice_TT.lib", fast = "build/rop_slice_a1/abstract/rop_slice_FF.lib" }
model = [
  "build/rop_top_a1_change2/tree/rtl/rop_bitmap.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_intake.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_issue.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_tile_ram.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_lane.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_pix_out.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_resolve.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_slot_table.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_tracker.sv",
  "build/rop_top_a1_change2/tree/rtl/rop_slice.sv",
]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, so the RTL has the scan ports only"

# lockup latches where a top chain leaves a slice
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, transparent while clk is low, between each slice's last scan flop and the next element of the top chain"

# register port bits that the register map never reads
[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]", "reg_addr[1]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "reg_addr[1:0] is ignored, CONTROL keeps only write data bits 2:0, and a write to a counter clears it whatever the data"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk, through the two-flop synchronizer u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset pin, asynchronous to reg_clk, through the two-flop synchronizer u_reg_reset_sync"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
to = ["u_reg_block.u_request_sync.stage1"]
modes = ["func"]
reason = "request level from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.ack"]
to = ["u_reg_front.u_ack_sync.stage1"]
modes = ["func"]
reason = "acknowledge level from clk into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.core_run"]
to = ["u_reg_front.u_core_run_sync.stage1"]
modes = ["func"]
reason = "core-in-reset level from clk into reg_clk, low while the core domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_write", "u_reg_front.request_addr", "u_reg_front.request_wdata", "spare_003_SDFHx1_0"]
modes = ["func"]
reason = "transfer held in reg_clk while the request is high, read in clk only after the synchronized request. With Change 2, request_wdata[2] is spare_003_SDFHx1_0, loaded on the same clock gate enable. It is the one spare flop that A0's clock tree stage moves onto reg_clk (the nearest to the front end's registers), and A1 keeps A0's instances, so the name changes only with a new A0 layout"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data"]
modes = ["func"]
reason = "read data held in clk until the next transfer, sampled in reg_clk only after the synchronized acknowledge"
