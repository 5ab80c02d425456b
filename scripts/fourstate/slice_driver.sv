// Four-state run of rop_slice from an unknown start through its resets

`timescale 1ps / 1ps

module slice_driver;

  localparam int CREDITS = 12;
  localparam int SETTLE = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         quad_valid = 1'b0;
  logic [159:0] quad_data = '0;
  logic         quad_credit;
  logic         pix_valid;
  logic         pix_header;
  logic [4:0]   pix_group;
  logic [63:0]  pix_data;
  logic         pix_credit = 1'b0;
  logic [7:0]   scan_out;

  rop_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_credit (quad_credit),
    .pix_valid   (pix_valid),
    .pix_header  (pix_header),
    .pix_group   (pix_group),
    .pix_data    (pix_data),
    .pix_credit  (pix_credit),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // 889 ps clock
  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // Quad of a running sequence: four quads a tile, the fourth closes it
  function automatic logic [159:0] make_quad(input int index);
    logic [10:0] tile_x;
    logic [10:0] tile_y;
    logic [2:0]  position;
    logic [63:0] coverage;
    int tile;
    tile = index / 4;
    tile_x = 11'(tile % 16);
    tile_y = 11'(tile / 16);
    position = 3'(index % 4);
    coverage = {32'(index * 32'h9E37_79B9), 32'(index * 32'h85EB_CA6B)};
    return {position == 3'd3, tile[1], tile[0], index[0],
            tile_y, position, tile_x, 3'd5,
            32'(tile), 32'hC080_40FF ^ 32'(index), coverage};
  endfunction

  // Sender: intake credits and pixel credit return
  bit traffic = 1'b0;
  int credits = CREDITS;
  int next_quad = 0;
  int owed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    int available;
    cycle <= cycle + 1;
    available = credits + int'(quad_credit === 1'b1);
    if (!rst_n || !traffic) begin
      quad_valid <= 1'b0;
      credits <= CREDITS;
      pix_credit <= 1'b0;
      owed <= 0;
      if (next_quad % 4 != 0) begin
        next_quad <= next_quad + 4 - next_quad % 4;
      end
    end else begin
      if (available > 0 && cycle % 7 != 3) begin
        quad_valid <= 1'b1;
        quad_data <= make_quad(next_quad);
        next_quad <= next_quad + 1;
        credits <= available - 1;
      end else begin
        quad_valid <= 1'b0;
        credits <= available;
      end
      pix_credit <= (owed > 0) || (pix_valid === 1'b1);
      owed <= owed + int'(pix_valid === 1'b1) - int'((owed > 0) || (pix_valid === 1'b1));
    end
  end

  // Checker: control outputs known once the first reset has taken effect,
  // and the beat known while pix_valid is high
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int beats = 0;

  task automatic report_unknown(input string name);
    unknown++;
    if (unknown <= 20) begin
      $display("UNKNOWN %s at %0t ps", name, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(quad_credit)) report_unknown("quad_credit");
      if ($isunknown(pix_valid)) report_unknown("pix_valid");
      if ($isunknown(pix_header)) report_unknown("pix_header");
      if (pix_valid === 1'b1) begin
        beats++;
        if ($isunknown(pix_group)) report_unknown("pix_group while pix_valid");
        if ($isunknown(pix_data)) report_unknown("pix_data while pix_valid");
      end
    end
  end

  task automatic hold_reset(input int length_ps);
    #(length_ps) rst_n = 1'b1;
  endtask

  // The SRAM model powers up with random words. They are made unknown here,
  // so that a word read before it was written would show at the outputs.
  `define UNKNOWN_RAM(path) \
    for (int address = 0; address < 128; address++) path.memory[address] = 'x; \
    path.rdata_out = 'x;

  initial begin
    #1;
    `UNKNOWN_RAM(dut.g_lane[0].u_lane.g_ram[0].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[0].u_lane.g_ram[1].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[1].u_lane.g_ram[0].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[1].u_lane.g_ram[1].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[2].u_lane.g_ram[0].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[2].u_lane.g_ram[1].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[3].u_lane.g_ram[0].u_ram.u_macro)
    `UNKNOWN_RAM(dut.g_lane[3].u_lane.g_ram[1].u_ram.u_macro)
  end

  // Sequence: unknown start, reset at 40 ns, traffic, reset at 40 ns in
  // mid-traffic, traffic, reset at the slice's own minimum of 4 cycles,
  // traffic
  initial begin
    repeat (10) @(posedge clk);
    #100 rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE) @(posedge clk);
        checking = 1'b1;
      end
      hold_reset(40000);
    join
    traffic = 1'b1;
    repeat (400) @(posedge clk);

    #300 rst_n = 1'b0;
    hold_reset(40000);
    repeat (400) @(posedge clk);

    #100 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #100 rst_n = 1'b1;
    repeat (400) @(posedge clk);

    $display("fourstate rop_slice: %0d cycles checked, %0d quads sent, %0d beats, %0d unknown",
             checked, next_quad, beats, unknown);
    if (unknown != 0 || beats == 0) begin
      $fatal(1, "fourstate rop_slice failed");
    end
    $finish;
  end

endmodule
