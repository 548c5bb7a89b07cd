module recorder_end (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         load_done,
  input wire         block_ready,
  input wire [14:0]  block_magnitude_or,
  input wire [3:0]   block_plane_limit,
  input wire         pass_done,
  input wire         state_write,
  input wire [5:0]   state_write_address,
  input wire [63:0]  state_write_data,
  input wire         modeler_busy,
  input wire         modeler_blocked,
  input wire         backend_stalled,
  input wire         backend_empty,
  input wire         cut_valid,
  input wire [11:0]  cut_bytes,
  input wire         drain_req,
  input wire         ring_active,

  input wire         pass_valid,
  input wire         pass_last,
  input wire [3:0]   pass_plane,
  input wire [11:0]  pass_weight,
  input wire [11:0]  pass_bytes,
  input wire [11:0]  flush_length,
  input wire         free_zero
);

  localparam IDLE = 3'd0;
  localparam FINISH = 3'd4;

  // records of both recorders
  wire        rec_valid [0:1];
  wire        rec_pass [0:1];
  wire        rec_end [0:1];
  wire [11:0] rec_length [0:1];
  wire [3:0]  rec_level [0:1];
  wire [4:0]  rec_passes [0:1];
  wire [3:0]  rec_plane [0:1];
  wire        block_overflow [0:1];

  // the controller takes the original's block end, which is compared below
  wire block_zero;
  wire zero_block;

  ebc_lane_ctrl control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .load_done           (load_done),
    .block_ready         (block_ready),
    .block_magnitude_or  (block_magnitude_or),
    .block_plane_limit   (block_plane_limit),
    .block_release       (),
    .block_start         (),
    .block_zero          (block_zero),
    .pass_start          (),
    .pass_kind           (),
    .pass_plane          (),
    .pass_last           (),
    .pass_first          (),
    .word_mask           (),
    .coded_tag           (),
    .pass_done           (pass_done),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .modeler_busy        (modeler_busy),
    .modeler_blocked     (modeler_blocked),
    .backend_stalled     (backend_stalled),
    .block_end           (rec_valid[0] & rec_end[0]),
    .backend_empty       (backend_empty),
    .cut_valid           (cut_valid),
    .cut_bytes           (cut_bytes),
    .drain_req           (drain_req),
    .ring_active         (ring_active),
    .status_active       (),
    .status_coding       ()
  );

`ifdef FREE_ZERO
  assign zero_block = free_zero;
`else
  assign zero_block = block_zero;
`endif

`define RECORDER_PORTS(n) \
    .core_clk (core_clk), .core_rst_n (core_rst_n), \
    .pass_valid (pass_valid), .pass_last (pass_last), .pass_plane (pass_plane), .pass_weight (pass_weight), \
    .pass_bytes (pass_bytes), .flush_length (flush_length), .zero_block (zero_block), \
    .rec_valid (rec_valid[n]), .rec_pass (rec_pass[n]), .rec_end (rec_end[n]), .rec_length (rec_length[n]), \
    .rec_level (rec_level[n]), .rec_passes (rec_passes[n]), .rec_plane (rec_plane[n]), \
    .block_overflow (block_overflow[n])

  ebc_recorder original (`RECORDER_PORTS(0));
  ebc_recorder_mutant mutant (`RECORDER_PORTS(1));

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  // no pass end while the controller is idle, nor in the cycle in which it ends a block
  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end
`ifndef FREE_PASSES
    if (pass_valid) begin
      assume (control.state != IDLE);
      assume (!((control.state == FINISH) && control.finished));
    end
`endif
  end

  // records, rec_end only with rec_valid
  reg same;
  reg held;

  always @(*) begin
    same = 1'b1;
    same = same && (rec_valid[0] == rec_valid[1]);
    same = same && (!rec_valid[0] || rec_end[0] == rec_end[1]);
    same = same && (rec_pass[0] == rec_pass[1]);
    same = same && (rec_length[0] == rec_length[1]);
    same = same && (rec_level[0] == rec_level[1]);
    same = same && (rec_passes[0] == rec_passes[1]);
    same = same && (rec_plane[0] == rec_plane[1]);
    same = same && (block_overflow[0] == block_overflow[1]);
  end

  // every other register, a stage register without reset only while its stage holds a pass end
  always @(*) begin
    held = 1'b1;
    held = held && (control.state <= FINISH);
    held = held && !original.zero_pending;

    held = held && (original.pass_count == mutant.pass_count);
    held = held && (original.top_plane == mutant.top_plane);
    held = held && (original.length_valid == mutant.length_valid);
    held = held && (!original.length_valid || (
      (original.length_first == mutant.length_first) &&
      (original.length_last == mutant.length_last) &&
      (original.length_over == mutant.length_over) &&
      (original.length_number == mutant.length_number) &&
      (original.length_top == mutant.length_top) &&
      (original.length_plane == mutant.length_plane) &&
      (original.length_value == mutant.length_value) &&
      (original.length_flush == mutant.length_flush) &&
      (original.length_weight_zero == mutant.length_weight_zero) &&
      (original.length_weight_msb == mutant.length_weight_msb)));
    held = held && (original.previous_length == mutant.previous_length);
    held = held && (original.rate_valid == mutant.rate_valid);
    held = held && (!original.rate_valid || (
      (original.rate_first == mutant.rate_first) &&
      (original.rate_last == mutant.rate_last) &&
      (original.rate_over == mutant.rate_over) &&
      (original.rate_number == mutant.rate_number) &&
      (original.rate_top == mutant.rate_top) &&
      (original.rate_plane == mutant.rate_plane) &&
      (original.rate_length == mutant.rate_length) &&
      (original.rate_kept == mutant.rate_kept) &&
      (original.rate_zero == mutant.rate_zero) &&
      (original.rate_msb == mutant.rate_msb) &&
      (original.rate_weight_zero == mutant.rate_weight_zero) &&
      (original.rate_weight_msb == mutant.rate_weight_msb)));
    held = held && (original.previous_level == mutant.previous_level);
    held = held && (original.zero_pending == mutant.zero_pending);
  end

  always @(*) begin
    if (started && core_rst_n) begin
      assert (same);
`ifndef FREE_PASSES
`ifndef FREE_ZERO
      assert (held);
`endif
`endif
    end
  end

endmodule
