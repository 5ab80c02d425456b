Slice: scan enable buffered
===========================

``slice_01_first_place`` left the scan enable as one unbuffered net to every
SE pin, clock gate and SRAM enable gate, because the resizer does not repair
a net that the SDC holds constant. The place stage now lifts the case
analysis on ``scan_en`` around ``repair_design`` and sets it again for timing
repair and reports, so the net gets a buffer tree like any other.

.. table::

   ========================= ============ ============
   figure                    before       after
   ========================= ============ ============
   max-slew violations       4,322        0
   WNS at placement (SS)     +9.8 ps      +117.5 ps
   TNS                       0            0
   cells (ties apart)        18,566       19,588
   SLVT share                20.3%        27.4%
   ========================= ============ ============

The RTL changed between the two runs (4,041 to 4,491 flops), so the slack
gain and most of the added cells are the RTL's, not the buffer tree's.
