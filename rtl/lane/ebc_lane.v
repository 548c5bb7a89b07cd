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

  output reg         status_active,
  output reg         status_coding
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
    .core_rst_n         (core_rst_n),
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

  always @(posedge clk) begin
    if (!core_rst_n) begin
      tile_free <= 1'b0;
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
  wire [63:0] state_write_mask;

  ebc_regfile_64x64 u_pass_state (
    .clk           (clk),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data),
    .write         (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  assign block_release = 1'b0;
  assign tile_read_enable = 1'b0;
  assign tile_read_address = 8'd0;
  assign state_read = 1'b0;
  assign state_read_address = 6'd0;
  assign state_write = 1'b0;
  assign state_write_address = 6'd0;
  assign state_write_data = 64'd0;
  assign state_write_mask = 64'd0;

  // outputs until the coder, recorder and ring are connected
  assign rec_valid = 1'b0;
  assign rec_pass = 1'b0;
  assign rec_end = 1'b0;
  assign rec_length = 12'd0;
  assign rec_level = 4'd0;
  assign rec_passes = 5'd0;
  assign rec_plane = 4'd0;
  assign drain_data_out = 64'd0;
  assign drain_valid_out = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      status_active <= 1'b0;
      status_coding <= 1'b0;
    end else begin
      status_active <= 1'b0;
      status_coding <= 1'b0;
    end
  end

endmodule
