// Self-checking testbench of rop_top, driven from tests/cases/top_*
`timescale 1ns / 1ps

module rop_top_tb;

  localparam int MAX_QUADS = 16384;
  localparam int MAX_BEATS = 16384;
  localparam int STALL_LIMIT = 5000;
  localparam int DRAIN_CYCLES = 200;
  localparam int MIN_WINDOW = 1000;
  // cycles from the accepted last quad of a single-quad pass to its last write-back beat
  localparam int RESOLVE_WAIT_LIMIT = 50;

  // One-layer traffic made in the bench. Stream s alternates between slices 2s
  // and 2s+1, and its tile k lies in tile row ONE_LAYER_ROW + k. The long-run
  // rate depends on how the streams are phased, so the traffic runs twice, with
  // all streams starting together and then with stream s held back by
  // ONE_LAYER_STAGGER * s cycles in tile blocks of its own. Each run is measured
  // from its own first stall on, over at least MIN_LONG_WINDOW cycles.
  localparam int ONE_LAYER_TILES = 320;
  localparam int ONE_LAYER_ROW = 1200;
  localparam int ONE_LAYER_BLOCK = 100;
  localparam int ONE_LAYER_TAIL = 4;
  localparam int ONE_LAYER_STAGGER = 13;
  localparam int MIN_LONG_WINDOW = 10000;
  // the lower phase reaches 128/132 of 16 pixels per cycle
  localparam real MIN_PIXELS_ONE_LAYER = 15.5;
  localparam longint ABSOLUTE_LIMIT = 2000000;
  localparam real RESET_NS = 40.0;
  localparam real REG_PHASE_NS = 1.3;

  // A reset reaches the logic through a two-flop synchronizer (and, for the core,
  // the pipeline to the slices), so outputs are judged only from the eighth clk
  // edge or the third reg_clk edge of a reset on.
  localparam int CORE_GRACE = 8;
  localparam int REG_GRACE = 3;
  localparam int READY_AFTER_RESET = 8;
  localparam int REG_TIMEOUT = 200;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_QUAD_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_PIXEL_COUNT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h524F_5001;

  localparam int KIND_CORE = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_BOTH = 2;

  localparam int READ_ID = 0;
  localparam int READ_CONTROL = 1;
  localparam int WRITE_CONTROL = 2;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0] quad_valid = '0;
  logic [3:0] quad_ready;
  logic [159:0] quad_data [4];
  logic [1:0] wb_valid;
  logic [1:0] wb_ready = 2'b11;
  logic [255:0] wb_data [2];
  logic [26:0] wb_addr [2];
  logic [31:0] wb_tag [2];
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rop_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .quad0_valid(quad_valid[0]),
    .quad0_ready(quad_ready[0]),
    .quad0_data(quad_data[0]),
    .quad1_valid(quad_valid[1]),
    .quad1_ready(quad_ready[1]),
    .quad1_data(quad_data[1]),
    .quad2_valid(quad_valid[2]),
    .quad2_ready(quad_ready[2]),
    .quad2_data(quad_data[2]),
    .quad3_valid(quad_valid[3]),
    .quad3_ready(quad_ready[3]),
    .quad3_data(quad_data[3]),
    .wb0_valid(wb_valid[0]),
    .wb0_ready(wb_ready[0]),
    .wb0_data(wb_data[0]),
    .wb0_addr(wb_addr[0]),
    .wb0_tag(wb_tag[0]),
    .wb1_valid(wb_valid[1]),
    .wb1_ready(wb_ready[1]),
    .wb1_data(wb_data[1]),
    .wb1_addr(wb_addr[1]),
    .wb1_tag(wb_tag[1]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_override = "";
  int seed = 1;
  real period_ns = 0.889;
  real reg_period_ns = 5.0;
  bit verbose = 1'b0;

  // case data; the top bits of each entry flag a line that the file did not supply
  logic [175:0] quad_mem [4 * MAX_QUADS];
  logic [327:0] wb_mem [2 * MAX_BEATS];
  logic [35:0] count_mem [6];
  int quad_count [4] = '{0, 0, 0, 0};
  int wb_count [2] = '{0, 0};
  int quad_total = 0;
  int beat_total = 0;
  int pass_total = 0;
  int passes_per_slice [8];

  // commands from the main sequence
  bit drive_on = 1'b0;
  bit check_on = 1'b0;
  bit quiet_check = 1'b0;
  bit wb_random = 1'b0;
  bit wb_hold = 1'b0;
  bit wb_step = 1'b0;
  int wb_allow [2] = '{0, 0};
  bit measure = 1'b0;
  int expect_token = 0;
  longint cycle_limit = 0;

  // state of the clocked processes
  longint cycle = 0;
  longint last_progress = 0;
  int accepted [4] = '{0, 0, 0, 0};
  int wait_left [4] = '{0, 0, 0, 0};
  int accepted_total = 0;
  longint quads_ever = 0;
  int expect_seen = 0;
  int matched = 0;
  longint beats_ever = 0;
  int unsigned tile_queue [bit [22:0]][$];
  bit [1:0] held_valid = '0;
  logic [314:0] held_beat [2];
  int ready_stall [2] = '{0, 0};
  int one_layer_tiles = 0;
  int one_layer_block = ONE_LAYER_BLOCK;
  int one_layer_stagger = 0;
  int one_layer_sent [bit [22:0]];
  longint close_cycle [bit [22:0]];
  longint out_cycle [bit [22:0]];
  int core_reset_cycles = 0;
  int reg_reset_edges = 0;

  // steady window of a throughput run
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  bit window_gap = 1'b0;
  int window_first [4];
  int window_last [4];
  longint window_cycles = 0;
  longint window_quads = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;

  // long window of the one-layer run
  bit long_measure = 1'b0;
  bit long_open = 1'b0;
  bit long_closed = 1'b0;
  int long_end_at = 0;
  longint long_start = 0;
  longint long_end = 0;
  longint long_first [4];
  longint long_last [4];
  int long_quads [4];

  // reset scenario state, shared by the reset tasks and the requester
  bit core_hit = 1'b0;
  bit core_done = 1'b0;
  bit reg_hit = 1'b0;
  bit reg_done = 1'b0;
  realtime core_start = 0;
  realtime core_end = 0;
  realtime reg_start = 0;
  realtime reg_end = 0;
  int outcome_clean = 0;
  int outcome_near = 0;
  int outcome_after = 0;
  int outcome_abandoned = 0;
  realtime ack_rise_time = 0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $fatal(1, "%s", reason);
  endtask

  // clocks; reg_clk keeps a phase that is no multiple of the clk period
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 5.0;
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((quad_valid & quad_ready) != 0 || (wb_valid & wb_ready) != 0) last_progress <= cycle;
    if (cycle_limit > 0 && cycle > cycle_limit) fail("watchdog: cycle limit of the test reached");
    if (cycle > ABSOLUTE_LIMIT) fail("watchdog: run cycle limit reached");
  end

  // tile is {tile_y, tile_x}
  function automatic int slice_of_tile(input logic [21:0] tile);
    logic [2:0] tile_x;
    logic [2:0] tile_y;
    tile_x = tile[2:0];
    tile_y = tile[13:11];
    return int'(tile_x ^ {tile_y[1], tile_y[0], tile_y[2]});
  endfunction

  function automatic int slice_of(input logic [159:0] packet);
    return slice_of_tile({packet[155:145], packet[141:131]});
  endfunction

  // integer hash for the stimulus made in the bench
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    return x ^ (x >> 13);
  endfunction

  // one-layer traffic: tile address, paint and coverage of each quad
  function automatic logic [21:0] one_layer_tile(input int stream, input int tile);
    logic [10:0] tile_y;
    logic [2:0] target;
    tile_y = 11'(ONE_LAYER_ROW + tile);
    target = 3'(2 * stream + tile % 2);
    return {tile_y, 8'(one_layer_block + stream), target ^ {tile_y[1], tile_y[0], tile_y[2]}};
  endfunction

  function automatic logic [31:0] one_layer_color(input int stream, input int tile);
    return mix({stream[1:0], tile[13:0], 16'hC010});
  endfunction

  function automatic logic [31:0] one_layer_tag(input int stream, input int tile);
    return mix({stream[1:0], tile[13:0], 16'h7A60});
  endfunction

  function automatic logic [15:0] one_layer_mask(input int stream, input int tile, input int position, input int pixel);
    logic [31:0] draw;
    draw = mix({stream[1:0], tile[13:0], position[5:0], pixel[1:0], 8'h5A});
    if (draw[31:29] == 3'd0) return 16'h0000;
    if (draw[31:29] == 3'd1) return 16'hFFFF;
    return draw[15:0];
  endfunction

  // Every position once in count mode, so a pixel covers the samples of its mask
  // whatever the sign and the fill rule.
  function automatic logic [159:0] one_layer_quad(input int stream, input int index);
    int tile;
    int position;
    logic [21:0] address;
    logic [159:0] packet;
    tile = index / 64;
    position = index % 64;
    address = one_layer_tile(stream, tile);
    for (int pixel = 0; pixel < 4; pixel++)
      packet[16 * pixel +: 16] = one_layer_mask(stream, tile, position, pixel);
    packet[95:64] = one_layer_color(stream, tile);
    packet[127:96] = one_layer_tag(stream, tile);
    packet[141:128] = {address[10:0], 3'(position % 8)};
    packet[155:142] = {address[21:11], 3'(position / 8)};
    packet[156] = mix({stream[1:0], tile[13:0], position[5:0], 10'h1E5})[0];
    packet[157] = 1'b0;
    packet[158] = tile[0];
    packet[159] = position == 63;
    return packet;
  endfunction

  function automatic logic [31:0] resolved_pixel(input logic [31:0] color, input logic [15:0] mask);
    int samples;
    int level;
    logic [31:0] pixel;
    samples = $countones(mask);
    level = samples == 16 ? 255 : 16 * samples;
    for (int channel = 0; channel < 4; channel++)
      pixel[8 * channel +: 8] = 8'((int'(color[8 * channel +: 8]) * (level + 1)) >> 8);
    return pixel;
  endfunction

  // Beat `index` of a tile of the one-layer traffic, or why it is wrong. With
  // every group written a tile sends 32 beats, upper row before lower row, left
  // half before right half, quad row by quad row.
  function automatic string one_layer_error(input int port, input logic [314:0] got, input int index);
    logic [26:0] addr;
    logic [255:0] data;
    logic [31:0] color;
    int tile;
    int stream;
    int quad_row;
    int half;
    int y;
    addr = got[314:288];
    tile = int'(addr[26:16]) - ONE_LAYER_ROW;
    stream = int'(addr[15:8]) - one_layer_block;
    if (tile < 0 || tile >= one_layer_tiles || stream < 0 || stream > 3) return "no stream sent this tile";
    if (one_layer_tile(stream, tile) != addr[26:5]) return "no stream sent this tile";
    if (slice_of_tile(addr[26:5]) / 4 != port) return "the tile is on a slice of the other row";
    if (index >= 32) return "the tile has sent its 32 beats";
    quad_row = index / 4;
    half = index / 2 % 2;
    y = index % 2;
    if (addr[4:0] != {4'(2 * quad_row + y), half[0]})
      return $sformatf("row %0d half %0d where row %0d half %0d comes next", addr[4:1], addr[0], 2 * quad_row + y,
                       half);
    if (got[287:256] != one_layer_tag(stream, tile))
      return $sformatf("tag %h, expected %h", got[287:256], one_layer_tag(stream, tile));
    color = one_layer_color(stream, tile);
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = resolved_pixel(color, one_layer_mask(stream, tile, 8 * quad_row + 4 * half + i / 2,
                                                                2 * y + i % 2));
    if (got[255:0] != data) return $sformatf("data %h, expected %h", got[255:0], data);
    return "";
  endfunction

  function automatic logic [167:0] stimulus(input int stream, input int index);
    int gap;
    gap = index == 0 ? one_layer_stagger * stream : 0;
    if (one_layer_tiles > 0) return {8'(gap), one_layer_quad(stream, index)};
    return quad_mem[stream * MAX_QUADS + index][167:0];
  endfunction

  // quad stream drivers: gaps before valid, data held until ready
  always @(posedge clk) begin
    int taken;
    int next;
    int gap;
    logic [167:0] packet;
    taken = 0;
    for (int s = 0; s < 4; s++) begin
      if (!drive_on) begin
        quad_valid[s] <= 1'b0;
        accepted[s] <= 0;
        wait_left[s] <= (quad_count[s] > 0) ? int'(stimulus(s, 0)[167:160]) : 0;
      end else if (quad_valid[s] && quad_ready[s]) begin
        taken++;
        if (quad_data[s][159]) begin
          bit [22:0] key;
          key = {slice_of(quad_data[s]) >= 4, quad_data[s][155:145], quad_data[s][141:131]};
          if (close_cycle.exists(key)) close_cycle[key] = cycle;
        end
        next = accepted[s] + 1;
        accepted[s] <= next;
        if (next < quad_count[s]) begin
          packet = stimulus(s, next);
          gap = int'(packet[167:160]);
          quad_valid[s] <= gap == 0;
          quad_data[s] <= packet[159:0];
          wait_left[s] <= gap > 0 ? gap - 1 : 0;
        end else begin
          quad_valid[s] <= 1'b0;
        end
      end else if (!quad_valid[s] && accepted[s] < quad_count[s]) begin
        if (wait_left[s] > 0) begin
          wait_left[s] <= wait_left[s] - 1;
        end else begin
          quad_valid[s] <= 1'b1;
          quad_data[s] <= stimulus(s, accepted[s])[159:0];
        end
      end
    end
    accepted_total <= drive_on ? accepted_total + taken : 0;
    quads_ever <= quads_ever + taken;
  end

  // Stream rule at the quad ports
  // A stream must close its pass with the last quad before it offers a quad of
  // another tile, or a slice can be left with five open passes and stop. A core
  // reset ends every pass.
  bit [3:0] pass_open = '0;
  logic [21:0] open_tile [4];
  int most_open_in_slice = 0;

  always @(posedge clk) begin
    logic [21:0] tile;
    int open_in_slice [8];
    foreach (open_in_slice[i]) open_in_slice[i] = 0;
    for (int s = 0; s < 4; s++)
      if (pass_open[s]) open_in_slice[slice_of_tile(open_tile[s])]++;
    foreach (open_in_slice[i])
      if (open_in_slice[i] > most_open_in_slice) most_open_in_slice = open_in_slice[i];
    for (int s = 0; s < 4; s++) begin
      tile = {quad_data[s][155:145], quad_data[s][141:131]};
      if (!rst_n) begin
        pass_open[s] <= 1'b0;
      end else begin
        if (quad_valid[s] && pass_open[s] && tile != open_tile[s])
          fail($sformatf("quad%0d offers tile y %0d x %0d while its pass on tile y %0d x %0d is open",
                         s, tile[21:11], tile[10:0], open_tile[s][21:11], open_tile[s][10:0]));
        if (quad_valid[s] && quad_ready[s]) begin
          pass_open[s] <= !quad_data[s][159];
          open_tile[s] <= tile;
        end
      end
    end
  end

  // steady window: every stream with traffic is past its warm-up and not yet near its end
  always @(posedge clk) begin
    bit started;
    bit ending;
    bit all_valid;
    int taken;
    if (!measure) begin
      window_open <= 1'b0;
      window_closed <= 1'b0;
      window_gap <= 1'b0;
      window_cycles <= 0;
      window_quads <= 0;
    end else if (!window_closed) begin
      started = 1'b1;
      ending = 1'b0;
      all_valid = 1'b1;
      taken = 0;
      for (int s = 0; s < 4; s++) begin
        if (quad_count[s] > 0) begin
          if (accepted[s] < window_first[s]) started = 1'b0;
          if (accepted[s] >= window_last[s]) ending = 1'b1;
          if (!quad_valid[s]) all_valid = 1'b0;
          if (quad_valid[s] && quad_ready[s]) taken++;
        end
      end
      if (ending && window_open) begin
        window_closed <= 1'b1;
        window_end_time <= $realtime;
      end else if (started && !ending) begin
        if (!window_open) window_start_time <= $realtime;
        window_open <= 1'b1;
        window_cycles <= window_cycles + 1;
        window_quads <= window_quads + taken;
        if (!all_valid) window_gap <= 1'b1;
      end
    end
  end

  // Long window: opens in the first cycle in which a stream with a valid quad is
  // not ready, and closes when a stream comes to its last tiles.
  always @(posedge clk) begin
    bit stall;
    bit ending;
    if (!long_measure) begin
      long_open <= 1'b0;
      long_closed <= 1'b0;
      long_start <= 0;
      long_end <= 0;
      for (int s = 0; s < 4; s++) long_quads[s] <= 0;
    end else if (!long_closed) begin
      stall = 1'b0;
      ending = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (quad_valid[s] && !quad_ready[s]) stall = 1'b1;
        if (accepted[s] >= long_end_at) ending = 1'b1;
      end
      if (ending) begin
        long_closed <= 1'b1;
        long_end <= cycle;
      end else if (long_open || stall) begin
        if (!long_open) long_start <= cycle;
        long_open <= 1'b1;
        for (int s = 0; s < 4; s++)
          if (quad_valid[s] && quad_ready[s]) begin
            if (long_quads[s] == 0) long_first[s] <= cycle;
            long_last[s] <= cycle;
            long_quads[s] <= long_quads[s] + 1;
          end
      end
    end
  end

  // write-back readiness
  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (wb_hold) begin
        wb_ready[w] <= 1'b0;
      end else if (wb_step) begin
        if (wb_valid[w] && wb_ready[w]) begin
          wb_ready[w] <= 1'b0;
          wb_allow[w] <= wb_allow[w] - 1;
        end else begin
          wb_ready[w] <= wb_allow[w] > 0;
        end
      end else if (!wb_random) begin
        wb_ready[w] <= 1'b1;
      end else if (ready_stall[w] > 0) begin
        wb_ready[w] <= 1'b0;
        ready_stall[w] <= ready_stall[w] - 1;
      end else begin
        int draw;
        draw = int'($urandom % 100);
        wb_ready[w] <= draw >= 30;
        if (draw < 3) ready_stall[w] <= 16 + int'($urandom % 100);
      end
    end
  end

  // write-back checker: every beat against the queue of its tile
  always @(posedge clk) begin
    int now_matched;
    int hits;
    bit [22:0] key;
    int unsigned index;
    string error;
    logic [327:0] want;
    logic [314:0] got;
    now_matched = matched;
    if (expect_seen != expect_token) begin
      tile_queue.delete();
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < wb_count[w]; i++)
          tile_queue[{w[0], wb_mem[w * MAX_BEATS + i][314:293]}].push_back(i);
      one_layer_sent.delete();
      expect_seen <= expect_token;
      now_matched = 0;
    end
    hits = 0;
    for (int w = 0; w < 2; w++) begin
      got = {wb_addr[w], wb_tag[w], wb_data[w]};
      if (check_on && wb_valid[w] && wb_ready[w]) begin
        key = {w[0], wb_addr[w][26:5]};
        if (one_layer_tiles > 0) begin
          index = one_layer_sent.exists(key) ? one_layer_sent[key] : 0;
          error = one_layer_error(w, got, index);
          if (error != "")
            fail($sformatf("wb%0d: beat addr %h tag %h of the one-layer traffic: %s", w, got[314:288], got[287:256],
                           error));
          one_layer_sent[key] = index + 1;
        end else begin
          if (!tile_queue.exists(key) || tile_queue[key].size() == 0)
            fail($sformatf("wb%0d: unexpected beat addr %h tag %h (tile y %0d x %0d)",
                           w, wb_addr[w], wb_tag[w], wb_addr[w][26:16], wb_addr[w][15:5]));
          index = tile_queue[key].pop_front();
          if (tile_queue[key].size() == 0 && out_cycle.exists(key)) out_cycle[key] = cycle;
          want = wb_mem[w * MAX_BEATS + index];
          if (got !== want[314:0])
            fail($sformatf("wb%0d: beat %0d of the list: got addr %h tag %h data %h, expected addr %h tag %h data %h",
                           w, index, got[314:288], got[287:256], got[255:0],
                           want[314:288], want[287:256], want[255:0]));
        end
        hits++;
      end
      if (check_on && rst_n && held_valid[w] && (!wb_valid[w] || got !== held_beat[w]))
        fail($sformatf("wb%0d: beat changed or dropped while wb%0d_ready was low", w, w));
      held_valid[w] <= check_on && rst_n && wb_valid[w] && !wb_ready[w];
      held_beat[w] <= got;
    end
    matched <= now_matched + hits;
    beats_ever <= beats_ever + hits;
  end

  // outputs stay quiet while a reset is in effect
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      if (quiet_check && core_reset_cycles >= CORE_GRACE) begin
        if (quad_ready != 4'b0) fail($sformatf("quadN_ready %b during core reset", quad_ready));
        if (wb_valid != 2'b0) fail($sformatf("wbN_valid %b during core reset", wb_valid));
      end
    end else begin
      core_reset_cycles <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges <= reg_reset_edges + 1;
      if (quiet_check && reg_reset_edges >= REG_GRACE) begin
        if (reg_ack) fail("reg_ack high during register reset");
        if (reg_rdata != 32'h0) fail($sformatf("reg_rdata %h during register reset", reg_rdata));
      end
    end else begin
      reg_reset_edges <= 0;
    end
  end

  // case loading
  task automatic load_case(input string name);
    string path;
    string file;
    path = {case_dir, "/", name};
    foreach (count_mem[i]) count_mem[i] = 36'hF_0000_0000;
    $readmemh({path, "/counts.hex"}, count_mem);
    foreach (count_mem[i])
      if (count_mem[i][35:32] != 4'h0) fail({"cannot read ", path, "/counts.hex"});
    quad_total = 0;
    pass_total = 0;
    foreach (passes_per_slice[i]) passes_per_slice[i] = 0;
    for (int s = 0; s < 4; s++) begin
      quad_count[s] = int'(count_mem[s][31:0]);
      if (quad_count[s] < 0 || quad_count[s] > MAX_QUADS) fail({path, ": too many quads for the bench"});
      quad_total += quad_count[s];
      if (quad_count[s] > 0) begin
        file = $sformatf("%s/quad%0d.hex", path, s);
        for (int i = 0; i < quad_count[s]; i++) quad_mem[s * MAX_QUADS + i] = {8'hFF, 168'h0};
        $readmemh(file, quad_mem, s * MAX_QUADS, s * MAX_QUADS + quad_count[s] - 1);
        for (int i = 0; i < quad_count[s]; i++) begin
          if (quad_mem[s * MAX_QUADS + i][175:168] != 8'h00) fail({file, " is missing or short"});
          if (quad_mem[s * MAX_QUADS + i][159]) begin
            pass_total++;
            passes_per_slice[slice_of(quad_mem[s * MAX_QUADS + i][159:0])]++;
          end
        end
      end
    end
    beat_total = 0;
    for (int w = 0; w < 2; w++) begin
      wb_count[w] = int'(count_mem[4 + w][31:0]);
      if (wb_count[w] < 0 || wb_count[w] > MAX_BEATS) fail({path, ": too many beats for the bench"});
      beat_total += wb_count[w];
      if (wb_count[w] > 0) begin
        file = $sformatf("%s/wb%0d.hex", path, w);
        for (int i = 0; i < wb_count[w]; i++) wb_mem[w * MAX_BEATS + i] = {8'hFF, 320'h0};
        $readmemh(file, wb_mem, w * MAX_BEATS, w * MAX_BEATS + wb_count[w] - 1);
        for (int i = 0; i < wb_count[w]; i++)
          if (wb_mem[w * MAX_BEATS + i][327:320] != 8'h00) fail({file, " is missing or short"});
      end
    end
    $display("case %s: quads %0d %0d %0d %0d, beats %0d %0d, passes %0d",
             name, quad_count[0], quad_count[1], quad_count[2], quad_count[3],
             wb_count[0], wb_count[1], pass_total);
  endtask

  task automatic expect_case();
    expect_token++;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_done(input string name);
    while (accepted_total < quad_total || matched < beat_total) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("%s: no progress for %0d cycles (%0d of %0d quads accepted, %0d of %0d beats)",
                       name, STALL_LIMIT, accepted_total, quad_total, matched, beat_total));
    end
  endtask

  task automatic finish_case(input string name);
    wait_done(name);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (matched != beat_total) fail($sformatf("%s: %0d beats seen, %0d expected", name, matched, beat_total));
    foreach (tile_queue[key])
      if (tile_queue[key].size() != 0)
        fail($sformatf("%s: %0d beats of tile y %0d x %0d never came", name, tile_queue[key].size(),
                       key[21:11], key[10:0]));
  endtask

  task automatic start_case(input string name);
    drive_on = 1'b0;
    @(negedge clk);
    load_case(name);
    expect_case();
    cycle_limit = cycle + 40000 + 16 * (quad_total + beat_total);
    drive_on = 1'b1;
  endtask

  function automatic string pick(input string name);
    return case_override != "" ? case_override : name;
  endfunction

  // register port: four-phase transfers, driven and sampled on the falling reg_clk edge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int waited;
    string kind_name;
    if (write) kind_name = "write";
    else kind_name = "read";
    if (reg_clk) @(negedge reg_clk);
    if (reg_ack) fail("register request would rise while reg_ack is still high");
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) fail($sformatf("register %s of %h: no reg_ack", kind_name, address));
    end while (!reg_ack);
    data = reg_rdata;

    // a slow requester: the acknowledge and read data hold until the request falls
    repeat ($urandom % 4) begin
      @(negedge reg_clk);
      if (!reg_ack) fail($sformatf("register %s of %h: reg_ack fell while reg_req was high", kind_name, address));
      if (!write && reg_rdata !== data)
        fail($sformatf("reg_rdata of %h changed while reg_ack was high", address));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      if (!write && reg_rdata !== data) fail($sformatf("reg_rdata of %h changed while reg_ack was high", address));
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) fail($sformatf("register access of %h: reg_ack stays high", address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Transfers for the reset tests. A read of CONTROL is made with CONTROL at 0,
  // so that the value before a core reset differs from the one after it.
  function automatic string access_name(input int access);
    if (access == READ_ID) return "read of ID";
    if (access == READ_CONTROL) return "read of CONTROL";
    return "write of 0 to CONTROL";
  endfunction

  function automatic logic [31:0] value_before_reset(input int access);
    return access == READ_ID ? ID_VALUE : 32'h0;
  endfunction

  function automatic logic [31:0] value_after_reset(input int access);
    return access == READ_ID ? ID_VALUE : 32'h1;
  endfunction

  task automatic prepare_access(input int access);
    if (access == READ_CONTROL) reg_write_word(ADDR_CONTROL, 32'h0);
  endtask

  task automatic raise_access(input int access);
    reg_req = 1'b1;
    reg_write = access == WRITE_CONTROL;
    reg_addr = access == READ_ID ? ADDR_ID : ADDR_CONTROL;
    reg_wdata = 32'h0;
  endtask

  // resets at the minimum length, asynchronous to both clocks
  task automatic pulse_core();
    rst_n = 1'b0;
    core_start = $realtime;
    core_hit = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    core_end = $realtime;
    core_done = 1'b1;
  endtask

  task automatic pulse_reg();
    reg_rst_n = 1'b0;
    reg_start = $realtime;
    reg_hit = 1'b1;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    reg_end = $realtime;
    reg_done = 1'b1;
  endtask

  task automatic pulse_resets(input int kind, input real delay_ns, input real apart_ns, input bit reg_first);
    #(delay_ns);
    case (kind)
      KIND_CORE: pulse_core();
      KIND_REG: pulse_reg();
      default:
        fork
          begin
            #(reg_first ? apart_ns : 0.0);
            pulse_core();
          end
          begin
            #(reg_first ? 0.0 : apart_ns);
            pulse_reg();
          end
        join
    endcase
  endtask

  // One transfer with a reset started some reg_clk cycles after the request rises.
  // Its outcome is told apart by the time at which reg_ack rose, and each outcome
  // must carry exactly the data and register state that the interface gives for it.
  task automatic transfer_across_reset(input int kind, input int access, input int offset, input real fraction_ns,
                                       input real apart_ns, input bit reg_first);
    typedef enum {WAIT_ACK, WAIT_LOW, DONE, ABANDONED} phase_t;
    phase_t phase;
    int drop_delay;
    realtime ack_time;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] control;
    int waited;
    bit core_wanted;
    bit reg_wanted;
    bit performed_after;
    bit either;
    string label;
    real near_ns;

    // A transfer whose acknowledge the reg_clk side has seen before the core reset
    // stays completed, and reg_ack may then rise up to five reg_clk periods after
    // rst_n falls. Any other reg_ack must wait for the end of the reset.
    near_ns = 5.0 * reg_period_ns;
    core_wanted = kind != KIND_REG;
    reg_wanted = kind != KIND_CORE;
    if (kind == KIND_CORE) label = "core";
    else if (kind == KIND_REG) label = "register";
    else label = "core and register";
    label = $sformatf("%s reset %0d reg_clk cycles + %0.3f ns into a %s", label, offset, fraction_ns,
                      access_name(access));
    prepare_access(access);
    core_hit = 1'b0;
    core_done = 1'b0;
    reg_hit = 1'b0;
    reg_done = 1'b0;
    performed_after = 1'b0;

    if (verbose) $display("%0t: %s", $realtime, label);
    @(negedge reg_clk);
    if (reg_ack) fail({label, ": reg_ack high before the request"});
    raise_access(access);
    phase = WAIT_ACK;
    drop_delay = offset % 4;
    waited = 0;
    fork
      pulse_resets(kind, offset * reg_period_ns + fraction_ns, apart_ns, reg_first);
      begin
        forever begin
          @(negedge reg_clk);
          waited++;
          if (waited > REG_TIMEOUT) fail({label, ": transfer never finished"});
          case (phase)
            WAIT_ACK:
              if (reg_hit) begin
                // The requester is reset together with the register port. Its own
                // reset synchronizer may leave the request up for a few cycles.
                if (drop_delay > 0) begin
                  drop_delay--;
                end else begin
                  reg_req = 1'b0;
                  phase = ABANDONED;
                  outcome_abandoned++;
                end
              end else if (reg_ack) begin
                ack_time = ack_rise_time;
                data = reg_rdata;
                reg_req = 1'b0;
                phase = WAIT_LOW;
                if (core_hit && ack_time > core_start && !core_done) begin
                  if (ack_time > core_start + near_ns)
                    fail($sformatf("%s: reg_ack rose %0.3f ns into the core reset", label, ack_time - core_start));
                  expected = value_before_reset(access);
                  outcome_near++;
                end else if (core_hit && ack_time > core_start) begin
                  expected = value_after_reset(access);
                  performed_after = 1'b1;
                  outcome_after++;
                end else begin
                  expected = value_before_reset(access);
                  outcome_clean++;
                end
                if (verbose && core_hit)
                  $display("%0t: reg_ack rose %0.3f ns after rst_n fell, data %h, performed after the reset %0d",
                           $realtime, ack_time - core_start, data, performed_after);
                if (access != WRITE_CONTROL && data !== expected)
                  fail($sformatf("%s: read acknowledged %0.3f ns after rst_n fell returned %h, expected %h",
                                 label, ack_time - core_start, data, expected));
              end
            WAIT_LOW:
              if (!reg_ack) phase = DONE;
            default:
              if (reg_ack && !(reg_hit && $realtime < reg_start + (REG_GRACE + 1) * reg_period_ns))
                fail($sformatf("%s: reg_ack high with no transfer open", label));
          endcase
          if ((!core_wanted || core_done) && (!reg_wanted || reg_done) && (phase == DONE || phase == ABANDONED))
            break;
        end
      end
    join

    // CONTROL afterwards
    // A core reset clears CONTROL, and only a write performed after it survives. In
    // a reset of both domains the register reset takes hold before the core reset
    // ends, so the write is never performed again. A write abandoned by a register
    // reset alone may have landed, at most once.
    either = 1'b0;
    if (kind != KIND_REG) expected = performed_after && access == WRITE_CONTROL ? 32'h0 : 32'h1;
    else if (access == READ_CONTROL) expected = 32'h0;
    else if (access == READ_ID) expected = 32'h1;
    else if (phase == DONE) expected = 32'h0;
    else either = 1'b1;

    // follow-up transfers, the first in the first reg_clk cycle after the resets
    reg_read(ADDR_CONTROL, control);
    if (either) begin
      if (control !== 32'h0 && control !== 32'h1) fail($sformatf("%s: CONTROL reads %h afterwards", label, control));
    end else if (control !== expected) begin
      fail($sformatf("%s: CONTROL reads %h afterwards, expected %h", label, control, expected));
    end
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, label);
    reg_expect(ADDR_ID, ID_VALUE, label);
    repeat (8) @(negedge reg_clk);
    reg_expect(ADDR_CONTROL, 32'h1, {label, ", later"});
  endtask

  task automatic report_outcomes();
    $display("transfers across resets: %0d acknowledged before the reset, %0d completed near it, %0d acknowledged after it, %0d abandoned",
             outcome_clean, outcome_near, outcome_after, outcome_abandoned);
  endtask

  // clean transfer length in reg_clk cycles, from request to acknowledge low
  task automatic measure_transfer(output int length);
    int cycles;
    length = 0;
    for (int i = 0; i < 4; i++) begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > REG_TIMEOUT) fail("no reg_ack on a clean read");
      end while (!reg_ack);
      if (reg_rdata !== ID_VALUE) fail($sformatf("clean read of ID returned %h", reg_rdata));
      reg_req = 1'b0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > REG_TIMEOUT) fail("reg_ack stays high on a clean read");
      end while (reg_ack);
      if (cycles > length) length = cycles;
    end
    $display("register transfer: %0d reg_clk cycles from request to acknowledge low", length);
  endtask

  task automatic check_ready_after_reset(input string what);
    logic [3:0] seen;
    seen = '0;
    for (int i = 0; i < READY_AFTER_RESET; i++) begin
      @(negedge clk);
      seen |= quad_ready;
    end
    if (seen != 4'hF) fail($sformatf("%s: quadN_ready %b not all high within %0d cycles after reset",
                                     what, seen, READY_AFTER_RESET));
  endtask

  // throughput runs
  task automatic run_throughput(input string name, input string figure, input real minimum);
    real rate;
    start_case(name);
    for (int s = 0; s < 4; s++) begin
      window_first[s] = quad_count[s] / 8 > 128 ? quad_count[s] / 8 : 128;
      window_last[s] = quad_count[s] - window_first[s];
    end
    measure = 1'b1;
    finish_case(name);
    if (!window_closed || window_cycles < MIN_WINDOW)
      fail($sformatf("%s: steady window of %0d cycles, at least %0d needed", name, window_cycles, MIN_WINDOW));
    if (window_gap) fail($sformatf("%s: a stream was not valid in every cycle of the steady window", name));
    $display("steady window: %0d cycles, %0d quads", window_cycles, window_quads);
    rate = 4.0 * real'(window_quads) / real'(window_cycles);
    $display("FIGURE %s %0.4f", figure, rate);
    if (test_name == "workload") begin
      $display("FIGURE steady_start_ns %0.3f", window_start_time);
      $display("FIGURE steady_end_ns %0.3f", window_end_time);
    end
    if (rate < minimum)
      fail($sformatf("%s: %0.4f pixels per cycle in the steady window, at least %0.1f needed", name, rate, minimum));
    measure = 1'b0;
  endtask

  task automatic run_plain(input string name);
    start_case(name);
    finish_case(name);
  endtask

  // One-layer traffic made in the bench, checked beat by beat by rule. A
  // stream's rate is its quads in the long window over the cycles from its
  // first quad there to its last, and four pixels go with every quad.
  task automatic run_one_layer(input int tiles, input int stagger, input int block, input string label,
                               output real pixels);
    real rate;
    drive_on = 1'b0;
    @(negedge clk);
    one_layer_tiles = tiles;
    one_layer_stagger = stagger;
    one_layer_block = block;
    quad_total = 4 * 64 * tiles;
    beat_total = 4 * 32 * tiles;
    pass_total = 4 * tiles;
    foreach (quad_count[s]) quad_count[s] = 64 * tiles;
    foreach (wb_count[w]) wb_count[w] = 0;
    $display("one-layer traffic %s: %0d tiles a stream, stream s %0d * s cycles late, %0d quads, %0d beats", label,
             tiles, stagger, quad_total, beat_total);
    expect_case();
    cycle_limit = cycle + 40000 + 16 * (quad_total + beat_total);
    long_end_at = 64 * (tiles - ONE_LAYER_TAIL);
    long_measure = 1'b1;
    drive_on = 1'b1;
    finish_case({"one-layer traffic ", label});
    if (!long_open) fail({"one-layer traffic ", label, ": no stream stalled, so the long window never opened"});
    if (!long_closed) fail({"one-layer traffic ", label, ": the long window never closed"});
    $display("long window: cycles %0d to %0d", long_start, long_end);
    if (long_end - long_start < MIN_LONG_WINDOW)
      fail($sformatf("one-layer traffic %s: long window of %0d cycles from the first stall, at least %0d needed",
                     label, long_end - long_start, MIN_LONG_WINDOW));
    pixels = 0.0;
    for (int s = 0; s < 4; s++) begin
      if (long_quads[s] == 0)
        fail($sformatf("one-layer traffic %s: stream %0d took no quad in the long window", label, s));
      rate = real'(long_quads[s]) / real'(long_last[s] - long_first[s] + 1);
      $display("stream %0d: %0d quads in cycles %0d to %0d, %0.4f quads per cycle", s, long_quads[s], long_first[s],
               long_last[s], rate);
      pixels += 4.0 * rate;
    end
    $display("FIGURE pixels_per_cycle_one_layer_%s %0.4f", label, pixels);
    long_measure = 1'b0;
    drive_on = 1'b0;
    @(negedge clk);
    one_layer_tiles = 0;
    one_layer_stagger = 0;
    one_layer_block = ONE_LAYER_BLOCK;
    foreach (quad_count[s]) quad_count[s] = 0;
  endtask

  // The second run uses other tile blocks, so that no beat of the first can pass
  // for one of the second. The lower of the two rates is the one that counts.
  task automatic test_one_layer(input int tiles, input real minimum);
    real together;
    real staggered;
    real lower;
    run_one_layer(tiles, 0, ONE_LAYER_BLOCK, "together", together);
    run_one_layer(tiles, ONE_LAYER_STAGGER, ONE_LAYER_BLOCK + 4, "staggered", staggered);
    lower = together < staggered ? together : staggered;
    $display("FIGURE pixels_per_cycle_one_layer %0.4f", lower);
    if (lower < minimum)
      fail($sformatf("one-layer traffic: %0.4f pixels per cycle in the slower long window, at least %0.2f needed",
                     lower, minimum));
  endtask

  // Closed tiles leave while their slice blends on. Each pass of a single quad
  // must send its last beat within RESOLVE_WAIT_LIMIT cycles of its quad, and
  // the late ones are counted.
  task automatic run_resolve_wait(input string name, input string label, input bit figures, inout int late,
                                  inout longint worst);
    bit [22:0] watched [$];
    bit [22:0] key;
    logic [159:0] packet;
    longint latency;

    close_cycle.delete();
    out_cycle.delete();
    start_case(name);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < quad_count[s]; i++) begin
        packet = quad_mem[s * MAX_QUADS + i][159:0];
        if (packet[159] && (i == 0 || quad_mem[s * MAX_QUADS + i - 1][159])) begin
          key = {slice_of(packet) >= 4, packet[155:145], packet[141:131]};
          watched.push_back(key);
          close_cycle[key] = -1;
          out_cycle[key] = -1;
        end
      end
    if (watched.size() == 0) fail({name, ": no pass of a single quad"});
    finish_case(name);

    foreach (watched[i]) begin
      key = watched[i];
      latency = out_cycle[key] - close_cycle[key];
      $display("tile y %0d x %0d closed in cycle %0d, last beat %0d cycles later",
               key[21:11], key[10:0], close_cycle[key], latency);
      if (figures) $display("FIGURE resolve_wait_%s_%c %0d", label, 8'h61 + i, latency);
      if (latency > RESOLVE_WAIT_LIMIT) late++;
      if (latency > worst) worst = latency;
    end
    close_cycle.delete();
    out_cycle.delete();
  endtask

  // cases top_resolve_KINDapart_sliceN and top_resolve_KINDbehind_sliceN
  // The bound holds with write-back ready in every cycle. Slice 0 gives a figure
  // for each tile, and the other slices only the worst of each variant.
  task automatic test_resolve_wait(input string kind);
    int late;
    longint worst_apart;
    longint worst_behind;
    late = 0;
    worst_apart = 0;
    worst_behind = 0;
    wb_random = 1'b0;
    if (case_override != "") begin
      run_resolve_wait(case_override, {kind, "apart"}, 1'b1, late, worst_apart);
    end else begin
      for (int target = 0; target < 8; target++) begin
        run_resolve_wait($sformatf("top_resolve_%sapart_slice%0d", kind, target), {kind, "apart"}, target == 0,
                         late, worst_apart);
        run_resolve_wait($sformatf("top_resolve_%sbehind_slice%0d", kind, target), {kind, "behind"}, target == 0,
                         late, worst_behind);
      end
      $display("FIGURE resolve_wait_%sapart_worst %0d", kind, worst_apart);
      $display("FIGURE resolve_wait_%sbehind_worst %0d", kind, worst_behind);
    end
    if (late != 0)
      fail($sformatf("%0d passes of a single quad sent their last beat more than %0d cycles after their quad",
                     late, RESOLVE_WAIT_LIMIT));
  endtask

  // register block against the traffic of one case
  task automatic test_registers(input string name);
    logic [31:0] data;
    logic [31:0] control;
    logic [7:0] unmapped [5];
    int busy;
    int worst;
    longint quiet_since;
    int taken_before;

    unmapped = '{8'h14, 8'h18, 8'h40, 8'h80, 8'hFC};

    // reset values, ignored address bits and unmapped addresses
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(8'h03, ID_VALUE, "ID with reg_addr[1:0] set");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
    reg_expect(ADDR_QUAD_COUNT, 32'h0, "QUAD_COUNT after reset");
    reg_expect(ADDR_PIXEL_COUNT, 32'h0, "PIXEL_COUNT after reset");
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, "unmapped address");
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(8'h14, 32'hFFFF_FFFF);
    reg_write_word(8'hFC, 32'hFFFF_FFFE);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_expect(8'h14, 32'h0, "unmapped address after a write");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after unmapped writes");
    reg_expect(ADDR_QUAD_COUNT, 32'h0, "QUAD_COUNT after unmapped writes");

    // enable low holds every stream
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFC);
    wb_hold = 1'b1;
    start_case(name);
    fork
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL with enable cleared");
      repeat (100) begin
        @(negedge clk);
        if (quad_ready != 4'h0) fail($sformatf("quadN_ready %b after CONTROL.enable was cleared", quad_ready));
      end
    join
    repeat (300) begin
      @(negedge clk);
      if (quad_ready != 4'h0) fail($sformatf("quadN_ready %b with CONTROL.enable low", quad_ready));
    end
    if (accepted_total != 0) fail("quads accepted with CONTROL.enable low");

    // enable, with the write-back held off so that closed tiles pile up
    reg_write_word(ADDR_CONTROL, 32'h5A5A_5A59);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL with enable set");
    quiet_since = cycle;
    taken_before = -1;
    while (cycle - quiet_since < 400 && accepted_total < quad_total) begin
      @(negedge clk);
      if (accepted_total != taken_before) begin
        taken_before = accepted_total;
        quiet_since = cycle;
      end
    end
    repeat (200) @(negedge clk);
    worst = 0;
    foreach (passes_per_slice[i]) if (passes_per_slice[i] > worst) worst = passes_per_slice[i];
    reg_read(ADDR_STATUS, data);
    busy = int'(data[7:4]);
    $display("STATUS %h with the write-back held, %0d passes, at most %0d per slice", data, pass_total, worst);
    if (data[0] !== 1'b0) fail("STATUS.idle set while closed tiles wait for the write-back");
    if ({data[31:8], data[3:1]} != 0) fail($sformatf("STATUS reserved bits set: %h", data));
    // With the write-back held no closed tile has been sent, so every closed pass is
    // busy. The count is exact only while no slice needs a fifth slot.
    if (worst <= 4) begin
      if (accepted_total != quad_total) fail("quads held back although every slice had a free slot");
      if (busy != (pass_total < 15 ? pass_total : 15))
        fail($sformatf("STATUS.slots_busy %0d, expected %0d", busy, pass_total < 15 ? pass_total : 15));
    end else if (busy == 0) begin
      fail("STATUS.slots_busy 0 while closed tiles wait for the write-back");
    end

    // flush holds the streams until the block drains
    reg_write_word(ADDR_CONTROL, 32'h3);
    taken_before = accepted_total;
    fork
      reg_expect(ADDR_CONTROL, 32'h3, "CONTROL with flush set and the block busy");
      repeat (100) begin
        @(negedge clk);
        if (quad_ready != 4'h0) fail($sformatf("quadN_ready %b after CONTROL.flush was set", quad_ready));
      end
    join
    repeat (200) begin
      @(negedge clk);
      if (quad_ready != 4'h0) fail($sformatf("quadN_ready %b with CONTROL.flush set", quad_ready));
    end
    if (accepted_total != taken_before) fail("quads accepted with CONTROL.flush set");
    wb_hold = 1'b0;
    control = 32'h3;
    for (int i = 0; i < 100 && control !== 32'h1; i++) reg_read(ADDR_CONTROL, control);
    if (control !== 32'h1) fail($sformatf("CONTROL.flush did not clear itself: CONTROL %h", control));
    finish_case(name);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after the traffic");
    reg_expect(ADDR_QUAD_COUNT, quad_total, "QUAD_COUNT after the traffic");
    reg_expect(ADDR_PIXEL_COUNT, 8 * beat_total, "PIXEL_COUNT after the traffic");

    // counters clear on any write and count again
    reg_write_word(ADDR_QUAD_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_QUAD_COUNT, 32'h0, "QUAD_COUNT after a write");
    reg_expect(ADDR_PIXEL_COUNT, 8 * beat_total, "PIXEL_COUNT after a QUAD_COUNT write");
    reg_write_word(ADDR_PIXEL_COUNT, 32'h1234_5678);
    reg_expect(ADDR_PIXEL_COUNT, 32'h0, "PIXEL_COUNT after a write");
    start_case(name);
    finish_case(name);
    reg_expect(ADDR_QUAD_COUNT, quad_total, "QUAD_COUNT after a second run");
    reg_expect(ADDR_PIXEL_COUNT, 8 * beat_total, "PIXEL_COUNT after a second run");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS at the end");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL at the end");

    // flush of an idle block clears itself
    reg_write_word(ADDR_CONTROL, 32'h3);
    control = 32'h3;
    for (int i = 0; i < 4 && control !== 32'h1; i++) reg_read(ADDR_CONTROL, control);
    if (control !== 32'h1) fail($sformatf("CONTROL.flush stays set on an idle block: CONTROL %h", control));
    repeat (8) @(negedge clk);
    if (quad_ready != 4'hF) fail($sformatf("quadN_ready %b after a flush of an idle block", quad_ready));
  endtask

  // STATUS between single write-back beats: every closed tile counts as busy until
  // its last beat has left
  task automatic test_status_steps(input string name);
    logic [31:0] data;
    int expected;
    int seen;
    int stream;
    int waited;

    wb_hold = 1'b1;
    start_case(name);
    waited = 0;
    while (accepted_total < quad_total) begin
      @(negedge clk);
      if (++waited > STALL_LIMIT) fail({name, ": quads held back with the write-back stopped"});
    end
    repeat (400) @(negedge clk);
    wb_step = 1'b1;
    wb_hold = 1'b0;
    stream = 0;
    forever begin
      expected = 0;
      foreach (tile_queue[key]) if (tile_queue[key].size() != 0) expected++;
      reg_read(ADDR_STATUS, data);
      if (int'(data[7:4]) != (expected < 15 ? expected : 15) || data[0] !== (expected == 0))
        fail($sformatf("%s: STATUS %h with %0d tiles left to send and %0d of %0d beats out",
                       name, data, expected, matched, beat_total));
      if (matched == beat_total) break;

      // one beat out, on the streams in turn
      waited = 0;
      while (!wb_valid[stream] && !wb_valid[1 - stream]) begin
        @(negedge clk);
        if (++waited > STALL_LIMIT) fail({name, ": no write-back beat offered"});
      end
      if (!wb_valid[stream]) stream = 1 - stream;
      seen = matched;
      wb_allow[stream] = 1;
      while (matched == seen) @(negedge clk);
      stream = 1 - stream;
      repeat (16) @(negedge clk);
    end
    wb_step = 1'b0;
    finish_case(name);
  endtask

  // core reset in mid-traffic, then a clean case offered in the first cycle after it
  task automatic test_reset_core(input string name, input string after);
    int stop_at;
    longint quads_at_reset;
    longint beats_at_reset;
    longint quads_in_reset;
    longint beats_in_reset;
    logic [31:0] data;
    realtime start_ns;

    start_case(name);
    stop_at = quad_total / 5 + int'($urandom % (quad_total * 2 / 5 + 1));
    while (accepted_total < stop_at) @(negedge clk);
    repeat ($urandom % 16) @(negedge clk);
    #($urandom % 880 / 1000.0);
    $display("core reset after %0d of %0d quads, %0d of %0d beats", accepted_total, quad_total, matched, beat_total);
    quads_at_reset = quads_ever;
    beats_at_reset = beats_ever;
    rst_n = 1'b0;
    start_ns = $realtime;
    drive_on = 1'b0;
    repeat (CORE_GRACE + 2) @(negedge clk);
    quads_in_reset = quads_ever - quads_at_reset;
    beats_in_reset = beats_ever - beats_at_reset;
    load_case(after);
    expect_case();
    cycle_limit = cycle + 40000 + 16 * (quad_total + beat_total);
    #(start_ns + RESET_NS - period_ns - $realtime);
    drive_on = 1'b1;
    #(start_ns + RESET_NS - $realtime);
    rst_n = 1'b1;
    fork
      check_ready_after_reset("core reset");
      reg_expect(ADDR_ID, ID_VALUE, "ID read in the first reg_clk cycle after a core reset");
    join
    finish_case(after);

    // counters restart with the reset, and traffic taken before the reset reached them may still count
    reg_read(ADDR_QUAD_COUNT, data);
    if (data < quad_total || data > quad_total + quads_in_reset)
      fail($sformatf("QUAD_COUNT %0d after the core reset, expected %0d", data, quad_total));
    reg_read(ADDR_PIXEL_COUNT, data);
    if (data < 8 * beat_total || data > 8 * (beat_total + beats_in_reset))
      fail($sformatf("PIXEL_COUNT %0d after the core reset, expected %0d", data, 8 * beat_total));
  endtask

  // A request raised during a core reset or just after it is performed on the
  // registers after the reset, and its acknowledge never comes while rst_n is
  // low. Every case is run and the misses are listed before the run fails.
  int near_reset_misses = 0;

  task automatic request_near_core_reset(input int access, input bit in_reset, input int offset);
    logic [31:0] data;
    logic [31:0] control;
    realtime raised;
    int waited;
    string label;

    if (in_reset) label = $sformatf("%s raised %0d reg_clk cycles into a core reset", access_name(access), offset);
    else label = $sformatf("%s raised %0d reg_clk cycles after a core reset", access_name(access), offset);

    prepare_access(access);
    core_hit = 1'b0;
    core_done = 1'b0;
    @(negedge reg_clk);
    #(($urandom % 5000) / 1000.0);
    fork
      pulse_core();
    join_none
    wait (core_hit);
    if (!in_reset) wait (core_done);
    if (offset == 0) #0.1;
    else repeat (offset) @(negedge reg_clk);

    // the transfer
    raised = $realtime;
    raise_access(access);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) fail({label, ": no reg_ack"});
    end while (!reg_ack);
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) fail({label, ": reg_ack stays high"});
    end
    wait (core_done);
    if (verbose)
      $display("%0t: %s: request %0.3f ns, reset %0.3f to %0.3f ns, acknowledge %0.3f ns, data %h",
               $realtime, label, raised, core_start, core_end, ack_rise_time, data);

    // outcome
    if (ack_rise_time < core_end) begin
      $display("MISS %s: reg_ack rose %0.3f ns into the core reset", label, ack_rise_time - core_start);
      near_reset_misses++;
    end
    if (access != WRITE_CONTROL && data !== value_after_reset(access)) begin
      $display("MISS %s: read returned %h, expected %h", label, data, value_after_reset(access));
      near_reset_misses++;
    end
    if (access == WRITE_CONTROL) begin
      reg_read(ADDR_CONTROL, control);
      if (control !== 32'h0) begin
        $display("MISS %s: the write was acknowledged, but CONTROL reads %h afterwards, expected 0", label, control);
        near_reset_misses++;
      end
      reg_write_word(ADDR_CONTROL, 32'h1);
      reg_expect(ADDR_CONTROL, 32'h1, label);
    end
  endtask

  task automatic test_requests_near_core_reset();
    near_reset_misses = 0;
    for (int round = 0; round < 2; round++)
      for (int access = READ_ID; access <= WRITE_CONTROL; access++) begin
        for (int offset = 0; offset < 8; offset++) request_near_core_reset(access, 1'b1, offset);
        for (int offset = 0; offset < 6; offset++) request_near_core_reset(access, 1'b0, offset);
      end
    if (near_reset_misses != 0)
      fail($sformatf("%0d misses on requests raised during or just after a core reset", near_reset_misses));
  endtask

  // register resets in register transfers while the traffic runs
  task automatic test_reset_reg(input string name);
    int length;
    measure_transfer(length);
    wb_random = 1'b1;
    start_case(name);
    for (int i = 0; i < 4; i++) begin
      repeat (10 + $urandom % 30) @(negedge reg_clk);
      if (accepted_total >= quad_total) fail({name, ": traffic ended before the register resets"});
      transfer_across_reset(KIND_REG, i % 3, int'($urandom % (length + 1)), ($urandom % 5000) / 1000.0,
                            0.0, 1'b0);
    end
    report_outcomes();
    finish_case(name);
    reg_expect(ADDR_QUAD_COUNT, quad_total, "QUAD_COUNT after register resets");
    reg_expect(ADDR_PIXEL_COUNT, 8 * beat_total, "PIXEL_COUNT after register resets");
  endtask

  // Every reset kind from every reg_clk cycle of both reads and of a write. A core
  // reset alone starts once in each fifth of the reg_clk period, so that it also
  // falls between the clk side performing a transfer and the reg_clk side seeing
  // the acknowledge.
  task automatic test_reset_transfer();
    int length;
    int rounds;
    real fraction_ns;
    measure_transfer(length);
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      rounds = kind == KIND_CORE ? 5 : 2;
      for (int access = READ_ID; access <= WRITE_CONTROL; access++)
        for (int offset = 0; offset <= length; offset++)
          for (int round = 0; round < rounds; round++) begin
            fraction_ns = (round + ($urandom % 1000) / 1000.0) * reg_period_ns / rounds;
            transfer_across_reset(kind, access, offset, fraction_ns, ($urandom % 10000) / 1000.0, $urandom % 2 == 1);
            repeat (4) @(negedge reg_clk);
          end
    end
    report_outcomes();
  endtask

  // main sequence
  initial begin
    for (int s = 0; s < 4; s++) quad_data[s] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 5.0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);

    // power-up reset of both domains
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS + 10.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    check_ready_after_reset("power-up reset");
    quiet_check = 1'b1;
    check_on = 1'b1;
    repeat (2) @(negedge reg_clk);

    case (test_name)
      // Every stream with traffic must get a quad of four pixels in through each
      // cycle. One layer is bound by the output a little below that, which the
      // slots hide for the first few thousand cycles, so that run measures its
      // long windows from the first stall on.
      "workload": run_throughput(pick("top_workload"), "pixels_per_cycle", 16.0);
      "one_layer": begin
        run_plain(pick("top_one_layer"));
        test_one_layer(ONE_LAYER_TILES, MIN_PIXELS_ONE_LAYER);
      end
      "column0": run_throughput(pick("top_column0"), "pixels_per_cycle_column0", 8.0);
      "column3": run_throughput(pick("top_column3"), "pixels_per_cycle_column3", 8.0);
      "back_to_back": begin
        run_plain(pick("top_back_to_back"));
        if (case_override == "") begin
          most_open_in_slice = 0;
          run_plain("top_shared_slice");
          if (most_open_in_slice != 4)
            fail($sformatf("top_shared_slice: at most %0d passes were open at once in one slice, 4 wanted",
                           most_open_in_slice));
          test_resolve_wait("");
        end
      end
      "resolve_wait": test_resolve_wait("");
      "largest": run_plain(pick("top_largest"));
      "random": begin
        wb_random = 1'b1;
        run_plain(pick("top_random"));
      end
      "registers": begin
        test_registers(pick("top_after_reset"));
        if (case_override == "") test_status_steps("top_status");
      end
      "reset_core": begin
        test_reset_core(pick("top_random"), "top_after_reset");
        test_requests_near_core_reset();
      end
      "reset_reg": test_reset_reg(pick("top_random"));
      "reset_transfer": test_reset_transfer();
      default: fail({"unknown test ", test_name});
    endcase

    $display("simulated %0.1f ns", $realtime);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
