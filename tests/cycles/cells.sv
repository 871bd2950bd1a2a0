// Behavioural stand-ins for the three kit cells that the RTL instantiates, for the cycle reference's
// simulation only (tests/cycles/write_reference.sh). The kit's own cell models are built from
// user-defined primitives, which Verilator does not read. The clock gate holds its enable in a latch
// that is open while CLK is low, as the kit cell does.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule

module sg13g2_tiehi (output wire L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output wire L_LO);
  assign L_LO = 1'b0;
endmodule
