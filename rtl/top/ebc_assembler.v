module ebc_assembler #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                write_live,

  input  wire                start,
  input  wire                start_fill,
  input  wire [15:0]         start_budget,
  input  wire [15:0]         start_frame,
  input  wire [7:0]          start_round,
  input  wire                start_flushed,
  input  wire                fields_valid,
  input  wire [LANES*12-1:0] field_len,
  input  wire [LANES*5-1:0]  field_passes,
  input  wire [LANES*4-1:0]  field_plane,

  input  wire                north_valid,
  input  wire [63:0]         north_data,
  input  wire                south_valid,
  input  wire [63:0]         south_data,
  output wire [LANES-1:0]    drain_load,
  output reg  [LANES-1:0]    drain_req,

  input  wire                fifo_full,
  output wire                fifo_write,
  output wire [73:0]         fifo_data,

  output wire                idle,
  output wire                first_beat_written
);

  localparam HEADER      = 8 + 3 * LANES;
  localparam HEAD_WORDS  = (HEADER + 7) / 8;
  localparam [31:0] HEAD_TAIL = HEADER - 8 * (HEAD_WORDS - 1);
  localparam [3:0] HEAD_LAST = HEAD_TAIL[3:0];
  localparam NORTH       = LANES / 2;
  localparam ROW_MAX     = LANES - NORTH;
  localparam [31:0] LANE_COUNT = LANES;
  localparam [7:0] LANE_BYTE = LANE_COUNT[7:0];
  localparam [31:0] LAST  = LANES - 1;
  localparam [2:0] LAST_LANE = LAST[2:0];
  localparam [31:0] HEAD_END = HEAD_WORDS - 1;
  localparam [1:0] LAST_HEAD = HEAD_END[1:0];
  localparam [31:0] ROW_GAP = ROW_MAX;
  localparam [2:0] GAP   = ROW_GAP[2:0];

  // the round trip from a drain request to the freed slot: request register, two cycles in the lane, one per
  // lane downstream in a row of four, the bus register, the buffer write and the credit return
  localparam SKID        = 9;
  localparam [31:0] SKID_SIZE = SKID;
  localparam [3:0] SKID_FULL = SKID_SIZE[3:0];

  localparam PHASE_IDLE = 2'd0;
  localparam PHASE_HEAD = 2'd1;
  localparam PHASE_LANE = 2'd2;
  localparam PHASE_FILL = 2'd3;

  // header
  reg [15:0] header_budget;
  reg [15:0] header_frame;
  reg [7:0]  header_round;
  reg        header_flushed;

  reg [HEAD_WORDS*64-1:0] header;
  integer i;

  always @(*) begin
    header = {HEAD_WORDS*64{1'b0}};
    header[15:0]  = header_frame;
    header[31:16] = header_budget;
    header[39:32] = LANE_BYTE;
    header[47:40] = header_round;
    header[48]    = header_flushed;
    for (i = 0; i < LANES; i = i + 1) begin
      header[64+24*i +: 24] = {3'd0, field_plane[i*4 +: 4], field_passes[i*5 +: 5], field_len[i*12 +: 12]};
    end
  end

  // drained words from both rows
  reg        bus_valid;
  reg [63:0] bus_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_data  <= 64'd0;
    end else begin
      bus_valid <= north_valid || south_valid;
      bus_data  <= (north_valid ? north_data : 64'd0) | (south_valid ? south_data : 64'd0);
    end
  end

  reg [63:0] skid [0:SKID-1];
  reg [3:0]  skid_write;
  reg [3:0]  skid_read;
  reg [3:0]  skid_count;
  wire       skid_pop;

  wire        skid_valid = (skid_count != 4'd0);
  wire [63:0] skid_head  = skid[skid_read];

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 4'd0;
      skid_read  <= 4'd0;
      skid_count <= 4'd0;
    end else begin
      if (bus_valid) begin
        skid[skid_write] <= bus_data;
        skid_write       <= (skid_write == SKID_FULL - 4'd1) ? 4'd0 : skid_write + 4'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == SKID_FULL - 4'd1) ? 4'd0 : skid_read + 4'd1;
      end
      skid_count <= skid_count + {3'd0, bus_valid} - {3'd0, skid_pop};
    end
  end

  // drain requests, lane by lane, against credits for the buffer
  reg        drain_active;
  reg [2:0]  drain_lane;
  reg [8:0]  drain_words;
  reg [2:0]  drain_gap;
  reg        drain_issued;
  reg [3:0]  credits;

  wire [11:0] next_len  = field_len[(drain_lane + 3'd1)*12 +: 12];
  wire [8:0]  next_words  = next_len[11:3] + {8'd0, next_len[2:0] != 3'd0};
  wire [8:0]  first_words = field_len[11:3] + {8'd0, field_len[2:0] != 3'd0};
  wire        drain_done_lane = (drain_words == 9'd0);
  wire        issue = drain_active && !drain_done_lane && (drain_gap == 3'd0) && (credits != 4'd0);

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : gen_load
      assign drain_load[k] = issue && (drain_lane == k);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_lane   <= 3'd0;
      drain_words  <= 9'd0;
      drain_gap    <= 3'd0;
      drain_issued <= 1'b0;
      credits      <= SKID_FULL;
      drain_req    <= {LANES{1'b0}};
    end else begin
      drain_req <= drain_load;
      credits   <= credits - {3'd0, issue} + {3'd0, skid_pop};
      if (drain_gap != 3'd0) begin
        drain_gap <= drain_gap - 3'd1;
      end

      if (fields_valid) begin
        drain_active <= 1'b1;
        drain_lane   <= 3'd0;
        drain_words  <= first_words;
        drain_issued <= 1'b0;
      end else if (drain_active && drain_done_lane) begin
        if (drain_lane == LAST_LANE) begin
          drain_active <= 1'b0;
        end else begin
          drain_lane   <= drain_lane + 3'd1;
          drain_words  <= next_words;
          drain_issued <= 1'b0;
          // a lane further down the same row answers sooner, so its first word must not overtake the last
          // word of the lane before it on the bus
          if (drain_issued) begin
            drain_gap <= GAP;
          end
        end
      end else if (issue) begin
        drain_words  <= drain_words - 9'd1;
        drain_issued <= 1'b1;
      end
    end
  end

  // byte packing
  reg [1:0]  phase;
  reg [1:0]  head_index;
  reg [2:0]  pack_lane;
  reg [11:0] lane_left;
  reg [15:0] packet_left;
  reg [55:0] held;
  reg [2:0]  held_count;
  reg        fields_ready;
  reg        first_pending;
  reg        drop;

  wire [11:0] pack_next_len = field_len[(pack_lane + 3'd1)*12 +: 12];

  reg        in_valid;
  reg [63:0] in_data;
  reg [3:0]  in_count;
  reg        lane_step;

  always @(*) begin
    in_valid  = 1'b0;
    in_data   = 64'd0;
    in_count  = 4'd8;
    lane_step = 1'b0;
    case (phase)
      PHASE_HEAD: begin
        in_valid = (head_index == 2'd0) || fields_ready;
        in_data  = header[head_index*64 +: 64];
        in_count = (head_index == LAST_HEAD) ? HEAD_LAST : 4'd8;
      end
      PHASE_LANE: begin
        if (lane_left == 12'd0) begin
          lane_step = 1'b1;
        end else begin
          in_valid = skid_valid;
          in_data  = skid_head;
          in_count = (lane_left >= 12'd8) ? 4'd8 : {1'b0, lane_left[2:0]};
        end
      end
      PHASE_FILL: begin
        in_valid = 1'b1;
      end
      default: begin
        in_valid = 1'b0;
      end
    endcase
  end

  // bytes past the count are cleared, since the last word of a block carries whatever follows it in the ring
  reg [63:0] in_mask;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      in_mask[i*8 +: 8] = (i < in_count) ? 8'hff : 8'h00;
    end
  end

  wire [119:0] combined = {64'd0, held} | ({56'd0, in_data & in_mask} << (8 * held_count));
  wire [4:0]   total    = {2'd0, held_count} + {1'b0, in_count};
  wire         emit     = in_valid && ((total >= 5'd8) || ({11'd0, total} >= packet_left));
  wire         last     = (packet_left <= 16'd8);
  wire         room_ok  = !fifo_full || drop || !write_live;
  wire         go       = in_valid && (!emit || room_ok);
  wire         beat     = go && emit;

  reg [7:0] keep;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      keep[i] = (packet_left > i[15:0]);
    end
  end

  assign skid_pop           = go && (phase == PHASE_LANE);
  assign fifo_write         = beat && !drop && write_live;
  assign fifo_data          = {1'b0, last, keep, combined[63:0]};
  assign first_beat_written = beat && first_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      head_index     <= 2'd0;
      pack_lane      <= 3'd0;
      lane_left      <= 12'd0;
      packet_left    <= 16'd0;
      held           <= 56'd0;
      held_count     <= 3'd0;
      fields_ready   <= 1'b0;
      first_pending  <= 1'b0;
      drop           <= 1'b0;
      header_budget  <= 16'd0;
      header_frame   <= 16'd0;
      header_round   <= 8'd0;
      header_flushed <= 1'b0;
    end else begin
      if (fields_valid) begin
        fields_ready <= 1'b1;
      end

      if (start) begin
        phase          <= start_fill ? PHASE_FILL : PHASE_HEAD;
        head_index     <= 2'd0;
        packet_left    <= start_budget;
        held           <= 56'd0;
        held_count     <= 3'd0;
        fields_ready   <= 1'b0;
        first_pending  <= 1'b1;
        drop           <= !write_live;
        header_budget  <= start_budget;
        header_frame   <= start_frame;
        header_round   <= start_round;
        header_flushed <= start_flushed;
      end else begin
        if (!write_live && (phase != PHASE_IDLE)) begin
          drop <= 1'b1;
        end

        if (go) begin
          case (phase)
            PHASE_HEAD: begin
              head_index <= head_index + 2'd1;
              if (head_index == LAST_HEAD) begin
                phase     <= PHASE_LANE;
                pack_lane <= 3'd0;
                lane_left <= field_len[11:0];
              end
            end
            PHASE_LANE: begin
              lane_left <= lane_left - {8'd0, in_count};
            end
            default: begin
              phase <= phase;
            end
          endcase
        end else if (lane_step) begin
          if (pack_lane == LAST_LANE) begin
            phase <= PHASE_FILL;
          end else begin
            pack_lane <= pack_lane + 3'd1;
            lane_left <= pack_next_len;
          end
        end

        if (beat) begin
          first_pending <= 1'b0;
          if (last) begin
            phase       <= PHASE_IDLE;
            packet_left <= 16'd0;
            held        <= 56'd0;
            held_count  <= 3'd0;
            drop        <= 1'b0;
          end else begin
            packet_left <= packet_left - 16'd8;
            held        <= combined[119:64];
            held_count  <= total[2:0];
          end
        end else if (go) begin
          held       <= combined[55:0];
          held_count <= total[2:0];
        end
      end
    end
  end

  assign idle = (phase == PHASE_IDLE) && !drain_active;

endmodule
