// Clock gate cell for simulation. The kit's model of sg13g2_slgcp_1 takes CLK only
// through the delayed net of its timing checks, which Verilator never drives, so
// the gated clock would stay low there. We use this model in every simulator.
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
