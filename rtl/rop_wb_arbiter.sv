// Write-back arbiter of one stream
module rop_wb_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         packed_valid,
  input  logic [3:0][255:0]  packed_data,
  input  logic [3:0][26:0]   packed_addr,
  input  logic [3:0][31:0]   packed_tag,
  input  logic [3:0]         packed_last,
  output logic [3:0]         grant,
  output logic               wb_valid,
  input  logic               wb_ready,
  output logic [255:0]       wb_data,
  output logic [26:0]        wb_addr,
  output logic [31:0]        wb_tag,
  output logic               beat_sent,
  output logic [3:0]         tile_sent
);

  logic         space;
  logic [317:0] selected;
  logic         out_last;
  logic [1:0]   out_slice;

  // round-robin over the row's four slices
  rop_rr_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (packed_valid),
    .enable  (space),
    .grant   (grant)
  );

  // Each beat takes its slice and its end-of-tile mark along, so that the
  // tile counts as sent only when the pins hand over its last beat.
  always_comb begin
    selected = '0;
    for (int i = 0; i < 4; i++) begin
      selected = selected | ({318{grant[i]}} & {packed_last[i], 2'(i), packed_data[i], packed_addr[i], packed_tag[i]});
    end
  end

  // Output registers with a skid entry behind them. The arbiter sees only the
  // registered space flag, and wb_ready drives no more than the load of the
  // pin registers, the skid flag and the sent events.
  rop_skid #(
    .WIDTH (318)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .in_valid  (|grant),
    .in_ready  (space),
    .in_data   (selected),
    .out_valid (wb_valid),
    .out_data  ({out_last, out_slice, wb_data, wb_addr, wb_tag}),
    .out_ready (wb_ready)
  );

  // sent events for PIXEL_COUNT and STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
      tile_sent <= '0;
    end else begin
      beat_sent <= wb_valid & wb_ready;
      for (int i = 0; i < 4; i++) begin
        tile_sent[i] <= wb_valid & wb_ready & out_last & (out_slice == 2'(i));
      end
    end
  end

endmodule
