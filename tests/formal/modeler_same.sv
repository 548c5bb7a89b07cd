module modeler_same (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         load_done,
  input wire         block_ready,
  input wire [14:0]  block_magnitude_or,
  input wire [3:0]   block_plane_limit,
  input wire         backend_stalled,
  input wire         block_end,
  input wire         backend_empty,
  input wire         cut_valid,
  input wire [11:0]  cut_bytes,
  input wire         drain_req,
  input wire         ring_active,

  input wire [63:0]  state_read_data,
  input wire [63:0]  tile_read_data,
  input wire [5:0]   fifo_count
);

  wire        block_start;
  wire        pass_start;
  wire [1:0]  pass_kind;
  wire [3:0]  pass_plane;
  wire        pass_last;
  wire        pass_first;
  wire [63:0] word_mask;
  wire [63:0] coded_tag;

  // outputs of both modelers
  wire        pass_done [0:1];
  wire        busy [0:1];
  wire        blocked [0:1];
  wire        state_read [0:1];
  wire [5:0]  state_read_address [0:1];
  wire        state_write [0:1];
  wire [5:0]  state_write_address [0:1];
  wire [63:0] state_write_data [0:1];
  wire        tile_read_enable [0:1];
  wire [7:0]  tile_read_address [0:1];
  wire [2:0]  push_count [0:1];
  wire [71:0] push_data [0:1];

  // the lane's controller drives both copies and sees the original only
  ebc_lane_ctrl ctrl (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .load_done (load_done), .block_ready (block_ready), .block_magnitude_or (block_magnitude_or),
    .block_plane_limit (block_plane_limit), .block_release (),
    .block_start (block_start), .block_zero (),
    .pass_start (pass_start), .pass_kind (pass_kind), .pass_plane (pass_plane), .pass_last (pass_last),
    .pass_first (pass_first), .word_mask (word_mask), .coded_tag (coded_tag), .pass_done (pass_done[0]),
    .state_write (state_write[0]), .state_write_address (state_write_address[0]),
    .state_write_data (state_write_data[0]),
    .modeler_busy (busy[0]), .modeler_blocked (blocked[0]), .backend_stalled (backend_stalled),
    .block_end (block_end), .backend_empty (backend_empty), .cut_valid (cut_valid), .cut_bytes (cut_bytes),
    .drain_req (drain_req), .ring_active (ring_active),
    .status_active (), .status_coding ()
  );

