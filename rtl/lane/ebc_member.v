module ebc_member (
  input  wire [1:0]  pass_kind,
  input  wire [35:0] neighbourhood,
  output wire        member
);

  localparam SIGNIFICANCE = 2'd0;
  localparam REFINEMENT = 2'd1;

  wire [15:0] state = neighbourhood[35:20];
  wire [3:0]  left_sigma = neighbourhood[15:12];
  wire [3:0]  right_sigma = neighbourhood[7:4];
  wire [2:0]  above_sigma = neighbourhood[2:0];

  wire [3:0] sigma = {state[12], state[8], state[4], state[0]};
  wire [3:0] coded = {state[14], state[10], state[6], state[2]};

  // rows of the column next to a significant coefficient
  wire [3:0] side = left_sigma | right_sigma;
  wire [3:0] near;

  assign near[0] = (|above_sigma) | side[0] | side[1] | sigma[1];
  assign near[1] = side[0] | side[1] | side[2] | sigma[0] | sigma[2];
  assign near[2] = side[1] | side[2] | side[3] | sigma[1] | sigma[3];
  assign near[3] = side[2] | side[3] | sigma[2];

  assign member =
    (pass_kind == SIGNIFICANCE) ? |(~sigma & near) :
    (pass_kind == REFINEMENT) ? |(sigma & ~coded) :
    |(~sigma & ~coded);

endmodule
