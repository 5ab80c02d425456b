// Pixel beat buffer of one slice.
// A circular buffer with one-hot write and read pointers. Entries load only on
// a write, and the head is read through one AND-OR mux per bit, which costs far
// less than shifting every entry on each pop. Every pop sends a registered
// pix_credit pulse back to the slice. The slice starts with DEPTH credits, so
// it never has more beats in flight than the buffer holds.
module rop_merge_buffer #(
  parameter int DEPTH = 14,
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      occupied <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupied <= (occupied & ~({DEPTH{pop}} & read_select)) | ({DEPTH{push}} & write_select);
      credit <= pop;
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_select[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  // head
  assign head_valid = |(occupied & read_select);

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

endmodule
