// Write-back merge at the east end of the spine.
// Every slice has its own beat buffer and packer. The packed 8-pixel beats of
// slices 0 to 3 go out on wb0 and those of slices 4 to 7 on wb1, each stream
// through its own round-robin arbiter and output registers. The merge also
// reports sent beats, finished tiles and its own emptiness to the register
// block. A tile is finished when the pins take its last beat, or when the
// packer takes its header and the header counts no group.
module rop_merge #(
  parameter int BUFFER_DEPTH = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           pix_valid,
  input  logic [7:0][69:0]     pix_beat,
  output logic [7:0]           pix_credit,

  output logic [1:0]           wb_valid,
  input  logic [1:0]           wb_ready,
  output logic [1:0][255:0]    wb_data,
  output logic [1:0][26:0]     wb_addr,
  output logic [1:0][31:0]     wb_tag,

  output logic [1:0]           beats_sent,
  output logic [7:0]           tile_sent,
  output logic [7:0]           tile_empty,
  output logic                 empty
);

  logic [7:0]           head_valid;
  logic [7:0][69:0]     head_data;
  logic [7:0]           head_pop;
  logic [7:0]           packed_valid;
  logic [7:0][255:0]    packed_data;
  logic [7:0][26:0]     packed_addr;
  logic [7:0][31:0]     packed_tag;
  logic [7:0]           packed_last;
  logic [7:0]           packed_grant;
  logic [7:0]           header_empty;
  logic [7:0]           packer_busy;

  // per slice buffer and packer
  for (genvar s = 0; s < 8; s++) begin : g_slice
    rop_merge_buffer #(
      .DEPTH (BUFFER_DEPTH),
      .WIDTH (70)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (pix_valid[s]),
      .push_data  (pix_beat[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_data[s]),
      .pop        (head_pop[s]),
      .credit     (pix_credit[s])
    );

    rop_packer u_packer (
      .clk          (clk),
      .rst_n        (rst_n),
      .head_valid   (head_valid[s]),
      .head_data    (head_data[s]),
      .head_pop     (head_pop[s]),
      .packed_valid (packed_valid[s]),
      .packed_data  (packed_data[s]),
      .packed_addr  (packed_addr[s]),
      .packed_tag   (packed_tag[s]),
      .packed_last  (packed_last[s]),
      .grant        (packed_grant[s]),
      .tile_empty   (header_empty[s]),
      .busy         (packer_busy[s])
    );
  end

  // one stream per slice row
  for (genvar w = 0; w < 2; w++) begin : g_stream
    rop_wb_arbiter u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .packed_valid (packed_valid[4*w +: 4]),
      .packed_data  (packed_data[4*w +: 4]),
      .packed_addr  (packed_addr[4*w +: 4]),
      .packed_tag   (packed_tag[4*w +: 4]),
      .packed_last  (packed_last[4*w +: 4]),
      .grant        (packed_grant[4*w +: 4]),
      .wb_valid     (wb_valid[w]),
      .wb_ready     (wb_ready[w]),
      .wb_data      (wb_data[w]),
      .wb_addr      (wb_addr[w]),
      .wb_tag       (wb_tag[w]),
      .beat_sent    (beats_sent[w]),
      .tile_sent    (tile_sent[4*w +: 4])
    );
  end

  // events for the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_empty <= '0;
      empty <= 1'b1;
    end else begin
      tile_empty <= header_empty;
      empty <= ~|pix_valid & ~|head_valid & ~|packer_busy & ~|wb_valid;
    end
  end

endmodule
