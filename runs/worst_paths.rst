Worst paths
===========

Excerpts of the worst paths of the signed-off slice (run S14, from
``signoff run``'s timing reports, times in ns), of the top at its clock
tree stage (run T12, from the flow's reports, times in ps) and of the first
routed top (run T15, from ``signoff run``'s reports, times in ns). The
worst paths of run R2, the signed-off slice and top from one ``make
signoff``, are in ``worst_paths_r2.rst``.

Slice, setup at SS
------------------

The resolve read-ahead: from the tile slot of the pass being resolved to the
next read's lead flag, about twenty gates, launched from a gated clock branch.

.. code-block:: text

   Startpoint: u_resolve.tile_slot[1]$_DFFE_PP_
   Endpoint: u_resolve.read_lead[1]$_SDFF_PN0_
        2    9.9033    0.0494    0.0241    0.0241 ^ clk (in)
        1    2.3991    0.0400    0.0343    0.1962 ^ _31644_/GCLK (ICGx1_ASAP7_75t_R)
        2    2.1444    0.0399    0.0703    0.3435 ^ u_resolve.tile_slot[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6280    0.0172    0.0292    1.0270 ^ _30977_/Y (AND2x2_ASAP7_75t_R)
                                           1.0270   data arrival time
        2    8.7676    0.0446    0.0178    0.9068 ^ clk (in)
                                           1.0600   data required time
                                           1.0600   data required time
                                          -1.0270   data arrival time
                                           0.0330   slack (MET)

Slice, hold at FF
-----------------

.. code-block:: text

   Startpoint: u_intake.storage[4][27]$_DFFE_PP_
   Endpoint: u_intake.storage[2][9]$_DFFE_PP_
                                           0.1779   data arrival time
                                           0.1699   data required time
                                           0.1699   data required time
                                          -0.1779   data arrival time
                                           0.0081   slack (MET)

Slice, the Change 1 reserve
---------------------------

From the intake FIFO head to the lane operation valid, on the routed slice
with its extracted parasitics at SS (the reserve is 400 ps):

.. code-block:: text

   Startpoint: u_intake.head_valid$_SDFFE_PN0P_
   Endpoint: u_issue.issue_valid$_SDFF_PN0_
           596.9   slack (MET)

Top, setup at SS after the clock tree
-------------------------------------

Clock-gate enable checks, where the gates are clocked some 280 ps before the
registers that launch their enables (see ``top_04_first_route``):

.. code-block:: text

   Startpoint: wb0_ready (input port clocked by clk)
   Endpoint: _52277_ (rising clock gating-check end-point clocked by clk)
                               -155.0   slack (VIOLATED)
   Startpoint: u_distributor.g_stream[0].u_skid.out_valid$_SDFFE_PN0P_
   Endpoint: _38484_ (rising clock gating-check end-point clocked by clk)
                               -132.4   slack (VIOLATED)

Routed top, setup at SS (T15)
-----------------------------

The write-back output gate's enable, from the ``wb0_ready`` port (budget
0.445 ns after the registers' mean clock arrival) to a clock gate whose clock
pin is 0.36 ns ahead of its registers:

.. code-block:: text

   Startpoint: wb0_ready (input port clocked by clk)
   Endpoint: _52277_ (rising clock gating-check end-point clocked by clk)
        1    6.6643    0.0358    0.0176    1.1974 ^ wb0_ready (in)
                       0.0461    0.0042    1.3121 ^ _52277_/ENA (ICGx1_ASAP7_75t_R)
                                           1.3121   data arrival time
                       0.0131    0.0001    1.3309 ^ _52277_/CLK (ICGx1_ASAP7_75t_R)
                                -0.0694    1.2346   library setup time
                                          -0.0775   slack (VIOLATED)

Routed top, hold at FF (T15)
----------------------------

A scan-chain link from a gated register to a free one 0.11 ns later on the
tree; hold repair at the clock-tree stage stopped at its buffer budget
before it reached these:

.. code-block:: text

   Startpoint: u_distributor.g_stream[1].u_skid.out_data[108]$_DFFE_PP_
   Endpoint: u_distributor.g_stream[1].u_skid.skid_data[100]$_DFF_P_
                       0.0110    0.0014    0.3639 ^ u_distributor.g_stream[1].u_skid.out_data[108]$_DFFE_PP_/CLK
        2    1.4860    0.0153    0.0295    0.3934 v u_distributor.g_stream[1].u_skid.out_data[108]$_DFFE_PP_/QN
                       0.0062    0.0001    0.4089 v u_distributor.g_stream[1].u_skid.skid_data[100]$_DFF_P_/SI
                       0.0184    0.0026    0.4751 ^ u_distributor.g_stream[1].u_skid.skid_data[100]$_DFF_P_/CLK
                                 0.0065    0.4875   library hold time
                                          -0.0786   slack (VIOLATED)

