// Clock gate models, which the cell models read from Liberty leave out
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE)
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule
