// Behavioral model of the fakeregfile_128x64 macro, pin names as in its Liberty and LEF views

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Power-up contents
  // The macro has no reset, so both the array and the output latch start random.
  initial begin
    for (int address = 0; address < 128; address++) begin
      memory[address] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // Read port
  // Both ports update on nonblocking assignments, so a read in the cycle of a write
  // to the same address returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
