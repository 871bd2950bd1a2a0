// Single-port 512 x 64 SRAM with registered read data.
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata
);

  logic tie_high;
  logic tie_low;
  logic [63:0] dout;

  sg13g2_tiehi u_tie_high (
    .L_HI(tie_high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO(tie_low)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read | write),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (tie_high),
    .A_DOUT     (dout),
    .A_BM       (mask),
    .A_BIST_CLK (tie_low),
    .A_BIST_EN  (tie_low),
    .A_BIST_MEN (tie_low),
    .A_BIST_WEN (tie_low),
    .A_BIST_REN (tie_low),
    .A_BIST_ADDR({9{tie_low}}),
    .A_BIST_DIN ({64{tie_low}}),
    .A_BIST_BM  ({64{tie_low}})
  );

  // READ CAPTURE
  // The macro holds its output until the next read, so the capture flops load
  // every cycle. They carry no reset because the wrapper has no reset input.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
