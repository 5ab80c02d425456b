// Resolve sequencer and its control pipelines. It serves closed slots in closing
// order: once the last blend of a slot has been written it sends a header beat
// with the number of groups that follow, then for every group of four quads with
// a written word eight data beats, the upper pixel row first. The header takes
// the slot off the close queue and copies its written bitmap, so both sequencers
// below run on local registers.
//
// Reads and beats are sequenced apart. The read sequencer walks the quads of the
// tile's written groups and fills a buffer of covered-sample counts in pixel
// output, up to 16 quads (with two lanes 16 pixel pairs) ahead of the beats. The
// beat sequencer spends a pixel credit per beat. An upper-row beat needs the read
// of its quad issued, in the same cycle at the latest, and a lower-row beat uses
// the counts that its quad left in the buffer. Reads yield to blends on the same
// SRAM half. A read that has waited 10 cycles claims its half once the upper-row
// beat that needs it waits with a credit, and the head quad on that half waits, so
// a long pass in the half of this tile slows its beats but never stops them.
//
// A read runs through fetch (SRAM read), cover (coverage rule), count (popcount)
// and store (buffer write). A beat runs through three wait stages, select (pair of
// counts from the buffer, or from the lanes when its read issued with it), scale
// (multiply) and round. The slot is retired when its final beat leaves the round
// stage, the last stage that reads its record.

