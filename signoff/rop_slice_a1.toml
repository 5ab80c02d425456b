include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice_a1.json"

# A1 of the slice: A0's routed database (S16) with Change 1 wired into spare
# gates by make eco-slice. The RTL is the copy with eco/change1.rtl.patch
# applied. The ECO's own netlist stands as the synthesised one, because the
# change is made on the routed database and never synthesised.
[files]
synth = "build/rop_slice_a1/final.v"
odb = "build/rop_slice_a1/final.odb"
gds = "build/rop_slice_a1/final.gds"

# metal-only against A0
[frozen]
start = "build/rop_slice/final.odb"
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

# modes
[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]
# port budgets, derived in the functional constraints
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# tile SRAM, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, so the RTL has the scan ports only"
