// Two-entry skid stage with a registered ready
module rop_skid #(
  parameter int WIDTH = 160
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             main_load;
  logic             skid_valid_next;

  assign push = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;

  // The skid entry fills only when the main entry is held, and drains into it on
  // the next load, so the main entry always holds the oldest item.
  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next & ~hold;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
