Second pass of the top: make signoff, distributor queues, clock-tree fixes
==========================================================================

Runs S16 and T18 to T21.

make signoff from a clean checkout (S16, T21)
---------------------------------------------

``make signoff`` ran on a clean clone of commit 8b5bd8b with an empty
build folder: the slice and the top from synthesis to GDS, the slice's views
one corner a session, ``signoff run`` at both levels, then ``check-final``,
``check-spares``, ``flat-timing``, ``fourstate`` and ``scan-flush``. It took
about three hours on 8 threads and ended with "failed: signoff run
signoff/rop_top.toml; make flat-timing".

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rop_top (not signed off): 23 passed; failed: record; open: equiv, rtl, ir, slack, clocks, electrical
   fail setup/func/SS: -0.073538 ns, u_distributor.g_stream[1].u_skid.out_data[132]$_DFFE_PP_/QN to _38484_/ENA; 23 of 33797 endpoints miss
   fail hold/func/FF: -0.089768 ns, u_merge.g_slice[2].u_buffer.read_select[13]$_SDFFE_PN0P_/QN to u_merge.g_slice[2].u_buffer.entry[137]$_DFFE_PP_/SI; 5034 of 33792 endpoints miss
   fail port_skew/func/SS/clk: 0.05916 ns (at most 0.04445); 785 of 1942 port registers over
   fail drop/VDD: 17.001 % (at most 2), 119 mV at u_slice1 (234.975, 41.937)
   fail drop/VSS: 17.787 % (at most 2), 125 mV at u_slice1 (234.975, 44.253)
   fail power_mw: 744.79, recorded as 31.715 (within 0.634)
   FAIL flat func SS: setup -81.5 ps, TNS -670.1 ps, hold -45.2 ps
   FAIL flat func FF: setup 133.2 ps, TNS 0.0 ps, hold -89.8 ps
   FAIL flat shift SS: setup 606.5 ps, TNS 0.0 ps, hold -15.7 ps
   FAIL flat shift FF: setup 750.4 ps, TNS 0.0 ps, hold -41.0 ps

S16 repeats S15 exactly (setup +74.8 ps, hold +4.6 ps, 89.1 mW). T21 is the
first top on the floorplan with the slice columns on the M5 grid and the
power grid's halo of 0.54 um: the channels are 11.97 um (``check-final``
passes), drc passes (0 judged), and the VSS drop in the spine's first and
last rows is gone. The slices' power now counts at the top: ``signoff``
takes each slice's own run (89.1 mW) once that run has judged the slice's
GDS, so the top's total is 744.8 mW against 31.7 mW in T15, and ``record``
fails on that figure. With it the drop is 17.0% (VDD) and 17.8% (VSS),
worst at the slices' centres. The M6 to M7 vias onto each slice are the same
as in T15 (192 on VDD and 204 on VSS for ``u_slice1``), so the drop comes
from the grid above the slices (M8 and M9 straps of 1.6 um at 25 um, one
source point a bump) carrying about 4.9 W/mm2. That is open.

The scan flush passed on both levels' final databases (8 of 8 and 16 of 16
chains), ``fourstate`` passed, and the spare cells' check passed (top
2.3%, worst 11.1 um).

Clock-gate enables: distributor head queues (T18)
-------------------------------------------------

The RTL change that the first pass asked for went in at commit 7d6e039. The
distributor's skid stages became head queues of two entries whose data
loads depend only on each entry's used flag, and each entry keeps its slice
decoded on entry. The write-back output registers keep their enable as a
mux in front of D (``clock_gate_skip_modules``), since ``wbN_ready`` comes
from a port. The top bench gave the same figures, and a co-simulation
against the skid version (``scripts/cosim/run.sh``) ran 200,000 cycles with
random resets, holds and credits with no mismatch. It fails (4,525
mismatches in 5,000 cycles) with a queue whose ready ignores hold. The top
bench's mutants passed on this RTL (the same four survivors as in T15).

T18 (commit 7d6e039) met setup at placement (+0.2 ps after the tree's
repair, from -121.1 ps in T17), and its hold repair stopped after 172
buffers with -57.9 ps left ("Unable to repair all hold checks within
margin"). At global route:

.. code-block:: text

   Startpoint: u_distributor.g_stream[2].u_queue.read_pointer$_SDFF_PN0_
   Endpoint: u_distributor.slice_data[874]$_DFF_P_
    14   17.3  217.5  157.9  937.0 ^ ...read_pointer$_SDFF_PN0_/QN
     7   26.9   26.2   33.5 1075.5 v wire41676/Y
    41   59.5  104.0   63.3 1241.9 v place28212/Y
                            -120.0   slack (VIOLATED)

The pointer reached its 160 bit selects through an inverter and five
buffers (300 ps). Commit ef3a84c gives each group of 16 bits its own copy of
the pointer (kept apart in synthesis), and T18 was stopped in detailed
routing.

Clock-tree stage fixes (T19, T20)
---------------------------------

T19 (commit ef3a84c) stopped in its scan stage: "scan flop
u_merge.g_slice[0].u_buffer.entry[100]$_DFFE_PP_ has no clock port behind
it". The clock gate ``_43576_`` had its clock pin on the clock net on the
placed database and none after ``clock_tree_synthesis`` ("Clock net clk for
macros has 161 sinks" for 162 gates). The tree stage now connects such a pin
to the earliest ungated tap near it (FLW-0124) before the gated branches'
balance.

T20 then stopped in its repair stage: "[ERROR DPL-0036] Detailed placement
failed" on ``wire33044``, a repeater beyond the placer's default reach. The
stage now repeats the placement with a longer reach (FLW-0153). T20's
clock-tree stages then ended with setup +2.0 ps and hold +9.3 ps at
placement estimates, after 5,292 hold buffers (hold budget 20%), and 10.0
ps in shift after 79 more. T20 was not routed in this pass.

Not done in this pass
---------------------

- No top with the head queues has been routed or signed off. HEAD's top
  (T20's flow) is the one to route next.
- The repair on the routed top (``make repair-top``) was tried only up to
  its incremental global route, on T15's routed database (3,421 hold
  buffers, stopped at its 5% budget, 7,606 nets to route again). It is not
  in the top's chain.
- ``runs/signoff.csv`` still holds T15's top figures, so ``record`` fails
  on the power figure until a top run is recorded again.
