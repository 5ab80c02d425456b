Slice: first clock tree and detailed route
==========================================

The first run of the slice past placement (run S7), on the trial outline of
124 x 83 um with the chains stitched but no spare cells yet
(``make final-slice``, 8 threads). It reached a clean detailed route and then
stopped in the filler step, before any database was saved.

Clock tree
----------

The SRAM clock pins were taken off ``clk`` before the tree and meant to go
back on a tree net 40 ps ahead of the registers. In the first try every pin
went back on the root net, because the tap search read the clock arrival with
``sta::vertex_worst_arrival_path``, which gave nothing before the timer had
updated. The SRAMs were then clocked 200 ps early:

.. code-block:: text

   Clock clk
     282.3 source latency u_issue.issue_word[0]$_DFF_P_/CLK ^
     -84.6 target latency g_lane[2].u_lane.g_ram[0].u_ram.u_macro/rclk ^
   --------------
     224.7 setup skew

The search now reads ``arrival_max_rise`` of each tree buffer's output, and
the next try found 537 taps and hung every SRAM clock pin on a leaf net at
231 ps, 40 ps ahead of the registers' mean of 271 ps.

Global and detailed route
-------------------------

.. table::

   ============================== =========== ===========
   figure                         before      after repair
   ============================== =========== ===========
   WNS at global route            -16.1 ps    +1.9 ps
   TNS at global route            -29.4 ps    0
   hold at global route           +6.1 ps     +8.7 ps
   overflow                       0           0
   ============================== =========== ===========

Repair at global route inserted 4 buffers for setup and 164 hold buffers, then
the database was legalized and the global route updated incrementally. The
detailed router went from 7,009 violations after its first pass to 0 after
ten:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7009.
   [INFO DRT-0199]   Number of violations = 929.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for RVTN.

The filler step was given the fillers of the first Vt only, and rows that
hold RVT cells need RVT fillers. Filler placement has moved to the final
stage with the fillers of every Vt, and the routed database is saved before
it, so a fault there no longer costs the route. The outline was then fixed
at RTL freeze (run S8, ``slice_05_first_signoff``).
