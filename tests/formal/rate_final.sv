module rate_final (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire [63:0]  coef_tdata,
  input wire         coef_tvalid,
  input wire         coef_tlast,
  input wire         coef_tuser,
  input wire         coef_first,
  input wire [7:0]   tile_free,
  input wire [7:0]   status_active,
  input wire [7:0]   drain_load,

  input wire [7:0]   rec_valid,
  input wire [7:0]   rec_pass,
  input wire [7:0]   rec_end,
  input wire [95:0]  rec_length,
  input wire [31:0]  rec_level,
  input wire [39:0]  rec_passes,
  input wire [31:0]  rec_plane,

  input wire         budget_valid,
  input wire [15:0]  budget_bytes,
  input wire         asm_idle,
  input wire         first_beat_written,
  input wire         fifo_full
);

  localparam LANES = 8;

  // ingress, configuration and dealing as in the top
  wire        start_ok;
  wire        block_accept;
  wire        beat_valid;
  wire        beat_config;
  wire        beat_first;
  wire        beat_last;
  wire [63:0] beat_data;
  wire [3:0]  plane_limit;
  wire [15:0] frame_id;
  wire        flush;

`ifndef FREE_BEATS
  ebc_ingress ingress (
    .clk (core_clk), .rst_n (core_rst_n),
    .coef_tdata (coef_tdata), .coef_tvalid (coef_tvalid), .coef_tready (), .coef_tlast (coef_tlast),
    .coef_tuser (coef_tuser), .start_ok (start_ok), .block_accept (block_accept),
    .beat_valid (beat_valid), .beat_config (beat_config), .beat_first (beat_first), .beat_last (beat_last),
    .beat_data (beat_data), .frame_error (), .idle ()
  );
`else
  // bad input: beats come straight from the stream, so blocks are dealt without the start check
  assign block_accept = coef_tvalid && coef_first;
  assign beat_valid   = coef_tvalid;
  assign beat_config  = coef_tuser;
  assign beat_first   = coef_first;
  assign beat_last    = coef_tlast;
  assign beat_data    = coef_tdata;
