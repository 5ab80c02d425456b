# yttrialite-rop

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage on four 160-bit streams,
accumulates them per pixel in tile SRAMs and resolves every finished tile to
RGBA8 on two 256-bit write-back streams. It is built as eight copies of one
hardened slice (`rop_slice`, eight 128x64 SRAMs each) plus top logic
(`rop_top`), in ASAP7 at 889 ps (1.125 GHz), 186,090 cells as sign-off
counts both levels, and in two revisions: A0, and A1, a metal-only respin
that adds Change 1 in every slice and, as an option, Change 2 in the top.

![The routed top of runs T30 and R2 (the same database): eight slices about the spine, with the top's M7 supply straps over them; cells grey](runs/rop_top_final_t30.png)

## Sign-off status

Signed off (SIGNOFF PASS) by one `make signoff` from a clean checkout of
commit 58d9b15 with an empty build folder (run R2,
`runs/make_signoff_r2.rst`): the slice, A0 and A1 (`signoff/rop_slice.toml`,
`signoff/rop_slice_a1.toml`), and the top in all three configurations, A0,
A1 without Change 2 and A1 with Change 2 (`signoff/rop_top.toml`,
`signoff/rop_top_a1.toml`, `signoff/rop_top_a1_change2.toml`), with every
project check that `make signoff` runs passing (check-final, check-spares,
check-ir-top, flat-timing, fourstate, scan-flush). R2 built the same
databases as runs S16, S17, T30 and T30C byte for byte, and its sign-off
figures and notes are theirs.

The top is run T30 (`runs/top_15_mesh.rst`): T29's routed database, the
top of release 1.0, with one more stage on it, `5_4_mesh`
(`flow/rop_top/mesh.tcl`), which lays the top's M9 again at a ninth of the
bump pitch from the bump columns and fills the gaps between the M7 supply
pairs over the slices, and a staggered bump map. Only supply shapes above
the top's signal routing change. Release 1.0 (run R1) ended SIGNOFF OPEN at
the top, on IR drop alone (3.07% on VDD and 3.17% on VSS against 2.0% as
the command draws each slice's power); T30 reads 1.76% and 1.64%.

T30 was built by hand on the clean clone of R1 (its last stages and A1
by the Makefile's recipes, since make then wanted to run the routed repair
again for "unknown reasons", a fault of the Makefile fixed since). R2 is
`make signoff THREADS=10 SIGNOFF_ARGS="-j 14 --record"` on a clean clone
of commit 58d9b15 with an empty build folder: both levels to GDS, A1 of
both, the five sign-off runs and the project's checks, ending with exit
status 0 after about 8 h 30 min of work on this machine. It was stopped
once, in Change 2's ECO, and started again with the same command, which
made only what was left (`runs/make_signoff_r2/` holds make's output of
both parts and each sign-off run's output). The commits after 58d9b15
change records, documents and scripts that `make signoff` does not run.

| figure | target | A0 | A1 | A1 with Change 2 |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks (frozen and equivalence to the patched RTL included) | (as A1) |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks (frozen instances, placement and clock tree, and equivalence to the RTL patched by both changes included) |
| setup at SS, 889 ps | not negative | slice +74.8 ps; top 0.0 ps | slice +75.1 ps; top 0.0 ps | top 0.0 ps |
| hold, both modes, worst corner | not negative | slice +4.6 ps; top +1.5 ps (FF) | slice +4.3 ps; top +1.5 ps (FF) | top +2.9 ps (FF) |
| port registers from the mean clock arrival | at most 44.45 ps | top 33.8 ps (SS) | 33.8 ps | 34.8 ps |
| clock slew at TT | at most 60 ps | top 50.8 ps | 50.8 ps | 49.7 ps |
| router violations, DRC markers judged | 0 | 0 and 0 at both levels | 0 and 0 | 0 and 0 |
| LVS, equivalence with the RTL | pass | pass at both levels | pass (slice RTL with Change 1) | pass (RTL with Changes 1 and 2) |
| static IR drop, as sign-off draws each slice's power | slice 1.0%, top 2.0% | slice 0.51%; top 1.76% VDD, 1.64% VSS | top 1.76% VDD, 1.64% VSS | top 1.76% VDD, 1.64% VSS |
| static IR drop, each slice's current along its pins (`make check-ir-top`) | top 2.0% | top 0.92% VDD, 1.43% VSS | | |
| power at TT, workload | (SRAMs 3.5 mW each) | slice 89.1 mW; top 745.7 mW | slice 89.1 mW; top 746.0 mW | top 746.0 mW |
| ECO gates, on spares only | at most 30 | | Change 1: 24 per slice, 106 nets | Change 2: 22 in the top, 47 nets |
| cells added, removed, resized or moved | 0 | | 0 (slice `[frozen]`) | 0 (top `[frozen]`: instances, placement, clock tree) |
| scan flush, four-state, spares, floorplan checks | pass | all pass (2.18% and 2.35% spares; scan flush of 16 and 8 chains) | | |
| flat timing across the hierarchy, SS and FF, both modes | not negative | setup and hold pass in both modes: setup 0.0 ps at SS (func), hold +5.9 ps at SS, +2.3 ps at FF | | |

The figures of this table are run R2's (all five configurations and the
project's checks in one `make signoff`). The A0 slice is S16 and the A1
slice S17, and the top T30 and T30C, byte for byte. More figures, with the
run that made each, follow. Excerpts of the worst setup and hold paths of
R2 are in `runs/worst_paths_r2.rst`.

## Targets and measured results

Sign-off figures come from `signoff run` on the run named in the last
column (see `runs/runs.rst`): setup at SS with 5% OCV and 27 ps setup
uncertainty, hold at FF and TT with 8 ps, on extracted parasitics. T29 is
the top of HEAD's RTL: T26's stages to the detailed route (to the clock
tree on the flow of commit 3da80b9, the route stage on that of commit
85c1ceb), then the clock probe, routed repair, swap and final stages of
commit 407d37c, run by hand in the Makefile's order (the routed repair on
10 threads, the rest on 14). The release run R1, `make` from a clean
checkout of commit 30bdad4, built the same slice as S16 and the same top
as T29, byte for byte. T30 is T29's (R1's) routed top with the mesh stage
and the final stage of commit 332e190; `runs/signoff.csv` holds T30's
sign-off figures and the slice's from its run again on its GDS, which R2's
`--record` wrote again unchanged. Rows that name S16 or T30 are R2's
figures too: R2 rebuilt both databases byte for byte, and its sign-off
reports equal those of T30's runs of both levels but for run times and
folder names.
Rows that name T15 are from the first routed top (commit ec489ee).

| target | specification | measured | run |
|---|---|---|---|
| clock period, setup at SS | 889 ps | slice +74.8 ps; top 0.0 ps in func at a scan lockup latch, which borrows (+368.8 ps in shift; +92.0 ps at TT, +145.0 ps at FF); flat across the hierarchy 0.0 ps | S16, T30 |
| hold, both modes | not negative | slice +4.6 ps (FF); top +7.1 ps at SS, +3.5 ps at TT, +1.5 ps at FF (T29: +2.2 ps at FF); flat +5.9 ps at SS, +2.3 ps at FF | S16, T30 |
| scan shift mode | 10 ns | slice setup +5,736 ps, hold +4.6 ps; top setup +368.8 ps at SS, hold +2.2 ps at FF (as in func) | S15, T29 |
| global-route overflow | 0 | slice 0; top 0 | S15, T26 (T29 routes along T26's global route) |
| router violations, DRC | none beyond a stock block's | slice 0 and 0 judged (36 of 126 windows drawn); top router 0, DRC 0 judged | S15, T30 |
| LVS | every pin and port on its net | slice pass; top pass | S15, T30 |
| static IR drop | slice 1.0%, top 2.0% of the supply | slice 0.51% (3.6 mV); top VDD 1.76% (12.3 mV), VSS 1.64% as sign-off draws each slice's power at its pins' middles (T29: 3.07% and 3.17%); VDD 0.92%, VSS 1.43% with each slice's current where its own run draws it along the pins (`make check-ir-top`) | S16, T30 |
| clock tree | built, ports within 30 ps of the mean | slice latency 250 ps, skew 33 ps, port registers 15 ps; top latency 542.4 ps at SS, port registers within 33.8 ps of the mean (44.45 ps allowed; T29: 33.9 ps at SS, 28.0 ps at TT, 26.6 ps at FF), clock slew 50.8 ps at TT (60 ps allowed) | S16, T30 |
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
| power | (SRAMs 3.5 mW each) | slice 89.1 mW at TT on the workload; top 745.7 mW with each slice's own run counted | S16, T30 |
| flat timing across the hierarchy | | setup and hold pass in both modes at SS and FF: hold +5.9 ps at SS, +2.3 ps at FF (T28: -1.0 ps at FF on 3 slice-output paths) | T30 with S16, `make flat-timing`'s runs |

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
- `runs/signoff.csv` holds R1's figures (`signoff run --record` on all
  five configurations; the top's A0 rows are T29's to the last digit).
- Change 2's ECO on the routed top (T28): 22 spare gates (spare flops on
  `reg_clk` and `clk`), 47 nets, then the whole top routed again along its
  guides with no violation; `signoff/rop_top_a1_change2.toml` passes 28
  checks, among them frozen instances, placement and clock tree, no cell
  added, removed, resized or moved, and equivalence with the RTL patched by
  both changes; ir and clocks stay open as at A0. Layer compare against A0:
  13 differing layers, all interconnect or via. Spare inventories of the
  top before and after it: `runs/spares_rop_top_R1*.csv` (T28's tables were the same line for line)
  (`runs/spare_inventory.rst`).
- The A1 slice signed off again with `--record` (S17's database: SIGNOFF
  PASS, 29 checks), so that the A1 tops count each slice with its own run's
  power.

- Release 1.0 (run R1, `runs/release_1_0.rst`): from a clean checkout of
  commit 30bdad4, `make` rebuilt the slice (S16), the top (T29) and A1 of
  the slice (S17) byte for byte, built A1 of the top without Change 2 and
  with it (22 spare gates, 0 router violations), and the sign-off command
  ran on all five configurations with `--record`: both slices SIGNOFF PASS;
  A0, A1 and A1 with Change 2 of the top SIGNOFF OPEN with only IR drop
  open (A1 with Change 2: 29 checks pass, frozen instances, placement and
  clock tree and equivalence with the RTL patched by both changes among
  them; hold +3.1 ps at FF, setup 0.0 ps, port skew 34.8 ps, clock slew
  49.7 ps). check-final, check-spares, fourstate, scan-flush, flat-timing
  and check-ir-top pass on A0; the layer compares of both levels' A1 (with
  and without Change 2) pass; spare inventories of both levels before and
  after each change (`runs/spares_*_R1*.csv`); hand-off views of A0 and A1
  at both levels.

