`timescale 1ns/1ps

module ebc_xcheck_tb;

  localparam int LANES = 8;
  localparam int CHAINS = 2 * LANES + 3;
  localparam real CORE_PERIOD = 1.25;
  localparam real LINK_PERIOD = 2.0;
  localparam int CHECK_CYCLES = 600;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  wire coef_tready;
  wire budget_ready;
  wire [63:0] pkt_tdata;
  wire [7:0] pkt_tkeep;
  wire pkt_tlast;
  wire pkt_tuser;
  wire pkt_tvalid;
  wire [CHAINS-1:0] scan_out;
  wire [2:0] status_error;
  wire [LANES-1:0] status_busy;
  wire status_idle;
  int errors = 0;
  bit checking = 1'b0;

  ebc_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .coef_tdata   (64'd0),
    .coef_tvalid  (1'b0),
    .coef_tready  (coef_tready),
    .coef_tlast   (1'b0),
    .coef_tuser   (1'b0),
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .budget_bytes (16'd0),
    .budget_valid (1'b0),
    .budget_ready (budget_ready),
    .pkt_tdata    (pkt_tdata),
    .pkt_tkeep    (pkt_tkeep),
    .pkt_tlast    (pkt_tlast),
    .pkt_tuser    (pkt_tuser),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tready   (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .status_error (status_error),
    .status_busy  (status_busy),
    .status_idle  (status_idle)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever begin
      link_clk = ~link_clk;
      #(LINK_PERIOD / 2.0);
    end
  end

  // control outputs of each clock, sampled at its own edges
  always @(posedge core_clk) begin
    if (checking && $isunknown({coef_tready, status_error, status_busy, status_idle})) begin
      errors++;
      $error("unknown core output at %0.3f ns: coef_tready %b status_error %b status_busy %b status_idle %b",
             $realtime, coef_tready, status_error, status_busy, status_idle);
    end
  end

  always @(posedge link_clk) begin
    if (checking && $isunknown({budget_ready, pkt_tvalid, pkt_tlast, pkt_tuser})) begin
      errors++;
      $error("unknown link output at %0.3f ns: budget_ready %b pkt_tvalid %b pkt_tlast %b pkt_tuser %b",
             $realtime, budget_ready, pkt_tvalid, pkt_tlast, pkt_tuser);
    end
  end

  // both resets from power-up at the minimum length: 16 core_clk cycles cover 8 link_clk cycles
  initial begin
    #(0.2);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(16.0 * CORE_PERIOD);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (errors != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs after reset", errors);
    end
    $display("XCHECK PASS: no unknown control output in %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
