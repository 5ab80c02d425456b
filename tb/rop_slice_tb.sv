// Self-checking testbench of rop_slice, driven from tests/cases/slice_*
`timescale 1ns / 1ps

module rop_slice_tb;

  localparam int MAX_QUADS = 16384;
  localparam int MAX_BEATS = 32768;
  localparam int CREDITS = 12;
  localparam int PIX_CREDITS = 14;
  localparam int RESET_GRACE = 4;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 200;
  localparam int MIN_WINDOW = 1000;
  localparam real MIN_QUADS_PER_CYCLE = 1.0;
  // A closed tile of 32 groups takes 129 output cycles, so a slice fed whole
  // two-layer tiles without a gap may lose one intake cycle a tile.
  localparam int MAX_CYCLES_PER_TILE = 129;
  localparam real RESET_NS = 40.0;
  localparam longint ABSOLUTE_LIMIT = 2000000;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quad_valid = 1'b0;
  logic [159:0] quad_data = '0;
  logic quad_credit;
  logic pix_valid;
  logic pix_header;
  logic [4:0] pix_group;
  logic [63:0] pix_data;
  logic pix_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rop_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_credit(quad_credit),
    .pix_valid(pix_valid),
    .pix_header(pix_header),
    .pix_group(pix_group),
    .pix_data(pix_data),
    .pix_credit(pix_credit),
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
  bit late_credits = 1'b0;

  // case data; the top bits of each entry flag a line that the file did not supply
  logic [175:0] quad_mem [MAX_QUADS];
  logic [79:0] beat_mem [MAX_BEATS];
  logic [35:0] count_mem [2];
  int quad_count = 0;
  int beat_count = 0;

  // commands from the main sequence
  bit drive_on = 1'b0;
  int drive_limit = 0;
  bit check_on = 1'b0;
  int expect_limit = 0;
  int window_first = -1;
  int window_last = -1;
  longint cycle_limit = 0;

  // state of the clocked processes
  longint cycle = 0;
  longint last_progress = 0;
  int sent = 0;
  int wait_left = 0;
  int credits = CREDITS;
  int received = 0;
  int pix_returned = 0;
  int pix_owed = 0;
  int hold_left = 0;
  int reset_cycles = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $fatal(1, "%s", reason);
  endtask

  // clock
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (quad_valid || quad_credit || pix_valid || pix_credit) last_progress <= cycle;
    if (cycle_limit > 0 && cycle > cycle_limit) fail("watchdog: cycle limit of the case reached");
    if (cycle > ABSOLUTE_LIMIT) fail("watchdog: run cycle limit reached");
  end

  // quad driver with intake credits
  always @(posedge clk) begin
    int available;
    available = credits + (quad_credit ? 1 : 0);
    if (!rst_n && !drive_on) begin
      quad_valid <= 1'b0;
      credits <= CREDITS;
      sent <= 0;
      wait_left <= (quad_count > 0) ? int'(quad_mem[0][167:160]) : 0;
    end else if (!drive_on) begin
      if (available > CREDITS) fail("quad_credit returned more credits than quads were sent");
      quad_valid <= 1'b0;
      credits <= available;
      sent <= 0;
      wait_left <= (quad_count > 0) ? int'(quad_mem[0][167:160]) : 0;
    end else begin
      if (available > CREDITS) fail("quad_credit returned more credits than quads were sent");
      if (sent < drive_limit && wait_left > 0) begin
        quad_valid <= 1'b0;
        wait_left <= wait_left - 1;
        credits <= available;
      end else if (sent < drive_limit && available > 0) begin
        quad_valid <= 1'b1;
        quad_data <= quad_mem[sent][159:0];
        credits <= available - 1;
        sent <= sent + 1;
        wait_left <= (sent + 1 < quad_count) ? int'(quad_mem[sent + 1][167:160]) : 0;
        if (sent == window_first) begin
          window_start_cycle <= cycle;
          window_start_time <= $realtime;
        end
        if (sent == window_last) begin
          window_end_cycle <= cycle;
          window_end_time <= $realtime;
        end
      end else begin
        quad_valid <= 1'b0;
        credits <= available;
      end
    end
  end

  // pixel beat checker and credit return
  always @(posedge clk) begin
    int owed;
    bit give;
    logic [71:0] got;
    logic [79:0] want;
    if (!rst_n || !check_on) begin
      received <= 0;
      pix_returned <= 0;
      pix_owed <= 0;
      pix_credit <= 1'b0;
      hold_left <= 0;
    end else begin
      if (pix_valid) begin
        if (received >= expect_limit)
          fail($sformatf("pixel beat after the expected list ended (%0d beats expected)", expect_limit));
        got = {1'b0, pix_header, 1'b0, pix_group, pix_data};
        want = beat_mem[received];
        if (got !== want[71:0])
          fail($sformatf("pixel beat %0d: got %h expected %h", received, got, want[71:0]));
        if (received + 1 > PIX_CREDITS + pix_returned)
          fail($sformatf("pixel beat %0d sent without a credit", received));
        received <= received + 1;
      end

      owed = pix_owed + (pix_valid ? 1 : 0);
      give = 1'b0;
      if (!late_credits) begin
        give = owed > 0;
      end else if (hold_left > 0) begin
        hold_left <= hold_left - 1;
      end else if (owed > 0) begin
        int draw;
        give = 1'b1;
        draw = int'($urandom % 100);
        if (draw < 55) hold_left <= 0;
        else if (draw < 90) hold_left <= 1 + int'($urandom % 6);
        else hold_left <= 16 + int'($urandom % 64);
      end
      pix_credit <= give;
      pix_owed <= owed - (give ? 1 : 0);
      if (pix_credit) pix_returned <= pix_returned + 1;
    end
  end

  // outputs stay quiet in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= RESET_GRACE && check_on) begin
        if (pix_valid) fail("pix_valid high during reset");
        if (quad_credit) fail("quad_credit high during reset");
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  // case loading
  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name};
    foreach (count_mem[i]) count_mem[i] = 36'hF_0000_0000;
    $readmemh({path, "/counts.hex"}, count_mem);
    foreach (count_mem[i])
      if (count_mem[i][35:32] != 4'h0) fail({"cannot read ", path, "/counts.hex"});
    quad_count = int'(count_mem[0][31:0]);
    beat_count = int'(count_mem[1][31:0]);
    if (quad_count < 0 || quad_count > MAX_QUADS) fail({path, ": too many quads for the bench"});
    if (beat_count < 0 || beat_count > MAX_BEATS) fail({path, ": too many beats for the bench"});
    if (quad_count > 0) begin
      for (int i = 0; i < quad_count; i++) quad_mem[i] = {8'hFF, 168'h0};
      $readmemh({path, "/quad.hex"}, quad_mem, 0, quad_count - 1);
      for (int i = 0; i < quad_count; i++)
        if (quad_mem[i][175:168] != 8'h00) fail({path, "/quad.hex is missing or short"});
    end
    if (beat_count > 0) begin
      for (int i = 0; i < beat_count; i++) beat_mem[i] = {8'hFF, 72'h0};
      $readmemh({path, "/pix.hex"}, beat_mem, 0, beat_count - 1);
      for (int i = 0; i < beat_count; i++)
        if (beat_mem[i][79:72] != 8'h00) fail({path, "/pix.hex is missing or short"});
    end
    $display("case %s: %0d quads, %0d beats", name, quad_count, beat_count);
  endtask

  task automatic wait_done(input string name);
    while (sent < drive_limit || received < expect_limit) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("%s: no progress for %0d cycles (%0d of %0d quads sent, %0d of %0d beats)",
                       name, STALL_LIMIT, sent, drive_limit, received, expect_limit));
    end
  endtask

  // drive a whole case from a fresh start and check every beat
  task automatic run_case(input string name, input bit measure, input string figure);
    load_case(name);
    @(negedge clk);
    drive_limit = quad_count;
    expect_limit = beat_count;
    if (measure) begin
      window_first = quad_count / 8 > 128 ? quad_count / 8 : 128;
      window_last = quad_count - window_first;
      if (window_last - window_first < MIN_WINDOW)
        fail($sformatf("%s is too short for a steady window of %0d quads", name, MIN_WINDOW));
    end
    cycle_limit = cycle + 20000 + 16 * (quad_count + beat_count);
    check_on = 1'b1;
    drive_on = 1'b1;
    wait_done(name);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (credits != CREDITS)
      fail($sformatf("%s: %0d intake credits back at the end, expected %0d", name, credits, CREDITS));
    if (measure) begin
      real rate;
      longint span;
      span = window_end_cycle - window_start_cycle;
      if (span < MIN_WINDOW) fail($sformatf("steady window of %0d cycles is too short", span));
      rate = real'(window_last - window_first) / real'(span);
      $display("steady window: quads %0d to %0d, %0d cycles", window_first, window_last, span);
      $display("FIGURE %s %0.4f", figure, rate);
      $display("FIGURE steady_start_ns %0.3f", window_start_time);
      $display("FIGURE steady_end_ns %0.3f", window_end_time);
      if (rate < MIN_QUADS_PER_CYCLE)
        fail($sformatf("%s: %0.4f quads per cycle in the steady window, at least %0.1f needed",
                       name, rate, MIN_QUADS_PER_CYCLE));
    end
    drive_on = 1'b0;
    check_on = 1'b0;
    @(negedge clk);
  endtask

  // whole tiles without a gap, from the first quad taken to the last
  task automatic run_tiles(input string name, input string label);
    int tiles;
    longint span;
    load_case(name);
    tiles = 0;
    for (int i = 0; i < quad_count; i++)
      if (quad_mem[i][159]) tiles++;
    window_first = 0;
    window_last = quad_count - 1;
    run_case(name, 1'b0, "");
    span = window_end_cycle - window_start_cycle + 1;
    $display("%0d tiles, %0d quads taken in %0d cycles", tiles, quad_count, span);
    $display("FIGURE cycles_per_tile_%s %0.2f", label, real'(span) / real'(tiles));
    $display("FIGURE quads_per_cycle_%s %0.4f", label, real'(quad_count) / real'(span));
    if (span > longint'(MAX_CYCLES_PER_TILE) * tiles)
      fail($sformatf("%s: %0d quads of %0d tiles took %0d cycles, at most %0d a tile allowed",
                     name, quad_count, tiles, span, MAX_CYCLES_PER_TILE));
    window_first = -1;
    window_last = -1;
  endtask

  // core reset in the middle of a tile, then the same tile again in the same slot
  task automatic reset_mid_tile(input string name);
    int first_last;
    int stop_at;
    int reset_length;

    load_case(name);
    first_last = -1;
    for (int i = 0; i < quad_count && first_last < 0; i++)
      if (quad_mem[i][159]) first_last = i;
    if (first_last < 4) fail($sformatf("%s: the first pass needs at least 4 quads before its last", name));

    // most of the first pass, never its last quad
    @(negedge clk);
    drive_limit = first_last;
    expect_limit = 0;
    cycle_limit = cycle + 20000 + 16 * (quad_count + beat_count);
    check_on = 1'b1;
    drive_on = 1'b1;
    stop_at = first_last / 2 + int'($urandom % (first_last - first_last / 2));
    while (sent < stop_at) @(negedge clk);
    repeat ($urandom % 4) @(negedge clk);
    $display("core reset after %0d of %0d quads of the first pass", sent, first_last + 1);

    // minimum length, then the first quad in the first cycle after it
    reset_length = $rtoi(RESET_NS / period_ns);
    rst_n = 1'b0;
    drive_on = 1'b0;
    repeat (reset_length - 1) @(negedge clk);
    drive_limit = quad_count;
    expect_limit = beat_count;
    drive_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_done(name);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (credits != CREDITS)
      fail($sformatf("%s: %0d intake credits back at the end, expected %0d", name, credits, CREDITS));
    drive_on = 1'b0;
    check_on = 1'b0;
    @(negedge clk);
  endtask

  // main sequence
  initial begin
    int reset_length;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    void'($urandom(seed));
    late_credits = test_name == "backpressure" || $test$plusargs("late_credits");
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // power-up reset
    reset_length = $rtoi(RESET_NS / period_ns);
    rst_n = 1'b0;
    repeat (reset_length) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test_name)
      "workload": run_case(case_override != "" ? case_override : "slice_workload", 1'b1, "quads_per_cycle");
      "one_layer": run_case(case_override != "" ? case_override : "slice_one_layer", 1'b0, "");
      "two_layers": run_tiles(case_override != "" ? case_override : "slice_two_layers", "two_layers");
      "same_address": run_case(case_override != "" ? case_override : "slice_same_address", 1'b0, "");
      "back_to_back": run_case(case_override != "" ? case_override : "slice_back_to_back", 1'b0, "");
      "closing_quad": run_case(case_override != "" ? case_override : "slice_closing_quad", 1'b0, "");
      "last_write": run_case(case_override != "" ? case_override : "slice_last_write", 1'b0, "");
      "random": run_case(case_override != "" ? case_override : "slice_random", 1'b0, "");
      "backpressure": run_case(case_override != "" ? case_override : "slice_random", 1'b0, "");
      "reset_mid_tile": reset_mid_tile(case_override != "" ? case_override : "slice_after_reset");
      default: fail({"unknown test ", test_name});
    endcase

    $display("simulated %0.1f ns", $realtime);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
