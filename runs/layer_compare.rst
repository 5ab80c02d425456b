Layer compare of A0 and A1, tried on S16 and T23
================================================

The requirements' hand-off is done when a layer compare against A0 shows A1
differing only on interconnect and via layers. ``scripts/layer_compare.py``
makes that compare (``make layer-compare LEVEL=... A0=... A1=...``). It
reads both GDS files and first compares cells of the same name, shape by
shape and instance by instance (KLayout's ``LayoutDiff``). A layer on which
no cell's own shapes differ, and which no added or removed instance
carries, is the same when flattened. Every other layer is flattened in the
level's top cell and compared by XOR in tiles of 20 um on two threads, with
its labels by string and place. Any other finding of the cell compare (a
layer or database unit that differs, a changed cell outline) sends every
layer to the XOR, and ``--flat`` (``COMPARE_FLAGS=--flat``) skips the cell
compare altogether. Layer names come at run time from
the kit's KLayout layer properties (``asap7.lyp``), with the lefdef layer
map of ``asap7.lyt`` for the numbers that the properties leave unnamed
(235/0, the die area). A difference passes only on M1 to M9 and V0 to V8,
in their drawing, pin and label datatypes. Any other difference fails, as
does a layer that the map does not name, a missing or unreadable file, a
GDS without the level's top cell, or differing database units.

No A1 exists yet, so the compare was tried on stand-ins that
``scripts/faults/layer_compare_pairs.py`` writes from S16's slice GDS into
``build/layer_compare/slice_pairs`` (never committed)::

    python3 scripts/faults/layer_compare_pairs.py rop_slice <S16>/final.gds build/layer_compare/slice_pairs
    make layer-compare LEVEL=rop_slice A0=<S16>/final.gds A1=build/layer_compare/slice_pairs/metal.gds

Results
-------

.. table::

   ============== ========================================= ====================================================== ======
   A1 stand-in    change from S16                           result                                                 exit
   ============== ========================================= ====================================================== ======
   S16 itself     none                                      ``ok``, 0 differing layers, 35 s flat                  0
   ``metal``      M3 wire 5 um long, V2 cut, M5 label       ``ok``, 3 differing layers (V2 0.0052 um2, M3 0.2630   0
                                                            um2, one M5 label), 8 s (38 s flat)
   ``moved``      AO21x1 at (65.88, 67.50) moved 0.216 um   ``FAIL``, 13 of 16 differing layers not interconnect    1
   ``added``      INVx1 added at (2.16, 2.16)               ``FAIL``, 13 of 16 differing layers not interconnect    1
   ``edited``     gate box added inside the INVx1 cell      ``FAIL``, 7/0 Gate, 0.8524 um2 over the whole slice,    1
                                                            9 s (the same with ``--flat``, 52 s)
   ``unknown``    box on 63/0                               ``FAIL``, "layers not in the kit's layer map: 63/0"     1
   none.gds       file missing                              ``FAIL``, "none.gds not found"                          1
   S16, LEVEL     no top cell ``rop_top``                   ``FAIL``, "has no top cell rop_top (top cells:          1
   rop_top                                                  rop_slice)"
   ============== ========================================= ====================================================== ======

The first runs were flat; the cell compare came after them and gave the
same tables on every pair. The metal pair, as printed::

      31 layers the same cell by cell, 3 compared by XOR

    layer    name     purpose     XOR area um2  labels  extent um                          verdict
    25/0     V2       drawing           0.0052       0  (60.00, 44.93) to (60.07, 45.00)   interconnect
    30/0     M3       drawing           0.2630       0  (60.00, 40.00) to (60.07, 45.00)   interconnect
    50/2     M5       label             0.0000       1  -                                  interconnect

  ok layer compare rop_slice: 3 differing layers, all interconnect or via, 8 s

The M3 area is below the wire's 0.36 um2 because the new wire crosses
existing M3. The moved cell, in part::

    1/0      well     drawing           0.0292       0  (65.88, 67.64) to (66.10, 67.77)   NOT ALLOWED
    2/0      fin      drawing           0.0151       0  (65.88, 67.51) to (66.10, 67.76)   NOT ALLOWED
    7/0      Gate     drawing           0.0208       0  (65.90, 67.50) to (66.08, 67.76)   NOT ALLOWED
    19/0     M1       drawing           0.0337       0  (65.90, 67.53) to (66.39, 67.74)   interconnect
    100/0    BOUNDARY drawing           0.0583       0  (65.88, 67.50) to (66.10, 67.77)   NOT ALLOWED

  FAIL layer compare rop_slice: 13 of 16 differing layers are not interconnect or via (1/0 well drawing;
  1/251 well pin; 2/0 fin drawing; 3/251 P_SUB pin; 7/0 Gate drawing; ...; 100/0 BOUNDARY drawing), 35 s

