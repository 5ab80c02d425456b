Design review
=============

The plan was reviewed before design work, by reviewers who had only the
requirements and the plan, and R1 to R9 came from that round. A second review
of the plan on the same terms, made once the RTL was written, gave R10 to R13.
The A1 patches in ``eco/`` were reviewed in the same way once they were
written, which gave R14 to R23. Each finding below was shown with a failing
case and the plan was changed. Where the RTL already avoided the case, the fix
column says so. The last column names the test or run that covers the fix;
where that test does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-entry intake FIFO against a 9 to 12 cycle credit loop to columns
       2 and 3 let a far slice take only 0.67 to 0.89 quad per cycle, about
       14 pixels per cycle for the block. The 4-beat merge buffer against a
       10 to 16 cycle pixel loop held a far slice to 0.5 to 0.73 pixel per
       cycle.
     - high
     - Every credit pool holds its counted loop plus 2 entries. The intake
       FIFO has 12 entries against a loop of at most 7 cycles. The merge
       buffer has 14 beats per slice against a loop of at most 12, since the
       first estimate of 12 left no margin. The specification counts each
       loop cycle by cycle.
     - Top testbench runs ``column0`` and ``column3`` with their own figures;
       the loop tables in the specification.
   * - R2
     - Tile memory was cleared only by resolve, so after power-up, a mid-tile
       core reset or a scan shift, the first pass in a slot blended onto
       stale counts.
     - high
     - A 64-bit written bitmap per slot, with reset, cleared at allocation.
       The first blend of a word takes zero and resolve reads only written
       words. There is no clearing write. Memory enables are held off during
       shift.
     - The memory model powers up random; slice run ``reset_mid_tile``
       reuses the slot after a mid-tile reset; the four-state run after
       reset (not yet written).
   * - R3
     - Pass P2 on tile A, arriving the cycle after P1's ``last`` quad, hit
       P1's slot by tile address while it was resolving, so P2's coverage
       went out with P1's color or was left for the slot's next tile.
     - high
     - The lookup matches tile address and open state. A tile may hold two
       slots, and closed slots resolve in closing order.
     - Slice run ``back_to_back`` and top run ``back_to_back``; the slice
       pipeline model.
   * - R4
     - With one issue point, a tile took 64 blend cycles and then 128 cycles
       of resolve, 192 cycles a tile, about 10.7 pixels per cycle for the
       block. A full slot table blocked a stream for up to 128 cycles.
     - high
     - One blend and one resolve read issue together when they use different
       memories of each lane. Allocation takes the half with fewer closed
       slots, and on a tie the half of the oldest closed slot, which resolve
       is serving and will leave first.
     - Slice run ``workload`` (``quads_per_cycle``) and top runs
       ``workload`` and ``one_layer``.
   * - R5
     - At one coverage layer a slice gets 0.5 quad per cycle and a tile needs
       129 output beats in 128 cycles (15.88 pixels per cycle), and a sparse
       edge tile sent all 256 pixels.
     - medium
     - Resolve sends only groups with written words, each beat naming its
       group. Output buffers follow R1. The workload is defined at two
       layers per tile; the one-layer bound of 128/129 is stated in the
       specification.
     - Top run ``one_layer`` prints its own figure; sparse tiles in the
       ``random`` runs.
   * - R6
     - A core reset during a register write cleared the acknowledge about
       3 ns after it rose. Whether ``reg_clk`` sampled it decided between a
       completed access and the request being performed again after reset.
     - high
     - "Core in reset" crosses into ``reg_clk``. An open transfer that meets
       a core reset is acknowledged after it with the write dropped and read
       data 0. The ``clk`` side takes a request only after it has seen it low
       since its own reset. Each reset's minimum length covers three
       ``reg_clk`` periods and every synchronizer.
     - Top run ``reset_transfer`` (each reset in each cycle of a read and a
       write); the register handshake model.
   * - R7
     - ``wbN_addr`` had 23 bits, but the tile x and y take 22 and a tile has
       32 half-row groups (5 bits).
     - high
     - ``wb0_addr`` and ``wb1_addr`` are 27 bits; the 8 extra pins fit on
       the east edge below the keep-out.
     - Top run ``largest`` at tile coordinates up to 2047.
   * - R8
     - The zero-coverage detect of A1 Change 1, built from spare NOR4, NAND4
       and NOR2 cells 5 to 10 um apart, takes 264 to 358 ps at SS, against a
       reserve of 120 ps, and gating 8 write enables needed 28 to 35 gates.
     - high
     - A0 keeps 400 ps of slack at SS from the FIFO head to the lane
       operation valid, which alone is gated; the FIFO pop is a separate
       net. Each slice has a dedicated spare group within 5 um of the FIFO
       head.
     - The placed timing report of that path in runs/; the A1 ECO run (not
       yet done).
   * - R9
     - Two lanes save about 5,500 cells, so a 4-lane count above about
       28,800 would favour 2 lanes, which cannot sustain 16 pixels per cycle.
       The 118 x 79 um outline left too little area per cell for about
       3,900 scan flops.
     - medium
     - ``LANES`` stays 4. Both settings are counted at the first synthesis.
       The estimates are 28,000 and 22,000 cells and the first slice outline
       is 124 x 83 um.
     - The trial synthesis count in runs/; the outline fixed at RTL freeze.
   * - R10
     - Four streams each hold an open pass in one slice and one of them sends
       a quad of a fifth tile. It waits at the FIFO head for a free slot,
       the quads that would close the other four passes wait behind it, and
       the slice stops for good.
     - high
     - The interface requires every stream to close its pass on a tile
       before it sends a quad of another tile, so a slice never holds more
       open passes than streams. No RTL change.
     - A checker at the quad ports of the top testbench, in every run, that
       fails when a stream sends a quad of another tile while its pass is
       open; top run ``back_to_back`` (four streams with open passes in one
       slice at once); the model self-test ``test_fifth_open_pass_stalls``.
   * - R11
     - Resolve is idle and the ``last`` quad of a pass issues in cycle 0,
       setting its written bit and closing the slot. Its write lands about
       four cycles later. A resolve that started the closed slot in cycle 1
       could read the word before that write and send stale counts, and the
       slot could be freed and reused with the write still in flight.
     - high
     - Resolve starts a closed slot only when the hazard tracker holds no
       blend of that slot, and its header takes the group flags from a copy
       registered for that slot. The RTL already did this; the specification
       now states it.
     - Slice runs ``last_write`` and ``closing_quad``.
   * - R12
     - ``rst_n`` falls and the driver raises a write of ``CONTROL`` in the
       next ``reg_clk`` cycle. The ``reg_clk`` side sees the core reset only
       up to 20 ns later, so it starts the transfer, sees the reset and
       acknowledges after it with the write dropped. A read of ``ID`` in the
       same place returns 0. The driver gets an acknowledge for a transfer
       that the block took while the core was in reset.
     - high
     - A transfer that a core reset meets before its acknowledge is made
       again. The front end lowers the request, waits until it sees the core
       out of reset and the acknowledge low, and raises it again, so it is
       performed on the registers after the reset and acknowledged once. This
       replaces the dropped write and read data 0 of R6. A request raised
       just after ``rst_n`` rises waits until the front end sees the core
       out of reset.
     - Top run ``reset_core`` (requests raised 0 to 7 ``reg_clk`` cycles into
       a core reset and 0 to 5 after it); the register handshake model.
   * - R13
     - The plan did not say which quad's tag, color, mode and fill a closed
       tile takes. A ``last`` quad with all-zero coverage, which the A1
       rasterizer sends at tile edges, could be skipped for them, and a pass
       that mixes modes is blended in one mode and resolved in another.
     - medium
     - The tag, color, mode and fill come from the ``last`` quad whatever
       its coverage, in the RTL and the reference model. Every quad of a pass
       must carry the same mode, and the pixels of a pass that mixes modes
       are undefined.
     - Slice run ``closing_quad`` (zero-coverage ``last`` quads with their
       own color, tag and fill).
   * - R14
     - The specification patches of A1 did not apply to the checkout. The
       spare and respin paragraphs had been reworded since, so the first
       hunk of each failed, and the second patch deleted the sentence that
       Change 2 needs the ``reg_clk`` spare flop.
     - medium
     - Both patches are made again on the present specification and apply
       in order, Change 1 then Change 2. The ``reg_clk`` flop sentence is
       kept in the Change 2 section.
     - The ``spec`` step of ``make a1-bench``, which tries each patch
       before it applies it, Change 1 then Change 2, in both A1 variants.
   * - R15
     - The Change 2 section built the bit from one spare flop on
       ``request_wdata[2]`` and about a dozen gates. In T23 that register
       does not exist, ``reg_wdata[2]`` has no load and every spare flop is
       on ``clk``, so the change could not be made in metal on T23.
     - high
     - The section now takes two spare flops, the ``reg_clk`` one from T25
       on as ``request_wdata[2]``, and 17 or 18 gates, as the spare
       inventory of S16 and T23 plans them. A0's top must be T25 or later
       for both A1 versions. The RTL patch is unchanged, since the RTL keeps
       the whole write data word.
     - A1 top run ``registers`` with Change 2 for the function; the spare
       check of T25 (one ``reg_clk`` spare flop); the equivalence and
       sign-off of the A1 top ECO (not yet done).
   * - R16
     - In the zero-quad example of the Interface document, a covered quad at
       column 0 row 0, a zero quad at column 4 row 0 and a zero ``last``
       quad at column 0 row 7, the header was said to count 3 groups in A0
       and 1 in A1. The field counts 8-pixel groups, and the slice sends 6
       and 2.
     - medium
     - The example gives 6 and 2, and the text says that a group of four
       quads is two 8-pixel groups and two write-back beats.
     - A1 top run ``zero_quads``, which begins with this pass, and A1 slice
       run ``zero_quads``, both checking the header against the model.
   * - R17
     - With ``wb0_ready`` low, slice 0 closes two covered one-quad passes
       and then a pass of a zero ``last`` quad only. The slice sends the
       third header, but ``STATUS.slots_busy`` still reads 3, not the 2 that
       the text gave, and falls only after the stream moves again.
     - low
     - A tile with no group is counted until the packer of its slice at the
       top takes its header, which waits for every earlier beat of that
       slice to reach the write-back output registers, and the count falls
       4 cycles after that. No RTL change.
     - Not yet covered. This case, with ``STATUS`` read before and after
       the stream is released, is to be added to A1 top run ``zero_quads``.
   * - R18
     - A write of 0x5 to ``CONTROL`` is performed in cycle W, stream 3 is
       held from W+2, and ``rst_n`` falls in W+3. ``reg_ack`` is seen during
       the reset, the write is not repeated, and after the reset
       ``CONTROL`` reads 0x1 with stream 3 free. The text said that such a
       write is performed only after the reset.
     - medium
     - The ``rst_n`` row allows both outcomes of the free window: the write
       can take effect before the reset, and may or may not be performed
       again after it. An acknowledge seen during the reset, or less than 5
       ``reg_clk`` periods after it starts, does not make the hold certain.
     - A1 top run ``reset_transfer`` with Change 2, a core, register or
       both resets from each ``reg_clk`` cycle of a write of 0x5 to
       ``CONTROL``, then ``CONTROL`` and ``quadN_ready`` as the tables give.
   * - R19
     - A check of the A1 spare inventory against the Change 1 section
       expected 23 cells of the slice's group, a NOR2 among them, and found
       24 cells, 2 from the grid. The reserve was quoted from S14, while the
       ECO starts from S16.
     - medium
     - The section gives the 24 gates as the inventory record does, the
       distances on S16 (2.9 um to the head's centre, 29.7 um to its
       farthest register, 55.8 um to ``issue_valid``) and the S16 trial
       slack of 540.5 ps before and 250.2 ps after.
     - No directed test. The A1 slice ECO run and its spare inventory after
       the change (not yet done).
   * - R20
     - ``ID`` reads 0x524F5001 in A0 and in A1 without Change 2, yet the two
       send different beats and ``PIXEL_COUNT`` for the same zero quads. The
       probe for Change 2, writing 1 to bit 2, overwrote ``enable`` and
       ``flush`` and so could end a pending flush.
     - medium
     - No spare gates are spent on ``ID``. The text says that the registers
       cannot tell A0 from A1 without Change 2 and lists the revision as an
       integration requirement. The probe writes 0x5, reads, and writes 0x1,
       only with ``CONTROL`` at 0x1 and no flush pending.
     - A1 top run ``registers`` in both variants (bit 2 reads 0 without
       Change 2 and reads back with it). The probe itself, with ``enable``
       and ``flush`` checked after it, is to be added to that run.
   * - R21
     - Pass P1 covers group G of a tile, and a later pass P2 of that tile
       touches G only with a zero quad. A0 sends G again with pixels 0 and
       P2's tag, A1 sends nothing, so a back end that keeps the latest beat
       per address ends with different pixels. The text claimed the same
       picture from both revisions.
     - medium
     - The claim is gone. The Interface document states only what the ports
       show and lists, as integration requirements, how the back end must
       take a group that is not sent and that a pass of zero quads only
       sends no beat in A1.
     - A1 slice and top runs ``zero_quads`` (a group that no covered quad
       touches, checked at the ports against the model). What the back end
       does with it cannot be tested in the block.
   * - R22
     - A covered quad leaves the FIFO head in cycle -1 and a zero ``last``
       quad of its slot in cycle 0. The covered blend is in the issue stage
       in cycle 0, the close cycle, so the reason given for the slot flags
       being safe, that the last blend has left the issue stage by the
       close, was false.
     - low
     - The reason now given is that the last blend has entered the issue
       stage by the close, so the flags show it from cycle 1, the first
       cycle in which resolve sees the slot closed. No RTL change.
     - A1 slice run ``zero_quads`` checks the pixels of a zero ``last``
       quad that closes a slot with its blend still in the tracker. The
       header's cycle is not timed yet, and a check of this case is to be
       added to that run.
   * - R23
     - Streams 0 to 2 send to slice k without a gap while stream 3's last
       accepted quad waits in its queue for that slice's arbiter. The text
       did not say what draining stream 3 means or how the driver sees that
       it is done, and no register covers one stream.
     - medium
     - Draining is the driver's work on the sending side. The block shows
       only that stream 3 accepts nothing from the acknowledge of the write.
       Accepted quads reach their slice ahead of later ones, and
       ``STATUS.idle`` shows them delivered only with every stream quiet.
       This is listed as an integration requirement.
     - A1 top run ``registers`` with Change 2 (no quad on stream 3 after
       the acknowledge, every pass that stream 3 closed before the hold
       sent). This case, with stream 3's queue waiting behind streams 0 to
       2 on one slice, is to be added to that run.

Checked and found sound: the spare grid of 21 um against the 15 um rule, the
blend loop (about 330 ps), the memory read path (240 ps derated), the port
budgets, Change 2 (about 13 gates, two spare flops and 17 or 18 gates since
R15), the lockup latch polarity and scan-input hold. The spine was found tight
at 50 um and planned at 60 um.
