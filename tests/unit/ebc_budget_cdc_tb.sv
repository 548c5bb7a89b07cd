module ebc_budget_cdc_tb;

  reg core_clk = 1'b0;
  reg link_clk = 1'b0;
  always #5 core_clk = ~core_clk;
  always #8 link_clk = ~link_clk;

  reg core_rst_n = 1'b0;
  reg link_rst_n = 1'b0;

  wire core_reset_early_n;
  wire link_reset_early_n;
  reg  link_reset_n = 1'b0;
  wire core_reset_in_link_n;
  wire link_reset_in_core_n;
  reg  core_reset_n = 1'b0;

  ebc_reset_sync u_core_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0),
                              .rst_n_out(core_reset_early_n));
  always @(posedge core_clk) core_reset_n <= core_reset_early_n;
  ebc_reset_sync u_link_sync (.clk(link_clk), .rst_n_in(link_rst_n), .test_mode(1'b0),
                              .rst_n_out(link_reset_early_n));
  always @(posedge link_clk) link_reset_n <= link_reset_early_n;
  ebc_sync u_core_in_link (.clk(link_clk), .rst_n(link_reset_early_n), .d(core_reset_early_n),
                           .q(core_reset_in_link_n));
  ebc_sync u_link_in_core (.clk(core_clk), .rst_n(core_reset_n), .d(link_reset_early_n), .q(link_reset_in_core_n));

  wire core_live_n = core_reset_n && link_reset_in_core_n;
  wire link_live_n = link_reset_n && core_reset_in_link_n;

  reg  [15:0] budget_bytes = 16'd0;
  reg         budget_valid = 1'b0;
  wire        budget_ready;
  reg         pop = 1'b0;
  wire        head_valid;
  wire [15:0] head_bytes;

  ebc_budget_cdc dut (
    .link_clk(link_clk), .link_live_n(link_live_n), .budget_bytes(budget_bytes), .budget_valid(budget_valid),
    .budget_ready(budget_ready), .core_clk(core_clk), .core_live_n(core_live_n), .pop(pop),
    .head_valid(head_valid), .head_bytes(head_bytes)
  );

  integer errors = 0;
  integer pushed = 0;
  integer popped = 0;
  integer next_value = 1;
  integer expect_value = 1;
  integer boundary = 1;
  integer held_max = 0;
  integer edges_since_fall = -1;
  integer round;
  integer delay;

  // link side: offer increasing values, and budget_ready low from the third edge after a core reset falls
  always @(posedge link_clk) begin
    if (edges_since_fall >= 0) edges_since_fall = edges_since_fall + 1;
    // the value checked here is the one the previous edge set
    if ((edges_since_fall >= 4) && !core_rst_n && budget_ready) begin
      $display("ERROR %0t: budget_ready high %0d edges into a core reset", $time, edges_since_fall);
      errors = errors + 1;
    end
    if (budget_valid && budget_ready) begin
      pushed = pushed + 1;
      next_value = next_value + 1;
    end
    if (!link_live_n) boundary = next_value;
    budget_valid <= ($urandom % 2 == 0);
    budget_bytes <= next_value[15:0];
  end

  // core side: values come out in order, none from before a reset
  always @(posedge core_clk) begin
    if (!core_live_n) begin
      expect_value = boundary;
    end else if (pop && head_valid) begin
      if (head_bytes < expect_value[15:0]) begin
        $display("ERROR %0t: budget %0d, expected %0d or later", $time, head_bytes, expect_value);
        errors = errors + 1;
      end
      if (head_bytes > expect_value[15:0] && expect_value > boundary) begin
        $display("ERROR %0t: budget %0d skipped to, expected %0d", $time, head_bytes, expect_value);
        errors = errors + 1;
      end
      expect_value = head_bytes + 1;
      popped = popped + 1;
    end
    pop <= ($urandom % 5 == 0);
  end

  initial begin
    #100;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    for (round = 0; round < 300; round = round + 1) begin
      delay = 50 + $urandom % 600;
      #(delay);
      if ($urandom % 2) begin
        @(negedge core_clk);
        #1;
        core_rst_n = 1'b0;
        edges_since_fall = 0;
        #(16 * 10);
        core_rst_n = 1'b1;
        edges_since_fall = -1;
      end else begin
        @(negedge link_clk);
        link_rst_n = 1'b0;
        #(8 * 16);
        link_rst_n = 1'b1;
      end
    end
    $display("budgets accepted %0d, taken %0d", pushed, popped);
    if (errors == 0 && popped > 1000) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
