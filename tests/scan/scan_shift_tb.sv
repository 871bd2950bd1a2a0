// Scan shift through every chain of the leveret netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN = 256;
  localparam int MAX_SHIFTS = MAX_LENGTH + PATTERN;

  logic             clk = 1'b0;
  logic             scan_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic             s_axis_tready;
  logic [2:0]       s_axis_lane_room;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;

  int               length [CHAINS];
  int               inverted;
  int               longest;
  int               shifts;
  int               failures;
  bit               sent [CHAINS][MAX_SHIFTS];
  bit               seen [CHAINS][MAX_SHIFTS + 1];
  logic [15:0]      lfsr [CHAINS];

  // Both clocks run together at 25 MHz, as the tester drives them in shift mode.
  leveret dut (
    .clk_core         (clk),
    .clk_stc          (clk),
    .rst_core_n       (1'b1),
    .rst_stc_n        (1'b1),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .s_axis_tdata     (64'h0),
    .s_axis_tkeep     (8'h00),
    .s_axis_tlast     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_lane_room (s_axis_lane_room),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b0)
  );

  // PATTERN
  // Alternating bits, a one and then a zero walking across the chains, and a pseudo-random
  // tail from a different seed on each chain, so that a wrong length or crossed chains mismatch.
  function automatic bit pattern_bit(int chain, int shift);
    if (shift < 32) return 1'((shift + chain) % 2);
    if (shift < 64) return (shift - 32) % CHAINS == chain;
    if (shift < 96) return (shift - 64) % CHAINS != chain;
    return lfsr[chain][0];
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
  endfunction

  // One chain delivers the pattern after exactly delay shifts when every bit seen from then on
  // is the bit sent delay shifts earlier.
  function automatic bit delivers(int chain, int delay);
    for (int edge_count = delay; edge_count <= shifts; edge_count++) begin
      if (seen[chain][edge_count] != (sent[chain][edge_count - delay] ^ inverted[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1357);
    end
    if (!$value$plusargs("inverted=%d", inverted)) inverted = 0;
    shifts = longest + PATTERN;

    // SHIFT
    // Each bit is set up in the low phase, and scan_out is read in the next low phase,
    // after edge_count rising edges.
    #(PERIOD);
    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_count] = pattern_bit(chain, edge_count);
        scan_in[chain] = sent[chain][edge_count];
        if (edge_count >= 96) lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][edge_count + 1] = scan_out[chain];
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (delivers(chain, length[chain])) begin
        $display("SCAN chain %0d: %0d flops, pattern delivered after %0d shifts", chain, length[chain], length[chain]);
      end else begin
        int found;
        found = -1;
        for (int delay = 1; delay <= shifts - PATTERN / 2 && found < 0; delay++) begin
          if (delivers(chain, delay)) found = delay;
        end
        if (found >= 0) begin
          $display("SCAN FAIL chain %0d: %0d flops expected, pattern delivered after %0d shifts",
                   chain, length[chain], found);
        end else begin
          $display("SCAN FAIL chain %0d: %0d flops expected, pattern never delivered", chain, length[chain]);
        end
        failures++;
      end
    end
    if (failures == 0) $display("SCAN PASS %0d chains, %0d shifts, longest chain %0d", CHAINS, shifts, longest);
    $finish;
  end

endmodule
