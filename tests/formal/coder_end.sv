module coder_end (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         block_start,
  input wire         step_valid,
  input wire [17:0]  step_data,
  input wire         out_ready
);

  wire        step_ready;
  wire        pass_valid;
  wire        pass_last;
  wire [11:0] pass_bytes;
  wire        active;

  ebc_mq_coder coder (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .block_start (block_start),
    .step_valid (step_valid), .step_data (step_data), .step_ready (step_ready),
    .out_valid (), .out_count (), .out_bytes (), .out_end (), .out_ready (out_ready),
    .pass_valid (pass_valid), .pass_last (pass_last), .pass_plane (), .pass_weight (),
    .pass_bytes (pass_bytes), .flush_length (), .active (active)
  );

  // a pass end step leaves the byte stage when its work is done
  wire retire = coder.u_byte_out.work_done & coder.u_byte_out.work_kind;

  wire [2:0] held;
  wire [5:0] held_last;
  wire       dropping;

  pass_end_rule #(.ASSUMED(0)) rule (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .step_valid (step_valid), .step_ready (step_ready), .step_kind (step_data[17]), .step_last (step_data[16]),
    .retire (retire), .pass_valid (pass_valid), .pass_last (pass_last), .pass_bytes (pass_bytes),
    .active (active), .held (held), .held_last (held_last), .dropping (dropping)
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

  // pass end steps in the coder, oldest first: the byte stage, the operation queue, the loaded step
  reg [2:0]  coded_count;
  reg [6:0]  coded_last;
  reg [40:0] operation;
  integer    position;

  always @(*) begin
    coded_count = 3'd0;
    coded_last = 7'd0;
    if (coder.u_byte_out.work_valid && coder.u_byte_out.work_kind) begin
      coded_last[coded_count] = coder.u_byte_out.work_q1[8];
      coded_count = coded_count + 3'd1;
    end
    for (position = 0; position < 4; position = position + 1) begin
      operation = coder.u_queue.entry[coder.u_queue.read_pointer + position[1:0]];
      if ((position < coder.u_queue.count) && operation[40]) begin
        coded_last[coded_count] = operation[32];
        coded_count = coded_count + 3'd1;
      end
    end
    if (coder.loaded && coder.loaded_kind) begin
      coded_last[coded_count] = coder.loaded_payload[16];
      coded_count = coded_count + 3'd1;
    end
  end

  always @(*) begin
    if (started && core_rst_n) begin
      assert (coded_count == held);
      for (position = 0; position < 6; position = position + 1) begin
        assert ((position >= held) || (coded_last[position] == held_last[position]));
      end

      // queue
      assert (coder.u_queue.count <= 3'd4);
      assert (coder.u_queue.write_pointer == coder.u_queue.read_pointer + coder.u_queue.count[1:0]);

      // a flush runs for a pass end that is kept, over 2,044 bytes unless it is the block's last
      assert (coder.u_byte_out.phase <= 3'd6);
      assert ((coder.u_byte_out.phase == 3'd0) ||
              (coder.u_byte_out.work_valid && coder.u_byte_out.work_kind && !coder.u_byte_out.discard &&
               (coder.u_byte_out.work_q1[8] || (coder.u_byte_out.pass_byteouts > 12'd2044))));
      assert (coder.u_byte_out.discard == dropping);
    end
  end

endmodule
