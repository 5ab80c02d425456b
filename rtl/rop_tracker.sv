// Hazard tracker: slot and SRAM word of every blend between issue and its landed
// write, and the forwarding selects for the lanes. A blend issued in cycle t reads
// the SRAM at the end of t, which misses the writes of the three blends before it
// (the oldest of them writes at that same edge and the macro returns the old word).
// Those three are taken from the lanes instead: the one two ahead from the result
// register and the one three ahead from the landed register, both while the read
// data is registered, and the one just ahead from the result register in the blend
// cycle itself. The selects leave here unregistered and every lane registers its
// own copy. Where two of them hit, the lane takes the newer one.

module rop_tracker #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue_valid,
  input  logic [SLOT_BITS-1:0]  issue_slot,
  input  logic [7:0]            issue_word,
  output logic                  newest_hit,
  output logic                  result_hit,
  output logic                  landed_hit,
  output logic                  write_valid,
  output logic [7:0]            write_word,
  output logic [SLOTS-1:0]      slot_busy
);

  logic                  read_valid;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [7:0]            read_word;
  logic                  blend_valid;
  logic [SLOT_BITS-1:0]  blend_slot;
  logic [7:0]            blend_word;

  // Matches against the blends in flight, newest first
  assign newest_hit = read_valid & (read_word == issue_word);
  assign result_hit = blend_valid & (blend_word == issue_word);
  assign landed_hit = write_valid & (write_word == issue_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      blend_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      blend_valid <= read_valid;
      write_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= issue_slot;
    read_word <= issue_word;
    blend_slot <= read_slot;
    blend_word <= read_word;
    write_word <= blend_word;
  end

  // Slots with a blend in flight, registered
  // The flags are one cycle late and miss a blend in the issue stage. That is safe
  // for resolve, which starts a slot no earlier than two cycles after its close, by
  // when its last blend has left the issue stage.
  logic [SLOTS-1:0] busy_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy_next[slot] = (issue_valid & (issue_slot == SLOT_BITS'(slot)))
                      | (read_valid & (read_slot == SLOT_BITS'(slot)))
                      | (blend_valid & (blend_slot == SLOT_BITS'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= busy_next;
    end
  end

endmodule
