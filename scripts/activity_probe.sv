module activity_probe;

  ebc_tb bench ();

  // the window opens once both resets are released, so the forced gate enables of the reset stay out of it
  string saif_file;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      wait (bench.core_rst_n === 1'b0);
      wait (bench.core_rst_n === 1'b1 && bench.link_rst_n === 1'b1);
      repeat (64) @(posedge bench.core_clk);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
