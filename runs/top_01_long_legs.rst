Top: long legs on the spine
===========================

The first complete top placement showed the slice's scan enable fault on a
larger scale, 14,991 max-slew violations on one net to 14,833 pins. With the
scan enable buffered (``slice_02_scan_enable``) it met timing (+59.9 ps) but
left 162 max-slew violations, all on buffer inputs in the spine:

.. code-block:: text

   place25243/A    320.00  526.23 -206.23 (VIOLATED)
   net g_spine[4].u_pixel_stage.in_data[41]
      u_slice4/pix_data[41]  output   (slice pin, x 142 um)
      place25243/A           input    (x 400 um)

A pixel bus bit left the slice pin and ran some 250 um east to the first
buffer, which the timing-driven placer had put next to the spine stage. A
slice pin cannot be upsized, and the resizer's default wire limit let the leg
stand. We gave ``repair_design`` a limit of 100 um (``max_wire_length`` in
each level's settings), which brought the count down to 8.

The 8 that remained were two-pin legs of 150 to 240 um between a driver and a
repeater, for example ``_29998_/Y`` at x 166 um to ``wire27997/A`` at x 409 um.
Legalization moved repeaters by up to 63 um where the bands along the slice
pin edges are full, and the placement improver, run last, moved more. A lower
placement density did not help, so the electrical repair now runs a second
time after timing repair and the placement improver, last of all.

.. table::

   ================================ ========== ========== ========== ============
   top run                          WNS place  slew viol. WNS groute overflow
   ================================ ========== ========== ========== ============
   scan enable buffered             +59.9 ps   162        n/a        n/a
   100 um wire limit                +61.2 ps   8          +17.7 ps   0
   second electrical pass           +81.4 ps   8          +36.3 ps   0
   same, placement density 0.45     +56.5 ps   8          +28.4 ps   0
   improver ahead of the last pass  see runs.rst
   ================================ ========== ========== ========== ============

The density trial was dropped (0.60 stays).
