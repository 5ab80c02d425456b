Scan inputs and spare flop outputs behind the scan_en gates (T23, S16)
======================================================================

Since the top's chains were stitched with an AND of ``scan_en`` in front of
every slice chain (``scan_gate_*``, made by ``scan_enable_gate`` in
``flow/lib/dft.tcl``), a top chain that starts with a slice segment begins
at that gate's A pin, and a top flop just ahead of a slice segment drives
that A pin from its QN. Two of the project's checks on T23's final database
predate those gates:

.. code-block:: text

   FAIL scan: scan inputs reach only SI pins                           9 other {scan_in[11]:scan_gate_11_0/A} {scan_in[13]:scan_gate_13_0/A} {scan_in[1]:scan_gate_1_0/A}
   FAIL spare inputs tied, outputs unloaded                  1920 gates, 384 flops, 1152 ties; 2 faults: spare_068_SDFHx1_0/QN loaded, spare_283_SDFHx1_0/QN loaded

Both pass on S16, where no scan input or spare flop meets a gate.

The two spare loads
-------------------

Both spare flops sit in a top chain just ahead of a slice segment. Each QN
net has one load, the A pin of a scan gate, whose B pin is on a branch of
the ``scan_en`` buffer tree and whose output goes only to a slice's
``scan_in`` pin. These are chain links, not functional loads, and no flow
fault lies behind them.

.. table::

   ====================== ================ ================== ============================ ======================
   spare flop             QN net           load               B pin                        gate output
   ====================== ================ ================== ============================ ======================
   ``spare_068_SDFHx1_0`` scan_link_1_226  scan_gate_1_227/A  net31450, on ``scan_en``     ``u_slice0/scan_in[0]``
   ``spare_283_SDFHx1_0`` scan_link_0_1580 scan_gate_0_1581/A net31348, on ``scan_en``     ``u_slice4/scan_in[0]``
   ====================== ================ ================== ============================ ======================

Of the 384 spare flops of T23, 371 drive the next SI pin directly, 11 reach
it through repair buffers, and these 2 reach a slice through a gate.

Fix
---

``scripts/scan_reach.tcl`` walks a scan net forward through buffers (and,
when asked, lockup latches) and names each element that it ends on: the SI
pin of a scan flop, a slice's ``scan_in`` pin behind a scan gate, an output
port, or anything else. A gate counts as a scan gate only if it is an AND2,
its other input is on the ``scan_en`` port's net or a net that buffers drive
from it, and its output reaches, through buffers, one slice ``scan_in`` pin
and nothing else. Both checks use it.

The floorplan check's item is now "scan: each scan input on one SI pin or
scan_en gate". Each scan input must end on exactly one element, an SI pin
or a scan gate, and there must be as many scan inputs as chains. The old
rule also let a scan input end on a slice's ``scan_in`` pin without a gate,
on several pins at once, or on nothing.

The spare check splits its old item in two. "spare inputs tied" keeps the
input rule. "spare outputs unloaded, QN only on chain links" requires a
spare gate's outputs to be unloaded, and a spare flop's QN to be open
(before stitching) or to end, through buffers and lockup latches, on
exactly one SI pin, one scan gate or one ``scan_out`` port. The old rule
took any buffer or latch on the QN net as a link without following it, and
took any port.

.. table::

   ============================== =================== ==============================================================
   database                       before              after
   ============================== =================== ==============================================================
   T23 ``check_floorplan.tcl``    1 of 15 failed      0 of 15 failed, 16 inputs, 7 to a flop, 9 through a gate
   S16 ``check_floorplan.tcl``    0 of 13 failed      0 of 13 failed, 8 inputs, 8 to a flop
   T23 ``check_spares.tcl``       1 of 10 failed      0 of 11 failed, 384 chain links, 2 through a gate
   S16 ``check_spares.tcl``       0 of 12 failed      0 of 13 failed, 118 chain links
   ============================== =================== ==============================================================

Before stitching, on S16's placed database, every spare QN is open and the
spare check passes (118 open). The lines on T23::

   ok   scan: each scan input on one SI pin or scan_en gate            16 inputs, 7 to a flop, 9 through a gate to a slice, 0 other
   ok   spare outputs unloaded, QN only on chain links       0 open, 384 chain links (2 through a scan_en gate to a slice); 0 faults

Shown failing
-------------

``scripts/faults/scan_link_faults.tcl`` puts one fault into the database in
memory, just after the check has loaded it, and then the check runs
unchanged. Nothing is written back. The build folder held links to T23's
and S16's final databases.

.. table::

   ==== =============== ============================================================================
   case check           fault
   ==== =============== ============================================================================
   1    floorplan, T23  ``scan_gate_11_0/B`` moved from the ``scan_en`` tree to ``_00002_``, a
                        functional net
   2    floorplan, T23  ``u_slice7/scan_in[2]`` moved ahead of its gate, onto the gate's input net
   3    floorplan, S16  the D pin of ``g_lane[0].u_lane.blend_mask[0]`` moved onto the buffered
                        ``scan_in[0]``
   4    spares, T23     ``_33219_/A`` (an inverter) moved onto ``spare_068_SDFHx1_0``'s QN net
   5    spares, T23     ``scan_gate_1_227/B`` moved from the ``scan_en`` tree to ``_00002_``
   6    spares, S16     the D pin of ``g_lane[0].u_lane.blend_mask[0]`` moved onto
                        ``spare_000_SDFHx1_0``'s QN net
   ==== =============== ============================================================================

