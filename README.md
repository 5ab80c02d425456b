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
(runs S15 and S16). The top of HEAD's RTL was last routed and signed off in
both modes as run T23 and is **not signed off**: it misses hold (-49.5 ps at
FF), clock port skew and clock slew, and IR drop, and HEAD's constraints now
also time the scan pins in the func mode (see Open and `signoff/pending`).
Setup, DRC, LVS, routing, equivalence, crossings and the electrical limits
passed on T23. Since T23 the slice's timing views carry the slice's wires
(they had none), the top repairs hold at global route, one spare flop sits
on `reg_clk` for the respin, and a chain that ends in a slice has no lockup
latch before its port; the top run on these changes (T25) ended in its
detailed route and has no sign-off (see Status).

## Targets and measured results

Sign-off figures come from `signoff run` on the run named in the last
column (see `runs/runs.rst`): setup at SS with 5% OCV and 27 ps setup
uncertainty, hold at FF and TT with 8 ps, on extracted parasitics. S16 and
T21 are `make signoff` from a clean checkout of commit 8b5bd8b (S16 repeats
S15 exactly). T23 is the top of HEAD's RTL on the flow of commit 93e8750
(`runs/top_07_power_grid.rst`). Rows that name T15 are from the first
routed top (commit ec489ee).

| target | specification | measured | run |
|---|---|---|---|
| clock period, setup at SS | 889 ps | slice +74.8 ps; top +3.0 ps; flat across the hierarchy +3.1 ps at a flop (`wb1_ready`), 0.0 ps at the scan lockup latches, which borrow | S16, T23 |
| hold, both modes | not negative | slice +4.6 ps (FF); top -29.8 ps at SS, -49.5 ps at FF (1,759 endpoints at FF); flat -18.8 ps at SS, -31.3 ps at FF (1,130 endpoints at FF) | S16, T23 |
| scan shift mode | 10 ns | slice setup +5,736 ps, hold +4.6 ps; top flat setup +356.9 ps at SS, hold -31.3 ps at FF | S15, T23 |
| global-route overflow | 0 | slice 0; top 0 | S15, T23 |
| router violations, DRC | none beyond a stock block's | slice 0 and 0 judged (36 of 126 windows drawn); top router 0, DRC 0 judged (308 of 1,536 windows drawn) | S15, T23 |
| LVS | every pin and port on its net | slice pass; top pass | S15, T23 |
| static IR drop | slice 1.0%, top 2.0% of the supply | slice 0.51% (3.6 mV); top VDD 3.30%, VSS 3.65% at the slices' middles as sign-off models them (17.0% and 17.8% in T21); VDD 3.42%, VSS 4.97% with each slice's current where its own run draws it along the pins (`make check-ir-top`) | S16, T23 |
| clock tree | built, ports within 30 ps of the mean | slice latency 250 ps, skew 33 ps, port registers 15 ps; top port registers 47.7 ps from the mean at SS (4 of 2,016 over 44.45 ps), clock slew 80.1 ps at 26 spare-flop clock pins | S16, T23 |
| SRAM clock advance | from the first tree | 87 to 93 ps ahead of the slice registers (target 100 ps at SS) | S14 |
| slice throughput (`bench_quads_per_cycle`) | 1 quad per cycle | 1.0000 | slice bench `workload` |
| block throughput (`bench_pixels_per_cycle`) | 16 pixels per cycle | 16.0000 | top bench `workload` |
| one coverage layer | bounded at 15.88 in the long run | 16.0000 over a 1,536-cycle window | top bench `one_layer` |
| column 0 and column 3 slices, two streams | 8 pixels per cycle | 8.0000 and 8.0000 | top bench `column0`, `column3` |
| quad to bank write | at most 7 cycles | 6 cycles | specification, Latency and credit loops |
| credit pools | loop plus 2 | intake 12 for 7, pixel 14 for 12 | specification, Latency and credit loops |
| A0 reserve for Change 1 (FIFO head to operation valid) | at least 400 ps at SS | 596.9 ps, routed and extracted | S14, `runs/worst_paths.rst` |
| slice utilization | 52% at RTL freeze | 52.2% on 132.03 x 88.02 um | S15, `make check-final` |
| channels between slices | at most 12 um | 11.97 um | T23, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 12.6%, top 19.9% | S15, T23 |
| spare cells | 2% of cell area, every row point within 15 um of each kind | slice 2.35%, worst 6.7 um; top 2.37%, worst 12.4 um | S15, T23 |
| cells | slice about 26,000, top about 16,000 | slice 22,720 placed (18,347 logic); top 60,172 routed (42,869 synthesized); block about 242,000 | S15, T23 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | slice 100% and 95% in control; top 93.3% and 90% in control | sign-off `mutants` |
| scan shift through every chain | every chain flushes | slice 8 of 8 chains; top 16 of 16 chains, on the final databases | S15, T23, `make scan-flush` |
| four-state run after each reset | no control output unknown | pass at both levels, 0 unknowns | `make fourstate` |
| power | (SRAMs 3.5 mW each) | slice 89.1 mW at TT on the workload; top 744.7 mW with each slice's own run counted | S16, T23 |
| flat timing across the hierarchy | | setup passes in both modes; hold -18.8 ps at SS (132 endpoints), -31.3 ps at FF (1,130 in func, 1,131 in shift) | T23 with S16, `runs/top_08_flat_timing.rst` |

## Status

The RTL was frozen at commit 6966a61, after the first pass of both levels
through routing and sign-off; the RTL of that commit is the RTL of every
sign-off figure here. A later RTL change needs a reason from a report, a
review or a failing test. The first full pass asked for one, and commits
7d6e039 and ef3a84c change the distributor, each with its report line: head
queues in place of the skid stages, so that no clock-gate enable comes
through the slice-select logic, and a copy of the read pointer for each 16
data bits (`runs/top_06_second_pass.rst`). The ports see the same cycles:
the top bench gives the same figures, and `scripts/cosim/run.sh` compares
the distributor with its skid version in every cycle.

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
  (`runs/floorplan_checks.rst`, `runs/own_checks.rst`,
  `runs/scan_link_checks.rst`): floorplan, SLVT and scan structure, spare
  cells, four-state run and scan flush (both levels' final databases: 8 of 8
  and 16 of 16 chains), flat timing. The scan input and spare output rules
  take the `scan_en` gates in front of the slice chains as chain links, and
  both checks pass on T23 and S16.
- Flat timing reads the mode's constraints from the top's sign-off
  configuration and takes the port budgets from the mean clock arrival at
  the top's own registers, as sign-off does; its port paths now match
  sign-off's within 0.2 ps (`runs/top_08_flat_timing.rst`).
- `make signoff` from a clean checkout (S16, T21, commit 8b5bd8b): both
  levels to GDS, the sign-off command at both levels and the project's
  checks. The slice passes; the top fails as listed under Open.
- The top floorplan's channels (11.97 um) and the spine rows' VSS rail,
  both checked on T21.
- The top of HEAD's RTL routed and signed off in both modes (T23): setup
  +3.0 ps, router 0 violations, DRC 0 judged, LVS, routing, equivalence
  with the RTL (the slices' scan inputs now gated by `scan_en`), crossings
  and electrical limits pass, power 744.7 mW. Setup repair at global route
  took T22's -78.7 ps there to -0.1 ps.
- The top's power grid for the slices' 89 mW each: a dense M8 and M9 mesh,
  M7 pairs on each slice's middle, bumps as 16 um pads (T21's 17.0% to
  3.30% as sign-off models the slices).
- CI runs coverage at both levels.
- A1 of the slice, Change 1 (`make eco-slice`): 24 spare gates wired into
  S16's routed database, signed off by `signoff/rop_slice_a1.toml` (SIGNOFF
  PASS, proved equal to the RTL with `eco/change1.rtl.patch`, no cell added,
  moved or resized). The new path into `u_issue.issue_valid` has +279.6 ps
  of setup at SS and +70.5 ps of hold at FF (`runs/slice_08_eco_change1.rst`,
  run S17).
- The A1 changes written into the specification as patches in `eco/`,
  reviewed case by case (findings R14 to R23 in `doc/design_review.rst`, each
  fixed), with A1's verification as patches too: `make a1-bench` builds A1
  with Change 1, and with Changes 1 and 2, and passes the model self-test,
  the cases and the benches of both variants (Change 1 top bench 16 of 16,
  Change 1 and 2 top bench 16 of 16, slice 14 of 14; `runs/a1_bench.rst`).
- The spare inventory of each level (`make spare-inventory`, tables of S16
  and T23 in `runs/`) and both changes planned gate by gate against it
  (`runs/spare_inventory.rst`). Change 2 needs a write data register on
  `reg_clk`, which A0 lacked, so from T25 on the spare flop nearest the
  register front end is clocked by `reg_clk` before the tree is built.
