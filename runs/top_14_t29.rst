T29: clock leaves in the routed repair; port skew and clock slew closed
=======================================================================

T29 takes T26's routed top (``5_route``, the same netlist, placement, tree
and routing as T27 and T28) through the routed repair as it is now, then
the swap and final stages. The clock probe, swap and final stages ran on 14
threads and the routed repair on 10 (``THREADS=10``), by hand in the
Makefile's order, on the flow of commit 407d37c. For part of the routed
repair's detailed route another run shared the cores.

Why T28's clock row missed
--------------------------

T28's sign-off read port registers up to 46.8 ps before the mean clock
arrival at SS (40 of 2,046 over the 44.45 ps that 5% of the period allows)
and 73.5 ps of clock slew at TT on two registers (60 ps allowed). A first
port-skew step in the swap stage (before T27) had read the port registers
from the flow's ``arrival_max_rise`` and found none early; it was taken out
because its figures did not follow sign-off's.

The measure was the cause. The specification's port skew takes a
register's clock arrival midway between its early and its late latency, at
one corner, against the mean over every register of that clock (the
measure of ``mean_clock_arrival``, which the constraints' port budgets use,
"signoff help timing"). The flow had read the late arrival alone. On T28's
final database at SS, in a session with that corner alone:

.. code-block:: text

   16,467 register clock pins of clk, against the arrivals in sign-off's own
   timing report of the same database:
     late arrival   37.7 ps later on average (from -3.8 to +45.2 ps)
     early arrival  37.9 ps earlier on average (from -46.1 to -29.7 ps)
     midway         equal within 0.5 ps at all but 64 pins (the scan lockup
                    latches, which sign-off times on their other edge)
   u_distributor.g_stream[2].u_queue.entry_data[147]: late 530.9 ps, early
   456.2 ps, midway 493.5 ps; sign-off 493.5 ps, mean 540.3 ps

The flow's own extraction and sign-off's gave the same arrivals there. The
spread between early and late grows with a pin's latency (the 5% derates),
so the late arrival put the short branches of the distributor's input
queues close to the mean, where sign-off's measure puts them 40 ps and
more before it. With two corners loaded, the early arrival would be the
fast corner's: the figures come from a session for each corner.

The clock probe and the clock leaves
------------------------------------

``flow/stages/clock_probe.tcl`` (new) reads, in one session at SS and one
at FF, each register clock pin's midway arrival, slew, net, place, the
worst setup slack of the paths that its register launches, and whether the
register is on a port path (port by port, every port but the clocks). On
T28's final database it counts 2,047 port registers of ``clk`` and 44 of
``reg_clk`` (sign-off: 2,046 and 43), with the mean of ``clk`` at 540.26 ps
and the earliest port register 46.74 ps before it (sign-off: 540.3 and
46.8).

The routed repair then gives a leaf buffer of its own (BUFx4, next to
them) to every port register over 36 ps before its clock's mean at SS or
at FF (``routed_port_early_ps``) and to every register clock pin over 58 ps
of slew at SS (``routed_clock_slew_ps``), unless its register launches a
path with under 40 ps of setup slack at SS; then, before its hold repair,
it frees ``scan_en`` (the functional constraints hold it low, which leaves
the chains' hops untimed; the new leaves move some hops' capture clock)
and puts 6 ps more hold uncertainty on the capture clock pins of every
path from the slices' outputs (for the 4.3 ps by which flat timing reads
those paths worse than the slice's timing view, ``top_13_t27``).

.. code-block:: text

   [INFO FLW-0190] routed repair, before: setup -20.9 ps, hold -59.4 ps
   [INFO FLW-0196] routed repair: 714 clock pins early or slow, 0 kept for setup, 140 leaf buffers
   [INFO RSZ-0038] Inserted 12 buffers in 14 nets.
   [INFO FLW-0197] routed repair: 4461 capture clock pins behind the slices' outputs with 6 ps more hold margin
   [INFO RSZ-0046] Found 2372 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1102 hold buffers.
   [INFO FLW-0192] routed repair, after the hold repair (estimated wires on new nets): setup -20.9 ps, hold 10.0 ps
   [INFO FLW-0152] routed repair: 1254 cells new or changed, 2322 nets with new pins
   [INFO FLW-0153] routed repair: wires of 70701 nets removed, 0 nets with pins and no guide

