module ebc_rate_ctrl #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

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
  localparam [31:0] LAST = LANES - 1;
  localparam [2:0] LAST_LANE = LAST[2:0];
  localparam SOURCES = 2 * LANES;

  // a row: 16 lengths, 16 pass counts, final length, top plane
  localparam ROW_PASSES = 16 * 12;
  localparam ROW_FINAL  = ROW_PASSES + 16 * 5;
  localparam ROW_PLANE  = ROW_FINAL + 12;
  localparam ROW_BITS   = ROW_PLANE + 4;

  localparam STATE_IDLE  = 3'd0;
  localparam STATE_SUM   = 3'd1;
  localparam STATE_ROOM  = 3'd2;
  localparam STATE_TOPUP = 3'd3;
  localparam STATE_ISSUE = 3'd4;

  reg [2:0] state;
  reg [7:0] round_number;

  wire shift = (state == STATE_ISSUE);
  wire slot  = round_number[0];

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

  wire        round_queued   = (queue_count != 3'd0);
  wire [15:0] round_frame_q  = queue_frame[queue_read];
  wire [3:0]  round_blocks_q = queue_blocks[queue_read];
  wire        round_flush_q  = queue_flushed[queue_read];

  // rows of both round slots; slot s of lane k is source s*LANES+k
  wire [SOURCES*ROW_BITS-1:0] rows;
  wire [SOURCES-1:0]          done;
  reg  [SOURCES-1:0]          added;
  wire [SOURCES-1:0]          take;
  wire [LANES-1:0]            present;
  wire [LANES-1:0]            overflow_lane;

  genvar k;
  genvar s;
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

      // each entry is written at a constant offset, because Yosys turns a write at a variable offset into a shift
      // by a negative amount, and Verilator evaluates the Verilog that Yosys writes for it as a plain right shift
      integer n;

      always @(posedge clk) begin
        if (!rst_n) begin
          ids       <= 8'd0;
          ids_write <= 2'd0;
          ids_read  <= 2'd0;
          ids_count <= 3'd0;
        end else begin
          for (n = 0; n < 4; n = n + 1) begin
            if (deal[k] && (ids_write == n[1:0])) begin
              ids[n*2 +: 2] <= deal_round;
            end
          end
          if (deal[k]) begin
            ids_write <= ids_write + 2'd1;
          end
          if (record_close) begin
            ids_read <= ids_read + 2'd1;
          end
          ids_count <= ids_count + {2'd0, deal[k]} - {2'd0, record_close};
        end
      end

      // records of the undecided round and the one after it; others are dropped
      wire accept = record_valid && record_known &&
                    ((record_round == round_number[1:0]) || (record_round == round_number[1:0] + 2'd1));

      for (s = 0; s < 2; s = s + 1) begin : gen_slot
        // a decided round's slot is cleared for the round two later, and a late record of it is dropped
        wire clear = shift && (slot == s);
        wire write = accept && (record_round[0] == s);

        reg [11:0] final_length;
        reg [3:0]  plane;
        reg        ended;

        // the final length clamps every entry; all ones until the block has ended
        always @(posedge clk) begin
          if (!rst_n || clear) begin
            final_length <= 12'hfff;
            plane        <= 4'd0;
            ended        <= 1'b0;
          end else if (write) begin
            plane <= record_plane;
            if (record_end) begin
              final_length <= record_length;
              ended        <= 1'b1;
            end
          end
        end

        for (t = 0; t < 16; t = t + 1) begin : gen_entry
          wire reached;
          if (t == 0) begin : gen_any_level
            assign reached = 1'b1;
          end else begin : gen_level
            assign reached = (record_level >= t);
          end

          // each entry's clock runs only for its record, its clear and the reset
          wire entry_clk;

          ebc_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (!rst_n || clear || (write && record_pass && reached)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
          );

          reg [11:0] length;
          reg [4:0]  passes;

          always @(posedge entry_clk) begin
            if (!rst_n || clear) begin
              length <= 12'd0;
              passes <= 5'd0;
            end else begin
              length <= record_length;
              passes <= record_passes;
            end
          end

          assign rows[(s*LANES+k)*ROW_BITS + t*12 +: 12]            = length;
          assign rows[(s*LANES+k)*ROW_BITS + ROW_PASSES + t*5 +: 5] = passes;
        end

        always @(posedge clk) begin
          if (!rst_n || clear) begin
            added[s*LANES+k] <= 1'b0;
          end else if (take[s*LANES+k]) begin
            added[s*LANES+k] <= 1'b1;
          end
        end

        assign rows[(s*LANES+k)*ROW_BITS + ROW_FINAL +: 12] = final_length;
        assign rows[(s*LANES+k)*ROW_BITS + ROW_PLANE +: 4]  = plane;
        assign done[s*LANES+k]                              = ended;
      end

      assign present[k]       = (round_blocks_q > k);
      assign overflow_lane[k] = record_valid && record_end && !record_pass &&
                                ((record_plane != 4'd0) || (record_passes != 5'd0));
    end
  endgenerate

  assign overflow_error = |overflow_lane;

  // ended lanes wait for the adder; the current round goes first
  wire [SOURCES-1:0] pending      = done & ~added;
  wire [LANES-1:0]   pending_cur  = slot ? pending[SOURCES-1:LANES] : pending[LANES-1:0];
  wire [LANES-1:0]   pending_next = slot ? pending[LANES-1:0] : pending[SOURCES-1:LANES];
  wire [LANES-1:0]   done_cur     = slot ? done[SOURCES-1:LANES] : done[LANES-1:0];

  // top-up rows are fetched one lane a cycle, a cycle ahead, and take the row path from the adder
  reg       fetching;
  reg [2:0] fetch_lane;
  wire      sums_ready;
  wire      fetch_go    = ((state == STATE_SUM) && sums_ready) || fetching;
  wire [2:0] fetch_index = fetching ? fetch_lane : 3'd0;

  reg [LANES-1:0] pick_cur;
  reg [LANES-1:0] pick_next;
  reg [LANES-1:0] fetch_pick;
  reg             found;

  integer ki;
  integer ti;

  always @(*) begin
    found = fetch_go;
    for (ki = 0; ki < LANES; ki = ki + 1) begin
      pick_cur[ki] = pending_cur[ki] && !found;
      found        = found || pending_cur[ki];
    end
    for (ki = 0; ki < LANES; ki = ki + 1) begin
      pick_next[ki] = pending_next[ki] && !found;
      found         = found || pending_next[ki];
    end
    for (ki = 0; ki < LANES; ki = ki + 1) begin
      fetch_pick[ki] = fetch_go && (fetch_index == ki[2:0]);
    end
  end

  wire [LANES-1:0]   select_cur = pick_cur | fetch_pick;
  wire [SOURCES-1:0] select     = slot ? {select_cur, pick_next} : {pick_next, select_cur};

  assign take = slot ? {pick_cur, pick_next} : {pick_next, pick_cur};

  // row stage, loaded in every cycle (zero when nothing is selected), so it needs no reset
  reg [ROW_BITS-1:0] row_next;
  reg [ROW_BITS-1:0] row;
  reg                row_add;
  reg                row_slot;

  // rows are gathered column by column from west to east, as the lanes stand in the floorplan
  // (lane k in column k % COLUMNS). Each column's sum is kept, so that synthesis cannot regroup the
  // sources and only one row's width of wires runs along the spine.
  localparam COLUMNS = (LANES + 1) / 2;

  (* keep *) wire [COLUMNS*ROW_BITS-1:0] gathered;

  genvar c;
  genvar r;

  generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : gen_column
      wire [4*ROW_BITS-1:0] terms;

      // both slots of the north lane and of the south lane, where there is one
      for (r = 0; r < 4; r = r + 1) begin : gen_term
        localparam LANE   = (r % 2) * COLUMNS + c;
        localparam SOURCE = (r / 2) * LANES + LANE;

        if (LANE < LANES) begin : gen_lane_term
          assign terms[r*ROW_BITS +: ROW_BITS] = {ROW_BITS{select[SOURCE]}} & rows[SOURCE*ROW_BITS +: ROW_BITS];
        end else begin : gen_no_lane
          assign terms[r*ROW_BITS +: ROW_BITS] = {ROW_BITS{1'b0}};
        end
      end

      wire [ROW_BITS-1:0] own = terms[0 +: ROW_BITS] | terms[ROW_BITS +: ROW_BITS] |
                                terms[2*ROW_BITS +: ROW_BITS] | terms[3*ROW_BITS +: ROW_BITS];

      if (c == 0) begin : gen_first
        assign gathered[0 +: ROW_BITS] = own;
      end else begin : gen_next
        assign gathered[c*ROW_BITS +: ROW_BITS] = gathered[(c-1)*ROW_BITS +: ROW_BITS] | own;
      end
    end
  endgenerate

  always @(*) begin
    row_next = gathered[(COLUMNS-1)*ROW_BITS +: ROW_BITS];
  end

  always @(posedge clk) begin
    row <= row_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      row_add    <= 1'b0;
      row_slot   <= 1'b0;
      fetching   <= 1'b0;
      fetch_lane <= 3'd0;
    end else begin
      row_add  <= |(pick_cur | pick_next);
      row_slot <= (|pick_cur) ? slot : !slot;
      if (fetch_go) begin
        fetching   <= (fetch_index != LAST_LANE);
        fetch_lane <= fetch_index + 3'd1;
      end
    end
  end

  wire [11:0] row_final = row[ROW_FINAL +: 12];
  wire [3:0]  row_plane = row[ROW_PLANE +: 4];

  // each entry clamped once, for the sums and for the top-up
  reg [16*12-1:0] clamped;
  reg [11:0]      row_entry;

  always @(*) begin
    for (ti = 0; ti < 16; ti = ti + 1) begin
      row_entry = row[ti*12 +: 12];
      clamped[ti*12 +: 12] = (row_entry < row_final) ? row_entry : row_final;
    end
  end

  // sums of both slots, T(t) less the header
  reg  [15:0]     spare;
  wire [16*16-1:0] sum_cur;
  wire [15:0]     fits;

  generate
    for (t = 0; t < 16; t = t + 1) begin : gen_sum
      reg  [15:0] sum_even;
      reg  [15:0] sum_odd;
      wire [15:0] sum_row = (row_slot ? sum_odd : sum_even) + {4'd0, clamped[t*12 +: 12]};

      always @(posedge clk) begin
        if (!rst_n || (shift && !slot)) begin
          sum_even <= 16'd0;
        end else if (row_add && !row_slot) begin
          sum_even <= sum_row;
        end
      end

      always @(posedge clk) begin
        if (!rst_n || (shift && slot)) begin
          sum_odd <= 16'd0;
        end else if (row_add && row_slot) begin
          sum_odd <= sum_row;
        end
      end

      assign sum_cur[t*16 +: 16] = slot ? sum_odd : sum_even;
      assign fits[t]             = (sum_cur[t*16 +: 16] <= spare);
    end
  endgenerate

  assign sums_ready = (pending_cur == {LANES{1'b0}}) && !(row_add && (row_slot == slot));

  // threshold t*: T(t) never rises with t, and T(16) is the header alone
  reg [16:0] star_next;
  reg [16:0] upto_next;
  reg        seen;

  always @(*) begin
    seen = 1'b0;
    for (ti = 0; ti < 17; ti = ti + 1) begin
      upto_next[ti] = !seen;
      star_next[ti] = ((ti == 16) || fits[ti]) && !seen;
      seen          = seen || (ti == 16) || fits[ti];
    end
  end

  reg [16:0] star;
  reg [16:0] upto;
  reg [15:0] room;
  reg [15:0] star_sum;

  always @(*) begin
    star_sum = 16'd0;
    for (ti = 0; ti < 16; ti = ti + 1) begin
      star_sum = star_sum | (star[ti] ? sum_cur[ti*16 +: 16] : 16'd0);
    end
  end

  // top-up row: lengths relative to len(t*), registered in every cycle like the row stage
  reg [11:0]      base;
  reg [16*12-1:0] diff_next;
  reg [16*12-1:0] topup_diff;
  reg [16*5-1:0]  topup_passes;
  reg [11:0]      topup_base;
  reg [3:0]       topup_plane;

  always @(*) begin
    base = 12'd0;
    for (ti = 0; ti < 16; ti = ti + 1) begin
      base = base | (star[ti] ? clamped[ti*12 +: 12] : 12'd0);
    end
    for (ti = 0; ti < 16; ti = ti + 1) begin
      diff_next[ti*12 +: 12] = clamped[ti*12 +: 12] - base;
    end
  end

  always @(posedge clk) begin
    topup_diff   <= diff_next;
    topup_passes <= row[ROW_PASSES +: 16*5];
    topup_base   <= base;
    topup_plane  <= row_plane;
  end

  // top-up of one lane: smallest t <= t* whose extra bytes still fit in the room; t = 16 adds nothing
  reg [16:0] takes;
  reg [16:0] chosen;
  reg [11:0] chosen_diff;
  reg [4:0]  chosen_passes;
  reg        taken;

  always @(*) begin
    for (ti = 0; ti < 16; ti = ti + 1) begin
      takes[ti] = upto[ti] && ((room[15:12] != 4'd0) || (topup_diff[ti*12 +: 12] <= room[11:0]));
    end
    takes[16] = upto[16];
    taken = 1'b0;
    for (ti = 0; ti < 17; ti = ti + 1) begin
      chosen[ti] = takes[ti] && !taken;
      taken      = taken || takes[ti];
    end
    chosen_diff   = 12'd0;
    chosen_passes = 5'd0;
    for (ti = 0; ti < 16; ti = ti + 1) begin
      chosen_diff   = chosen_diff | (chosen[ti] ? topup_diff[ti*12 +: 12] : 12'd0);
      chosen_passes = chosen_passes | (chosen[ti] ? topup_passes[ti*5 +: 5] : 5'd0);
    end
  end

  // decision sequence, with the fields of each lane written at constant offsets like the round ids
  reg [2:0]          topup_lane;
  reg [LANES*12-1:0] result_len;
  reg [LANES*5-1:0]  result_passes;
  reg [LANES*4-1:0]  result_plane;
  integer            li;

  wire below_header   = (budget_bytes < HEADER);
  wire zero_budget    = (budget_bytes == 16'd0);
  wire packer_free    = asm_idle && !start;
  wire round_complete = round_queued && (&(done_cur | ~present));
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
      spare         <= 16'd0;
      star          <= 17'd0;
      upto          <= 17'd0;
      room          <= 16'd0;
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
            spare         <= budget_bytes - HEADER;
            state         <= STATE_SUM;
          end
        end

        // waits until the last ended lane of the round has been added
        STATE_SUM: begin
          if (sums_ready) begin
            star  <= star_next;
            upto  <= upto_next;
            state <= STATE_ROOM;
          end
        end

        STATE_ROOM: begin
          room       <= spare - star_sum;
          topup_lane <= 3'd0;
          state      <= STATE_TOPUP;
        end

        STATE_TOPUP: begin
          room <= room - {4'd0, chosen_diff};
          for (li = 0; li < LANES; li = li + 1) begin
            if (topup_lane == li[2:0]) begin
              result_len[li*12 +: 12]  <= topup_base + chosen_diff;
              result_passes[li*5 +: 5] <= chosen_passes;
              result_plane[li*4 +: 4]  <= topup_plane;
            end
          end
          topup_lane <= topup_lane + 3'd1;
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
    end
  end

  assign cut_load     = shift ? present : {LANES{1'b0}};
  assign cut_bytes    = result_len;
  assign field_passes = result_passes;
  assign field_plane  = result_plane;
  assign busy         = !idle_state || start || round_queued;

  // both checks count from the cycle in which the round's three events are all seen, three cycles after the final
  // record left its lane (record register, row write, this check), so their limit is 16 - 3
  localparam LATENCY_LIMIT = 16 - 3;

  wire round_seen = idle_state && round_ready;

  // first beat of the packet: a cycle in which the link FIFO is full does not count
  reg       first_beat_pending;
  reg [4:0] first_beat_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_beat_pending <= 1'b0;
      first_beat_wait    <= 5'd0;
    end else if (round_seen) begin
      first_beat_pending <= 1'b1;
      first_beat_wait    <= 5'd0;
    end else if (first_beat_pending && first_beat_written) begin
      first_beat_pending <= 1'b0;
    end else if (first_beat_pending && !fifo_full && (first_beat_wait != 5'd31)) begin
      first_beat_wait <= first_beat_wait + 5'd1;
    end
  end

  // decision: all cuts and fields; a cycle in which a lane of the round waits for the adder behind another does not
  // count, which covers lanes that end in the same few cycles
  wire      adder_queue = ((pending_cur & ~pick_cur) != {LANES{1'b0}});
  reg       decision_pending;
  reg [4:0] decision_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
      decision_wait    <= 5'd0;
    end else if (round_seen) begin
      decision_pending <= 1'b1;
      decision_wait    <= 5'd0;
    end else if (decision_pending && fields_valid) begin
      decision_pending <= 1'b0;
    end else if (decision_pending && !adder_queue && (decision_wait != 5'd31)) begin
      decision_wait <= decision_wait + 5'd1;
    end
  end

  // both are judged a cycle after the pending one, so that a random start state is dropped by the reset, which
  // reaches this unit one edge after the synchronizer, before it can fail
  first_beat_latency: assert property (@(posedge clk) disable iff (!rst_n)
    first_beat_pending |=> (first_beat_wait <= LATENCY_LIMIT));

  decision_latency: assert property (@(posedge clk) disable iff (!rst_n)
    decision_pending |=> (decision_wait <= LATENCY_LIMIT));

endmodule
