Slice: signed off
=================

Runs S12 to S14 are the slice with the fixes of ``slice_06_clock_and_scan``:
SRAM clock pins on tap buffers tuned to 87 to 93 ps ahead of the registers
(target 100 ps at SS), chains stitched by clock leaf, hold repaired at SS and
FF together. Each was ``make final-slice`` on 8 threads, about 30 minutes to
GDS, then ``make abstract-slice`` and ``signoff run signoff/rop_slice.toml``.

S12: names that are not Verilog
-------------------------------

S12 passed every timing check (36 of 36 slack items), but the checks that
read the final netlist stopped:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
   ERROR structure    0 of 1 items passed
   ERROR equiv        0 of 1 items passed
   ERROR gatesim      9 of 10 items passed

Each SRAM's tap buffer and its output net were both named ``clock_tap_N``, as
were the top's lockup latches and their nets, and a netlist in which an
instance and a wire share a name is not legal Verilog. The nets are now
``clock_tap_N_clk`` and ``scan_lockup_C_L_q``; S13 is the same layout with
those names.

S13: IR drop
------------

S13 passed everything but the static drop and the record, which had no row
yet:

.. code-block:: text

   fail drop/VDD: 1.1263 % (at most 1), 7.88 mV at clock_tap_4 (87.831, 32.67)
   fail drop/VSS: 1.1829 % (at most 1), 8.28 mV at clock_tap_6 (114.561, 32.4)

The worst points sit in the lane channels at the top edge of the SRAM row,
where the cells hang on M1 and M2 rails between M5 straps 5.4 um apart and
the straps also carry the SRAMs' 3.5 mW each. The M5 straps now stand 2.7 um
apart.

S14: SIGNOFF PASS
-----------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table::

   ============================ ============ ============
   figure                       S13          S14
   ============================ ============ ============
   setup slack, SS              +14.7 ps     +33.0 ps
   hold slack, FF               +6.0 ps      +8.1 ps
   static IR drop, worst rail   1.18%        0.51%
   utilization                  52.5%        52.5%
   cell area                    3,676 um2    3,671 um2
   clock latency, mean          248 ps       250 ps
   clock skew                   32 ps        36 ps
   port register skew           12 ps        16 ps
   power, workload at TT        89.2 mW      89.2 mW
   router violations, DRC       0, 0         0, 0
   ============================ ============ ============

S14 was run with ``--record``, which wrote ``runs/signoff.csv``. The DRC ran
on 36 of the die's 126 windows (the command's default draw), and the 13,600
markers in the 14 rules that stock blocks also break are not judged. The
SRAM has typical timing only, so the paths through it are estimates. Hold
repair put in 1,266 buffers at the clock tree and 32 at global route.
