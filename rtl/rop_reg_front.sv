// Register port front end in the reg_clk domain.
// A transfer is held in the port registers while a request level crosses into
// the core domain and its acknowledge comes back. A third synchronizer reports a
// core reset. A transfer that it meets before the acknowledge is withdrawn and
// raised again once the core runs, so it is performed on the registers after
// the reset. A request held across our own reset is never taken.
module rop_reg_front (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        core_run
);

  logic req_q;
  logic req_armed;
  logic reset_q;
  logic busy;
  logic retry;
  logic ack_sync;
  logic core_run_sync;
  logic start;

  // crossings from the core domain
  rop_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  rop_sync u_core_run_sync (
    .clk (reg_clk),
    .d   (core_run),
    .q   (core_run_sync)
  );

  // Port registers. req_q has no reset, so that in the first cycle after our
  // reset it already shows whether the request was held across it. Address and
  // data load until the request is seen and then hold the transfer, so the core
  // domain reads them stable.
  always_ff @(posedge reg_clk) begin
    req_q <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    if (!req_q && !busy) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // A new transfer waits for the core to be out of reset and for the
  // acknowledge of the one before to have fallen.
  assign start = ~busy & req_q & req_armed & ~ack_sync & core_run_sync;

  // A request that was high in the first cycle of our reset belongs to the
  // abandoned transfer and stays unarmed until it falls. One that falls at any
  // time, during the reset too, arms the next, so a request raised while the
  // synchronized reset is still low after reg_rst_n has risen is served.
  always_ff @(posedge reg_clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!req_q) begin
      req_armed <= 1'b1;
    end else if (!rst_n && reset_q) begin
      req_armed <= 1'b0;
    end
  end

  // Handshake. A core reset seen before the acknowledge withdraws the request.
  // The clk side comes out of its reset unarmed and must see the request low
  // first. We raise it again once the core runs, and only with the acknowledge
  // low, so that an acknowledge from before the reset is never taken for it.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      retry <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        request <= 1'b1;
      end else if (busy && !reg_ack) begin
        if (!core_run_sync) begin
          retry <= 1'b1;
          request <= 1'b0;
        end else if (retry) begin
          if (!ack_sync) begin
            retry <= 1'b0;
            request <= 1'b1;
          end
        end else if (ack_sync) begin
          reg_ack <= 1'b1;
          reg_rdata <= read_data;
          request <= 1'b0;
        end
      end else if (busy && !req_q) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
        busy <= 1'b0;
      end
    end
  end

endmodule
