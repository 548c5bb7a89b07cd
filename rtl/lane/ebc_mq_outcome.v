module ebc_mq_outcome (
  input  wire [15:0] difference,
  input  wire        below,
  input  wire        lps,
  input  wire [15:0] qe_shifted,
  input  wire [3:0]  qe_shift,
  output reg  [15:0] interval_next,
  output reg         add_qe,
  output reg  [3:0]  shift
);

  // a renormalized difference lies in 0x29ff..0x7fff, so it takes one or two shifts
  always @(*) begin
    if (!lps && difference[15]) begin
      interval_next = difference;
      add_qe = 1'b1;
      shift = 4'd0;
    end else if (lps == below) begin
      interval_next = difference[14] ? {difference[14:0], 1'b0} : {difference[13:0], 2'b00};
      add_qe = 1'b1;
      shift = difference[14] ? 4'd1 : 4'd2;
    end else begin
      interval_next = qe_shifted;
      add_qe = 1'b0;
      shift = qe_shift;
    end
  end

endmodule