- The slice's timing views now carry the slice's extracted wires (they had
  none, so the top was balanced and signed off against a slice 38 ps faster
  at SS than it is; `runs/top_09_hold.rst`).
- Why T23 missed hold after routing, term by term (`runs/top_09_hold.rst`):
  the gated capture branch into the merge buffers came 47 ps later routed
  than the clock tree stage estimated, the slices' branch 14 ps earlier.
- `make check-ir-top` keeps every top resistance and draws each slice's
  current at the points where the slice's own run draws it
  (`runs/top_08_ir_check.rst`); it fails on T23 (3.42%, 4.97%), so the top's
  IR row is a miss of the design, not of the command.
- `make layer-compare` (A1 against A0 per layer, passing only on metal and
  via layers) and `make handoff` (GDS, LEF, Liberty and SPEF per corner,
  netlist and SDC per mode), each tried on the slice and the first shown
  failing on a moved and an added cell (`runs/layer_compare.rst`,
  `runs/handoff_views.rst`). The GDS merge no longer streams the top's
  keep-out to a layer outside the kit's map.
- Integration notes (`doc/integration.rst`).

Open (each with its row in `signoff/pending`):

- Top hold (T23): -29.8 ps at SS, -38.0 ps at TT and -49.5 ps at FF (1,759
  endpoints at FF, worst from the slices' pixel outputs into the merge
  buffers). Two causes were found (`runs/top_09_hold.rst`): the slice views
  had none of the slice's wires (fixed), and the gated capture branch into
  the merge buffers comes 47 ps later routed than the clock tree stage
  estimates. T25 repairs hold at the clock tree stage on the fixed views, but
  its global route still put 4,189 endpoints under hold at FF (worst
  -74.5 ps), and hold repair against the global route's wires did not finish
  a pass in 40 minutes, so it was stopped. The routed repair stage repairs
  such a database (T24: +10.0 ps with 1,929 buffers) but its detailed route
  reroutes the whole top; two faults of the stage are fixed and the main
  cause is still open (`runs/top_08_routed_repair.rst`).
- Top setup on the scan ports (T25, global route): with the func budget that
  the specification now gives scan pins, `scan_out[14]` misses by 342.2 ps
  and four more scan port paths by up to 157.2 ps. Every scan port stands on
  the south edge's centre, while the chains begin and end across the die; the
  chains' ends or the ports must move.
- Top clocks (T23): port registers up to 47.7 ps from the mean at SS against
  44.45 ps (4 of 2,016), clock slew 80.1 ps at 26 pins against 60 ps at TT
  (lone spare flops and the far ends of long leaf nets). Leaf buffers for
  those pins at global route stopped the route stage three times (a
  floating point exception in `insert_buffer`, then EST-0104) and were taken
  out again.
- Top IR drop (T23): 3.30% on VDD and 3.65% on VSS against 2.0% as the
  command models the slices; `make check-ir-top` reads 3.42% and 4.97%. T25
  has denser V6 arrays at the slices' pins. HEAD's floorplan, not yet run,
  puts M7 pairs 4.62 um apart over every slice and both rails' bumps in five
  rows reaching 18 um from the north and south edges: on T23's database
  with its supplies rebuilt, 1.38% and 1.58% in our check, 3.07% and 3.17%
  in the command's model, which draws each slice's power on the line through
  its middle (`runs/top_08_ir_check.rst`).
- Top `sdc` (T23): the func mode had no budget for scan pins; the
  constraints now give them the specification's (commit 39457d3), not yet
  through sign-off.
- Layer compare of the top: T23's GDS carries the keep-out on 31/0, outside
  the kit's map; the merge leaves it out from commit dc93bee, and no top GDS
  has been written with that yet.
- Flat timing (T23 with S16): hold -18.8 ps at SS and -31.3 ps at FF in
  both modes, on the top's own spine and merge paths as in sign-off and at
  the slice boundary; setup passes. It was run before the views were fixed.
- Run T25 (the top on the fixed views and the scan budget; see below) ended
  in its detailed route with the session, after 3,702 violations in its
  first optimization pass (`runs/top_10_t25.rst`); it has no routed database
  and no sign-off.
