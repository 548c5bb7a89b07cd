module activity_probe;

  ebc_tb bench ();

  string saif_file;
  string run_name = "workload";
  int idle_cycles = 1800;
  real outage_settle_ns = 1000.0;

  // the window opens once both resets are released, so the forced gate enables of the reset stay out of it
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      void'($value$plusargs("test=%s", run_name));
      void'($value$plusargs("idle_cycles=%d", idle_cycles));
      wait (bench.core_rst_n === 1'b0);
      wait (bench.core_rst_n === 1'b1 && bench.link_rst_n === 1'b1);
      repeat (64) @(posedge bench.core_clk);

      // outage: rounds coded, every lane stalled, no budget given and pkt_tready low
      if (run_name == "outage") begin
        wait (bench.stream_on && bench.ready_force_low);
        while (!(bench.stream_index >= bench.stream_count
                 || ($realtime - bench.last_progress > 4000.0 && bench.status_busy == '0))) begin
          #(100.0);
        end
        #(outage_settle_ns);
      end

      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("WINDOW open at %0.3f ns", $realtime);

      // idle stays inside the bench's check of 2000 cycles with no tile and no budget
      if (run_name == "idle") begin
        repeat (idle_cycles) @(posedge bench.core_clk);
        $finish;
      end
      if (run_name == "outage") begin
        wait (bench.budget_on);
        $finish;
      end
    end
  end

  final begin
    $display("WINDOW closed at %0.3f ns, %0d errors", $realtime, bench.error_count);
  end

endmodule
