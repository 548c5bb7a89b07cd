module ingress_idle (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire [63:0]  coef_tdata,
  input wire         coef_tvalid,
  input wire         coef_tlast,
  input wire         coef_tuser,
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

  // both ingress copies, configuration and dealing as in the top
  wire        start_ok;
  wire        block_accept;
  wire        beat_valid;
  wire        beat_config;
  wire        beat_first;
  wire        beat_last;
  wire [63:0] beat_data;
  wire        ingress_idle;
  wire        mutant_idle;
  wire [3:0]  plane_limit;
  wire [15:0] frame_id;
  wire        flush;

  ebc_ingress ingress (
    .clk (core_clk), .rst_n (core_rst_n),
    .coef_tdata (coef_tdata), .coef_tvalid (coef_tvalid), .coef_tready (), .coef_tlast (coef_tlast),
    .coef_tuser (coef_tuser), .start_ok (start_ok), .block_accept (block_accept),
    .beat_valid (beat_valid), .beat_config (beat_config), .beat_first (beat_first), .beat_last (beat_last),
    .beat_data (beat_data), .frame_error (), .idle (ingress_idle)
  );

  ebc_ingress_mutant mutant (
    .clk (core_clk), .rst_n (core_rst_n),
    .coef_tdata (coef_tdata), .coef_tvalid (coef_tvalid), .coef_tready (), .coef_tlast (coef_tlast),
    .coef_tuser (coef_tuser), .start_ok (start_ok), .block_accept (),
    .beat_valid (), .beat_config (), .beat_first (), .beat_last (),
    .beat_data (), .frame_error (), .idle (mutant_idle)
  );

  ebc_config configuration (
    .clk (core_clk), .rst_n (core_rst_n),
    .write (beat_valid && beat_config), .address (beat_data[39:32]), .value (beat_data[15:0]),
    .plane_limit (plane_limit), .frame_id (frame_id), .flush (flush), .status_clear (), .config_error ()
  );

  wire [2:0]       rounds_decided;
  wire [LANES-1:0] cut_load;
  wire [LANES-1:0] tile_valid;
  wire             tile_last;
  wire [LANES-1:0] deal;
  wire [1:0]       deal_round;
  wire             round_close;
  wire [15:0]      round_frame;
  wire [3:0]       round_blocks;
  wire             round_flushed;
  wire             round_open;

  ebc_distributor #(.LANES (LANES)) distributor (
    .clk (core_clk), .rst_n (core_rst_n), .reset_early_n (core_rst_n),
    .beat_valid (beat_valid), .beat_config (beat_config), .beat_first (beat_first), .beat_last (beat_last),
    .beat_data (beat_data), .block_accept (block_accept), .flush (flush), .plane_limit (plane_limit),
    .frame_id (frame_id), .rounds_decided (rounds_decided), .tile_free (tile_free),
    .status_active (status_active), .cut_load (cut_load), .drain_load (drain_load), .start_ok (start_ok),
    .tile_valid (tile_valid), .tile_data (), .tile_last (tile_last), .cfg_plane_limit (), .clk_en (),
    .deal (deal), .deal_round (deal_round), .round_close (round_close), .round_frame (round_frame),
    .round_blocks (round_blocks), .round_flushed (round_flushed), .round_open (round_open)
  );

  wire rate_busy;

  ebc_rate_ctrl #(.LANES (LANES)) rate (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .rec_valid (rec_valid), .rec_pass (rec_pass), .rec_end (rec_end), .rec_length (rec_length),
    .rec_level (rec_level), .rec_passes (rec_passes), .rec_plane (rec_plane),
    .deal (deal), .deal_round (deal_round), .round_close (round_close), .round_frame (round_frame),
    .round_blocks (round_blocks), .round_flushed (round_flushed), .rounds_decided (rounds_decided),
    .budget_valid (budget_valid), .budget_bytes (budget_bytes), .budget_pop (),
    .cut_load (cut_load), .cut_valid (), .cut_bytes (),
    .start (), .start_fill (), .start_budget (), .start_frame (), .start_round (), .start_flushed (),
    .fields_valid (), .field_passes (), .field_plane (),
    .asm_idle (asm_idle), .first_beat_written (first_beat_written), .fifo_full (fifo_full),
    .overflow_error (), .busy (rate_busy)
  );

  reg started = 1'b0;
  reg fresh;

  always @(posedge core_clk) begin
    started <= 1'b1;
    fresh   <= !core_rst_n;
  end

  // lane 7 as its block-end records see it: blocks dealt without an end record, the round of the last one dealt,
  // whether that block still waits for its last beat, and an end record taken into the record register
  reg [2:0] blocks;
  reg [2:0] last;
  reg       filling;
  reg       ending;

  wire block_end = rec_valid[7] && rec_end[7];
  wire counted   = block_end && !fresh;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      blocks  <= 3'd0;
      last    <= 3'd0;
      filling <= 1'b0;
      ending  <= 1'b0;
    end else begin
      blocks <= blocks + {2'd0, deal[7]} - {2'd0, counted};
      if (deal[7]) begin
        last    <= distributor.round;
        filling <= 1'b1;
      end else if (tile_valid[7] && tile_last) begin
        filling <= 1'b0;
      end
      ending <= counted;
    end
  end

  // lane 7's rule is not assumed in the first cycle after a reset, so the proof does not depend on when the lane's
  // own reset takes hold
  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end else if (core_rst_n && !fresh) begin
