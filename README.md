# yttrialite-rop

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage on four 160-bit streams,
accumulates them per pixel in tile SRAMs and resolves every finished tile to
RGBA8 on two 256-bit write-back streams. It is built as eight copies of one
hardened slice (`rop_slice`, eight 128x64 SRAMs each) plus top logic
(`rop_top`), in ASAP7 at 889 ps (1.125 GHz).

![The routed top of run T29: eight slices about the spine, with the top's M7 supply pairs over them; cells grey](runs/rop_top_final_t29.png)

The RTL is frozen (see Status). The slice is signed off: `signoff run
signoff/rop_slice.toml` gives SIGNOFF PASS on its routed database and GDS
(runs S15 and S16), and its A1 (Change 1) too (S17). The top was last routed
and signed off in both modes as run T29 and is **not signed off**: 28 of
the sign-off command's checks pass (setup and hold at every corner, clock
tree, port skew and clock slew, data slew and capacitance, DRC, LVS,
routing, equivalence, crossings, the constraints among them), and so do
the project's floorplan, spare and scan-flush checks, while IR drop as the
sign-off command models the slices misses (see Open and
`signoff/pending`). T29 gives early port registers and slow clock pins
leaf buffers of their own in the routed repair (`runs/top_14_t29.rst`);
T27 and T28 before it repair hold and slew on the routed top's extraction
and route the whole top again in detail along its kept global route guides
(`runs/top_13_t27.rst`).

## Targets and measured results

