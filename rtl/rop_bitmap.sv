// Written bitmap: one bit per quad position and slot, cleared when the slot is allocated

module rop_bitmap #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [SLOT_BITS-1:0]  clear_slot,
  input  logic                  set,
  input  logic [SLOT_BITS-1:0]  set_slot,
  input  logic [5:0]            set_position,
  input  logic [SLOTS-1:0]      head_match,
  input  logic [5:0]            issue_position,
  output logic                  read_written,
  input  logic [SLOT_BITS-1:0]  resolve_slot,
  output logic [63:0]           resolve_map,
  output logic [15:0]           resolve_groups
);

  logic [SLOTS-1:0][63:0] map;
  logic [SLOTS-1:0][15:0] groups;

  // Written lookup in three steps: the row of the head quad's slot is registered as
  // it issues, the issue stage picks the group of four, and the read stage picks
  // the bit. A missing quad gets a zero row. The bit that the blend just ahead sets
  // in the same cycle is not in the row, but that blend's result is forwarded to
  // this quad anyway.
  logic [63:0] head_row;
  logic [63:0] issue_row;
  logic [3:0]  read_group;
  logic [1:0]  read_quad;

  always_comb begin
    head_row = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_row = head_row | ({64{head_match[slot]}} & map[slot]);
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= head_row;
    read_group <= issue_row[4 * issue_position[5:2] +: 4];
    read_quad <= issue_position[1:0];
  end

  assign read_written = read_group[read_quad];
  assign resolve_map = map[resolve_slot];
  assign resolve_groups = groups[resolve_slot];

  // Per-slot rows, group flags of four positions each beside them so that resolve
  // does not have to reduce a whole row when it starts a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        clear_here;
    logic        set_here;
    logic [63:0] row;
    logic [15:0] flags;

    // The set is masked rather than shifted in, so that an unknown position does
    // not spread into the row in four-state simulation after reset.
    assign clear_here = clear & (clear_slot == SLOT_BITS'(slot));
    assign set_here = set & (set_slot == SLOT_BITS'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row <= '0;
        flags <= '0;
      end else begin
        row <= (clear_here ? 64'd0 : row) | ({64{set_here}} & (64'd1 << set_position));
        flags <= (clear_here ? 16'd0 : flags) | ({16{set_here}} & (16'd1 << set_position[5:2]));
      end
    end

    assign map[slot] = row;
    assign groups[slot] = flags;
  end

endmodule
