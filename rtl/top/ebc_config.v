module ebc_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [15:0] value,
  output reg  [3:0]  plane_limit,
  output reg  [15:0] frame_id,
  output wire        flush,
  output wire [2:0]  status_clear,
  output wire        config_error
);

  localparam ADDR_PLANE_LIMIT  = 8'h01;
  localparam ADDR_FRAME_ID     = 8'h02;
  localparam ADDR_FLUSH        = 8'h03;
  localparam ADDR_STATUS_CLEAR = 8'h04;

  wire write_plane_limit = write && (address == ADDR_PLANE_LIMIT);
  wire write_frame_id    = write && (address == ADDR_FRAME_ID);
  wire write_flush       = write && (address == ADDR_FLUSH);
  wire write_clear       = write && (address == ADDR_STATUS_CLEAR);

  wire plane_limit_legal = (value[3:0] >= 4'd1) && (value[3:0] <= 4'd11);
  wire unknown_address   = write && !write_plane_limit && !write_frame_id && !write_flush && !write_clear;

  assign flush        = write_flush;
  assign status_clear = write_clear ? value[2:0] : 3'b000;
  assign config_error = unknown_address || (write_plane_limit && !plane_limit_legal);

  always @(posedge clk) begin
    if (!rst_n) begin
      plane_limit <= 4'd11;
      frame_id    <= 16'd0;
    end else begin
      if (write_plane_limit && plane_limit_legal) begin
        plane_limit <= value[3:0];
      end
      if (write_frame_id) begin
        frame_id <= value[15:0];
      end
    end
  end

endmodule