Sign-off figures come from `signoff run` on the run named in the last
column (see `runs/runs.rst`): setup at SS with 5% OCV and 27 ps setup
uncertainty, hold at FF and TT with 8 ps, on extracted parasitics. S16 and
T21 are `make signoff` from a clean checkout of commit 8b5bd8b (S16 repeats
S15 exactly). T29 is the top of HEAD's RTL: T26's stages to the detailed
route (to the clock tree on the flow of commit 3da80b9, the route stage on
that of commit 85c1ceb), then the clock probe, routed repair, swap and
final stages of commit 407d37c, run by hand in the Makefile's order (the
routed repair on 10 threads, the rest on 14); its figures are those of
`runs/signoff.csv`. A `make` from a clean checkout of commit 51213f3 gave
the same slice (S16) and the same routed top (T26's route stage), byte for
byte.
Rows that name T15 are from the first routed top (commit ec489ee).

| target | specification | measured | run |
|---|---|---|---|
| clock period, setup at SS | 889 ps | slice +74.8 ps; top 0.0 ps in func at a scan lockup latch, which borrows (+368.8 ps in shift; +92.0 ps at TT, +145.4 ps at FF); flat across the hierarchy 0.0 ps | S16, T29 |
| hold, both modes | not negative | slice +4.6 ps (FF); top +6.0 ps at SS, +4.5 ps at TT, +2.2 ps at FF; flat +5.8 ps at SS, +2.3 ps at FF | S16, T29 |
| scan shift mode | 10 ns | slice setup +5,736 ps, hold +4.6 ps; top setup +368.8 ps at SS, hold +2.2 ps at FF (as in func) | S15, T29 |
| global-route overflow | 0 | slice 0; top 0 | S15, T26 (T29 routes along T26's global route) |
| router violations, DRC | none beyond a stock block's | slice 0 and 0 judged (36 of 126 windows drawn); top router 0, DRC 0 judged (308 of 1,536 windows drawn) | S15, T29 |
| LVS | every pin and port on its net | slice pass; top pass | S15, T29 |
| static IR drop | slice 1.0%, top 2.0% of the supply | slice 0.51% (3.6 mV); top VDD 3.07%, VSS 3.17% at the slices' middles as sign-off models them (3.30% and 3.65% in T23); VDD 1.38%, VSS 1.58% with each slice's current where its own run draws it along the pins (`make check-ir-top` on T29, passes) | S16, T29 |
| clock tree | built, ports within 30 ps of the mean | slice latency 250 ps, skew 33 ps, port registers 15 ps; top latency 542.4 ps at SS, port registers within 33.9 ps of the mean at SS, 28.0 ps at TT, 26.6 ps at FF (44.45 ps allowed), clock slew 50.8 ps at TT (60 ps allowed) | S16, T29 |
| SRAM clock advance | from the first tree | 87 to 93 ps ahead of the slice registers (target 100 ps at SS) | S14 |
| slice throughput (`bench_quads_per_cycle`) | 1 quad per cycle | 1.0000 | slice bench `workload` |
| block throughput (`bench_pixels_per_cycle`) | 16 pixels per cycle | 16.0000 | top bench `workload` |
| one coverage layer | bounded at 15.88 in the long run | 16.0000 over a 1,536-cycle window | top bench `one_layer` |
| column 0 and column 3 slices, two streams | 8 pixels per cycle | 8.0000 and 8.0000 | top bench `column0`, `column3` |
| quad to bank write | at most 7 cycles | 6 cycles | specification, Latency and credit loops |
| credit pools | loop plus 2 | intake 12 for 7, pixel 14 for 12 | specification, Latency and credit loops |
| A0 reserve for Change 1 (FIFO head to operation valid) | at least 400 ps at SS | 596.9 ps, routed and extracted | S14, `runs/worst_paths.rst` |
| slice utilization | 52% at RTL freeze | 52.2% on 132.03 x 88.02 um | S15, `make check-final` |
| channels between slices | at most 12 um | 11.97 um | T29, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 12.6%, top 16.3% | S15, T29 |
| spare cells | 2% of cell area, every row point within 15 um of each kind | slice 2.35%, worst 6.7 um; top 2.18%, worst 12.4 um | S15, T29 |
| cells | slice about 26,000, top about 16,000 | slice 22,720 placed (18,347 logic); top 73,514 routed (42,869 synthesized); block 186,090 as sign-off counts both levels | S15, T29 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | slice 100% and 95% in control; top 93.3% and 90% in control | sign-off `mutants` |
| scan shift through every chain | every chain flushes | slice 8 of 8 chains; top 16 of 16 chains (8,594 shift cycles), on the final databases | S15, T29, `make scan-flush` |
| four-state run after each reset | no control output unknown | pass at both levels, 0 unknowns | `make fourstate` |
| power | (SRAMs 3.5 mW each) | slice 89.1 mW at TT on the workload; top 745.7 mW with each slice's own run counted | S16, T29 |
| flat timing across the hierarchy | | setup and hold pass in both modes at SS and FF: hold +5.8 ps at SS, +2.3 ps at FF (T28: -1.0 ps at FF on 3 slice-output paths) | T29 with S16, `make flat-timing` |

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

- Every top scan chain begins and ends on a register within 17 um of its
  ports (T26), so the scan port paths fit the func budget that the
  specification gives them: the top's `sdc` check passes and its pending
  row is gone (`runs/top_12_t26.rst`).
- `make check-ir-top` passes on T26 (1.38% on VDD, 1.58% on VSS) with the
  grid of M7 pairs 4.62 um apart over the slices and five bump rows.
- Layer compare of the top: T26's A1 (A0's metal with the A1 slice's GDS)
  differs from A0 on 11 layers, all interconnect or via (`make layer-compare
  LEVEL=rop_top`, 184 s).
- Flat timing of T26 with S16 agrees with the top's sign-off (hold -46.4 ps
  at SS, -49.4 ps at FF; setup passes).
- Top hold and data slew (T27, T28): a repair on the routed top's own
  extraction (829 hold buffers, 12 repeaters) followed by a detailed route
  of the whole top along its kept global-route guides, which converged in
  ten passes as the route stage's does (1 h 16 min, no violation), and
  Vt swaps on its routed database for setup and the last slew. Sign-off of
  T28: hold +3.3 ps at FF and setup 0.0 ps at SS in both modes, every
  electrical limit met (T26: hold -49.4 ps at 472 endpoints, slew at 28
  pins). The old routed repair, which kept the routing and routed only the
  changed nets, never converged on the top (`runs/top_13_t27.rst`).
- Top clocks (T29): the routed repair now reads each register's clock
  arrival midway between early and late at SS and at FF, one corner a
  session (`flow/stages/clock_probe.tcl`), which is the specification's
  measure; the late arrival that the flow had read put the port registers
  30 to 46 ps later than that. Port registers over 36 ps before the mean,
  and clock pins over 58 ps of slew at SS, get leaf buffers of their own
  before the hold repair (714 pins, 140 buffers). Sign-off of T29: port
  registers within 33.9 ps of the mean at SS (T28: 46.8 ps against 44.45),
  clock slew 50.8 ps at TT (T28: 73.5 ps against 60); the clock row is gone
  from `signoff/pending` (`runs/top_14_t29.rst`).
- Flat timing across the hierarchy (T29 with S16, `make flat-timing`):
  setup and hold pass in both modes at SS and FF, hold +2.3 ps at FF. The
  routed repair keeps 6 ps more hold margin behind the slices' outputs for
  the 4.3 ps by which the slice's timing view is kinder to hold there than
  the slice's own nets (T28 missed by -1.0 ps on 3 such paths); the flat
  row is gone from `signoff/pending`.
- `runs/signoff.csv` holds T29's figures (`signoff run --record`, SIGNOFF
  OPEN: 28 checks pass, ir open on its pending row).