module rop_resolve #(
  parameter int LANES = 4,
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        resolve_pending,
  input  logic [SLOT_BITS-1:0]        resolve_slot,
  input  logic [63:0]                 resolve_map,
  input  logic [15:0]                 resolve_groups,
  input  logic [SLOTS-1:0]            slot_busy,
  input  logic                        blend_go,
  input  logic                        blend_half,
  input  logic                        credit_available,
  output logic                        read_claim,
  output logic                        read_half,
  input  logic [SLOTS-1:0][21:0]      slot_tile,
  input  logic [SLOTS-1:0][31:0]      slot_color,
  input  logic [SLOTS-1:0][31:0]      slot_tag,
  input  logic [SLOTS-1:0]            slot_mode,
  input  logic [SLOTS-1:0]            slot_fill,
  output logic                        resolve_next,
  output logic                        serving_valid,
  output logic [SLOT_BITS-1:0]        serving_slot,
  output logic                        beat_issue,
  output logic                        fetch_read,
  output logic [7:0]                  fetch_word,
  output logic                        fetch_mode,
  output logic                        fetch_fill,
  output logic                        fetch_zero,
  output logic                        store_write,
  output logic [3:0]                  store_index,
  output logic                        select_direct,
  output logic                        select_lower,
  output logic [3:0]                  select_index,
  output logic [31:0]                 scale_color,
  output logic                        round_valid,
  output logic                        round_header,
  output logic [4:0]                  round_group,
  output logic [31:0]                 round_tag,
  output logic [21:0]                 round_tile,
  output logic                        retire,
  output logic [SLOT_BITS-1:0]        retire_slot
);

  // Reads per group: a quad with four lanes, a pixel pair with two
  localparam int READS = (LANES == 4) ? 4 : 8;
  localparam int DEPTH = 16;
  localparam int CLAIM_WAIT = 10;

  // Tile in progress
  logic                  active;
  logic [SLOT_BITS-1:0]  tile_slot;
  logic [63:0]           tile_map;
  logic [3:0]            group;
  logic [2:0]            beat;

  // Prepared beat
  logic                  ready_valid;
  logic                  ready_header;
  logic                  ready_end;
  logic [SLOT_BITS-1:0]  ready_slot;
  logic [3:0]            ready_group;
  logic                  ready_lower;

  // Read position and prepared read
  logic                  reading;
  logic [3:0]            read_group;
  logic [2:0]            read_step;
  logic                  read_valid;
  logic                  read_written;
  logic [4:0]            read_wait;
  logic [3:0]            read_ready_group;
  logic [2:0]            read_ready_step;

  // Buffer accounting
  logic [4:0]            read_lead;
  logic [4:0]            resident;
  logic [3:0]            write_index;
  logic [3:0]            upper_index;
  logic [3:0]            lower_index;

  logic [15:0]           head_groups;
  logic [SLOT_BITS-1:0]  head_groups_slot;
  logic                  head_groups_valid;
  logic [15:0]           start_groups;
  logic [15:0]           later_groups;
  logic [15:0]           later_read_groups;
  logic [3:0]            first_group;
  logic [4:0]            start_count;
  logic [3:0]            next_group;
  logic [3:0]            next_read_group;
  logic                  any_group;
  logic                  more_groups;
  logic                  more_read_groups;
  logic                  last_beat;
  logic                  last_read;
  logic                  advance;
  logic                  read_advance;
  logic                  read_go;
  logic                  prepare_header;
  logic                  prepare_data;
  logic                  prepare_read;
  logic                  ready_uses;
  logic                  ready_frees;
  logic                  beat_uses;
  logic                  beat_frees;
  logic                  direct;

  // Groups of four quads with a written word: those of the slot that starts, and
  // those after the current group of the beats and of the reads
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      later_groups[index] = (|tile_map[4 * index +: 4]) & (4'(index) > group);
      later_read_groups[index] = (|tile_map[4 * index +: 4]) & (4'(index) > read_group);
    end
  end

  // The group flags of the queue head are registered with the slot they belong to,
  // and a header starts only from a copy of its own slot. This holds a slot back
  // for a cycle after it reaches the queue head, by a push into an empty queue or
  // by the start of a tile that has no written word. Once a slot has landed its
  // flags no longer change.
  always_ff @(posedge clk) begin
    head_groups <= resolve_groups;
    head_groups_slot <= resolve_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_groups_valid <= 1'b0;
    end else begin
      head_groups_valid <= resolve_pending;
    end
  end

  assign start_groups = head_groups;
  assign first_group = lowest_group(start_groups);
  assign start_count = group_total(start_groups);
  assign next_group = lowest_group(later_groups);
  assign next_read_group = lowest_group(later_read_groups);
  assign any_group = |start_groups;
  assign more_groups = |later_groups;
  assign more_read_groups = |later_read_groups;

  // Lowest set bit of 16, as a nibble search and a bit search
  function automatic logic [3:0] lowest_group(input logic [15:0] flags);
    logic [2:0] nibble_any;
    logic [1:0] nibble;
    logic [2:0] bits;
    for (int index = 0; index < 3; index++) begin
      nibble_any[index] = |flags[4 * index +: 4];
    end
    nibble = nibble_any[0] ? 2'd0 : nibble_any[1] ? 2'd1 : nibble_any[2] ? 2'd2 : 2'd3;
    bits = flags[4 * nibble +: 3];
    return {nibble, bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3};
  endfunction

  // Set bits of 16, as four nibble counts and a two-level sum
  function automatic logic [4:0] group_total(input logic [15:0] flags);
    logic [3:0][2:0] nibble_total;
    for (int index = 0; index < 4; index++) begin
      nibble_total[index] = 3'(flags[4 * index]) + 3'(flags[4 * index + 1])
                          + 3'(flags[4 * index + 2]) + 3'(flags[4 * index + 3]);
    end
    return (5'(nibble_total[0]) + 5'(nibble_total[1])) + (5'(nibble_total[2]) + 5'(nibble_total[3]));
  endfunction

  // Read issue
  // A read yields to a blend on the same SRAM half unless it claims the half, and
  // issue then holds a head quad of that half. It claims it after CLAIM_WAIT
  // cycles, and only while the upper-row beat that needs it is ready with a
  // credit and no read is ahead. The wait lets a pass of a few tens of quads
  // blend through while the read-ahead lasts, which keeps the one-layer intake
  // rate, and the beat condition keeps claims to when the output would stop. The
  // claim uses no blend signal, so the two decisions form no loop. A quad without
  // a written word takes a buffer entry of zero counts and no SRAM read.
  always_ff @(posedge clk) begin
    if (!rst_n || read_go) begin
      read_wait <= '0;
    end else if (read_valid && read_written && read_wait != 5'(CLAIM_WAIT)) begin
      read_wait <= read_wait + 5'd1;
    end
  end

  assign read_claim = read_valid & read_written & (resident != 5'(DEPTH))
                    & (read_wait == 5'(CLAIM_WAIT))
                    & ready_valid & ready_uses & credit_available & (read_lead == 5'd0);
  assign read_half = tile_slot[SLOT_BITS-1];
  assign read_go = read_valid & (resident != 5'(DEPTH))
                 & ~(read_written & blend_go & (blend_half == read_half));

  // Beat issue
  // With four lanes a beat of the upper row takes a buffer entry and the beat of
  // the lower row four beats later frees it. With two lanes every beat does both.
  assign ready_uses = ~ready_header & ((LANES == 2) | ~ready_lower);
  assign ready_frees = ~ready_header & ((LANES == 2) | ready_lower);
  assign beat_issue = ready_valid & credit_available & (~ready_uses | (read_lead != 5'd0) | read_go);
  assign beat_uses = beat_issue & ready_uses;
  assign beat_frees = beat_issue & ready_frees;
  assign direct = read_lead == 5'd0;

  // Beat preparation
  assign last_beat = beat == 3'd7;
  assign advance = ~ready_valid | beat_issue;
  assign prepare_data = advance & active;
  assign prepare_header = advance & ~active & resolve_pending & ~slot_busy[resolve_slot]
                        & head_groups_valid & (head_groups_slot == resolve_slot);
  assign resolve_next = prepare_header;
  assign serving_valid = active | ready_valid | resolve_pending;
  assign serving_slot = (active | ready_valid) ? tile_slot : resolve_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      beat <= '0;
      ready_valid <= 1'b0;
    end else begin
      if (prepare_header) begin
        active <= any_group;
        group <= first_group;
        beat <= '0;
      end else if (prepare_data) begin
        beat <= beat + 3'd1;
        if (last_beat) begin
          active <= more_groups;
          group <= next_group;
        end
      end
      if (advance) begin
        ready_valid <= prepare_header | prepare_data;
      end
    end
  end

  // A header beat carries the number of groups of its tile in the group and lower
  // fields, which it has no other use for.
  always_ff @(posedge clk) begin
    if (prepare_header) begin
      tile_slot <= resolve_slot;
      tile_map <= resolve_map;
    end
    if (advance) begin
      ready_header <= ~active;
      ready_end <= active ? last_beat & ~more_groups : ~any_group;
      ready_slot <= active ? tile_slot : resolve_slot;
      ready_group <= active ? group : start_count[3:0];
      ready_lower <= active ? beat[2] : start_count[4];
    end
  end

  // Read preparation
  // The reads of a tile start with its header and always end before its last
  // beat, so one tile context serves both sequencers.
  assign last_read = read_step == 3'(READS - 1);
  assign read_advance = ~read_valid | read_go;
  assign prepare_read = read_advance & reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_group <= '0;
      read_step <= '0;
      read_valid <= 1'b0;
    end else begin
      if (prepare_header) begin
        reading <= any_group;
        read_group <= first_group;
        read_step <= '0;
      end else if (prepare_read) begin
        read_step <= last_read ? 3'd0 : read_step + 3'd1;
        if (last_read) begin
          reading <= more_read_groups;
          read_group <= next_read_group;
        end
      end
      if (read_advance) begin
        read_valid <= prepare_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      read_written <= tile_map[{read_group, read_step[1:0]}];
      read_ready_group <= read_group;
      read_ready_step <= read_step;
    end
  end

  // Buffer accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lead <= '0;
      resident <= '0;
      write_index <= '0;
      upper_index <= '0;
      lower_index <= '0;
    end else begin
      read_lead <= read_lead + 5'(read_go) - 5'(beat_uses);
      resident <= resident + 5'(read_go) - 5'(beat_frees);
      write_index <= write_index + 4'(read_go);
      upper_index <= upper_index + 4'(beat_uses);
      lower_index <= lower_index + 4'(beat_frees);
    end
  end

  // Fetch stage
  logic                  fetch_valid;
  logic [SLOT_BITS-1:0]  fetch_slot;
  logic [3:0]            fetch_group;
  logic [2:0]            fetch_step;
  logic [3:0]            fetch_index;
  logic                  fetch_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      fetch_read <= read_go & read_written;
    end
  end

  always_ff @(posedge clk) begin
    fetch_zero <= ~read_written;
    fetch_slot <= tile_slot;
    fetch_group <= read_ready_group;
    fetch_step <= read_ready_step;
    fetch_index <= write_index;
  end

  // With four lanes the slot picks the SRAM row, with two the pixel row does.
  assign fetch_row = (LANES == 4) ? fetch_slot[0] : fetch_step[2];
  assign fetch_word = {fetch_slot[SLOT_BITS-1], fetch_row, fetch_group, fetch_step[1:0]};
  assign fetch_mode = slot_mode[fetch_slot];
  assign fetch_fill = slot_fill[fetch_slot];

  // Cover, count and store stages
  logic                  cover_valid;
  logic [3:0]            cover_index;
  logic                  count_valid;
  logic [3:0]            count_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
      count_valid <= 1'b0;
      store_write <= 1'b0;
    end else begin
      cover_valid <= fetch_valid;
      count_valid <= cover_valid;
      store_write <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    cover_index <= fetch_index;
    count_index <= cover_index;
    store_index <= count_index;
  end

  // Beat wait stages
  // A beat reaches select four cycles after issue, like a read reaches store, so a
  // read issued with its beat meets it there.
  logic                  first_valid;
  logic                  first_header;
  logic                  first_end;
  logic                  first_direct;
  logic [SLOT_BITS-1:0]  first_slot;
  logic [3:0]            first_group_field;
  logic                  first_lower;
  logic [3:0]            first_index;
  logic                  second_valid;
  logic                  second_header;
  logic                  second_end;
  logic                  second_direct;
  logic [SLOT_BITS-1:0]  second_slot;
  logic [3:0]            second_group;
  logic                  second_lower;
  logic [3:0]            second_index;
  logic                  third_valid;
  logic                  third_header;
  logic                  third_end;
  logic                  third_direct;
  logic [SLOT_BITS-1:0]  third_slot;
  logic [3:0]            third_group;
  logic                  third_lower;
  logic [3:0]            third_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= beat_issue;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_header <= ready_header;
    first_end <= ready_end;
    first_direct <= direct;
    first_slot <= ready_slot;
    first_group_field <= ready_group;
    first_lower <= ready_lower;
    first_index <= ready_uses ? upper_index : lower_index;
    second_header <= first_header;
    second_end <= first_end;
    second_direct <= first_direct;
    second_slot <= first_slot;
    second_group <= first_group_field;
    second_lower <= first_lower;
    second_index <= first_index;
    third_header <= second_header;
    third_end <= second_end;
    third_direct <= second_direct;
    third_slot <= second_slot;
    third_group <= second_group;
    third_lower <= second_lower;
    third_index <= second_index;
  end

  // Select stage
  logic                  select_valid;
  logic                  select_header;
  logic                  select_end;
  logic [SLOT_BITS-1:0]  select_slot;
  logic [3:0]            select_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= third_valid;
    end
  end

  // With four lanes only an upper-row beat can take its counts from the lanes.
  always_ff @(posedge clk) begin
    select_header <= third_header;
    select_end <= third_end;
    select_direct <= third_direct & ((LANES == 2) | ~third_lower);
    select_slot <= third_slot;
    select_group <= third_group;
    select_lower <= third_lower;
    select_index <= third_index;
  end

  // Scale stage
  logic                  scale_valid;
  logic                  scale_header;
  logic                  scale_end;
  logic [SLOT_BITS-1:0]  scale_slot;
  logic [3:0]            scale_group;
  logic                  scale_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= select_valid;
    end
  end

  // The color is registered here so that the multipliers start from a flop.
  always_ff @(posedge clk) begin
    scale_header <= select_header;
    scale_end <= select_end;
    scale_slot <= select_slot;
    scale_group <= select_group;
    scale_lower <= select_lower;
    scale_color <= slot_color[select_slot];
  end

  // Round stage
  // pix_group is {row, half}. The group index is {quad row, half}, and beats 4 to 7
  // of a group carry the lower pixel row.
  logic                  round_end;
  logic [SLOT_BITS-1:0]  round_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_header <= scale_header;
    round_end <= scale_end;
    round_slot <= scale_slot;
    if (scale_header) begin
      round_group <= {scale_lower, scale_group};
    end else begin
      round_group <= {scale_group[3:1], scale_lower, scale_group[0]};
    end
  end

  assign round_tag = slot_tag[round_slot];
  assign round_tile = slot_tile[round_slot];
  assign retire = round_valid & round_end;
  assign retire_slot = round_slot;

endmodule
