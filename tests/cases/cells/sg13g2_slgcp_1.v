// The kit's Liberty gives this cell a state table, which a Liberty reader
// cannot turn into a model, so it is written here from that table. The latch
// updates with nonblocking assignments, as the generated flops do, so that a
// zero-delay clock tree cannot race the data.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
