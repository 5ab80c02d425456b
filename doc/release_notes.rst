Release notes
=============

A release of yttrialite-rop is one commit, judged by one run on a clean
clone of it that builds every level and revision and runs the sign-off
command on the five sign-off configurations: the slice in A0 and A1, and
the top in A0, A1 without Change 2 and A1 with Change 2. Releases are listed
newest first. Every run named here has a row in ``runs/runs.rst``.

Release 1.1
-----------

:Status: not yet released; no release run has been made

Release 1.1 changes the slice's RTL, so both levels are laid out again
(run R4), and changes how A1 is built and judged and how the release run is
made.

- A resolve read claims its SRAM half once it has waited 10 cycles behind
  blends and the beat that needs it waits with a credit, and the head quad
  of that half waits for that cycle (commit dc5f742,
  ``runs/rtl_01_resolve_claim.rst``). Before, a closed tile waited for the
  whole of another pass in its half, and a slice fed at two layers lost
  three cycles a tile. At one coverage layer the block sustains 15.52
  pixels per cycle, short of its 16 (Interface, Throughput), which stays
  listed.
- The hand-off views of A1 with Change 2 come from its patched
  constraints, and its qualified crossing names the one ``reg_clk`` spare
  flop.
- Change 1's ECO picks the spare cluster of its output gates by distance in
  the routed database, so it follows a new layout.

- The A1 tops are timed on the A1 slice's own LEF and SS, TT and FF views
  (``make abstract-slice-a1``), which differ from A0's in 863 or 864 lines
  of each Liberty view while the LEF is the same (run R3). Change 2's ECO
  and the A1 tops' hand-off views read them too (``SLICE_VIEWS``), and
  ``make flat-timing-a1`` times both A1 tops flat on the A1 slice's netlist
  and parasitics.
- Change 2's ECO keeps its whole-top route. Four ways of routing only the
  changed nets were tried on the slice's Change 1, and none gave a
  database that signs off (``runs/top_16_change2_route.rst``). The ECO
  stage keeps the route beside held wires as settings that no level uses.
- ``make signoff`` is the release run: the sign-off runs apply the release
  bars (``--release``) and compare their figures with ``runs/signoff.csv``,
  which ``make record`` writes again after a change of figures. Steps that
  don't wait on each other run side by side, each step's time and peak
  memory go to ``build/steps.tsv``, and the run also writes every
  revision's hand-off views, the three layer compares, the top's floorplan
  picture and, for each configuration, the worst path to a flip-flop or an
  output port per clock group, mode and corner
  (``scripts/report/endpoint_paths.py``).
- The README is a short hand-off page, and the history is in these notes.

Release 1.0.1
-------------

:Commit: 58d9b15 (records up to e2fa89a)
:Run: R2, ``make signoff THREADS=10 SIGNOFF_ARGS="-j 14 --record"`` on a
      clean clone of commit 58d9b15 with an empty build folder
      (``runs/make_signoff_r2.rst``)
:Status: signed off, with SIGNOFF PASS on all five configurations and
         every project check that ``make signoff`` runs passing

