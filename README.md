# yttrialite-rop

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage on four 160-bit streams,
accumulates them per pixel in tile SRAMs and resolves every finished tile to
RGBA8 on two 256-bit write-back streams. It is built as eight copies of one
hardened slice (`rop_slice`, eight 128x64 SRAMs each) plus top logic
(`rop_top`), in ASAP7 at 889 ps (1.125 GHz).

![The routed top: eight slices about the spine, M4 to M7](runs/rop_top_final.png)

The RTL is frozen (see Status). The slice is signed off: `signoff run
signoff/rop_slice.toml` gives SIGNOFF PASS on its routed database and GDS
(run S15). The top is routed with no router violation and has its GDS and a
full sign-off run in both modes (run T15), but is **not signed off**: it
misses timing, electrical limits, clock port skew, IR drop and the
equivalence of the slices' scan pins (see Open and `signoff/pending`).

## Targets and measured results

Sign-off figures come from `signoff run` on the run named in the last
column (see `runs/runs.rst`): setup at SS with 5% OCV and 27 ps setup
uncertainty, hold at FF and TT with 8 ps, on extracted parasitics. Slice
figures are from run S15 and top figures from run T15 unless the row says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock period, setup at SS | 889 ps | slice +74.8 ps; top -77.5 ps (8 endpoints: the write-back gate's enable from `wb0_ready`); flat across the hierarchy -97.2 ps | S15, T15 |
| hold, both modes | not negative | slice +4.6 ps (FF); top -95.3 ps at SS, -78.6 ps at FF (4,673 endpoints at FF); flat -78.6 ps at FF (func), -54.0 ps (shift) | S15, T15 |
| scan shift mode | 10 ns | slice setup +5,736 ps, hold +4.6 ps; top flat setup +505.8 ps, hold -54.0 ps at FF | S15, T15 |
| global-route overflow | 0 | slice 0; top 0 | S15, T15 |
| router violations, DRC | none beyond a stock block's | slice 0 and 0 judged (36 of 126 windows drawn); top router 0, DRC 0 judged (308 of 1,536 windows drawn) | S15, T15 |
| LVS | every pin and port on its net | slice pass; top pass | S15, T15 |
| static IR drop | slice 1.0%, top 2.0% of the supply | slice 0.51% (3.6 mV); top VDD 2.10%, VSS 20.6% (first and last spine rows) | S15, T15 |
| clock tree | built, ports within 30 ps of the mean | slice latency 250 ps, skew 33 ps, port registers 15 ps; top port registers 87.5 ps from the mean at SS, slew 87.6 ps at 3 pins | S15, T15 |
| SRAM clock advance | from the first tree | 87 to 93 ps ahead of the slice registers (target 100 ps at SS) | S14 |
| slice throughput (`bench_quads_per_cycle`) | 1 quad per cycle | 1.0000 | slice bench `workload` |
| block throughput (`bench_pixels_per_cycle`) | 16 pixels per cycle | 16.0000 | top bench `workload` |
| one coverage layer | bounded at 15.88 in the long run | 16.0000 over a 1,536-cycle window | top bench `one_layer` |
| column 0 and column 3 slices, two streams | 8 pixels per cycle | 8.0000 and 8.0000 | top bench `column0`, `column3` |
| quad to bank write | at most 7 cycles | 6 cycles | specification, Latency and credit loops |
| credit pools | loop plus 2 | intake 12 for 7, pixel 14 for 12 | specification, Latency and credit loops |
| A0 reserve for Change 1 (FIFO head to operation valid) | at least 400 ps at SS | 596.9 ps, routed and extracted | S14, `runs/worst_paths.rst` |
| slice utilization | 52% at RTL freeze | 52.2% on 132.03 x 88.02 um | S15, `make check-final` |
| channels between slices | at most 12 um | 12.02 um (T15); 11.97 um on the floorplan now in the flow, not yet routed | T15, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 12.6%, top 19.4% | S15, T15 |
| spare cells | 2% of cell area, every row point within 15 um of each kind | slice 2.35%, worst 6.7 um; top 2.29%, worst 11.1 um | S15, T15 |
| cells | slice about 26,000, top about 16,000 | slice 22,720 placed (18,347 logic); top 58,346 placed (37,063 logic, 6,193 hold buffers from the tree stage); block about 240,000 | S15, T15 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | slice 100% and 95% in control; top 93.3% and 90% in control | sign-off `mutants` |
| scan shift through every chain | every chain flushes | slice 8 of 8 chains; top 16 of 16 chains (56,339 flops, 64 lockup latches), on the final databases | S15, T15, `make scan-flush` |
| four-state run after each reset | no control output unknown | pass at both levels, 0 unknowns | `make fourstate` |
| power | (SRAMs 3.5 mW each) | slice 89.1 mW at TT on the workload; top top logic 31.7 mW at TT (the slices counted by their views: none) | S15, T15 |
| flat timing across the hierarchy | | func SS setup -97.2 ps, hold -95.3 ps; func FF setup +123.1 ps, hold -78.6 ps; shift SS hold -28.7 ps, FF -54.0 ps | T15 with S15, `scripts/flat/flat_timing.tcl` |

## Status

The RTL was frozen at commit 6966a61, after the first pass of both levels
through routing and sign-off; the RTL of that commit is the RTL of every
figure here. A later RTL change needs a reason from a report, a review or a
failing test; the first full pass asks for one (clock-gate enables, below).

Closed:

- Cases R10 to R13 of the plan's second review, each with its test:
  four open passes per slice at most, checked at the quad ports of every
  top run; resolve after a pass's last write; register transfers that a
  core reset meets are performed again after it and acknowledged once
  (checked by the register handshake model); a pass's tag, color, mode and
  fill come from its `last` quad, and every quad of a pass has one mode.
- The slice from RTL to GDS, signed off (S15): scan chains stitched on the
  built tree by clock leaf, spare cells with the Change 1 group at the FIFO
  head, SRAM clock pins on tap buffers 90 ps ahead, hold repaired at SS and
  FF together with the clock wires estimated on M5, M5 straps 2.7 um apart
  for the IR-drop share, LEF and SS, TT and FF views written one corner a
  session from the routed slice.
- The top from RTL to GDS (T15): slices on the M5 pitch so that the router
  reaches their pins, gated clock branches balanced to the free registers,
  chains through the slices with lockup latches on each slice's clock net,
  chain 15 on `reg_clk` in both modes' constraints, global-route capacities
  that keep M2 free enough for a detailed route with no violation, GDS with
  the slices' GDS merged. One full `signoff run` in both modes, and flat
  timing across the hierarchy at SS and FF in both modes
  (`runs/top_05_routed.rst`).
- The project's own checks, each seen to fail on a bad input
  (`runs/floorplan_checks.rst`, `runs/own_checks.rst`): floorplan, SLVT and
  scan structure, spare cells, four-state run and scan flush (both levels'
  final databases: 8 of 8 and 16 of 16 chains), flat timing.
- CI runs coverage at both levels.

Open (each with its row in `signoff/pending`):

- Top timing (T15). Setup -77.5 ps at SS on 8 endpoints, all the enable of
  the write-back output gate from `wb0_ready`; hold -95.3 ps at SS and
  -78.6 ps at FF (4,673 endpoints at FF). Hold repair at the clock-tree
  stage stops at its budget of 10% of the cells (6,193 buffers, 7,815
  endpoints missing before it), and there is no repair after routing yet:
  the next step is a scripted repair on the routed database. The enables of
  the distributor's skid-stage gates come through about ten levels of
  slice-select logic (-162.2 ps at global route in T16), and a gate's clock
  pin is early by its own branch, so these enables need an RTL change: the
  report line is in `runs/top_05_routed.rst`.
- Top electrical limits (T15): 39 pins over the slew limit, worst the scan
  chains' output buffers at the ports (2.03 ns), and 6 over the capacitance
  limit (worst 76.9 fF); no electrical repair after routing.
- Top clocks (T15): port registers up to 87.5 ps from the mean at SS against
  44.45 ps (955 of 1,942), and a clock slew of 87.6 ps at 3 pins against 60.
- Top IR drop (T15): VSS 20.6% and VDD 2.10% against 2%. Every instance over
  20 mV of VSS drop is in the first or last row of the spine, beside the
  slice rows, whose outer rail has no via to a strap. The floorplan now
  keeps the straps 0.54 um off the slices instead of 1.08 um, and that rail
  gets 235 vias in the spine, as the others do, on the floorplan database;
  no top has been routed or analysed with it yet.
- Top equivalence (T15, `equiv` and `rtl`): the slices' `scan_in` pins are
  tied low in the RTL and stitched in the layout, so 64 macro inputs differ;
  the configuration's `[[inserted]]` takes top ports only. A gate on
  `scan_en` in front of each slice scan input at stitching would make them
  equal in functional mode.
- The T15 run also failed `crossings` (eight scan inputs straight into a
  slice chain) and `levels`. The crossings now have a `static` entry, and
  `signoff run --only crossings` on T15 passes. `levels` failed because the
  slice's GDS was written again by the same flow after the slice's run (a
  new date in its header); the slice's run repeated on it passes (S15b),
  and `signoff run --only levels` on T15 then passes. A whole run of the
  top has not been repeated with these.
- Channels between slices: 12.02 um in T15. The floorplan now moves each
  slice column west onto the M5 grid (11.97 um, pin access complete), but
  no top has been routed on it; the top's clock-tree stage of that floorplan
  exists (T17) and was not routed in this pass.
- `make signoff` has not been run end to end; each stage and check was run
  on its own. HEAD's flow differs from T15's only in the top floorplan (the
  column snap and the power grid's halo).
- Survivors of the mutant runs, with no legal stimulus that shows them: the
  slice's SRAM write gate on `scan_en`; the top's `read_data[24]` (a counter
  past 2^24), the merge's empty term, `req_armed` and `armed` of the register
  handshake, which the specification's reset lengths never reach.
- The SRAM has a typical timing view only, so paths through it, and its
  power, are estimates. The DRC draws 36 of the slice's 126 windows and 308
  of the top's 1,536; the top's power counts the slices as their views,
  which carry none.
- The flow's own clock figures (`reports/*_clock.rpt`) count the SRAM
  clock pins and the lockup latches among the registers; the sign-off
  figures do not.

Figures in this README come from the runs named in the table. S15 is the
slice on the flow of commit 66b086a; the later flow changes leave the slice
as it was. T15 is the top on the flow of commit ec489ee; HEAD differs from
it only in the top floorplan: the slice columns' snap to the M5 grid and the
power grid's halo around the slices. The top's first sign-off
run and the flat timing ran on T15's final database with the slice of S15.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | slice and top testbenches, the SRAM model |
| `model/` | Python reference model, Murphi protocol models (`make model`) |
| `tests/` | case generator, model self-test, generated cases |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library, stages, and per-level setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan, spares, four-state, scan flush, flat timing) and flow utilities |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, model findings |
| `runs/` | table of runs, run records, layout pictures, synthesis counts |

## Tools

The flow uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3 and KLayout as installed on the build machine, with the
ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (its
`def2stream` merges the GDS). Sign-off is the installed `signoff` command,
which the project needs and does not contain. `make model` needs rumur
(Debian package `rumur`).

## Building and testing

    make final-slice        # the slice from synthesis to its routed database and GDS
    make abstract-slice     # its LEF and SS, TT and FF views, one corner a session
    make final-top          # the top on the slice's views, to its GDS
    make signoff            # every level from a clean checkout, the sign-off
                            # command at both levels and the project's checks
    make check-final check-spares flat-timing fourstate scan-flush
                            # the project's own checks on the final databases
    make count              # trial synthesis counts at LANES=4 and LANES=2
    make model              # Murphi models (outside CI)

Stages rerun when the content of their inputs changes (`build/LEVEL/stamps`).
A slice run to GDS takes about 35 minutes and a top run about 2 h 30 min
on 8 threads (1 h 45 min of it detailed routing); `make signoff` takes a few hours.

The test command, which CI runs, is:

    make ci

It runs the model self-test and the case generator check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through global placement with its constraint, macro, supply, floorplan and
scan-plan checks, and `signoff run --early` at both levels.