- Change 2's ECO on the routed top (T28): 22 spare gates (spare flops on
  `reg_clk` and `clk`), 47 nets, then the whole top routed again along its
  guides with no violation; `signoff/rop_top_a1_change2.toml` passes 28
  checks, among them frozen instances, placement and clock tree, no cell
  added, removed, resized or moved, and equivalence with the RTL patched by
  both changes; ir and clocks stay open as at A0. Layer compare against A0:
  13 differing layers, all interconnect or via. Spare inventories of the
  top before and after it: `runs/spares_rop_top_T28*.csv`
  (`runs/spare_inventory.rst`).
- The A1 slice signed off again with `--record` (S17's database: SIGNOFF
  PASS, 29 checks), so that the A1 tops count each slice with its own run's
  power.

Open (each with its row in `signoff/pending`):

- Top IR drop (T26 to T29): 3.07% on VDD and 3.17% on VSS against 2.0% as the
  command models the slices (each slice's whole power at the middle of each
  M6 supply pin); the project's check with each slice's current where its own run
  draws it passes at 1.58%. Attempts T21 to T26 are in
  `runs/top_08_ir_check.rst` and `runs/top_12_t26.rst`.
- A1 of the top is built and signed off on T28, not yet on T29: without
  Change 2 (A0's database with the A1 slice's GDS) and with Change 2 (its
  ECO on that database: 22 spare gates, the whole top routed again along
  its guides, 0 violations), each with its own sign-off configuration, end
  SIGNOFF OPEN with 28 checks passed each, held open by the same two rows
  as T28 (clocks, IR). The clock row is now gone from `signoff/pending`,
  so a sign-off of those T28-based A1 tops would now fail its clock check;
  A1 is to be built again on T29's routing (the clean build's A0). On T29
  so far: A1 without Change 2 (T29's database with the A1 slice's GDS)
  passes the layer compare against A0 (11 layers, all interconnect or via),
  and A0's hand-off views are T29's; neither A1 top is signed off on T29. A1 without Change 2 has
  A0's database byte for byte, so its configuration has no `[frozen]` table
  (the command refuses to compare a layout with itself); the layer compare
  covers it. Hand-off views of A0 and A1 build at both levels
  (`runs/handoff_views.rst`; the top's A1 without Change 2 differs from A0
  only in its GDS). Release 1.0 is not made, and `make signoff` has not
  run to its end from a clean checkout since T21. A clean checkout of
  commit 51213f3 was built by `make` to the top's route stage (the slice
  and the top to the clock tree in 51 minutes, the route stage in 2 h
  2 min), each database identical to S16's and T26's byte for byte; the
  routed repair, A1, Change 2 and the five sign-off runs after it remain
  (about six hours on this machine).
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
of commit 93e8750, and T26 the same RTL with its stages run by hand in the
Makefile's order on 14 threads, to the clock tree on the flow of commit
3da80b9 and from the route stage on that of commit 85c1ceb. T27 and T28
take T26's routed top through the routed repair, swap and final stages of
the commit that added `runs/top_13_t27.rst`; A1 of the top is built on T28.
T29 takes T26's routed top through the stages of commit 407d37c.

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
    make repair-top         # the top to its routed repair (clock leaves, hold
                            # and electrical repair, whole detailed route)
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
about 3 h 20 min on 14 threads to its route stage (T26: 1 h 36 min of it in
detailed routing, peak 27 GB), then 1 h 20 min (T27, 14 threads) to 2 h
15 min (T29, 10 threads) for the routed repair, whose whole detailed route
peaks at 28 GB; a top sign-off run takes about 50 minutes, most of it in the
DRC deck, and needs about 12 GB, so two of them beside a detailed route do
not fit in 47 GB. `make signoff` took about three hours (S16 and T21).

The test command, which CI runs, is:

    make ci

It runs the model self-test and the case generator check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through global placement with its constraint, macro, supply, floorplan and
scan-plan checks, and `signoff run --early` at both levels.
