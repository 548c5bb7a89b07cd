`timescale 1ns / 1ps

module tb_coder;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // vectors
  reg [17:0] steps [0:1048575];
  reg [26:0] records [0:4095];
  reg [7:0]  stored [0:262143];
  reg [31:0] counts [0:2];
  reg [8*256-1:0] directory;
  integer seed;
  integer step_gap;
  integer drain_gap;
  integer step_count;
  integer record_count;
  integer block_count;

  // coder, recorder and ring
  wire        step_ready;
  reg         step_valid;
  reg  [17:0] step_data;
  wire        out_valid;
  wire [2:0]  out_count;
  wire [31:0] out_bytes;
  wire        out_end;
  wire        out_ready;
  wire        pass_valid;
  wire        pass_last;
  wire [3:0]  pass_plane;
  wire [11:0] pass_weight;
  wire [11:0] pass_bytes;
  wire [11:0] flush_length;
  wire        coder_active;
  wire        rec_valid;
  wire        rec_pass;
  wire        rec_end;
  wire [11:0] rec_length;
  wire [3:0]  rec_level;
  wire [4:0]  rec_passes;
  wire [3:0]  rec_plane;
  wire        block_overflow;
  reg         cut_valid;
  reg  [11:0] cut_bytes;
  reg         drain_req;
  wire [63:0] drain_data_out;
  wire        drain_valid_out;
  wire        ring_active;

  ebc_mq_coder coder (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .block_start  (1'b0),
    .step_valid   (step_valid),
    .step_data    (step_data),
    .step_ready   (step_ready),
    .out_valid    (out_valid),
    .out_count    (out_count),
    .out_bytes    (out_bytes),
    .out_end      (out_end),
    .out_ready    (out_ready),
    .pass_valid   (pass_valid),
    .pass_last    (pass_last),
    .pass_plane   (pass_plane),
    .pass_weight  (pass_weight),
    .pass_bytes   (pass_bytes),
    .flush_length (flush_length),
    .active       (coder_active)
  );

  ebc_recorder recorder (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .pass_valid     (pass_valid),
    .pass_last      (pass_last),
    .pass_plane     (pass_plane),
    .pass_weight    (pass_weight),
    .pass_bytes     (pass_bytes),
    .flush_length   (flush_length),
    .zero_block     (1'b0),
    .rec_valid      (rec_valid),
    .rec_pass       (rec_pass),
    .rec_end        (rec_end),
    .rec_length     (rec_length),
    .rec_level      (rec_level),
    .rec_passes     (rec_passes),
    .rec_plane      (rec_plane),
    .block_overflow (block_overflow)
  );

  ebc_ring ring (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .in_valid        (out_valid),
    .in_count        (out_count),
    .in_bytes        (out_bytes),
    .in_end          (out_end),
    .in_ready        (out_ready),
    .cut_valid       (cut_valid),
    .cut_bytes       (cut_bytes),
    .drain_req       (drain_req),
    .drain_data_in   (64'd0),
    .drain_valid_in  (1'b0),
    .drain_data_out  (drain_data_out),
    .drain_valid_out (drain_valid_out),
    .active          (ring_active)
  );

  // counters
  integer cycles = 0;
  integer errors = 0;
  integer next_step = 0;
  integer next_record = 0;
  integer decision_steps = 0;
  integer extra_cycles = 0;
  integer loop_stalls = 0;
  integer held_second = 0;
  integer ring_stalls = 0;
  integer near_boundary = 0;
  integer forwarded = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (coder.fire_decisions) begin
        decision_steps <= decision_steps + 1;
      end
      if (coder.u_byte_out.step && coder.u_byte_out.op_run && !coder.u_byte_out.work_kind
          && coder.u_byte_out.byte_out && !coder.u_byte_out.single) begin
        extra_cycles <= extra_cycles + 1;
      end
      if (coder.loaded && coder.queue_full) begin
        loop_stalls <= loop_stalls + 1;
      end
      // a forwarded state replaces the held one, so those cycles do not count
      if (coder.loaded && coder.queue_full && !coder.loaded_kind && coder.loaded_two && !coder.forward21
          && !coder.forward22) begin
        held_second <= held_second + 1;
      end
      if (out_valid && !out_ready) begin
        ring_stalls <= ring_stalls + 1;
      end
      if (coder.fire_decisions && !coder.lps1 && coder.u_interval.difference1 >= 16'h7F00
          && coder.u_interval.difference1 <= 16'h80FF) begin
        near_boundary <= near_boundary + 1;
      end
      if (coder.fire_decisions && (coder.forward11 || coder.forward12 || coder.forward21 || coder.forward22)) begin
        forwarded <= forwarded + 1;
      end
    end
  end

  // steps, with random gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_data <= 18'd0;
    end else if (!step_valid || step_ready) begin
      if (next_step < step_count && ($unsigned($random(seed)) % 100) >= step_gap) begin
        step_valid <= 1'b1;
        step_data <= steps[next_step];
        next_step <= next_step + 1;
      end else begin
        step_valid <= 1'b0;
      end
    end
  end

  // records
  reg [26:0] record_word;
  integer cuts_queued = 0;
  reg [11:0] cut_queue [0:63];

  always @(posedge clk) begin
    if (rst_n && rec_valid) begin
      record_word = {rec_pass, rec_end, rec_length, rec_level, rec_passes, rec_plane};
      if (next_record >= record_count) begin
        $display("record %0d unexpected: %07x", next_record, record_word);
        errors = errors + 1;
      end else if (record_word !== records[next_record]) begin
        $display("record %0d: got %07x expected %07x", next_record, record_word, records[next_record]);
        errors = errors + 1;
      end
      if (rec_end) begin
        cut_queue[cuts_queued] = rec_length;
        cuts_queued = cuts_queued + 1;
      end
      next_record = next_record + 1;
    end
  end

  // cuts and drains, one block at a time
  integer drain_block = 0;
  integer words_asked = 0;
  integer words_seen = 0;
  integer words_wanted = 0;
  integer draining = 0;
  integer byte_index;
  integer k;

  always @(posedge clk) begin
    cut_valid <= 1'b0;
    drain_req <= 1'b0;
    if (rst_n) begin
      if (!draining && drain_block < cuts_queued) begin
        if (($unsigned($random(seed)) % 100) >= drain_gap) begin
          cut_valid <= 1'b1;
          cut_bytes <= cut_queue[drain_block];
          words_wanted = (cut_queue[drain_block] + 7) / 8;
          words_asked = 0;
          words_seen = 0;
          draining = 1;
        end
      end else if (draining && words_asked < words_wanted) begin
        if (($unsigned($random(seed)) % 100) >= drain_gap) begin
          drain_req <= 1'b1;
          words_asked = words_asked + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && drain_valid_out) begin
      for (k = 0; k < 8; k = k + 1) begin
        byte_index = 8 * words_seen + k;
        if (byte_index < cut_queue[drain_block]
            && drain_data_out[8*k +: 8] !== stored[2048 * drain_block + byte_index]) begin
          $display("block %0d byte %0d: got %02x expected %02x", drain_block, byte_index,
                   drain_data_out[8*k +: 8], stored[2048 * drain_block + byte_index]);
          errors = errors + 1;
        end
      end
      words_seen = words_seen + 1;
    end
    if (rst_n && draining && words_seen == words_wanted && !drain_req && !drain_valid_out) begin
      draining = 0;
      drain_block = drain_block + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/coder/blocks";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("step_gap=%d", step_gap)) begin
      step_gap = 0;
    end
    if (!$value$plusargs("drain_gap=%d", drain_gap)) begin
      drain_gap = 0;
    end
    $readmemh({directory, "/counts.hex"}, counts);
    step_count = counts[0];
    record_count = counts[1];
    block_count = counts[2];
    $readmemh({directory, "/steps.hex"}, steps, 0, step_count - 1);
    $readmemh({directory, "/records.hex"}, records, 0, record_count - 1);
    $readmemh({directory, "/bytes.hex"}, stored, 0, 2048 * block_count - 1);
    cut_valid = 1'b0;
    drain_req = 1'b0;
    cut_bytes = 12'd0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while ((drain_block < block_count || next_record < record_count) && cycles < 2000000) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (next_record != record_count || drain_block != block_count) begin
      $display("stopped after %0d cycles: %0d of %0d records, %0d of %0d blocks drained", cycles, next_record,
               record_count, drain_block, block_count);
      errors = errors + 1;
    end
    $display("FIGURE cycles %0d steps %0d decision_steps %0d extra_cycles %0d loop_stalls %0d ring_stalls %0d",
             cycles, step_count, decision_steps, extra_cycles, loop_stalls, ring_stalls);
    $display("FIGURE forwarded_steps %0d near_boundary_mps %0d held_second_qe %0d", forwarded, near_boundary,
             held_second);
    if (errors == 0) begin
      $display("PASS %0s", directory);
    end else begin
      $display("FAIL %0s: %0d errors", directory, errors);
    end
    $finish;
  end

endmodule
