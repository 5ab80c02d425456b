// Spine pipeline for one slice bus and the credit that returns along it
module rop_spine_stage #(
  parameter int STAGES = 1,
  parameter int WIDTH  = 160
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             credit_in,
  output logic             credit_out
);

  if (STAGES == 0) begin : g_wire
    assign out_valid = in_valid;
    assign out_data = in_data;
    assign credit_out = credit_in;
  end else begin : g_pipe
    logic [STAGES-1:0]            valid_q;
    logic [STAGES-1:0][WIDTH-1:0] data_q;
    logic [STAGES-1:0]            credit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        credit_q <= '0;
      end else begin
        valid_q[0] <= in_valid;
        credit_q[0] <= credit_in;
        for (int i = 1; i < STAGES; i++) begin
          valid_q[i] <= valid_q[i-1];
          credit_q[i] <= credit_q[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_q[0] <= in_data;
      for (int i = 1; i < STAGES; i++) begin
        data_q[i] <= data_q[i-1];
      end
    end

    assign out_valid = valid_q[STAGES-1];
    assign out_data = data_q[STAGES-1];
    assign credit_out = credit_q[STAGES-1];
  end

endmodule
