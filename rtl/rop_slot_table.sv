// Tile slots: state, tile address and closing record of every slot, the close-order
// queue that resolve serves, and the allocation choice for a missing head quad.
// The head match is registered. It is computed for the quad that holds the head in
// the next cycle against the slot state of the next cycle, so an allocation or a
// close by the current head is already seen by the quad behind it. Every candidate
// for the next head is compared with every slot tile from registers, and the late
// pop, allocate and close decisions only steer the result.

module rop_slot_table #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [21:0]                 head_tile,
  input  logic [21:0]                 next_tile,
  input  logic [21:0]                 input_tile,
  input  logic                        head_keep,
  input  logic                        head_from_next,
  input  logic                        alloc,
  input  logic                        close,
  input  logic [SLOT_BITS-1:0]        use_slot,
  input  logic [31:0]                 close_color,
  input  logic [31:0]                 close_tag,
  input  logic                        close_mode,
  input  logic                        close_fill,
  output logic [SLOTS-1:0]            head_match,
  output logic                        any_free,
  output logic [SLOT_BITS-1:0]        alloc_slot,
  input  logic                        resolve_next,
  output logic                        resolve_pending,
  output logic [SLOT_BITS-1:0]        resolve_slot,
  input  logic                        serving_valid,
  input  logic [SLOT_BITS-1:0]        serving_slot,
  input  logic                        retire,
  input  logic [SLOT_BITS-1:0]        retire_slot,
  output logic [SLOTS-1:0][21:0]      slot_tile,
  output logic [SLOTS-1:0][31:0]      slot_color,
  output logic [SLOTS-1:0][31:0]      slot_tag,
  output logic [SLOTS-1:0]            slot_mode,
  output logic [SLOTS-1:0]            slot_fill
);

  localparam int HALF = SLOTS / 2;

  logic [SLOTS-1:0]           open_slot;
  logic [SLOTS-1:0]           closed_slot;
  logic [SLOTS-1:0]           free_slot;
  logic [SLOTS-1:0]           open_next;
  logic [SLOTS-1:0]           closed_next;
  logic [SLOTS-1:0][21:0]     tile_next;
  logic [SLOTS-1:0]           match_next;
  logic [SLOTS-1:0]           head_equal;
  logic [SLOTS-1:0]           next_equal;
  logic [SLOTS-1:0]           input_equal;
  logic [SLOTS-1:0]           candidate_equal;
  logic                       candidate_same;
  logic                       head_from_input;

  logic [SLOTS-1:0][SLOT_BITS-1:0] queue;
  logic [SLOT_BITS:0]              queue_count;
  logic [SLOTS-1:0][SLOT_BITS-1:0] queue_shifted;
  logic [SLOT_BITS:0]              push_index;

  logic [SLOT_BITS:0]         lower_closed;
  logic [SLOT_BITS:0]         upper_closed;
  logic                       lower_free;
  logic                       upper_free;
  logic                       prefer_upper;
  logic                       choose_upper;

  assign free_slot = ~open_slot & ~closed_slot;
  assign any_free = |free_slot;

  // Slot state of the next cycle
  always_comb begin
    open_next = open_slot;
    closed_next = closed_slot;
    tile_next = slot_tile;
    if (alloc) begin
      open_next[alloc_slot] = 1'b1;
      tile_next[alloc_slot] = head_tile;
    end
    if (close) begin
      open_next[use_slot] = 1'b0;
      closed_next[use_slot] = 1'b1;
    end
    if (retire) begin
      closed_next[retire_slot] = 1'b0;
    end
  end

  // Lookup for the next head, open slots only
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_equal[slot] = slot_tile[slot] == head_tile;
      next_equal[slot] = slot_tile[slot] == next_tile;
      input_equal[slot] = slot_tile[slot] == input_tile;
    end
  end

  // Written as AND-OR on purpose: a mux of compares with a shared operand is folded
  // back into one compare behind the mux by synthesis, which puts the compare after
  // the late pop decision.
  assign head_from_input = ~head_keep & ~head_from_next;
  assign candidate_equal = ({SLOTS{head_keep}} & head_equal)
                         | ({SLOTS{head_from_next}} & next_equal)
                         | ({SLOTS{head_from_input}} & input_equal);
  assign candidate_same = head_keep
                        | (head_from_next & (next_tile == head_tile))
                        | (head_from_input & (input_tile == head_tile));

  // A slot allocated now takes the tile of the current head.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (alloc && alloc_slot == SLOT_BITS'(slot)) begin
        match_next[slot] = open_next[slot] & candidate_same;
      end else begin
        match_next[slot] = open_next[slot] & candidate_equal[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slot <= '0;
      closed_slot <= '0;
      head_match <= '0;
    end else begin
      open_slot <= open_next;
      closed_slot <= closed_next;
      head_match <= match_next;
    end
  end

  // Slot records
  always_ff @(posedge clk) begin
    slot_tile <= tile_next;
    if (close) begin
      slot_color[use_slot] <= close_color;
      slot_tag[use_slot] <= close_tag;
      slot_mode[use_slot] <= close_mode;
      slot_fill[use_slot] <= close_fill;
    end
  end

  // Close order
  // A shift register with the oldest closed slot in entry 0, so resolve sees a flop.
  assign resolve_pending = queue_count != '0;
  assign resolve_slot = queue[0];
  assign queue_shifted = queue >> SLOT_BITS;
  assign push_index = queue_count - (SLOT_BITS + 1)'(resolve_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (SLOT_BITS + 1)'(close) - (SLOT_BITS + 1)'(resolve_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (close && push_index == (SLOT_BITS + 1)'(entry)) begin
        queue[entry] <= use_slot;
      end else if (resolve_next) begin
        queue[entry] <= queue_shifted[entry];
      end
    end
  end

  // Allocation
  // The new pass goes to the SRAM half with fewer closed slots, so that resolve reads
  // and blends tend to use different halves. On a tie it joins the half of the slot
  // that resolve serves now, which is the first to become free again.
  always_comb begin
    lower_closed = '0;
    upper_closed = '0;
    for (int slot = 0; slot < HALF; slot++) begin
      lower_closed = lower_closed + (SLOT_BITS + 1)'(closed_slot[slot]);
      upper_closed = upper_closed + (SLOT_BITS + 1)'(closed_slot[slot + HALF]);
    end
  end

  assign lower_free = |free_slot[HALF-1:0];
  assign upper_free = |free_slot[SLOTS-1:HALF];

  always_comb begin
    if (lower_closed < upper_closed) begin
      prefer_upper = 1'b0;
    end else if (lower_closed > upper_closed) begin
      prefer_upper = 1'b1;
    end else if (serving_valid) begin
      prefer_upper = serving_slot[SLOT_BITS-1];
    end else begin
      prefer_upper = 1'b0;
    end
  end

  assign choose_upper = prefer_upper ? upper_free : ~lower_free;

  always_comb begin
    alloc_slot = '0;
    for (int slot = HALF - 1; slot >= 0; slot--) begin
      if (choose_upper && free_slot[slot + HALF]) begin
        alloc_slot = SLOT_BITS'(slot + HALF);
      end
      if (!choose_upper && free_slot[slot]) begin
        alloc_slot = SLOT_BITS'(slot);
      end
    end
  end

endmodule
