# yttrialite-rop

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage on four 160-bit streams,
accumulates them per pixel in tile SRAMs and resolves every finished tile to
RGBA8 on two 256-bit write-back streams. It is built as eight copies of one
hardened slice (`rop_slice`, eight 128x64 SRAMs each) plus top logic
(`rop_top`), in ASAP7 at 889 ps (1.125 GHz).

![The routed slice, SRAM row along the south edge](runs/rop_slice_final.png)

The RTL is frozen (see Status). The slice is signed off: `signoff run
signoff/rop_slice.toml` gives SIGNOFF PASS on its routed database and GDS
(run S14). The top is **not signed off** and not yet routed: it has its clock
tree, scan chains and repair (runs T12, T13), and its detailed route stops at pin
access on the slices' clock pins (see Open).

## Targets and measured results

Sign-off figures come from `signoff run` on the run named in the last
column (see `runs/runs.rst`): setup at SS with 5% OCV and 27 ps setup
uncertainty, hold at FF and TT with 8 ps, on extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock period, setup at SS | 889 ps | slice +33.0 ps (sign-off); top -159.9 ps at its clock tree stage (flow estimate, clock-gate enables) | S14, T13 |
| hold at FF, both modes | not negative | slice +8.1 ps; top -222.0 ps after repair within its buffer budget (flow estimate) | S14, T13 |
| scan shift mode | 10 ns | slice setup +5,706 ps, hold +8.1 ps | S14 |
| global-route overflow | 0 | slice 0; top 0 | S14, T11 |
| router violations, DRC | none beyond a stock block's | slice 0 and 0 judged (36 of 126 windows drawn); top not routed | S14 |
| LVS | every pin and port on its net | slice pass; top not run | S14 |
| static IR drop | slice 1.0%, top 2.0% of the supply | slice 0.51% (3.6 mV); top not run | S14 |
| clock tree | built, ports within 30 ps of the mean | slice latency 250 ps, skew 36 ps, port registers 16 ps; top registers 805 ps mean, spread 337 ps (flow estimate) | S14, T13 |
| SRAM clock advance | from the first tree | 87 to 93 ps ahead of the slice registers (target 100 ps at SS) | S14 |
| slice throughput (`bench_quads_per_cycle`) | 1 quad per cycle | 1.0000 | slice bench `workload` |
| block throughput (`bench_pixels_per_cycle`) | 16 pixels per cycle | 16.0000 | top bench `workload` |
| one coverage layer | bounded at 15.88 in the long run | 16.0000 over a 1,536-cycle window | top bench `one_layer` |
| column 0 and column 3 slices, two streams | 8 pixels per cycle | 8.0000 and 8.0000 | top bench `column0`, `column3` |
| quad to bank write | at most 7 cycles | 6 cycles | specification, Latency and credit loops |
| credit pools | loop plus 2 | intake 12 for 7, pixel 14 for 12 | specification, Latency and credit loops |
| A0 reserve for Change 1 (FIFO head to operation valid) | at least 400 ps at SS | 596.9 ps, routed and extracted | S14, `runs/worst_paths.rst` |
| slice utilization | 52% at RTL freeze | 52.5% on 132.03 x 88.02 um | S14, `make check-final` |
| channels between slices | at most 12 um | 12.00 um | T12, `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% of cells | slice 12.3%, top 19.6% | S14, T12 |
| spare cells | 2% of cell area, every row point within 15 um of each kind | slice 2.34%, worst 6.7 um; top 2.30%, worst 11.1 um | S14, T13, `scripts/check_spares.tcl` |
| cells | slice about 26,000, top about 16,000 | slice 22,207 routed; top about 57,000 at its clock tree (6,182 hold buffers); block about 235,000 | S14, T13 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 28 and 18 | sign-off `mutants` |
| scan shift through every chain | every chain flushes | slice 8 of 8 chains; top 16 of 16 chains (56,339 flops, 64 lockup latches) at its clock tree | S14, T13, `make scan-flush` |
| four-state run after each reset | no control output unknown | pass at both levels, 0 unknowns | `make fourstate` |
| power | (SRAMs 3.5 mW each) | slice 89.2 mW at TT on the workload | S14 |
| flat timing across the hierarchy | | not run: the top is not routed | |

## Status

The RTL was frozen at the commit that carries this README, after the first
pass of both levels through routing and sign-off. A later RTL change needs a
reason from a report, a review or a failing test.

Closed in this pass:

- Cases R10 to R13 of the plan's second review, each with its test:
  four open passes per slice at most, checked at the quad ports of every
  top run; resolve after a pass's last write; register transfers that a
  core reset meets are performed again after it and acknowledged once
  (the RTL change of this pass, checked by the register handshake model);
  a pass's tag, color, mode and fill come from its `last` quad, and every
  quad of a pass has one mode.
- The slice from RTL to GDS, signed off (S14): scan chains stitched on the
  built tree by clock leaf, spare cells with the Change 1 group at the FIFO
  head, SRAM clock pins on tap buffers 90 ps ahead, hold repaired at SS and
  FF together, M5 straps 2.7 um apart for the IR-drop share, LEF and
  SS, TT and FF views written one corner a session from the routed slice.
- The slice outline fixed for 52% utilization, and the top outline that
  follows from it (640 x 236.04 um).
- The project's own checks: floorplan, SLVT and scan structure, spare
  cells, four-state run and scan flush, each seen to fail on a bad input
  (`runs/floorplan_checks.rst`, `runs/own_checks.rst`), and the flat timing
  script, which has not run yet.
- CI runs coverage at both levels from this RTL freeze on.

Open:

- The top is not routed. Its detailed route stops at pin access:
  `[ERROR DRT-0073] No access point for u_slice1/clk (rop_slice)`, for all
  eight slices. With the clock pins taken off their net in a scratch run,
  it stops the same way at `pix_credit`, so more slice pins than the clock
  pin have no access. The slice pins became one M5 wire wide in this pass,
  since the deck's M5.W.3 rejects two; pins three wires wide, which the rule
  allows, are the next try (a slice and top rebuild). Ruled out so far: the
  M5 track grid (pins of slices 1 and 3 are off it and some are reached),
  the tap buffer in front of the clock pin (moved in T13) and the clock net
  type. Without a routed top there is no top GDS, no full top sign-off run
  and no flat timing.
- The top's clock tree spreads its registers over 337 ps (mean 805 ps at
  SS), since the tree builder balances 160 clock gates against the free
  branches with delay buffers (`runs/top_04_first_route.rst`). At FF about
  10,300 endpoints miss hold before repair; repair stops at its budget of
  10% of the cells (about 6,200 buffers), leaving -222.0 ps. Setup misses
  by 159.9 ps at clock-gate enable checks, whose gates are clocked some 280 ps
  before the registers that launch their enables. The next step is a trunk
  of our own along the spine with the gates at its leaves, or a register
  stage on the long enables (an RTL change with this report as its reason).
- The top's chain 15 holds the `reg_clk` flops alone, but the constraints
  time `scan_in[15]` and `scan_out[15]` on `clk`, so `signoff run --early`
  on the top's clock-tree database fails `constrained` ("clk to reg_clk: no
  bound on the paths to u_reg_front.u_core_run_sync.stage1$_DFF_P_/SI").
  Timing those pins on `reg_clk` made the early run on the synthesized top,
  which has no chains yet, report the scan false paths as matching nothing,
  so that change waits for a constraint that serves both.
- Survivors of the mutant runs, with no legal stimulus that shows them: the
  slice's SRAM write gate on `scan_en`; the top's `read_data[24]` (a counter
  past 2^24), the merge's empty term, `req_armed` and `armed` of the register
  handshake, which the specification's reset lengths never reach.
- The SRAM has a typical timing view only, so paths through it, and its
  power, are estimates. The DRC draws 36 of the slice's 126 windows.
- The flow's own clock figures (`reports/*_clock.rpt`) count the SRAM
  clock pins among the registers; the sign-off figures do not.

Figures in this README come from the runs named in the table, on the RTL,
constraints and flow of commit ab982e3 (S14, T12). T13 is the flow of the
commit that carries this README plus a trial placement of the slices' clock
tap buffers that changed nothing and was dropped. The RTL is that of
e3801ed.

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
A slice run to GDS takes about 30 minutes and a top run about 70 on 8
threads; `make signoff` takes a few hours.

The test command, which CI runs, is:

    make ci

It runs the model self-test and the case generator check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through global placement with its constraint, macro, supply, floorplan and
scan-plan checks, and `signoff run --early` at both levels.
