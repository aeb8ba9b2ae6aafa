module SDFHx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = !state;

endmodule
