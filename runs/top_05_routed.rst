Top: pin access, gated clock branches and the first routed top
===============================================================

Runs S15 and T14 to T16. S15 is the slice rebuilt on the flow of this pass;
T15 is the first routed top, with its GDS and the first full sign-off run of
the top.

Pin access on the slices (T14)
------------------------------

The slice's signal pins are single M5 wires on the slice's own M5 tracks
(x = 0.012 + 0.048 k um). The slices stood at x = 25.000, 169.030, 313.060
and 457.090 um, none of them a whole M5 pitch, so every slice pin lay off
the top's M5 tracks. The stand-alone pin access step on T13's clock-tree
database reproduced the stop:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice5/clk (rop_slice).
   ... (the eight clock pins)

The same step on a copy with each slice moved east onto the next whole pitch
(8 to 44 nm) completed with no error in 4 minutes. The floorplan now puts
each slice column on the M5 grid (``flow/rop_top/floorplan.tcl``), and T14,
the top rebuilt on it, went through pin access into detailed routing. That
first version moved the columns east, which made the channels 12.02 um
(T15's ``make check-final``: ``FAIL channels between slices at most 12 um,
widest 12.02 um``); the columns now move west, and the floorplan stage with
its check gives 11.97 um and pin access completes on it, but no top has been
routed on that floorplan yet.

Clock wires in the repair stage
-------------------------------

``cts_repair.tcl`` read the level's clock settings before the constraints,
and the constraints bring in the kit's parasitics, which replaced the M5
clock wire setting with the kit's default. Read that way, T12's registers
sat at 805 ps (mean) over 337 ps, against 725 ps over 252 ps as the tree
stage measured them, and hold repair at the clock-tree stage worked against
those figures. The settings now come after the constraints. The slice was
rebuilt with it (S15): setup +74.8 ps and hold +4.6 ps at sign-off, SIGNOFF
PASS, with 376 fewer cells than S14.

Gated clock branches (T15, T16)
-------------------------------

After the tree, the gated registers of the top (11,676 of 16,269) sat from
555 ps, the free ones from 705 ps (p5 639 against 714 ps), and the enables of
the clock gates were the worst setup paths. ``balance_gated_branches``
(``flow/lib/clock.tcl``) puts buffers in front of each gate whose registers'
mean is early, in three rounds of measuring, until it meets the free
registers' mean. On T15's placed top it added 229 buffers; the tree's
register spread fell from about 250 to 176.5 ps (729 ps mean).

T15's write-back output gate (318 flops) was measured behind a 300 um clock
wire that had no repeaters yet; they came afterwards and left its registers
117 ps early. T16 put the repeaters in before the measuring, from T15's
placement:

.. table::

   ==== ========================== ============ ============ ============
   run  gated branches measured    setup, GR    TNS, GR      hold, GR
   ==== ========================== ============ ============ ============
   T15  before the wire repeaters  -142.2 ps    -4,728 ps    -140.3 ps
   T16  after the wire repeaters   -162.2 ps    -10,476 ps   -117.7 ps
   ==== ========================== ============ ============ ============

(GR: global route.)

T16 was not better as a whole and was stopped in detailed routing; the flow
keeps T15's order. Its worst paths are clock-gate enables of the
distributor's skid stages, behind about ten levels of slice-select logic:

.. code-block:: text

   Startpoint: u_distributor.g_stream[0].u_skid.out_data[131]$_DFFE_PP_
   Endpoint: _40062_ (rising clock gating-check end-point clocked by clk)
     792.9   clock network delay (launch)
    1551.1   data arrival time, at _40062_/ENA
     544.4   clock network delay (capture, gate clock pin)
     -78.0   library setup time
    -162.2   slack (VIOLATED)

A gate's clock pin is early by its own delay and its branch's, so an enable
from a long path cannot meet it by placement or by the tree. This is the RTL
change that the first full pass asks for (see the README, Open).

Routing (T14, T15)
------------------

T14, on 0.25 of every layer's capacity held back in global route, left
27,262 violations after the detailed router's first pass, over half of them
on M2 (eolKeepOut 7,167, shorts 2,692), while global route had used 33% of
M2, 18% of M6 and almost none of M7. The congestion map shows them in the
spine beside the slices' pin rows, in the merge strip and the distributor.
T14 was stopped after its second pass (4,779 violations). T15 holds back
0.5 of M2, 0.35 of M3 and M4 and 0.15 above: global route used 38% of M2,
24% of M3 and M6, no overflow, and the detailed router went 21,332, 3,449,
2,496, 103, 6, 6, 1, 1, 0 over nine passes, 1 h 44 min on 8 threads (peak
19.9 GB). Antenna check: 0 nets.

The routed top of T15 is ``rop_top_final.png`` (M4 to M7; the spine's
wiring in blue is M6).

Sign-off of the top (T15)
-------------------------

