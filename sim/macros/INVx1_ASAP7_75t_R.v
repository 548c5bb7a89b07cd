module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