- A1 of the top is not built. Change 2's ECO (`make eco-top-change2`, 20
  spare gates and two spare flops) and both A1 top configurations exist, and
  the wiring was tried on a copy of T23 with its spare flop moved to
  `reg_clk` as T25 has it: `rtl`, `equiv` and `frozen` pass there, the
  detailed route and sign-off were not run (`runs/top_11_eco_change2.rst`).
  They wait for T25. The ECO stage has changed since S17, with the same
  wiring of the slice up to its detailed route. A1's hand-off views and
  release 1.0 are not built, and `make signoff` has not been run from a
  clean checkout since T21.
- The top bench's mutants ran on commit 7d6e039 (the same four survivors as
  before); commit ef3a84c's RTL has been through the bench and the
  co-simulation, and its mutants run in CI.
- Survivors of the mutant runs, with no legal stimulus that shows them: the
  slice's SRAM write gate on `scan_en`; the top's `read_data[24]` (a counter
  past 2^24), the merge's empty term, `req_armed` and `armed` of the register
  handshake, which the specification's reset lengths never reach.
- The SRAM has a typical timing view only, so paths through it, and its
  power, are estimates. The DRC draws 36 of the slice's 126 windows and 308
  of the top's 1,536 in T15 (T21's run drew its own windows and passed).
- The flow's own clock figures (`reports/*_clock.rpt`) count the SRAM
  clock pins and the lockup latches among the registers; the sign-off
  figures do not.

Figures in this README come from the runs named in the table. S15 and S16
are the slice on the flow of commit 66b086a; S16 repeats S15 from a clean
checkout, and its views were written again with the slice's wires by
commit e8e38df (the slice itself is unchanged). S17 is A1 of the slice,
Change 1 on S16's routed database. T21 is the top of commit 8b5bd8b, built
and signed off by `make signoff`. T23 is the top of HEAD's RTL on the flow
of commit 93e8750. T25 is the top on the flow and slice views of commit e8e38df to
its clock tree stage (8 threads) and of commit b154473 from global route on
(14 threads, setup repair only at global route); HEAD's floorplan and bump
map came later and are not in T25.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | slice and top testbenches, the SRAM model |
| `model/` | Python reference model, Murphi protocol models (`make model`) |
| `tests/` | case generator, model self-test, generated cases |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library, stages, and per-level setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan, spares, four-state, scan flush, flat timing, the top's IR drop, layer compare), hand-off views and flow utilities |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, model findings |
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
    make eco-slice          # A1 Change 1 on the routed slice: spare gates wired
                            # in, touched nets routed again, GDS (build/rop_slice_a1)
    make eco-top            # A1 of the top without Change 2: A0's top with the
                            # A1 slices' GDS (build/rop_top_a1)
    make eco-top-change2    # A1 of the top with Change 2 wired into its spares
                            # (build/rop_top_a1_change2)
    make signoff            # every level from a clean checkout, the sign-off
                            # command at both levels and the project's checks
    make check-final check-spares flat-timing fourstate scan-flush
                            # the project's own checks on the final databases
    make check-ir-top       # the top's IR drop down to the slices' draw points,
                            # after both levels' sign-off runs
    make repair-top         # repair on the routed top (not in the chain)
    scripts/cosim/run.sh    # the distributor against its skid version
    make count              # trial synthesis counts at LANES=4 and LANES=2
    make handoff LEVEL=rop_slice [REVISION=A0] [HANDOFF_FROM=build/rop_slice]
                            # GDS, LEF, SS/TT/FF Liberty and SPEF, netlist and
                            # an SDC per mode in build/handoff/REVISION/LEVEL
    make layer-compare LEVEL=rop_slice A0=... A1=...
                            # A1's GDS against A0's, passing only on metal and via layers
    make model              # Murphi models (outside CI)
    make a1-bench           # A1 with Change 1, and with Changes 1 and 2, patched
                            # from eco/ into copies in build/a1/, model, cases and
                            # benches (runs/a1_bench.rst)

Stages rerun when the content of their inputs changes (`build/LEVEL/stamps`).
A slice run to GDS takes about 35 minutes on 8 threads, and a top run
about 2 h 30 min (T23 on 8 threads; the top now runs on 14); `make signoff` took about
three hours (S16 and T21).

The test command, which CI runs, is:

    make ci

It runs the model self-test and the case generator check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through global placement with its constraint, macro, supply, floorplan and
scan-plan checks, and `signoff run --early` at both levels.