.. list-table:: Figures of R2 against the targets
   :header-rows: 1

   * - figure
     - target
     - A0
     - A1
     - A1 with Change 2
   * - sign-off, slice
     - SIGNOFF PASS
     - PASS, 28 checks
     - PASS, 29 checks
     - (as A1)
   * - sign-off, top
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - setup at SS, 889 ps
     - not negative
     - slice +74.8 ps, top 0.0 ps
     - slice +75.1 ps, top 0.0 ps
     - top 0.0 ps
   * - hold, both modes, worst corner (FF)
     - not negative
     - slice +4.6 ps, top +1.5 ps
     - slice +4.3 ps, top +1.5 ps
     - top +2.9 ps
   * - port registers from the mean clock arrival, SS
     - at most 44.45 ps
     - top 33.8 ps
     - 33.8 ps
     - 34.8 ps
   * - clock slew at TT
     - at most 60 ps
     - top 50.8 ps
     - 50.8 ps
     - 49.7 ps
   * - router violations, judged DRC markers
     - 0
     - 0 and 0 at both levels
     - 0 and 0
     - 0 and 0
   * - LVS, equivalence with the RTL
     - pass
     - pass at both levels
     - pass (slice RTL with Change 1)
     - pass (RTL with Changes 1 and 2)
   * - static IR drop, sign-off's model
     - slice 1.0%, top 2.0%
     - slice 0.51%, top 1.76% VDD, 1.64% VSS
     - top 1.76% VDD, 1.64% VSS
     - top 1.76% VDD, 1.64% VSS
   * - static IR drop, slice current along its pins (``make check-ir-top``)
     - top 2.0%
     - top 0.92% VDD, 1.43% VSS
     -
     -
   * - power at TT, workload
     - (SRAMs 3.5 mW each)
     - slice 89.1 mW, top 745.7 mW
     - slice 89.1 mW, top 746.0 mW
     - top 746.0 mW
   * - ECO gates, spares only
     - at most 30
     -
     - Change 1: 24 a slice, 106 nets
     - Change 2: 22 in the top, 47 nets
   * - cells added, removed, resized or moved
     - 0
     -
     - 0 (slice ``[frozen]``)
     - 0 (top ``[frozen]``)
   * - scan flush, four-state, spares, floorplan
     - pass
     - pass (spares 2.35% slice and 2.18% top, 8 and 16 chains flushed)
     -
     -
   * - flat timing across the hierarchy, SS and FF, both modes
     - not negative
     - setup 0.0 ps at SS, hold +5.9 ps at SS, +2.3 ps at FF
     -
     -

In R2 the A1 tops were timed on the A0 slice's LEF and Liberty views, taking
only the GDS and power from the A1 slice. The top's 0.0 ps of setup is a
path into a scan lockup latch, which borrows (``runs/worst_paths_r2.rst``).

The top of this release is T30: the routed top of release 1.0 (T29) with
one more stage, ``5_4_mesh``, after the swap stage. The slice in A0 and
A1 is unchanged. R2 rebuilt S16, S17, T30 and T30C (T30's A1 with Change
2) byte for byte, so its sign-off figures and notes are those of these
runs.

The top's supply mesh
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 missed one check, the top's static IR drop as the sign-off
command draws each slice's power at the middles of its supply pins. In R1
most of the drop to a slice's middle lay in the M8 and M9 mesh between
bumps up to 21.5 um away (``runs/top_15_mesh.rst``). The mesh stage
(``flow/rop_top/mesh.tcl``, commit 332e190) lays M9 again as 1.77 um straps
at a ninth of the 50 um bump pitch, from the bump columns, and fills each
gap between the slice grid's M7 pairs with four straps of alternate nets.
The bump columns move by 25 um from one row to the next, so that each slice
has a bump of each rail within 9 um of its middle in one of its rows. The
bump map now has 62 VDD and 61 VSS bumps (64 and 60 before). Only supply
shapes above the top's signal routing change, and no signal wire moves.

.. table::

   ================================================ =============== ===============
   figure                                           R1 (1.0)        T30 and R2
   ================================================ =============== ===============
   IR drop, sign-off, VDD and VSS                   3.07%, 3.17%    1.76%, 1.64%
   IR drop, ``make check-ir-top``, VDD and VSS      1.38%, 1.58%    0.92%, 1.43%
   hold at FF, top A0                               +2.2 ps         +1.5 ps
   hold at FF, top A1 with Change 2                 +3.1 ps         +2.9 ps
   ================================================ =============== ===============

Hold at FF in A0 fell by 0.7 ps because the new M7 straps add coupling to
the few signal wires on M7 over the slices (T30). One trial form of the
stage left M1 rails in the channel between ``u_slice5`` and ``u_slice6``
unconnected, and ``check_power_grid`` stopped it. Its cause was not found.
The form that was kept passes that check on both nets, and sign-off's grid
check.

