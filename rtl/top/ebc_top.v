module ebc_top #(
  parameter LANES = 8
) (
  input  wire                 core_clk,
  input  wire                 core_rst_n,
  input  wire [63:0]          coef_tdata,
  input  wire                 coef_tvalid,
  output wire                 coef_tready,
  input  wire                 coef_tlast,
  input  wire                 coef_tuser,

  input  wire                 link_clk,
  input  wire                 link_rst_n,
  input  wire [15:0]          budget_bytes,
  input  wire                 budget_valid,
  output wire                 budget_ready,
  output wire [63:0]          pkt_tdata,
  output wire [7:0]           pkt_tkeep,
  output wire                 pkt_tlast,
  output wire                 pkt_tuser,
  output wire                 pkt_tvalid,
  input  wire                 pkt_tready,

  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire [2*LANES+2:0]   scan_in,
  output wire [2*LANES+2:0]   scan_out,

  output wire [2:0]           status_error,
  output wire [LANES-1:0]     status_busy,
  output wire                 status_idle
);

  localparam NORTH = LANES / 2;

  // resets
  wire core_reset_early_n;
  wire link_reset_early_n;
  reg  link_reset_n;
  wire core_reset_in_link_n;
  wire link_reset_in_core_n;
  reg  core_reset_n;

  ebc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_early_n)
  );

  always @(posedge core_clk) begin
    core_reset_n <= core_reset_early_n;
  end

  ebc_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_early_n)
  );

  always @(posedge link_clk) begin
    link_reset_n <= link_reset_early_n;
  end

  // each synchronizer output is taken ahead of its distribution register, so that a reset reaches the other domain
  // no later than the cleared pointers of the crossings do; the core reset's synchronizer in the link domain is
  // released by that output too, so that budget_ready rises no later than without the register
  ebc_sync u_core_reset_in_link (
    .clk   (link_clk),
    .rst_n (link_reset_early_n),
    .d     (core_reset_early_n),
    .q     (core_reset_in_link_n)
  );

  ebc_sync u_link_reset_in_core (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (link_reset_early_n),
    .q     (link_reset_in_core_n)
  );

  wire core_live_n = core_reset_n && link_reset_in_core_n;
  wire link_live_n = link_reset_n && core_reset_in_link_n;

  // lane ports
  wire [LANES-1:0]    lane_clk_en;
  wire [LANES-1:0]    tile_valid;
  wire [63:0]         tile_data;
  wire                tile_last;
  wire [3:0]          cfg_plane_limit;
  wire [LANES-1:0]    tile_free;
  wire [LANES-1:0]    rec_valid;
  wire [LANES-1:0]    rec_pass;
  wire [LANES-1:0]    rec_end;
  wire [LANES*12-1:0] rec_length;
  wire [LANES*4-1:0]  rec_level;
  wire [LANES*5-1:0]  rec_passes;
  wire [LANES*4-1:0]  rec_plane;
  wire [LANES-1:0]    cut_valid;
  wire [LANES*12-1:0] cut_bytes;
  wire [LANES-1:0]    drain_req;
  wire [LANES*64-1:0] drain_data;
  wire [LANES-1:0]    drain_valid;
  wire [LANES-1:0]    status_active;
  wire [LANES-1:0]    status_coding;

  // ingress and configuration
  wire        start_ok;
  wire        block_accept;
  wire        beat_valid;
  wire        beat_config;
  wire        beat_first;
  wire        beat_last;
  wire [63:0] beat_data;
  wire        frame_error;
  wire        ingress_idle;

  ebc_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .coef_tdata   (coef_tdata),
    .coef_tvalid  (coef_tvalid),
    .coef_tready  (coef_tready),
    .coef_tlast   (coef_tlast),
    .coef_tuser   (coef_tuser),
    .start_ok     (start_ok),
    .block_accept (block_accept),
    .beat_valid   (beat_valid),
    .beat_config  (beat_config),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .frame_error  (frame_error),
    .idle         (ingress_idle)
  );

  wire [3:0]  plane_limit;
  wire [15:0] frame_id;
  wire        flush;
  wire [2:0]  status_clear;
  wire        config_error;

  ebc_config u_config (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .write        (beat_valid && beat_config),
    .address      (beat_data[39:32]),
    .value        (beat_data[15:0]),
    .plane_limit  (plane_limit),
    .frame_id     (frame_id),
    .flush        (flush),
    .status_clear (status_clear),
    .config_error (config_error)
  );

  // dealing
  wire [2:0]       rounds_decided;
  wire [LANES-1:0] cut_load;
  wire [LANES-1:0] drain_load;
  wire [LANES-1:0] deal;
  wire [1:0]       deal_round;
  wire             round_close;
  wire [15:0]      round_frame;
  wire [3:0]       round_blocks;
  wire             round_flushed;
  wire             round_open;

  ebc_distributor #(
    .LANES (LANES)
  ) u_distributor (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .reset_early_n   (core_reset_early_n),
    .beat_valid      (beat_valid),
    .beat_config     (beat_config),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .block_accept    (block_accept),
    .flush           (flush),
    .plane_limit     (plane_limit),
    .frame_id        (frame_id),
    .rounds_decided  (rounds_decided),
    .tile_free       (tile_free),
    .status_active   (status_active),
    .cut_load        (cut_load),
    .drain_load      (drain_load),
    .start_ok        (start_ok),
    .tile_valid      (tile_valid),
    .tile_data       (tile_data),
    .tile_last       (tile_last),
    .cfg_plane_limit (cfg_plane_limit),
    .clk_en          (lane_clk_en),
    .deal            (deal),
    .deal_round      (deal_round),
    .round_close     (round_close),
    .round_frame     (round_frame),
    .round_blocks    (round_blocks),
    .round_flushed   (round_flushed),
    .round_open      (round_open)
  );

  // budgets
  wire        budget_head_valid;
  wire [15:0] budget_head;
  wire        budget_pop;

  ebc_budget_cdc u_budget_cdc (
    .link_clk     (link_clk),
    .link_live_n  (link_live_n),
    .budget_bytes (budget_bytes),
    .budget_valid (budget_valid),
    .budget_ready (budget_ready),
    .core_clk     (core_clk),
    .core_live_n  (core_live_n),
    .pop          (budget_pop),
    .head_valid   (budget_head_valid),
    .head_bytes   (budget_head)
  );

  // rate control
  wire                start;
  wire                start_fill;
  wire [15:0]         start_budget;
  wire [15:0]         start_frame;
  wire [7:0]          start_round;
  wire                start_flushed;
  wire                fields_valid;
  wire [LANES*5-1:0]  field_passes;
  wire [LANES*4-1:0]  field_plane;
  wire                asm_idle;
  wire                first_beat_written;
  wire                fifo_full;
  wire                overflow_error;
  wire                rate_busy;

  ebc_rate_ctrl #(
    .LANES (LANES)
  ) u_rate_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid),
    .rec_pass           (rec_pass),
    .rec_end            (rec_end),
    .rec_length         (rec_length),
    .rec_level          (rec_level),
    .rec_passes         (rec_passes),
    .rec_plane          (rec_plane),
    .deal               (deal),
    .deal_round         (deal_round),
    .round_close        (round_close),
    .round_frame        (round_frame),
    .round_blocks       (round_blocks),
    .round_flushed      (round_flushed),
    .rounds_decided     (rounds_decided),
    .budget_valid       (budget_head_valid),
    .budget_bytes       (budget_head),
    .budget_pop         (budget_pop),
    .cut_load           (cut_load),
    .cut_valid          (cut_valid),
    .cut_bytes          (cut_bytes),
    .start              (start),
    .start_fill         (start_fill),
    .start_budget       (start_budget),
    .start_frame        (start_frame),
    .start_round        (start_round),
    .start_flushed      (start_flushed),
    .fields_valid       (fields_valid),
    .field_passes       (field_passes),
    .field_plane        (field_plane),
    .asm_idle           (asm_idle),
    .first_beat_written (first_beat_written),
    .fifo_full          (fifo_full),
    .overflow_error     (overflow_error),
    .busy               (rate_busy)
  );

  // packet assembly
  wire        fifo_write;
  wire [73:0] fifo_data;
  wire        fifo_core_empty;

  ebc_assembler #(
    .LANES (LANES)
  ) u_assembler (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .write_live         (core_live_n),
    .start              (start),
    .start_fill         (start_fill),
    .start_budget       (start_budget),
    .start_frame        (start_frame),
    .start_round        (start_round),
    .start_flushed      (start_flushed),
    .fields_valid       (fields_valid),
    .field_len          (cut_bytes),
    .field_passes       (field_passes),
    .field_plane        (field_plane),
    .north_valid        (drain_valid[NORTH-1]),
    .north_data         (drain_data[(NORTH-1)*64 +: 64]),
    .south_valid        (drain_valid[LANES-1]),
    .south_data         (drain_data[(LANES-1)*64 +: 64]),
    .drain_load         (drain_load),
    .drain_req          (drain_req),
    .fifo_full          (fifo_full),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_data),
    .idle               (asm_idle),
    .first_beat_written (first_beat_written)
  );

  ebc_link_fifo u_link_fifo (
    .core_clk    (core_clk),
    .core_live_n (core_live_n),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .full        (fifo_full),
    .core_empty  (fifo_core_empty),
    .link_clk    (link_clk),
    .link_rst_n  (link_reset_n),
    .link_live_n (link_live_n),
    .pkt_tdata   (pkt_tdata),
    .pkt_tkeep   (pkt_tkeep),
    .pkt_tlast   (pkt_tlast),
    .pkt_tuser   (pkt_tuser),
    .pkt_tvalid  (pkt_tvalid),
    .pkt_tready  (pkt_tready)
  );

  // status
  wire nothing_held = ingress_idle && !round_open && !rate_busy && asm_idle &&
                      !budget_head_valid && fifo_core_empty;

  ebc_status #(
    .LANES (LANES)
  ) u_status (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .frame_error    (frame_error),
    .config_error   (config_error),
    .overflow_error (overflow_error),
    .clear          (status_clear),
    .lane_coding    (status_coding),
    .nothing_held   (nothing_held),
    .status_error   (status_error),
    .status_busy    (status_busy),
    .status_idle    (status_idle)
  );

  // lanes
  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : gen_lane
      wire [63:0] upstream_data;
      wire        upstream_valid;

      if ((k == 0) || (k == NORTH)) begin : gen_row_head
        assign upstream_data  = 64'd0;
        assign upstream_valid = 1'b0;
      end else begin : gen_row_chain
        assign upstream_data  = drain_data[(k-1)*64 +: 64];
        assign upstream_valid = drain_valid[k-1];
      end

      ebc_lane u_lane (
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .clk_en          (lane_clk_en[k]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[2*k+1:2*k]),
        .scan_out        (scan_out[2*k+1:2*k]),
        .tile_valid      (tile_valid[k]),
        .tile_data       (tile_data),
        .tile_last       (tile_last),
        .cfg_plane_limit (cfg_plane_limit),
        .tile_free       (tile_free[k]),
        .rec_valid       (rec_valid[k]),
        .rec_pass        (rec_pass[k]),
        .rec_end         (rec_end[k]),
        .rec_length      (rec_length[k*12 +: 12]),
        .rec_level       (rec_level[k*4 +: 4]),
        .rec_passes      (rec_passes[k*5 +: 5]),
        .rec_plane       (rec_plane[k*4 +: 4]),
        .cut_valid       (cut_valid[k]),
        .cut_bytes       (cut_bytes[k*12 +: 12]),
        .drain_req       (drain_req[k]),
        .drain_data_in   (upstream_data),
        .drain_valid_in  (upstream_valid),
        .drain_data_out  (drain_data[k*64 +: 64]),
        .drain_valid_out (drain_valid[k]),
        .status_active   (status_active[k]),
        .status_coding   (status_coding[k])
      );
    end
  endgenerate

  // the top's own chains are stitched in the layout
  assign scan_out[2*LANES+2:2*LANES] = 3'b000;

endmodule
