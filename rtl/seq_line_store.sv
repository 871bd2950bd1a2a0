// Line-store cache that reads and writes the above-row entries of one CTU at a time.
module seq_line_store (
  input  logic        clk,
  input  logic        rst_n,

  // sequencer
  input  logic [1:0]  entries_log2,     // log2 of the 3-bit entries per CTU (1 to 3)
  input  logic        prefetch,
  input  logic [9:0]  prefetch_column,
  input  logic        advance,
  input  logic        flush,
  input  logic        merge,            // with advance or flush: the current CTU has a bottom row
  input  logic [23:0] bottom,
  output logic        next_ready,
  output logic [23:0] next_above,
  output logic        idle,

  // record memory port
  output logic        ls_req,
  output logic        ls_write,
  output logic [5:0]  ls_addr,
  output logic [63:0] ls_wdata,
  input  logic        ls_grant,
  input  logic [63:0] ls_rdata,
  input  logic        ls_rvalid
);

  // SLOTS
  // The current slot holds the words of the CTU being decoded, the next slot
  // those of the CTU that follows. A word of both is read once and copied
  // over when the CTU ends.
  logic        current_valid [2];
  logic [5:0]  current_addr [2];
  logic [63:0] current_data [2];
  logic [5:0]  current_shift;

  logic        next_valid [2];
  logic [5:0]  next_addr [2];
  logic [63:0] next_data [2];
  logic        next_shared [2];
  logic        next_source [2];
  logic        next_loaded [2];
  logic [5:0]  next_shift;
  logic        next_pending;

  logic        write_valid [2];
  logic [5:0]  write_addr [2];
  logic [63:0] write_data [2];

  // GEOMETRY
  logic [11:0] bit_start;
  logic [11:0] bit_last;
  logic [4:0]  entry_bits;

  always_comb begin
    case (entries_log2)
      2'd1:    entry_bits = 5'd6;
      2'd2:    entry_bits = 5'd12;
      default: entry_bits = 5'd24;
    endcase
  end

  assign bit_start = 12'(prefetch_column) * 12'd3 << entries_log2;
  assign bit_last = bit_start + 12'(entry_bits) - 12'd1;

  // MERGE OF THE CURRENT CTU
  logic [127:0] current_window;
  logic [127:0] merge_mask;
  logic [127:0] merge_bits;
  logic [127:0] merged;
  logic [23:0]  entry_mask;

  always_comb begin
    case (entries_log2)
      2'd1:    entry_mask = 24'h00003f;
      2'd2:    entry_mask = 24'h000fff;
      default: entry_mask = 24'hffffff;
    endcase
  end

  assign current_window = {current_data[1], current_data[0]};
  assign merge_mask = {104'd0, entry_mask} << current_shift;
  assign merge_bits = {104'd0, bottom & entry_mask} << current_shift;
  assign merged = merge ? ((current_window & ~merge_mask) | merge_bits) : current_window;

  // ABOVE ENTRIES OF THE NEXT CTU
  logic [63:0]  resolved [2];
  logic [127:0] next_window;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (next_shared[j]) begin
        resolved[j] = current_data[next_source[j]];
      end else begin
        resolved[j] = next_data[j];
      end
    end
  end

  assign next_window = {resolved[1], resolved[0]};
  assign next_above = 24'(next_window >> next_shift) & entry_mask;
  assign next_ready = next_pending && next_loaded[0] && next_loaded[1]
                      && !write_valid[0] && !write_valid[1];

  // PORT
  logic       read_wait;
  logic       read_index;
  logic       write_pick;
  logic       read_pick;
  logic       any_write;
  logic       any_read;

  assign any_write = write_valid[0] || write_valid[1];
  assign write_pick = !write_valid[0];
  assign any_read = next_pending && ((next_valid[0] && !next_loaded[0]) || (next_valid[1] && !next_loaded[1]));
  assign read_pick = !(next_valid[0] && !next_loaded[0]);
  assign idle = !any_write && !ls_req && !read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_req <= 1'b0;
      ls_write <= 1'b0;
      ls_addr <= 6'd0;
      ls_wdata <= 64'd0;
      read_wait <= 1'b0;
      read_index <= 1'b0;
    end else begin
      if (ls_req) begin
        if (ls_grant) begin
          ls_req <= 1'b0;
          if (!ls_write) begin
            read_wait <= 1'b1;
          end
        end
      end else if (!read_wait && !advance && !flush && !prefetch) begin
        if (any_write) begin
          ls_req <= 1'b1;
          ls_write <= 1'b1;
          ls_addr <= write_addr[write_pick];
          ls_wdata <= write_data[write_pick];
        end else if (any_read) begin
          ls_req <= 1'b1;
          ls_write <= 1'b0;
          ls_addr <= next_addr[read_pick];
          read_index <= read_pick;
        end
      end
      if (read_wait && ls_rvalid) begin
        read_wait <= 1'b0;
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        current_valid[j] <= 1'b0;
        current_addr[j] <= 6'd0;
        current_data[j] <= 64'd0;
        next_valid[j] <= 1'b0;
        next_addr[j] <= 6'd0;
        next_data[j] <= 64'd0;
        next_shared[j] <= 1'b0;
        next_source[j] <= 1'b0;
        next_loaded[j] <= 1'b1;
        write_valid[j] <= 1'b0;
        write_addr[j] <= 6'd0;
        write_data[j] <= 64'd0;
      end
      current_shift <= 6'd0;
      next_shift <= 6'd0;
      next_pending <= 1'b0;
    end else begin
      // completed port requests
      if (ls_req && ls_grant && ls_write) begin
        write_valid[write_pick] <= 1'b0;
      end
      if (read_wait && ls_rvalid) begin
        next_data[read_index] <= ls_rdata;
        next_loaded[read_index] <= 1'b1;
      end

      if (advance) begin
        // copy shared words, evict the rest, and move the next slot in
        for (int j = 0; j < 2; j++) begin
          current_valid[j] <= next_valid[j];
          current_addr[j] <= next_addr[j];
          if (next_shared[j]) begin
            current_data[j] <= next_source[j] ? merged[127:64] : merged[63:0];
          end else begin
            current_data[j] <= next_data[j];
          end
          if (current_valid[j]
              && !(next_valid[0] && next_addr[0] == current_addr[j])
              && !(next_valid[1] && next_addr[1] == current_addr[j])) begin
            write_valid[j] <= 1'b1;
            write_addr[j] <= current_addr[j];
            write_data[j] <= (j == 1) ? merged[127:64] : merged[63:0];
          end
          next_valid[j] <= 1'b0;
          next_shared[j] <= 1'b0;
          next_loaded[j] <= 1'b1;
        end
        current_shift <= next_shift;
        next_pending <= 1'b0;
      end else if (flush) begin
        for (int j = 0; j < 2; j++) begin
          if (current_valid[j]) begin
            write_valid[j] <= 1'b1;
            write_addr[j] <= current_addr[j];
            write_data[j] <= (j == 1) ? merged[127:64] : merged[63:0];
          end
          current_valid[j] <= 1'b0;
        end
      end else if (prefetch) begin
        next_pending <= 1'b1;
        next_shift <= bit_start[5:0];
        for (int j = 0; j < 2; j++) begin
          logic [5:0] word;
          logic       exists;
          logic       hit0;
          logic       hit1;
          word = bit_start[11:6] + 6'(j);
          exists = (j == 0) || (bit_last[11:6] != bit_start[11:6]);
          hit0 = current_valid[0] && current_addr[0] == word;
          hit1 = current_valid[1] && current_addr[1] == word;
          next_valid[j] <= exists;
          next_addr[j] <= word;
          next_shared[j] <= exists && (hit0 || hit1);
          next_source[j] <= hit1;
          next_loaded[j] <= !exists || hit0 || hit1;
          next_data[j] <= 64'd0;
        end
      end
    end
  end

endmodule
