// Quad intake: boundary registers, the 12-entry credit FIFO and its head register.
// The FIFO holds the head, the quad behind it (next) and 10 quads in storage. The
// head and next registers load only from each other, from storage or from the
// input register, so the slot lookup for the next head never waits for the
// storage read. An empty FIFO takes a quad from the input register straight into
// the head, so it can issue one cycle after it was sampled. Each pop returns one
// credit to the sender through a register.

module rop_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quad_valid,
  input  logic [159:0] quad_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [159:0] head_data,
  output logic         head_keep,
  output logic         head_from_next,
  output logic [21:0]  next_tile,
  output logic [21:0]  input_tile,
  output logic         quad_credit
);

  localparam int DEPTH = 10;

  logic         input_valid;
  logic [159:0] input_data;

  logic         next_valid;
  logic [159:0] next_data;

  logic [159:0] storage [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0]   count;
  logic [159:0] storage_head;

  logic         head_load;
  logic         head_from_input;
  logic         next_load;
  logic         storage_empty;
  logic         take_storage;
  logic         next_from_input;
  logic         write_storage;

  // Boundary registers
  // The valid bit has no reset. A quad sampled together with the first high rst_n
  // must be kept, and whatever it feeds is still held in reset while rst_n is low.
  always_ff @(posedge clk) begin
    input_valid <= quad_valid;
    input_data <= quad_data;
  end

  // Refill order: head from next, next from storage, storage from input.
  // Storage only holds quads while next is valid, and next only while the head is.
  assign storage_empty = count == 4'd0;
  assign head_load = ~head_valid | pop;
  assign head_from_next = head_load & next_valid;
  assign head_from_input = head_load & ~next_valid & input_valid;
  assign next_load = ~next_valid | head_from_next;
  assign take_storage = next_load & ~storage_empty;
  assign next_from_input = next_load & storage_empty & input_valid & ~head_from_input;
  assign write_storage = input_valid & ~head_from_input & ~next_from_input;

  // Storage read
  // The pointers are one-hot, so every entry has its own select and the read is a
  // plain AND-OR.
  always_comb begin
    storage_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      storage_head = storage_head | ({160{read_select[entry]}} & storage[entry]);
    end
  end

  // Candidates for the head of the next cycle, for the slot match
  assign head_keep = ~head_load;
  assign next_tile = {next_data[155:145], next_data[141:131]};
  assign input_tile = {input_data[155:145], input_data[141:131]};

  // Valids, pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 4'd0;
      quad_credit <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= next_valid | input_valid;
      end
      if (next_load) begin
        next_valid <= ~storage_empty | next_from_input;
      end
      if (write_storage) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take_storage) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 4'(write_storage) - 4'(take_storage);
      quad_credit <= pop;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_storage && write_select[entry]) begin
        storage[entry] <= input_data;
      end
    end
    if (next_load) begin
      next_data <= storage_empty ? input_data : storage_head;
    end
    if (head_load) begin
      head_data <= head_from_input ? input_data : next_data;
    end
  end

endmodule
