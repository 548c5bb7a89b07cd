`timescale 1ns / 1ps

module tb_lane;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg checking = 1'b0;

  always #0.625 clk = !clk;

  reg         tile_valid = 1'b0;
  reg  [63:0] tile_data = 64'd0;
  reg         tile_last = 1'b0;
  reg  [3:0]  cfg_plane_limit = 4'd0;
  reg         cut_valid = 1'b0;
  reg  [11:0] cut_bytes = 12'd0;
  reg         drain_req = 1'b0;

  wire        tile_free;
  wire        rec_valid;
  wire        rec_pass;
  wire        rec_end;
  wire [11:0] rec_length;
  wire [3:0]  rec_level;
  wire [4:0]  rec_passes;
  wire [3:0]  rec_plane;
  wire [63:0] drain_data_out;
  wire        drain_valid_out;
  wire        status_active;
  wire        status_coding;
  wire [1:0]  scan_out;

  // clock enable as the top drives it, or always on
  reg  gated = 1'b0;
  reg  loading = 1'b0;
  reg  active_before = 1'b0;
  reg  [2:0] drain_tail = 3'd0;
  wire clk_en = !gated | !rst_n | loading | cut_valid | drain_req | (drain_tail != 3'd0) | active_before;
  integer enabled = 0;

  always @(posedge clk) begin
    active_before <= status_active;
    drain_tail <= drain_req ? 3'd3 : (drain_tail != 3'd0) ? drain_tail - 3'd1 : 3'd0;
    if (clk_en) begin
      enabled = enabled + 1;
    end
  end

  // inputs change a little after the edge, as they would behind the top's registers, so that the
  // gated lane clock, a delta cycle late in simulation, does not see them early
  wire        tile_valid_in;
  wire [63:0] tile_data_in;
  wire        tile_last_in;
  wire [3:0]  plane_limit_in;
  wire        cut_valid_in;
  wire [11:0] cut_bytes_in;
  wire        drain_req_in;

  assign #0.1 tile_valid_in = tile_valid;
  assign #0.1 tile_data_in = tile_data;
  assign #0.1 tile_last_in = tile_last;
  assign #0.1 plane_limit_in = cfg_plane_limit;
  assign #0.1 cut_valid_in = cut_valid;
  assign #0.1 cut_bytes_in = cut_bytes;
  assign #0.1 drain_req_in = drain_req;

  ebc_lane dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .clk_en          (clk_en),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .tile_valid      (tile_valid_in),
    .tile_data       (tile_data_in),
    .tile_last       (tile_last_in),
    .cfg_plane_limit (plane_limit_in),
    .tile_free       (tile_free),
    .rec_valid       (rec_valid),
    .rec_pass        (rec_pass),
    .rec_end         (rec_end),
    .rec_length      (rec_length),
    .rec_level       (rec_level),
    .rec_passes      (rec_passes),
    .rec_plane       (rec_plane),
    .cut_valid       (cut_valid_in),
    .cut_bytes       (cut_bytes_in),
    .drain_req       (drain_req_in),
    .drain_data_in   (64'd0),
    .drain_valid_in  (1'b0),
    .drain_data_out  (drain_data_out),
    .drain_valid_out (drain_valid_out),
    .status_active   (status_active),
    .status_coding   (status_coding)
  );

  // expected data
  reg [67:0] beats [0:256*64-1];
  reg [17:0] steps [0:1048575];
  reg [26:0] records [0:1023];
  reg [11:0] cuts [0:63];
  reg [7:0]  stored [0:2048*64-1];
  reg [31:0] counts [0:2];

  integer block_count;
  integer step_count;
  integer record_count;
  integer errors = 0;
  integer cycles = 0;
  reg [8*256-1:0] directory;

  // step stream into the coder
  integer next_step = 0;

  // step FIFO never holds more than its depth once the lane is out of reset
  always @(posedge clk) begin
    if (dut.reset_n && (dut.u_step_fifo.count + dut.u_step_fifo.push_count > 32)) begin
      $error("step FIFO over its depth: %0d entries", dut.u_step_fifo.count + dut.u_step_fifo.push_count);
    end
  end

  always @(posedge clk) begin
    if (checking && dut.step_valid && dut.step_ready) begin
      if (next_step >= step_count || dut.step_data !== steps[next_step]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("step %0d: got %05x expected %05x", next_step, dut.step_data,
                   (next_step < step_count) ? steps[next_step] : 18'h3ffff);
        end
      end
      next_step = next_step + 1;
    end
  end

  // records, block cycles and cuts
  integer next_record = 0;
  integer ended = 0;
  integer start_cycle = 0;
  integer block_cycles = 0;
  integer most_cycles = 0;
  reg     coding_before = 1'b0;
  wire [26:0] record_word = {rec_pass, rec_end, rec_length, rec_level, rec_passes, rec_plane};

  integer starved = 0;
  integer refused = 0;
  integer held = 0;
  integer most_held = 0;

  always @(posedge clk) begin
    if (status_coding && !dut.step_valid) begin
      starved = starved + 1;
    end
    if (dut.step_valid && !dut.step_ready) begin
      refused = refused + 1;
    end

    // loop stopped by a full operation queue, that is by the byte stage
    if (clk_en && dut.u_coder.loaded && dut.u_coder.queue_full) begin
      held = held + 1;
    end
  end

  // operation queue probe
  integer queue_full_cycles = 0;
  integer queue_most = 0;

  always @(posedge clk) begin
    if (clk_en && dut.u_coder.queue_full) begin
      queue_full_cycles = queue_full_cycles + 1;
    end
    if (dut.u_coder.u_queue.count > queue_most) begin
      queue_most = dut.u_coder.u_queue.count;
    end
  end

  always @(posedge clk) begin
    cycles = cycles + 1;
    coding_before <= status_coding;
    if (status_coding && !coding_before) begin
      start_cycle = cycles;
    end
    if (checking && rec_valid) begin
      if (next_record >= record_count || record_word !== records[next_record]) begin
        errors = errors + 1;
        $display("record %0d: got %07x expected %07x", next_record, record_word,
                 (next_record < record_count) ? records[next_record] : 27'h7ffffff);
      end
      next_record = next_record + 1;
      if (rec_end) begin
        block_cycles = cycles - start_cycle;
        if (block_cycles > most_cycles) begin
          most_cycles = block_cycles;
        end
        if (held > most_held) begin
          most_held = held;
        end
        $display("block %0d: %0d cycles from the start of its first pass, %0d starved, %0d refused, %0d held",
                 ended, block_cycles, starved, refused, held);
        starved = 0;
        refused = 0;
        held = 0;
        ended = ended + 1;
      end
    end
  end

  // modeler busy flag against its push register term alone, while the ring refuses bytes
  reg     busy_monitor = 1'b0;
  integer busy_refused = 0;
  integer busy_differ = 0;
  integer refinement_cycles = 0;
  integer refinement_open = 0;
  integer last_start = 0;
  reg [63:0] last_open = 64'd0;
  integer modeler_passes = 0;
  integer coder_passes = 0;
  integer dropped_pass = -1;
  integer last_done = 0;
  integer done_before = 0;
  integer pad_cycle = 0;
  integer monitored = 0;
  integer done_cycles [0:63];
  wire    pushed_busy = dut.u_modeler.pushed_count != 3'd0;
  wire    busy_open = (dut.modeler_busy != pushed_busy) & !dut.modeler_blocked;

  always @(posedge clk) begin
    if (busy_monitor) begin
      if (dut.block_start) begin
        modeler_passes = 0;
        coder_passes = 0;
        dropped_pass = -1;
        pad_cycle = 0;
      end
      if (dut.pass_done) begin
        done_cycles[modeler_passes] = cycles;
        modeler_passes = modeler_passes + 1;
        done_before = last_done;
        last_done = cycles;
      end

      // cycles in which a refused byte would stop the lane with the push register term alone
      if (dut.u_modeler.pass_running && dut.u_modeler.kind == 2'd1) begin
        refinement_cycles = refinement_cycles + 1;
        if (busy_open) begin
          refinement_open = refinement_open + 1;
        end
      end
      if (dut.pass_start && dut.pass_last) begin
        last_start = cycles;
        last_open = 64'd0;
      end
      if (dut.u_modeler.last && busy_open && cycles - last_start < 64) begin
        last_open[63 - (cycles - last_start)] = 1'b1;
      end

      // the first pass end past the 2,048-byte rule, as the coder counts its bytes
      if (dut.pass_valid) begin
        if (dropped_pass < 0 && dut.pass_bytes > 12'd2044) begin
          dropped_pass = coder_passes;
        end
        coder_passes = coder_passes + 1;
      end

      if (dut.backend_stalled) begin
        busy_refused = busy_refused + 1;
        if (dut.modeler_busy != pushed_busy) begin
          busy_differ = busy_differ + 1;
        end
        if (pad_cycle == 0) begin
          pad_cycle = cycles;
        end
      end
      if (rec_valid && rec_end) begin
        $display("block %0d: the modeler ended its last pass %0d cycles after the pass before", monitored,
                 last_done - done_before);
        $display("block %0d: cycles of the last pass open to a stop, from its start: %b", monitored, last_open);
        if (pad_cycle != 0 && dropped_pass >= 0) begin
          $display("block %0d: ring refused bytes %0d cycles after the end of pass %0d and %0d after that of pass %0d",
                   monitored, pad_cycle - done_cycles[dropped_pass], dropped_pass, pad_cycle - last_done,
                   modeler_passes - 1);
        end
        monitored = monitored + 1;
      end
    end
  end

  // cut and drain every block in order once its end record is out
  integer drained = 0;
  integer byte_index;
  integer words_left;
  integer words_seen;
  integer lane;

  always @(posedge clk) begin
    if (checking && drain_valid_out) begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        byte_index = 8 * words_seen + lane;
        if (byte_index < cuts[drained] && drain_data_out[8*lane +: 8] !== stored[2048*drained + byte_index]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("block %0d byte %0d: got %02x expected %02x", drained, byte_index,
                     drain_data_out[8*lane +: 8], stored[2048*drained + byte_index]);
          end
        end
      end
      words_seen = words_seen + 1;
    end
  end

  integer cut_delay = 0;

  initial begin
    if (!$value$plusargs("cut_delay=%d", cut_delay)) begin
      cut_delay = 0;
    end
    wait (checking);
    while (drained < block_count) begin
      wait (ended > drained);
      repeat (cut_delay) @(posedge clk);
      @(posedge clk);
      cut_valid <= 1'b1;
      cut_bytes <= cuts[drained];
      @(posedge clk);
      cut_valid <= 1'b0;
      words_seen = 0;
      words_left = (cuts[drained] + 7) / 8;
      while (words_left > 0) begin
        drain_req <= 1'b1;
        @(posedge clk);
        drain_req <= 1'b0;
        words_left = words_left - 1;
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      if (words_seen != (cuts[drained] + 7) / 8) begin
        errors = errors + 1;
        $display("block %0d: %0d drained words, expected %0d", drained, words_seen, (cuts[drained] + 7) / 8);
      end
      drained = drained + 1;
    end
  end

  // tile beats
  integer block;
  integer beat;
  integer reset_after;

  initial begin
    gated = $test$plusargs("gated");
    busy_monitor = $test$plusargs("busy_monitor");
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/lane";
    end
    $readmemh({directory, "/counts.hex"}, counts);
    block_count = counts[0];
    step_count = counts[1];
    record_count = counts[2];
    $readmemh({directory, "/beats.hex"}, beats, 0, 256 * block_count - 1);
    $readmemh({directory, "/steps.hex"}, steps, 0, step_count - 1);
    $readmemh({directory, "/records.hex"}, records, 0, record_count - 1);
    $readmemh({directory, "/cuts.hex"}, cuts, 0, block_count - 1);
    $readmemh({directory, "/bytes.hex"}, stored, 0, 2048 * block_count - 1);

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // optionally a core reset in the middle of coding the set's last block, then the set from the first
    if ($value$plusargs("reset_after=%d", reset_after)) begin
      while (!tile_free) begin
        @(posedge clk);
      end
      loading <= 1'b1;
      @(posedge clk);
      for (beat = 0; beat < 256; beat = beat + 1) begin
        tile_valid <= 1'b1;
        tile_data <= beats[256*(block_count-1) + beat][63:0];
        tile_last <= beat == 255;
        cfg_plane_limit <= beats[256*(block_count-1) + beat][67:64];
        @(posedge clk);
      end
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      @(posedge clk);
      loading <= 1'b0;
      repeat (reset_after) @(posedge clk);
      rst_n <= 1'b0;
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
    end
    checking <= 1'b1;

    for (block = 0; block < block_count; block = block + 1) begin
      while (!tile_free) begin
        @(posedge clk);
      end
      loading <= 1'b1;
      @(posedge clk);
      for (beat = 0; beat < 256; beat = beat + 1) begin
        tile_valid <= 1'b1;
        tile_data <= beats[256*block + beat][63:0];
        tile_last <= beat == 255;
        cfg_plane_limit <= beats[256*block + beat][67:64];
        @(posedge clk);
      end
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      @(posedge clk);
      loading <= 1'b0;
      repeat (3) @(posedge clk);
    end
  end

  // finish
  integer cycle_limit;
  integer held_limit;
  integer queue_full_least;

  initial begin
    wait (checking);
    while (!(drained == block_count || cycles > 20000 * block_count + 5000)) begin
      @(posedge clk);
    end
    if (next_step != step_count || next_record != record_count || drained != block_count) begin
      errors = errors + 1;
      $display("stopped after %0d cycles: %0d of %0d steps, %0d of %0d records, %0d of %0d blocks drained",
               cycles, next_step, step_count, next_record, record_count, drained, block_count);
    end
    if ($value$plusargs("cycle_limit=%d", cycle_limit) && most_cycles > cycle_limit) begin
      errors = errors + 1;
      $display("a block took %0d cycles, more than %0d", most_cycles, cycle_limit);
    end
    if ($value$plusargs("held_limit=%d", held_limit) && most_held > held_limit) begin
      errors = errors + 1;
      $display("the byte stage held the loop for %0d cycles of a block, more than %0d", most_held, held_limit);
    end
    if ($value$plusargs("queue_full_least=%d", queue_full_least) && queue_full_cycles < queue_full_least) begin
      errors = errors + 1;
      $display("the operation queue was full in %0d cycles, fewer than %0d", queue_full_cycles, queue_full_least);
    end
    $display("FIGURE block_cycles %0d", most_cycles);
    $display("FIGURE byte_stage_held %0d", most_held);
    if (busy_monitor) begin
      $display("FIGURE busy_refused_cycles %0d", busy_refused);
      $display("FIGURE busy_forms_differ %0d", busy_differ);
      $display("FIGURE busy_refinement_cycles %0d", refinement_cycles);
      $display("FIGURE busy_refinement_open %0d", refinement_open);
    end
    if ($test$plusargs("queue_probe")) begin
      $display("FIGURE queue_full_cycles %0d", queue_full_cycles);
      $display("FIGURE queue_most %0d", queue_most);
    end
    $display("clock enabled in %0d of %0d cycles", enabled, cycles);
    if (errors == 0) begin
      $display("PASS %0s", directory);
    end else begin
      $display("FAIL %0s: %0d errors", directory, errors);
    end
    $finish;
  end

endmodule
