module reset_bypass (
  input wire clk,
  input wire rst_n_in,
  input wire test_mode
);

  wire rst_n_out [0:1];

  ebc_reset_sync original (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out[0])
  );

  ebc_reset_sync_mutant mutant (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out[1])
  );

  // both copies start from the same register values, any of the four
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (original.stage1 == mutant.stage1);
      assume (original.stage2 == mutant.stage2);
    end
    // the mutation touches only the bypass, so the stages stay equal, and the outputs must too
    assert (original.stage1 == mutant.stage1);
    assert (original.stage2 == mutant.stage2);
    assert (rst_n_out[0] == rst_n_out[1]);
  end

endmodule
