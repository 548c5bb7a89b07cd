module ebc_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  // the only registers with an asynchronous reset; kept off the scan chains
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test-mode bypass from kit cells, so that synthesis adds no consensus term through which rst_n_in would reach
  // the domain's registers past the synchronizer while test_mode is low
  wire function_mode;

  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (function_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (function_mode),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
