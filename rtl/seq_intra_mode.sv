// Luma intra prediction modes from the most-probable-mode lists, for the scan order.
module seq_intra_mode (
  input  logic       clk,
  input  logic       rst_n,

  // prediction block (4x4 units inside the CTU)
  input  logic       block_valid,
  input  logic [1:0] block_index,
  input  logic       block_mpm,        // prev_intra_luma_pred_flag
  input  logic [4:0] block_value,      // mpm_idx or rem_intra_luma_pred_mode
  input  logic [3:0] block_x,
  input  logic [3:0] block_y,
  input  logic [2:0] block_size_log2,  // 0 to 4, in 4x4 units
  input  logic       left_available,   // the CTU to the left can be used

  // DC over a non-intra or PCM coding unit
  input  logic       dc_valid,
  input  logic [3:0] dc_x,
  input  logic [3:0] dc_y,
  input  logic [2:0] dc_size_log2,

  output logic [5:0] modes [4]
);

  localparam logic [5:0] Planar = 6'd0;
  localparam logic [5:0] Dc = 6'd1;
  localparam logic [5:0] Vertical = 6'd26;

  logic [5:0] left_mode [16];
  logic [5:0] above_mode [16];

  // CANDIDATES
  logic [5:0] candidate_a;
  logic [5:0] candidate_b;
  logic [5:0] list [3];

  assign candidate_a = (block_x != 4'd0 || left_available) ? left_mode[block_y] : Dc;
  assign candidate_b = (block_y != 4'd0) ? above_mode[block_x] : Dc;

  always_comb begin
    if (candidate_a == candidate_b) begin
      if (candidate_a < 6'd2) begin
        list[0] = Planar;
        list[1] = Dc;
        list[2] = Vertical;
      end else begin
        list[0] = candidate_a;
        list[1] = 6'd2 + 6'((candidate_a + 6'd29) & 6'd31);
        list[2] = 6'd2 + 6'((candidate_a - 6'd1) & 6'd31);
      end
    end else begin
      list[0] = candidate_a;
      list[1] = candidate_b;
      if (candidate_a != Planar && candidate_b != Planar) begin
        list[2] = Planar;
      end else if (candidate_a != Dc && candidate_b != Dc) begin
        list[2] = Dc;
      end else begin
        list[2] = Vertical;
      end
    end
  end

  // MODE
  logic [5:0] sorted [3];
  logic [5:0] mode;

  always_comb begin
    logic [5:0] low;
    logic [5:0] middle;
    logic [5:0] high;
    logic [5:0] swap;
    low = list[0];
    middle = list[1];
    high = list[2];
    swap = 6'd0;
    if (low > middle) begin
      swap = low;
      low = middle;
      middle = swap;
    end
    if (middle > high) begin
      swap = middle;
      middle = high;
      high = swap;
    end
    if (low > middle) begin
      swap = low;
      low = middle;
      middle = swap;
    end
    sorted[0] = low;
    sorted[1] = middle;
    sorted[2] = high;
  end

  always_comb begin
    if (block_mpm) begin
      mode = list[block_value[1:0]];
    end else begin
      mode = {1'b0, block_value};
      for (int i = 0; i < 3; i++) begin
        if (mode >= sorted[i]) begin
          mode = mode + 6'd1;
        end
      end
    end
  end

  // ARRAYS
  function automatic logic covered(input logic [3:0] index, input logic [3:0] start, input logic [2:0] size_log2);
    logic [4:0] span;
    span = 5'd1 << size_log2;
    covered = ({1'b0, index} >= {1'b0, start}) && ({1'b0, index} < {1'b0, start} + span);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        left_mode[i] <= Dc;
        above_mode[i] <= Dc;
      end
      for (int k = 0; k < 4; k++) begin
        modes[k] <= Dc;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (block_valid && covered(4'(i), block_y, block_size_log2)) begin
          left_mode[i] <= mode;
        end else if (dc_valid && covered(4'(i), dc_y, dc_size_log2)) begin
          left_mode[i] <= Dc;
        end
        if (block_valid && covered(4'(i), block_x, block_size_log2)) begin
          above_mode[i] <= mode;
        end else if (dc_valid && covered(4'(i), dc_x, dc_size_log2)) begin
          above_mode[i] <= Dc;
        end
      end
      if (block_valid) begin
        modes[block_index] <= mode;
      end
    end
  end

endmodule
