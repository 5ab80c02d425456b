// Tile SRAM wrapper, enables held off during scan shift

module rop_tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_gated;
  logic write_gated;

  // A shift scrambles the address and enable registers, so the macro must not see them.
  assign read_gated = read_enable & ~scan_en;
  assign write_gated = write_enable & ~scan_en;

  // Every write is a whole word
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_gated),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_gated),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
