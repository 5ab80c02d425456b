// Registered copies of the synchronized core reset, one branch per destination
module rop_reset_pipe #(
  parameter int                 COUNT = 1,
  parameter logic [3*COUNT-1:0] DEPTH = {COUNT{3'd3}}
) (
  input  logic             clk,
  input  logic             reset_n,
  output logic [COUNT-1:0] branch_reset_n
);

  logic trunk_reset_n;

  always_ff @(posedge clk) begin
    trunk_reset_n <= reset_n;
  end

  // A branch of depth D is the trunk register plus D-1 registers of its own.
  for (genvar i = 0; i < COUNT; i++) begin : g_branch
    localparam int LENGTH = int'(DEPTH[3*i +: 3]) - 1;

    if (LENGTH == 0) begin : g_trunk
      assign branch_reset_n[i] = trunk_reset_n;
    end else begin : g_chain
      logic [LENGTH-1:0] chain_n;

      always_ff @(posedge clk) begin
        chain_n[0] <= trunk_reset_n;
        for (int j = 1; j < LENGTH; j++) begin
          chain_n[j] <= chain_n[j-1];
        end
      end

      assign branch_reset_n[i] = chain_n[LENGTH-1];
    end
  end

endmodule
