Slice: the first full sign-off run
==================================

Run S8 is the first slice taken to GDS on the frozen outline of
132.03 x 88.02 um, with spare cells, chains stitched at placement, hold
repaired at SS only and the SRAM clock pins on tree taps. The final stage
read +134.6 ps of setup and -33.2 ps of hold at SS on extracted wires, at
52.6% utilization. ``signoff run signoff/rop_slice.toml`` then gave 20
checks passed and failed gatesim, equiv, rtl, power, ir, drc, slack, clocks
and record. Each failure had its own cause.

SRAM clocks behind a clock gate
-------------------------------

.. code-block:: text

   fail macros: 6 of 1168 macro inputs differ from the synthesised netlist:
     g_lane[3].u_lane.g_ram[1].u_ram.u_macro/rclk, ...
   note: 1 registers of the final netlist have no partner: clknet_0__15382_
   fail final/test=workload: fails from seed1, seed2, seed3, ones:
     BENCH FAIL pixel beat 5: got 0282ae56b441572b5a expected 02384b254d41572b5a

The tap search for the SRAM clock pins took any tree buffer, and three
SRAMs went on a branch below a clock gate, so they were clocked only when
that gate's enable was high. Every gate-level run failed, and the proofs
found the SRAM clock inputs changed. The search now takes only buffers that
reach the clock port through buffers alone.

Hold at FF
----------

.. code-block:: text

   fail hold/func/FF: -0.048137 ns (at least 0), u_tracker.write_word[6]$_DFF_P_/QN
     to g_lane[3].u_lane.g_ram[1].u_ram.u_macro/waddr_in[6]; 969 of 10566 endpoints miss

The flow loaded only the SS corner, so hold was never repaired at FF. Repair
from the clock tree on now loads SS and FF together. What that uncovered is in
``slice_06_clock_and_scan``.

Pin width
---------

.. code-block:: text

   fail rule/M5.W.3: 178 of 'M5 horizontal width may not be an even integer
     multiple of its minimum width' at (52.09, 87.62) in rop_slice, ...

The pins on the north edge were drawn two M5 wires wide. They are now one
wire wide.

Port register skew
------------------

.. code-block:: text

   fail port_skew/func/SS/clk: 0.063578 ns (at most 0.04445),
     g_lane[0].u_lane.operand_q[47]$_DFF_P_/CLK at 0.3136, mean 0.25; 1 of 250 port registers over

One register on a port path sat on a slow leaf, 64 ps after the mean. The
slow leaves were those that carried SRAM clock pins (see
``slice_06_clock_and_scan``).

Power, IR drop and record
-------------------------

Power and IR drop could not run, since the workload failed on the final
netlist. The record check found no row in ``runs/signoff.csv`` yet. DRC ran
on 36 of the die's 126 windows, LVS passed, and the 13,619 markers of the 14
rules that stock blocks also break were not judged.
