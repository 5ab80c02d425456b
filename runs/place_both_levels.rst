Both levels placed on their floorplans
======================================

The slice and the top through placement at 889 ps, scan flops and clock
gates in, timed at SS with the constraints' 5% derates and 27 ps setup
uncertainty. Clocks are still ideal, so the hold figures say little. The top
reads the placed slice as its abstract: the LEF and the SS view from
``make abstract-slice``, written without port drivers in a session with one
corner. The figures are from the RTL as it stood at the last run (the slice
with 4,845 flops), one revision after the run of row S4 and T6 in
``runs.rst``.

.. table::

   ============================ ============ ============
   figure                       rop_slice    rop_top
   ============================ ============ ============
   WNS at placement             +55.4 ps     +51.2 ps
   TNS at placement             0            0
   WNS at global route          +20.4 ps     -12.7 ps
   TNS at global route          0            -15.5 ps
   global-route overflow        0            0
   hold (ideal clocks)          +19.6 ps     +19.9 ps
   max slew, cap, fanout        0            0
   utilization                  57.2%        66.6% (slices as macros)
   standard cells               19,359       43,326
   tie cells, one per SI        5,366        14,776
   scan flops SDFHx1            4,845        14,774
   clock gates ICGx1            38           144
   SLVT share                   19.5%        22.4%
   Change 1 reserve             643.6 ps     n/a
   ============================ ============ ============

Cells and the SLVT share leave out welltaps and the tie cells. Every scan
input has its own tie until the chains are stitched, so the ties go away
then. The Change 1 reserve is the worst setup slack from the intake FIFO head
(``u_intake.head_*``) to the operation valid register (``u_issue.issue_valid``),
against the 400 ps that A1 needs.

Slice worst path, inside ``rop_slot_table``: the closing-queue count
selecting the queue entry to write, 22 gates, also the worst at global route
(+20.4 ps).

.. code-block:: text

   Startpoint: u_slot_table.queue_count[2]$_SDFF_PN0_
   Endpoint: u_slot_table.queue[3]$_DFFE_PP_
    4 2.7 46.0 69.1  69.1 ^ u_slot_table.queue_count[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    1 0.8 20.6 44.5 113.8 ^ _32258_/Y (AND3x1_ASAP7_75t_R)
    ...
    1 0.6 14.2 35.7 787.6 v _32250_/Y (AO21x1_ASAP7_75t_R)
                    787.7   data arrival time
                    843.0   data required time
                     55.4   slack (MET)

Top worst path at placement: ``wb0_ready`` into the write-back arbiter of
stream 0 (``u_merge.g_stream[0].u_arbiter.tile_sent``), 445 ps of input
delay and 337 ps inside, most of it repeaters from the pin to the arbiter.

.. code-block:: text

   Startpoint: wb0_ready (input port clocked by clk)
   Endpoint: u_merge.g_stream[0].u_arbiter.tile_sent[3]$_SDFF_PN0_
                    445.0   input external delay
    1  3.9 20.5 32.4 481.0 ^ input15449/Y (BUFx4_ASAP7_75t_L)
    1 14.3 22.5 32.0 662.2 ^ place24228/Y (BUFx10_ASAP7_75t_L)
    1  0.7 21.6 45.8 781.5 ^ _48268_/Y (AND3x1_ASAP7_75t_R)
                     51.2   slack (MET)

Top worst path at global route: the merge's branch of the core reset
pipeline to the round-robin state of write-back stream 1, 13 stages of which
9 are buffers on the reset net.

.. code-block:: text

   Startpoint: u_reset_pipe.g_branch[5].g_chain.chain_n[1]$_DFF_P_
   Endpoint: u_merge.g_stream[1].u_arbiter.u_arbiter.priority_onehot[2]$_SDFFE_PN0P_
    1  7.5 101.8 97.2  97.2 ^ u_reset_pipe.g_branch[5].g_chain.chain_n[1]$_DFF_P_/QN
    8 20.5  19.8 37.7 150.3 v wire27512/Y (BUFx16f_ASAP7_75t_R)
   35 37.4  82.9 76.0 575.3 v place25099/Y (BUFx5_ASAP7_75t_L)
   26 27.5 131.6 94.9 698.2 v place25097/Y (BUFx2_ASAP7_75t_L)
                    854.8   data arrival time
                    842.1   data required time
                    -12.7   slack (VIOLATED)

The last register of that branch was placed at (287, 10) um, in the channel
between slice columns 1 and 2 next to the ``rst_n`` pin, while the merge it
resets lies in the east strip some 370 um away. The branch has two registers,
and both sit by the reset synchronizer. Either a deeper branch for the merge
in ``rop_reset_pipe`` or a placement region for the branch's last register
beside the merge would end it. The distributor's arbitration path of the
earlier runs (``u_distributor.g_stream[*].u_skid.out_data`` through the
steering and the slice arbiters to the clock gate of the next skid load, 13
gates) follows at +35.9 ps at global route.

Not run in this step: clock tree, hold repair at FF, detailed routing, DRC,
and scan stitching.
