# yttrialite-rop

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage on four 160-bit streams,
accumulates them per pixel in tile SRAMs and resolves every finished tile to
RGBA8 on two 256-bit write-back streams. It is built as eight copies of one
hardened slice (`rop_slice`, eight 128x64 SRAMs each) plus top logic
(`rop_top`), in ASAP7 at 889 ps (1.125 GHz), and in two revisions: A0, and
A1, a metal-only respin that adds Change 1 in every slice and, as an option,
Change 2 in the top. Run R4 counts 21,974 cells in each slice, and run R2
counted 73,514 in the top logic, without welltaps, ties, fillers and
decaps.

![Floorplan of rop_top](runs/rop_top_floorplan.png)

*The placed top (`3_place`) of run R3, drawn by
`scripts/report/floorplan_image.py`: slice outlines, the top's cells
coloured by unit (distributor, spine stages, merge, register block and
resets), the keep-out hatched, supply straps and wires left out. Cells
that the flow adds (clock tree, repair, scan ties, spares) are grey.*

## Targets and results

The layout is of the RTL of commit dc5f742, on which a resolve read claims
its SRAM half when it has waited 10 cycles behind blends and its beat needs
it (`runs/rtl_01_resolve_claim.rst`). The slice is run R4's layout, signed
off in A0 and A1 (`runs/r4_layout.rst`, and again on the same databases in
`runs/r6_top.rst`). The top is run R7's layout, on the flow of commit
c0a81c5, signed off in A0 (T35), A1 (T35A) and A1 with Change 2 (T35C)
(`runs/r7_top.rst`).
Setup is timed at SS with 5% OCV and 27 ps of uncertainty, and hold at FF
and TT with 8 ps, on extracted parasitics.

| figure | target | A0 | A1 | A1 with Change 2 |
|---|---|---|---|---|
| sign-off, slice (R4, again in R6) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | (as A1) |
| sign-off, top (R7, T35) | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup at SS, 889 ps | not negative | slice +66.7 ps; top met (0 ps on scan lockup latches, which borrow) | slice +70.0 ps; top met | top met |
| hold, both modes, worst corner (FF) | not negative | slice +8.2 ps; top +3.5 ps | slice +7.0 ps; top +3.5 ps | top +3.2 ps |
| worst slew of a data pin, top | at most 320 ps | 274.4 ps at SS | 274.4 ps at SS | 280.2 ps at SS |
| power at TT, workload | (SRAMs 3.5 mW each) | slice 89.1 mW; top 745.7 mW | slice 89.2 mW; top 746.0 mW | top 746.0 mW |
| ECO gates, spares only | at most 30 | | Change 1: 24 a slice, 24 new nets, 79 nets with changed pins | Change 2: 22, 47 nets with new pins |
| cells added, removed, resized or moved | 0 | | 0 (slice `[frozen]`); wires of 10,856 nets changed by the whole route | 0 (top `[frozen]`); the whole top routed again |
| router violations, judged DRC markers, LVS, equivalence | 0, 0, pass, pass | slice and top: 0, 0, pass, pass | slice and top: 0, 0, pass, pass | top: 0, 0, pass, pass |
| a slice fed at two layers, 100 tiles | at most 129 cycles a tile | 128.64 | 128.64 | 128.64 |
| a one-quad tile behind a pass of 1,000 quads in its half | at most 50 cycles | 39 and 48 | 39 and 48, also behind zero quads | 39 and 48 |
| block at one coverage layer, from the first stall on | 16 pixels per cycle | **15.52 (missed)**, 15.75 with the streams in phase | 15.52 | 15.52 |

The last three rows are the testbenches' figures on the RTL of this
commit, A1 and Change 2 with their patches (`make a1-bench`). At one layer
each tile's header beat bounds the block at 15.88 pixels per cycle, and the
write-back merge loses one to three cycles a tile more, depending on the
phase of the streams (Interface, Throughput). The miss is listed in
`signoff/pending`.

The sign-off figures are recorded in `runs/signoff.csv` (`--record`).

## Status

Every revision is signed off at both levels on the RTL of commit dc5f742,
and every revision's hand-off views, the three layer compares and flat
timing of all tops ran on that layout (`runs/r7_top.rst`). Release 1.0.1
(run R2, commit 58d9b15) was signed off on the RTL before that commit; its
figures are in `doc/release_notes.rst`.