Of the 714 pins, 709 are port registers early at SS (8 of them early at FF
too): 336, 327 and 30 in the input queues of quad streams 0, 2 and 1, and
16 in the merge's output registers of write-back streams 0 and 1; 5 are
the slow pins, all in slice 2's merge buffer (entries 99 and 133 at 76 ps
on the trunk buffer's long wire, 799, 483 and 475 at 61 to 66 ps). The
list with each pin's reason is ``reports/5_2_repair_clock_leaves.txt`` in
the build folder. T27's hold repair had 1,846 endpoints and 829 buffers.

The detailed route went to no violation in ten passes, as T27's: 23,789,
4,585, 3,063, 161, 23, 9, 9, 1, 1, 0; wire 959,178 um (T28: 958,538 um).
The stage took 2 h 15 min on 10 threads (T27: 1 h 20 min on 14), peak
memory 28.1 GB.

The swap stage:

.. code-block:: text

   [INFO FLW-0179] before the swaps: setup -19.9 ps, hold 4.3 ps
   [INFO FLW-0184] clock leaf swaps: 0 clock pins over 58 ps of slew at SS, 0 leaf buffers swapped
   [INFO FLW-0182] setup swaps, round 1: 95 endpoints under 0 ps (worst -19.9 ps), 88 cells swapped
   [INFO FLW-0182] setup swaps, round 2: 22 endpoints under 0 ps (worst 0.0 ps), 0 cells swapped
   [INFO FLW-0186] slew swaps: 7 input pins over 310 ps at SS, 2 drivers, 2 swapped

The slowest clock pin at SS is now 57.4 ps (``u_merge.g_slice[1].u_packer``).
The final stage counts 73,514 cells and 12,333.3 um2 of cell area (T28:
73,101 and 12,299.1 um2), utilization 70.4%, SLVT 16.3%.

Sign-off of T29
---------------

A first run of the clock and slack checks alone (``signoff run --only
clocks,slack``, its own ``--out``), with T28's pending rows:

.. code-block:: text

   PASS  slack   30 of 30 items
   FAIL  clocks  16 of 17 items passed: nothing fails under the pending row
                 rop_top*:clocks: remove the row
   port skew, clk:  SS 33.9 ps (u_merge.g_stream[1] output register out_data[1]),
                    TT 28.0 ps, FF 26.6 ps, at most 44.45 ps; 0 of 2,046 over
   clock slew at TT: 50.8 ps (u_merge.g_slice[2].u_buffer.entry[729]), at most 60;
                    0 of 16,522 pins over
   hold: +6.0 ps at SS, +4.5 ps at TT, +2.2 ps at FF (quad0_data[27] into
         u_distributor.g_stream[0].u_queue.entry_data[187]), the same in shift

The clock row is closed and was removed from ``signoff/pending``. The worst
hold path is now an input port into one of the input-queue registers whose
clock the new leaves made later; it keeps 2.2 ps at FF.

Then the full run, ``signoff run --record signoff/rop_top.toml`` (1 h 8 min,
``-j 5``):