`ifndef EARLY_END
      assume (!block_end || (blocks > {2'd0, filling}));
`endif
    end
  end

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
  wire [2:0] open_round   = distributor.round;
  wire [2:0] next_lane    = distributor.next_lane;
  wire [2:0] queued       = rate.queue_count;
  wire [2:0] state        = rate.state;
  wire [2:0] held         = blocks + {2'd0, ending};
  wire [2:0] oldest       = last - held + 3'd1;
  wire [2:0] last_ahead   = last - rounds_decided;
  wire [2:0] oldest_ahead = oldest - rounds_decided;
  wire [2:0] even_ahead   = {2'd0, rounds_decided[0]};
  wire [2:0] odd_ahead    = {2'd0, !rounds_decided[0]};

  wire [1:0] ids_read     = rate.gen_lane[7].ids_read;
  wire [2:0] ids_count    = rate.gen_lane[7].ids_count;
  wire [7:0] ids          = rate.gen_lane[7].ids;
  wire       record_valid = rate.gen_lane[7].record_valid;
  wire       record_end   = rate.gen_lane[7].record_end;
  wire       ended_even   = rate.gen_lane[7].gen_slot[0].ended;
  wire       ended_odd    = rate.gen_lane[7].gen_slot[1].ended;

  wire deal_now = ingress.beat_valid && !ingress.beat_config && ingress.beat_first;
  wire idle     = (ingress.mode == 3'd0);
  wire loading  = (ingress.mode == 3'd1) && !ingress.beat_first;

  // the distributor's start check, with the decided count of the cycle in which it was made
  function automatic start_rule(input [2:0] lane, input [2:0] round, input [7:0] skipped, input [2:0] decided);
    start_rule = ((lane != 3'd0) || (round - decided <= 3'd3)) && (!skipped[lane] || (round - decided <= 3'd1));
  endfunction

  localparam IDLE  = 3'd0;
  localparam ISSUE = 3'd4;

  integer   index;
  reg [1:0] id_entry;
  reg [1:0] queue_entry;

  always @(*) begin
    if (started && core_rst_n) begin
      // the terms of status_idle that the two copies can change
      assert ((ingress_idle && !round_open && !rate_busy) == (mutant_idle && !round_open && !rate_busy));

`ifndef EARLY_END
      // both copies hold the same state
      assert (mutant.mode == ingress.mode);
      assert (mutant.position == ingress.position);
      assert (mutant.coef_tready == ingress.coef_tready);
      assert (mutant.beat_valid == ingress.beat_valid);
      assert (mutant.beat_config == ingress.beat_config);
      assert (mutant.beat_first == ingress.beat_first);
      assert (mutant.beat_last == ingress.beat_last);
      assert (mutant.beat_data == ingress.beat_data);
      assert (mutant.frame_error == ingress.frame_error);

      // a block load between its first and last beats
      assert (!ingress.beat_first || (ingress.beat_valid && !ingress.beat_config));
      assert (!ingress.beat_config || ingress.beat_valid);
      assert ((ingress.mode != 3'd1) || (!ingress.beat_last && !ingress.beat_config));
      assert (!loading || ((next_lane == distributor.block_lane + 3'd1) && !tile_last));
      assert (!loading || (distributor.block_lane != 3'd7) || filling);
      assert (!filling || (blocks != 3'd0));
      assert (!fresh || ((held == 3'd0) && !ingress.beat_valid));

      // ingress: a block's first beat follows a start check two cycles earlier
      assert (!ingress.coef_tready || !idle ||
              start_rule(next_lane, open_round, distributor.skipped, decided_before));
      assert (!deal_now || start_rule(next_lane, open_round, distributor.skipped, decided_earlier));
      assert (!deal_now || !idle);
      assert (!(ingress.beat_valid && ingress.beat_config && idle) || !ingress.coef_tready);
      assert (rounds_decided - decided_before <= 3'd1);
      assert (decided_before - decided_earlier <= 3'd1);
      assert ((rounds_decided == decided_before) || ((decided_before == decided_earlier) && (state == IDLE)));
      assert ((decided_before == decided_earlier) || (state == IDLE) || (state == 3'd1));

      // round queue
      assert (state <= ISSUE);
      assert (queued == open_round - rounds_decided);
      assert (queued <= 3'd4);
      assert (rate.queue_write == rate.queue_read + queued[1:0]);
      assert ((next_lane == 3'd0) || (queued <= 3'd3));
      assert ((state == IDLE) || (queued != 3'd0));

      // lane 7's blocks without an end record lie in consecutive undecided rounds, the last one closed by it
      assert ((held == 3'd0) || ((last_ahead < queued) && (held - 3'd1 <= last_ahead)));
      assert (distributor.skipped[7] || (held == 3'd0) || (last == open_round - 3'd1));
      assert (!distributor.skipped[7] || (held == 3'd0) || (open_round - last >= 3'd2));
      assert ((state == IDLE) || (held == 3'd0) || (oldest_ahead != 3'd0));

      // the controller's round ids of lane 7, the oldest one in the record register with its end record
      assert (ids_count == held);
      assert (rate.gen_lane[7].ids_write == ids_read + ids_count[1:0]);
      assert (!ending || (record_valid && record_end));
      assert (!(record_valid && record_end) || ending || (held == 3'd0));
      for (index = 0; index < 4; index = index + 1) begin
        id_entry = ids_read + index[1:0];
        if (index < ids_count) begin
          assert (ids[id_entry * 2 +: 2] == oldest[1:0] + index[1:0]);
        end
        queue_entry = rate.queue_read + index[1:0];
        if ((index < queued) && (held != 3'd0) && (index[2:0] - oldest_ahead < held)) begin
          assert (rate.queue_blocks[queue_entry] == 4'd8);
        end
      end

      // a slot of lane 7 ends only with the end record of a block that lane 7 holds no longer
      assert (!ended_even || ((even_ahead <= last_ahead) && (last_ahead < queued) &&
                              ((held == 3'd0) || (even_ahead < oldest_ahead))));
      assert (!ended_odd || ((odd_ahead <= last_ahead) && (last_ahead < queued) &&
                             ((held == 3'd0) || (odd_ahead < oldest_ahead))));
`endif
    end
  end

endmodule
