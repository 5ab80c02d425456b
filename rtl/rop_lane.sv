// Blend lane: two tile SRAMs and the data path of one pixel of every quad.
// A blend reads one SRAM, registers the word (or a forwarded or zero word), adds
// the coverage in the next cycle and writes the result register back to the SRAM.
// A resolve read uses the other SRAM in the same cycle. Its word is reduced to 16
// covered-sample bits, registered, and counted into a register for pixel output.

module rop_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [7:0]  issue_word,
  input  logic [15:0] issue_mask,
  input  logic        issue_sign,
  input  logic        issue_mode,
  input  logic        newest_hit,
  input  logic        result_hit,
  input  logic        landed_hit,
  input  logic        read_written,
  input  logic        write_valid,
  input  logic [7:0]  write_word,
  input  logic        fetch_read,
  input  logic [7:0]  fetch_word,
  input  logic        fetch_mode,
  input  logic        fetch_fill,
  input  logic        fetch_zero,
  output logic [4:0]  resolve_count
);

  logic [1:0][63:0] ram_data;
  logic [63:0]      result;

  // SRAM ports
  // Blend and resolve never read the same SRAM in one cycle.
  for (genvar half = 0; half < 2; half++) begin : g_ram
    logic       blend_here;
    logic       read_enable;
    logic [6:0] read_address;
    logic       write_enable;

    assign blend_here = issue_valid & (issue_word[7] == 1'(half));
    assign read_enable = blend_here | (fetch_read & (fetch_word[7] == 1'(half)));
    assign read_address = blend_here ? issue_word[6:0] : fetch_word[6:0];
    assign write_enable = write_valid & (write_word[7] == 1'(half));

    rop_tile_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (ram_data[half]),
      .write_enable  (write_enable),
      .write_address (write_word[6:0]),
      .write_data    (result)
    );
  end

  // Read stage controls
  logic        read_half;
  logic        take_result;
  logic        take_landed;
  logic        read_newest;
  logic        read_sign;
  logic        read_mode;
  logic [15:0] read_mask;

  always_ff @(posedge clk) begin
    read_half <= issue_word[7];
    take_result <= result_hit;
    take_landed <= landed_hit;
    read_newest <= newest_hit;
    read_sign <= issue_sign;
    read_mode <= issue_mode;
    read_mask <= issue_mask;
  end

  // Blend stage controls
  // A word that no blend of this pass has written yet starts from zero. The select
  // is applied here, on the side of the mux that the blend loop does not use.
  logic        take_newest;
  logic        take_zero;
  logic        blend_sign;
  logic        blend_mode;
  logic [15:0] blend_mask;

  always_ff @(posedge clk) begin
    take_newest <= read_newest;
    take_zero <= ~read_written & ~take_result & ~take_landed;
    blend_sign <= read_sign;
    blend_mode <= read_mode;
    blend_mask <= read_mask;
  end

  // Read data register
  logic [63:0] operand_q;
  logic [63:0] landed;

  always_ff @(posedge clk) begin
    if (take_result) begin
      operand_q <= result;
    end else if (take_landed) begin
      operand_q <= landed;
    end else begin
      operand_q <= ram_data[read_half];
    end
  end

  // Blend
  logic [63:0] operand;
  logic [63:0] counted;
  logic [63:0] merged;

  always_comb begin
    if (take_newest) begin
      operand = result;
    end else if (take_zero) begin
      operand = '0;
    end else begin
      operand = operand_q;
    end
  end

  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      logic [3:0] step;
      step = blend_mask[sample] ? (blend_sign ? 4'hf : 4'h1) : 4'h0;
      counted[4 * sample +: 4] = operand[4 * sample +: 4] + step;
    end
  end

  assign merged = {48'd0, operand[15:0] | blend_mask};

  always_ff @(posedge clk) begin
    result <= blend_mode ? merged : counted;
    landed <= result;
  end

  // Coverage rule on the resolve word
  logic        cover_half;
  logic        cover_mode;
  logic        cover_fill;
  logic        cover_zero;
  logic [63:0] cover_word;
  logic [15:0] covered_next;
  logic [15:0] covered;

  always_ff @(posedge clk) begin
    cover_half <= fetch_word[7];
    cover_mode <= fetch_mode;
    cover_fill <= fetch_fill;
    cover_zero <= fetch_zero;
  end

  assign cover_word = ram_data[cover_half];

  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      if (cover_zero) begin
        covered_next[sample] = 1'b0;
      end else if (cover_mode) begin
        covered_next[sample] = cover_word[sample];
      end else if (cover_fill) begin
        covered_next[sample] = cover_word[4 * sample];
      end else begin
        covered_next[sample] = |cover_word[4 * sample +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    covered <= covered_next;
  end

  // Covered-sample count
  logic [7:0][1:0] sum_pair;
  logic [3:0][2:0] sum_quad;
  logic [1:0][3:0] sum_octet;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      sum_pair[index] = {1'b0, covered[2 * index]} + {1'b0, covered[2 * index + 1]};
    end
    for (int index = 0; index < 4; index++) begin
      sum_quad[index] = {1'b0, sum_pair[2 * index]} + {1'b0, sum_pair[2 * index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      sum_octet[index] = {1'b0, sum_quad[2 * index]} + {1'b0, sum_quad[2 * index + 1]};
    end
  end

  always_ff @(posedge clk) begin
    resolve_count <= {1'b0, sum_octet[0]} + {1'b0, sum_octet[1]};
  end

endmodule
