module ebc_lane (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        clk_en,

  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,

  input  wire        tile_valid,
  input  wire [63:0] tile_data,
  input  wire        tile_last,
  input  wire [3:0]  cfg_plane_limit,
  output reg         tile_free,

  output wire        rec_valid,
  output wire        rec_pass,
  output wire        rec_end,
  output wire [11:0] rec_length,
  output wire [3:0]  rec_level,
  output wire [4:0]  rec_passes,
  output wire [3:0]  rec_plane,

  input  wire        cut_valid,
  input  wire [11:0] cut_bytes,
  input  wire        drain_req,
  input  wire [63:0] drain_data_in,
  input  wire        drain_valid_in,
  output wire [63:0] drain_data_out,
  output wire        drain_valid_out,

  output wire        status_active,
  output wire        status_coding
);

  // chains are stitched in the layout
  assign scan_out = 2'b00;

  // root clock gate
  wire clk;

  ebc_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // the reset port feeds one register on the free-running clock, which then fans out through the lane;
  // it releases one edge later than the port, and registers behind the gate keep their reset values
  // until their clock returns
  reg reset_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // tile buffers
  wire        load_free;
  wire        block_ready;
  wire [14:0] block_magnitude_or;
  wire [3:0]  block_plane_limit;
  wire        block_release;
  wire        tile_read_enable;
  wire [7:0]  tile_read_address;
  wire [63:0] tile_read_data;

  ebc_tile_store u_tile_store (
    .core_clk           (clk),
    .core_rst_n         (reset_n),
    .tile_valid         (tile_valid),
    .tile_data          (tile_data),
    .tile_last          (tile_last),
    .cfg_plane_limit    (cfg_plane_limit),
    .load_free          (load_free),
    .block_ready        (block_ready),
    .block_magnitude_or (block_magnitude_or),
    .block_plane_limit  (block_plane_limit),
    .block_release      (block_release),
    .read_enable        (tile_read_enable),
    .read_address       (tile_read_address),
    .read_data          (tile_read_data)
  );

  // both buffers are free after a reset, and the clock may stop before another edge
  always @(posedge clk) begin
    if (!reset_n) begin
      tile_free <= 1'b1;
    end else begin
      tile_free <= load_free;
    end
  end

  // pass-state memory
  wire        state_read;
  wire [5:0]  state_read_address;
  wire [63:0] state_read_data;
  wire        state_write;
  wire [5:0]  state_write_address;
  wire [63:0] state_write_data;

  ebc_regfile_64x64 u_pass_state (
    .clk           (clk),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data),
    .write         (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    ({64{1'b1}})
  );

  // block and pass control
  wire        block_start;
  wire        block_zero;
  wire        pass_start;
  wire [1:0]  pass_kind;
  wire [3:0]  pass_plane;
  wire        pass_last;
  wire        pass_first;
  wire [63:0] word_mask;
  wire [63:0] coded_tag;
  wire        pass_done;
  wire        modeler_busy;
  wire        modeler_blocked;
  wire        backend_stalled;
  wire        backend_empty;
  wire        ring_active;

  ebc_lane_ctrl u_ctrl (
    .core_clk            (clk),
    .core_rst_n          (reset_n),
    .load_done           (tile_valid & tile_last),
    .block_ready         (block_ready),
    .block_magnitude_or  (block_magnitude_or),
    .block_plane_limit   (block_plane_limit),
    .block_release       (block_release),
    .block_start         (block_start),
    .block_zero          (block_zero),
    .pass_start          (pass_start),
    .pass_kind           (pass_kind),
    .pass_plane          (pass_plane),
    .pass_last           (pass_last),
    .pass_first          (pass_first),
    .word_mask           (word_mask),
    .coded_tag           (coded_tag),
    .pass_done           (pass_done),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .modeler_busy        (modeler_busy),
    .modeler_blocked     (modeler_blocked),
    .backend_stalled     (backend_stalled),
    .block_end           (rec_valid & rec_end),
    .backend_empty       (backend_empty),
    .cut_valid           (cut_valid),
    .cut_bytes           (cut_bytes),
    .drain_req           (drain_req),
    .ring_active         (ring_active),
    .status_active       (status_active),
    .status_coding       (status_coding)
  );

  // modeler
  wire [2:0]  push_count;
  wire [71:0] push_data;
  wire [5:0]  fifo_count;

  ebc_modeler u_modeler (
    .core_clk           (clk),
    .core_rst_n         (reset_n),
    .block_start        (block_start),
    .pass_start         (pass_start),
    .pass_kind          (pass_kind),
    .pass_plane         (pass_plane),
    .pass_last          (pass_last),
    .pass_first         (pass_first),
    .word_mask          (word_mask),
    .coded_tag          (coded_tag),
    .pass_done          (pass_done),
    .busy               (modeler_busy),
    .blocked            (modeler_blocked),
    .state_read         (state_read),
    .state_read_address (state_read_address),
    .state_read_data    (state_read_data),
    .state_write        (state_write),
    .state_write_address(state_write_address),
    .state_write_data   (state_write_data),
    .tile_read_enable   (tile_read_enable),
    .tile_read_address  (tile_read_address),
    .tile_read_data     (tile_read_data),
    .push_count         (push_count),
    .push_data          (push_data),
    .fifo_count         (fifo_count)
  );

  // all-zero block close in the ring, below
  reg  zero_close;
  wire ring_in_ready;

  // steps to the coder
  wire        step_valid;
  wire [17:0] step_data;
  wire        step_ready;

  ebc_step_fifo u_step_fifo (
    .core_clk   (clk),
    .core_rst_n (reset_n),
    .push_count (push_count),
    .push_data  (push_data),
    .count      (fifo_count),
    .step_valid (step_valid),
    .step_data  (step_data),
    .step_ready (step_ready)
  );

  // coder
  wire        out_valid;
  wire [2:0]  out_count;
  wire [31:0] out_bytes;
  wire        out_end;
  wire        out_ready;
  wire        pass_valid;
  wire        coder_pass_last;
  wire [3:0]  coder_pass_plane;
  wire [11:0] pass_weight;
  wire [11:0] pass_bytes;
  wire [11:0] flush_length;
  wire        coder_active;

  ebc_mq_coder u_coder (
    .core_clk     (clk),
    .core_rst_n   (reset_n),
    .block_start  (block_start),
    .step_valid   (step_valid),
    .step_data    (step_data),
    .step_ready   (step_ready),
    .out_valid    (out_valid),
    .out_count    (out_count),
    .out_bytes    (out_bytes),
    .out_end      (out_end),
    .out_ready    (out_ready),
    .pass_valid   (pass_valid),
    .pass_last    (coder_pass_last),
    .pass_plane   (coder_pass_plane),
    .pass_weight  (pass_weight),
    .pass_bytes   (pass_bytes),
    .flush_length (flush_length),
    .active       (coder_active)
  );

  assign backend_stalled = out_valid & !out_ready;
  assign backend_empty = (fifo_count == 6'd0) & !step_valid & !coder_active & !zero_close;

  // records
  ebc_recorder u_recorder (
    .core_clk       (clk),
    .core_rst_n     (reset_n),
    .pass_valid     (pass_valid),
    .pass_last      (coder_pass_last),
    .pass_plane     (coder_pass_plane),
    .pass_weight    (pass_weight),
    .pass_bytes     (pass_bytes),
    .flush_length   (flush_length),
    .zero_block     (block_zero),
    .rec_valid      (rec_valid),
    .rec_pass       (rec_pass),
    .rec_end        (rec_end),
    .rec_length     (rec_length),
    .rec_level      (rec_level),
    .rec_passes     (rec_passes),
    .rec_plane      (rec_plane),
    .block_overflow ()
  );

  // an all-zero block closes an empty block in the ring, so that its cut pairs with it
  always @(posedge clk) begin
    if (!reset_n) begin
      zero_close <= 1'b0;
    end else if (block_zero) begin
      zero_close <= 1'b1;
    end else if (ring_in_ready) begin
      zero_close <= 1'b0;
    end
  end

  assign out_ready = ring_in_ready & !zero_close;

  // coded-byte ring

  ebc_ring u_ring (
    .core_clk        (clk),
    .core_rst_n      (reset_n),
    .in_valid        (out_valid | zero_close),
    .in_count        (out_count),
    .in_bytes        (out_bytes),
    .in_end          (out_end | zero_close),
    .in_ready        (ring_in_ready),
    .cut_valid       (cut_valid),
    .cut_bytes       (cut_bytes),
    .drain_req       (drain_req),
    .drain_data_in   (drain_data_in),
    .drain_valid_in  (drain_valid_in),
    .drain_data_out  (drain_data_out),
    .drain_valid_out (drain_valid_out),
    .active          (ring_active)
  );

endmodule
