Flat timing of T23 with S16, on sign-off's port references
===========================================================

The flat run of T23 read -38.0 ps of setup at SS on ``wb1_ready`` into the
merge's output register, where the top's own sign-off run passes the same
path at +3.0 ps. The budget of a port path counts from the mean clock
arrival at the registers, which the helper that the constraints source
(``at_mean_arrival``) measures in the session. In the top's sign-off run each
slice is one Liberty cell, and the helper leaves it out with the other
macros, so the mean is that of the top's own registers (517.1 ps at SS). In
the flat run the slices' registers were counted too, and they sit at the end
of the slices' own trees, so the reference register's clock moved from
554.1 ps to 595.0 ps and every input budget started 41 ps later::

   595.0  595.0   clock network delay (propagated)
   445.0 1040.0 ^ input external delay
   ...
   -38.0   slack (VIOLATED)

Fixes in ``scripts/flat/flat_timing.tcl``
-----------------------------------------

* While the constraints are read, the helper's register query returns the
  top's registers alone, so the reference is chosen as in sign-off, for each
  corner in its own session. The summary now names the reference register
  and the mean.
* The constraints of the mode are taken from ``signoff/rop_top.toml``, with
  sign-off's mode, corner and role variables set. A mode that the
  configuration does not list fails.
* The clock gates' CLK to GCLK arcs are read without their condition
  "ENA or SE", from a copy of each flop library, as sign-off reads them.
  With the condition, OpenSTA passes no rising edge through a gate whose SE
  is held at 1, so in shift every gated register was untimed. Shift hold at
  SS read -3.8 ps on one endpoint. The script fails if a flop library has no
  such condition.
* The summary counts the failing endpoints, and the report expands the clock
  paths, so the reference register can be read off a port path.

The mean of the top's registers is 517.1 ps at SS in both runs (``reg_clk``
141.3 ps, against 140.7 ps in sign-off, whose tree loads the slices' clock
pins by their views). The register nearest to it is
``u_merge.g_slice[0].u_buffer.entry[356]`` here and ``entry[74]`` in
sign-off, clocked at 554.0 ps and 554.1 ps on the late path. The flat run now reads the port paths as
sign-off does. ``wb1_ready`` has
+3.1 ps at SS and +142.4 ps at FF (sign-off +3.0 ps and +142.4 ps),
``wb0_valid`` +168.6 ps, and the quad inputs' hold -9.0 ps at SS (sign-off
-9.1 ps). Every top-internal endpoint that misses hold matches sign-off's
slack within 0.2 ps (132 at SS, 962 at FF). Sign-off has one more at SS, at
-0.006 ps.

Figures
-------

Run on the T23 top and the S16 slice, one corner a session. Sign-off is the
top's own T23 run, with the slices as their Liberty views.

.. code-block:: text

   FAIL flat func SS: setup 0.0 ps (0 endpoints), TNS 0.0 ps, hold -18.8 ps (132 endpoints)
   reference clk: u_merge.g_slice[0].u_buffer.entry[356]$_DFFE_PP_/CLK, mean of the top's registers 517.1 ps
   FAIL flat func FF: setup 142.4 ps (0 endpoints), TNS 0.0 ps, hold -31.3 ps (1130 endpoints)
   FAIL flat shift SS: setup 356.9 ps (0 endpoints), TNS 0.0 ps, hold -18.8 ps (132 endpoints)
   FAIL flat shift FF: setup 625.5 ps (0 endpoints), TNS 0.0 ps, hold -31.3 ps (1131 endpoints)

.. table::

   ========= ====================== ====================== ====================== ======================
   mode      flat before            flat after             sign-off (T23)         flat after
   corner    setup, hold (misses)   setup, hold (misses)   setup, hold (misses)   worst hold path
   ========= ====================== ====================== ====================== ======================
   func SS   -38.0 (75),            0.0 (0),               +3.0 (0),              spine pixel stage to
             -18.8 (119)            -18.8 (132)            -29.8 (405)            merge buffer
   func FF   +117.0 (0),            +142.4 (0),            +142.4 (0),            spine pixel stage to
             -31.3 (1,117)          -31.3 (1,130)          -49.5 (1,759)          merge buffer
   shift SS  +649.5 (0),            +356.9 (0),            +356.9 (0),            as func SS
             -3.8 (1)               -18.8 (132)            -29.8 (405)
   shift FF  +769.9 (0),            +625.5 (0),            +625.6 (0),            as func FF
             -24.8 (168)            -31.3 (1,131)          -49.5 (1,759)
   ========= ====================== ====================== ====================== ======================

Figures are in ps. The 0.0 ps of func SS is the scan lockup latches at the
slices' chain outputs, which borrow up to 411 ps from the next stage. The
worst flop path is ``wb1_ready`` at +3.1 ps. The shift run with only the
reference fixed gave +744.9 ps and -24.8 ps (168), so the change in shift
hold comes from the gated registers now being timed. Shift setup is now the
bounded crossing from ``u_reg_front.request_addr`` to ``u_reg_block``, as in
sign-off.

