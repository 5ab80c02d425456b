# rop_slice: the specification's limits for the hardened slice partition
kind = "block"
kit = "asap7"
cells = 52000                      # twice the slice estimate of 26,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% block limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.5  # per SRAM, estimate

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# throughput at four lanes: one quad per cycle per slice
[[goal]]
figure = "bench_quads_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 132.03 x 88.02 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 11622.0