Every case exits 1. The commands and lines, case by case:

.. code-block:: text

   $ FAULT=gate_enable GATE=scan_gate_11_0 CHECK=scripts/check_floorplan.tcl \
       LEVEL=rop_top BUILD_DIR=build/rop_top STAGE=final \
       openroad -no_init -exit -threads 2 scripts/faults/scan_link_faults.tcl
   fault: scan_gate_11_0/B moved to _00002_
   FAIL scan: each scan input on one SI pin or scan_en gate            16 inputs, 7 to a flop, 8 through a gate to a slice, 1 other scan_in[11] to scan_gate_11_0/A, other input off scan_en
   floorplan rop_top on final: utilization 69.7%, 1 of 15 checks failed

   $ FAULT=gate_bypass GATE=scan_gate_11_0 CHECK=scripts/check_floorplan.tcl \
       LEVEL=rop_top BUILD_DIR=build/rop_top STAGE=final \
       openroad -no_init -exit -threads 2 scripts/faults/scan_link_faults.tcl
   fault: u_slice7/scan_in[2] moved to net33017
   FAIL scan: each scan input on one SI pin or scan_en gate            16 inputs, 7 to a flop, 8 through a gate to a slice, 1 other scan_in[11] to u_slice7/scan_in[2], scan_gate_11_0/A, output to nothing
   floorplan rop_top on final: utilization 69.7%, 1 of 15 checks failed

   $ FAULT=input_to_data CHECK=scripts/check_floorplan.tcl \
       LEVEL=rop_slice BUILD_DIR=build/rop_slice STAGE=final \
       openroad -no_init -exit -threads 2 scripts/faults/scan_link_faults.tcl
   fault: g_lane\[0\].u_lane.blend_mask\[0\]$_DFF_P_/D moved to scan_chain0_in
   FAIL scan: each scan input on one SI pin or scan_en gate            8 inputs, 7 to a flop, 0 through a gate to a slice, 1 other scan_in[0] to g_lane\[0\].u_lane.blend_mask\[0\]$_DFF_P_/D, g_lane\[0\].u_lane.landed\[45\]$_DFF_P_/SI
   floorplan rop_slice on final: utilization 52.2%, 1 of 13 checks failed

   $ FAULT=spare_load SPARE=spare_068_SDFHx1_0 LOAD=_33219_ CHECK=scripts/check_spares.tcl \
       LEVEL=rop_top BUILD_DIR=build/rop_top STAGE=final \
       openroad -no_init -exit -threads 2 scripts/faults/scan_link_faults.tcl
   fault: _33219_/A moved to scan_link_1_226
   FAIL spare outputs unloaded, QN only on chain links       0 open, 383 chain links (1 through a scan_en gate to a slice); 1 fault: spare_068_SDFHx1_0/QN to _33219_/A, scan_gate_1_227 to u_slice0/scan_in[0]
   spares rop_top on final: 1 of 11 checks failed

   $ FAULT=gate_enable GATE=scan_gate_1_227 CHECK=scripts/check_spares.tcl \
       LEVEL=rop_top BUILD_DIR=build/rop_top STAGE=final \
       openroad -no_init -exit -threads 2 scripts/faults/scan_link_faults.tcl
   fault: scan_gate_1_227/B moved to _00002_
   FAIL spare outputs unloaded, QN only on chain links       0 open, 383 chain links (1 through a scan_en gate to a slice); 1 fault: spare_068_SDFHx1_0/QN to scan_gate_1_227/A, other input off scan_en
   spares rop_top on final: 1 of 11 checks failed

   $ FAULT=spare_to_data SPARE=spare_000_SDFHx1_0 CHECK=scripts/check_spares.tcl \
       LEVEL=rop_slice BUILD_DIR=build/rop_slice STAGE=final \
       openroad -no_init -exit -threads 2 scripts/faults/scan_link_faults.tcl
   fault: g_lane\[0\].u_lane.blend_mask\[0\]$_DFF_P_/D moved to scan_link_0_543
   FAIL spare outputs unloaded, QN only on chain links       0 open, 117 chain links (0 through a scan_en gate to a slice); 1 fault: spare_000_SDFHx1_0/QN to g_lane\[0\].u_lane.blend_mask\[0\]$_DFF_P_/D, g_lane\[0\].u_lane.cover_zero$_DFF_P_/SI
   spares rop_slice on final: 1 of 13 checks failed

Not checked
-----------

Neither check compares a link with the chain list. That the element after
a spare flop or a scan input is the one that ``reports/scan_chains.tsv``
and the stitching intended, and that the gate feeds the slice chain of the
right index, is left to ``make scan-flush``, which shifts through every
chain. The walk follows buffers by cell name (``BUF*``) and a gate by
``AND2*``. An inverter pair or another gate type in a chain would fail
both checks, which is safe but would need the rule extended. The
``sdc`` item of the top's pending list (no input budget for the scan
inputs in func mode) is a separate matter and is not changed here.
