module ctrl_kind (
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
  input wire         block_end,
  input wire         backend_empty,
  input wire         cut_valid,
  input wire [11:0]  cut_bytes,
  input wire         drain_req,
  input wire         ring_active
);

  localparam IDLE = 3'd0;
  localparam SETUP = 3'd1;
  localparam PASS_SETUP = 3'd2;
  localparam PASS_WAIT = 3'd3;
  localparam FINISH = 3'd4;
  localparam CLEANUP = 2'd2;

  // outputs of both controllers
  wire        block_release [0:1];
  wire        block_start [0:1];
  wire        block_zero [0:1];
  wire        pass_start [0:1];
  wire [1:0]  pass_kind [0:1];
  wire [3:0]  pass_plane [0:1];
  wire        pass_last [0:1];
  wire        pass_first [0:1];
  wire [63:0] word_mask [0:1];
  wire [63:0] coded_tag [0:1];
  wire        status_active [0:1];
  wire        status_coding [0:1];

`define CTRL_PORTS(n) \
    .core_clk (core_clk), .core_rst_n (core_rst_n), \
    .load_done (load_done), .block_ready (block_ready), .block_magnitude_or (block_magnitude_or), \
    .block_plane_limit (block_plane_limit), .block_release (block_release[n]), \
    .block_start (block_start[n]), .block_zero (block_zero[n]), \
    .pass_start (pass_start[n]), .pass_kind (pass_kind[n]), .pass_plane (pass_plane[n]), .pass_last (pass_last[n]), \
    .pass_first (pass_first[n]), .word_mask (word_mask[n]), .coded_tag (coded_tag[n]), .pass_done (pass_done), \
    .state_write (state_write), .state_write_address (state_write_address), .state_write_data (state_write_data), \
    .modeler_busy (modeler_busy), .modeler_blocked (modeler_blocked), .backend_stalled (backend_stalled), \
    .block_end (block_end), .backend_empty (backend_empty), .cut_valid (cut_valid), .cut_bytes (cut_bytes), \
    .drain_req (drain_req), .ring_active (ring_active), \
    .status_active (status_active[n]), .status_coding (status_coding[n])

  ebc_lane_ctrl original (`CTRL_PORTS(0));
  ebc_lane_ctrl_mutant mutant (`CTRL_PORTS(1));

  reg started = 1'b0;
  reg loaded = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
    // a mask loaded in a reset cycle comes from flags that the reset has not yet cleared
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else if (original.state == PASS_SETUP) begin
      loaded <= 1'b1;
    end
  end

  // the modeler ends a pass only while the controller waits for it, which modeler_pass proves
  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end
`ifndef FREE_DONE
    if (pass_done) begin
      assume (original.state == PASS_WAIT);
    end
`endif
  end

  // outputs; the word mask has no reset and is read only with pass_start
  reg same;
  reg held;

  always @(*) begin
    same = 1'b1;
    same = same && (block_release[0] == block_release[1]);
    same = same && (block_start[0] == block_start[1]);
    same = same && (block_zero[0] == block_zero[1]);
    same = same && (pass_start[0] == pass_start[1]);
    same = same && (pass_kind[0] == pass_kind[1]);
    same = same && (pass_plane[0] == pass_plane[1]);
    same = same && (pass_last[0] == pass_last[1]);
    same = same && (pass_first[0] == pass_first[1]);
    same = same && (!pass_start[0] || word_mask[0] == word_mask[1]);
    same = same && (coded_tag[0] == coded_tag[1]);
    same = same && (status_active[0] == status_active[1]);
    same = same && (status_coding[0] == status_coding[1]);
  end

  // the pass kind is CLEANUP outside a block's passes and with the last pass, and every register is equal
  always @(*) begin
    held = 1'b1;
    held = held && (original.state <= FINISH);
    held = held && (((original.state != IDLE) && (original.state != SETUP) && (original.state != FINISH)) ||
                    (original.pass_kind == CLEANUP));
    held = held && (!original.pass_last || (original.pass_kind == CLEANUP));
    held = held && (!original.pass_start || loaded);
    held = held && (!loaded || (original.word_mask == mutant.word_mask));

    held = held && (original.state == mutant.state);
    held = held && (original.top_plane == mutant.top_plane);
    held = held && (original.planes_left == mutant.planes_left);
    held = held && (original.uncut == mutant.uncut);
    held = held && (original.end_seen == mutant.end_seen);
    held = held && (original.cut_taken == mutant.cut_taken);
    held = held && (original.cut_length == mutant.cut_length);
    held = held && (original.drain_taken == mutant.drain_taken);
    held = held && (original.drain_rows == mutant.drain_rows);
    held = held && (original.any_significant == mutant.any_significant);
    held = held && (original.any_insignificant == mutant.any_insignificant);
    held = held && (original.any_insignificant_uncoded == mutant.any_insignificant_uncoded);
    held = held && (original.any_significant_uncoded == mutant.any_significant_uncoded);
    held = held && (original.coded_tag == mutant.coded_tag);
    held = held && (original.block_start == mutant.block_start);
    held = held && (original.block_zero == mutant.block_zero);
    held = held && (original.block_release == mutant.block_release);
    held = held && (original.pass_start == mutant.pass_start);
    held = held && (original.pass_kind == mutant.pass_kind);
    held = held && (original.pass_plane == mutant.pass_plane);
    held = held && (original.pass_last == mutant.pass_last);
    held = held && (original.pass_first == mutant.pass_first);
    held = held && (original.status_active == mutant.status_active);
    held = held && (original.status_coding == mutant.status_coding);
  end

  always @(*) begin
    if (started && core_rst_n) begin
      assert (same && held);
    end
  end

endmodule