- Top IR drop (T30, `runs/top_15_mesh.rst`): the command draws each
  slice's whole power at its pins' middles, and R1's 21.5 mV there lay
  about 6 mV next to the middle and 15 mV in the M8 and M9 mesh from bumps
  up to 21.5 um away. A stage on the routed database lays M9 at a ninth of
  the bump pitch from the bump columns (1.77 um straps, three under each
  pad on its columns' own rows) and fills the gaps between the M7 pairs
  over the slices with straps of alternate nets, and the bump columns move
  by 25 um from one row to the next, so that each slice has a bump of each
  rail within 9 um of its middle in one of its rows. Sign-off: 1.76% on VDD
  and 1.64% on VSS in A0 and in A1 with Change 2 (R1: 3.07% and 3.17%);
  `make check-ir-top` 0.92% and 1.43%. The top's sign-off passes in A0
  (29 checks) and A1 with Change 2 (30 checks); the IR row is gone and
  `signoff/pending` with it.

- Why make ran the top's routed repair again in T30 (`runs/make_signoff_r2.rst`):
  with `.SECONDARY:` every target was intermediate to GNU make 4.4.1, and a
  missing swap or mesh database made it run the stage before too, for
  "unknown reasons". `.NOTINTERMEDIATE:` takes its place, and
  `scripts/flow/make_probe.sh` (stand-in stages on a copy of a build
  folder's dates) fails on the old Makefile and passes on the new one.
  Stages write their databases under another name and rename them, and
  each sign-off run of `make signoff` leaves a mark on SIGNOFF PASS, so a
  stopped `make signoff` goes on from where it stopped.

- `make signoff` from a clean checkout, to its end (run R2,
  `runs/make_signoff_r2.rst`): on commit 58d9b15 with an empty build
  folder, both levels to GDS in A0 and A1 (with and without Change 2),
  SIGNOFF PASS on all five sign-off configurations, and check-final,
  check-spares, check-ir-top, flat-timing, fourstate and scan-flush pass;
  exit status 0. It was stopped once in Change 2's ECO and started again
  with the same command, which made only Change 2's ECO and what follows
  it. One run without a stop was not made.

Open (`signoff/pending` is empty and gone; what is open is listed here):

- The top's M9 and the M7 straps between the slice grid's pairs are laid
  by a stage on the routed database (`5_4_mesh`, T30); the floorplan's own
  M9 (1.6 um straps at 5.2 um) is what placement and routing see. No signal
  uses M8 or M9 and the M7 tracks near the slices' middles were empty, so
  no signal wire moved, but a rebuild of the top should lay these shapes in
  the floorplan. One trial form of the stage (VSS's bump columns on the
  middle, VDD's 3.125 um east) left M1 rails in one channel unconnected,
  caught by `check_power_grid`; the cause was not found
  (`runs/top_15_mesh.rst`).
- The sign-off command takes a hardened slice's power as nothing when the
  slice's own run does not match its GDS, with only a note: T30's first top
  sign-off ran with the slices at 0 mW after make wrote the slice's GDS
  again (same database, new date), and its IR figure meant nothing. The
  slice must be signed off again whenever its GDS is written again.
- The routed repair and Change 2's ECO route the whole top again in
  detail along the kept global-route guides (a metal-only change, so the
  layer compare passes, but A1 with Change 2 moves wires far from the 47
  nets that it changes). A detailed route of the changed nets beside the
  kept wires did not converge on the top (T26, Change 2: 1,375 metal
  spacing violations in its second pass; the old routed repair in T24).
  Change 2's ECO takes 1 h 46 min and 27 GB (R1; 1 h 59 min in R2). The slice's Change 1
  routes only its 106 nets again.
- The A1 tops' sign-off configurations time the slices on A0's slice
  views (the GDS and power are A1's). The A1 slice's own views differ from
  A0's by up to about 2 ps on functional arcs and 6.7 ps on a scan output
  at SS (`runs/release_1_0.rst`); no A1 top's sign-off run used them.
- `make signoff` takes about 8 h 30 min of work on this machine (R2; the
  top's route stage 1 h 45 min, its routed repair 2 h 00 min, Change 2's
  ECO 1 h 59 min, the three top sign-off runs 25 min each), and up to
  27.8 GB of memory, so it is not part of CI.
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
T29 takes T26's routed top through the stages of commit 407d37c. R1 is
the release run, a clean checkout of commit 30bdad4: S16, S17 and T29 byte
for byte, and A1 of the top, without and with Change 2, built and signed
off on it. T30 is T29's routed top with the mesh stage
of commit 332e190 and the final stage, A1 of the top on it without and with
Change 2, each signed off (`runs/top_15_mesh.rst`). R2 is `make signoff`
from a clean checkout of commit 58d9b15: S16, S17, T30 and T30C byte for
byte, each signed off again, with the project's checks
(`runs/make_signoff_r2.rst`).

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
                            # command at both levels and the project's checks;
                            # SIGNOFF_ARGS="-j 14 --record" goes to each run,
                            # and a run that passed is not made again while its
                            # inputs stay as they were
    scripts/flow/make_probe.sh build
                            # what make runs when one of the top's databases
                            # after routing is missing, with stand-in stages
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
detailed routing, peak 27 GB). In R1 on 10 threads, the top's routed
repair, swap and final stages took 1 h 56 min (peak 28.4 GB), Change 2's
ECO 1 h 46 min on 11 threads (peak 27.4 GB, most of it the whole detailed
route), Change 1's ECO 14 min, a slice sign-off run 7 minutes and a top
sign-off run 36 minutes on 9 cores to 1 h 13 min on 4, most of it in the
DRC deck, with up to 15 GB. Two top sign-off runs side by side, or one
beside a detailed route of the top, ran in 47 GB in R1. `make signoff`
runs its sign-off runs one after another, after every build step. In R2,
`make signoff THREADS=10 SIGNOFF_ARGS="-j 14 --record"` from an empty build
folder took about 8 h 30 min in all (the slice with its views 25 min, the
top to GDS 4 h 08 min, Change 1's ECO 16 min, Change 2's ECO 1 h 59 min,
the slice sign-off runs 3 min each, the top's 25 min each, the project's
checks 19 min), at most 27.8 GB.

The test command, which CI runs, is:

    make ci

It runs the model self-test and the case generator check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through global placement with its constraint, macro, supply, floorplan and
scan-plan checks, and `signoff run --early` at both levels.
