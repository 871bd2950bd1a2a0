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

  // EVENT STAGE
  // The events are registered and the mode is derived a cycle later, so the
  // derivation starts from flops. The mode is registered again before it is
  // written, so the arrays are loaded from flops too. Two blocks always end at
  // least a cycle apart, and the residuals that read the modes start at least
  // four cycles after the last block. The neighbour modes are read in the event
  // cycle, with the two events not yet written forwarded, the newer first, so
  // the derivation starts from the two candidates.
  logic       block_valid_q;
  logic [1:0] block_index_q;
  logic       block_mpm_q;
  logic [4:0] block_value_q;
  logic [3:0] block_x_q;
  logic [3:0] block_y_q;
  logic [2:0] block_size_q;
  logic       dc_valid_q;
  logic [3:0] dc_x_q;
  logic [3:0] dc_y_q;
  logic [2:0] dc_size_q;
  logic [5:0] candidate_a;
  logic [5:0] candidate_b;
  logic       forward_a;          // the candidate is the mode of the block before
  logic       forward_b;
  logic [5:0] left_candidate;      // candidates with the forwarded mode
  logic [5:0] above_candidate;
  logic [5:0] mode;

  // WRITE STAGE
  logic       write_block;
  logic [1:0] write_index;
  logic [5:0] write_mode;
  logic [3:0] write_x;
  logic [3:0] write_y;
  logic [2:0] write_size;
  logic       write_dc;
  logic [3:0] write_dc_x;
  logic [3:0] write_dc_y;
  logic [2:0] write_dc_size;

  function automatic logic covered(input logic [3:0] index, input logic [3:0] start, input logic [2:0] size_log2);
    logic [4:0] span;
    span = 5'd1 << size_log2;
    covered = ({1'b0, index} >= {1'b0, start}) && ({1'b0, index} < {1'b0, start} + span);
  endfunction

  // Mode at a left or above position once this cycle's writes are done. A
  // position that the block in derivation covers is flagged instead, and the
  // derivation a cycle later takes the mode from the write stage, so that the
  // mode does not feed the candidate flops.
  function automatic logic [5:0] left_now(input logic [3:0] row);
    if (dc_valid_q && covered(row, dc_y_q, dc_size_q)) begin
      left_now = Dc;
    end else if (write_block && covered(row, write_y, write_size)) begin
      left_now = write_mode;
    end else if (write_dc && covered(row, write_dc_y, write_dc_size)) begin
      left_now = Dc;
    end else begin
      left_now = left_mode[row];
    end
  endfunction

  function automatic logic [5:0] above_now(input logic [3:0] column);
    if (dc_valid_q && covered(column, dc_x_q, dc_size_q)) begin
      above_now = Dc;
    end else if (write_block && covered(column, write_x, write_size)) begin
      above_now = write_mode;
    end else if (write_dc && covered(column, write_dc_x, write_dc_size)) begin
      above_now = Dc;
    end else begin
      above_now = above_mode[column];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid_q <= 1'b0;
      block_index_q <= 2'd0;
      block_mpm_q <= 1'b0;
      block_value_q <= 5'd0;
      block_x_q <= 4'd0;
      block_y_q <= 4'd0;
      block_size_q <= 3'd0;
      dc_valid_q <= 1'b0;
      dc_x_q <= 4'd0;
      dc_y_q <= 4'd0;
      dc_size_q <= 3'd0;
      candidate_a <= Dc;
      candidate_b <= Dc;
      forward_a <= 1'b0;
      forward_b <= 1'b0;
    end else begin
      // the fields are only read with their valid flag, so they load every cycle
      block_valid_q <= block_valid;
      dc_valid_q <= dc_valid;
      block_index_q <= block_index;
      block_mpm_q <= block_mpm;
      block_value_q <= block_value;
      block_x_q <= block_x;
      block_y_q <= block_y;
      block_size_q <= block_size_log2;
      dc_x_q <= dc_x;
      dc_y_q <= dc_y;
      dc_size_q <= dc_size_log2;
      candidate_a <= (block_x != 4'd0 || left_available) ? left_now(block_y) : Dc;
      candidate_b <= (block_y != 4'd0) ? above_now(block_x) : Dc;
      forward_a <= (block_x != 4'd0 || left_available) && block_valid_q && covered(block_y, block_y_q, block_size_q);
      forward_b <= block_y != 4'd0 && block_valid_q && covered(block_x, block_x_q, block_size_q);
    end
  end

  assign left_candidate = forward_a ? write_mode : candidate_a;
  assign above_candidate = forward_b ? write_mode : candidate_b;

  // CANDIDATES
  logic [5:0] list [3];

  always_comb begin
    if (left_candidate == above_candidate) begin
      if (left_candidate < 6'd2) begin
        list[0] = Planar;
        list[1] = Dc;
        list[2] = Vertical;
      end else begin
        list[0] = left_candidate;
        list[1] = 6'd2 + 6'((left_candidate + 6'd29) & 6'd31);
        list[2] = 6'd2 + 6'((left_candidate - 6'd1) & 6'd31);
      end
    end else begin
      list[0] = left_candidate;
      list[1] = above_candidate;
      if (left_candidate != Planar && above_candidate != Planar) begin
        list[2] = Planar;
      end else if (left_candidate != Dc && above_candidate != Dc) begin
        list[2] = Dc;
      end else begin
        list[2] = Vertical;
      end
    end
  end

  // MODE
  // rem_intra_luma_pred_mode steps over every list entry at or below it. The
  // entries are distinct, so entry i is stepped over when value + rank(i) >= entry,
  // which needs no sorted list.
  logic [1:0] rank [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 3; j++) begin
        if (j != i && list[j] < list[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    logic [1:0] steps;
    steps = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if ({1'b0, block_value_q} + {4'd0, rank[i]} >= list[i]) begin
        steps = steps + 2'd1;
      end
    end
    if (block_mpm_q) begin
      mode = list[block_value_q[1:0]];
    end else begin
      mode = {1'b0, block_value_q} + {4'd0, steps};
    end
  end

  // ARRAYS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block <= 1'b0;
      write_index <= 2'd0;
      write_mode <= Dc;
      write_x <= 4'd0;
      write_y <= 4'd0;
      write_size <= 3'd0;
      write_dc <= 1'b0;
      write_dc_x <= 4'd0;
      write_dc_y <= 4'd0;
      write_dc_size <= 3'd0;
    end else begin
      write_block <= block_valid_q;
      write_index <= block_index_q;
      write_mode <= mode;
      write_x <= block_x_q;
      write_y <= block_y_q;
      write_size <= block_size_q;
      write_dc <= dc_valid_q;
      write_dc_x <= dc_x_q;
      write_dc_y <= dc_y_q;
      write_dc_size <= dc_size_q;
    end
  end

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
        if (write_block && covered(4'(i), write_y, write_size)) begin
          left_mode[i] <= write_mode;
        end else if (write_dc && covered(4'(i), write_dc_y, write_dc_size)) begin
          left_mode[i] <= Dc;
        end
        if (write_block && covered(4'(i), write_x, write_size)) begin
          above_mode[i] <= write_mode;
        end else if (write_dc && covered(4'(i), write_dc_x, write_dc_size)) begin
          above_mode[i] <= Dc;
        end
      end
      if (write_block) begin
        modes[write_index] <= write_mode;
      end
    end
  end

endmodule
