Floorplan and CI checks, shown failing
======================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan targets, and ``flow/stages/checks.tcl`` is the CI
gate after global placement. Each was run once on a deliberately wrong input
in a scratch copy under ``build/flow_dev/`` (never committed) to see it fail.

Slice outline narrowed to 110 um (``die_width`` in a scratch copy of
``flow/rop_slice/setup.tcl``), floorplan rebuilt, then checked:

.. code-block:: text

   ok   routing layers: flow setting                                   max_layer M6
   ok   routing layers: pins at or below M6                            highest pin layer M5
   FAIL utilization near 52%                                           58.2%
   FAIL outline 3:2, long edge horizontal                              110.0 x 83.0 um, ratio 1.325
   ok   pins on the north edge                                         0 elsewhere
   ok   SRAM lane pairs mirrored about their channel                   8 SRAMs;
   floorplan rop_slice on 2_floorplan: utilization 58.2%, 2 of 6 checks failed

The CI checks, each on the globally placed slice (exit 1 in every case):

.. table::

   ========================================== ================================================
   fault put in                               first lines reported
   ========================================== ================================================
   SDC line naming a missing port             ``sdc: [WARNING STA-0366] port 'no_such_port' not found.``
   SDC without its output delays              ``check_setup: Warning: There are 72 unconstrained endpoints.``
   SRAM moved onto its neighbour, unfixed     ``macro ...g_ram[1]... is PLACED, not fixed`` and ``macros ... overlap``
   repair cells without supplies              ``supply pin place6754/VSS is not on a GROUND net`` (the real fault of ``slice_03_ci_supplies``)
   ========================================== ================================================

The scan items added at RTL freeze, on the slice's clock-tree database
before the chains are stitched (``STAGE=4_1_tree``, run S13), where every
scan input still sits on a tie cell:

.. code-block:: text

   FAIL scan: flops stitched                                           5003 on a tie or open spare_037_SDFHx1_0 spare_036_SDFHx1_0 spare_035_SDFHx1_0
   floorplan rop_slice on 4_1_tree: utilization 53.5%, 1 of 12 checks failed

On the globally placed database, which CI checks, the chains are not yet
stitched, so the script checks the flow's chain plan there and says so:

.. code-block:: text

   skip scan: chains are stitched on the built clock tree, after 3_1_global
   ok   SLVT at most 32% of cells                                      13.4% of 20004
   ok   scan: every register a scan flop                               0 plain
   ok   scan: enables on the scan port                                 0 off
   ok   scan: 8 chains planned                                         clk 8