``signoff run signoff/rop_top.toml`` on T15's final database and GDS, with
the slice's S15 run passing on the same slice GDS. What failed, with the
report's own lines:

.. code-block:: text

   FAIL  slack
     fail setup/func/SS: -0.077525 ns, wb0_ready to _52277_/ENA; 8 of 33797 endpoints miss
     fail hold/func/SS: -0.095289 ns, u_distributor.g_stream[0].u_skid.out_data[29]$_DFFE_PP_/QN
          to u_distributor.g_stream[0].u_skid.skid_data[40]$_DFF_P_/SI; 826 of 33792 endpoints miss
     fail hold/func/FF: -0.07858 ns; 4673 of 33792 endpoints miss
   FAIL  electrical
     fail slew/func/SS: 39 pins over; worst scan_chain14_out_buffer/A 2.031 ns (at most 0.32)
     fail capacitance/func/SS: 6 pins over; worst spare_008_SDFHx1_0/QN 76.92 fF (at most 46.08)
   FAIL  ir
     fail drop/VDD: 2.1031 % (at most 2), 14.7 mV at clkbuf_4_10__f_clk_regs (591.084, 74.25)
     fail drop/VSS: 20.558 % (at most 2), 144 mV at delaybuf_25_clk (363.366, 89.1)
   FAIL  crossings, equiv, rtl (configuration; see below)

- Slack: the top is routed without a repair after global route, and hold
  repair at the clock-tree stage stopped at its budget of 10% of the cells
  (6,193 buffers, 7,815 endpoints missing before it). The setup misses are
  the write-back gate's enable from the ``wb0_ready`` port.
- Electrical: the scan chains' output buffers stand at the ports, far from
  the last flop of their chain, and a few heavily loaded flop outputs were
  never repaired after routing.
- IR: every instance over 20 mV of VSS drop lies in the first or the last
  row of the spine (y = 89.10 um and 146.88 um), beside the slice rows. On
  the floorplan database the VSS rail at y = 89.10 um had 16 vias to the
  straps between x = 30 and 450 um, against 235 on every other rail: the
  slices' power-grid halo (1.08 um) ended the straps exactly on that rail.
  With a halo of 0.54 um the rail gets 235 vias on the floorplan stage; no
  top has been routed with it yet.
- crossings: eight scan inputs that enter a slice chain directly were
  reported as unlisted crossings into ``u_slice*.scan_in`` in the
  functional mode. They now have a ``static`` entry with its reason, and
  ``signoff run --only crossings`` on T15 passes (10 of 10).
- equiv and rtl: the slices' ``scan_in`` pins are tied low in the RTL and
  stitched in the layout, so 64 macro inputs differ. Listing them under
  ``[[inserted]]`` ports was tried and refused ("u_slice*/scan_in* matches
  no port of the final netlist": the entry takes top ports only). A gate on
  ``scan_en`` in front of each slice scan input at stitching would make them
  equal in the functional mode; it needs a top run from the scan stage.
- levels: "rop_slice: no run of its own has judged this GDS". The slice's
  final stage had run again inside the top's make (its stamp had changed
  with a flow file that does not touch the slice), so its GDS carried a new
  date; the slice's sign-off run was repeated on that GDS (S15b: SIGNOFF
  PASS, the same setup and hold slacks), and ``signoff run --only levels``
  on T15 then passes.
- Passed: lock, design, bench (15 of 15), size, placement, coverage (100%
  lines, 99.6% branches), structure, grid, parasitics, corners, macros,
  power (31.7 mW for the top's own logic at TT), lvs, routing (0 router
  violations), gatesim (22 of 22), constrained, exceptions, sdc, mutants
  (93.3%, 90% in control), drc (0 judged on 308 of 1,536 windows), goals.

Flat timing (T15 with S15)
--------------------------

``scripts/flat/flat_timing.tcl`` links both final netlists, reads the top's
sign-off extraction of the corner and the slice's for each of the eight
copies by instance path, and applies the top's constraints of the mode:

.. code-block:: text

   FAIL flat func SS: setup -97.2 ps, TNS -479.1 ps, hold -95.3 ps
   FAIL flat func FF: setup 123.1 ps, TNS 0.0 ps, hold -78.6 ps
   FAIL flat shift SS: setup 505.8 ps, TNS 0.0 ps, hold -28.7 ps
   FAIL flat shift FF: setup 713.5 ps, TNS 0.0 ps, hold -54.0 ps

Flat setup at SS is 19.7 ps worse than the top's own run (-77.5 ps). Its
worst paths are the enables of the distributor's skid-stage gates
(``_40062_``, ``_39536_``, ``_38484_``), as in T16, and the write-back gates'
enables from ``wb1_ready``. ``reg_ack`` misses by 51.7 ps here and not in the
top's own run; its budget follows the registers' mean clock arrival, which
in the flat run takes in the slices' registers too (not examined further).
The worst hold paths are the top's own.
