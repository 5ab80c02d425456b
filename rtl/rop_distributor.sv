// Quad distributor at the west end of the spine.
// Each stream lands in a head queue of two entries, and its head quad is
// steered to a slice by the tile address. Per slice a round-robin arbiter picks
// one of the four heads in a cycle where the slice has an intake credit, and
// the winner goes into the slice's output register. Credits come back one per
// quad_credit pulse.
module rop_distributor #(
  parameter int CREDITS = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,

  input  logic [3:0]           quad_valid,
  output logic [3:0]           quad_ready,
  input  logic [3:0][159:0]    quad_data,

  output logic [7:0]           slice_valid,
  output logic [7:0][159:0]    slice_data,
  input  logic [7:0]           slice_credit,

  output logic [2:0]           accepted_count,
  output logic [7:0]           last_sent,
  output logic                 empty
);

  localparam logic [3:0] CREDITS_FULL = 4'(CREDITS);

  logic                 hold_q;
  logic [3:0]           head_valid;
  logic [3:0][159:0]    head_data;
  logic [3:0]           head_pop;
  logic [3:0][7:0]      head_slice;
  logic [7:0][3:0]      request;
  logic [7:0][3:0]      grant;
  logic [7:0][3:0]      credit_count;
  logic [7:0][3:0]      credit_count_next;
  logic [7:0]           credit_available;
  logic [3:0]           accepted;
  logic [7:0]           credits_home;

  // control from the register block, retimed at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  // stream head queues
  for (genvar n = 0; n < 4; n++) begin : g_stream
    logic [2:0] in_slice;

    // steering: slice = tile_x[2:0] ^ {tile_y[1], tile_y[0], tile_y[2]},
    // decoded as each quad enters its queue
    assign in_slice[2] = quad_data[n][133] ^ quad_data[n][146];
    assign in_slice[1] = quad_data[n][132] ^ quad_data[n][145];
    assign in_slice[0] = quad_data[n][131] ^ quad_data[n][147];

    rop_head_fifo #(
      .WIDTH  (160),
      .SLICES (8)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .hold      (hold_q),
      .in_valid  (quad_valid[n]),
      .in_ready  (quad_ready[n]),
      .in_data   (quad_data[n]),
      .in_slice  (8'b1 << in_slice),
      .out_valid (head_valid[n]),
      .out_data  (head_data[n]),
      .out_slice (head_slice[n]),
      .out_ready (head_pop[n])
    );
  end

  // per slice arbitration and output register
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [159:0] selected;

    for (genvar n = 0; n < 4; n++) begin : g_request
      assign request[s][n] = head_valid[n] & head_slice[n][s];
    end

    rop_rr_arbiter #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[s]),
      .enable  (credit_available[s]),
      .grant   (grant[s])
    );

    always_comb begin
      selected = '0;
      for (int n = 0; n < 4; n++) begin
        selected = selected | ({160{grant[s][n]}} & head_data[n]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[s] <= 1'b0;
      end else begin
        slice_valid[s] <= |grant[s];
      end
    end

    always_ff @(posedge clk) begin
      slice_data[s] <= selected;
    end

    // intake credits
    assign credit_count_next[s] = credit_count[s] + {3'd0, slice_credit[s]} - {3'd0, |grant[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[s] <= CREDITS_FULL;
        credit_available[s] <= 1'b1;
      end else begin
        credit_count[s] <= credit_count_next[s];
        credit_available[s] <= credit_count_next[s] != 4'd0;
      end
    end

    assign credits_home[s] = credit_count[s] == CREDITS_FULL;

    // last quads sent, for STATUS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_sent[s] <= 1'b0;
      end else begin
        last_sent[s] <= slice_valid[s] & slice_data[s][159];
      end
    end
  end

  // a stream's head leaves when its slice grants it
  always_comb begin
    head_pop = '0;
    for (int s = 0; s < 8; s++) begin
      head_pop = head_pop | grant[s];
    end
  end

  // events for the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      accepted_count <= '0;
      empty <= 1'b1;
    end else begin
      accepted <= quad_valid & quad_ready;
      accepted_count <= 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);
      empty <= ~|head_valid & (&credits_home);
    end
  end

endmodule
