module lane_record (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         tile_valid,
  input wire [63:0]  tile_data,
  input wire         tile_last,
  input wire [3:0]   cfg_plane_limit,

  input wire         cut_valid,
  input wire [11:0]  cut_bytes,
  input wire         drain_req,
  input wire         ring_active,
  input wire         ring_in_ready,
  input wire [63:0]  state_read_data,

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

  // tile store and the lane model of lane_end, wired as in the lane
  // the ports that lane_end leaves open are reached by name, because an output port of lane_end would become an
  // output of its own netlist, which ABC reads as a property
  wire        load_free;
  wire        block_ready;
  wire [14:0] block_magnitude_or;
  wire [3:0]  block_plane_limit;
  wire [63:0] tile_read_data;
  wire        block_release = lane.ctrl.block_release;
  wire        tile_read_enable = lane.modeler.tile_read_enable;
  wire [7:0]  tile_read_address = lane.modeler.tile_read_address;
  wire        block_end = lane.rec_valid && lane.rec_end;

  ebc_tile_store store (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .tile_valid (tile_valid), .tile_data (tile_data), .tile_last (tile_last), .cfg_plane_limit (cfg_plane_limit),
    .load_free (load_free), .block_ready (block_ready), .block_magnitude_or (block_magnitude_or),
    .block_plane_limit (block_plane_limit), .block_release (block_release),
    .read_enable (tile_read_enable), .read_address (tile_read_address), .read_data (tile_read_data)
  );

  lane_end lane (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .load_done (tile_valid & tile_last), .block_ready (block_ready), .block_magnitude_or (block_magnitude_or),
    .block_plane_limit (block_plane_limit), .cut_valid (cut_valid), .cut_bytes (cut_bytes),
    .drain_req (drain_req), .ring_active (ring_active), .ring_in_ready (ring_in_ready),
    .state_read_data (state_read_data), .tile_read_data (tile_read_data),
    .step_ready (step_ready), .retire (retire), .out_valid (out_valid), .coder_active (coder_active),
    .pass_valid (pass_valid), .pass_last (pass_last), .pass_plane (pass_plane), .pass_weight (pass_weight),
    .pass_bytes (pass_bytes), .flush_length (flush_length), .free_valid (free_valid)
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

  // blocks whose last beat was taken, less the end records sent
  wire taken = tile_valid & tile_last;

  reg [2:0] owed;

  // the count stays at 7 once there, which can only make it smaller than the true count
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      owed <= 3'd0;
    end else begin
      owed <= owed + {2'd0, taken && (owed != 3'd7)} - {2'd0, block_end};
    end
  end

  // blocks that can still send an end record: the full buffers, and the block of the finish state once its
  // buffer is released, less the coded block whose end record has been sent
  wire [2:0] state = lane.ctrl.state;
  wire       coding = (state == SETUP) || (state == PASS_SETUP) || (state == PASS_WAIT);
  wire       recorded = lane.ctrl.end_seen && (state != SETUP);
  wire       current_full = store.full[store.read_buffer];
  wire [2:0] stored = {2'd0, store.full[0]} + {2'd0, store.full[1]};
  wire [2:0] pending = stored + {2'd0, (state == FINISH) && !block_release && !recorded} -
                       {2'd0, (coding || block_release) && recorded};

  always @(*) begin
    if (started && core_rst_n) begin
      // an end record only for a block whose last beat was taken, one for each block
      assert (!block_end || (owed != 3'd0));
`ifndef FULL_EARLY

      assert (owed >= pending);
      assert (!coding || current_full);
      assert (!block_release || ((state == FINISH) && current_full));
      assert (!((state == FINISH) && (lane.ctrl.planes_left == 4'd0) && lane.ctrl.end_seen) ||
              (!lane.rec_valid && !lane.block_zero));
`endif
    end
  end

endmodule

// the tile buffers' read data are free, as the tile data are in lane_end
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

endmodule
