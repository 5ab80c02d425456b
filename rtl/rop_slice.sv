// Hardened slice: intake, tile slots, hazard tracker, blend lanes with their tile
// SRAMs, resolve and pixel output. With four lanes lane k takes pixel k of every
// quad. With two lanes lane k takes pixels k and k + 2 on consecutive cycles, and
// the slot count follows the SRAM count, so the slice then holds two tiles.

module rop_slice #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quad_valid,
  input  logic [159:0] quad_data,
  output logic         quad_credit,
  output logic         pix_valid,
  output logic         pix_header,
  output logic [4:0]   pix_group,
  output logic [63:0]  pix_data,
  input  logic         pix_credit,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLOTS = LANES;
  localparam int SLOT_BITS = (LANES == 4) ? 2 : 1;

  // Reset
  // rst_n is registered here like every other input. The quad and credit inputs are
  // sampled at the same edge, so a transfer counts exactly when rst_n was high with it.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Chains are stitched in the flow
  assign scan_out = 8'd0;

  // Intake
  logic         pop;
  logic         head_valid;
  logic [159:0] head_data;
  logic         head_keep;
  logic         head_from_next;
  logic [21:0]  next_tile;
  logic [21:0]  input_tile;

  rop_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_keep      (head_keep),
    .head_from_next (head_from_next),
    .next_tile      (next_tile),
    .input_tile     (input_tile),
    .quad_credit    (quad_credit)
  );

  // Head quad fields
  logic [63:0] head_coverage;
  logic [31:0] head_color;
  logic [31:0] head_tag;
  logic [21:0] head_tile;
  logic [5:0]  head_position;
  logic        head_sign;
  logic        head_mode;
  logic        head_fill;
  logic        head_last;

  assign head_coverage = head_data[63:0];
  assign head_color = head_data[95:64];
  assign head_tag = head_data[127:96];
  assign head_tile = {head_data[155:145], head_data[141:131]};
  assign head_position = {head_data[144:142], head_data[130:128]};
  assign head_sign = head_data[156];
  assign head_mode = head_data[157];
  assign head_fill = head_data[158];
  assign head_last = head_data[159];

  // Tile slots
  logic [SLOTS-1:0]           head_match;
  logic                       any_free;
  logic [SLOT_BITS-1:0]       alloc_slot;
  logic                       alloc;
  logic                       close;
  logic [SLOT_BITS-1:0]       use_slot;
  logic                       resolve_next;
  logic                       resolve_pending;
  logic [SLOT_BITS-1:0]       resolve_slot;
  logic                       serving_valid;
  logic [SLOT_BITS-1:0]       serving_slot;
  logic                       retire;
  logic [SLOT_BITS-1:0]       retire_slot;
  logic [SLOTS-1:0][21:0]     slot_tile;
  logic [SLOTS-1:0][31:0]     slot_color;
  logic [SLOTS-1:0][31:0]     slot_tag;
  logic [SLOTS-1:0]           slot_mode;
  logic [SLOTS-1:0]           slot_fill;

  rop_slot_table #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_slot_table (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .head_tile       (head_tile),
    .next_tile       (next_tile),
    .input_tile      (input_tile),
    .head_keep       (head_keep),
    .head_from_next  (head_from_next),
    .alloc           (alloc),
    .close           (close),
    .use_slot        (use_slot),
    .close_color     (head_color),
    .close_tag       (head_tag),
    .close_mode      (head_mode),
    .close_fill      (head_fill),
    .head_match      (head_match),
    .any_free        (any_free),
    .alloc_slot      (alloc_slot),
    .resolve_next    (resolve_next),
    .resolve_pending (resolve_pending),
    .resolve_slot    (resolve_slot),
    .serving_valid   (serving_valid),
    .serving_slot    (serving_slot),
    .retire          (retire),
    .retire_slot     (retire_slot),
    .slot_tile       (slot_tile),
    .slot_color      (slot_color),
    .slot_tag        (slot_tag),
    .slot_mode       (slot_mode),
    .slot_fill       (slot_fill)
  );

  // Blend issue
  logic                       read_claim;
  logic                       read_half;
  logic                       blend_go;
  logic                       blend_half;
  logic                       issue_valid;
  logic [SLOT_BITS-1:0]       issue_slot;
  logic [7:0]                 issue_word;
  logic                       issue_last_phase;
  logic                       issue_sign;
  logic                       issue_mode;
  logic [LANES-1:0][15:0]     issue_mask;

  rop_issue #(
    .LANES     (LANES),
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .head_valid       (head_valid),
    .head_coverage    (head_coverage),
    .head_position    (head_position),
    .head_sign        (head_sign),
    .head_mode        (head_mode),
    .head_last        (head_last),
    .head_match       (head_match),
    .any_free         (any_free),
    .alloc_slot       (alloc_slot),
    .read_claim       (read_claim),
    .read_half        (read_half),
    .pop              (pop),
    .alloc            (alloc),
    .close            (close),
    .use_slot         (use_slot),
    .blend_go         (blend_go),
    .blend_half       (blend_half),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_word       (issue_word),
    .issue_last_phase (issue_last_phase),
    .issue_sign       (issue_sign),
    .issue_mode       (issue_mode),
    .issue_mask       (issue_mask)
  );

  // Written bitmap
  logic        read_written;
  logic [63:0] resolve_map;
  logic [15:0] resolve_groups;

  rop_bitmap #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_bitmap (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .clear            (alloc),
    .clear_slot       (alloc_slot),
    .set              (issue_valid & issue_last_phase),
    .set_slot         (issue_slot),
    .set_position     (issue_word[5:0]),
    .head_match       (head_match),
    .issue_position   (issue_word[5:0]),
    .read_written     (read_written),
    .resolve_slot     (resolve_slot),
    .resolve_map      (resolve_map),
    .resolve_groups   (resolve_groups)
  );

  // Hazard tracker
  logic             newest_hit;
  logic             result_hit;
  logic             landed_hit;
  logic             write_valid;
  logic [7:0]       write_word;
  logic [SLOTS-1:0] slot_busy;

  rop_tracker #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_tracker (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_word    (issue_word),
    .newest_hit    (newest_hit),
    .result_hit    (result_hit),
    .landed_hit    (landed_hit),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .slot_busy     (slot_busy)
  );

  // Resolve
  logic                   credit_available;
  logic                   beat_issue;
  logic                   fetch_read;
  logic [7:0]             fetch_word;
  logic                   fetch_mode;
  logic                   fetch_fill;
  logic                   fetch_zero;
  logic                   store_write;
  logic [3:0]             store_index;
  logic                   select_direct;
  logic                   select_lower;
  logic [3:0]             select_index;
  logic [31:0]            scale_color;
  logic                   round_valid;
  logic                   round_header;
  logic [4:0]             round_group;
  logic [31:0]            round_tag;
  logic [21:0]            round_tile;

  rop_resolve #(
    .LANES     (LANES),
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_resolve (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .resolve_pending  (resolve_pending),
    .resolve_slot     (resolve_slot),
    .resolve_map      (resolve_map),
    .resolve_groups   (resolve_groups),
    .slot_busy        (slot_busy),
    .blend_go         (blend_go),
    .blend_half       (blend_half),
    .credit_available (credit_available),
    .read_claim       (read_claim),
    .read_half        (read_half),
    .slot_tile        (slot_tile),
    .slot_color       (slot_color),
    .slot_tag         (slot_tag),
    .slot_mode        (slot_mode),
    .slot_fill        (slot_fill),
    .resolve_next     (resolve_next),
    .serving_valid    (serving_valid),
    .serving_slot     (serving_slot),
    .beat_issue       (beat_issue),
    .fetch_read       (fetch_read),
    .fetch_word       (fetch_word),
    .fetch_mode       (fetch_mode),
    .fetch_fill       (fetch_fill),
    .fetch_zero       (fetch_zero),
    .store_write      (store_write),
    .store_index      (store_index),
    .select_direct    (select_direct),
    .select_lower     (select_lower),
    .select_index     (select_index),
    .scale_color      (scale_color),
    .round_valid      (round_valid),
    .round_header     (round_header),
    .round_group      (round_group),
    .round_tag        (round_tag),
    .round_tile       (round_tile),
    .retire           (retire),
    .retire_slot      (retire_slot)
  );

  // Blend lanes
  logic [LANES-1:0][4:0] lane_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rop_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_word    (issue_word),
      .issue_mask    (issue_mask[lane]),
      .issue_sign    (issue_sign),
      .issue_mode    (issue_mode),
      .newest_hit    (newest_hit),
      .result_hit    (result_hit),
      .landed_hit    (landed_hit),
      .read_written  (read_written),
      .write_valid   (write_valid),
      .write_word    (write_word),
      .fetch_read    (fetch_read),
      .fetch_word    (fetch_word),
      .fetch_mode    (fetch_mode),
      .fetch_fill    (fetch_fill),
      .fetch_zero    (fetch_zero),
      .resolve_count (lane_count[lane])
    );
  end

  // Pixel output
  rop_pix_out #(
    .LANES (LANES)
  ) u_pix_out (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .pix_credit       (pix_credit),
    .beat_issue       (beat_issue),
    .credit_available (credit_available),
    .store_write      (store_write),
    .store_index      (store_index),
    .select_direct    (select_direct),
    .select_lower     (select_lower),
    .select_index     (select_index),
    .scale_color      (scale_color),
    .lane_count       (lane_count),
    .round_valid      (round_valid),
    .round_header     (round_header),
    .round_group      (round_group),
    .round_tag        (round_tag),
    .round_tile       (round_tile),
    .pix_valid        (pix_valid),
    .pix_header       (pix_header),
    .pix_group        (pix_group),
    .pix_data         (pix_data)
  );

endmodule
