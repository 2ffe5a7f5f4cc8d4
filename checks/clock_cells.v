// the kit's models of these two cells drive their outputs through delayed nets that stay
// undriven in Icarus, so the four-state run uses these functional models instead

module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
