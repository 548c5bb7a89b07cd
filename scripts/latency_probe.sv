module latency_probe;

  ebc_tb bench ();

  // cycles from the last lane's final pass record to the first beat written into the link FIFO; the controller's
  // count starts three cycles after the record left its lane and skips cycles in which the FIFO is full
  integer packet = 0;

  always @(posedge bench.dut.u_rate_ctrl.clk) begin
    if (bench.dut.u_rate_ctrl.rst_n && bench.dut.u_rate_ctrl.first_beat_pending
        && bench.dut.u_rate_ctrl.first_beat_written) begin
      $display("LATENCY packet %0d cycles %0d", packet, bench.dut.u_rate_ctrl.first_beat_wait + 3);
      packet = packet + 1;
    end
  end

endmodule
