Hand-off views of S16
=====================

``make handoff`` collects the views of one level's final database into
``build/handoff/REVISION/LEVEL``. It only reads the level's build folder
(``HANDOFF_FROM``) and the sign-off command's output for it
(``HANDOFF_SIGNOFF``), so A1 runs it on its own folders with
``REVISION=A1``. It was run on the slice of S16, read from a copy of that
run's build folder that was not written to::

    make handoff LEVEL=rop_slice HANDOFF_FROM=<S16>/rop_slice HANDOFF_SIGNOFF=<S16>/signoff/rop_slice

It took 1 min 44 s on two threads, in five OpenROAD sessions: one Liberty
view per corner (with the LEF at SS) and one SDC per mode.

.. table::

   ======================== =========================================================== ============
   file                     source                                                      size
   ======================== =========================================================== ============
   ``rop_slice.gds``        ``final.gds``                                               33.9 MB
   ``rop_slice.lef``        ``write_abstract_lef`` on ``final.odb``                     41.5 kB
   ``rop_slice.v``          ``final.v``                                                 4.5 MB
   ``rop_slice_SS.lib``     ``write_timing_model``, SS corner, func constraints         187 kB
   ``rop_slice_TT.lib``     the same at TT                                              187 kB
   ``rop_slice_FF.lib``     the same at FF                                              187 kB
   ``rop_slice_SS.spef``    sign-off ``parasitics/SS.spef``                             35.6 MB
   ``rop_slice_TT.spef``    sign-off ``parasitics/TT.spef``                             35.6 MB
   ``rop_slice_FF.spef``    sign-off ``parasitics/FF.spef``                             35.6 MB
   ``rop_slice.func.sdc``   ``write_sdc`` after the func constraints                    113 kB
   ``rop_slice.shift.sdc``  ``write_sdc`` after the shift constraints                   122 kB
   ``SHA256SUMS``           checksums of the views
   ``SOURCES``              database, parasitics, Liberty source and commit
   ======================== =========================================================== ============

The Liberty views are written as the slice's abstract is, without the SDC's
port drivers and one corner a session. The SDC files are written back out
by OpenROAD after the mode's constraints are read on the final database at
SS and FF, because the constraints take their port budgets from a register
that the sign-off helper picks on the built tree; the written files name it
(``u_slot_table.slot_color[89]$_DFFE_PP_/CLK``) and need no helper. Both
SDC files read back in OpenSTA on the handed-off netlist with the SS
libraries, with no warning beyond the kit's own and the physical-only cells
that have no Liberty. The kit's extraction rules have one corner, so the
three SPEF files carry the same parasitics.

Liberty on extracted or read-back parasitics
--------------------------------------------

With ``HANDOFF_PARASITICS=extract`` the Liberty views are written after an
``extract_parasitics`` in the session, as ``flow/stages/abstract.tcl``
writes the slice's abstract. These views equal S16's abstract at all three
corners, apart from the header. With the default, the sign-off SPEF is read
instead, and the views differ from the abstract in nearly every timing arc.
The cause is that ``extract_parasitics`` fills the database but does not
annotate timing. In the extracting session ``report_parasitic_annotation``
finds 23,405 unannotated drivers, against 759 once the SPEF is read::

    extract                                 SPEF read back
    Net clk  Wire capacitance: 0.000        Net clk  Wire capacitance: 5.496-5.496
    Found 23405 unannotated drivers.        Found 759 unannotated drivers.
    clkbuf_0_clk/Y  23.4                    clkbuf_0_clk/Y  34.9

.. table::

   ====== ======================== ================== =========================================
   corner ``clk`` pin capacitance  arcs over 5 ps     largest arc difference
          (SPEF, extract)          apart, of 688
   ====== ======================== ================== =========================================
   SS     10.03 fF, 4.53 fF        677                50.0 ps (``quad_data[62]`` hold, fall)
   TT     10.39 fF, 4.89 fF        688                45.8 ps
   FF     10.95 fF, 5.45 fF        688                47.6 ps
   ====== ======================== ================== =========================================

The hand-off therefore uses the SPEF. The slice's own abstract, on which
the top is built and signed off, and the timing reports of the final and
routed repair stages, come from the same unannotated extraction. Against
the views on the SPEF, the abstract's input setup times are up to 48 ps
too long at SS and its input hold times up to 50 ps too short at SS and
40 ps at FF. Its clock-to-output tables were not compared. We changed no
stage script here. The abstract needs the SPEF read back after its
extraction, and the top's timing against the slices then needs a new look.

Failures seen
-------------