Open:

- On R7's top, port register `tile_sent[0]` of stream 0's arbiter sits
  44.3 ps after its clock's mean at SS in A0 and A1, 0.1 ps inside the
  44.45 ps allowed (42.7 ps with Change 2). The routed repair leaves such
  registers on their leaf while a path that they capture has under 40 ps
  of setup slack.
- At one coverage layer the block sustains 15.52 pixels per cycle, against
  its target of 16 (`signoff/pending`).
- Change 1's ECO routes the whole slice again in detail, and moves the
  wires of 10,856 nets. On R4's layout the route of its own nets stopped on
  a pin with no access point and then stayed at 307 router markers between
  clock tree roots and the supply rails (`runs/r4_layout.rst`).
- Change 2's ECO routes the whole top again in detail. Routing only
  the changed nets was tried four ways on the slice's Change 1: with the
  kept nets' guides cleared the router marks A0's own wires everywhere and
  does not converge, and with the kept wires held as fixed shapes it
  converges but breaks the 20 nm corner-to-corner spacing of M2 and M3
  against them, which the sign-off command fails
  (`runs/top_16_change2_route.rst`). No attempt has run on the top.
- No release run has been made with `make signoff` as it now stands
  (`--release`, steps side by side, with the worst-path reports), so its
  time and peak memory are not measured. Its other steps ran one by one
  on R7's layout. With the whole-top route of Change 2 it is estimated at
  about 7 hours.
- The worst path to a flip-flop or output port per clock group is written
  by `make endpoint-paths-NAME` and has run on the slice only
  (`runs/worst_paths_r3.rst`, before the RTL change).
- The top's supply mesh (M9, and M7 between the slice grid's pairs) is laid
  by a stage after routing (`5_4_mesh`), not in the floorplan
  (`runs/top_15_mesh.rst`).
- The sign-off command takes a slice's power as nothing, with only a note,
  when the slice's own run does not match its GDS, so the slice is signed
  off again whenever its GDS is written again (`runs/top_15_mesh.rst`).
- The SRAM has a typical timing view only, so paths through it and its
  power are estimates. The DRC deck draws 36 of the slice's 126 windows and
  308 of the top's 1,536.
- Mutants survive that no legal stimulus shows: the slice's SRAM write
  gate on `scan_en`, and the top's `read_data[24]` (a counter past 2^24),
  the merge's empty term, and `req_armed` and `armed`, which the
  specification's reset lengths never reach (`runs/make_signoff_r2/`).
- In A1 a quad with no covered sample still counts as a blend for the
  conflict with a resolve read on its half, so a pass of zero quads holds a
  read back until it claims the half, although it reads no SRAM.
- The flow's own clock figures (`reports/*_clock.rpt`) count the SRAM clock
  pins and lockup latches among the registers. Sign-off's do not.
- `make signoff` takes hours, so it runs outside CI.

Change 1's settings pick the spare cluster of its two output gates by
distance in the routed database. Those that ran on the layout of runs R1 to
R3, with a fixed cluster and a cell routed again by name, are kept in
`eco/r2/rop_slice_eco_change1.tcl` and ran at commit 2568ff6. The build and
CI do not read them.

## Building

    make signoff            # the release run: both levels to GDS, A1 of both,
                            # the five sign-off runs under --release and the
                            # project's checks, reports and hand-off views
    make record             # the five sign-off runs with --record, which write
                            # runs/signoff.csv again after a change of figures
    make final-slice        # slice to its routed database and GDS
    make abstract-slice     # its LEF and SS, TT and FF timing views
    make final-top          # top on the slice's views, to its GDS
    make eco-slice          # A1: Change 1 on the routed slice (build/rop_slice_a1)
    make abstract-slice-a1  # the A1 slice's own LEF and timing views
    make eco-top            # A1 top without Change 2: A0's top with the A1 slices' GDS
    make eco-top-change2    # A1 top with Change 2 on its spares (build/rop_top_a1_change2)
    make check-final check-spares check-ir-top fourstate scan-flush
                            # the project's own checks on the final databases
    make flat-timing flat-timing-a1
                            # flat timing of A0, and of both A1 tops on the
                            # A1 slice's netlist and parasitics
    make endpoint-paths-NAME
                            # worst path per clock group and endpoint kind,
                            # from sign-off run NAME (build/endpoint_paths)
    make floorplan-image    # the top's floorplan picture from its final database
    make handoff LEVEL=...  # hand-off views of one level (below)
    make layer-compare LEVEL=... [A0=...] [A1=...]   # A1's GDS against A0's, by layer
    make a1-bench           # A1's model, cases and benches, patched from eco/

