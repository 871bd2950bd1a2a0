// Line-store access for the above-row entries: prefetch of the next CTU and merge of finished CTUs.
module seq_line_store #(
  parameter int ROW_SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // sequencer
  input  logic [1:0]  entries_log2,     // log2 of the 3-bit entries per CTU (1 to 3)
  input  logic        prefetch,
  input  logic [9:0]  prefetch_column,
  input  logic        prefetch_above,   // else the prefetched CTU is in its tile's first row
  input  logic        advance,
  input  logic        flush,
  input  logic        merge,            // with advance or flush: the current CTU has a bottom row
  input  logic        row_first,        // with advance or flush: the current CTU starts its tile's row
  input  logic        row_keep,         // with flush: the segment goes on in another substream
  input  logic [23:0] bottom,
  output logic        next_ready,
  output logic [23:0] next_above,
  output logic        idle,             // every finished CTU is in the memory
  output logic        room,             // a flush can be taken

  // record memory port
  output logic        ls_req,
  output logic        ls_write,
  output logic [5:0]  ls_addr,
  output logic [63:0] ls_wdata,
  output logic [63:0] ls_mask,
  input  logic        ls_grant,
  input  logic [63:0] ls_rdata,
  input  logic        ls_rvalid
);

  // GEOMETRY
  logic [23:0] entry_mask;

  always_comb begin
    case (entries_log2)
      2'd1:    entry_mask = 24'h00003f;
      2'd2:    entry_mask = 24'h000fff;
      default: entry_mask = 24'hffffff;
    endcase
  end

  function automatic logic [11:0] start_bit(input logic [9:0] column, input logic [1:0] size_log2);
    start_bit = (12'(column) * 12'd3) << size_log2;
  endfunction

  // a second word is needed when the entries cross a word boundary
  function automatic logic crosses(input logic [5:0] offset, input logic [1:0] size_log2);
    logic [6:0] last;
    last = {1'b0, offset} + (7'd3 << size_log2) - 7'd1;
    crosses = last[6];
  endfunction

  // COMMANDS AND QUEUE
  // A finished CTU waits in the queue for its merge. The prefetch goes first,
  // except that a column still in the queue takes its entries from there.
  // Four entries take the merges that bunch up at a row start.
  logic        current_valid;
  logic [9:0]  current_column;
  logic [11:0] current_start;
  logic        queue_valid [4];
  logic [9:0]  queue_column [4];
  logic [11:0] queue_start [4];
  logic [23:0] queue_bits [4];
  logic [1:0]  queue_head;
  logic        fetch_pending;
  logic        fetch_ready;
  logic        fetch_generation;
  logic [9:0]  fetch_column;
  logic [11:0] fetch_start_q;
  logic        flush_pending;
  logic        row_valid [ROW_SLOTS];  // bottom entries of the first CTUs of the rows
  logic [9:0]  row_column;
  logic [23:0] row_bits [ROW_SLOTS];
  logic [5:0]  ahead_word;        // word of the last entries two columns after the fetch

  logic        queue_full;
  logic        queue_any;
  logic        fetch_hit;
  logic [1:0]  push_index;

  // The queue is filled in order from its head.
  always_comb begin
    queue_full = 1'b1;
    queue_any = 1'b0;
    push_index = queue_head;
    for (int j = 0; j < 4; j++) begin
      queue_full &= queue_valid[j];
      queue_any |= queue_valid[j];
      push_index += 2'(queue_valid[j]);
    end
  end

  // The first six CTUs of a tile's row keep their bottom entries until the
  // same columns of the next row end, so that the fetches of a row start need
  // no read while the last words of the row above are merged, and a tile up to
  // six CTBs wide reads no words at all. Six cover the words that the merges
  // of a row start read at 64x64 CTBs.
  logic [23:0] hit_bits;
  logic [9:0]  fetch_slot;
  logic [9:0]  current_slot;

  assign fetch_slot = fetch_column - row_column;
  assign current_slot = current_column - row_column;

  always_comb begin
    fetch_hit = fetch_slot < 10'(ROW_SLOTS) && row_valid[fetch_slot[2:0]];
    hit_bits = row_bits[fetch_slot[2:0]];
    // the youngest entry of the column
    for (int age = 0; age < 4; age++) begin
      if (queue_valid[2'(queue_head + age)] && queue_column[2'(queue_head + age)] == fetch_column) begin
        fetch_hit = 1'b1;
        hit_bits = queue_bits[2'(queue_head + age)];
      end
    end
  end

  // WORD BUFFERS
  // Merges never read the memory. The merge buffer gathers the entries of the
  // finished CTUs that share a word under a bit mask, and goes back under that
  // mask only when another word needs it or at a flush. The two prefetch
  // buffers hold whole words for the fetches. Every merge updates them, and a
  // word read from the memory takes the merge buffer's bits, so they always
  // hold what the memory will hold.
  logic [63:0] merge_word;
  logic [63:0] merge_mask;
  logic        merge_dirty;
  logic [5:0]  merge_addr;
  logic [63:0] fetch_word;
  logic        fetch_valid;
  logic [5:0]  fetch_addr;
  logic [63:0] ahead_data;        // a second word read ahead
  logic        ahead_valid;
  logic [5:0]  ahead_addr;
  logic        fetch_free;        // the buffer may take a word read ahead
  logic        ahead_free;

  // The words from the fetch's first up to the one read ahead are still
  // needed, and the window wraps at a row change.
  function automatic logic kept(input logic valid, input logic [5:0] word);
    logic [5:0] low;
    logic       covered;
    low = fetch_start_q[11:6];
    if (low <= ahead_word) begin
      covered = word >= low && word <= ahead_word;
    end else begin
      covered = word >= low || word <= ahead_word;
    end
    kept = valid && covered;
  endfunction

  assign fetch_free = !kept(fetch_valid, fetch_addr);
  assign ahead_free = !kept(ahead_valid, ahead_addr);

  // a word read from the memory, with the merged entries not yet written
  function automatic logic [63:0] overlaid(input logic [63:0] data, input logic [5:0] word);
    if (merge_dirty && merge_addr == word) begin
      overlaid = (data & ~merge_mask) | (merge_word & merge_mask);
    end else begin
      overlaid = data;
    end
  endfunction

  // PORT OPERATION
  typedef enum logic [1:0] {
    OpIdle,
    OpFetch,          // prefetch read outstanding
    OpWriteBack
  } op_state_t;

  op_state_t   op_state;
  logic        op_word;           // second word of the entries
  logic        op_generation;
  logic        request_q;
  logic        waiting;           // granted read, data not yet back
  logic        ahead_flight;      // read ahead outstanding beside the operations
  logic [5:0]  flight_addr;

  logic [11:0] fetch_start;
  logic [11:0] merge_start;
  logic [23:0] merge_entries;
  logic [5:0]  fetch_target;
  logic [5:0]  merge_target;
  logic        merge_part;        // the second word of a merge that crosses words

  // The bit offsets are taken with their columns, so that the product stays
  // out of the word selects. The entry size holds while a segment runs, and the
  // store is idle between segments.
  assign fetch_start = fetch_start_q;
  assign merge_start = queue_start[queue_head];
  assign merge_entries = queue_bits[queue_head] & entry_mask;
  assign fetch_target = fetch_start[11:6] + {5'd0, op_word};
  assign merge_target = merge_start[11:6] + {5'd0, merge_part};

  // a word held whole in a prefetch buffer
  function automatic logic [1:0] source(input logic [5:0] word);
    if (fetch_valid && fetch_addr == word) begin
      source = 2'd2;
    end else if (ahead_valid && ahead_addr == word) begin
      source = 2'd3;
    end else begin
      source = 2'd0;
    end
  endfunction

  function automatic logic [63:0] buffered(input logic [5:0] word);
    buffered = (source(word) == 2'd2) ? fetch_word : ahead_data;
  endfunction

  logic [63:0]  fetch_in;
  logic [23:0]  fetch_part;
  logic [127:0] place_mask;
  logic [127:0] place_bits;
  logic [63:0]  part_mask;
  logic [63:0]  part_bits;

  assign fetch_in = (source(fetch_target) != 2'd0) ? buffered(fetch_target) : overlaid(ls_rdata, fetch_target);
  assign fetch_part = 24'((op_word ? {fetch_in, 64'd0} : {64'd0, fetch_in}) >> fetch_start[5:0]) & entry_mask;
  assign place_mask = {104'd0, entry_mask} << merge_start[5:0];
  assign place_bits = {104'd0, merge_entries} << merge_start[5:0];
  assign part_mask = merge_part ? place_mask[127:64] : place_mask[63:0];
  assign part_bits = merge_part ? place_bits[127:64] : place_bits[63:0];

  // DIRECT OPERATIONS
  // A fetch whose words are both in the prefetch buffers takes one cycle and
  // no port operation. A merge into the merge buffer's word, or into an empty
  // merge buffer, takes one cycle and runs beside the port operations, except
  // in a write-back, whose data it would change, and in a cycle that loads a
  // buffer from the memory.
  logic [5:0]   direct_first;
  logic         direct_cross;
  logic [23:0]  direct_part;
  logic         fetch_direct;
  logic         merge_fits;
  logic         merge_step;
  logic         merge_blocked;    // the waiting merge needs the merge buffer written back
  logic         write_hazard;     // a read of the merge buffer's word is outstanding

  logic [11:0] ahead_end;
  logic [5:0]  ahead_next;

  assign ahead_end = fetch_start + (12'd9 << entries_log2) - 12'd1;
  assign ahead_next = (ahead_end[11:6] >= 6'd48) ? 6'd47 : ahead_end[11:6];
  assign direct_first = fetch_start[11:6];
  assign direct_cross = crosses(fetch_start[5:0], entries_log2);
  assign direct_part = 24'({buffered(direct_first + 6'd1), buffered(direct_first)} >> fetch_start[5:0]) & entry_mask;
  assign fetch_direct = fetch_pending && !fetch_ready && !fetch_hit && op_state != OpFetch
                        && source(direct_first) != 2'd0 && (!direct_cross || source(direct_first + 6'd1) != 2'd0);
  assign merge_fits = !merge_dirty || merge_addr == merge_target;
  assign merge_step = queue_valid[queue_head] && merge_fits && op_state != OpWriteBack && !ls_rvalid;
  assign merge_blocked = queue_valid[queue_head] && !merge_fits;
  assign write_hazard = ahead_flight && flight_addr == merge_addr;

  assign ls_req = request_q;
  assign ls_wdata = merge_word;
  assign ls_mask = merge_mask;
  assign next_ready = fetch_ready && !queue_full;
  assign room = !queue_full;
  assign idle = op_state == OpIdle && !ahead_flight && !queue_any && !merge_dirty && !flush_pending
                && (!fetch_pending || fetch_ready);

  logic fetch_now;
  logic ahead_now;

  assign fetch_now = fetch_pending && !fetch_ready && !fetch_hit && !fetch_direct;
  assign ahead_now = !flush_pending && !ahead_flight && !(fetch_now && (advance || prefetch))
                     && (fetch_free || ahead_free) && source(ahead_word) == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_column <= 10'd0;
      current_start <= 12'd0;
      for (int j = 0; j < 4; j++) begin
        queue_valid[j] <= 1'b0;
        queue_column[j] <= 10'd0;
        queue_start[j] <= 12'd0;
        queue_bits[j] <= 24'd0;
      end
      queue_head <= 2'd0;
      fetch_pending <= 1'b0;
      fetch_ready <= 1'b0;
      fetch_generation <= 1'b0;
      fetch_column <= 10'd0;
      fetch_start_q <= 12'd0;
      flush_pending <= 1'b0;
      for (int j = 0; j < ROW_SLOTS; j++) begin
        row_valid[j] <= 1'b0;
        row_bits[j] <= 24'd0;
      end
      row_column <= 10'd0;
      ahead_word <= 6'd0;
      next_above <= 24'd0;
      merge_word <= 64'd0;
      merge_mask <= 64'd0;
      merge_dirty <= 1'b0;
      merge_addr <= 6'd0;
      merge_part <= 1'b0;
      fetch_word <= 64'd0;
      fetch_valid <= 1'b0;
      fetch_addr <= 6'd0;
      ahead_data <= 64'd0;
      ahead_valid <= 1'b0;
      ahead_addr <= 6'd0;
      op_state <= OpIdle;
      op_word <= 1'b0;
      op_generation <= 1'b0;
      request_q <= 1'b0;
      waiting <= 1'b0;
      ahead_flight <= 1'b0;
      flight_addr <= 6'd0;
      ls_write <= 1'b0;
      ls_addr <= 6'd0;
    end else begin
      // commands, of which an advance and the next prefetch can come together
      if (advance || flush) begin
        if (merge && current_valid) begin
          queue_valid[push_index] <= 1'b1;
          queue_column[push_index] <= current_column;
          queue_start[push_index] <= current_start;
          queue_bits[push_index] <= bottom;
        end
        current_valid <= advance;
        current_column <= fetch_column;
        current_start <= fetch_start_q;
        if (advance) begin
          fetch_pending <= 1'b0;
          fetch_ready <= 1'b0;
        end
        // A tile's first row takes no entries from above, so the next
        // substream's row start may find those of the last rows.
        if (flush) begin
          flush_pending <= 1'b1;
          if (!row_keep) begin
            for (int j = 0; j < ROW_SLOTS; j++) begin
              row_valid[j] <= 1'b0;
            end
          end
        end
        // A wavefront row ends with a flush, and its last CTU keeps its slot
        // as at an advance, so no slot outlives the tile row that wrote it.
        if ((advance || flush && row_keep) && merge && current_valid) begin
          if (row_first) begin
            row_valid[0] <= 1'b1;
            row_column <= current_column;
            row_bits[0] <= bottom;
          end else if (row_valid[0] && current_slot < 10'(ROW_SLOTS)) begin
            row_valid[current_slot[2:0]] <= 1'b1;
            row_bits[current_slot[2:0]] <= bottom;
          end
        end
      end
      // A CTU in its tile's first row takes no entries, so its prefetch
      // leaves the port to the merges.
      if (prefetch) begin
        fetch_pending <= 1'b1;
        fetch_ready <= !prefetch_above;
        if (!prefetch_above) begin
          next_above <= 24'd0;
        end
        fetch_column <= prefetch_column;
        fetch_start_q <= start_bit(prefetch_column, entries_log2);
        fetch_generation <= !fetch_generation;
      end else if (!advance && !flush) begin
        if (fetch_pending && !fetch_ready && fetch_hit && op_state != OpFetch) begin
          next_above <= hit_bits & entry_mask;
          fetch_ready <= 1'b1;
          ahead_word <= ahead_next;
        end else if (fetch_direct) begin
          next_above <= direct_part;
          fetch_ready <= 1'b1;
          ahead_word <= ahead_next;
        end
      end

      // merge into the merge buffer
      if (merge_step) begin
        merge_word <= ((merge_dirty ? merge_word : 64'd0) & ~part_mask) | part_bits;
        merge_mask <= (merge_dirty ? merge_mask : 64'd0) | part_mask;
        merge_addr <= merge_target;
        merge_dirty <= 1'b1;
        if (fetch_valid && fetch_addr == merge_target) begin
          fetch_word <= (fetch_word & ~part_mask) | part_bits;
        end
        if (ahead_valid && ahead_addr == merge_target) begin
          ahead_data <= (ahead_data & ~part_mask) | part_bits;
        end
        if (!merge_part && crosses(merge_start[5:0], entries_log2)) begin
          merge_part <= 1'b1;
        end else begin
          merge_part <= 1'b0;
          queue_valid[queue_head] <= 1'b0;
          queue_head <= queue_head + 2'd1;
        end
      end

      if (request_q && ls_grant) begin
        request_q <= 1'b0;
        waiting <= !ls_write && !ahead_flight;
      end else if (waiting && ls_rvalid) begin
        waiting <= 1'b0;
      end

      case (op_state)
        OpIdle: begin
          op_word <= 1'b0;
          // A fetch waits out a cycle that changes it, and a merge need not.
          if (flush) begin
            op_state <= OpIdle;
          end else if (fetch_now && !advance && !prefetch && !ahead_flight) begin
            op_generation <= fetch_generation;
            op_state <= OpFetch;
            if (source(fetch_start[11:6]) == 2'd0) begin
              request_q <= 1'b1;
              ls_write <= 1'b0;
              ls_addr <= fetch_start[11:6];
            end
          end else if (ahead_now && !(queue_full && merge_blocked)) begin
            // A free prefetch buffer takes the word that the column after next
            // ends in before its prefetch needs it. The read goes before a
            // write-back unless the queue is full.
            ahead_flight <= 1'b1;
            flight_addr <= ahead_word;
            request_q <= 1'b1;
            ls_write <= 1'b0;
            ls_addr <= ahead_word;
          end else if (merge_blocked && !write_hazard) begin
            op_state <= OpWriteBack;
            request_q <= 1'b1;
            ls_write <= 1'b1;
            ls_addr <= merge_addr;
          end else if (flush_pending && !queue_any && !write_hazard) begin
            // One write-back ends the flush, since the merges of the next
            // substream may take the buffer again before it is granted.
            flush_pending <= 1'b0;
            if (merge_dirty) begin
              op_state <= OpWriteBack;
              request_q <= 1'b1;
              ls_write <= 1'b1;
              ls_addr <= merge_addr;
            end
          end
        end

        // the word is used once it is in a buffer or back from the memory
        OpFetch: begin
          if (!request_q && (!waiting || ls_rvalid)) begin
            // an advance that did not wait for the fetch drops it
            if (op_generation == fetch_generation && fetch_pending && !advance && !prefetch) begin
              next_above <= op_word ? (next_above | fetch_part) : fetch_part;
              // The first word read stays out of the fetch buffer when that
              // holds the second.
              if (source(fetch_target) == 2'd0 && !(fetch_valid && fetch_addr == fetch_target + 6'd1)) begin
                fetch_word <= fetch_in;
                fetch_valid <= 1'b1;
                fetch_addr <= fetch_target;
              end
              if (!op_word && crosses(fetch_start[5:0], entries_log2)) begin
                op_word <= 1'b1;
                if (source(fetch_target + 6'd1) == 2'd0) begin
                  request_q <= 1'b1;
                  ls_write <= 1'b0;
                  ls_addr <= fetch_target + 6'd1;
                end
              end else begin
                fetch_ready <= 1'b1;
                ahead_word <= ahead_next;
                op_state <= OpIdle;
              end
            end else begin
              op_state <= OpIdle;
            end
          end
        end

        OpWriteBack: begin
          if (request_q && ls_grant) begin
            merge_dirty <= 1'b0;
            merge_mask <= 64'd0;
            op_state <= OpIdle;
          end
        end

        default: begin
          op_state <= OpIdle;
        end
      endcase

      // The read ahead returns while other operations run, since none of them
      // reads the memory meanwhile, and no merge runs in that cycle. It is
      // dropped when both buffers hold words still needed.
      if (ahead_flight && ls_rvalid) begin
        ahead_flight <= 1'b0;
        if (fetch_free) begin
          fetch_word <= overlaid(ls_rdata, flight_addr);
          fetch_valid <= 1'b1;
          fetch_addr <= flight_addr;
        end else if (ahead_free) begin
          ahead_data <= overlaid(ls_rdata, flight_addr);
          ahead_valid <= 1'b1;
          ahead_addr <= flight_addr;
        end
      end
    end
  end

endmodule