The top's GDS
-------------

T23's GDS against itself fails at once::

    FAIL layer compare: layers not in the kit's layer map: 31/0

Layer 31/0 holds one box, (599.994, 195.885) to (640.000, 236.040) um in
``rop_top``, which is the 40 x 40 um keep-out at the northeast corner. The
GDS merge reads the DEF's placement blockages onto a layer named
``PLACEMENT_BLK``, which the technology's layer map does not number, and
the GDS writer gave it the free number 31. The slice's GDS has no placement
blockage and no such layer. The compare stays strict here, because a layer
the map does not know can't be judged. The box is no mask shape, so the
GDS merge should drop it (the lefdef option for placement blockages) before
A0 is handed off, and the top's A0 GDS be written again. Until then every
compare of the top fails, and ``signoff/pending`` lists it.

To time the top, we removed layer 31/0 from a scratch copy of T23's GDS,
compared that copy with itself, and ran it against stand-ins that the same
script made from it (the moved cell is a NAND2x1 at (47.74, 118.26) um):

.. table::

   ====================== ================ ======================================== ============ ===========
   A1 stand-in            layers by XOR    result                                   wall time    peak memory
   ====================== ================ ======================================== ============ ===========
   the copy, flat         44 of 44         ``ok``, no difference                    12 min 50 s  4.5 GB
   the copy               0 of 44          ``ok``, no difference                    15 s         0.65 GB
   ``metal``              3 of 44          ``ok``, V2 0.0052 um2, M3 0.3522 um2,    73 s         0.65 GB
                                           one M5 label
   ``moved``              16 of 44         ``FAIL``, 13 of 16 differing layers not  11 min 57 s  4.6 GB
                                           interconnect (well, fin, gate and the
                                           rest of the cell's base layers)
   ====================== ================ ======================================== ============ ===========

All on two threads, with other jobs loading the machine. The flat run
spends most of its time on the shape XOR over the top's 384 tiles, and most
of its memory on the labels, which are compared flat (7.7 million, most of
them the cells' own pin labels). A moved or added standard cell sends all
its layers to the XOR, the base layers among them, so such a pair takes
nearly the flat time; it fails in any case. A metal-only A1 sends only the
metal and via layers that it changed, and those of any via cell that it
places anew.

Not checked
-----------

No true A1 had been compared at that point (see T26 below). The added, edited and unmapped-layer cases
and the file errors were tried on the slice only. V9 and the pad layer are not
counted as interconnect, and the net and blockage datatypes of the metal
layers fail like a base layer; neither appears in our GDS.

The top, T26
------------

``make layer-compare LEVEL=rop_top COMPARE_THREADS=3`` on T26's A0 GDS and
its A1 without Change 2 (A0's database merged with the A1 slice's GDS, S17):
44 layers, 33 the same cell by cell, 11 compared by XOR, all 11 differing
layers interconnect or via (M6 13.86 um2 and V5 0.39 um2 among them, inside
the slices), 184 s:

.. code-block:: text

   ok layer compare rop_top: 11 differing layers, all interconnect or via, 184 s

T26's GDS has no keep-out on 31/0 any more. A1 with Change 2 has no top GDS
yet, so its compare was not run.

The top, T29
------------

``make layer-compare LEVEL=rop_top`` on T29's A0 GDS and its A1 without
Change 2 (T29's database merged with the A1 slice's GDS, S17): 11 differing
layers, M1 to M6 and V1 to V5, all interconnect or via, the same XOR areas
as T26's inside the slices (M6 13.86 um2, V5 0.39 um2), 229 s:

.. code-block:: text

   ok layer compare rop_top: 11 differing layers, all interconnect or via, 229 s

A1 with Change 2 was compared on T28 (``top_13_t27``), not yet on T29.

Release run R1
--------------

In R1's clean build, ``make layer-compare`` on each level's A1 against A0:

.. code-block:: text

   rop_slice, A1 (Change 1)          34 layers, 23 the same cell by cell, 11 by XOR:
     ok layer compare rop_slice: 11 differing layers, all interconnect or via, 13 s
   rop_top, A1 without Change 2      44 layers, 33 the same cell by cell, 11 by XOR:
     ok layer compare rop_top: 11 differing layers, all interconnect or via, 196 s
   rop_top, A1 with Change 2         44 layers, 31 the same cell by cell, 13 by XOR:
     (A1=build/rop_top_a1_change2/final.gds)
     ok layer compare rop_top: 13 differing layers, all interconnect or via, 257 s

A1 without Change 2 differs only inside the slices (M1 to M6 and V1 to V5,
between 32 and 204 um in y, where the slices' Change 1 nets lie). With
Change 2, the whole top was routed again in detail, so M1 to M7 and V1 to
V6 differ across the outline (M3: 1,646 um2 of XOR area, M2: 952 um2).
