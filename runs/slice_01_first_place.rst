Slice: first placement on the RTL
=================================

The first run of ``make place-slice`` on the slice RTL, with the synthesis
choices that the flow keeps: no adder map (yosys' own carry logic is left to
ABC), ``synth -noabc`` and ABC's delay script with all three Vt flavours at the
SS corner, flops and ties in LVT, clock gates ``ICGx1_ASAP7_75t_R`` on enable
groups of at least 8 registers. Every DFFHQNx1 was then swapped for SDFHx1 by
``flow/lib/dft.tcl``.

Timing closed at placement with a little margin, and the worst paths ran from
the pixel credit counter and the resolve slot counters into the slot table,
18 to 20 gates deep:

.. code-block:: text

   Startpoint: _31608_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slot_table.queue_count[0]$_SDFF_PN0_
   ...
                             824.1   data arrival time
                             833.9   data required time
                               9.8   slack (MET)

The electrical report was the real finding: 4,322 max-slew violations, every
one on an SE pin or a gate fed by ``scan_en``, with slews up to 23 ns. The
SDC holds ``scan_en`` at 0 by case analysis, and ``repair_design`` leaves a
constant net alone, so the scan enable reached 4,070 pins through one port
buffer. The fix is in the next run (``slice_02_scan_enable``).

.. table::

   ========================= ========
   figure                    value
   ========================= ========
   WNS at placement (SS)     +9.8 ps
   TNS                       0
   hold, ideal clocks (SS)   +19.6 ps
   utilization               52.9%
   cells (ties apart)        18,566
   scan flops                4,041
   SLVT share                20.3%
   max-slew violations       4,322
   ========================= ========

A global route of the slice placed from the same flow (M2 to M6) had no
overflow, with 30% usage on M2 and 28% on M3, and its setup figure fell to
-26.4 ps (TNS -74 ps) with the route estimate in place of the placement one.
