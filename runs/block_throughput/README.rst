Block throughput at the ports
=============================

This run measures how long a closed tile takes to leave the block, and how
fast one slice takes two-layer tiles, as seen at the ports of ``rop_top``. It
uses the top testbench unchanged, with an event log bound into it
(``probe.sv``), on the RTL of commit d384ef1 (revision A0, no ECO patches).
The working tree held changes to documents and flow scripts only, and none
to ``rtl/``, ``tb/``, ``tests/`` or ``model/``.

Each case runs as the testbench's ``largest`` test with ``+case``, which is a
plain run: write-back is ready in every cycle, and every beat is checked
against the list that the reference model wrote for the case. There are three
cases, each made once for every slice, so 24 runs in all:

- ``whole_tile_single``: stream 1 closes a whole one-layer tile (64 quads,
  count mode), stream 2 closes a one-quad tile of the same slice in the next
  cycle, and stream 0 then sends 3,000 covered quads of a third tile of that
  slice without a gap.
- ``whole_tile_alone``: the same without the one-quad tile.
- ``two_layers``: stream 0 alone sends 100 whole two-layer tiles (128 quads
  each) of one slice without a gap.

The wait of a tile is counted from the cycle its last quad is accepted to the
cycle its last write-back beat is taken. Stalls are the cycles in that window
in which stream 0 offered a quad and was not ready. For two layers the span is
counted from the first accepted quad to the last, both included, and a tile
loses the cycles by which its quads took longer than 128.

Results
-------

Slices 0, 1, 4 and 5 give the same figures, and so do slices 2, 3, 6 and 7.

.. table::

   =========================================== =============== ===============
   Figure                                      Slices 0,1,4,5  Slices 2,3,6,7
   =========================================== =============== ===============
   whole tile, one-quad tile behind: wait      729 cycles      729 cycles
   stream 0 stalls in that wait                57              59
   whole tile alone: wait                      149 cycles      149 cycles
   stream 0 stalls in that wait                0               0
   100 two-layer tiles: span                   12,865 cycles   12,867 cycles
   tile of the first stall                     36              34
   cycles lost a tile from then on             1 (65 tiles)    1 (67 tiles)
   =========================================== =============== ===============

A whole tile alone leaves 149 cycles after its last quad, with a pass of
3,000 quads behind it on the same slice and no stall. With a one-quad tile
closed in between, the whole tile leaves 729 cycles after its last quad, and
stream 0 stalls 57 or 59 times during that wait. The cause inside the slice
is not examined here.

At two layers, the tiles go in at one quad a cycle up to the first stall,
and from then on each tile loses one cycle, which is the bound of 129 output
cycles a tile given in the Interface (Throughput). On slices 0, 1, 4 and 5 the
span less one is 12,864 cycles, the figure given there for the slice
testbench's ``two_layers`` run. On slices 2, 3, 6 and 7 the first stall comes
two tiles earlier, so two more tiles lose their cycle (0.9949 and 0.9948 quad
per cycle).

The analyser prints these figures for every slice. Rows of this run:

.. code-block:: text

   slice   wait    stream 0 stalls      wait    stalls        cycles  first stall  lost a tile  tiles
   0       729     57                   149     0             12865   36           1            65
   2       729     59                   149     0             12867   34           1            67
   ANALYSE PASS

Running it
----------

``runs/block_throughput/run.sh`` generates the cases with
``make_cases.py``, which uses the project's case writer and the reference
model (``tests/gen_cases.py``) and writes into
``build/block_throughput/cases``. It builds the testbench and the probe with
Verilator 5.046 (``--binary --timing -O2``, 4 jobs) into
``build/block_throughput/obj``, runs the 24 cases four at a time, and has
``analyse.py`` read the event logs in ``build/block_throughput/runs``. It
takes about 50 seconds. Every case file and event log begins with a line that
names the script that wrote it.

The script exits non-zero when the build fails, when a run log lacks
``BENCH PASS``, or when the analyser cannot read a figure. The analyser
rejects a log without its header or end marker, a line it cannot parse, a
quad count other than the case's, a tile without write-back beats, a cycle in
which write-back was not ready, and a two-layer run without a stall. On a
copy of the event logs with ``two_layers_slice3.events`` cut to half its
size, it failed with exit code 1:

.. code-block:: text

   ANALYSE FAIL build/block_throughput/bad/two_layers_slice3.events: no end marker, the log is cut off

A run on a copy of ``whole_tile_alone_slice0`` with one bit of a write-back
beat changed in its list ended in ``BENCH FAIL wb0: beat 1 of the list`` and
exit code 1. The branch of ``run.sh`` that reports a missing ``BENCH PASS``
was not seen to fail.

Not measured
------------

- Write-back backpressure. Every run has the write-back ports ready in every
  cycle.
- More than one slice under load at once, other phases between the streams,
  and seeds other than the fixed ones of ``make_cases.py``.
- The block rate at one layer, which is the top testbench's ``one_layer``
  run.
- A1, Change 2, netlists and timing. The run is RTL simulation in Verilator
  only.
- Where the wait and the stalls arise inside the slice.
