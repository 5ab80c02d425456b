// Random co-simulation of the distributor against its version with skid stages
// (dist_old, from commit 8b5bd8b) and the version with head queues (dist_new):
// every port compared in every cycle, with random resets, holds and credits.
// Run by run.sh, outside CI.
module cosim;
  logic clk = 0, rst_n = 0, hold = 0;
  logic [3:0] quad_valid; logic [3:0][159:0] quad_data; logic [639:0] qd; assign quad_data = qd; logic [7:0] slice_credit;
  logic [3:0] r_old, r_new; logic [7:0] sv_old, sv_new; logic [7:0][159:0] sd_old, sd_new;
  logic [2:0] ac_old, ac_new; logic [7:0] ls_old, ls_new; logic e_old, e_new;
  dist_old u_old (.clk, .rst_n, .hold, .quad_valid, .quad_ready(r_old), .quad_data, .slice_valid(sv_old),
    .slice_data(sd_old), .slice_credit, .accepted_count(ac_old), .last_sent(ls_old), .empty(e_old));
  dist_new u_new (.clk, .rst_n, .hold, .quad_valid, .quad_ready(r_new), .quad_data, .slice_valid(sv_new),
    .slice_data(sd_new), .slice_credit, .accepted_count(ac_new), .last_sent(ls_new), .empty(e_new));
  always #5 clk = ~clk;
  // credits are returned only for quads that a slice got, as a slice would
  int outstanding [8];
  int errors = 0, cycles = 0, grants = 0, total;
  initial begin
    for (int s = 0; s < 8; s++) outstanding[s] = 0;
    quad_valid = 0; qd = '0; slice_credit = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    if (!$value$plusargs("cycles=%d", total)) total = 200000;
    for (int c = 0; c < total; c++) begin
      @(negedge clk);
      if ($urandom_range(0, 999) == 0) rst_n = 0; else rst_n = 1;
      hold = ($urandom_range(0, 19) == 0);
      for (int n = 0; n < 4; n++) begin
        quad_valid[n] = ($urandom_range(0, 3) != 0);
        for (int w = 0; w < 5; w++) qd[160*n + 32*w +: 32] = $urandom;
      end
      for (int s = 0; s < 8; s++) begin
        if (!rst_n) outstanding[s] = 0;
        slice_credit[s] = (outstanding[s] > 0) && ($urandom_range(0, 2) != 0);
        if (slice_credit[s]) outstanding[s]--;
      end
      @(posedge clk); #1;
      cycles++;
      if (r_old !== r_new || sv_old !== sv_new || ac_old !== ac_new || ls_old !== ls_new || e_old !== e_new) begin
        errors++; if (errors < 5) $display("mismatch control at %0d", c);
      end
      for (int s = 0; s < 8; s++) if (sv_old[s]) begin
        grants++;
        if (rst_n) outstanding[s]++;
        if (sd_old[s] !== sd_new[s]) begin errors++; if (errors < 5) $display("mismatch data %0d slice %0d", c, s); end
      end
    end
    if (errors) $display("FAIL cosim: %0d cycles, %0d slice transfers, %0d mismatches", cycles, grants, errors);
    else $display("ok cosim: %0d cycles, %0d slice transfers, %0d mismatches", cycles, grants, errors);
    $finish;
  end
endmodule
