module ebc_window (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         block_start,

  input  wire         read_valid,
  input  wire [5:0]   read_word,
  input  wire [63:0]  read_data,
  input  wire         read_zero,
  input  wire         read_coded_valid,
  output reg  [2:0]   queue_count,

  input  wire         advance,
  input  wire         retire,
  input  wire         update,
  input  wire [1:0]   update_column,
  input  wire [15:0]  update_state,

  output reg          cur_valid,
  output reg  [5:0]   cur_word,
  output wire         next_valid,
  output wire [5:0]   next_word,
  output wire [143:0] cur_neighbourhood,
  output wire [143:0] next_neighbourhood,

  output reg          write_back,
  output reg  [5:0]   write_back_word,
  output reg  [63:0]  write_back_data
);

  // coded bits of a word belong to the current plane only while its tag is set
  localparam [63:0] CODED_BITS = 64'h4444_4444_4444_4444;

  wire [63:0] captured = read_zero ? 64'd0 : read_coded_valid ? read_data : (read_data & ~CODED_BITS);

  // word queue ahead of the current word
  reg [5:0]  queue_word [0:3];
  reg [63:0] queue_data [0:3];
  reg [1:0]  head;
  reg [1:0]  tail;

  wire pop = advance;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, read_valid};
      queue_count <= queue_count + {2'b00, read_valid} - {2'b00, pop};
    end
  end

  always @(posedge core_clk) begin
    if (read_valid) begin
      queue_word[tail] <= read_word;
      queue_data[tail] <= captured;
    end
  end

  assign next_valid = queue_count != 3'd0;
  assign next_word = queue_word[head];

  wire [63:0] next_data = queue_data[head];

  // current word, with the column just processed merged in
  reg  [63:0] cur_data;
  reg  [7:0]  previous_column3;
  reg  [7:0]  following_column0;
  wire [63:0] merged;
  wire [7:0]  next_left_halo;
  wire [7:0]  next_right_halo;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : merge
      assign merged[16*column +: 16] = (update & (update_column == column)) ? update_state : cur_data[16*column +: 16];
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_valid <= 1'b0;
      cur_word <= 6'd0;
      cur_data <= 64'd0;
      previous_column3 <= 8'd0;
      following_column0 <= 8'd0;
    end else if (advance) begin
      cur_valid <= 1'b1;
      cur_word <= next_word;
      cur_data <= next_data;
      previous_column3 <= next_left_halo;
      following_column0 <= next_right_halo;
    end else begin
      if (retire) begin
        cur_valid <= 1'b0;
      end
      cur_data <= merged;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_back <= 1'b0;
      write_back_word <= 6'd0;
      write_back_data <= 64'd0;
    end else begin
      write_back <= cur_valid & (advance | retire);
      write_back_word <= cur_word;
      write_back_data <= merged;
    end
  end

  // bottom rows of stripes 0 to 6 for the stripe below, written as a word leaves the window
  reg [31:0] line_sigma [0:6];
  reg [31:0] line_sign [0:6];

  integer stripe;
  integer index;

  always @(posedge core_clk) begin
    if (!core_rst_n | block_start) begin
      for (stripe = 0; stripe < 7; stripe = stripe + 1) begin
        line_sigma[stripe] <= 32'd0;
        line_sign[stripe] <= 32'd0;
      end
    end else if (cur_valid & (advance | retire) & (cur_word[5:3] != 3'd7)) begin
      for (index = 0; index < 4; index = index + 1) begin
        line_sigma[cur_word[5:3]][4*cur_word[2:0] + index] <= merged[16*index + 12];
        line_sign[cur_word[5:3]][4*cur_word[2:0] + index] <= merged[16*index + 13];
      end
    end
  end

  // first and last column of every word, so that words without members need not be read
  reg [7:0] edge_first [0:63];
  reg [7:0] edge_last [0:63];

  integer word;

  always @(posedge core_clk) begin
    if (!core_rst_n | block_start) begin
      for (word = 0; word < 64; word = word + 1) begin
        edge_first[word] <= 8'd0;
        edge_last[word] <= 8'd0;
      end
    end else if (write_back) begin
      edge_first[write_back_word] <= column_sigma_sign(write_back_data[15:0]);
      edge_last[write_back_word] <= column_sigma_sign(write_back_data[63:48]);
    end
  end

  // neighbourhoods: state, left and right sigma and sign, three sigma above and the sign above
  function [7:0] column_sigma_sign;
    input [15:0] state;
    begin
      column_sigma_sign = {state[13], state[9], state[5], state[1], state[12], state[8], state[4], state[0]};
    end
  endfunction

  function [3:0] above_bits;
    input [2:0]  stripe_of_word;
    input [2:0]  word_in_stripe;
    input [1:0]  column_in_word;
    input [223:0] sigma_lines;
    input [223:0] sign_lines;
    reg   [33:0] padded_sigma;
    reg   [31:0] sign_row;
    reg   [5:0]  position;
    reg   [2:0]  stripe_above;
    begin
      stripe_above = stripe_of_word - 3'd1;
      if (stripe_of_word == 3'd0) begin
        above_bits = 4'd0;
      end else begin
        padded_sigma = {1'b0, sigma_lines[32*stripe_above +: 32], 1'b0};
        sign_row = sign_lines[32*stripe_above +: 32];
        position = {1'b0, word_in_stripe, column_in_word};
        above_bits = {sign_row[position[4:0]], padded_sigma[position +: 3]};
      end
    end
  endfunction

  wire [223:0] sigma_lines = {line_sigma[6], line_sigma[5], line_sigma[4], line_sigma[3],
                              line_sigma[2], line_sigma[1], line_sigma[0]};
  wire [223:0] sign_lines = {line_sign[6], line_sign[5], line_sign[4], line_sign[3],
                             line_sign[2], line_sign[1], line_sign[0]};

  // the next word may lie below the current one, whose bottom row is not in the lines yet
  wire [3:0]   merged_bottom = {merged[60], merged[44], merged[28], merged[12]};
  reg  [55:0]  cur_line_word;
  wire [3:0]   merged_bottom_sign = {merged[61], merged[45], merged[29], merged[13]};
  wire [223:0] next_sigma_lines;
  wire [223:0] next_sign_lines;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_line_word <= 56'd0;
    end else if (advance) begin
      cur_line_word <= (next_word[5:3] != 3'd7) ? (56'd1 << next_word) : 56'd0;
    end else if (retire) begin
      cur_line_word <= 56'd0;
    end
  end

  genvar line_word;
  generate
    for (line_word = 0; line_word < 56; line_word = line_word + 1) begin : bottom
      assign next_sigma_lines[4*line_word +: 4] = cur_line_word[line_word] ? merged_bottom :
                                                  sigma_lines[4*line_word +: 4];
      assign next_sign_lines[4*line_word +: 4] = cur_line_word[line_word] ? merged_bottom_sign :
                                                 sign_lines[4*line_word +: 4];
    end
  endgenerate

  // the stripe above a word is complete before the word enters the window, so its bits are taken then
  wire [15:0] next_above_bits;
  reg  [15:0] cur_above_bits;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cur_above_bits <= 16'd0;
    end else if (advance) begin
      cur_above_bits <= next_above_bits;
    end
  end

  // the word before the next one is either the current word or one not visited in this pass
  wire       next_follows = cur_valid & (next_word == cur_word + 6'd1);
  wire [7:0] cur_left_halo = previous_column3;
  wire [7:0] cur_right_halo = following_column0;
  assign next_left_halo = (next_word[2:0] == 3'd0) ? 8'd0 :
                              next_follows ? column_sigma_sign(merged[63:48]) : edge_last[next_word - 6'd1];
  assign next_right_halo = (next_word[2:0] != 3'd7) ? edge_first[next_word + 6'd1] : 8'd0;

  generate
    for (column = 0; column < 4; column = column + 1) begin : bundle
      wire [7:0] cur_left;
      wire [7:0] cur_right;
      wire [7:0] next_left;
      wire [7:0] next_right;

      if (column == 0) begin : first
        assign cur_left = cur_left_halo;
        assign next_left = next_left_halo;
      end else begin : inner_left
        assign cur_left = column_sigma_sign(cur_data[16*column-16 +: 16]);
        assign next_left = column_sigma_sign(next_data[16*column-16 +: 16]);
      end

      if (column == 3) begin : last
        assign cur_right = cur_right_halo;
        assign next_right = next_right_halo;
      end else begin : inner_right
        assign cur_right = column_sigma_sign(cur_data[16*column+16 +: 16]);
        assign next_right = column_sigma_sign(next_data[16*column+16 +: 16]);
      end

      wire [3:0] cur_above = cur_above_bits[4*column +: 4];
      wire [3:0] next_above = above_bits(next_word[5:3], next_word[2:0], column, next_sigma_lines, next_sign_lines);

      assign next_above_bits[4*column +: 4] = next_above;

      assign cur_neighbourhood[36*column +: 36] = {cur_data[16*column +: 16], cur_left, cur_right, cur_above};
      assign next_neighbourhood[36*column +: 36] = {next_data[16*column +: 16], next_left, next_right, next_above};
    end
  endgenerate

endmodule
