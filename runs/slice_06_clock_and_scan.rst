Slice: hold at FF, scan order and the SRAM clock
================================================

Runs S9 to S11 took the slice through its clock tree on the frozen outline
(132.03 x 88.02 um) with spare cells, repairing hold at the slow and the fast
corner together for the first time. Sign-off times hold at FF, and the first
full sign-off run (S8, ``slice_05_first_signoff``) had found 969 hold misses
there (worst -48 ps, at an SRAM write address) on a layout repaired at SS
only.

Scan order (S9)
---------------

With the chains stitched by location at global placement, hold repair at FF
found 3,564 endpoints, almost all scan inputs, and stopped at the resizer's
buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 3564 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -113.105 | -25488.480 | g_lane[2].u_lane.covered[2]$_SDFF_PP0_/SI
       final |       0 |    4794 |            0 |    +5.9% | -77.313 | -1178.295 | g_lane[2].u_lane.covered[2]$_SDFF_PP0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

A scan input is driven straight from the previous flop's output, so at FF it
has about 25 ps of clock-to-output against the hold time and 8 ps of
uncertainty, and any link whose capture flop is clocked later than its launch
flop by more than a few ps misses. Flops behind different clock gates are
clocked tens of ps apart. The chains are now stitched after the tree, by
clock leaf and then location (``flow/stages/scan.tcl``), so most links join
two flops on one leaf buffer. On the same tree, the scan inputs among the
hold misses at FF fell from about 3,500 to 40.

SRAM clock pins on the leaves (S10)
----------------------------------

The SRAM clock pins had been hung straight on register leaf nets. Each SRAM
clock pin is 25 fF, and the leaves that took them were slowed: about 360
registers sat between 340 and 446 ps against a mean of 290 ps, a spread of
169 ps. Hold at FF then missed at 667 endpoints on the tree before repair:
40 scan inputs, 317 data inputs, and about 310 SRAM inputs, whose 50 ps hold
time (55 ps derated) the SRAMs clocked with the registers could not meet.
Repair took 2,328 hold buffers.

Each SRAM now has a tap buffer of its own (``clock_tap_N``), so its load is
off the register leaves. The register spread fell to 47 ps (S11), and the
hold misses to 971 endpoints and 1,871 buffers, still mostly SRAM inputs:
the SRAM pins arrived at the registers' mean, not 100 ps ahead, because the
taps had been chosen from arrivals measured before the tap buffers and their
wires existed. The tap search now moves each tap buffer in up to four rounds
to the tap that puts its SRAM at the target; on the same placement the SRAM
pins then arrived 87 to 93 ps ahead of the registers' mean of 289 ps.

.. table::

   ====== ================================ ============== ============= ============
   run    change                           reg. spread    hold ends FF  hold buffers
   ====== ================================ ============== ============= ============
   S9     chains at placement              78 ps (S7)     3,564         4,794, stopped
   S10    chains by clock leaf             169 ps         1,007         2,328
   S11    SRAM on own tap buffers          47 ps          971           1,871
   ====== ================================ ============== ============= ============

The SRAM advance of 100 ps at SS follows from the first trees: at FF the
SRAM inputs need about 60 ps more than they get when the SRAMs are clocked
with the registers, and they have over 400 ps of setup slack. S9 and S10 were
stopped before detailed routing, S11 during it, once the cause of its hold
buffers was known.
