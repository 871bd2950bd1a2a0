// Program-clock Gray counter and its qualified crossing into the core clock.
module stc_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_stc,
  input  logic        stc_rst_n,
  output logic [23:0] time_value,
  output logic        time_valid,
  output logic [31:0] prior_cycle       // cycle count of the previous cycle
);

  // PROGRAM CLOCK COUNTER
  logic [23:0] stc_gray;
  logic [23:0] stc_binary;
  logic [23:0] stc_next;
  logic        stc_running;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      stc_binary[i] = ^(stc_gray >> i);
    end
  end

  assign stc_next = stc_binary + 24'd1;

  always_ff @(posedge clk_stc or negedge stc_rst_n) begin
    if (!stc_rst_n) begin
      stc_gray <= '0;
      stc_running <= 1'b0;
    end else begin
      stc_gray <= stc_next ^ (stc_next >> 1);
      stc_running <= 1'b1;
    end
  end

  // CROSSING
  logic [23:0] sample_gray;
  logic        sample_running;

  sync_2ff #(
    .WIDTH(24)
  ) u_gray_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (stc_gray),
    .q    (sample_gray)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (stc_running),
    .q    (sample_running)
  );

  // QUALIFICATION
  // A sample taken while the program-clock reset strikes can mix old and
  // cleared bits. Its neighbours then show the flag clear, so a count is
  // taken only when the flag is set in the samples before, with and after it.
  logic [23:0] middle_gray;
  logic        middle_running;
  logic        oldest_running;
  logic        accept;
  logic [23:0] held_gray;
  logic        held_valid;

  assign accept = sample_running & middle_running & oldest_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_gray <= '0;
      middle_running <= 1'b0;
      oldest_running <= 1'b0;
      held_gray <= '0;
      held_valid <= 1'b0;
    end else begin
      middle_gray <= sample_gray;
      middle_running <= sample_running;
      oldest_running <= middle_running;
      held_valid <= accept;
      if (accept) begin
        held_gray <= middle_gray;
      end
    end
  end

  // BINARY CONVERSION
  logic [23:0] held_binary;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      held_binary[i] = ^(held_gray >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_value <= '0;
      time_valid <= 1'b0;
    end else begin
      time_value <= held_binary;
      time_valid <= held_valid;
    end
  end

  // CORE CYCLE COUNT
  // The lanes stamp the phases of the previous cycle, so the register runs
  // one count behind and starts from all ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_cycle <= '1;
    end else begin
      prior_cycle <= prior_cycle + 32'd1;
    end
  end

endmodule
