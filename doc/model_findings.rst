Protocol model findings
=======================

Two parts of yttrialite-rop are protocols in their own right: the slice
pipeline, which reads the tile-slot state and the tile SRAM and writes them
back a few cycles later, and the register handshake, which crosses between
``clk`` and ``reg_clk`` while either side can be reset. We check both with
Murphi models before the RTL is written. This note says what the models
contain, what they check, and which rules they forced on the design and the
interface. Every design rule below stands in the model that is run, and every
counterexample has a testbench case or the reason for none.

Running the models
------------------

``make model`` runs both models with rumur (Debian package ``rumur``). The
verifier's C is compiled with ``cc -O2 -mcx16 -pthread`` and runs on one
thread. A run fails when the verifier reports an error, when a tool is
missing, or when a model runs for more than five minutes. The rules are in
``model/model.mk``, which the project Makefile includes. The models are not
part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``slice_pipeline.m``
     - 2 tiles, 2 quad positions, 3 slots, 1 lane
     - 2,626,766
     - 149 s
     - no error
   * - ``reg_handshake.m``
     - one register, one requester
     - 948,582
     - 11 s
     - no error

Slice pipeline model
--------------------

The model follows one lane cycle by cycle. A quad at the intake FIFO head is
looked up, and on a miss a slot is allocated. The quad is issued into the
lane, reads the SRAM, blends and writes back. A ``last`` quad closes its slot,
and resolve reads the closed slots in closing order and frees them. The
rasterizer side may send any quad in any cycle, and keeps the open-pass rule
given under the findings below.

.. list-table:: Lane timing for a quad at the head in cycle t
   :header-rows: 1

   * - Cycle
     - Register
     - Action
   * - t
     - FIFO head
     - lookup (tile address and open state), allocation, forwarding select
   * - t+1
     - issue register
     - SRAM read address, read at the end of the cycle
   * - t+2
     - SRAM output
     -
   * - t+3
     - read data register
     - blend against zero, a forwarded result or the read data
   * - t+4
     - result register
     - bank write at the end of the cycle
   * - t+5
     -
     - the written word is seen by a read

