Both levels placed on the final trial netlist
=============================================

The last run of this pass, on the RTL with resolve read-ahead, the tile
header's group count and 14 pixel credits (``make place-slice abstract-slice
place-top groute-top groute-slice``, 8 threads). The slice was placed first,
its LEF and SS, TT and FF views were written one corner a session, and the
top was placed on them. Timing is setup at SS with 5% derates and 27 ps setup
uncertainty, clocks ideal, so the hold figures say little yet.

.. table::

   ============================ ============ ============
   figure                       rop_slice    rop_top
   ============================ ============ ============
   WNS at placement             +45.9 ps     +23.0 ps
   TNS at placement             0            0
   WNS at global route          +15.9 ps     +7.0 ps
   global-route overflow        0            0
   max slew, cap, fanout        0            0
   utilization                  57.4%        67.0% (slices as macros)
   standard cells               19,487       45,485
   tie cells, one per SI        5,406        15,944
   scan flops SDFHx1            4,885        15,942
   clock gates ICGx1            38           160
   SLVT share                   13.7%        22.9%
   Change 1 reserve             643.4 ps     n/a
   ============================ ============ ============

The top's worst path at placement runs from the ``wb0_ready`` pin, with its
445 ps input delay, into the register that reports a tile's last beat as sent:

.. code-block:: text

   Startpoint: wb0_ready (input port clocked by clk)
   Endpoint: u_merge.g_stream[0].u_arbiter.tile_sent[0]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                         445.0  445.0 ^ input external delay
        1    2.1   18.0    4.9  449.9 ^ wb0_ready (in)
                   18.1    0.0  449.9 ^ input16617/A (BUFx4_ASAP7_75t_L)
        1    3.9   20.7   33.0  482.9 ^ input16617/Y (BUFx4_ASAP7_75t_L)
                   21.1    1.5  484.4 ^ place28171/A (BUFx5_ASAP7_75t_L)
        1   13.0   38.4   37.0  521.3 ^ place28171/Y (BUFx5_ASAP7_75t_L)
                   56.6   14.2  535.6 ^ wire30835/A (BUFx6f_ASAP7_75t_L)
        2   10.7   28.5   33.5  569.1 ^ wire30835/Y (BUFx6f_ASAP7_75t_L)
                   40.5    9.9  579.0 ^ _51206_/C (AND4x1_ASAP7_75t_SL)
        1    5.6   69.3   54.3  633.3 ^ _51206_/Y (AND4x1_ASAP7_75t_SL)
                   69.7    3.1  636.4 ^ place25888/A (BUFx3_ASAP7_75t_L)
        1    6.0   31.2   39.5  675.9 ^ place25888/Y (BUFx3_ASAP7_75t_L)
                   32.4    3.4  679.3 ^ place25887/A (BUFx6f_ASAP7_75t_L)
        1   11.8   28.9   30.0  709.3 ^ place25887/Y (BUFx6f_ASAP7_75t_L)
                   45.1   11.7  721.0 ^ wire28502/A (BUFx6f_ASAP7_75t_L)
        4   12.2   30.4   32.4  753.4 ^ wire28502/Y (BUFx6f_ASAP7_75t_L)
                   47.0   12.2  765.6 ^ _51210_/C (AND3x1_ASAP7_75t_R)
        1    0.7   20.5   44.6  810.1 ^ _51210_/Y (AND3x1_ASAP7_75t_R)
                   20.5    0.0  810.2 ^ u_merge.g_stream[0].u_arbiter.tile_sent[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t
                                810.2   data arrival time
   
                    0.0  889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock network delay (ideal)
                         -27.0  862.0   clock uncertainty
                           0.0  862.0   clock reconvergence pessimism
                                862.0 ^ u_merge.g_stream[0].u_arbiter.tile_sent[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_7
                         -28.8  833.2   library setup time
                                833.2   data required time
   -------------------------------------------------------------------------
                                833.2   data required time
                               -810.2   data arrival time
   -------------------------------------------------------------------------
                                 23.0   slack (MET)

At global route the worst path is the distributor's: a skid stage's tile
address through the steering function and the slice arbiter into the credit
counter, 16 gates:

.. code-block:: text

   Startpoint: u_distributor.g_stream[2].u_skid.out_data[133]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_distributor.credit_count[31]$_SDFF_PN1_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_distributor.g_stream[2].u_skid.out_data[133]$_DFFE_PP_/CLK (SDFHx1_ASAP
        1    2.0   37.8   63.8   63.8 ^ u_distributor.g_stream[2].u_skid.out_data[133]$_DFFE_PP_/QN (SDFHx1_ASAP7
                   37.8    0.3   64.1 ^ _39425_/A (INVx3_ASAP7_75t_R)
      ...
                                826.9   data arrival time
   
                    0.0  889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock network delay (ideal)
                         -27.0  862.0   clock uncertainty
                           0.0  862.0   clock reconvergence pessimism
                                862.0 ^ u_distributor.credit_count[31]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
                         -28.0  834.0   library setup time
                                834.0   data required time
   -------------------------------------------------------------------------
                                834.0   data required time
                               -826.9   data arrival time
   -------------------------------------------------------------------------
                                  7.0   slack (MET)

The slice's worst path is still the closing queue of the slot table:

.. code-block:: text

   Startpoint: u_slot_table.queue_count[1]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slot_table.queue[5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_slot_table.queue_count[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        7    4.7   60.6   79.8   79.8 v u_slot_table.queue_count[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                   60.6    0.2   80.0 v _32486_/B (AND3x1_ASAP7_75t_R)
   ...
                         -27.0  862.0   clock uncertainty
                           0.0  862.0   clock reconvergence pessimism
                                862.0 ^ u_slot_table.queue[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.6  834.4   library setup time
                                834.4   data required time
   -------------------------------------------------------------------------
                                834.4   data required time
                               -788.5   data arrival time
   -------------------------------------------------------------------------
                                 45.9   slack (MET)

The Change 1 reserve, from the FIFO head to the lane operation valid
register, is 643.4 ps against the 400 ps that the A1 zero-coverage detect
needs (design review R8), in ``build/rop_slice/reports/3_place_change1.rpt``.

Utilization of the slice is 57.4% against the 52% target of RTL freeze, so the
outline will grow to about 127 x 85 um then. Not run in this pass: clock
trees, hold repair, detailed routing, scan stitching and spare cells.
