module gate_enable (
  input wire        clk,
  input wire        enable_next,
  input wire [11:0] data_next
);

  // enable and data come from registers on the ungated clock, as at every entry of the rate controller
  reg        enable = 1'b0;
  reg [11:0] data = 12'd0;

  always @(posedge clk) begin
    enable <= enable_next;
    data   <= data_next;
  end

  wire gated_clk;

  ebc_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  reg [11:0] gated = 12'd0;
  reg [11:0] loaded = 12'd0;

  always @(posedge gated_clk) begin
    gated <= data;
  end

  always @(posedge clk) begin
`ifndef ALWAYS_LOADED
    if (enable) begin
      loaded <= data;
    end
`else
    loaded <= data;
`endif
  end

  always @(*) begin
    assert (gated == loaded);
  end

endmodule
