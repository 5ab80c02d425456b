// Pixel output: coverage scaling of two pixels per beat, the pixel credit counter
// and the output registers. A beat's two counts n become cov = 16n (255 at n = 16)
// and each channel c becomes (c * (cov + 1)) >> 8. That equals (c * n + c[7:4]) >> 4
// for every n from 0 to 16. The scale stage forms c * n[1:0] and c * n[4:2], each
// one short add, and the round stage adds both with c[7:4] and shifts. The counts
// of every resolve read wait in a buffer of 16 entries until their beats come,
// with four lanes the lower pixel row after the upper one. A beat whose read
// issued with it takes its counts straight from the lanes. The two counts of a
// beat are picked into a register, so the multipliers start from flops.

module rop_pix_out #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pix_credit,
  input  logic                   beat_issue,
  output logic                   credit_available,
  input  logic                   store_write,
  input  logic [3:0]             store_index,
  input  logic                   select_direct,
  input  logic                   select_lower,
  input  logic [3:0]             select_index,
  input  logic [31:0]            scale_color,
  input  logic [LANES-1:0][4:0]  lane_count,
  input  logic                   round_valid,
  input  logic                   round_header,
  input  logic [4:0]             round_group,
  input  logic [31:0]            round_tag,
  input  logic [21:0]            round_tile,
  output logic                   pix_valid,
  output logic                   pix_header,
  output logic [4:0]             pix_group,
  output logic [63:0]            pix_data
);

  logic                  credit_returned;
  logic [3:0]            credit_count;

  logic [1:0][4:0]       pair_next;
  logic [1:0][4:0]       pair_count;
  logic [1:0][31:0]      pixel;

  // Pixel credits
  // A credit returned in this cycle can be spent in this cycle.
  always_ff @(posedge clk) begin
    credit_returned <= pix_credit;
  end

  assign credit_available = (credit_count != 4'd0) | credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'd14;
    end else begin
      credit_count <= credit_count + 4'(credit_returned) - 4'(beat_issue);
    end
  end

  // Count buffer
  logic [LANES-1:0][4:0] buffer [16];
  logic [LANES-1:0][4:0] entry;
  logic [1:0][4:0]       pair_held;

  always_ff @(posedge clk) begin
    if (store_write) begin
      buffer[store_index] <= lane_count;
    end
  end

  assign entry = buffer[select_index];

  // Counts of the beat's two pixels
  // Only an upper-row beat takes its counts from the lanes, so that choice comes
  // last and the lane counts pass a single mux.
  if (LANES == 4) begin : g_rows
    assign pair_held = select_lower ? {entry[3], entry[2]} : {entry[1], entry[0]};
  end else begin : g_pair
    assign pair_held = {entry[1], entry[0]};
  end

  assign pair_next = select_direct ? {lane_count[1], lane_count[0]} : pair_held;

  always_ff @(posedge clk) begin
    pair_count <= pair_next;
  end

  // Scale stage
  // n[4:2] is at most 4, so c * n[4:2] fits in 10 bits.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [3:0] color_high;

    always_ff @(posedge clk) begin
      color_high <= scale_color[8 * channel + 4 +: 4];
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [9:0]  product_low;
      logic [9:0]  product_high;
      logic [11:0] sum;

      always_ff @(posedge clk) begin
        product_low <= scale_color[8 * channel +: 8] * pair_count[side][1:0];
        product_high <= scale_color[8 * channel +: 8] * pair_count[side][4:2];
      end

      // Round stage
      assign sum = {product_high, 2'b00} + 12'(product_low) + 12'(color_high);
      assign pixel[side][8 * channel +: 8] = 8'(sum >> 4);
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_header <= 1'b0;
    end else begin
      pix_valid <= round_valid;
      pix_header <= round_valid & round_header;
    end
  end

  // A header holds the number of 8-pixel groups, two for every group of four quads.
  always_ff @(posedge clk) begin
    if (round_header) begin
      pix_group <= 5'd0;
      pix_data <= {4'd0, round_group, 1'b0, round_tile, round_tag};
    end else begin
      pix_group <= round_group;
      pix_data <= {pixel[1], pixel[0]};
    end
  end

endmodule
