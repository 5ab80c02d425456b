A1 benches on the patched RTL
=============================

A1's verification is written from the patched Interface and Specification
documents, as patches in ``eco/`` beside the specification and RTL patches.
``eco/change1.tb.patch`` changes the reference model (a quad with no coverage
writes no word, but still joins, opens or closes its pass and, as a ``last``
quad, gives the pass its color, tag, mode and fill rule), adds hand-worked
model tests and the zero-quad cases, and adds the bench runs.
``eco/change2.tb.patch`` adds the ``quad3_hold`` tests to the top bench.
Nothing of A0 changes: A0's model, cases and benches stay as they are.

``make a1-bench`` (``eco/eco.mk``, ``eco/a1_bench.sh``) copies the project's
tracked files into ``build/a1/VARIANT/tree``, applies the RTL and bench
patches of each change, runs the model self-test, generates the cases with
the patched model and runs ``signoff run --only design,bench`` on the copy.
Change 2 awaits the customer's approval, so there are two variants.

.. table::

   =================== ============================== ===================
   variant             patches                        benches
   =================== ============================== ===================
   ``change1``         Change 1                       slice and top
   ``change1_change2`` Change 1, then Change 2        top
   =================== ============================== ===================

Tests
-----

Every A0 run is kept and runs on cases that the A1 model regenerates. Three
A0 cases hold zero quads (``slice_random``, ``slice_closing_quad``,
``top_shared_slice``), so their expected beats change, and the rest come out
byte for byte as in A0, ``slice_workload`` and ``top_workload`` among them.

.. table::

   ============================= ======= ==========================================================================
   run                           bench   what it covers
   ============================= ======= ==========================================================================
   ``zero_quads``                slice   zero quads first, in the middle, last, alone and as the whole pass, in
                                         count and OR mode, once on a word whose blend is in the tracker (in the
                                         same slot, or in the other slot of the same tile) and once on a group
                                         that no covered quad touches; 36 short passes, a third of zero quads
                                         only, each taking the one slot that three open passes leave; four open
                                         passes on one quad position with 30% zero quads; sparse passes at 50%
   ``zero_workload``             slice   ``slice_workload``'s tiles with zero quads on one or two tile edges,
                                         throughput measured as in ``workload``
   ``workload``                  slice   A0's sustained workload on the A1 RTL
   ``registers`` (Change 1)      top     A0's run: without Change 2, a write of ``CONTROL`` with bit 2 set reads 0
   ``zero_quads``                top     the Interface document's example first on stream 0, then every place
                                         of zero quads in both modes on all eight slices, random write-back
                                         ready, then ``QUAD_COUNT``, ``PIXEL_COUNT`` and ``STATUS``
   ``registers`` (Change 2)      top     ``CONTROL`` reads bit 2; then holds stream 3 under traffic: ``quad3_ready``
                                         low for at least 10 cycles at ``reg_ack``, no quad on stream 3 after it,
                                         streams 0 to 2 running on, every pass that stream 3 closed before the
                                         hold sent; a ``reg_rst_n`` pulse while held keeps the bit and the hold;
                                         release and read back; one write of 4 stops stream 3 two cycles before
                                         the others; ``rst_n`` while held clears the bit and every stream is ready
                                         within 8 cycles
   ``reset_transfer`` (Change 2) top     A0's run, with a write of 5 to ``CONTROL`` added to its transfers: a
                                         core, register or both resets from each ``reg_clk`` cycle of it, then
                                         ``CONTROL`` as the reset table gives and ``quadN_ready`` to match
   ============================= ======= ==========================================================================

Results
-------

Run on the RTL of commit 2bcd051 with the patches of this commit.

.. table::

   =================== ========= ============= ===========================================================
   variant             bench     runs          figures
   =================== ========= ============= ===========================================================
   ``change1``         slice     11 of 11 pass ``quads_per_cycle`` 1.0000, ``quads_per_cycle_zero_edges`` 1.0000
   ``change1``         top       12 of 12 pass ``pixels_per_cycle`` 16.0000, one layer 16.0000, column 0 and 3 8.0000
   ``change1_change2`` top       12 of 12 pass as for ``change1``
   =================== ========= ============= ===========================================================

