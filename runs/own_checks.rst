The project's own checks, shown failing
=======================================

Each of the project's own checks was run once on a deliberately wrong input,
in a scratch copy under ``build/`` (never committed), to see it fail. The
floorplan and CI checks are in ``floorplan_checks.rst``, and the scan
input and spare output rules behind the ``scan_en`` gates in
``scan_link_checks.rst``.

.. table::

   ======================== ============================================ ==============================================
   check                    wrong input                                  result
   ======================== ============================================ ==============================================
   ``make fourstate``       RTL copy with ``next_valid <= 1'b0;``        ``UNKNOWN quad_credit``, ``pix_valid``,
                            removed from ``rop_intake.sv``               ``pix_header`` in the slice; every top run
                                                                         fails on ``reg_rdata``; exit 1
   ``make fourstate``       RTL copy with ``out_valid``'s reset          ``UNKNOWN wb0_valid`` and ``wb1_valid``
                            removed in ``rop_skid.sv``
   ``make scan-flush``      slice netlist with one chain's first SI      chain 0 "fits no delay"; exit 1
                            tied to 0
   ``make scan-flush``      the same SI moved to another net             chain 0 "fits 587 cycles" in place of 611
   ``make scan-flush``      chain 3 listed as 612 flops                  count check and chain 3 fail, "fits 611
                                                                         cycles"
   ``check_spares.tcl``     slice with 9 clusters near (60, 55) um       6 FAIL, worst 16.5 to 16.8 um
                            removed
   ``check_spares.tcl``     slice with every other cluster removed       area FAIL (1.45%)
   ``check_spares.tcl``     Change 1 group moved 8 um                    FAIL at 8.79 um
   ``check_spares.tcl``     one tie input cut, one SE cut, one spare     the three matching items FAIL
                            flop made dont_touch
   ``check_spares.tcl``     T23's final database, which has no spare     clock check FAIL, "none on reg_clk"
                            flop on ``reg_clk``
   ``check_spares.tcl``     top at ``4_2_scan`` with a spare NAND2's A   load check FAIL on
                            on a spare flop's QN                         ``spare_014_NAND2xp5_0/A`` and
                                                                         ``spare_014_SDFHx1_0/QN``
   ``spare_inventory.tcl``  slice S16 with one spare flop's SI cut       "chain 2 is open before
                                                                         spare_001_SDFHx1_0/SI"; exit 1
   ``spare_inventory.tcl``  slice S16 with a Change 1 NOR4 input and a   both rows ``wired``, "A from
                            spare flop's D on ``head_data`` nets         head_data[0]" and "D from head_data[1]"
   ======================== ============================================ ==============================================

On the real databases (runs S14 and T12): the four-state run passes at both
levels with 0 unknowns (slice 1,290 cycles; top three runs, each reset first
alone and together); the scan flush passes all 8 slice chains (625 or 626
flops each, 1,384 shift cycles) and all 16 top chains on T13 (8,734 shift
cycles), after it had found two flops counted twice at the top in T12 (see
``top_04_first_route``); the spare check passes at the slice (2.34%, worst
6.7 um, Change 1 group within 2.9 um of the FIFO head's centroid) and at the
top on T13 (2.30%, worst 11.1 um). The flat timing script has not run, since the top is not
routed.