How T30 was built
~~~~~~~~~~~~~~~~~

T30 was built on the clean clone of R1, pulled to commit 332e190. There
``make final-top`` wanted to run the top's routed repair again for
"unknown reasons", so the mesh and final stages ran with the routed repair
and swap databases marked as done (``make -o``), and A1 of the top with
and without Change 2 ran by the Makefile's recipes by hand. The first
sign-off of T30's top ran with each slice's power taken as nothing, since
make had written the slice's GDS again and the slice's own sign-off run
no longer matched it. The slice was signed off again (SIGNOFF PASS, 28
checks) and the top's run was made again. One top sign-off run beside
Change 2's detailed route was ended by the kernel for memory
(``runs/top_15_mesh.rst``).

Makefile
~~~~~~~~

With ``.SECONDARY:`` GNU make 4.4.1 took every target as intermediate, and a
missing swap or mesh database made it run the routed repair again.
Commit 58d9b15 puts ``.NOTINTERMEDIATE:`` in its place.
``scripts/flow/make_probe.sh`` shows what make runs when one of the top's
databases after routing is missing, with stand-in stages on a copy of a
build folder's dates. It fails on the old Makefile and passes on the new
one. Each stage now writes its database under another name and renames
it, so a stopped run leaves no database that make takes as done. From
commit b591db0, each sign-off run of ``make signoff`` leaves a mark on
SIGNOFF PASS that stands while its databases and tracked inputs keep their
content, ``SIGNOFF_ARGS`` passes ``-j`` and ``--record`` to each run, and
Change 2's ECO depends on the content of its patched constraints rather
than on the date of the A1 copy (``runs/make_signoff_r2.rst``).

Run R2
~~~~~~

R2 started at 06:57 and was stopped at 12:06, 19 minutes into Change 2's
ECO and before any sign-off run. Started again at 12:16 with the same
command in the same clone and build folder, it made only Change 2's ECO
and its GDS, then the five sign-off runs and the project's checks, and
ended with exit status 0 at 15:56. The work from an empty build folder took
about 8 h 30 min. Make's output of both parts and each sign-off run's
output are in ``runs/make_signoff_r2/``.

.. code-block:: text

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rop_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rop_top_a1_change2: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's checks on the final databases of R2 all passed:

.. table::

   ========================= ======================================================
   check                     R2
   ========================= ======================================================
   ``check-final``           slice utilization 52.2%, top 70.4%, widest channel
                             11.97 um, SLVT 12.6% (slice) and 16.3% (top), 0 of 13
                             and 0 of 15 checks failed
   ``check-spares``          2.35% of cell area and worst row point 6.68 um
                             (slice), 2.18% and 12.39 um (top)
   ``check-ir-top``          VDD 0.92% (``u_slice3``), VSS 1.43% (``u_slice7``)
   ``flat-timing``           setup 0.0 ps at SS in func, hold +5.9 ps at SS and
                             +2.3 ps at FF, in both modes
   ``fourstate``             0 unknown (slice and three top reset orders)
   ``scan-flush``            8 chains (slice) and 16 chains (top), 8,594 shift
                             cycles at the top
   ========================= ======================================================

With ``--record`` each run wrote ``runs/signoff.csv`` again, and it came out
unchanged (T30's figures and the slice's). Excerpts of R2's worst paths are
in ``runs/worst_paths_r2.rst``. The top's worst func setup path (0.0 ps)
ends in a scan lockup latch, which borrows. The report lists only a few
paths of each group, so the worst path to a flip-flop is not known from
it. R2 did not run ``make handoff``, the layer compares or the spare
inventories, and neither did T30. Its cells are T29's and A1 with Change 2
passes its ``[frozen]`` table, but no layer compare has been run on the A1
metal of this release.

