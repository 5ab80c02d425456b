// Two-entry head queue of one quad stream, with a registered ready.
// It holds the same items in the same cycles as a skid stage of two entries:
// in_ready follows the count of the cycle before, and the head is always the
// oldest item. Each free entry takes the input in every cycle, so the load
// enable of its data is its own used flag, and neither the input handshake nor
// the grant reaches the clock gates of the data. The head is the entry under
// the read pointer. Each entry keeps the slice that its quad steers to, decoded
// on the way in, so a slice's request is the head's flag and the valid.
// The data's head select comes from copies of the read pointer, one for each
// group of SELECT_BITS bits, so that no select fans out across the whole
// entry. The synthesis script keeps the copies apart.
module rop_head_fifo #(
  parameter int WIDTH = 160,
  parameter int SLICES = 8,
  parameter int SELECT_BITS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,
  input  logic [SLICES-1:0] in_slice,
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  output logic [SLICES-1:0] out_slice,
  input  logic              out_ready
);

  logic [1:0]              used;
  logic [1:0]              used_next;
  logic                    read_pointer;
  logic                    write_pointer;
  logic                    push;
  logic                    pop;
  logic [1:0][WIDTH-1:0]   entry_data;
  logic [1:0][SLICES-1:0]  entry_slice;

  localparam int COPIES = (WIDTH + SELECT_BITS - 1) / SELECT_BITS;
  logic [COPIES-1:0]       read_copy;

  assign out_valid = |used;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // While an entry is used, the read pointer names the oldest one and the write
  // pointer the free one; a push and a pop in one cycle touch different entries.
  always_comb begin
    used_next = used;
    if (pop) begin
      used_next[read_pointer] = 1'b0;
    end
    if (push) begin
      used_next[write_pointer] = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      read_pointer <= 1'b0;
      read_copy <= '0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      used <= used_next;
      read_pointer <= read_pointer ^ pop;
      read_copy <= read_copy ^ {COPIES{pop}};
      write_pointer <= write_pointer ^ push;
      in_ready <= ~&used_next & ~hold;
    end
  end

  // data: a free entry follows the input
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!used[i]) begin
        entry_data[i] <= in_data;
        entry_slice[i] <= in_slice;
      end
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_select
    assign out_data[b] = read_copy[b / SELECT_BITS] ? entry_data[1][b] : entry_data[0][b];
  end
  assign out_slice = entry_slice[read_pointer];

endmodule
