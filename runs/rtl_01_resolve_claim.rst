Resolve reads behind a long pass on their half
===============================================

A closed tile was not resolved while another pass of its slice blended
without a gap in the same SRAM half. Two one-quad tiles A and B closed on
slice 0 from streams 1 and 2, and tile C of 1,000 quads followed from stream
0 at one quad a cycle. A took slot 0 (lowest free slot, nothing closed), B
slot 2 (the half with fewer closed slots), and C found one closed slot in
each half, so the tie rule of the allocation put it in slot 1, the half that
resolve was serving. A resolve read yielded to every blend on its half, and
C blended in every cycle, so A's one read waited for C's last quad. The wait
grew with the other pass, without bound. The same cause cost a slice fed at
two layers three cycles a tile once its slots were full (131 against the
bound of 129), when the next pass but one blended in the half of the tile
being resolved and the read-ahead ran out.

The top testbench's ``back_to_back`` run now closes A and B and sends C from
another stream and from the same stream, and holds every single-quad tile to
50 cycles from its quad to its last beat. A1's ``zero_quads`` run does the
same with C of zero quads only, which read no SRAM but still count as blends
for the conflict check. The slice testbench's ``two_layers`` run sends 100
whole two-layer tiles and allows 129 cycles a tile. The one-layer run
measures the block from the first stall on, with the streams in phase and
staggered.

Fix
---

A read claims its half once it has waited ``CLAIM_WAIT`` cycles, and only
while the upper-row beat that needs it is ready with a pixel credit and no
read is ahead (``rop_resolve.sv``, ``read_claim``). Issue holds a head quad
of the claimed half for that cycle (``rop_issue.sv``, ``claimed``). The
claim is made from registers and the beat state, and never from the blend
decision, so the two decisions form no loop. Allocation is unchanged: a tie
rule that picks the other half only moves the wait to the second tile.

The wait was chosen on the project's own runs, with each RTL built into the
top and slice testbenches of this commit (``one_layer`` split into its two
phases by a start offset of ``13s`` cycles on stream ``s``). Figures are the
testbench's FIGURE lines.

.. table::

   ============ ================== ============== ============= =============
   RTL          A / B, other and   two layers,    one layer,    one layer,
                same stream        cycles a tile  in phase      staggered
                (cycles)           (100 tiles)    (px/cycle)    (px/cycle)
   ============ ================== ============== ============= =============
   before       1022 / 1031,       130.02         15.7542       15.5160
                1022 / 1030
   no wait      29 / 38, 29 / 37   128.64         15.6275       15.5071
   wait 8       37 / 46, 37 / 45   128.64         15.7834       15.5477
   wait 10      39 / 48, 39 / 47   128.64         15.7542       15.5161
   wait 12      41 / 50, 41 / 49   128.64         15.7542       15.5155
   wait 16      45 / 54, 45 / 53   128.64         15.6351       15.5160
   ============ ================== ============== ============= =============

A claim costs the intake a cycle, and at one layer the block is limited by
its output, so claims made as soon as a beat waits lower the in-phase rate
from 128/130 to 128/131 of 16 pixels per cycle. With a wait, short conflicts
pass on the read-ahead. The one-layer rate moves with the phase of the
streams in a way that no wait follows smoothly: 8 is best on both phases
here, while a probe of 12 start offsets (0 to 100 cycles a stream, 700 tiles,
outside the project) found 8 below the old RTL on two of them, and 10 equal
to or above it on all twelve. The RTL takes 10. In A1 the zero-quad case
gives 39 / 48 and 39 / 47 cycles with it.

Not changed, and checked by the same benches: a quad reaches its bank write
6 cycles after the slice input, four streams on four slices at two layers do
not stall over the workload's 16 tiles a stream, and a slice takes one quad
a cycle.

One layer
---------

At one layer the block is bounded at 128/129 of 16 pixels per cycle by the
header beat of each tile. It reaches 128/130 with the streams in phase and
128/132 with them staggered, in the old RTL as in the new. One of the lost
cycles is in the write-back merge: the packer of a slice takes no beat from
its buffer while its packed beat waits for the round-robin, and a header
moves it onto a neighbour's turn. The design is not changed for it, and the
miss is listed (``signoff/pending``, README).

Protocol model
--------------

The slice pipeline model lets a read that a blend held back claim its half
in the next cycle, and holds the head quad then (``make model``): no error,
2,626,766 states in 149 s. With a claim that lets the read go without
holding the head, the model fails its invariant "one read per SRAM half".
The claim's wait of 10 cycles and the beat's credit are left out of it.

Mutants
-------

The top bench's mutant run on the new RTL left one new survivor, the claim
stuck off in ``u_slice6`` (mutant 93), since the resolve-wait cases used
slice 0 only. They now run on each of the eight slices, and with the claim
off in slice 6 alone its four tiles take 1,022 to 1,032 cycles and the run
fails. The other survivors (11, 22, 92 and 98 at the top, 101 in the slice)
are those listed before the change.
