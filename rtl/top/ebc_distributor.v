module ebc_distributor #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             reset_early_n,
  input  wire             beat_valid,
  input  wire             beat_config,
  input  wire             beat_first,
  input  wire             beat_last,
  input  wire [63:0]      beat_data,
  input  wire             block_accept,
  input  wire             flush,
  input  wire [3:0]       plane_limit,
  input  wire [15:0]      frame_id,
  input  wire [2:0]       rounds_decided,
  input  wire [LANES-1:0] tile_free,
  input  wire [LANES-1:0] status_active,
  input  wire [LANES-1:0] cut_load,
  input  wire [LANES-1:0] drain_load,
  output wire             start_ok,
  output reg  [LANES-1:0] tile_valid,
  output reg  [63:0]      tile_data,
  output reg              tile_last,
  output reg  [3:0]       cfg_plane_limit,
  output reg  [LANES-1:0] clk_en,
  output wire [LANES-1:0] deal,
  output wire [1:0]       deal_round,
  output wire             round_close,
  output wire [15:0]      round_frame,
  output wire [3:0]       round_blocks,
  output wire             round_flushed,
  output wire             round_open
);

  localparam NORTH    = LANES / 2;
  localparam ROW_MAX  = LANES - NORTH;
  localparam [31:0] HOLD_CYCLES = ROW_MAX + 2;
  localparam [2:0] HOLD = HOLD_CYCLES[2:0];
  localparam [31:0] LAST = LANES - 1;
  localparam [2:0] LAST_LANE = LAST[2:0];
  localparam [31:0] LANE_COUNT = LANES;
  localparam [3:0] LANE_LIMIT = LANE_COUNT[3:0];

  reg [2:0]       next_lane;
  reg [2:0]       block_lane;
  reg [2:0]       round;
  reg [15:0]      open_frame;
  reg [LANES-1:0] skipped;
  reg [LANES-1:0] loading;

  wire tile_beat  = beat_valid && !beat_config;
  wire deal_now   = tile_beat && beat_first;
  wire [2:0] lane = beat_first ? next_lane : block_lane;

  wire last_of_round = (next_lane == LAST_LANE);
  wire flush_open    = flush && (next_lane != 3'd0);

  // round bookkeeping
  reg [2:0]       next_lane_next;
  reg [2:0]       round_next;
  reg [LANES-1:0] skipped_next;

  integer j;

  always @(*) begin
    next_lane_next = next_lane;
    round_next     = round;
    skipped_next   = skipped;
    if (deal_now) begin
      skipped_next[next_lane] = 1'b0;
      if (last_of_round) begin
        next_lane_next = 3'd0;
        round_next     = round + 3'd1;
      end else begin
        next_lane_next = next_lane + 3'd1;
      end
    end else if (flush_open) begin
      next_lane_next = 3'd0;
      round_next     = round + 3'd1;
      for (j = 0; j < LANES; j = j + 1) begin
        if (j >= next_lane) begin
          skipped_next[j] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      next_lane  <= 3'd0;
      block_lane <= 3'd0;
      round      <= 3'd0;
      open_frame <= 16'd0;
      skipped    <= {LANES{1'b0}};
    end else begin
      next_lane <= next_lane_next;
      round     <= round_next;
      skipped   <= skipped_next;
      if (deal_now) begin
        block_lane <= next_lane;
      end
      if (deal_now && (next_lane == 3'd0)) begin
        open_frame <= frame_id;
      end
    end
  end

  assign deal_round    = round[1:0];
  assign round_close   = (deal_now && last_of_round) || flush_open;
  assign round_frame   = open_frame;
  assign round_blocks  = flush_open ? {1'b0, next_lane} : LANE_LIMIT;
  assign round_flushed = flush_open;
  assign round_open    = (next_lane != 3'd0);

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : gen_deal
      assign deal[k] = deal_now && (next_lane == k);
    end
  endgenerate

  // start check for the next block, on the state after this cycle
  // a lane that missed a round must wait until the round two before its block is decided, so that the rate
  // controller never holds records of more than two rounds of one lane
  wire [2:0] rounds_ahead = round_next - rounds_decided;
  wire       free_next    = tile_free[next_lane_next];
  wire       room_round   = (next_lane_next != 3'd0) || (rounds_ahead <= 3'd3);
  wire       room_skip    = !skipped_next[next_lane_next] || (rounds_ahead <= 3'd1);

  assign start_ok = free_next && room_round && room_skip;

  // tile bus
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid      <= {LANES{1'b0}};
      tile_data       <= 64'd0;
      tile_last       <= 1'b0;
      cfg_plane_limit <= 4'd0;
    end else begin
      tile_valid <= {LANES{1'b0}};
      if (tile_beat) begin
        tile_valid[lane] <= 1'b1;
        tile_data        <= beat_data;
        tile_last        <= beat_last;
      end
      if (deal_now) begin
        cfg_plane_limit <= plane_limit;
      end
    end
  end

  // lane clock enables
  reg [2:0] drain_hold [0:LANES-1];
  reg [2:0] cut_hold   [0:LANES-1];

  generate
    for (k = 0; k < LANES; k = k + 1) begin : gen_enable
      localparam ROW_FIRST = (k < NORTH) ? 0 : NORTH;

      wire accepted_here = block_accept && (next_lane == k);
      wire last_here     = tile_beat && beat_last && (lane == k);
      wire upstream_load = |drain_load[k:ROW_FIRST];

      always @(posedge clk) begin
        if (!rst_n) begin
          loading[k]    <= 1'b0;
          drain_hold[k] <= 3'd0;
          cut_hold[k]   <= 3'd0;
        end else begin
          if (accepted_here) begin
            loading[k] <= 1'b1;
          end else if (last_here) begin
            loading[k] <= 1'b0;
          end
          if (upstream_load) begin
            drain_hold[k] <= HOLD;
          end else if (drain_hold[k] != 3'd0) begin
            drain_hold[k] <= drain_hold[k] - 3'd1;
          end
          if (cut_load[k]) begin
            cut_hold[k] <= 3'd2;
          end else if (cut_hold[k] != 3'd0) begin
            cut_hold[k] <= cut_hold[k] - 3'd1;
          end
        end
      end

      // forced on during reset, so the lane's synchronous reset sees clock edges
      wire enable_next = !reset_early_n || !rst_n ||
                         accepted_here || loading[k] || tile_valid[k] ||
                         cut_load[k] || (cut_hold[k] != 3'd0) ||
                         upstream_load || (drain_hold[k] != 3'd0) ||
                         status_active[k];

      always @(posedge clk) begin
        clk_en[k] <= enable_next;
      end
    end
  endgenerate

endmodule
