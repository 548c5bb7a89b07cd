module ebc_rate_ctrl #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,

  input  wire [LANES-1:0]    rec_valid,
  input  wire [LANES-1:0]    rec_pass,
  input  wire [LANES-1:0]    rec_end,
  input  wire [LANES*12-1:0] rec_length,
  input  wire [LANES*4-1:0]  rec_level,
  input  wire [LANES*5-1:0]  rec_passes,
  input  wire [LANES*4-1:0]  rec_plane,

  input  wire [LANES-1:0]    deal,
  input  wire [1:0]          deal_round,
  input  wire                round_close,
  input  wire [15:0]         round_frame,
  input  wire [3:0]          round_blocks,
  input  wire                round_flushed,
  output wire [2:0]          rounds_decided,

  input  wire                budget_valid,
  input  wire [15:0]         budget_bytes,
  output wire                budget_pop,

  output wire [LANES-1:0]    cut_load,
  output reg  [LANES-1:0]    cut_valid,
  output wire [LANES*12-1:0] cut_bytes,

  output reg                 start,
  output reg                 start_fill,
  output reg  [15:0]         start_budget,
  output reg  [15:0]         start_frame,
  output reg  [7:0]          start_round,
  output reg                 start_flushed,
  output reg                 fields_valid,
  output wire [LANES*5-1:0]  field_passes,
  output wire [LANES*4-1:0]  field_plane,
  input  wire                asm_idle,
  input  wire                first_beat_written,
  input  wire                fifo_full,

  output wire                overflow_error,
  output wire                busy
);

  localparam [31:0] HEADER_SIZE = 8 + 3 * LANES;
  localparam [15:0] HEADER = HEADER_SIZE[15:0];
  localparam NORTH  = LANES / 2;
  localparam [31:0] LAST = LANES - 1;
  localparam [2:0] LAST_LANE = LAST[2:0];
  localparam [31:0] LANE_COUNT = LANES;
  localparam [3:0] LANE_LIMIT = LANE_COUNT[3:0];

  localparam STATE_IDLE   = 3'd0;
  localparam STATE_SUM    = 3'd1;
  localparam STATE_THRESH = 3'd2;
  localparam STATE_ROOM   = 3'd3;
  localparam STATE_TOPUP  = 3'd4;
  localparam STATE_ISSUE  = 3'd5;

  reg [2:0] state;
  reg [7:0] round_number;

  wire shift = (state == STATE_ISSUE);

  assign rounds_decided = round_number[2:0];

  // round queue
  reg [15:0] queue_frame   [0:3];
  reg [3:0]  queue_blocks  [0:3];
  reg        queue_flushed [0:3];
  reg [1:0]  queue_write;
  reg [1:0]  queue_read;
  reg [2:0]  queue_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (round_close) begin
        queue_frame[queue_write]   <= round_frame;
        queue_blocks[queue_write]  <= round_blocks;
        queue_flushed[queue_write] <= round_flushed;
        queue_write                <= queue_write + 2'd1;
      end
      if (shift) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, round_close} - {2'd0, shift};
    end
  end

  wire        round_queued  = (queue_count != 3'd0);
  wire [15:0] round_frame_q = queue_frame[queue_read];
  wire [3:0]  round_blocks_q = queue_blocks[queue_read];
  wire        round_flush_q = queue_flushed[queue_read];

  // record tables of the oldest undecided round and the one after it
  wire [LANES*16*12-1:0] cur_len_all;
  wire [LANES*16*5-1:0]  cur_passes_all;
  wire [LANES*12-1:0]    cur_final_all;
  wire [LANES*4-1:0]     cur_plane_all;
  wire [LANES-1:0]       cur_done_all;
  wire [LANES-1:0]       present;
  wire [LANES-1:0]       overflow_lane;

  genvar k;
  genvar t;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : gen_lane
      reg        record_valid;
      reg        record_pass;
      reg        record_end;
      reg [11:0] record_length;
      reg [3:0]  record_level;
      reg [4:0]  record_passes;
      reg [3:0]  record_plane;

      always @(posedge clk) begin
        if (!rst_n) begin
          record_valid  <= 1'b0;
          record_pass   <= 1'b0;
          record_end    <= 1'b0;
          record_length <= 12'd0;
          record_level  <= 4'd0;
          record_passes <= 5'd0;
          record_plane  <= 4'd0;
        end else begin
          record_valid <= rec_valid[k];
          if (rec_valid[k]) begin
            record_pass   <= rec_pass[k];
            record_end    <= rec_end[k];
            record_length <= rec_length[k*12 +: 12];
            record_level  <= rec_level[k*4 +: 4];
            record_passes <= rec_passes[k*5 +: 5];
            record_plane  <= rec_plane[k*4 +: 4];
          end
        end
      end

      // round of each block dealt to the lane, oldest first
      reg [7:0] ids;
      reg [1:0] ids_write;
      reg [1:0] ids_read;
      reg [2:0] ids_count;

      wire [1:0] record_round = ids[ids_read*2 +: 2];
      wire       record_known = (ids_count != 3'd0);
      wire       record_close = record_valid && record_end && record_known;

      always @(posedge clk) begin
        if (!rst_n) begin
          ids       <= 8'd0;
          ids_write <= 2'd0;
          ids_read  <= 2'd0;
          ids_count <= 3'd0;
        end else begin
          if (deal[k]) begin
            ids[ids_write*2 +: 2] <= deal_round;
            ids_write             <= ids_write + 2'd1;
          end
          if (record_close) begin
            ids_read <= ids_read + 2'd1;
          end
          ids_count <= ids_count + {2'd0, deal[k]} - {2'd0, record_close};
        end
      end

      wire to_cur  = record_valid && record_known && (record_round == round_number[1:0]);
      wire to_next = record_valid && record_known && (record_round == round_number[1:0] + 2'd1);

      reg [11:0] cur_final;
      reg [11:0] next_final;
      reg [3:0]  cur_plane;
      reg [3:0]  next_plane;
      reg        cur_done;
      reg        next_done;

      // final length clamps every entry; all ones until the block has ended
      always @(posedge clk) begin
        if (!rst_n) begin
          cur_final  <= 12'hfff;
          next_final <= 12'hfff;
          cur_plane  <= 4'd0;
          next_plane <= 4'd0;
          cur_done   <= 1'b0;
          next_done  <= 1'b0;
        end else if (shift) begin
          cur_final  <= (to_next && record_end) ? record_length : next_final;
          cur_plane  <= to_next ? record_plane : next_plane;
          cur_done   <= (to_next && record_end) || next_done;
          next_final <= 12'hfff;
          next_plane <= 4'd0;
          next_done  <= 1'b0;
        end else begin
          if (to_cur) begin
            cur_plane <= record_plane;
          end
          if (to_cur && record_end) begin
            cur_final <= record_length;
            cur_done  <= 1'b1;
          end
          if (to_next) begin
            next_plane <= record_plane;
          end
          if (to_next && record_end) begin
            next_final <= record_length;
            next_done  <= 1'b1;
          end
        end
      end

      for (t = 0; t < 16; t = t + 1) begin : gen_threshold
        wire level_reached;
        if (t == 0) begin : gen_any_level
          assign level_reached = 1'b1;
        end else begin : gen_level
          assign level_reached = (record_level >= t);
        end
        wire write_entry = record_pass && level_reached;

        reg [11:0] cur_len;
        reg [4:0]  cur_passes;
        reg [11:0] next_len;
        reg [4:0]  next_passes;

        always @(posedge clk) begin
          if (!rst_n) begin
            cur_len     <= 12'd0;
            cur_passes  <= 5'd0;
            next_len    <= 12'd0;
            next_passes <= 5'd0;
          end else if (shift) begin
            if (to_next && write_entry) begin
              cur_len    <= record_length;
              cur_passes <= record_passes;
            end else begin
              cur_len    <= next_len;
              cur_passes <= next_passes;
            end
            next_len    <= 12'd0;
            next_passes <= 5'd0;
          end else begin
            if (to_cur && write_entry) begin
              cur_len    <= record_length;
              cur_passes <= record_passes;
            end
            if (to_next && write_entry) begin
              next_len    <= record_length;
              next_passes <= record_passes;
            end
          end
        end

        assign cur_len_all[(k*16+t)*12 +: 12]  = cur_len;
        assign cur_passes_all[(k*16+t)*5 +: 5] = cur_passes;
      end

      assign cur_final_all[k*12 +: 12] = cur_final;
      assign cur_plane_all[k*4 +: 4]   = cur_plane;
      assign cur_done_all[k]           = cur_done;
      assign present[k]                = (round_blocks_q > k);
      assign overflow_lane[k]          = record_valid && record_end && !record_pass &&
                                         ((record_plane != 4'd0) || (record_passes != 5'd0));
    end
  endgenerate

  assign overflow_error = |overflow_lane;

  // totals T(t), two stages
  reg [16*14-1:0] part_north;
  reg [16*14-1:0] part_south;
  reg [16*16-1:0] total;
  reg [16*14-1:0] part_north_next;
  reg [16*14-1:0] part_south_next;
  reg [11:0]      clamped;

  integer ti;
  integer ki;

  always @(*) begin
    part_north_next = {16*14{1'b0}};
    part_south_next = {16*14{1'b0}};
    for (ti = 0; ti < 16; ti = ti + 1) begin
      for (ki = 0; ki < LANES; ki = ki + 1) begin
        if (cur_len_all[(ki*16+ti)*12 +: 12] < cur_final_all[ki*12 +: 12]) begin
          clamped = cur_len_all[(ki*16+ti)*12 +: 12];
        end else begin
          clamped = cur_final_all[ki*12 +: 12];
        end
        if (ki < NORTH) begin
          part_north_next[ti*14 +: 14] = part_north_next[ti*14 +: 14] + {2'd0, clamped};
        end else begin
          part_south_next[ti*14 +: 14] = part_south_next[ti*14 +: 14] + {2'd0, clamped};
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      part_north <= {16*14{1'b0}};
      part_south <= {16*14{1'b0}};
      total      <= {16*16{1'b0}};
    end else begin
      part_north <= part_north_next;
      part_south <= part_south_next;
      for (ti = 0; ti < 16; ti = ti + 1) begin
        total[ti*16 +: 16] <= {2'd0, part_north[ti*14 +: 14]} + {2'd0, part_south[ti*14 +: 14]} + HEADER;
      end
    end
  end

  // threshold t*: T(t) never rises with t, and T(16) is the header alone
  reg [16:0] fits;
  reg [16:0] star_next;
  reg [16:0] upto_next;
  reg        seen;

  always @(*) begin
    for (ti = 0; ti < 16; ti = ti + 1) begin
      fits[ti] = (total[ti*16 +: 16] <= start_budget);
    end
    fits[16] = 1'b1;
    seen = 1'b0;
    for (ti = 0; ti < 17; ti = ti + 1) begin
      upto_next[ti] = !seen;
      star_next[ti] = fits[ti] && !seen;
      seen          = seen || fits[ti];
    end
  end

  reg [16:0] star;
  reg [16:0] upto;
  reg [15:0] star_total;
  reg [15:0] room;

  always @(*) begin
    star_total = star[16] ? HEADER : 16'd0;
    for (ti = 0; ti < 16; ti = ti + 1) begin
      star_total = star_total | (star[ti] ? total[ti*16 +: 16] : 16'd0);
    end
  end

  // row of one lane at a time, clamped and taken relative to len(t*)
  reg  [2:0]       row_lane;
  wire [2:0]       row_select = ({1'b0, row_lane} < LANE_LIMIT) ? row_lane : 3'd0;
  reg  [17*12-1:0] row_len_next;
  reg  [17*5-1:0]  row_passes_next;
  reg  [17*12-1:0] row_diff_next;
  reg  [11:0]      row_base_next;
  reg  [11:0]      row_entry;
  wire [11:0]      row_final = cur_final_all[row_select*12 +: 12];

  always @(*) begin
    for (ti = 0; ti < 16; ti = ti + 1) begin
      row_entry = cur_len_all[(row_select*16+ti)*12 +: 12];
      row_len_next[ti*12 +: 12]  = (row_entry < row_final) ? row_entry : row_final;
      row_passes_next[ti*5 +: 5] = cur_passes_all[(row_select*16+ti)*5 +: 5];
    end
    row_len_next[16*12 +: 12] = 12'd0;
    row_passes_next[16*5 +: 5] = 5'd0;
    row_base_next = 12'd0;
    for (ti = 0; ti < 17; ti = ti + 1) begin
      row_base_next = row_base_next | (star[ti] ? row_len_next[ti*12 +: 12] : 12'd0);
    end
    for (ti = 0; ti < 17; ti = ti + 1) begin
      row_diff_next[ti*12 +: 12] = row_len_next[ti*12 +: 12] - row_base_next;
    end
  end

  reg [17*5-1:0]  row_passes;
  reg [17*12-1:0] row_diff;
  reg [11:0]      row_base;

  // top-up of one lane: smallest t <= t* whose extra bytes still fit in the room
  reg [16:0] takes;
  reg [16:0] chosen;
  reg [11:0] chosen_diff;
  reg [4:0]  chosen_passes;
  reg        taken;

  always @(*) begin
    for (ti = 0; ti < 17; ti = ti + 1) begin
      takes[ti] = upto[ti] && ((room[15:12] != 4'd0) || (row_diff[ti*12 +: 12] <= room[11:0]));
    end
    taken = 1'b0;
    for (ti = 0; ti < 17; ti = ti + 1) begin
      chosen[ti] = takes[ti] && !taken;
      taken      = taken || takes[ti];
    end
    chosen_diff   = 12'd0;
    chosen_passes = 5'd0;
    for (ti = 0; ti < 17; ti = ti + 1) begin
      chosen_diff   = chosen_diff | (chosen[ti] ? row_diff[ti*12 +: 12] : 12'd0);
      chosen_passes = chosen_passes | (chosen[ti] ? row_passes[ti*5 +: 5] : 5'd0);
    end
  end

  // decision sequence
  reg [2:0]          topup_lane;
  reg [LANES*12-1:0] result_len;
  reg [LANES*5-1:0]  result_passes;
  reg [LANES*4-1:0]  result_plane;

  wire below_header   = (budget_bytes < HEADER);
  wire zero_budget    = (budget_bytes == 16'd0);
  wire packer_free    = asm_idle && !start;
  wire round_complete = round_queued && (&(cur_done_all | ~present));
  wire round_ready    = round_complete && budget_valid && !below_header && packer_free;
  wire take_fill      = budget_valid && below_header && !zero_budget && packer_free;
  wire idle_state     = (state == STATE_IDLE);

  assign budget_pop = idle_state && budget_valid && (zero_budget || take_fill || round_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      round_number  <= 8'd0;
      start         <= 1'b0;
      start_fill    <= 1'b0;
      start_budget  <= 16'd0;
      start_frame   <= 16'd0;
      start_round   <= 8'd0;
      start_flushed <= 1'b0;
      fields_valid  <= 1'b0;
      cut_valid     <= {LANES{1'b0}};
      star          <= 17'd0;
      upto          <= 17'd0;
      room          <= 16'd0;
      row_lane      <= 3'd0;
      row_passes    <= {17*5{1'b0}};
      row_diff      <= {17*12{1'b0}};
      row_base      <= 12'd0;
      topup_lane    <= 3'd0;
      result_len    <= {LANES*12{1'b0}};
      result_passes <= {LANES*5{1'b0}};
      result_plane  <= {LANES*4{1'b0}};
    end else begin
      start        <= 1'b0;
      fields_valid <= 1'b0;
      cut_valid    <= cut_load;

      case (state)
        STATE_IDLE: begin
          if (take_fill) begin
            start        <= 1'b1;
            start_fill   <= 1'b1;
            start_budget <= budget_bytes;
          end else if (round_ready) begin
            start         <= 1'b1;
            start_fill    <= 1'b0;
            start_budget  <= budget_bytes;
            start_frame   <= round_frame_q;
            start_round   <= round_number;
            start_flushed <= round_flush_q;
            state         <= STATE_SUM;
          end
        end

        // the table may have changed in the cycle before; two cycles let both adder stages settle
        STATE_SUM: begin
          state <= STATE_THRESH;
        end

        STATE_THRESH: begin
          star     <= star_next;
          upto     <= upto_next;
          row_lane <= 3'd0;
          state    <= STATE_ROOM;
        end

        STATE_ROOM: begin
          room       <= start_budget - star_total;
          topup_lane <= 3'd0;
          state      <= STATE_TOPUP;
        end

        STATE_TOPUP: begin
          room                                <= room - {4'd0, chosen_diff};
          result_len[topup_lane*12 +: 12]     <= row_base + chosen_diff;
          result_passes[topup_lane*5 +: 5]    <= chosen_passes;
          result_plane[topup_lane*4 +: 4]     <= cur_plane_all[topup_lane*4 +: 4];
          topup_lane                          <= topup_lane + 3'd1;
          if (topup_lane == LAST_LANE) begin
            state <= STATE_ISSUE;
          end
        end

        STATE_ISSUE: begin
          fields_valid <= 1'b1;
          round_number <= round_number + 8'd1;
          state        <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if ((state == STATE_ROOM) || (state == STATE_TOPUP)) begin
        row_passes <= row_passes_next;
        row_diff   <= row_diff_next;
        row_base   <= row_base_next;
        row_lane   <= row_lane + 3'd1;
      end
    end
  end

  assign cut_load     = shift ? present : {LANES{1'b0}};
  assign cut_bytes    = result_len;
  assign field_passes = result_passes;
  assign field_plane  = result_plane;
  assign busy         = !idle_state || start || round_queued;

  // first beat of a round's packet within 16 cycles of the last of its three events; the count starts at the
  // cycle in which all three are seen, which is three cycles after the final record left its lane (record
  // register, table write, this check), and a cycle in which the link FIFO is full does not count
  localparam FIRST_BEAT_LIMIT = 16 - 3;

  reg       first_beat_pending;
  reg [4:0] first_beat_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_beat_pending <= 1'b0;
      first_beat_wait    <= 5'd0;
    end else if (idle_state && round_ready) begin
      first_beat_pending <= 1'b1;
      first_beat_wait    <= 5'd0;
    end else if (first_beat_pending && first_beat_written) begin
      first_beat_pending <= 1'b0;
    end else if (first_beat_pending && !fifo_full && (first_beat_wait != 5'd31)) begin
      first_beat_wait <= first_beat_wait + 5'd1;
    end
  end

  first_beat_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !(first_beat_pending && (first_beat_wait > FIRST_BEAT_LIMIT)));

endmodule
