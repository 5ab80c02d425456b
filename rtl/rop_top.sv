// Block top with the distributor, the spine pipeline, eight slices, the
// write-back merge and the register block. Quads flow east from the distributor
// to the slices, and pixel beats flow east from the slices to the merge. Slices
// in columns 0 and 1 take their quads straight from the distributor and send
// their beats through one spine stage, and columns 2 and 3 do the opposite.
module rop_top #(
  // spine registers per slice, two bits each, slice s at [2s+1:2s]
  parameter logic [15:0] INTAKE_STAGES = 16'b01_01_00_00_01_01_00_00,
  parameter logic [15:0] PIXEL_STAGES  = 16'b00_00_01_01_00_00_01_01,
  // Core reset registers after the synchronizer, three bits per slice. The
  // distributor must not leave reset before a slice does, so TOP_RESET_DEPTH
  // must be at least the largest slice depth.
  parameter logic [23:0] SLICE_RESET_DEPTH = {8{3'd3}},
  parameter logic [2:0]  TOP_RESET_DEPTH   = 3'd3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [159:0] quad0_data,
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [159:0] quad1_data,
  input  logic         quad2_valid,
  output logic         quad2_ready,
  input  logic [159:0] quad2_data,
  input  logic         quad3_valid,
  output logic         quad3_ready,
  input  logic [159:0] quad3_data,

  output logic         wb0_valid,
  input  logic         wb0_ready,
  output logic [255:0] wb0_data,
  output logic [26:0]  wb0_addr,
  output logic [31:0]  wb0_tag,
  output logic         wb1_valid,
  input  logic         wb1_ready,
  output logic [255:0] wb1_data,
  output logic [26:0]  wb1_addr,
  output logic [31:0]  wb1_tag,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                core_reset_n;
  logic                reg_reset_n;
  logic [10:0]         branch_reset_n;
  logic [7:0]          slice_reset_n;
  logic                distributor_reset_n;
  logic                merge_reset_n;
  logic                reg_block_reset_n;

  logic [3:0]          quad_valid;
  logic [3:0]          quad_ready;
  logic [3:0][159:0]   quad_data;

  logic [7:0]          intake_valid;
  logic [7:0][159:0]   intake_data;
  logic [7:0]          intake_credit;
  logic [7:0]          slice_quad_valid;
  logic [7:0][159:0]   slice_quad_data;
  logic [7:0]          slice_quad_credit;

  logic [7:0]          slice_pix_valid;
  logic [7:0][69:0]    slice_pix_beat;
  logic [7:0]          slice_pix_credit;
  logic [7:0]          merge_pix_valid;
  logic [7:0][69:0]    merge_pix_beat;
  logic [7:0]          merge_pix_credit;

  logic [7:0]          slice_pix_header;
  logic [7:0][4:0]     slice_pix_group;
  logic [7:0][63:0]    slice_pix_data;

  logic [7:0][7:0]     slice_scan_in;
  logic [7:0][7:0]     slice_scan_out;

  logic [1:0]          wb_valid;
  logic [1:0]          wb_ready;
  logic [1:0][255:0]   wb_data;
  logic [1:0][26:0]    wb_addr;
  logic [1:0][31:0]    wb_tag;

  logic                quad_hold;
  logic [2:0]          quads_accepted;
  logic [7:0]          last_sent;
  logic                distributor_empty;
  logic [1:0]          beats_sent;
  logic [7:0]          tile_sent;
  logic [7:0]          tile_empty;
  logic                merge_empty;

  logic                request;
  logic                request_write;
  logic [5:0]          request_addr;
  logic [31:0]         request_wdata;
  logic                ack;
  logic [31:0]         read_data;
  logic                core_run;

  // resets
  rop_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  rop_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  rop_reset_pipe #(
    .COUNT (11),
    .DEPTH ({TOP_RESET_DEPTH, TOP_RESET_DEPTH, TOP_RESET_DEPTH, SLICE_RESET_DEPTH})
  ) u_reset_pipe (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .branch_reset_n (branch_reset_n)
  );

  assign slice_reset_n = branch_reset_n[7:0];
  assign distributor_reset_n = branch_reset_n[8];
  assign merge_reset_n = branch_reset_n[9];
  assign reg_block_reset_n = branch_reset_n[10];

  // quad streams
  assign quad_valid = {quad3_valid, quad2_valid, quad1_valid, quad0_valid};
  assign quad_data = {quad3_data, quad2_data, quad1_data, quad0_data};
  assign quad0_ready = quad_ready[0];
  assign quad1_ready = quad_ready[1];
  assign quad2_ready = quad_ready[2];
  assign quad3_ready = quad_ready[3];

  rop_distributor u_distributor (
    .clk            (clk),
    .rst_n          (distributor_reset_n),
    .hold           (quad_hold),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .slice_valid    (intake_valid),
    .slice_data     (intake_data),
    .slice_credit   (intake_credit),
    .accepted_count (quads_accepted),
    .last_sent      (last_sent),
    .empty          (distributor_empty)
  );

  // spine and slices
  for (genvar s = 0; s < 8; s++) begin : g_spine
    rop_spine_stage #(
      .STAGES (int'(INTAKE_STAGES[2*s +: 2])),
      .WIDTH  (160)
    ) u_intake_stage (
      .clk        (clk),
      .rst_n      (slice_reset_n[s]),
      .in_valid   (intake_valid[s]),
      .in_data    (intake_data[s]),
      .out_valid  (slice_quad_valid[s]),
      .out_data   (slice_quad_data[s]),
      .credit_in  (slice_quad_credit[s]),
      .credit_out (intake_credit[s])
    );

    assign slice_pix_beat[s] = {slice_pix_header[s], slice_pix_group[s], slice_pix_data[s]};

    rop_spine_stage #(
      .STAGES (int'(PIXEL_STAGES[2*s +: 2])),
      .WIDTH  (70)
    ) u_pixel_stage (
      .clk        (clk),
      .rst_n      (slice_reset_n[s]),
      .in_valid   (slice_pix_valid[s]),
      .in_data    (slice_pix_beat[s]),
      .out_valid  (merge_pix_valid[s]),
      .out_data   (merge_pix_beat[s]),
      .credit_in  (merge_pix_credit[s]),
      .credit_out (slice_pix_credit[s])
    );

    // The layout flow stitches the chains through the slices and the top's
    // flops on the built clock tree, so the RTL leaves them open.
    assign slice_scan_in[s] = '0;
  end

  assign scan_out = '0;

  rop_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .quad_valid  (slice_quad_valid[0]),
    .quad_data   (slice_quad_data[0]),
    .quad_credit (slice_quad_credit[0]),
    .pix_valid   (slice_pix_valid[0]),
    .pix_header  (slice_pix_header[0]),
    .pix_group   (slice_pix_group[0]),
    .pix_data    (slice_pix_data[0]),
    .pix_credit  (slice_pix_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[0]),
    .scan_out    (slice_scan_out[0])
  );

  rop_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .quad_valid  (slice_quad_valid[1]),
    .quad_data   (slice_quad_data[1]),
    .quad_credit (slice_quad_credit[1]),
    .pix_valid   (slice_pix_valid[1]),
    .pix_header  (slice_pix_header[1]),
    .pix_group   (slice_pix_group[1]),
    .pix_data    (slice_pix_data[1]),
    .pix_credit  (slice_pix_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[1]),
    .scan_out    (slice_scan_out[1])
  );

  rop_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .quad_valid  (slice_quad_valid[2]),
    .quad_data   (slice_quad_data[2]),
    .quad_credit (slice_quad_credit[2]),
    .pix_valid   (slice_pix_valid[2]),
    .pix_header  (slice_pix_header[2]),
    .pix_group   (slice_pix_group[2]),
    .pix_data    (slice_pix_data[2]),
    .pix_credit  (slice_pix_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[2]),
    .scan_out    (slice_scan_out[2])
  );

  rop_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .quad_valid  (slice_quad_valid[3]),
    .quad_data   (slice_quad_data[3]),
    .quad_credit (slice_quad_credit[3]),
    .pix_valid   (slice_pix_valid[3]),
    .pix_header  (slice_pix_header[3]),
    .pix_group   (slice_pix_group[3]),
    .pix_data    (slice_pix_data[3]),
    .pix_credit  (slice_pix_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[3]),
    .scan_out    (slice_scan_out[3])
  );

  rop_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_reset_n[4]),
    .quad_valid  (slice_quad_valid[4]),
    .quad_data   (slice_quad_data[4]),
    .quad_credit (slice_quad_credit[4]),
    .pix_valid   (slice_pix_valid[4]),
    .pix_header  (slice_pix_header[4]),
    .pix_group   (slice_pix_group[4]),
    .pix_data    (slice_pix_data[4]),
    .pix_credit  (slice_pix_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[4]),
    .scan_out    (slice_scan_out[4])
  );

  rop_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_reset_n[5]),
    .quad_valid  (slice_quad_valid[5]),
    .quad_data   (slice_quad_data[5]),
    .quad_credit (slice_quad_credit[5]),
    .pix_valid   (slice_pix_valid[5]),
    .pix_header  (slice_pix_header[5]),
    .pix_group   (slice_pix_group[5]),
    .pix_data    (slice_pix_data[5]),
    .pix_credit  (slice_pix_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[5]),
    .scan_out    (slice_scan_out[5])
  );

  rop_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_reset_n[6]),
    .quad_valid  (slice_quad_valid[6]),
    .quad_data   (slice_quad_data[6]),
    .quad_credit (slice_quad_credit[6]),
    .pix_valid   (slice_pix_valid[6]),
    .pix_header  (slice_pix_header[6]),
    .pix_group   (slice_pix_group[6]),
    .pix_data    (slice_pix_data[6]),
    .pix_credit  (slice_pix_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[6]),
    .scan_out    (slice_scan_out[6])
  );

  rop_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_reset_n[7]),
    .quad_valid  (slice_quad_valid[7]),
    .quad_data   (slice_quad_data[7]),
    .quad_credit (slice_quad_credit[7]),
    .pix_valid   (slice_pix_valid[7]),
    .pix_header  (slice_pix_header[7]),
    .pix_group   (slice_pix_group[7]),
    .pix_data    (slice_pix_data[7]),
    .pix_credit  (slice_pix_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in[7]),
    .scan_out    (slice_scan_out[7])
  );

  // write-back
  rop_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_reset_n),
    .pix_valid       (merge_pix_valid),
    .pix_beat        (merge_pix_beat),
    .pix_credit      (merge_pix_credit),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .wb_addr         (wb_addr),
    .wb_tag          (wb_tag),
    .beats_sent      (beats_sent),
    .tile_sent       (tile_sent),
    .tile_empty      (tile_empty),
    .empty           (merge_empty)
  );

  assign wb_ready = {wb1_ready, wb0_ready};
  assign wb0_valid = wb_valid[0];
  assign wb0_data = wb_data[0];
  assign wb0_addr = wb_addr[0];
  assign wb0_tag = wb_tag[0];
  assign wb1_valid = wb_valid[1];
  assign wb1_data = wb_data[1];
  assign wb1_addr = wb_addr[1];
  assign wb1_tag = wb_tag[1];

  // register port
  rop_reg_front u_reg_front (
    .reg_clk       (reg_clk),
    .rst_n         (reg_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr[7:2]),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack           (ack),
    .read_data     (read_data),
    .core_run      (core_run)
  );

  rop_reg_block u_reg_block (
    .clk               (clk),
    .rst_n             (reg_block_reset_n),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .ack               (ack),
    .read_data         (read_data),
    .core_run          (core_run),
    .quads_accepted    (quads_accepted),
    .beats_sent        (beats_sent),
    .last_sent         (last_sent),
    .tile_sent         (tile_sent),
    .tile_empty        (tile_empty),
    .distributor_empty (distributor_empty),
    .merge_empty       (merge_empty),
    .quad_hold         (quad_hold)
  );

endmodule
