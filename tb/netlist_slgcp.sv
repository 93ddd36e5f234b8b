// Clock gate cell for simulation. The kit's model of sg13g2_slgcp_1 takes CLK and GATE
// only through the delayed nets of its timing checks. Verilator never drives those nets,
// so its gated clock would stay low. We use this model in every simulator, so that
// Icarus and Verilator runs of a netlist see the same clock gate.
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
