Top: clock tree and the first routed top
========================================

The top was taken past placement for the first time on the routed slice's
views (runs T10 to T12), with the slices' clock pins hung on the trunk at the
top registers' mean less the slice's insertion delay (191 ps in the slice's
slow view).

The tree builder's balancing (T10)
----------------------------------

The top has 16,315 flops and 160 clock gates, most of them behind the gates
of the merge buffers (8,184 flops) and the skid stages. The tree builder puts
the gates on a tree of their own and balances the registers against it with
a chain of delay buffers at the root of the register tree. Variants of the
builder's settings, each on the same placed top, clock tree only:

.. table::

   ===================================================== ============ ==========
   settings                                              reg. latency spread
   ===================================================== ============ ==========
   sink clusters 24 / 40 um, balance levels (stock here) 789 ps       196 ps
   same, sink clusters 40 / 80 um                        784 ps       229 ps
   clock gates cloned to at most 32 registers each       914 ps       264 ps
   gate clusters 24 / 60 um, no level balancing          544 ps       175 ps
   gate clusters 24 / 60 um, balance levels, T11 RTL     727 ps       262 ps
   ===================================================== ============ ==========

Clustering the gates like the registers gave the shortest tree and was kept;
cloning the gates made it longer and was dropped. On the top of T11 none of
the settings brought the spread under about 260 ps, which is the figure the
tree builder is known to give for gated designs of this size. The worst
setup path then became a clock gate's enable check: the skid stage's
``out_data`` gate is clocked about 280 ps before the flops that launch its
enable.

.. code-block:: text

   Endpoint: _38466_ (rising clock gating-check end-point clocked by clk)
     0.7  582.1 ^ u_distributor.g_stream[1].u_skid.out_valid$_SDFFE_PN0P_/CLK
     2.1 1190.8 ^ _38466_/CLK (ICGx1_ASAP7_75t_R)
   -77.6 1091.2   library setup time
        -258.0   slack (VIOLATED)

First routed top (T11, T12)
---------------------------

T11 was ``make final-top`` on the slice views of S13. Its latency rose
from 727 ps at the tree to 915 ps after the chains were stitched, and its
spread from 257 to 452 ps: the 64 lockup latches had been put on the clock
port's net and loaded the root of the tree. Each latch now takes the clock
net of the slice it follows. Repair at global route then ran for over 25
minutes on the remaining hold misses without a result, and the run was
stopped.

T12 is the top from the same tree with the latches on their slices' clock
nets, the chains stitched again, and repair at the clock-tree stages only
(``flow/stages/scan.tcl`` to ``cts_shift.tcl``, then ``route.tcl`` with
``route_repair`` off for the top):

.. code-block:: text

   [INFO RSZ-0094] Found 180 endpoints with setup violations.
   [INFO RSZ-0046] Found 10321 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6182 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0150] hold repair stopped at 10% of the cells in buffers: RSZ-0060
   4_3_repair: wns_ps -155.0 tns_ps -984.6 hold_ps -231.6 util_pct 69.3 ... clk_latency_ps 807.9 clk_spread_ps 334.9

Global routing had no overflow (18.7% of the resources used, M7 0.03%).
Detailed routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice1/clk (rop_slice).
   [ERROR DRT-0073] No access point for u_slice0/clk (rop_slice).
   ... (all eight slices)

The other pins of the slices were accessed. The slice's pins are one M5 wire
wide since S13, and the slices stand at x = 25 + 144.03 i um, which is off
the top's 0.048 um M5 track grid by a different amount in each column, yet
only the clock pins failed. The clock pin's net is the one with ten loads
(the slice and its eight lockup latches) on a tap buffer at the slice's edge.
The cause is not yet found, so the top has no routed database, GDS or full
sign-off run in this pass.

The project's checks on T12's clock-tree database: the floorplan and scan
check passed (15 of 15), the spare check failed one item, and the scan flush
stopped at its count:

.. code-block:: text

   FAIL spare inputs tied, outputs unloaded   ... 1 faults: spare_083_SDFHx1_0/QN loaded
   FAIL 56339 scan flops in the netlist, 56341 on the chains

A synchronizer's second stage that came after its first in the chain order
went on the chain twice, so its scan input ended on another flop and two
flops were counted twice; it now goes on once. The spare check took only SI
pins as chain links, and that spare flop feeds a slice's scan input; it now
takes those too.

T13 is T12's tree stitched again with that fix, and with each slice's clock
tap buffer placed halfway to its tap as a trial. The floorplan check, the
spare check (2.30%, worst 11.1 um) and the scan flush (16 of 16 chains,
8,734 shift cycles) pass on its clock-tree database. Pin access failed as
before on the eight clock pins, so the trial was dropped. A scratch run with
the slice clock nets set to signal type failed the same way, and one with
the slice clock pins taken off their net stopped at the next pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice2/pix_credit (rop_slice).

So the router finds no access to several slice pins, not to the clock pin
alone. The slice's pins are one M5 wire wide since S13 (two wires broke the
deck's M5.W.3); three wires, an odd multiple, is the next try.

``signoff run --early`` on T12's database fails ``constrained``: "clk to
reg_clk: no bound on the paths to u_reg_front.u_core_run_sync.stage1/SI".
Chain 15 holds the ``reg_clk`` flops alone, but the constraints time
``scan_in[15]`` on ``clk``. Timing it on ``reg_clk`` made the early run on
the synthesized top, which has no chains, report the scan false paths as
matching nothing, so that change was held back.
