// Blend issue: decides whether the head quad goes this cycle and loads the issue
// registers that drive the lane SRAM read. A quad goes when it hits an open slot or
// a slot is free, and its SRAM half is not claimed by a resolve read. With two lanes a quad takes two cycles, pixels 0 and 1 in phase 0
// and pixels 2 and 3 in phase 1, and it leaves the FIFO in its last phase.

module rop_issue #(
  parameter int LANES = 4,
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        head_valid,
  input  logic [63:0]                 head_coverage,
  input  logic [5:0]                  head_position,
  input  logic                        head_sign,
  input  logic                        head_mode,
  input  logic                        head_last,
  input  logic [SLOTS-1:0]            head_match,
  input  logic                        any_free,
  input  logic [SLOT_BITS-1:0]        alloc_slot,
  input  logic                        read_claim,
  input  logic                        read_half,
  output logic                        pop,
  output logic                        alloc,
  output logic                        close,
  output logic [SLOT_BITS-1:0]        use_slot,
  output logic                        blend_go,
  output logic                        blend_half,
  output logic                        issue_valid,
  output logic [SLOT_BITS-1:0]        issue_slot,
  output logic [7:0]                  issue_word,
  output logic                        issue_last_phase,
  output logic                        issue_sign,
  output logic                        issue_mode,
  output logic [LANES-1:0][15:0]      issue_mask
);

  logic                  hit;
  logic [SLOT_BITS-1:0]  match_slot;
  logic                  phase;
  logic                  last_phase;
  logic                  bank_row;
  logic                  claimed;
  logic                  operation_valid;

  assign hit = |head_match;

  always_comb begin
    match_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_match[slot]) begin
        match_slot = match_slot | SLOT_BITS'(slot);
      end
    end
  end

  // Pixel phase of the head quad
  if (LANES == 4) begin : g_one_phase
    assign phase = 1'b0;
    assign last_phase = 1'b1;
  end else begin : g_two_phases
    logic phase_q;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q <= 1'b0;
      end else if (blend_go) begin
        phase_q <= ~phase_q;
      end
    end
    assign phase = phase_q;
    assign last_phase = phase_q;
  end

  // Head decision
  assign claimed = read_claim & (use_slot[SLOT_BITS-1] == read_half);
  assign blend_go = head_valid & (hit | any_free) & ~claimed;
  assign pop = blend_go & last_phase;
  assign alloc = blend_go & ~hit;
  assign close = pop & head_last;
  assign use_slot = hit ? match_slot : alloc_slot;
  assign blend_half = use_slot[SLOT_BITS-1];

  // The operation valid is kept apart from the FIFO pop because the A1 zero-coverage
  // gate goes on this signal alone. Keep its path short, since that gate adds about
  // 360 ps here.
  assign operation_valid = head_valid & (hit | any_free) & ~claimed;

  // SRAM word: {half, row, quad position}
  assign bank_row = (LANES == 4) ? use_slot[0] : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= operation_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= use_slot;
    issue_word <= {blend_half, bank_row, head_position};
    issue_last_phase <= last_phase;
    issue_sign <= head_sign;
    issue_mode <= head_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_mask[lane] <= head_coverage[16 * (lane + LANES * 32'(phase)) +: 16];
    end
  end

endmodule
