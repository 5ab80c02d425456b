// Control and status registers in the core clock domain.
// A transfer from the reg_clk front end is a request level that passes a
// synchronizer here. We perform it once, load the read data into a holding
// register and raise the acknowledge, which falls again after the request has
// fallen. A request that was already high when this block left reset is never
// performed, because the block first has to see the request low.
module rop_reg_block #(
  parameter logic [31:0] ID = 32'h524F_5001
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        ack,
  output logic [31:0] read_data,
  output logic        core_run,

  input  logic [2:0]  quads_accepted,
  input  logic [1:0]  beats_sent,
  input  logic [7:0]  last_sent,
  input  logic [7:0]  tile_sent,
  input  logic [7:0]  tile_empty,
  input  logic        distributor_empty,
  input  logic        merge_empty,

  output logic        quad_hold
);

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CONTROL     = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_QUAD_COUNT  = 6'h03;
  localparam logic [5:0] ADDR_PIXEL_COUNT = 6'h04;

  logic            request_sync;
  logic            armed;
  logic            perform;
  logic            write_control;
  logic            write_quad_count;
  logic            write_pixel_count;
  logic [31:0]     read_value;

  logic            enable;
  logic            flush;
  logic [3:0]      flush_age;
  logic            status_idle;
  logic [3:0]      slots_busy;
  logic [31:0]     quad_count;
  logic [31:0]     pixel_count;

  logic [2:0]      quads_accepted_q;
  logic [1:0]      beats_sent_q;
  logic [7:0]      last_sent_q;
  logic [7:0]      tile_sent_q;
  logic [7:0]      tile_empty_q;
  logic            distributor_empty_q;
  logic            merge_empty_q;
  logic [7:0][5:0] closed_tiles;
  logic [8:0]      closed_sum;

  // request crossing
  rop_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign perform = request_sync & armed & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      core_run <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (perform) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
      core_run <= 1'b1;
    end
  end

  // decode
  assign write_control = perform & request_write & (request_addr == ADDR_CONTROL);
  assign write_quad_count = perform & request_write & (request_addr == ADDR_QUAD_COUNT);
  assign write_pixel_count = perform & request_write & (request_addr == ADDR_PIXEL_COUNT);

  always_comb begin
    case (request_addr)
      ADDR_ID:          read_value = ID;
      ADDR_CONTROL:     read_value = {30'd0, flush, enable};
      ADDR_STATUS:      read_value = {24'd0, slots_busy, 3'd0, status_idle};
      ADDR_QUAD_COUNT:  read_value = quad_count;
      ADDR_PIXEL_COUNT: read_value = pixel_count;
      default:          read_value = 32'd0;
    endcase
  end

  // Read data stays unchanged until the next transfer, so the front end can
  // sample it after the synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_value;
    end
  end

  // status inputs from both ends of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_accepted_q <= '0;
      beats_sent_q <= '0;
      last_sent_q <= '0;
      tile_sent_q <= '0;
      tile_empty_q <= '0;
      distributor_empty_q <= 1'b1;
      merge_empty_q <= 1'b1;
    end else begin
      quads_accepted_q <= quads_accepted;
      beats_sent_q <= beats_sent;
      last_sent_q <= last_sent;
      tile_sent_q <= tile_sent;
      tile_empty_q <= tile_empty;
      distributor_empty_q <= distributor_empty;
      merge_empty_q <= merge_empty;
    end
  end

  // Closed tiles per slice, from last quads sent and tiles finished. A slice
  // has at most about 33 closed tiles between the distributor and the pins (12
  // quads on intake credits, 4 slots, 14 beats on pixel credits, a packer and
  // the two output registers), so six bits never wrap. A last quad is counted
  // before its intake credit comes home, so a closed tile is always seen either
  // here or in the distributor.
  for (genvar s = 0; s < 8; s++) begin : g_closed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed_tiles[s] <= '0;
      end else begin
        closed_tiles[s] <= closed_tiles[s] + 6'(last_sent_q[s]) - 6'(tile_sent_q[s]) - 6'(tile_empty_q[s]);
      end
    end
  end

  always_comb begin
    closed_sum = '0;
    for (int s = 0; s < 8; s++) begin
      closed_sum = closed_sum + 9'(closed_tiles[s]);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_busy <= '0;
      status_idle <= 1'b1;
    end else begin
      slots_busy <= (closed_sum > 9'd15) ? 4'd15 : closed_sum[3:0];
      status_idle <= distributor_empty_q & merge_empty_q & ~|closed_tiles;
    end
  end

  // CONTROL
  // Flush may clear only after it has been set for 15 cycles. The hold reaches
  // quadN_ready three cycles after flush is set, so quads can still be taken
  // until then, and such a quad shows in STATUS.idle three cycles later. A
  // younger flush could therefore clear on a stale idle while quads are in
  // flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      flush <= 1'b0;
      flush_age <= '0;
      quad_hold <= 1'b0;
    end else begin
      if (write_control) begin
        enable <= request_wdata[0];
        flush <= request_wdata[1];
        flush_age <= '0;
      end else begin
        if (flush && flush_age != 4'd15) begin
          flush_age <= flush_age + 4'd1;
        end
        if (flush && flush_age == 4'd15 && status_idle) begin
          flush <= 1'b0;
        end
      end
      quad_hold <= ~enable | flush;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_count <= '0;
      pixel_count <= '0;
    end else begin
      if (write_quad_count) begin
        quad_count <= '0;
      end else begin
        quad_count <= quad_count + 32'(quads_accepted_q);
      end
      if (write_pixel_count) begin
        pixel_count <= '0;
      end else begin
        pixel_count <= pixel_count + {27'd0, 2'(beats_sent_q[0]) + 2'(beats_sent_q[1]), 3'd0};
      end
    end
  end

endmodule