From the ``registers`` run of ``change1_change2``:

.. code-block:: text

   hold under traffic: quad3_ready low for 70 clk cycles when reg_ack rose
   stream 3 held: streams 0 to 2 took 299 299 299 quads in 300 cycles
   CONTROL 4: quadN_ready fell in cycles 27679 27679 27679 27677
   hold before a core reset: quad3_ready low for 13 clk cycles when reg_ack rose

The first hold met stream 3 already stopped by its own short passes, so
its 70 cycles say little. The hold before the core reset shows the
specification's bound, 13 cycles against at least 10. The A0 benches pass on
A0 after this commit (``signoff run --only design,bench``, both levels).

The benches fail on a bad input
-------------------------------

Each case below is the same target's copy with one change by hand.

A1's Change 1 benches on A0's RTL (``change1.rtl.patch`` taken back out).
Five slice runs and two top runs fail, each on the first group count that
a zero quad changes:

.. code-block:: text

   fail run/test=zero_quads: BENCH FAIL pixel beat 85: got 4000a8a4cd19de9bad expected 400028a4cd19de9bad
   fail run/test=zero_workload: BENCH FAIL pixel beat 0: got 400800c028fdaec44e expected 400700c028fdaec44e
   fail run/test=zero_quads: BENCH FAIL wb1: beat 8 of the list: got addr 28050c8 tag 83603116 data 0000...0000, expected addr 28050c9

Change 2's benches on the Change 1 RTL alone:

.. code-block:: text

   fail run/test=registers: BENCH FAIL CONTROL with enable cleared and quad3_hold set: register 04 reads 00000000, expected 00000004
   fail run/test=reset_transfer,seed=3: BENCH FAIL core reset 0 reg_clk cycles + 0.720 ns into a write of 5 to CONTROL: CONTROL reads 00000001 afterwards, expected 00000005

Change 2 with ``quad3_hold`` through one more register, so that it reaches
``quad3_ready`` with ``enable`` and ``flush`` instead of two cycles ahead:

.. code-block:: text

   fail run/test=registers: BENCH FAIL quad0_ready fell in cycle 27679 and quad3_ready in cycle 27678, 2 cycles apart wanted

Findings
--------

When the benches were written, ``eco/change1.spec.patch`` no longer applied
to the A0 documents, whose Respin section had gained two sentences on the
second spare flop that Change 2 needs, and ``eco/change2.spec.patch`` gave
Change 2 one spare flop and said the slice header of the Interface example
counted 3 groups in A0 and 1 in A1 (the field counts 8-pixel groups, so 6
and 2). The patches were redone against HEAD with those points and the
other findings of their review fixed (``doc/design_review.rst``, R14 to
R23). After that, ``make a1-bench`` on commit 0d57d31 passed every step of
both variants, the ``spec`` steps included: Change 1 slice bench 14 of 14
items, Change 1 top bench 16 of 16, Change 1 and 2 top bench 16 of 16.

The top's sign-off configuration lists ``reg_wdata[2]`` as an input that the
register map never reads, which no longer holds with Change 2. A1's own
configuration with Change 2 must leave it out of that list.

Between the specification patches and the RTL patches no disagreement was
found. Change 1 gates the operation valid alone (pop, allocation, close and
the resolve conflict still use the head decision), and Change 2 joins the
hold of stream 3 after the retiming register and reads the bit as
``CONTROL`` bit 2.

Not checked
-----------

The bench does not time the header of a slot that a zero ``last`` quad
closes (cycle 2 or 4 after the head, as the Specification gives), nor
``STATUS.slots_busy`` for a tile of zero quads only, which counts only until
the top takes its header. Mutants and coverage were not run on A1, nor any
gate-level simulation. The A1 sign-off configuration does not exist yet.
The copy's ``design.json`` lists 12 top runs, the most the bench check
takes, so Change 2's tests run inside ``registers`` and ``reset_transfer``.
