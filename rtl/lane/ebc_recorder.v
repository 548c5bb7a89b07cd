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

  wire [12:0] truncation = pass_last ? {1'b0, flush_length} : {1'b0, pass_bytes} + 13'd3;
  wire        over = truncation > 13'd2048;
  wire        first = pass_count == 5'd0;

  reg [3:0] weight_msb;
  integer i;

  always @(*) begin
    weight_msb = 4'd0;
    for (i = 0; i < 12; i = i + 1) begin
      if (pass_weight[i]) begin
        weight_msb = i[3:0];
      end
    end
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
    rate_bit = 4'd0;
    for (i = 0; i < 12; i = i + 1) begin
      if (rate[i]) begin
        rate_bit = i[3:0];
      end
    end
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

  wire signed [7:0] slope = $signed({3'b000, rate_plane, 1'b0}) + $signed({4'b0000, rate_weight_msb})
                          - $signed({4'b0000, rate_msb}) - 8'sd8;
  wire [3:0] slope_clamped = slope[7] ? 4'd0 : (slope > 8'sd15) ? 4'd15 : slope[3:0];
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
