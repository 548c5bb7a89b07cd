module modeler_sign (
  input wire         core_clk,
  input wire         core_rst_n,
  input wire         block_start,
  input wire         pass_start,
  input wire [1:0]   pass_kind,
  input wire [3:0]   pass_plane,
  input wire         pass_last,
  input wire         pass_first,
  input wire [63:0]  word_mask,
  input wire [63:0]  coded_tag,
  input wire [63:0]  state_read_data,
  input wire [63:0]  tile_read_data,
  input wire [5:0]   fifo_count
);

  wire        state_read;
  wire [5:0]  state_read_address;
  wire        state_write;
  wire [5:0]  state_write_address;
  wire [63:0] state_write_data;

  ebc_modeler modeler (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .block_start (block_start),
    .pass_start (pass_start), .pass_kind (pass_kind), .pass_plane (pass_plane), .pass_last (pass_last),
    .pass_first (pass_first), .word_mask (word_mask), .coded_tag (coded_tag),
    .pass_done (), .busy (), .blocked (),
    .state_read (state_read), .state_read_address (state_read_address), .state_read_data (state_read_data),
    .state_write (state_write), .state_write_address (state_write_address), .state_write_data (state_write_data),
    .tile_read_enable (), .tile_read_address (), .tile_read_data (tile_read_data),
    .push_count (), .push_data (), .fifo_count (fifo_count)
  );

  // a pass-state word holds a sign bit only with its sigma bit
  function automatic signs_held(input [63:0] word);
    integer position;
    begin
      signs_held = 1'b1;
      for (position = 0; position < 16; position = position + 1) begin
        if (word[4*position+1] && !word[4*position]) begin
          signs_held = 1'b0;
        end
      end
    end
  endfunction

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end

    // the register file returns words that state_write wrote, asserted below; a word left from before is read
    // only in a block's first pass, which discards it
`ifndef NO_READ_RULE
    if (modeler.in_flight && !modeler.first) begin
      assume (signs_held(state_read_data));
    end
`endif
  end

  always @(*) begin
    if (started && core_rst_n) begin
      // the context's slots and new state are taken only while a column is processed
      if (modeler.processing) begin
        assert (!(modeler.u_context.left_sign & ~modeler.u_context.left_sigma));
      end
      if (state_write) begin
        assert (signs_held(state_write_data));
      end
    end
  end

  // the same rule on every register that feeds the context, so that the proof is inductive
  function automatic pairs_held(input [7:0] pair);
    pairs_held = !(pair[7:4] & ~pair[3:0]);
  endfunction

  function automatic neighbourhood_held(input [35:0] neighbourhood);
    neighbourhood_held = signs_held({48'd0, neighbourhood[35:20]}) && pairs_held(neighbourhood[19:12]) &&
                         pairs_held(neighbourhood[11:4]) && !(neighbourhood[3] && !neighbourhood[1]);
  endfunction

  integer index;

  always @(*) begin
    if (started && core_rst_n) begin
      assert ({1'b0, modeler.u_window.queue_count} + {3'd0, modeler.in_flight} <= 4'd4);
      assert (modeler.u_window.tail == modeler.u_window.head + modeler.u_window.queue_count[1:0]);
      assert (signs_held(modeler.u_window.cur_data));
      assert (pairs_held(modeler.u_window.previous_column3));
      assert (pairs_held(modeler.u_window.following_column0));
      assert (!(modeler.u_window.write_back_data[13] && !modeler.u_window.write_back_data[12]));
      for (index = 0; index < 4; index = index + 1) begin
        assert (!(modeler.u_window.cur_above_bits[4*index+3] && !modeler.u_window.cur_above_bits[4*index+1]));
        if (index < modeler.u_window.queue_count) begin
          assert (signs_held(modeler.u_window.queue_data[modeler.u_window.head + index[1:0]]));
        end
      end
      for (index = 0; index < 7; index = index + 1) begin
        assert (!(modeler.u_window.line_sign[index] & ~modeler.u_window.line_sigma[index]));
      end
      for (index = 0; index < 64; index = index + 1) begin
        assert (pairs_held(modeler.u_window.edge_first[index]));
        assert (pairs_held(modeler.u_window.edge_last[index]));
      end
      if (modeler.selected) begin
        assert (neighbourhood_held(modeler.selected_taken));
        if (modeler.selected_follows) begin
          assert (pairs_held(modeler.selected_left));
        end
      end
    end
  end

endmodule
