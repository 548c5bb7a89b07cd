module regfile_write (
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

  input wire [63:0]  tile_read_data,
  input wire [5:0]   fifo_count,
  input wire [5:0]   address,
  input wire         free_start,
  input wire         free_first,
  input wire [63:0]  free_mask
);

  wire        block_start;
  wire        pass_start;
  wire [1:0]  pass_kind;
  wire [3:0]  pass_plane;
  wire        pass_last;
  wire        pass_first;
  wire [63:0] word_mask;
  wire [63:0] coded_tag;
  wire        pass_done;
  wire        busy;
  wire        blocked;

  wire        state_read;
  wire [5:0]  state_read_address;
  wire [63:0] state_read_data;
  wire [63:0] mutant_read_data;
  wire        state_write;
  wire [5:0]  state_write_address;
  wire [63:0] state_write_data;

  ebc_lane_ctrl ctrl (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .load_done (load_done), .block_ready (block_ready), .block_magnitude_or (block_magnitude_or),
    .block_plane_limit (block_plane_limit), .block_release (),
    .block_start (block_start), .block_zero (),
    .pass_start (pass_start), .pass_kind (pass_kind), .pass_plane (pass_plane), .pass_last (pass_last),
    .pass_first (pass_first), .word_mask (word_mask), .coded_tag (coded_tag), .pass_done (pass_done),
    .state_write (state_write), .state_write_address (state_write_address),
    .state_write_data (state_write_data),
    .modeler_busy (busy), .modeler_blocked (blocked), .backend_stalled (backend_stalled),
    .block_end (block_end), .backend_empty (backend_empty), .cut_valid (cut_valid), .cut_bytes (cut_bytes),
    .drain_req (drain_req), .ring_active (ring_active),
    .status_active (), .status_coding ()
  );

  // pass order of the modeler
  wire        modeler_start;
  wire        modeler_first;
  wire [63:0] modeler_mask;

`ifdef FREE_PASSES
  // any pass order, so that a pass other than the first may begin a block
  assign {modeler_start, modeler_first, modeler_mask} = {free_start, free_first, free_mask};
`else
  assign {modeler_start, modeler_first, modeler_mask} = {pass_start, pass_first, word_mask};