The README lists what is open at this release. The main items are these:

- The A1 tops are timed on the A0 slice's views.
- Change 2's ECO routes the whole top again in detail.
- ``make signoff`` passes ``--record`` rather than ``--release``, and R2
  was not made in one go.
- The mesh is laid after routing rather than in the floorplan, which waits
  for a derivative since it changes A0.
- The SRAM has a typical timing view only.
- Some mutants survive with no legal stimulus.

Release 1.0
-----------

:Commit: 30bdad4
:Run: R1, ``make`` and the sign-off command on a clean clone of commit
      30bdad4 (``runs/release_1_0.rst``)
:Status: not signed off. The top ends SIGNOFF OPEN in A0, A1 and A1 with
         Change 2, on IR drop alone (3.07% on VDD and 3.17% on VSS against
         2.0%), and both slice configurations end SIGNOFF PASS.

R1's clone had its own build folder, laid by ``make`` from commit 51213f3
up to the top's route stage. Commit 30bdad4 changes none of the files that
those stages hash, so the rest was built from there: the top's routed
repair, swap and final stages, both ECOs, the five sign-off runs with
``--record``, the project's checks, the layer compares, the spare
inventories and the hand-off views. R1 rebuilt the slice of S16, the A1
slice of S17 and the top of T29 byte for byte.

.. table::

   ============================= =========== =========== =========== =========== ===========
   R1                            slice A0    slice A1    top A0      top A1      top A1 + C2
   ============================= =========== =========== =========== =========== ===========
   verdict                       PASS, 28    PASS, 29    OPEN, 28    OPEN, 28    OPEN, 29
   setup at SS, func (ps)        +74.8       +75.1       0.0         0.0         0.0
   hold, worst corner (ps)       +4.6 FF     +4.3 FF     +2.2 FF     +2.2 FF     +3.1 FF
   port skew, clk at SS (ps)     pass        pass        33.9        33.9        34.8
   clock slew at TT (ps)         pass        pass        50.8        50.8        49.7
   IR drop, VDD / VSS (%)        0.51        0.51        3.07 / 3.17 3.07 / 3.17 3.07 / 3.17
   power at TT (mW)              89.1        89.1        745.7       746.0       746.0
   router violations, DRC judged 0, 0        0, 0        0, 0        0, 0        0, 0
   ============================= =========== =========== =========== =========== ===========

The verdict row gives the checks passed. Change 1 wires 24 spare gates into
each slice and routes 106 nets again. Change 2 wires 22 spare gates into
the top, with 47 nets to route again, and then routes the whole top again
in detail (1 h 46 min on 11 threads, 27.4 GB at most). The project's checks
pass on A0. ``make flat-timing`` failed at first, because it reads the A0
top sign-off's parasitics and was started before that run, and passed when
run after it (hold +5.8 ps at SS and +2.3 ps at FF). ``make check-ir-top``
read 1.38% on VDD and 1.58% on VSS. A1 differs from A0 on 11 layers in the
slice, 11 in the top without Change 2 and 13 with it, all interconnect or
via (``runs/layer_compare.rst``). The spare inventories of both levels
before and after each change are ``runs/spares_*_R1*.csv``
(``runs/spare_inventory.rst``). Hand-off views were written for the slice's
A0 and A1 and for the top's A0 and A1 with Change 2.

The A1 top configurations time the slices on A0's slice views. The A1
slice's own views differ from A0's by up to about 2 ps on functional arcs
and 6.7 ps on a scan output at SS, and no sign-off run of an A1 top used
them.

Before 1.0
----------

The development runs before release 1.0 are S1 to S17 for the slice and
T1 to T29 for the top, and each that decided something has a record in
``runs/``. The table of
runs (``runs/runs.rst``) gives each run's stage, slack, overflow, DRC and
area.

