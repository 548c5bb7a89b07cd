module pass_end_rule #(
  parameter ASSUMED = 0
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        step_valid,
  input  wire        step_ready,
  input  wire        step_kind,
  input  wire        step_last,

  input  wire        retire,
  input  wire        pass_valid,
  input  wire        pass_last,
  input  wire [11:0] pass_bytes,
  input  wire        active,

  output reg  [2:0]  held,
  output reg  [5:0]  held_last,
  output wire        dropping
);

  // pass-end steps that the coder holds, oldest in bit 0
  wire load = step_valid & step_ready & step_kind;

  reg       dropping_held;
  reg       expected_valid;
  reg       expected_last;
  reg [2:0] held_after;
  reg [5:0] last_after;

  // a pass end over 2,044 bytes that is not the block's last starts the drop, so it counts in its own cycle
  assign dropping = dropping_held | (pass_valid & !pass_last & (pass_bytes > 12'd2044));

  always @(*) begin
    held_after = held - {2'd0, retire};
    last_after = retire ? {1'b0, held_last[5:1]} : held_last;
    if (load) begin
      last_after[held_after] = step_last;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= 3'd0;
      held_last <= 6'd0;
      dropping_held <= 1'b0;
      expected_valid <= 1'b0;
      expected_last <= 1'b0;
    end else begin
      held <= held_after + {2'd0, load};
      held_last <= last_after;
      dropping_held <= retire ? (dropping & !held_last[0]) : dropping;
      expected_valid <= retire & !dropping;
      expected_last <= held_last[0];
    end
  end

  reg started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  // a pass end only for a held step, in the cycle after it leaves, unless it is dropped
  wire rule = (!retire || (held != 3'd0)) &&
              (pass_valid == expected_valid) &&
              (!pass_valid || (pass_last == expected_last)) &&
              ((held == 3'd0) || active) &&
              ((held != 3'd6) || !step_ready);

  generate
    if (ASSUMED) begin : assumed
      always @(*) begin
        if (started && core_rst_n) begin
          assume (rule);
        end
      end
    end else begin : asserted
      always @(*) begin
        if (started && core_rst_n) begin
          assert (rule);
        end
      end
    end
  endgenerate

endmodule