Stages rerun when the content of their inputs changes (`build/LEVEL/stamps`),
and a sign-off run that passed stands while its inputs, its arguments and
`runs/signoff.csv` do. `make signoff THREADS=10` is the release command:
`THREADS` reaches the routed repair and the ECOs, and the other stages take
their level's own count (8 threads for the slice, 14 for the top). Its
steps run side by side where they don't wait on each other (`SIGNOFF_JOBS`,
4 by default, and at most two of the top's sign-off runs, on 7 cores each,
and Change 2's ECO at once, which take up to 15 and 28 GB).
Each step's start, end, time and peak memory go to `build/steps.tsv`, and
the machine's used memory every 30 s to `build/memory.log`;
`scripts/report/step_times.py` tabulates both.

| step of R2 | time |
|---|---|
| slice to GDS, with its SS, TT and FF views | 25 min |
| top, synthesis to clock tree, and route stage | 16 min and 1 h 45 min |
| top extraction, clock probes and routed repair | 2 h 00 min |
| top swap, mesh and final stages, GDS | 7 min |
| Change 1's ECO, and Change 2's with its GDS | 16 min and 1 h 59 min |
| each sign-off run, slice and top | 3 min and 25 min |
| project's checks | 19 min |
| in all, one step at a time | about 8 h 30 min |

R2 measured memory only from Change 2's ECO on, and used at most 27.8 GB,
in that ECO's detailed route. T29's routed repair peaked at 28.1 GB
(`runs/top_14_t29.rst`) and a top sign-off run takes up to 15 GB (R1).

`make handoff LEVEL=rop_slice` (or `rop_top`) writes the GDS, LEF, netlist,
Liberty and SPEF at SS, TT and FF, and an SDC per mode, into
`build/handoff/REVISION/LEVEL`, from the level's final database and
sign-off parasitics. For A1, `REVISION`, `HANDOFF_FROM` and
`HANDOFF_SIGNOFF` name its folders, and `HANDOFF_SLICE_VIEWS` the A1
slice's views, on which an A1 top's Liberty is then timed. `make signoff`
writes every revision's views and makes the three layer compares (slice
A1, top A1 with and without Change 2) after the sign-off runs. The integration notes (`doc/integration.rst`) give the
outline, pins, bumps and keep-out.

## Tools

The flow uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3 and KLayout as installed on the build machine, with the
ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (its
`def2stream` merges the GDS). Sign-off is the installed `signoff` command,
which the project needs and does not contain. `make model` needs rumur
(Debian package `rumur`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | slice and top testbenches, the SRAM model |
| `model/` | Python reference model, Murphi protocol models (`make model`) |
| `tests/` | case generator, model self-test, generated cases |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library, stages, and per-level setup, floorplan, clock and ECO files |
| `eco/` | A1 changes to the RTL, constraints, specification and benches, as patches |
| `scripts/` | the project's own checks (floorplan, spares, four-state, scan flush, flat timing, the top's IR drop, layer compare), hand-off views and flow utilities |
| `signoff/` | sign-off configurations and the specification's limits (`design.json` and `designs/` list their sources) |
| `doc/` | specification, interface, integration notes, design review, model findings, release notes |
| `runs/` | table of runs, run records, layout pictures, synthesis counts |

## Testing

The test command, which CI runs, is:

    make ci

CI's entry is `.ci/run`. `make ci` runs the model self-test and the case
generator check, `signoff run --only lock,design,bench,mutants,coverage` at
both levels and on the A1 slice, the slice flow through global placement
with its constraint, macro, supply, floorplan and scan-plan checks, and
`signoff run --early` at both levels.

## History

The releases and what changed in each are in `doc/release_notes.rst`, and
every run with its record in `runs/runs.rst`.