.. code-block:: text

   PASS  lock design size structure bench coverage placement crossings equiv grid
         rtl parasitics electrical slack corners macros lvs power clocks
         constrained exceptions sdc routing gatesim mutants drc levels goals
   OPEN  ir          3.0723% VDD (21.5 mV at u_slice0), 3.1716% VSS (22.2 mV at u_slice7)
   SIGNOFF OPEN rop_top (not signed off): 28 passed; open: ir; not applicable:
         frozen, antenna, rebuilt, faults, record

   setup, func:  0.0 ps at SS (u_slice4/scan_out[0] to a scan lockup latch, which
                 borrows), +92.0 ps at TT, +145.4 ps at FF; shift +368.8 ps at SS
   hold:         +6.0 ps at SS, +4.5 ps at TT, +2.2 ps at FF, the same in shift
   output setup +164.3 ps at SS (wb0_valid); output hold +42.4 ps at FF (scan_out[15])
   clocks:       latency 542.4 ps at SS (417.3 TT, 346.3 FF); port skew 33.9 ps at SS;
                 clock slew 50.8 ps at TT
   slew:         worst 300.4 ps at SS against 320 ps; capacitance passes
   figures:      74,668 placed cells, cell area 12,384 um2, wire 959,180 um, 753,013 vias,
                 router 0 violations, DRC 0 judged (308 of 1,536 windows), power 745.7 mW

Every check of the top passes but IR drop as the command models the slices,
which reads what T26 to T28 read (the grid is the same). The figures are
those of ``runs/signoff.csv``. Against T28, hold at FF fell from +3.3 to
+2.2 ps: the worst path is now an input port into an input-queue register
whose clock the new leaves made later, where T28's was a slice output into
the merge buffers.

The project's checks on T29
---------------------------

After the sign-off run, each with ``make`` on T29's final database:

- ``make check-final``: 15 of 15 pass (utilization 70.4%, SLVT 16.3% of
  73,514 cells, channels 11.97 um, 16 chains, each scan input on one SI pin
  or gate).
- ``make check-spares``: pass (2.18% of cell area, worst 12.39 um, 384 chain
  links, 383 spare flops on ``clk`` and 1 on ``reg_clk``).
- ``make flat-timing`` (T29 with S16): every mode and corner passes; func
  SS setup 0.0 ps, hold +5.8 ps; func FF setup +145.6 ps, hold +2.3 ps;
  shift SS setup +368.8 ps, hold +5.8 ps; shift FF setup +628.2 ps, hold
  +2.3 ps. T28 missed hold at FF by -1.0 ps on 3 paths from slice 6's pixel
  outputs; the extra margin behind the slices' outputs took them out, and
  the flat row was removed from ``signoff/pending``.
- ``make scan-flush SCAN_LEVELS=rop_top``: pass, 16 chains, 8,594 shift
  cycles.
- ``make check-ir-top``: pass, 1.38% on VDD (``u_slice0``) and 1.58% on VSS
  (``u_slice4``) against 2.0%, as on T26 and T28 (the grid is the same).

A sign-off run beside the clean build's detailed route ran the machine out
of memory at 15:55: the kernel ended the scan flush (first, by its score)
and then that detailed route (27 GB), which was started again and held
at the start of its detailed route until the sign-off run was in its DRC
deck; the sign-off run itself went on. The scan flush was run again after it.

A sign-off run of A1 without Change 2 on T29 (``signoff/rop_top_a1.toml``,
with ``--record``), started beside the clean build's detailed route with
the higher out-of-memory score, was ended by the kernel 9.5 minutes in
(15.3 GB), after lock, design, size, structure, equiv, placement, grid,
bench, macros, crossings, coverage, rtl, parasitics, electrical, corners
and slack (30 of 30 items) had passed and before the rest ran. It gave no
verdict and wrote no figures; A1 on T29 is not signed off.

What is next
------------

- A1 on T29: Change 2's ECO and the A1 sign-offs were run on T28 only
  (``top_13_t27``). With the clock row closed at A0, both A1
  configurations now need an A1 top whose clocks pass, that is one built on
  T29's database.
- ``make signoff`` from a clean checkout, for release 1.0, which builds A1
  on the clean A0. A clean checkout of commit 51213f3 has been built to the
  top's route stage: its ``5_route`` database is T26's byte for byte (the
  route stage took 2 h 2 min, started again after the memory stop below),
  so with this flow its routed repair on 10 threads starts from T29's
  input; whether it gives T29 again, that run will show.
- IR drop as the command models the slices stays open with T25's figure as
  the best (``top_08_ir_check``).
