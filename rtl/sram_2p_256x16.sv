// Two-port 256 x 16 SRAM with registered read data on both ports.
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        a_read,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_wdata,
  input  logic [15:0] a_mask,
  output logic [15:0] a_rdata,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_wdata,
  input  logic [15:0] b_mask,
  output logic [15:0] b_rdata
);

  logic tie_high;
  logic tie_low;
  logic [15:0] a_dout;
  logic [15:0] b_dout;

  sg13g2_tiehi u_tie_high (
    .L_HI(tie_high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO(tie_low)
  );

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_read | a_write),
    .A_WEN      (a_write),
    .A_REN      (a_read),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_DLY      (tie_high),
    .A_DOUT     (a_dout),
    .A_BM       (a_mask),
    .A_BIST_CLK (tie_low),
    .A_BIST_EN  (tie_low),
    .A_BIST_MEN (tie_low),
    .A_BIST_WEN (tie_low),
    .A_BIST_REN (tie_low),
    .A_BIST_ADDR({8{tie_low}}),
    .A_BIST_DIN ({16{tie_low}}),
    .A_BIST_BM  ({16{tie_low}}),
    .B_CLK      (clk),
    .B_MEN      (b_read | b_write),
    .B_WEN      (b_write),
    .B_REN      (b_read),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (tie_high),
    .B_DOUT     (b_dout),
    .B_BM       (b_mask),
    .B_BIST_CLK (tie_low),
    .B_BIST_EN  (tie_low),
    .B_BIST_MEN (tie_low),
    .B_BIST_WEN (tie_low),
    .B_BIST_REN (tie_low),
    .B_BIST_ADDR({8{tie_low}}),
    .B_BIST_DIN ({16{tie_low}}),
    .B_BIST_BM  ({16{tie_low}})
  );

  // READ CAPTURE
  // The macro holds its outputs until the next read, so the capture flops load
  // every cycle. They carry no reset because the wrapper has no reset input.
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
