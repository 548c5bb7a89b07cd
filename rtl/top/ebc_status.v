module ebc_status #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             frame_error,
  input  wire             config_error,
  input  wire             overflow_error,
  input  wire [2:0]       clear,
  input  wire [LANES-1:0] lane_coding,
  input  wire             nothing_held,
  output reg  [2:0]       status_error,
  output reg  [LANES-1:0] status_busy,
  output reg              status_idle
);

  wire [2:0] raised = {overflow_error, config_error, frame_error};

  // a new event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 3'b000;
      status_busy  <= {LANES{1'b0}};
      status_idle  <= 1'b0;
    end else begin
      status_error <= (status_error & ~clear) | raised;
      status_busy  <= lane_coding;
      status_idle  <= nothing_held;
    end
  end

endmodule