`endif

  ebc_modeler modeler (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .block_start (block_start),
    .pass_start (modeler_start), .pass_kind (pass_kind), .pass_plane (pass_plane), .pass_last (pass_last),
    .pass_first (modeler_first), .word_mask (modeler_mask), .coded_tag (coded_tag),
    .pass_done (pass_done), .busy (busy), .blocked (blocked),
    .state_read (state_read), .state_read_address (state_read_address), .state_read_data (state_read_data),
    .state_write (state_write), .state_write_address (state_write_address), .state_write_data (state_write_data),
    .tile_read_enable (), .tile_read_address (), .tile_read_data (tile_read_data),
    .push_count (), .push_data (), .fifo_count (fifo_count)
  );

  // both register files see the modeler's ports, and the modeler reads the original
  ebc_regfile_64x64 original_file (
    .clk (core_clk), .read (state_read), .read_address (state_read_address), .read_data (state_read_data),
    .write (state_write), .write_address (state_write_address), .write_data (state_write_data),
    .write_mask ({64{1'b1}})
  );

  ebc_regfile_64x64_mutant mutant_file (
    .clk (core_clk), .read (state_read), .read_address (state_read_address), .read_data (mutant_read_data),
    .write (state_write), .write_address (state_write_address), .write_data (state_write_data),
    .write_mask ({64{1'b1}})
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

  // one word, at an address held from the start, stands for every word
  reg [5:0] address_before;

  always @(posedge core_clk) begin
    address_before <= address;
  end

  always @(*) begin
    if (started) begin
      assume (address == address_before);
    end
  end

  // the word is stale from reset until the modeler writes it, and issued once read in the current pass
  reg stale;
  reg issued;

  wire read_here = state_read && (state_read_address == address);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale <= 1'b1;
      issued <= 1'b0;
    end else begin
      if (state_write && (state_write_address == address)) begin
        stale <= 1'b0;
      end
      issued <= (issued && !modeler_start) || read_here;
    end
  end

  // where the modeler holds the word
  wire in_window = modeler.u_window.cur_valid && (modeler.u_window.cur_word == address);
  wire writing = modeler.u_window.write_back && (modeler.u_window.write_back_word == address);
  wire in_flight = modeler.in_flight && (modeler.in_flight_word == address);

  reg     queued;
  integer index;

  always @(*) begin
    queued = 1'b0;
    for (index = 0; index < 4; index = index + 1) begin
      if ((index < modeler.u_window.queue_count) &&
          (modeler.u_window.queue_word[modeler.u_window.head + index[1:0]] == address)) begin
        queued = 1'b1;
      end
    end
  end

  wire held_by_modeler = modeler.remaining[address] || in_flight || queued || in_window || writing;

  wire [63:0] original_word = original_file.u_macro.memory[address];
  wire [63:0] mutant_word = mutant_file.u_macro.memory[address];

  wire idle = !modeler.pass_running && (modeler.remaining == 64'd0) && !modeler.in_flight &&
              (modeler.u_window.queue_count == 3'd0) && !modeler.u_window.cur_valid && !modeler.selected &&
              !modeler.bubble;
  wire waiting = (ctrl.state == 3'd3) && !pass_start;

  always @(*) begin
    if (started && core_rst_n) begin
      // a word read outside a block's first pass is the same in both files
      assert (!(modeler.in_flight && !modeler.first && (modeler.in_flight_word == address)) ||
              (state_read_data == mutant_read_data));

`ifndef FREE_PASSES
      // controller and modeler
      assert (ctrl.state <= 3'd4);
      assert (block_start == (ctrl.state == 3'd1));
      assert (modeler.pass_running || idle);
      assert (modeler.pass_running == waiting);
      assert (!modeler.pass_running || (modeler.first == pass_first));
      assert (!pass_start || (ctrl.state == 3'd3));
      assert (!modeler.u_window.write_back || modeler.pass_running);
      assert (modeler.u_window.cur_valid || !modeler.selected);
      assert ({1'b0, modeler.u_window.queue_count} + {3'd0, modeler.in_flight} <= 4'd4);
      assert (modeler.u_window.tail == modeler.u_window.head + modeler.u_window.queue_count[1:0]);
      assert (!modeler.u_window.write_back || modeler.u_window.cur_valid ||
              ((modeler.u_window.write_back_word == modeler.u_window.cur_word) &&
               (modeler.u_window.write_back_data == modeler.u_window.cur_data)));

      // a block's first pass reads every word
      assert (!((ctrl.state == 3'd2) && pass_first) ||
              ((pass_kind == 2'd2) && !coded_tag[address] && ctrl.any_insignificant[address]));
      assert (!(pass_start && pass_first) || word_mask[address]);

      // a stale word is written in the first pass before any other pass reads it
      assert (!stale || (ctrl.state == 3'd0) || (ctrl.state == 3'd1) || (ctrl.state == 3'd4) ||
              ((ctrl.state == 3'd2) && pass_first) ||
              ((ctrl.state == 3'd3) && pass_first && (pass_start || held_by_modeler)));

      // a word is read once in a pass, before it enters the window
      assert (!modeler.remaining[address] || !issued);
      assert (!(in_flight || queued || in_window || writing) || issued);

      // the files differ only at a stale word or at the word in the window, and a word that has left the window
      // is still the current data
      assert (stale || in_window || writing || (original_word == mutant_word));
      assert (stale || modeler.u_window.cur_valid || (modeler.u_window.cur_word != address) || writing ||
              (modeler.u_window.cur_data == original_word));
`endif
    end
  end

endmodule
