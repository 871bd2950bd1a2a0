// Integrated clock gate of the kit, which Yosys leaves out when it reads the Liberty.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