Data is symbolic. Each stored word carries the number of blends of its own
word that it is missing, and anything that can never become correct again
(SRAM contents from power-up, from reset or from an earlier pass) is held as
an arbitrary value that must never reach a resolve read. A core reset gives
the same state as power-up: control registers cleared, SRAM and data
registers arbitrary. The model therefore needs no reset rule of its own.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - a quad joins only the slot of its own pass, and a bank write lands
       only in a slot that its pass owns
   * - data
     - every resolve read returns the exact sum of its pass on that word, a
       word that the pass never wrote is not read, and no arbitrary word is
       read
   * - order
     - every pass is resolved in the order in which it was closed, so passes
       of one tile leave in arrival order
   * - read ports
     - at most one read per SRAM half per cycle
   * - deadlock
     - no state with work pending in which every move leaves the state as
       it is (the verifier's stuttering check)

We also ran the stronger check that every state can drain the pipeline once
the sender closes its passes. It passes at this size in 407 s, which is over
the limit, so the regular run leaves it out. With 4 slots the run still had
4.1 million states queued after five minutes, which is why the model has 3.
Left out are the FIFO behind its head and its credits, the blend arithmetic,
the pixel output and its backpressure, the claim's wait of 10 cycles and the
A1 zero-coverage gating.

Register handshake model
------------------------

The requester, the ``reg_clk`` front end with its input registers, the
request synchronizer into ``clk``, the ``clk`` side with one register and the
read data holding register, the acknowledge synchronizer back, the "core in
reset" synchronizer and both reset synchronizers are all in the model. Each
rule is one edge of one clock or one change of an input. The clocks run at
any phase, and ``clk`` is assumed to be the faster, so that every ``reg_clk``
cycle contains a ``clk`` edge. Either reset can be asserted at any point and
is released only once its minimum length has passed. That length is modelled
as the events that it must cover, as given under the findings. At
``reg_rst_n`` the requester may drop its open request or hold it and drop it
later.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - at most once
     - the ``clk`` side performs a request at most once between two core
       resets, never after its acknowledge, and never one that the requester
       is no longer holding open
   * - outcome
     - on the edge where ``reg_ack`` rises, the request has been performed
       since the last core reset, or the ``clk`` side performed it and
       entered a reset at most two ``reg_clk`` edges before (the time the
       reset takes to reach the front end). ``reg_ack`` rises once per
       transfer, and never for one abandoned by ``reg_rst_n``, even when the
       requester holds it
   * - read data
     - ``reg_rdata`` is the register value at the time of the perform that
       the acknowledge reports, and 0 while the front end is in reset
   * - unexpected messages
     - an acknowledge in the idle front end, or ``reg_ack`` with no request
       open, is an error
   * - liveness
     - once no further reset is asserted, every open request is
       acknowledged (checked from every reachable state)

Findings
--------

Each counterexample below came from a run of a model without the rule that
follows it. Some of these rules were missing from the first versions of the
models, and the others were taken out again on purpose to see what they
prevent.

Slice pipeline
~~~~~~~~~~~~~~

**S1. The tracker covers three blends ahead.** Quad A on a word is at the
head in cycle 0 and quad B on the same word in cycle 3. B's SRAM read falls
on the edge where A's write lands, so B reads the old word and A is lost.
The tracker compares a new quad against the issue, SRAM read and read data
stages, and a quad one, two or three cycles behind another on its word must
get that quad's result in place of the read data. The model takes them from
the result register and from the words written one and two cycles earlier.
Any forwarding scheme that hands over the same results passes the same case.
From four cycles on, the SRAM is current.

**S2. The newest match wins.** With three quads on one word in cycles 0, 1
and 2, a select that prefers the older stage hands the third quad a base
without the second. The select is registered and prefers issue over SRAM
read over read data.

**S3. The written bit is set at issue.** If the bit is set when the write
lands, a second quad on the word one cycle after the first still sees it
clear, takes zero and drops the first quad. The bit is set when the quad is
issued, so the next quad forwards instead.

**S4. Resolve waits for the blends to land.** A pass of one quad closes in
cycle 0. A resolve that starts while the quad is in the result register
reads on the same edge as the write and gets the old word. The first resolve
read address is loaded only at the end of a cycle in which no blend of the
slot is in the issue, SRAM read or read data stage. A blend in the result
register writes at that same edge, one cycle before the read.

**S5. A closed slot never matches.** Pass P1's ``last`` quad closes slot 0 on
tile A in cycle 0, and P2's first quad on tile A follows in cycle 1. A lookup
by tile address alone puts P2 into P1's closing slot (design review R3). The
lookup matches tile address and open state.

**S6. Nothing from the SRAM is used before it is written.** A pass that finds
stale written bits in its new slot resolves a word it never wrote, and a
first blend that uses the SRAM data blends onto arbitrary contents (design
review R2). The written bitmap is cleared at allocation, and the first blend
of a word takes zero.

**S7. One read per SRAM half.** A resolve read that is issued in the same
cycle as a blend read on the same half breaks the one-read-per-cycle rule of
the macro. The blend has the read port of its half. Resolve reads whenever
the blend does not use that half, or when its read claims the half, and the
head quad of that half then waits. The model lets a read that a blend held
back claim the half in the next cycle. The design waits 10 cycles and needs
the beat's credit, which the model leaves out, so the model holds the head
more often than the design does. The rule that resolve wins when the head
misses with no free slot never applies, because no blend issues then.

**S8. Allocation when the preferred half is full.** The allocation rule
(fewer closed slots, then the half of the oldest closed slot, then the lowest
free slot) can name a half with no free slot. The slot is then taken in the
other half. The model found no deadlock without this fallback, so it only
saves stall cycles.

**S9. A slice holds at most as many open passes as it has slots.** With 2
slots and 3 tiles, passes on tiles A and B open, and the first quad of tile
C stalls the FIFO head for good, because the quads that would close A or B
wait behind it. With four streams the same happens across streams, since
they share the slice's intake FIFO. The interface must require that a slice
never has more than four passes open at once, counting every stream. A
stream that closes its pass on a tile before it sends a quad of another tile
keeps to this. The model's sender keeps the rule.

Register handshake
~~~~~~~~~~~~~~~~~~

**H1. The request synchronizer into clk has no reset.** A read is performed
and acknowledged on the ``clk`` side, and ``rst_n`` clears the acknowledge
before ``reg_clk`` sees it. If ``rst_n`` also clears the request
synchronizer, the ``clk`` side sees the held request low after the reset, is
armed again and performs the request a second time. Without the rule that the
``clk`` side takes a request only after it has seen it low since its reset,
the same happens at once (design review R6).

**H2. An open transfer is made again after a core reset.** Without a retry
state in the front end, a request held across a core reset is never
acknowledged, because the ``clk`` side will not take it again until it has
seen it low. When the front end sees the core in reset before the
acknowledge, it lowers the request, waits until it sees the core out of
reset and the acknowledge low, and raises it again. The ``clk`` side then
performs it on the registers after the reset. An earlier form acknowledged
the transfer with ``reg_rdata`` 0 once the core ran again. The outcome check
fails on it at once. A request raised after ``rst_n`` falls, but before the
front end sees the reset (up to 20 ns later), is then acknowledged without
being performed after the reset, so a write is lost and a read of ``ID``
returns 0. The model has no case in which the wait
for the acknowledge to be low matters, because the minimum reset length lets
the acknowledge synchronizer clear first. It is kept for a reset shorter
than that.

**H3. A request waits while the core is seen in reset.** The front end raises
an internal request while the "core in reset" synchronizer still carries the
end of an earlier reset. It then sees that reset and withdraws the request
for one ``reg_clk`` cycle, while the ``clk`` side, already out of reset, has
performed it. The ``clk`` side sees the low phase, drops its acknowledge and
performs the raised request a second time. The front end starts a request
only while it sees the core out of reset.

**H4. Minimum length of rst_n.** A core reset that lasts for its own
synchronizer and then a single ``reg_clk`` edge can reach the front end only
after the ``clk`` side has left it, and the transfer is then performed twice
as in H3. The model passes with two edges, and needs the arming rule of H1 for
that. With three edges the front end has always lowered the request before the
``clk`` side leaves the reset, so the arming rule only adds margin. The
specification keeps three, so ``rst_n`` must last for its own synchronizer and
then three ``reg_clk`` edges: 3 ``clk`` cycles and 3 ``reg_clk`` periods, 17.7
ns. With the four-cycle reset pipeline to the slices (3.6 ns) this is 21.3 ns,
within the 40 ns of the interface.

**H5. Minimum length of reg_rst_n.** A short ``reg_rst_n`` resets the front
end while the ``clk`` side still holds the dropped request in its
synchronizer. A new request then starts, and the ``clk`` side performs the
abandoned one in its place. ``reg_rst_n`` must last for its own synchronizer
and the front end (3 ``reg_clk`` edges, 15 ns), for the dropped request to
cross into ``clk`` and the acknowledge to fall (3 ``clk`` cycles, 2.7 ns),
and for the acknowledge synchronizer to follow (2 ``reg_clk`` periods,
10 ns). That is 27.7 ns, within 40 ns.

**H6. The front end returns to idle only after the acknowledge has fallen.**
A front end that goes idle as soon as ``reg_req`` falls takes the old
acknowledge, still in its synchronizer, for the next request.

**H7. A request held across reg_rst_n is never served.** A requester that
holds its request across ``reg_rst_n`` has it taken again by the front end
after the reset and performed a second time. The front end therefore takes a
request only after it has seen ``reg_req`` low, and a request that is high on
the first edge of its reset stays unarmed until it falls. Two weaker forms
fail. Clearing the arming on every edge of the reset leaves a request that is
raised while the front end is still leaving its reset unarmed for good, and
the transfer hangs. Two ``reg_rst_n`` pulses closer than three ``reg_clk``
edges reach the front end as one reset. A request raised in the gap is then
armed and served, although the second pulse abandoned it and the requester
has moved on to its next request. The interface must say that ``reg_rst_n``
stays high for at least three ``reg_clk`` cycles (15 ns) between two pulses,
or else that the requester drops ``reg_req`` while ``reg_rst_n`` is low.

**H8. reg_ack can rise just after reg_rst_n falls.** The reset is synchronous
behind a two-flop synchronizer, so the front end can still raise ``reg_ack``
on the first two ``reg_clk`` edges after ``reg_rst_n`` falls. A requester that
looks at ``reg_ack`` then sees an acknowledge for a transfer it has
abandoned. The interface sentence "while it is in effect ``reg_ack`` is low"
must read "from the third ``reg_clk`` edge after ``reg_rst_n`` falls", and the
requester ignores ``reg_ack`` while ``reg_rst_n`` is low.

**H9. Both resets do not always leave the register at its reset value.**
``rst_n`` is asserted while a write request is open and the front end holds
it back. When the core reset ends, the write is performed, and only then
``reg_rst_n`` abandons the transfer. The register keeps the written value,
against the last row of the interface table, which says the core registers
hold their reset values. That row must read: as for ``reg_rst_n``, the write
may or may not be performed, at most once, and a write performed before the
core reset is cleared by it.

**H10. The clk side sees every low phase of its request.** When ``reg_clk``
may run faster than ``clk``, the front end can drop and raise its internal
request between two ``clk`` edges after a core reset. The ``clk`` side never
sees it low, stays unarmed and the transfer hangs. The design relies on
``clk`` being the faster clock (889 ps against 5 ns). In shift mode both
clocks run at 10 ns, but no register transfer is made there.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Bench
     - Case
   * - S1, S2, S3
     - slice
     - one pass with quads on one position at gaps of 1, 2, 3, 4 and 5
       cycles, and runs of three on one position in consecutive cycles, in
       count mode with both signs; every pixel sum is checked
   * - S4
     - slice
     - a pass of a single ``last`` quad, and passes whose ``last`` quad
       follows the previous quad on the same position by 1, 2 and 3 cycles
   * - S5
     - slice
     - two passes on one tile with different colors, the second starting in
       the cycle after the first one's ``last`` quad; two tiles leave in
       order, each with its own data
   * - S6
     - slice
     - random SRAM contents at power-up, a core reset in mid-tile, then a
       pass in the same slot that writes only some positions; unwritten
       quads are 0 and unwritten groups are not sent
   * - S7
     - slice
     - resolve of a slot while an open pass in the same SRAM half blends in
       every cycle; the SRAM model flags two reads in one cycle
   * - S8
     - slice
     - a miss while the preferred half is full and the other half has a free
       slot; the quad is issued without waiting for resolve
   * - S9
     - top
     - four streams each holding one open pass on one slice, then the first
       quad of a fifth tile; it waits until the oldest closed slot of that
       slice is freed, and the generator asserts the open-pass rule
   * - H1, H2
     - top
     - ``rst_n`` asserted in each ``reg_clk`` cycle of a read and of a write,
       including the cycles after the ``clk`` side has performed it; the
       transfer completes before the reset or is performed once after it
       (the write lands, the read returns ``ID``), and is never performed
       twice between two core resets. Run ``reset_transfer`` still expects
       the earlier outcome (read data 0, write lost) and fails until it is
       updated
   * - H2, H3, H4
     - top
     - ``rst_n`` at its 40 ns minimum with the ``reg_clk`` phase swept, and
       requests raised 0 to 7 ``reg_clk`` cycles into it and 0 to 5 after it
       rises (run ``reset_core``); each is acknowledged after the reset, and
       the write lands or ``ID`` is read back
   * - H5, H6
     - top
     - ``reg_rst_n`` at 40 ns in each cycle of a write, then a new write at
       once; the old write is performed at most once, the new one once, and
       the register ends at the new value
   * - H7
     - top
     - a write held across ``reg_rst_n`` and dropped 1 to 4 cycles after the
       reset, then raised again; it is acknowledged once, and never before it
       was dropped. Also a request raised in each of the first three cycles
       after ``reg_rst_n`` rises, which is served
   * - H8
     - top
     - ``reg_rst_n`` asserted while ``reg_ack`` is about to rise; the bench
       ignores ``reg_ack`` while ``reg_rst_n`` is low and checks it low from
       the third ``reg_clk`` edge
   * - H9
     - top
     - ``rst_n`` with a write waiting, ``reg_rst_n`` just after the write is
       performed; the register reads the written value
   * - H10
     - none
     - the clock ratio is fixed by the constraints; no case is needed
