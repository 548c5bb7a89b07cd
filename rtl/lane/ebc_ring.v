module ebc_ring (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        in_valid,
  input  wire [2:0]  in_count,
  input  wire [31:0] in_bytes,
  input  wire        in_end,
  output wire        in_ready,

  input  wire        cut_valid,
  input  wire [11:0] cut_bytes,
  input  wire        drain_req,
  input  wire [63:0] drain_data_in,
  input  wire        drain_valid_in,
  output reg  [63:0] drain_data_out,
  output reg         drain_valid_out,

  output wire        active
);

  // block being written
  reg [8:0]  write_start;
  reg [11:0] write_offset;
  reg [23:0] pack_data;

  wire [1:0] pack_count = write_offset[1:0];
  wire [8:0] word_index = {write_start[7:0], 1'b0} + write_offset[10:2];

  // write buffer, drained into the SRAMs whenever no drain read takes them
  wire        buffer_push;
  wire [40:0] buffer_push_data;
  wire        buffer_pop;
  wire [40:0] buffer_head;
  wire        buffer_empty;
  wire        buffer_full;

  ebc_mq_queue #(.WIDTH(41)) u_buffer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (buffer_push),
    .push_data  (buffer_push_data),
    .pop        (buffer_pop),
    .head       (buffer_head),
    .empty      (buffer_empty),
    .full       (buffer_full)
  );

  // start rows of the finished blocks still held, oldest first
  wire       block_push;
  wire       block_pop;
  wire [8:0] block_head;
  wire       block_empty;
  wire       block_full;

  ebc_mq_queue #(.WIDTH(9)) u_blocks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (block_push),
    .push_data  (write_start),
    .pop        (block_pop),
    .head       (block_head),
    .empty      (block_empty),
    .full       (block_full)
  );

  // rows to drain for each cut not yet drained
  wire [8:0] cut_rows = cut_bytes[11:3] + {8'd0, |cut_bytes[2:0]};
  wire       cut_pop;
  wire [8:0] cut_head;
  wire       cut_empty;
  wire       cut_full;

  ebc_mq_queue #(.WIDTH(9)) u_cuts (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (cut_valid),
    .push_data  (cut_rows),
    .pop        (cut_pop),
    .head       (cut_head),
    .empty      (cut_empty),
    .full       (cut_full)
  );

  // room up to the oldest held block, for the last byte this transfer can keep
  wire [8:0]  tail = block_empty ? write_start : block_head;
  wire [11:0] last_offset = (write_offset > 12'd2044) ? 12'd2047 : write_offset + 12'd3;
  wire [8:0]  last_row = write_start + last_offset[11:3];
  wire [8:0]  rows_held = last_row - tail;
  wire        room = write_offset[11] | ~rows_held[8];

  // bytes beyond 2048 are dropped
  wire [11:0] space = 12'd2048 - write_offset;
  wire [2:0]  kept = (space < {9'd0, in_count}) ? space[2:0] : in_count;
  wire [31:0] kept_bytes = in_bytes & ~(32'hFFFFFFFF << {kept, 3'b000});
  wire [55:0] window = ({24'd0, kept_bytes} << {pack_count, 3'b000}) | {32'd0, pack_data};
  wire        word_full = {1'b0, pack_count} + kept >= 3'd4;

  // closing a block: pad its last row, let the buffer empty, then take the end
  wire pad_word = in_valid & in_end & ((pack_count != 2'd0) | write_offset[2]);
  wire close = in_valid & in_end & ~pad_word & buffer_empty & ~block_full;

  assign in_ready = in_end ? close : (~buffer_full & room);

  wire accept_bytes = in_valid & ~in_end & in_ready;

  assign buffer_push = (accept_bytes & word_full) | (pad_word & ~buffer_full);
  assign buffer_push_data = {word_index, (pad_word ? {8'd0, pack_data} : window[31:0])};
  assign block_push = close;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_start <= 9'd0;
      write_offset <= 12'd0;
      pack_data <= 24'd0;
    end else if (close) begin
      write_start <= write_start + write_offset[11:3];
      write_offset <= 12'd0;
      pack_data <= 24'd0;
    end else if (pad_word && !buffer_full) begin
      write_offset <= {write_offset[11:2], 2'b00} + 12'd4;
      pack_data <= 24'd0;
    end else if (accept_bytes) begin
      write_offset <= write_offset + {9'd0, kept};
      pack_data <= word_full ? window[55:32] : window[23:0];
    end
  end

  // drain of the oldest block
  reg [8:0] drain_index;
  reg       drain_read;

  wire [7:0] drain_row = block_head[7:0] + drain_index[7:0];
  wire       drain_last = drain_req & (drain_index + 9'd1 == cut_head);
  wire       free_empty = ~cut_empty & ~block_empty & (cut_head == 9'd0);

  assign cut_pop = drain_last | free_empty;
  assign block_pop = cut_pop;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_index <= 9'd0;
      drain_read <= 1'b0;
    end else begin
      drain_read <= drain_req;
      if (drain_last) begin
        drain_index <= 9'd0;
      end else if (drain_req) begin
        drain_index <= drain_index + 9'd1;
      end
    end
  end

  // SRAMs, even words in one and odd words in the other
  assign buffer_pop = ~buffer_empty & ~drain_req;

  wire [31:0] even_read_data;
  wire [31:0] odd_read_data;

  ebc_ram_256x32 u_even (
    .clk        (core_clk),
    .enable     (drain_req | (buffer_pop & ~buffer_head[32])),
    .write      (~drain_req),
    .address    (drain_req ? drain_row : buffer_head[40:33]),
    .write_data (buffer_head[31:0]),
    .read_data  (even_read_data)
  );

  ebc_ram_256x32 u_odd (
    .clk        (core_clk),
    .enable     (drain_req | (buffer_pop & buffer_head[32])),
    .write      (~drain_req),
    .address    (drain_req ? drain_row : buffer_head[40:33]),
    .write_data (buffer_head[31:0]),
    .read_data  (odd_read_data)
  );

  // drain stage of the row bus
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_data_out <= 64'd0;
      drain_valid_out <= 1'b0;
    end else begin
      drain_data_out <= drain_data_in | (drain_read ? {odd_read_data, even_read_data} : 64'd0);
      drain_valid_out <= drain_valid_in | drain_read;
    end
  end

  assign active = ~buffer_empty | drain_read | free_empty;

endmodule
