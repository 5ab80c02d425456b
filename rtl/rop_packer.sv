// Write-back packer of one slice.
// A header beat loads the tile address, the tag and the number of 8-pixel
// groups that follow. The four data beats of a group are written straight into
// their quarter of the packed register, and the fourth one makes the 8-pixel
// beat valid for the write-back arbiter, marked when it is the last of its
// tile. While it waits, later beats stay in the buffer. They may move again in
// the cycle of the grant, because the output register takes the old value at
// that edge. A header with no group ends its tile here.
module rop_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [69:0]  head_data,
  output logic         head_pop,
  output logic         packed_valid,
  output logic [255:0] packed_data,
  output logic [26:0]  packed_addr,
  output logic [31:0]  packed_tag,
  output logic         packed_last,
  input  logic         grant,
  output logic         tile_empty,
  output logic         busy
);

  logic        is_header;
  logic [63:0] pixels;
  logic [1:0]  beat_index;
  logic [4:0]  group;
  logic [10:0] tile_x;
  logic [10:0] tile_y;
  logic [31:0] tag;
  logic [5:0]  header_groups;
  logic [5:0]  groups_left;
  logic        group_done;
  logic        packed_free;

  assign is_header = head_data[69];
  assign pixels = head_data[63:0];
  assign header_groups = pixels[59:54];

  // A header must not change the address of a waiting beat either.
  assign packed_free = ~packed_valid | grant;
  assign head_pop = head_valid & packed_free;
  assign group_done = head_pop & ~is_header & (beat_index == 2'd3);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
      packed_valid <= 1'b0;
    end else begin
      if (head_pop) begin
        beat_index <= is_header ? 2'd0 : beat_index + 2'd1;
      end
      if (group_done) begin
        packed_valid <= 1'b1;
      end else if (grant) begin
        packed_valid <= 1'b0;
      end
    end
  end

  // tile header
  always_ff @(posedge clk) begin
    if (head_pop && is_header) begin
      tag <= pixels[31:0];
      tile_x <= pixels[42:32];
      tile_y <= pixels[53:43];
    end
  end

  // groups left in the tile
  always_ff @(posedge clk) begin
    if (head_pop && is_header) begin
      groups_left <= header_groups;
    end else if (group_done) begin
      groups_left <= groups_left - 6'd1;
    end
  end

  assign tile_empty = head_pop & is_header & (header_groups == 6'd0);

  // pixel quarters and group
  for (genvar b = 0; b < 4; b++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (head_pop && !is_header && beat_index == 2'(b)) begin
        packed_data[64*b +: 64] <= pixels;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      group <= head_data[68:64];
      packed_last <= groups_left == 6'd1;
    end
  end

  assign packed_addr = {tile_y, tile_x, group};
  assign packed_tag = tag;
  assign busy = packed_valid | (beat_index != 2'd0);

endmodule