`endif

  ebc_config configuration (
    .clk (core_clk), .rst_n (core_rst_n),
    .write (beat_valid && beat_config), .address (beat_data[39:32]), .value (beat_data[15:0]),
    .plane_limit (plane_limit), .frame_id (frame_id), .flush (flush), .status_clear (), .config_error ()
  );

  wire [2:0]       rounds_decided;
  wire [LANES-1:0] cut_load;
  wire [LANES-1:0] deal;
  wire [1:0]       deal_round;
  wire             round_close;
  wire [15:0]      round_frame;
  wire [3:0]       round_blocks;
  wire             round_flushed;

  ebc_distributor #(.LANES (LANES)) distributor (
    .clk (core_clk), .rst_n (core_rst_n), .reset_early_n (core_rst_n),
    .beat_valid (beat_valid), .beat_config (beat_config), .beat_first (beat_first), .beat_last (beat_last),
    .beat_data (beat_data), .block_accept (block_accept), .flush (flush), .plane_limit (plane_limit),
    .frame_id (frame_id), .rounds_decided (rounds_decided), .tile_free (tile_free),
    .status_active (status_active), .cut_load (cut_load), .drain_load (drain_load), .start_ok (start_ok),
    .tile_valid (), .tile_data (), .tile_last (), .cfg_plane_limit (), .clk_en (),
    .deal (deal), .deal_round (deal_round), .round_close (round_close), .round_frame (round_frame),
    .round_blocks (round_blocks), .round_flushed (round_flushed), .round_open ()
  );

  wire [LANES-1:0] cut_valid;

  ebc_rate_ctrl #(.LANES (LANES)) rate (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .rec_valid (rec_valid), .rec_pass (rec_pass), .rec_end (rec_end), .rec_length (rec_length),
    .rec_level (rec_level), .rec_passes (rec_passes), .rec_plane (rec_plane),
    .deal (deal), .deal_round (deal_round), .round_close (round_close), .round_frame (round_frame),
    .round_blocks (round_blocks), .round_flushed (round_flushed), .rounds_decided (rounds_decided),
    .budget_valid (budget_valid), .budget_bytes (budget_bytes), .budget_pop (),
    .cut_load (cut_load), .cut_valid (cut_valid), .cut_bytes (),
    .start (), .start_fill (), .start_budget (), .start_frame (), .start_round (), .start_flushed (),
    .fields_valid (), .field_passes (), .field_plane (),
    .asm_idle (asm_idle), .first_beat_written (first_beat_written), .fifo_full (fifo_full),
    .overflow_error (), .busy ()
  );

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  // lane 1 as its records see it: blocks dealt and not yet cut, the round of the last one dealt, and the wait from
  // a block's end record to its cut
  reg [2:0] blocks;
  reg [2:0] last;
  reg       waiting;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      blocks  <= 3'd0;
      last    <= 3'd0;
      waiting <= 1'b0;
    end else begin
      blocks <= blocks + {2'd0, deal[1]} - {2'd0, cut_valid[1]};
      if (deal[1]) begin
        last <= distributor.round;
      end
      if (cut_valid[1]) begin
        waiting <= 1'b0;
      end else if (rec_valid[1] && rec_end[1]) begin
        waiting <= 1'b1;
      end
    end
  end

  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end else if (core_rst_n) begin
`ifndef EARLY_RECORDS
      assume (!rec_valid[1] || ((blocks != 3'd0) && !waiting));
`else
      assume (!rec_valid[1] || (blocks != 3'd0));
`endif
    end
  end

  // the slot under test and the mutant's final length
  wire        clear         = rate.gen_lane[1].gen_slot[0].clear;
  wire        write         = rate.gen_lane[1].gen_slot[0].write;
  wire        ended         = rate.gen_lane[1].gen_slot[0].ended;
  wire [11:0] final_length  = rate.gen_lane[1].gen_slot[0].final_length;
  wire        record_end    = rate.gen_lane[1].record_end;
  wire [11:0] record_length = rate.gen_lane[1].record_length;
  wire        selected      = rate.select[1];

  reg [11:0] mutant_length;

  always @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      mutant_length <= 12'hfff;
    end else if (record_end) begin
      mutant_length <= record_length;
    end
  end

  wire lengths_zero =
    (rate.gen_lane[1].gen_slot[0].gen_entry[0].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[1].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[2].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[3].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[4].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[5].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[6].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[7].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[8].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[9].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[10].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[11].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[12].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[13].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[14].length == 12'd0) &&
    (rate.gen_lane[1].gen_slot[0].gen_entry[15].length == 12'd0);

  // decided rounds as the distributor saw them one and two cycles ago
  reg [2:0] decided_before;
  reg [2:0] decided_earlier;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      decided_before  <= 3'd0;
      decided_earlier <= 3'd0;
    end else begin
      decided_before  <= rounds_decided;
      decided_earlier <= decided_before;
    end
  end

  // rounds as distances from the undecided round, modulo 8
  wire [2:0] open_round  = distributor.round;
  wire [2:0] next_lane   = distributor.next_lane;
  wire [2:0] queued      = rate.queue_count;
  wire [2:0] state       = rate.state;
  wire [2:0] first       = last - blocks + 3'd1;
  wire [2:0] remaining   = blocks - {2'd0, cut_valid[1]};
  wire [2:0] first_left  = first + {2'd0, cut_valid[1]};
  wire [2:0] last_ahead  = last - rounds_decided;
  wire [2:0] first_ahead = first - rounds_decided;
  wire [2:0] open_after  = open_round - last;
  wire [2:0] even_round  = rounds_decided + {2'd0, rounds_decided[0]};
  wire [2:0] odd_round   = rounds_decided + {2'd0, !rounds_decided[0]};

  wire [1:0] ids_read    = rate.gen_lane[1].ids_read;
  wire [2:0] ids_count   = rate.gen_lane[1].ids_count;
  wire [7:0] ids         = rate.gen_lane[1].ids;
  wire       record_valid = rate.gen_lane[1].record_valid;
  wire       record_close = rate.gen_lane[1].record_close;
  wire       closed       = waiting && !record_close;
  wire       present      = rate.queue_blocks[rate.queue_read] > 4'd1;
  wire       ended_odd    = rate.gen_lane[1].gen_slot[1].ended;

  // the distributor's start check, with the decided count of the cycle in which it was made
  function automatic start_rule(input [2:0] lane, input [2:0] round, input [7:0] skipped, input [2:0] decided);
    start_rule = ((lane != 3'd0) || (round - decided <= 3'd3)) && (!skipped[lane] || (round - decided <= 3'd1));
  endfunction

`ifndef FREE_BEATS
  wire deal_now = ingress.beat_valid && !ingress.beat_config && ingress.beat_first;
  wire idle     = (ingress.mode == 3'd0);
`endif

  localparam IDLE  = 3'd0;
  localparam SUM   = 3'd1;
  localparam ROOM  = 3'd2;
  localparam TOPUP = 3'd3;
  localparam ISSUE = 3'd4;

  integer   index;
  reg [1:0] id_entry;
  reg [1:0] queue_entry;

  always @(*) begin
    if (started && core_rst_n) begin
      // the final length is read only through one selected row
      assert ((rate.select & (rate.select - 16'd1)) == 16'd0);

      // while the slot has ended, a held end record is its own
      assert (!ended || clear || !record_end || write || (record_length == final_length));
      assert (!ended || (mutant_length == final_length));

      // the row is taken only once the slot has ended, or while it holds no length
      assert (!selected || ended || lengths_zero);

      // cuts reach the lane only for a block that has ended
      assert (!cut_valid[1] || waiting);

`ifndef FREE_BEATS
`ifndef EARLY_RECORDS
      // ingress: a block's first beat follows a start check two cycles earlier
      assert (!ingress.coef_tready || !idle ||
              start_rule(next_lane, open_round, distributor.skipped, decided_before));
      assert (!deal_now || start_rule(next_lane, open_round, distributor.skipped, decided_earlier));
      assert (!deal_now || !idle);
      assert (!(ingress.beat_valid && ingress.beat_config && idle) || !ingress.coef_tready);
      assert (rounds_decided - decided_before <= 3'd1);
      assert (decided_before - decided_earlier <= 3'd1);
      assert ((rounds_decided == decided_before) || ((decided_before == decided_earlier) && (state == IDLE)));
      assert ((decided_before == decided_earlier) || (state == IDLE) || (state == SUM));

      // round queue
      assert (state <= ISSUE);
      assert (queued == open_round - rounds_decided);
      assert (queued <= 3'd4);
      assert (rate.queue_write == rate.queue_read + queued[1:0]);
      assert ((next_lane == 3'd0) || (queued <= 3'd3));
      assert ((state == IDLE) || (queued != 3'd0));
      assert (!rate.fetching || ((state == ROOM) && (rate.fetch_lane == 3'd1)) ||
              ((state == TOPUP) && (rate.fetch_lane == rate.topup_lane + 3'd2) && (rate.topup_lane <= 3'd5)));

      // lane 1's blocks are dealt in consecutive rounds while it holds any
      assert (blocks <= 3'd4);
      assert (!deal[1] || (remaining == 3'd0) || (open_round == last + 3'd1));
      assert ((next_lane <= 3'd1) || ((blocks != 3'd0) && (last == open_round)));
      assert ((next_lane >= 3'd2) || distributor.skipped[1] ||
              ((blocks != 3'd0) && (last == open_round - 3'd1)) || ((blocks == 3'd0) && (queued == 3'd0)));
      assert (!distributor.skipped[1] || ((next_lane <= 3'd1) && ((blocks == 3'd0) || (open_after >= 3'd2))));
      assert ((remaining == 3'd0) || (({1'b0, last_ahead} + {1'b0, open_after}) == {1'b0, queued}));
      assert ((remaining == 3'd0) || (first_left - rounds_decided <= 3'd1));

      // the cut of lane 1's oldest block, a cycle after its round was decided
      assert (!cut_valid[1] || ((blocks != 3'd0) && (rounds_decided - first == 3'd1) && (state == IDLE) &&
                                waiting && !record_valid));
      assert ((blocks == 3'd0) || cut_valid[1] || (first_ahead <= 3'd1));

      // the controller's round ids of lane 1
      assert (ids_count <= 3'd4);
      assert (rate.gen_lane[1].ids_write == ids_read + ids_count[1:0]);
      assert (ids_count == blocks - {2'd0, closed});
      assert (!record_close || waiting);
      assert (!waiting || (blocks != 3'd0));
      assert (!(waiting && record_valid) || record_close);
      for (index = 0; index < 4; index = index + 1) begin
        id_entry = ids_read + index[1:0];
        if (index < ids_count) begin
          assert (ids[id_entry * 2 +: 2] == first[1:0] + {1'b0, closed} + index[1:0]);
        end
        queue_entry = rate.queue_read + index[1:0];
        if ((index < queued) && (blocks != 3'd0) && ((rounds_decided + index[2:0]) - first < blocks)) begin
          assert (rate.queue_blocks[queue_entry] > 4'd1);
        end
      end

      // the slots hold the oldest block's records, and its end record stays in the record register
      assert (!(ended || !lengths_zero) || ((blocks != 3'd0) && !cut_valid[1] && (first == even_round)));
      assert (!ended || (waiting && record_end && (record_length == final_length)));
      assert (!ended_odd || ((blocks != 3'd0) && !cut_valid[1] && (first == odd_round) && waiting));
      assert ((state == IDLE) || !present || (rate.slot ? ended_odd : ended));
`endif
`endif
    end
  end

endmodule