The slice was first placed in S1, first routed in S7, first taken through
the full sign-off in S8, and first signed off in S14
(``runs/slice_07_signoff.rst``), with the SRAM clock pins 87 to 93 ps ahead
of the registers. The RTL was frozen at commit 6966a61, with the slice
signed off (S14) and the top through its clock tree and repair (T12). S15
rebuilt the slice with the repair stage's clock wires on M5 (setup +74.8 ps,
hold +4.6 ps), and S16 repeated it from a clean checkout
(``runs/top_05_routed.rst``, ``runs/top_06_second_pass.rst``).

The top was first routed and taken through sign-off in T15
(``runs/top_05_routed.rst``), with setup -77.5 ps and hold -78.6 ps at FF.
For the second pass, commits 7d6e039 and ef3a84c changed the distributor
(head queues in place of the skid stages, and a copy of the read pointer for
each 16 data bits). S16 and T21 were ``make signoff`` from a clean checkout
of commit 8b5bd8b, in which the slice passed and the top failed
(``runs/top_06_second_pass.rst``). Then:

- T21 and T23: the top's power grid sized for the slices' own power, which
  took sign-off's drop on VDD from 17.00% (T21) to 3.30% (T23). T23 met setup
  (+3.0 ps) with setup repair at global route
  (``runs/top_07_power_grid.rst``). ``make check-ir-top``, which draws each
  slice's current where the slice's own run draws it, read 3.42% and 4.97%
  on T23 (``runs/top_08_ir_check.rst``).
- T24: a routed repair that kept the routing did not converge on the top
  (``runs/top_08_routed_repair.rst``). The slice's timing views gained the
  slice's extracted wires, since without them the top was balanced to a slice
  insertion 38 ps short at SS (``runs/top_09_hold.rst``). T25 was built on
  them, with a spare flop on ``reg_clk`` for Change 2
  (``runs/top_10_t25.rst``).
- T26: scan chain ends at the ports, hold margins from the global route and
  Vt swaps after routing. Its hold at FF was -49.4 ps on 472 endpoints,
  and Change 2's ECO on it did not converge (1,375 violations after the
  first optimization pass) (``runs/top_12_t26.rst``).
- T27 and T28: the routed repair removes every signal wire and routes the
  whole top again along the kept guides, which converged in ten passes.
  Hold at FF became +3.3 ps and setup 0.0 ps, and T28's slew swaps met
  every electrical limit. Change 2 on T28 passed 28 checks with the clock
  and IR rows open (``runs/top_13_t27.rst``).
- T29: the routed repair reads each register's clock arrival midway
  between early and late and gives early port registers and slow clock
  pins leaf buffers of their own (714 pins, 140 buffers). Port registers
  came within 33.9 ps of the mean (T28: 46.8 ps) and clock slew to
  50.8 ps (T28: 73.5 ps), and only IR drop stayed open. Flat timing passed
  with hold +2.3 ps at FF, where T28 had missed by 1.0 ps on 3 paths
  (``runs/top_14_t29.rst``).

A1 of the slice, S17, wires Change 1 into S16's routed database with 24
spare gates and routes its 106 nets again. It was signed off (SIGNOFF PASS)
with setup +75.1 ps and hold +4.3 ps, and the new path into the lane
operation valid register keeps +279.6 ps of setup at SS and +70.5 ps of hold
at FF (``runs/slice_08_eco_change1.rst``). ``make a1-bench`` passes the
benches of both A1 variants (``runs/a1_bench.rst``), and both changes were
planned gate by gate against the spare inventory
(``runs/spare_inventory.rst``).

The project's own checks were each seen to fail on a bad input
(``runs/floorplan_checks.rst``, ``runs/own_checks.rst``,
``runs/scan_link_checks.rst``, ``runs/layer_compare.rst``,
``runs/handoff_views.rst``). Flat timing reads the port paths as sign-off
does, and on T23 every top endpoint that missed hold matched sign-off's
slack within 0.2 ps (``runs/top_08_flat_timing.rst``).
