// Scan shift of every chain of a gate-level netlist at once

`timescale 1ns / 1ps

module flush_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 64
);

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

`ifdef LEVEL_TOP
  rop_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rop_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Shift at 10 ns, both clocks on the same edges. The inputs change 2 ns
  // after the falling edge, so that they never meet a lockup latch opening,
  // and the outputs are sampled 1 ns before the rising edge.
  string pattern_file;
  string output_file;
  int    output_stream;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "flush_tb needs +pattern= and +output=");
    end
    $readmemb(pattern_file, pattern);
    output_stream = $fopen(output_file, "w");
    if (output_stream == 0) begin
      $fatal(1, "cannot write %s", output_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2 scan_in = pattern[cycle];
      #2 $fwrite(output_stream, "%b\n", scan_out);
      #1 begin
        clk = 1'b1;
        reg_clk = 1'b1;
      end
      #5 begin
        clk = 1'b0;
        reg_clk = 1'b0;
      end
    end

    $fclose(output_stream);
    $display("flush_tb: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
