T25: the top on views with the slice's wires
============================================

T25 is the first top built on the slice views that carry the slice's
extracted wires (``top_09_hold``), with the constraints that give the scan
pins the specification's func budget. It also carries the spare flop on
``reg_clk`` for the respin (``spare_003_SDFHx1_0``, 5.1 um from the register
front end's registers), no lockup latch between a slice and its chain's port
where the chain ends in the slice (the chains hold 56 latches in all, one
after every other slice segment), and
4 x 7 V6 cuts where the top's M7 crosses a slice's M6 supply pins. Its stages
to the clock tree ran on 8 threads, its route stage on 14.

.. code-block:: text

   stage        WNS ps   TNS ps     hold ps  cells   area um2  notes
   3_place       +18.9        0     +19.7   50,156   9,869.4
   4_1_tree     -399.7  -192426    -540.6   53,472  10,683.9  before repair; clk 550.5 ps, spread 112.6 ps
   4_3_repair   -122.6   -202.5     +9.7   59,595  11,152.9  5,884 hold buffers (T23: 5,678)
   4_cts        +737.3        0    +10.0   59,599  11,153.2  shift mode
   5_1_groute   -342.2   -614.9    -74.5   60,553  11,387.1  after setup repair; overflow 0

The route stage was started four times. The first three stopped on the
clock leaf buffers that it then tried for slow clock pins, and the fourth
hold repair against the global route's wires was stopped after 40 minutes
without a finished pass (``top_09_hold``). The run that went on repairs
setup only at global route, as T23 did.

Setup at global route misses on scan port paths only, beyond three merge
paths of a few picoseconds:

.. code-block:: text

   spare_010_SDFHx1_0 -> scan_out[14]                          -342.2
   u_merge.g_slice[3].u_packer.tag[10]$_DFFE_PP_ -> scan_out[13] -157.2
   scan_in[0] -> spare_000_SDFHx1_0                              -57.5
   u_slice0 -> scan_out[1]                                       -30.9
   scan_in[12] -> u_merge.g_slice[7].u_buffer.entry[520]$_DFFE_PP_ -20.0

Every scan port stands on the south edge between x = 301.6 and 312.6 um,
while each chain starts and ends wherever the stitching order leaves it
(``spare_000_SDFHx1_0`` at x = 6.0 um, ``spare_010`` similarly far), so the
port path crosses up to half the die. With the func budget (356 ps outside
the block) that does not fit. The chains' ends must come near their ports,
or the ports near the chains' ends, in the next run.

Hold at global route is -74.5 ps at FF, 4,189 endpoints, worst again into
``u_merge.g_slice[2]``'s buffer entries, so the views' fix alone does not
close hold after routing.

The detailed route's first pass left 22,174 violations (24 minutes at 14
threads), its first optimization pass 3,702 (about 33 minutes); T23 had
23,001 and 3,848 there on 8 threads. The run was in its second optimization
pass (1,578 violations at 40% of it) when the session ended, about 1 h 30
min into the detailed route, and it ended with the session. It has no
routed database and no sign-off; the next run repeats it from global route.
The placed top after global route is ``rop_top_groute_t25.png`` (cells grey,
M4 and M5 drawn).