`define MODELER_PORTS(n, kind, plane, last, first) \
    .core_clk (core_clk), .core_rst_n (core_rst_n), .block_start (block_start), \
    .pass_start (pass_start), .pass_kind (kind), .pass_plane (plane), .pass_last (last), \
    .pass_first (first), .word_mask (word_mask), .coded_tag (coded_tag), \
    .pass_done (pass_done[n]), .busy (busy[n]), .blocked (blocked[n]), \
    .state_read (state_read[n]), .state_read_address (state_read_address[n]), .state_read_data (state_read_data), \
    .state_write (state_write[n]), .state_write_address (state_write_address[n]), \
    .state_write_data (state_write_data[n]), \
    .tile_read_enable (tile_read_enable[n]), .tile_read_address (tile_read_address[n]), \
    .tile_read_data (tile_read_data), \
    .push_count (push_count[n]), .push_data (push_data[n]), .fifo_count (fifo_count)

  ebc_modeler original (`MODELER_PORTS(0, pass_kind, pass_plane, pass_last, pass_first));
  ebc_modeler_mutant mutant (`MODELER_PORTS(1, pass_kind, pass_plane, pass_last, pass_first));

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // outputs, and a single check of all, which pdr proves as one property
  reg same;
  reg held;

  always @(*) begin
    same = 1'b1;
    same = same && (pass_done[0] == pass_done[1]);
    same = same && (busy[0] == busy[1]);
    same = same && (blocked[0] == blocked[1]);
    same = same && (state_read[0] == state_read[1]);
    same = same && (state_read_address[0] == state_read_address[1]);
    same = same && (state_write[0] == state_write[1]);
    same = same && (state_write_address[0] == state_write_address[1]);
    same = same && (state_write_data[0] == state_write_data[1]);
    same = same && (tile_read_enable[0] == tile_read_enable[1]);
    // the tile store ignores the address of a cycle without a read, and the address then comes from a
    // word queue entry that holds no word, which is not the same in the two copies
    same = same && (!tile_read_enable[0] || tile_read_address[0] == tile_read_address[1]);
    same = same && (push_count[0] == push_count[1]);
    same = same && (push_data[0] == push_data[1]);
  end

  // the copies hold the same state; words are left to read only in a pass, and then one is in flight or queued
  wire idle = !original.pass_running && (original.remaining == 64'd0) && !original.in_flight &&
              (original.u_window.queue_count == 3'd0) && !original.u_window.cur_valid && !original.selected &&
              !original.bubble;
  wire fields_equal = (original.kind == mutant.kind) && (original.plane == mutant.plane) &&
                      (original.last == mutant.last) && (original.first == mutant.first);
  wire fields_from_ctrl = (original.kind == pass_kind) && (original.plane == pass_plane) &&
                          (original.last == pass_last) && (original.first == pass_first);

  integer index;

  always @(*) begin
    held = 1'b1;
    held = held && (original.pass_running || idle);
    held = held && (!original.pass_running || ((ctrl.state == 3'd3) && !pass_start && fields_equal && fields_from_ctrl));
    held = held && (!pass_start || ((ctrl.state == 3'd3) && !original.pass_running));
    held = held && fields_equal;
    held = held && ((ctrl.state != 3'd2) || !original.pass_running);
    held = held && ((original.remaining == 64'd0) || original.pass_running);
    held = held && ((original.remaining == 64'd0) || original.in_flight || (original.u_window.queue_count != 3'd0));

    held = held && (original.pass_running == mutant.pass_running);
    held = held && (original.remaining == mutant.remaining);
    held = held && (original.in_flight == mutant.in_flight);
    held = held && (original.in_flight_word == mutant.in_flight_word);
    held = held && (original.room == mutant.room);
    held = held && (original.selected == mutant.selected);
    held = held && (original.selected_follows == mutant.selected_follows);
    held = held && (original.bubble == mutant.bubble);
    held = held && (original.weight == mutant.weight);
    held = held && (original.weight_step == mutant.weight_step);
    held = held && (original.slot_valid == mutant.slot_valid);
    held = held && (original.slot_data == mutant.slot_data);
    held = held && (original.pushed_count == mutant.pushed_count);
    held = held && (original.pushed_data == mutant.pushed_data);
    // a column is taken from a queue entry that may hold no word, which differs between the copies, so the
    // selection is compared only once a column is selected
    if (original.selected) begin
      held = held && (original.selected_column == mutant.selected_column);
      held = held && (original.selected_taken == mutant.selected_taken);
      if (original.selected_follows) begin
        held = held && (original.selected_left == mutant.selected_left);
      end
    end

    held = held && (original.u_window.head == mutant.u_window.head);
    held = held && (original.u_window.tail == mutant.u_window.tail);
    held = held && (original.u_window.queue_count == mutant.u_window.queue_count);
    held = held && ({1'b0, original.u_window.queue_count} + {3'd0, original.in_flight} <= 4'd4);
    held = held && (original.u_window.tail == original.u_window.head + original.u_window.queue_count[1:0]);
    for (index = 0; index < 4; index = index + 1) begin
      if (index < original.u_window.queue_count) begin
        held = held && (original.u_window.queue_word[original.u_window.head + index[1:0]] ==
                mutant.u_window.queue_word[original.u_window.head + index[1:0]]);
        held = held && (original.u_window.queue_data[original.u_window.head + index[1:0]] ==
                mutant.u_window.queue_data[original.u_window.head + index[1:0]]);
      end
    end
    held = held && (original.u_window.cur_valid == mutant.u_window.cur_valid);
    held = held && (original.u_window.cur_word == mutant.u_window.cur_word);
    held = held && (original.u_window.cur_data == mutant.u_window.cur_data);
    held = held && (original.u_window.previous_column3 == mutant.u_window.previous_column3);
    held = held && (original.u_window.following_column0 == mutant.u_window.following_column0);
    held = held && (original.u_window.write_back == mutant.u_window.write_back);
    held = held && (original.u_window.write_back_word == mutant.u_window.write_back_word);
    held = held && (original.u_window.write_back_data == mutant.u_window.write_back_data);
    held = held && (original.u_window.cur_line_word == mutant.u_window.cur_line_word);
    held = held && (original.u_window.cur_above_bits == mutant.u_window.cur_above_bits);
    for (index = 0; index < 7; index = index + 1) begin
      held = held && (original.u_window.line_sigma[index] == mutant.u_window.line_sigma[index]);
      held = held && (original.u_window.line_sign[index] == mutant.u_window.line_sign[index]);
    end
    for (index = 0; index < 64; index = index + 1) begin
      held = held && (original.u_window.edge_first[index] == mutant.u_window.edge_first[index]);
      held = held && (original.u_window.edge_last[index] == mutant.u_window.edge_last[index]);
    end
  end

  always @(*) begin
    if (started && core_rst_n) begin
      assert (same && held);
    end
  end

endmodule
