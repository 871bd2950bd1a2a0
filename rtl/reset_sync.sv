// Reset synchronizer that asserts asynchronously and releases after two flops.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Scan shift takes the raw reset so that every flop stays controllable.
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