The worst hold path in flat timing is the top's own, from
``g_spine[5].u_pixel_stage.g_pipe.data_q[55]`` into
``u_merge.g_slice[5].u_buffer.entry[265]``, at -18.8 ps at SS and -31.3 ps
at FF, as in sign-off. The spine stage's register and the merge buffer's
gated branch are about 125 ps apart in clock arrival, and the path has only
one inverter and one hold buffer.

Boundary paths
--------------

Flat timing and sign-off still differ on every path that enters or leaves a
slice. Sign-off's worst hold is ``u_slice2/pix_data[58]`` into
``u_merge.g_slice[2].u_buffer.entry[268]`` at SS and ``pix_data[33]`` into
``entry[243]`` at FF. The capture clock is the same in both runs. Only the
data arrives later in flat timing.

.. table::

   ========================================= ============ ============ ============ ============
   hold, ps                                  sign-off SS  flat SS      sign-off FF  flat FF
   ========================================= ============ ============ ============ ============
   clock at the top's tap into the slice     283.7        287.9        179.7        180.8
   tap to the slice's output pin             279.3        329.3        157.1        195.6
   arrival at the merge buffer's D           581.6        637.1        357.6        397.9
   slack                                     -29.8        +25.7        -49.5        -9.1
   ========================================= ============ ============ ============ ============

In sign-off the slice's part is the view's arc from ``clk`` to the pin
(278.4 ps at SS, early derate applied), in flat timing the slice's tree,
register and output buffer. The view is 50 ps short at SS and 38.5 ps at
FF.

Across the 4,405 top endpoints that a slice output reaches, flat hold slack
is at least 44 ps better than sign-off's at SS (57 ps on average) and at
least 31 ps better at FF (39 ps). Flat setup slack is 71 ps worse on average
at SS (96 ps at most) and 46 ps at FF, with no miss. Of sign-off's hold
misses from the slices' outputs (272 at SS, 797 at FF), flat timing keeps
56 at FF and none at SS (worst -12.8 ps, ``entry[242]``).

The same error runs the other way at the slices' inputs. Their hold
constraints in the view are too small, so sign-off passes every path from
the top into a slice (worst +98.3 ps at SS, +32.3 ps at FF). In flat timing,
111 of them miss at FF, worst -21.8 ps from ``u_distributor.slice_data[666]``
into ``u_slice4/u_intake.input_data[26]``. Sign-off reads +33.9 ps on the same
path, whose pin ``quad_data[26]`` has a hold time of 51.5 ps in the view.

Why the view is short
---------------------

The slice timed alone, with the slice's constraints as the view writer sets
them (no port driver) and sign-off's slice extraction, gives this at SS for
``pix_data[58]`` with 2.88 fF, the view table's first load:

.. table::

   ================================================ ========== ==========
   slice alone, SS, 2.88 fF on ``pix_data[58]``     min ps     max ps
   ================================================ ========== ==========
   extracted wires, no derate                       330.6      346.1
   no wires, no derate                              267.5      281.5
   view ``rop_slice_SS.lib``, fall                  281.5      281.5
   ================================================ ========== ==========

The view's table equals the slice's late arrival with no wire parasitics at
all, to the hundredth of a ps. ``flow/stages/abstract.tcl`` runs
``extract_parasitics`` before ``write_timing_model``, but the extraction
goes into the database and is never given to the timer, so the view leaves
out every wire of the slice's clock tree and data paths. This is why 70 of
the slice's outputs have one and the same table. The view's one table also
serves both min and max. At SS it is 49 ps short of the slice's early
arrival and 65 ps short of its late one. The view's clock pin also loads the top's tap
with 4.5 fF, where the slice's real input takes more, which adds 4 ps at SS
in flat timing.

The view writer has not been changed. Reading the extraction back into the
timer before ``write_timing_model``, and writing the views again, should
make sign-off's boundary paths agree with flat timing. Sign-off's top hold
repair then has less to do at the slices' outputs and more at their inputs.

Checks seen to fail
-------------------

.. code-block:: text

   $ MODE=capture CORNER=SS sta -no_init -no_splash -exit scripts/flat/flat_timing.tcl
   FAIL no mode capture in signoff/rop_top.toml: Traceback (most recent call last):
   ...
   StopIteration
   (exit 2)

   $ KIT_LIB_DIR=build/flat_fail/lib MODE=func CORNER=SS sta -no_init -no_splash -exit scripts/flat/flat_timing.tcl
   FAIL no clock gate condition found in build/flat_fail/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
   (exit 2)

``build/flat_fail/lib`` held the kit's SS libraries with the flop libraries
replaced by the script's own copies, which have no condition left.

Not checked
-----------

The functional constraints still set a false path from every scan input and
to every scan output, so the scan pins' functional budget in
``signoff/rop_top.limits.toml`` (0 to 40% of the period) was not timed in
either run. The flat script reads whatever the mode's constraints set, so
it will time that budget once the constraints do. TT was not run. The
figures for the slices' own timing are from a session of the slice alone,
not from the slice's sign-off reports, which list only their worst paths.
