// Round-robin arbiter with a one-hot priority pointer
module rop_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0]   priority_onehot;
  logic [2*N-1:0] doubled;
  logic [2*N-1:0] doubled_grant;

  // first request at or after the pointer, wrapping
  assign doubled = {request, request};
  assign doubled_grant = doubled & ~(doubled - {{N{1'b0}}, priority_onehot});
  assign grant = enable ? (doubled_grant[N-1:0] | doubled_grant[2*N-1:N]) : '0;

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_onehot <= {{(N-1){1'b0}}, 1'b1};
    end else if (|grant) begin
      priority_onehot <= {grant[N-2:0], grant[N-1]};
    end
  end

endmodule
