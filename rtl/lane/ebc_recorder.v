module ebc_recorder (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        pass_valid,
  input  wire        pass_last,
  input  wire [3:0]  pass_plane,
  input  wire [11:0] pass_weight,
  input  wire [11:0] pass_bytes,
  input  wire [11:0] flush_length,
  input  wire        zero_block,

  output reg         rec_valid,
  output reg         rec_pass,
  output reg         rec_end,
  output reg  [11:0] rec_length,
  output reg  [3:0]  rec_level,
  output reg  [4:0]  rec_passes,
  output reg  [3:0]  rec_plane,
  output reg         block_overflow
);

  // length and overflow
  reg [4:0]  pass_count;
  reg [3:0]  top_plane;
  reg        length_valid;
  reg        length_first;
  reg        length_last;
  reg        length_over;
  reg [4:0]  length_number;
  reg [3:0]  length_top;
  reg [3:0]  length_plane;
  reg [12:0] length_value;
  reg [11:0] length_flush;
  reg        length_weight_zero;
  reg [3:0]  length_weight_msb;

  wire [12:0] truncation = pass_last ? {1'b0, flush_length} : {1'b0, pass_bytes} + 13'd4;
  wire        over = truncation > 13'd2048;
  wire        first = pass_count == 5'd0;

  reg [3:0] weight_msb;

  always @(*) begin
    casez (pass_weight)
      12'b1???????????: weight_msb = 4'd11;
      12'b01??????????: weight_msb = 4'd10;
      12'b001?????????: weight_msb = 4'd9;
      12'b0001????????: weight_msb = 4'd8;
      12'b00001???????: weight_msb = 4'd7;
      12'b000001??????: weight_msb = 4'd6;
      12'b0000001?????: weight_msb = 4'd5;
      12'b00000001????: weight_msb = 4'd4;
      12'b000000001???: weight_msb = 4'd3;
      12'b0000000001??: weight_msb = 4'd2;
      12'b00000000001?: weight_msb = 4'd1;
      default: weight_msb = 4'd0;
    endcase
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_count <= 5'd0;
      top_plane <= 4'd0;
      length_valid <= 1'b0;
    end else begin
      length_valid <= pass_valid;
      if (pass_valid) begin
        pass_count <= (over || pass_last) ? 5'd0 : pass_count + 5'd1;
        if (first) begin
          top_plane <= pass_plane;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (pass_valid) begin
      length_first <= first;
      length_last <= pass_last;
      length_over <= over;
      length_number <= pass_count;
      length_top <= first ? pass_plane : top_plane;
      length_plane <= pass_plane;
      length_value <= truncation;
      length_flush <= flush_length;
      length_weight_zero <= pass_weight == 12'd0;
      length_weight_msb <= weight_msb;
    end
  end

  // rate against the previous pass
  reg [11:0] previous_length;
  reg        rate_valid;
  reg        rate_first;
  reg        rate_last;
  reg        rate_over;
  reg [4:0]  rate_number;
  reg [3:0]  rate_top;
  reg [3:0]  rate_plane;
  reg [11:0] rate_length;
  reg [11:0] rate_kept;
  reg        rate_zero;
  reg [3:0]  rate_msb;
  reg        rate_weight_zero;
  reg [3:0]  rate_weight_msb;

  wire [11:0] base_length = length_first ? 12'd0 : previous_length;
  wire [12:0] difference = length_value - {1'b0, base_length};
  wire [11:0] rate = difference[12] ? 12'd0 : difference[11:0];
  wire [11:0] kept = (length_flush < previous_length) ? length_flush : previous_length;

  reg [3:0] rate_bit;

  always @(*) begin
    casez (rate)
      12'b1???????????: rate_bit = 4'd11;
      12'b01??????????: rate_bit = 4'd10;
      12'b001?????????: rate_bit = 4'd9;
      12'b0001????????: rate_bit = 4'd8;
      12'b00001???????: rate_bit = 4'd7;
      12'b000001??????: rate_bit = 4'd6;
      12'b0000001?????: rate_bit = 4'd5;
      12'b00000001????: rate_bit = 4'd4;
      12'b000000001???: rate_bit = 4'd3;
      12'b0000000001??: rate_bit = 4'd2;
      12'b00000000001?: rate_bit = 4'd1;
      default: rate_bit = 4'd0;
    endcase
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      previous_length <= 12'd0;
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= length_valid;
      if (length_valid && !length_over) begin
        previous_length <= length_value[11:0];
      end
    end
  end

  always @(posedge core_clk) begin
    if (length_valid) begin
      rate_first <= length_first;
      rate_last <= length_last;
      rate_over <= length_over;
      rate_number <= length_number;
      rate_top <= length_top;
      rate_plane <= length_plane;
      rate_length <= length_value[11:0];
      rate_kept <= length_first ? 12'd0 : kept;
      rate_zero <= rate == 12'd0;
      rate_msb <= rate_bit;
      rate_weight_zero <= length_weight_zero;
      rate_weight_msb <= length_weight_msb;
    end
  end

  // slope level
  reg [3:0] previous_level;
  reg       zero_pending;

  // 2p + msb(W) - msb(D) - 8, offset by 27 to stay positive
  wire [5:0] slope = {1'b0, rate_plane, 1'b0} + {2'b00, rate_weight_msb} + 6'd19 - {2'b00, rate_msb};
  wire [3:0] slope_clamped = (slope < 6'd27) ? 4'd0 : (slope > 6'd42) ? 4'd15 : slope[3:0] - 4'd11;
  wire [3:0] level_pass = rate_zero ? 4'd15 : rate_weight_zero ? 4'd0 : slope_clamped;
  wire [3:0] level_bound = rate_first ? 4'd15 : previous_level;
  wire [3:0] level = (level_pass < level_bound) ? level_pass : level_bound;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      previous_level <= 4'd15;
      zero_pending <= 1'b0;
      rec_valid <= 1'b0;
      rec_pass <= 1'b0;
      rec_end <= 1'b0;
      rec_length <= 12'd0;
      rec_level <= 4'd0;
      rec_passes <= 5'd0;
      rec_plane <= 4'd0;
      block_overflow <= 1'b0;
    end else if (rate_valid) begin
      zero_pending <= zero_pending | zero_block;
      rec_valid <= 1'b1;
      rec_plane <= rate_top;
      block_overflow <= rate_over;
      if (rate_over) begin
        rec_pass <= 1'b0;
        rec_end <= 1'b1;
        rec_length <= rate_kept;
        rec_level <= 4'd0;
        rec_passes <= rate_number;
      end else begin
        previous_level <= level;
        rec_pass <= 1'b1;
        rec_end <= rate_last;
        rec_length <= rate_length;
        rec_level <= level;
        rec_passes <= rate_number + 5'd1;
      end
    end else if (zero_pending || zero_block) begin
      zero_pending <= 1'b0;
      rec_valid <= 1'b1;
      rec_pass <= 1'b0;
      rec_end <= 1'b1;
      rec_length <= 12'd0;
      rec_level <= 4'd0;
      rec_passes <= 5'd0;
      rec_plane <= 4'd0;
      block_overflow <= 1'b0;
    end else begin
      rec_valid <= 1'b0;
      block_overflow <= 1'b0;
    end
  end

endmodule
