// Four-state run of rop_top from an unknown start through its resets

`timescale 1ps / 1ps

module top_driver;

  localparam int RESET_PS = 40000;
  localparam int CORE_SETTLE = 8;
  localparam int REG_SETTLE = 3;
  localparam int TRAFFIC_CYCLES = 300;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic [3:0]         quad_valid = '0;
  logic [3:0]         quad_ready;
  logic [3:0][159:0]  quad_data = '0;

  logic [1:0]         wb_valid;
  logic [1:0]         wb_ready = '0;
  logic [1:0][255:0]  wb_data;
  logic [1:0][26:0]   wb_addr;
  logic [1:0][31:0]   wb_tag;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  rop_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .quad0_valid (quad_valid[0]),
    .quad0_ready (quad_ready[0]),
    .quad0_data  (quad_data[0]),
    .quad1_valid (quad_valid[1]),
    .quad1_ready (quad_ready[1]),
    .quad1_data  (quad_data[1]),
    .quad2_valid (quad_valid[2]),
    .quad2_ready (quad_ready[2]),
    .quad2_data  (quad_data[2]),
    .quad3_valid (quad_valid[3]),
    .quad3_ready (quad_ready[3]),
    .quad3_data  (quad_data[3]),
    .wb0_valid   (wb_valid[0]),
    .wb0_ready   (wb_ready[0]),
    .wb0_data    (wb_data[0]),
    .wb0_addr    (wb_addr[0]),
    .wb0_tag     (wb_tag[0]),
    .wb1_valid   (wb_valid[1]),
    .wb1_ready   (wb_ready[1]),
    .wb1_data    (wb_data[1]),
    .wb1_addr    (wb_addr[1]),
    .wb1_tag     (wb_tag[1]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clocks: 889 ps and 5 ns, with reg_clk started off the clk grid
  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      #2500 reg_clk = 1'b1;
      #2500 reg_clk = 1'b0;
    end
  end

  // Quad of stream n: four quads a tile, the fourth closes it
  function automatic logic [159:0] make_quad(input int stream, input int index);
    logic [10:0] tile_x;
    logic [10:0] tile_y;
    logic [2:0]  position;
    logic [63:0] coverage;
    int tile;
    tile = index / 4;
    tile_x = 11'((tile * 4 + stream) % 64);
    tile_y = 11'(tile / 16);
    position = 3'(index % 4);
    coverage = {32'(index * 32'h9E37_79B9 + stream), 32'(index * 32'h85EB_CA6B)};
    return {position == 3'd3, tile[1], tile[0], index[0],
            tile_y, 3'(stream), tile_x, position,
            32'(tile * 4 + stream), 32'hC080_40FF ^ 32'(index), coverage};
  endfunction

  // Quad senders, one tile per pass; a core reset drops the open pass
  bit traffic = 1'b0;
  int next_quad [4] = '{0, 0, 0, 0};
  int sent = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    wb_ready <= {cycle % 5 != 2, cycle % 3 != 1};
    for (int n = 0; n < 4; n++) begin
      if (!rst_n || !traffic) begin
        quad_valid[n] <= 1'b0;
        if (next_quad[n] % 4 != 0) begin
          next_quad[n] <= next_quad[n] + 4 - next_quad[n] % 4;
        end
      end else begin
        if (quad_valid[n] && quad_ready[n] === 1'b1) begin
          next_quad[n] <= next_quad[n] + 1;
          sent <= sent + 1;
          quad_data[n] <= make_quad(n, next_quad[n] + 1);
        end else if (!quad_valid[n]) begin
          quad_data[n] <= make_quad(n, next_quad[n]);
        end
        quad_valid[n] <= 1'b1;
      end
    end
  end

  // Register requester: read ID, write CONTROL with enable set, read STATUS
  // and the quad count, over and over. It drops the request in its own reset.
  int step = 0;
  int transfers = 0;
  bit waiting = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n || !traffic) begin
      reg_req <= 1'b0;
      waiting <= 1'b0;
    end else if (!waiting) begin
      if (reg_ack === 1'b0) begin
        reg_req <= 1'b1;
        reg_write <= (step % 4 == 1);
        reg_addr <= (step % 4 == 0) ? 8'h00 : (step % 4 == 1) ? 8'h04 : (step % 4 == 2) ? 8'h08 : 8'h0C;
        reg_wdata <= 32'h0000_0001;
        waiting <= 1'b1;
      end
    end else if (reg_ack === 1'b1) begin
      reg_req <= 1'b0;
      waiting <= 1'b0;
      step <= step + 1;
      transfers <= transfers + 1;
    end
  end

  // Checker: each domain's control outputs known once its first reset has
  // taken effect, and a write-back beat known while its valid is high
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  int core_checked = 0;
  int reg_checked = 0;
  int unknown = 0;
  int beats = 0;

  task automatic report_unknown(input string name);
    unknown++;
    if (unknown <= 20) begin
      $display("UNKNOWN %s at %0t ps", name, $time);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(quad_ready[n])) report_unknown($sformatf("quad%0d_ready", n));
      end
      for (int n = 0; n < 2; n++) begin
        if ($isunknown(wb_valid[n])) report_unknown($sformatf("wb%0d_valid", n));
        if (wb_valid[n] === 1'b1) begin
          beats++;
          if ($isunknown({wb_data[n], wb_addr[n], wb_tag[n]})) begin
            report_unknown($sformatf("wb%0d_data, addr or tag while wb%0d_valid", n, n));
          end
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_checked++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack");
      if ($isunknown(reg_rdata)) report_unknown("reg_rdata");
    end
  end

  // Resets
  bit core_seen = 1'b0;
  bit reg_seen = 1'b0;

  task automatic arm_core();
    repeat (CORE_SETTLE) @(posedge clk);
    core_checking = 1'b1;
  endtask

  task automatic arm_reg();
    repeat (REG_SETTLE) @(posedge reg_clk);
    reg_checking = 1'b1;
  endtask

  task automatic pulse(input bit core, input bit register);
    if (core) rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    fork
      if (core && !core_seen) arm_core();
      if (register && !reg_seen) arm_reg();
      #(RESET_PS);
    join
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_seen |= core;
    reg_seen |= register;
  endtask

  // The SRAM model powers up with random words. They are made unknown here,
  // so that a word read before it was written would show at the outputs.
  `define UNKNOWN_RAM(path) \
    for (int address = 0; address < 128; address++) path.memory[address] = 'x; \
    path.rdata_out = 'x;

  `define UNKNOWN_SLICE(slice) \
    `UNKNOWN_RAM(slice.g_lane[0].u_lane.g_ram[0].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[0].u_lane.g_ram[1].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[1].u_lane.g_ram[0].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[1].u_lane.g_ram[1].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[2].u_lane.g_ram[0].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[2].u_lane.g_ram[1].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[3].u_lane.g_ram[0].u_ram.u_macro) \
    `UNKNOWN_RAM(slice.g_lane[3].u_lane.g_ram[1].u_ram.u_macro)

  initial begin
    #1;
    `UNKNOWN_SLICE(dut.u_slice0)
    `UNKNOWN_SLICE(dut.u_slice1)
    `UNKNOWN_SLICE(dut.u_slice2)
    `UNKNOWN_SLICE(dut.u_slice3)
    `UNKNOWN_SLICE(dut.u_slice4)
    `UNKNOWN_SLICE(dut.u_slice5)
    `UNKNOWN_SLICE(dut.u_slice6)
    `UNKNOWN_SLICE(dut.u_slice7)
  end

  // Sequence from +resets: B both, C rst_n alone, R reg_rst_n alone, each held
  // for 40 ns. Traffic runs once both domains have been reset and continues
  // through the later resets.
  string resets;
  int gap;

  initial begin
    if (!$value$plusargs("resets=%s", resets)) resets = "BCRB";
    repeat (10) @(posedge clk);
    for (int index = 0; index < resets.len(); index++) begin
      gap = 100 + 37 * index;
      #(gap);
      case (resets[index])
        "B": pulse(1'b1, 1'b1);
        "C": pulse(1'b1, 1'b0);
        "R": pulse(1'b0, 1'b1);
        default: $fatal(1, "unknown reset letter %s", resets[index]);
      endcase
      traffic = core_seen && reg_seen;
      repeat (TRAFFIC_CYCLES) @(posedge clk);
    end

    $display("fourstate rop_top %s: %0d clk and %0d reg_clk cycles checked, %0d quads, %0d beats, %0d register transfers, %0d unknown",
             resets, core_checked, reg_checked, sent, beats, transfers, unknown);
    if (unknown != 0 || sent == 0 || beats == 0 || transfers == 0) begin
      $fatal(1, "fourstate rop_top %s failed", resets);
    end
    $finish;
  end

endmodule
