module lane_end (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         load_done,
  input wire         block_ready,
  input wire [14:0]  block_magnitude_or,
  input wire [3:0]   block_plane_limit,
  input wire         cut_valid,
  input wire [11:0]  cut_bytes,
  input wire         drain_req,
  input wire         ring_active,
  input wire         ring_in_ready,
  input wire [63:0]  state_read_data,
  input wire [63:0]  tile_read_data,

  input wire         step_ready,
  input wire         retire,
  input wire         out_valid,
  input wire         coder_active,
  input wire         pass_valid,
  input wire         pass_last,
  input wire [3:0]   pass_plane,
  input wire [11:0]  pass_weight,
  input wire [11:0]  pass_bytes,
  input wire [11:0]  flush_length,
  input wire         free_valid
);

  localparam IDLE = 3'd0;
  localparam SETUP = 3'd1;
  localparam PASS_SETUP = 3'd2;
  localparam PASS_WAIT = 3'd3;
  localparam FINISH = 3'd4;
  localparam CLEANUP = 2'd2;

  // lane wiring as in the lane, with the coder's outputs free under the pass-end rule
  wire        block_start;
  wire        block_zero;
  wire        pass_start;
  wire [1:0]  pass_kind;
  wire [3:0]  control_plane;
  wire        control_last;
  wire        pass_first;
  wire [63:0] word_mask;
  wire [63:0] coded_tag;
  wire        pass_done;
  wire        modeler_busy;
  wire        modeler_blocked;
  wire        state_read;
  wire [5:0]  state_read_address;
  wire        state_write;
  wire [5:0]  state_write_address;
  wire [63:0] state_write_data;
  wire [2:0]  push_count;
  wire [71:0] push_data;
  wire [5:0]  fifo_count;
  wire        step_valid;
  wire [17:0] step_data;
  wire        rec_valid;
  wire        rec_end;
  reg         zero_close;

  wire backend_stalled = out_valid & !(ring_in_ready & !zero_close);
  wire backend_empty = (fifo_count == 6'd0) & !step_valid & !coder_active & !zero_close;

  ebc_lane_ctrl ctrl (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .load_done (load_done), .block_ready (block_ready), .block_magnitude_or (block_magnitude_or),
    .block_plane_limit (block_plane_limit), .block_release (),
    .block_start (block_start), .block_zero (block_zero),
    .pass_start (pass_start), .pass_kind (pass_kind), .pass_plane (control_plane), .pass_last (control_last),
    .pass_first (pass_first), .word_mask (word_mask), .coded_tag (coded_tag), .pass_done (pass_done),
    .state_write (state_write), .state_write_address (state_write_address),
    .state_write_data (state_write_data),
    .modeler_busy (modeler_busy), .modeler_blocked (modeler_blocked), .backend_stalled (backend_stalled),
    .block_end (rec_valid & rec_end), .backend_empty (backend_empty), .cut_valid (cut_valid),
    .cut_bytes (cut_bytes), .drain_req (drain_req), .ring_active (ring_active),
    .status_active (), .status_coding ()
  );

  ebc_modeler modeler (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .block_start (block_start),
    .pass_start (pass_start), .pass_kind (pass_kind), .pass_plane (control_plane), .pass_last (control_last),
    .pass_first (pass_first), .word_mask (word_mask), .coded_tag (coded_tag),
    .pass_done (pass_done), .busy (modeler_busy), .blocked (modeler_blocked),
    .state_read (state_read), .state_read_address (state_read_address), .state_read_data (state_read_data),
    .state_write (state_write), .state_write_address (state_write_address), .state_write_data (state_write_data),
    .tile_read_enable (), .tile_read_address (), .tile_read_data (tile_read_data),
    .push_count (push_count), .push_data (push_data), .fifo_count (fifo_count)
  );

  ebc_step_fifo fifo (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .push_count (push_count), .push_data (push_data), .count (fifo_count),
    .step_valid (step_valid), .step_data (step_data), .step_ready (step_ready)
  );

  // the run that must fail takes the recorder's pass ends from a free input, past the rule
`ifdef FREE_VALID
  wire recorded_valid = free_valid;
`else
  wire recorded_valid = pass_valid;
`endif

  ebc_recorder recorder (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .pass_valid (recorded_valid), .pass_last (pass_last), .pass_plane (pass_plane), .pass_weight (pass_weight),
    .pass_bytes (pass_bytes), .flush_length (flush_length), .zero_block (block_zero),
    .rec_valid (rec_valid), .rec_pass (), .rec_end (rec_end), .rec_length (), .rec_level (), .rec_passes (),
    .rec_plane (), .block_overflow ()
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      zero_close <= 1'b0;
    end else if (block_zero) begin
      zero_close <= 1'b1;
    end else if (ring_in_ready) begin
      zero_close <= 1'b0;
    end
  end

  // coder, proved by coder_end
  wire [2:0] held;
  wire [5:0] held_last;
  wire       dropping;

  pass_end_rule #(.ASSUMED(1)) rule (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .step_valid (step_valid), .step_ready (step_ready), .step_kind (step_data[17]), .step_last (step_data[16]),
    .retire (retire), .pass_valid (pass_valid), .pass_last (pass_last), .pass_bytes (pass_bytes),
    .active (coder_active), .held (held), .held_last (held_last), .dropping (dropping)
  );

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // pass end steps from the coder back to the modeler's step stage, oldest first; for each step, whether it is
  // a block's last and whether an older or a newer one is held
  wire step_end = step_valid && step_data[17];
  wire pushed_end = (push_count != 3'd0) && push_data[17];
  wire slot_end = modeler.slot_valid[0] && modeler.slot_data[17];

  reg [17:0] entry;
  reg [31:0] fifo_end;
  reg [31:0] fifo_last;
  reg [31:0] fifo_older;
  reg [31:0] fifo_newer;
  reg        fifo_any;
  reg        pushed_clean;
  reg        slots_clean;
  integer    position;

  always @(*) begin
    for (position = 0; position < 32; position = position + 1) begin
      entry = fifo.entry[fifo.read_pointer + position[4:0]];
      fifo_end[position] = (position < fifo_count) && entry[17];
      fifo_last[position] = entry[16];
    end
    fifo_older[0] = (held != 3'd0) || step_end;
    for (position = 1; position < 32; position = position + 1) begin
      fifo_older[position] = fifo_older[position-1] || fifo_end[position-1];
    end
    fifo_newer[31] = pushed_end || slot_end;
    for (position = 30; position >= 0; position = position - 1) begin
      fifo_newer[position] = fifo_newer[position+1] || fifo_end[position+1];
    end
    fifo_any = |fifo_end;

    pushed_clean = 1'b1;
    for (position = 1; position < 4; position = position + 1) begin
      if ((position < push_count) && push_data[18*position+17]) begin
        pushed_clean = 1'b0;
      end
    end
    slots_clean = 1'b1;
    for (position = 1; position < 5; position = position + 1) begin
      if (modeler.slot_valid[position] && modeler.slot_data[18*position+17]) begin
        slots_clean = 1'b0;
      end
    end
  end

  // one row for each place outside the FIFO: the coder's six, the output register, the push register and the
  // step stage
  reg [8:0] place_end;
  reg [8:0] place_last;
  reg [8:0] place_older;
  reg [8:0] place_newer;

  always @(*) begin
    for (position = 0; position < 6; position = position + 1) begin
      place_end[position] = position < held;
      place_last[position] = held_last[position];
      place_older[position] = position != 0;
      place_newer[position] = (position + 1 < held) || step_end || fifo_any || pushed_end || slot_end;
    end
    place_end[6] = step_end;
    place_last[6] = step_data[16];
    place_older[6] = held != 3'd0;
    place_newer[6] = fifo_any || pushed_end || slot_end;
    place_end[7] = pushed_end;
    place_last[7] = push_data[16];
    place_older[7] = (held != 3'd0) || step_end || fifo_any;
    place_newer[7] = slot_end;
    place_end[8] = slot_end;
    place_last[8] = modeler.slot_data[16];
    place_older[8] = (held != 3'd0) || step_end || fifo_any || pushed_end;
    place_newer[8] = 1'b0;
  end

  wire [40:0] every_end = {place_end, fifo_end};
  wire [40:0] every_last = {place_last, fifo_last};
  wire [40:0] every_older = {place_older, fifo_older};
  wire [40:0] every_newer = {place_newer, fifo_newer};

  wire [40:0] end_last = every_end & every_last;
  wire [40:0] end_plain = every_end & ~every_last;

  wire any_end = |every_end;
  // a last pass end lies only at either end of the row
  wire middle_clean = !(|(end_last & every_older & every_newer));
  wire single_last = !(|(end_plain | (every_end & (every_older | every_newer))));
  wire last_oldest = !(|(end_last & every_older));
  wire plain_newer = !(|(end_plain & ~every_newer));
  wire oldest_last = |(end_last & ~every_older);
  wire oldest_followed = |(end_last & ~every_older & every_newer);

  // block states
  wire passing = (ctrl.state == PASS_SETUP) || (ctrl.state == PASS_WAIT);
  wire coded_finish = (ctrl.state == FINISH) && (ctrl.planes_left != 4'd0);
  wire zero_finish = (ctrl.state == FINISH) && (ctrl.planes_left == 4'd0);
  wire between = (ctrl.state == IDLE) || (ctrl.state == SETUP);

  // a last pass end of the block before, which the byte stage drops
  wire old_last = oldest_followed || (oldest_last && !coded_finish);

  // the block's end record has been sent or is on its way
  wire ending = ctrl.end_seen || (rec_valid && rec_end) ||
                (recorder.rate_valid && (recorder.rate_over || recorder.rate_last)) ||
                (recorder.length_valid && (recorder.length_over || recorder.length_last)) ||
                (pass_valid && (pass_last || (pass_bytes > 12'd2044)));

  // step entries in the modeler's step stage and its push register, and the FIFO's fill
  wire [2:0] slot_count = modeler.slot_count;
  wire [6:0] filled = {1'b0, fifo_count} + {4'd0, push_count} + {4'd0, slot_count};

  wire modeler_idle = !modeler.pass_running && (modeler.remaining == 64'd0) && !modeler.in_flight &&
                      (modeler.u_window.queue_count == 3'd0) && !modeler.u_window.cur_valid && !modeler.selected &&
                      !modeler.bubble;
  wire waiting = (ctrl.state == PASS_WAIT) && !pass_start;

  always @(*) begin
    if (started && core_rst_n) begin
      // no pass end while the controller is idle, nor in the cycle in which it ends a block
      assert (!recorded_valid || ((ctrl.state != IDLE) && !((ctrl.state == FINISH) && ctrl.finished)));
`ifndef FREE_VALID

      // controller and modeler
      assert (ctrl.state <= FINISH);
      assert (block_start == (ctrl.state == SETUP));
      assert (modeler.pass_running || modeler_idle);
      assert (modeler.pass_running == waiting);
      assert (!modeler.pass_running || (modeler.last == control_last));
      assert (!pass_start || (ctrl.state == PASS_WAIT));
      assert (!modeler.u_window.write_back || modeler.pass_running);
      assert (modeler.u_window.cur_valid || !modeler.selected);
      assert ({1'b0, modeler.u_window.queue_count} + {3'd0, modeler.in_flight} <= 4'd4);
      assert (modeler.u_window.tail == modeler.u_window.head + modeler.u_window.queue_count[1:0]);
      assert (!passing || (ctrl.planes_left != 4'd0));
      assert (!(passing && control_last) || ((pass_kind == CLEANUP) && (ctrl.planes_left == 4'd1)));
      assert (!(passing && (pass_kind == CLEANUP) && !control_last) || (ctrl.planes_left >= 4'd2));

      // step stage, push register and FIFO
      assert (push_count <= 3'd4);
      assert ((slot_count != 3'd5) || modeler.bubble);
      assert (!modeler.room || (filled <= 7'd27));
      assert (filled <= 7'd32);
      assert (fifo.write_select == (32'd1 << (fifo.read_pointer + fifo_count[4:0])));
      assert (pushed_clean && slots_clean);
      assert (!pushed_end || (push_count == 3'd1));
      assert (!slot_end || (modeler.slot_valid == 5'b00001));
      assert (!(slot_end && pushed_end));
      assert (!slot_end || (modeler.slot_data[16] ? coded_finish : (ctrl.state == PASS_SETUP)));
      assert (!pushed_end || (push_data[16] ? (coded_finish || (ctrl.state == IDLE)) :
                                              ((ctrl.state == PASS_WAIT) && pass_start)));

      // pass end steps: last only at either end, and the oldest dropped if it is of the block before
      assert (held <= 3'd6);
      assert (middle_clean);
      assert (!(between || zero_finish) || single_last);
      assert (!passing || last_oldest);
      assert (!coded_finish || plain_newer);
      assert (!old_last || dropping);

      // records of the block, the end record last
      assert (!recorder.zero_pending);
      assert (!block_zero || (zero_finish && !ctrl.end_seen && !rec_valid));
      assert (!between || (!pass_valid && !recorder.length_valid && !recorder.rate_valid && !rec_valid));
      assert (!zero_finish || (!pass_valid && !recorder.length_valid && !recorder.rate_valid));
      assert (!(passing && ending) || (dropping && !old_last));
      assert (!(coded_finish && ending) || !any_end || (dropping && !old_last));
      assert (!((passing || coded_finish) && ctrl.end_seen) ||
              (!pass_valid && !recorder.length_valid && !recorder.rate_valid && !rec_valid));
      assert (!((passing || coded_finish) && rec_valid && rec_end) ||
              (!pass_valid && !recorder.length_valid && !recorder.rate_valid));
      assert (!(recorder.rate_valid && (recorder.rate_over || recorder.rate_last)) ||
              (!pass_valid && !recorder.length_valid));
      assert (!(recorder.length_valid && (recorder.length_over || recorder.length_last)) || !pass_valid);
`endif
    end
  end

endmodule