.. table::

   =========================================== ===============================================================
   input                                       result
   =========================================== ===============================================================
   no ``LEVEL``                                ``FAIL handoff: give LEVEL=rop_slice or LEVEL=rop_top``
   ``REVISION=A1`` with no sign-off output     ``FAIL handoff: build/signoff/rop_slice_a1/parasitics/SS.spef
                                               not found``
   =========================================== ===============================================================

Not run
-------

The top's hand-off has not run. Its Liberty session reads the slices'
abstract from the ``rop_slice`` folder next to its own build folder, so an
A1 top in ``build/rop_top_a1`` would read A0's slice views from
``build/rop_slice``. The top's GDS also carries layer 31/0 (see
``layer_compare``).

Hand-off views of the top, T28
------------------------------

``make handoff`` on T28's top (A0) and on A1 with Change 2, each read from
its own build folder and sign-off output, two threads:

.. code-block:: text

   make handoff LEVEL=rop_top REVISION=A0
   make handoff LEVEL=rop_top REVISION=A1_change2 HANDOFF_FROM=build/rop_top_a1_change2 \
     HANDOFF_SIGNOFF=build/signoff/rop_top_a1_change2

.. table::

   ====================== ============ ============
   file                   A0 (bytes)   A1 with Change 2 (bytes)
   ====================== ============ ============
   ``rop_top.gds``        148,416,716  148,531,904
   ``rop_top.lef``        224,469      224,469
   ``rop_top.v``          17,898,308   17,899,458
   ``rop_top_SS.lib``     1,141,931    1,142,415
   ``rop_top_TT.lib``     1,140,565    1,141,048
   ``rop_top_FF.lib``     1,139,207    1,139,690
   ``rop_top_SS.spef``    123,915,612  123,908,715
   ``rop_top_TT.spef``    123,915,612  123,908,715
   ``rop_top_FF.spef``    123,915,612  123,908,715
   ``rop_top.func.sdc``   603,435      603,127
   ``rop_top.shift.sdc``  639,632      591,476
   ====================== ============ ============

A0's took 7 minutes and A1's 5.5, beside a sign-off run. The views stay in
the build folder (``build/handoff/REVISION/rop_top``, with ``SHA256SUMS``
and ``SOURCES``); none is committed. The top's views of A1 without Change 2
are A0's but for the GDS, and were not written separately. The slice's
views were written again too, A0 from S16 and A1 from S17 with its own
sign-off output (``REVISION=A1 HANDOFF_FROM=build/rop_slice_a1
HANDOFF_SIGNOFF=build/signoff/rop_slice_a1``); both passed.

Hand-off views of the top, T29
------------------------------

``make handoff LEVEL=rop_top REVISION=A0`` on T29's top, two threads, in
6 minutes beside a detailed route; it passed and replaced T28's A0 views in
the build folder:

.. code-block:: text

   rop_top.gds        148,842,388    rop_top_SS.lib     1,141,929
   rop_top.lef            224,469    rop_top_TT.lib     1,140,556
   rop_top.v           17,935,203    rop_top_FF.lib     1,139,199
   rop_top.func.sdc       668,727    rop_top_SS.spef  124,442,000 (TT, FF the same)
   rop_top.shift.sdc      639,786

A1 of the top was not built on T29 with Change 2, so its views are still
T28's.

Hand-off views, release run R1
------------------------------

In R1's clean build, ``make handoff`` on two threads wrote the slice's A0
and A1 views (3 min together), the top's A0 (4 min) and the top's A1 with
Change 2 (4.5 min, ``REVISION=A1_change2 HANDOFF_FROM=build/rop_top_a1_change2
HANDOFF_SIGNOFF=build/signoff/rop_top_a1_change2``); each passed. Against
the views written before from S16, S17 and T29, every file has the same
checksum but the GDS files, which carry the date on which they were
written, and the SPEF files, which differ in their date line alone. The top's A1 with Change 2:

.. code-block:: text

   rop_top.gds        148,947,276    rop_top_SS.lib     1,142,413
   rop_top.lef            224,469    rop_top_TT.lib     1,141,040
   rop_top.v           17,936,353    rop_top_FF.lib     1,139,681
   rop_top.func.sdc       669,035    rop_top_SS.spef  124,422,668 (TT, FF the same)
   rop_top.shift.sdc      651,828

The top's A1 views without Change 2 are A0's but for the GDS, and were not
written separately. The top's Liberty session still reads the slice views
of ``build/rop_slice`` (A0's) for an A1 top; the A1 slice's LEF is A0's
byte for byte, but its Liberty views differ from A0's in pin capacitances
and arc values (863 or 864 lines of each corner's view in R1), so the
top's A1 Liberty views are timed on A0's slice views. The A1 tops'
sign-off configurations read A0's slice views too (see the release
record, ``release_1_0``, for the size of the difference).
