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
