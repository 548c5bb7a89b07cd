module ring_start (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         in_valid,
  input wire [2:0]   in_count,
  input wire [31:0]  in_bytes,
  input wire         in_end,
  input wire         cut_valid,
  input wire [11:0]  cut_bytes,
  input wire         drain_req,
  input wire [63:0]  drain_data_in,
  input wire         drain_valid_in,

  input wire [7:0]   row
);

  wire        in_ready [0:1];
  wire [63:0] drain_data_out [0:1];
  wire        drain_valid_out [0:1];
  wire        active [0:1];

`define RING_PORTS(n) \
    .core_clk (core_clk), .core_rst_n (core_rst_n), \
    .in_valid (in_valid), .in_count (in_count), .in_bytes (in_bytes), .in_end (in_end), \
    .in_ready (in_ready[n]), .cut_valid (cut_valid), .cut_bytes (cut_bytes), .drain_req (drain_req), \
    .drain_data_in (drain_data_in), .drain_valid_in (drain_valid_in), \
    .drain_data_out (drain_data_out[n]), .drain_valid_out (drain_valid_out[n]), .active (active[n])

  ebc_ring original (`RING_PORTS(0));
  ebc_ring_mutant mutant (`RING_PORTS(1));

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  // blocks as the lane and the top hand them to the ring: bytes while coding, the close, one cut, its drain
  // requests, and a cycle in which the lane counts the last of them before the next block may start
  localparam CODING = 2'd0;
  localparam CLOSED = 2'd1;
  localparam CUT = 2'd2;
  localparam SETTLE = 2'd3;

  reg [1:0]  phase;
  reg [11:0] length;
  reg [8:0]  rows_left;

  wire [8:0] cut_rows = cut_bytes[11:3] + {8'd0, |cut_bytes[2:0]};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= CODING;
      length <= 12'd0;
      rows_left <= 9'd0;
    end else begin
      case (phase)
        CODING: begin
          if (in_valid && in_end && in_ready[0]) begin
            phase <= CLOSED;
            length <= original.write_offset;
          end
        end
        CLOSED: begin
          if (cut_valid) begin
            phase <= (cut_rows == 9'd0) ? SETTLE : CUT;
            rows_left <= cut_rows;
          end
        end
        CUT: begin
          if (drain_req) begin
            rows_left <= rows_left - 9'd1;
            if (rows_left == 9'd1) begin
              phase <= SETTLE;
            end
          end
        end
        default: begin
          phase <= CODING;
        end
      endcase
    end
  end

`ifndef EARLY_BYTES
  always @(*) begin
    if (started && core_rst_n) begin
      assume (!in_valid || (phase == CODING));
    end
  end
`endif

  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end else if (core_rst_n) begin
      assume (in_count <= 3'd4);
      assume (!cut_valid || ((phase == CLOSED) && (cut_bytes <= length)));
      assume (!drain_req || (phase == CUT));
    end
  end

  // one row of a block, at a place held from the start, stands for every row
  reg [7:0] row_before;

  always @(posedge core_clk) begin
    row_before <= row;
  end

  always @(*) begin
    if (started) begin
      assume (row == row_before);
    end
  end

  // the row of the block that a drain read took, and of the word on the drain output
  reg [8:0] read_row;
  reg       output_own;
  reg [8:0] output_row;

  always @(posedge core_clk) begin
    read_row <= original.drain_index;
    output_own <= original.drain_read;
    output_row <= read_row;
  end

  // both rings hold the block at its own start row
  wire [8:0] start_offset = original.write_start - mutant.write_start;
  wire [8:0] original_base = original.block_empty ? original.write_start : original.block_head;
  wire [8:0] mutant_base = mutant.block_empty ? mutant.write_start : mutant.block_head;
  wire [7:0] original_row = original_base[7:0] + row;
  wire [7:0] mutant_row = mutant_base[7:0] + row;

  wire [31:0] original_even = original.u_even.u_macro.memory[original_row];
  wire [31:0] original_odd = original.u_odd.u_macro.memory[original_row];
  wire [31:0] mutant_even = mutant.u_even.u_macro.memory[mutant_row];
  wire [31:0] mutant_odd = mutant.u_odd.u_macro.memory[mutant_row];

  // words of the block already in the SRAMs
  wire [9:0] written = original.write_offset[11:2] - {7'd0, original.u_buffer.count};
  wire [9:0] even_word = {1'b0, row, 1'b0};
  wire [8:0] rows = length[11:3];

  // the mutant's next start row while a block is held
`ifdef START_HIGH
  wire [8:0] mutant_next = mutant.block_head + (rows | 9'h080);
`elsif START_BIT
  wire [8:0] mutant_next = (mutant.block_head + rows) & 9'h1fd;
`else
  wire [8:0] mutant_next = mutant.block_head + (rows & 9'h1bf);
`endif

  integer index;

  always @(*) begin
    if (started && core_rst_n) begin
`ifdef START_BIT
      assert (!in_valid || (in_ready[0] == in_ready[1]));
`else
      assert (in_ready[0] == in_ready[1]);
`endif
      assert (drain_valid_out[0] == drain_valid_out[1]);
      assert (active[0] == active[1]);
`ifdef EARLY_BYTES
      assert (drain_data_out[0] == drain_data_out[1]);
`else
      assert (!output_own || (output_row[7:0] != row) || (drain_data_out[0] == drain_data_out[1]));
      assert (output_own || (drain_data_out[0] == drain_data_out[1]));

      // write side
      assert (original.write_offset == mutant.write_offset);
      assert (original.pack_data == mutant.pack_data);
      assert (original.write_offset <= 12'd2048);
`ifndef START_BIT
      assert (start_offset[5:0] == 6'd0);
`endif

      // queues
      assert (original.u_buffer.count == mutant.u_buffer.count);
      assert (original.u_buffer.read_pointer == mutant.u_buffer.read_pointer);
      assert (original.u_buffer.write_pointer == mutant.u_buffer.write_pointer);
      assert (original.u_buffer.count <= 3'd1);
      assert (original.u_buffer.write_pointer == original.u_buffer.read_pointer + original.u_buffer.count[1:0]);
      assert (original.u_blocks.count == mutant.u_blocks.count);
      assert (original.u_blocks.read_pointer == mutant.u_blocks.read_pointer);
      assert (original.u_blocks.write_pointer == mutant.u_blocks.write_pointer);
      assert (original.u_blocks.write_pointer == original.u_blocks.read_pointer + original.u_blocks.count[1:0]);
      assert (original.u_cuts.count == mutant.u_cuts.count);
      assert (original.u_cuts.read_pointer == mutant.u_cuts.read_pointer);
      assert (original.u_cuts.write_pointer == mutant.u_cuts.write_pointer);
      assert (original.u_cuts.write_pointer == original.u_cuts.read_pointer + original.u_cuts.count[1:0]);
      assert (original.cut_empty || (original.cut_head == mutant.cut_head));
      assert (original.drain_index == mutant.drain_index);
      assert (original.drain_read == mutant.drain_read);

      // buffered words, each one word past the one before, the first just past the written words
      for (index = 0; index < 4; index = index + 1) begin
        if (index < original.u_buffer.count) begin
          assert (original.u_buffer.entry[original.u_buffer.read_pointer + index[1:0]][32:0] ==
                  mutant.u_buffer.entry[original.u_buffer.read_pointer + index[1:0]][32:0]);
          assert (original.u_buffer.entry[original.u_buffer.read_pointer + index[1:0]][40:33] -
                  mutant.u_buffer.entry[original.u_buffer.read_pointer + index[1:0]][40:33] == start_offset[7:0]);
          assert (original.u_buffer.entry[original.u_buffer.read_pointer + index[1:0]][40:32] ==
                  {original.write_start[7:0], 1'b0} + written[8:0] + index[8:0]);
        end
      end

      // phases of a block
      case (phase)
        CODING: begin
          assert (original.block_empty && original.cut_empty && (original.drain_index == 9'd0));
          assert (original.write_offset[11:2] >= {7'd0, original.u_buffer.count});
          assert ((even_word >= written) || (original_even == mutant_even));
          assert ((even_word + 10'd1 >= written) || (original_odd == mutant_odd));
        end
        CLOSED, CUT: begin
          assert ((original.u_blocks.count == 3'd1) && original.u_buffer.empty);
          assert ((original.write_offset == 12'd0) && (original.pack_data == 24'd0));
          assert ((length <= 12'd2048) && (length[2:0] == 3'd0));
          assert (original.write_start - original.block_head == rows);
          assert (mutant.write_start == mutant_next);
          assert (({1'b0, row} >= rows) || ((original_even == mutant_even) && (original_odd == mutant_odd)));
          if (phase == CLOSED) begin
            assert (original.cut_empty && (original.drain_index == 9'd0));
          end else begin
            assert ((original.u_cuts.count == 3'd1) && (original.cut_head <= rows));
            assert ((rows_left != 9'd0) && (rows_left <= original.cut_head) &&
                    (original.drain_index + rows_left == original.cut_head));
          end
        end
        default: begin
          assert (original.u_buffer.empty && (original.write_offset == 12'd0) && (original.drain_index == 9'd0));
          assert ((original.block_empty && original.cut_empty) ||
                  ((original.u_blocks.count == 3'd1) && (original.u_cuts.count == 3'd1) &&
                   (original.cut_head == 9'd0)));
        end
      endcase

      // a drain read of the row returns the same words in both rings
      assert (!original.drain_read || (read_row[7:0] != row) ||
              ((original.even_read_data == mutant.even_read_data) &&
               (original.odd_read_data == mutant.odd_read_data)));
`endif
    end
  end

endmodule
