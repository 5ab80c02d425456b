# yttrialite-rop

yttrialite-rop is the coverage-to-color unit of a GPU's path-rendering back
end. It takes 2x2 quads of 16-sample coverage on four 160-bit streams,
accumulates them per pixel in tile SRAMs and resolves every finished tile to
RGBA8 on two 256-bit write-back streams. It is built as eight copies of one
hardened slice (`rop_slice`, eight 128x64 SRAMs each) plus top logic
(`rop_top`), in ASAP7 at 889 ps (1.125 GHz).

![The placed top: eight slices in two rows either side of the spine, keep-out at the northeast corner](runs/rop_top_place.png)

The design is at its trial netlist: RTL, testbenches, models, constraints and
the flow through placement at both levels. It is **not signed off**. Clock
trees, routing, GDS and the full sign-off run are the next pass.

## Targets and measured results

Figures come from the runs named in the last column (see `runs/runs.rst`);
placed timing is at SS with 5% OCV and 27 ps setup uncertainty, clocks ideal.

| target | specification | measured | run |
|---|---|---|---|
| clock period, slow-corner setup at placement | 889 ps, WNS no worse than -44 ps | slice +45.9 ps, top +23.0 ps (TNS 0) | S6, T8 |
| same, at global route | | slice +15.9 ps, top +7.0 ps | S6, T8 |
| global-route overflow | 0 | 0 at both levels | S6, T8 |
| slice throughput (`bench_quads_per_cycle`) | 1 quad per cycle | 1.0000 | slice bench `workload` |
| block throughput (`bench_pixels_per_cycle`) | 16 pixels per cycle | 16.0000 | top bench `workload` |
| one coverage layer | bounded at 15.88 in the long run | 16.0000 over a 1,536-cycle window | top bench `one_layer` |
| column 0 and column 3 slices, two streams | 8 pixels per cycle | 8.0000 and 8.0000 | top bench `column0`, `column3` |
| quad to bank write | at most 7 cycles | 6 cycles | specification, Latency and credit loops |
| credit pools | loop plus 2 | intake 12 for 7, pixel 14 for 12 | specification, Latency and credit loops |
| A0 reserve for Change 1 (FIFO head to operation valid) | at least 400 ps at SS | 643.4 ps | S6 |
| slice utilization | 52% at RTL freeze | 57.4% on 124 x 83 um (open) | S6 |
| channels between slices | at most 12 um | 12.0 um | T8, `make check-floorplan` |
| SLVT share | at most 32% of cells | slice 13.7%, top 22.9% | S6, T8 |
| cells | slice about 26,000, top about 16,000 | slice 19,487, top 45,485 placed; block about 201,000 | S6, T8 |
| trial synthesis count | `LANES` 4 and 2 | 19,677 and 13,878 slice cells, 40,563 top cells | `runs/synth_counts.rst` |
| static IR drop, spare cells, hold at FF, clock skew, DRC, LVS | see the specification | not run yet | |

## Status

Closed in this pass:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the design review table with findings R1 to R9 (`doc/design_review.rst`) and
  the findings of the two Murphi models (`doc/model_findings.rst`).
- The RTL of both levels, the reference model and its cases, and both
  testbenches. Every run of both benches passes in `signoff run --only
  lock,design,bench,mutants` at both levels.
- Constraints for `func` and `shift` at both levels, the sign-off
  configuration, and `signoff run --early` passing on the placed slice and
  the synthesized top.
- Both levels placed on their floorplans at 889 ps within the -44 ps bound,
  with scan flops and clock gates in, the top on the placed slice's abstract.

Open:

- Slice utilization is 57.4% on the first outline of 124 x 83 um, against
  the 52% that fixes the outline at RTL freeze (about 127 x 85 um at today's
  area). The placed-floorplan check fails on it until then.
- The top logic counts about 45,000 cells against the requirements' 16,000
  and the plan's 22,000, mostly the merge buffers and the skid stages. It is
  within the sign-off size limit of 1.5 times 32,000 at synthesis.
- A single slice fed without a gap at two layers per tile first stalls after
  about 27 tiles, because the allocation rule then puts a new pass in the
  half that resolve still serves and the blend wins the read port; 48 such
  tiles give 0.994 quad per cycle. The slice workload run (24 tiles, one in
  four at three layers, which lets resolve catch up) measures 1.0000. The top
  workload, where each slice gets half load, is not affected.
- Surviving mutants, within the bars but without a test that catches them:
  the SRAM write gate on `scan_en` (not visible at the ports in functional
  use), and in the top the register handshake's arming after a register
  reset and its `request_write` register, a read data bit, the merge's empty
  flag, a tile-compare bit and the header's group count in one slice.
- Synthesis may merge the lane operation valid register with the
  `quad_credit` register, since both compute the same function at
  `LANES` = 4. Change 1 needs them apart, so the synthesis script must keep
  them (and the per-lane forwarding select copies) with a `keep` attribute on
  the cells; this is not in the flow yet.
- Not yet run: scan stitching, spare cells, clock trees, routing, GDS,
  power and IR drop, coverage, gate-level simulation and the full sign-off.
  No level is signed off.

The placed figures come from commit 1946ff5 (RTL, constraints and flow as run); the bench figures from the commit that carries this README.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | slice and top testbenches, the SRAM model |
| `model/` | Python reference model, Murphi protocol models (`make model`) |
| `tests/` | case generator, model self-test, generated cases |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, model findings |
| `runs/` | table of runs, run records, layout pictures, synthesis counts |

## Tools

The flow uses Yosys (with `read_slang`), OpenROAD, Verilator, Python 3 and
KLayout as installed on the build machine, with the ASAP7 kit of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command, which the project needs and does not contain.
`make model` needs rumur (Debian package `rumur`).

## Building and testing

    make place-slice        # synthesis, floorplan and placement of the slice
    make place-top          # the top on the slice's placed abstract
    make count              # trial synthesis counts at LANES=4 and LANES=2
    make model              # Murphi models (outside CI)

The test command, which CI runs, is:

    make ci

It runs the model self-test and the case generator check, `signoff run
--only lock,design,bench,mutants` at both levels, the slice flow through
global placement with its constraint, macro and supply checks, and
`signoff run --early` at both levels.
