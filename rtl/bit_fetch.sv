// Lane FIFO reader with packet framing, emulation-prevention removal and the bit window.
module bit_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_clk,      // gated by desc_enable
  input  logic         sub_clk,       // gated by sub_enable
  output logic         desc_enable,
  output logic         sub_enable,

  // FIFO port B
  input  logic [9:0]   fifo_commit,
  input  logic         fifo_committing, // fifo_commit moves at the next edge
  output logic [9:0]   fifo_read_ptr,
  output logic         ram_read,
  output logic [8:0]   ram_addr,
  input  logic [31:0]  ram_rdata,

  // bit window
  output logic [31:0]  bits_window,
  output logic [5:0]   bits_avail,
  output logic         bits_end,
  output logic [2:0]   bits_phase,
  input  logic [5:0]   bits_consume,
  output logic         fifo_starved,

  // segments and substreams
  output logic         seg_valid,
  output logic [255:0] desc,
  input  logic         seg_take,
  output logic         sub_valid,
  output logic [31:0]  sub_offset,
  output logic [63:0]  sub_tile,
  input  logic         sub_take,
  input  logic         sub_ended,       // record of a substream's last CTU written
  input  logic         seg_skip,
  input  logic         seg_end,
  input  logic         trail_check,
  output logic         trail_done,
  output logic         trail_error,
  output logic [27:0]  seg_bytes
);

  localparam logic [3:0] KindSlice = 4'd1;
  localparam logic [3:0] KindSubstream = 4'd2;
  localparam logic [3:0] KindPayload = 4'd3;

  typedef enum logic [2:0] {
    ParseControl,
    ParseDescriptor,
    ParseSubstream,
    ParseData,
    ParseWait
  } parse_state_t;

  // READ ISSUE
  // A read issued in cycle t is pushed into the word queue in t+2. A read is
  // issued only while the queue has room for it and every read in flight.
  // Four entries keep one read a cycle going without counting the word that
  // the parser takes, so the macro's enables come from flops. The memory
  // flag is registered from the pointers of the next cycle, and
  // fifo_committing covers the edge at which the commit pointer moves, so the
  // flag is exact in every cycle.
  logic [9:0]  read_ptr;
  logic [9:0]  read_plus;
  logic        read_stage1;
  logic        read_stage2;
  logic        memory_empty;
  logic [31:0] queue_word [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  in_flight;

  assign in_flight = queue_count + {2'b00, read_stage1} + {2'b00, read_stage2};
  assign ram_read = !memory_empty && (in_flight < 3'd4);
  assign ram_addr = read_ptr[8:0];
  assign read_plus = read_ptr + 10'd1;
  assign fifo_read_ptr = read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      memory_empty <= 1'b1;
    end else begin
      read_stage1 <= ram_read;
      read_stage2 <= read_stage1;
      if (ram_read) begin
        read_ptr <= read_plus;
        memory_empty <= fifo_commit == read_plus && !fifo_committing;
      end else begin
        memory_empty <= fifo_commit == read_ptr && !fifo_committing;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue_word[i] <= '0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (read_stage2) begin
        queue_word[queue_tail] <= ram_rdata;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, read_stage2} - {2'b00, queue_pop};
    end
  end

  logic [31:0] word;
  logic        word_valid;
  logic [3:0]  word_kind;
  logic        word_last;
  logic [9:0]  word_bytes;

  assign word = queue_word[queue_head];
  assign word_valid = queue_count != 3'd0;
  assign word_kind = word[31:28];
  assign word_last = word[27];
  assign word_bytes = word[9:0];

  // PARSER STATE
  parse_state_t state;
  logic [2:0]  word_index;
  logic [9:0]  remaining;
  logic        packet_last;
  logic        packet_keep;
  logic        seg_open;        // the taken segment's packets are being parsed
  logic        seg_busy;        // desc must hold until the sequencer ends the segment
  logic [9:0]  pending_bytes;
  logic        pending_last;
  logic [1:0]  zero_run;

  // BYTE BUFFER
  // Bytes leave from the top (byte 0 in [31:24]) and are zero past the count.
  // While bounded, only the first bound_count bytes belong to the substream
  // shown in the window and the rest begin the next one.
  logic [31:0] buffer;
  logic [2:0]  buffer_count;
  logic        bounded;
  logic [2:0]  bound_count;
  logic        next_done;

  // BIT WINDOW
  // window holds the next bits from bit 63 down and is zero past window_count.
  logic [63:0] window;
  logic [6:0]  window_count;
  logic [2:0]  phase;
  logic        current_done;    // no more data will follow the buffered section
  logic        trail_mode;
  logic        trail_seen;
  logic        dropping;        // the decoder has left the substream shown in the window
  logic        early_take;      // sub_take came before the substream's last record
  logic        discard;

  // EVENTS
  logic take_segment;
  logic skip_segment;
  logic take_sub_ready;
  logic start_trail;
  logic open_now;

  assign take_segment = seg_take && (state == ParseWait);
  assign skip_segment = seg_skip && !take_segment;
  assign take_sub_ready = sub_take && bounded && !take_segment && !skip_segment;
  assign start_trail = trail_check && !take_segment && !skip_segment;
  assign open_now = seg_open && !skip_segment;
  assign discard = dropping && !bounded;

  // TRANSFER FROM BUFFER TO WINDOW
  // Bytes are placed behind the valid bits before the consumed bits are
  // shifted out. bits_consume arrives late from the decoder, so it only
  // drives the last shift.
  logic [2:0]  section_count;
  logic [2:0]  move_count;
  logic [2:0]  remove_count;
  logic [2:0]  shift_count;
  logic [31:0] buffer_shifted;
  logic [31:0] move_bytes;
  logic [63:0] window_fill;
  logic [63:0] window_shifted;
  logic [6:0]  window_sum;
  logic [6:0]  window_left;

  assign section_count = bounded ? bound_count : buffer_count;

  always_comb begin
    move_count = 3'd0;
    if (!trail_mode && !discard && window_count <= 7'd32) begin
      move_count = section_count;
    end
  end

  always_comb begin
    move_bytes = buffer;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) >= move_count) begin
        move_bytes[31-8*i -: 8] = 8'h00;
      end
    end
  end

  always_comb begin
    if (trail_mode || discard) begin
      remove_count = buffer_count;
    end else begin
      remove_count = move_count;
    end
  end

  assign shift_count = take_sub_ready ? bound_count : remove_count;
  assign buffer_shifted = (shift_count[2]) ? 32'd0 : (buffer << {shift_count[1:0], 3'b000});

  assign window_fill = window | ({move_bytes, 32'd0} >> window_count[5:0]);
  assign window_shifted = window_fill << bits_consume;
  assign window_sum = window_count + {1'b0, move_count, 3'b000};
  assign window_left = (window_sum > {1'b0, bits_consume}) ? (window_sum - {1'b0, bits_consume}) : 7'd0;

  // PARSER
  logic        push_ready;
  logic        pop_control;
  logic        pop_descriptor;
  logic        pop_substream;
  logic        pop_data;
  logic        packet_end;
  logic        data_end;          // the segment's last packet ends this cycle
  logic [2:0]  data_count;

  assign push_ready = {1'b0, buffer_count - remove_count} + {1'b0, data_count} <= 4'd4;
  assign data_count = (remaining >= 10'd4) ? 3'd4 : remaining[2:0];

  always_comb begin
    pop_control = 1'b0;
    pop_descriptor = 1'b0;
    pop_substream = 1'b0;
    pop_data = 1'b0;
    packet_end = 1'b0;
    case (state)
      ParseControl: begin
        pop_control = word_valid && !bounded;
      end
      ParseDescriptor: begin
        pop_descriptor = word_valid && !seg_busy;
      end
      ParseSubstream: begin
        pop_substream = word_valid;
      end
      ParseData: begin
        if (remaining == 10'd0) begin
          packet_end = 1'b1;
        end else begin
          pop_data = word_valid && (push_ready || !packet_keep);
          packet_end = pop_data && (remaining <= 10'd4);
        end
      end
      default: begin
      end
    endcase
  end

  assign data_end = packet_end && packet_last && seg_open;
  assign queue_pop = pop_control || pop_descriptor || pop_substream || pop_data;
  assign desc_enable = pop_descriptor;
  assign sub_enable = pop_substream;

  // EMULATION PREVENTION
  logic [31:0] packed_bytes;
  logic [2:0]  packed_count;
  logic [1:0]  run_after;
  logic        push;
  logic [31:0] buffer_merged;

  always_comb begin
    logic [1:0] run;
    logic [7:0] data;
    logic       prevention;
    packed_bytes = 32'd0;
    packed_count = 3'd0;
    run = zero_run;
    for (int j = 0; j < 4; j++) begin
      data = word[8*j +: 8];
      prevention = (data == 8'h03) && (run == 2'd2);
      if (3'(j) < data_count) begin
        if (!prevention) begin
          packed_bytes = packed_bytes | ({data, 24'd0} >> {packed_count[1:0], 3'b000});
          packed_count = packed_count + 3'd1;
        end
        if (prevention || data != 8'h00) begin
          run = 2'd0;
        end else if (run != 2'd2) begin
          run = run + 2'd1;
        end
      end
    end
    run_after = run;
  end

  assign push = pop_data && packet_keep && !skip_segment;
  assign buffer_merged = buffer_shifted | (packed_bytes >> {buffer_count - remove_count, 3'b000});

  // BUFFER AND WINDOW UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      buffer_count <= '0;
      bounded <= 1'b0;
      bound_count <= '0;
      next_done <= 1'b0;
      window <= '0;
      window_count <= '0;
      phase <= '0;
      current_done <= 1'b1;
      trail_mode <= 1'b0;
      trail_seen <= 1'b0;
      trail_done <= 1'b0;
      trail_error <= 1'b0;
    end else begin
      trail_done <= 1'b0;

      // buffer
      if (take_segment || skip_segment) begin
        buffer <= '0;
        buffer_count <= '0;
      end else if (take_sub_ready) begin
        buffer <= push ? packed_bytes : 32'd0;
        buffer_count <= push ? packed_count : 3'd0;
      end else begin
        buffer <= push ? buffer_merged : buffer_shifted;
        buffer_count <= buffer_count - remove_count + (push ? packed_count : 3'd0);
      end

      // section boundary
      if (take_segment || skip_segment || take_sub_ready || start_trail) begin
        bounded <= 1'b0;
        next_done <= 1'b0;
      end else if (pop_control && open_now && word_kind == KindSubstream && !trail_mode) begin
        bounded <= 1'b1;
        bound_count <= buffer_count - remove_count;
      end else if (bounded) begin
        bound_count <= bound_count - remove_count;
        if (data_end) begin
          next_done <= 1'b1;
        end
      end

      // end of the data shown in the window
      if (take_segment) begin
        current_done <= 1'b0;
      end else if (skip_segment) begin
        current_done <= 1'b1;
      end else if (take_sub_ready || (start_trail && bounded)) begin
        current_done <= next_done || data_end;
      end else if (pop_control && open_now && word_kind == KindSlice) begin
        current_done <= 1'b1;
      end else if (pop_control && open_now && word_kind == KindSubstream && !trail_mode) begin
        current_done <= 1'b1;
      end else if (data_end && !bounded) begin
        current_done <= 1'b1;
      end

      // window
      if (take_segment || skip_segment) begin
        window <= '0;
        window_count <= '0;
        phase <= '0;
      end else if (take_sub_ready) begin
        window <= {buffer_shifted, 32'd0};
        window_count <= {1'b0, buffer_count - bound_count, 3'b000};
        phase <= '0;
      end else if (trail_mode) begin
        window <= {buffer, 32'd0};
        window_count <= {1'b0, buffer_count, 3'b000};
      end else if (discard) begin
        window <= '0;
        window_count <= '0;
      end else begin
        window <= window_shifted;
        window_count <= window_left;
        phase <= phase + bits_consume[2:0];
      end

      // trailing check
      if (take_segment || skip_segment) begin
        trail_mode <= 1'b0;
      end else if (start_trail) begin
        trail_mode <= 1'b1;
        trail_seen <= 1'b0;
      end else if (trail_mode) begin
        trail_seen <= trail_seen || (window != 64'd0);
        if (current_done && buffer_count == 3'd0) begin
          trail_mode <= 1'b0;
          trail_done <= 1'b1;
          trail_error <= trail_seen || (window != 64'd0);
        end
      end
    end
  end

  // SUBSTREAM END
  // The record of a substream's last CTU is written after its alignment bits,
  // and the decoder reads nothing more until it takes the next substream. The
  // rest of the substream is dropped from then on, so that the next
  // substream-start word is reached however much data is left. sub_take can
  // come before that record, which early_take pairs up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      early_take <= 1'b0;
    end else if (take_segment || skip_segment) begin
      dropping <= 1'b0;
      early_take <= 1'b0;
    end else if (take_sub_ready && !sub_ended) begin
      dropping <= 1'b0;
      early_take <= !dropping;
    end else if (sub_ended && !take_sub_ready) begin
      dropping <= !early_take;
      early_take <= 1'b0;
    end
  end

  // PARSER UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ParseControl;
      word_index <= '0;
      remaining <= '0;
      packet_last <= 1'b0;
      packet_keep <= 1'b0;
      seg_open <= 1'b0;
      seg_busy <= 1'b0;
      pending_bytes <= '0;
      pending_last <= 1'b0;
      zero_run <= '0;
      sub_valid <= 1'b0;
      seg_bytes <= '0;
    end else begin
      if (skip_segment || discard) begin
        packet_keep <= 1'b0;
      end
      if (skip_segment) begin
        seg_open <= 1'b0;
      end
      if (take_sub_ready || skip_segment || start_trail) begin
        sub_valid <= 1'b0;
      end
      if (seg_end) begin
        seg_busy <= 1'b0;
      end
      if (pop_data) begin
        zero_run <= run_after;
      end

      case (state)
        ParseControl: begin
          if (pop_control) begin
            remaining <= word_bytes;
            packet_last <= word_last;
            state <= ParseData;
            packet_keep <= 1'b0;
            if (word_kind == KindSlice) begin
              pending_bytes <= word_bytes;
              pending_last <= word_last;
              seg_open <= 1'b0;
              word_index <= '0;
              state <= ParseDescriptor;
            end else if (word_kind == KindSubstream) begin
              word_index <= '0;
              state <= ParseSubstream;
              if (open_now) begin
                seg_bytes <= seg_bytes + 28'(word_bytes);
                packet_keep <= 1'b1;
              end
            end else if (word_kind == KindPayload && open_now) begin
              seg_bytes <= seg_bytes + 28'(word_bytes);
              packet_keep <= !discard;
            end
          end
        end
        ParseDescriptor: begin
          if (pop_descriptor) begin
            word_index <= word_index + 3'd1;
            if (word_index == 3'd7) begin
              state <= ParseWait;
            end
          end
        end
        ParseSubstream: begin
          if (pop_substream) begin
            word_index <= word_index + 3'd1;
            if (word_index == 3'd2) begin
              state <= ParseData;
              if (bounded && !take_sub_ready && !skip_segment && !start_trail) begin
                sub_valid <= 1'b1;
              end
            end
          end
        end
        ParseData: begin
          if (packet_end) begin
            state <= ParseControl;
            if (packet_last && open_now) begin
              seg_open <= 1'b0;
            end
          end
          if (pop_data) begin
            remaining <= remaining - 10'(data_count);
          end
        end
        ParseWait: begin
          if (take_segment) begin
            state <= ParseData;
            remaining <= pending_bytes;
            packet_last <= pending_last;
            packet_keep <= 1'b1;
            seg_open <= 1'b1;
            seg_busy <= 1'b1;
            zero_run <= '0;
            seg_bytes <= 28'(pending_bytes);
          end
        end
        default: begin
          state <= ParseControl;
        end
      endcase
    end
  end

  // DESCRIPTOR AND SUBSTREAM WORDS
  // Both are shift registers on their own gated clocks, so the first word
  // loaded ends up in the lowest position.
  logic [95:0] sub_words;

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc <= '0;
    end else begin
      desc <= {word, desc[255:32]};
    end
  end

  always_ff @(posedge sub_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_words <= '0;
    end else begin
      sub_words <= {word, sub_words[95:32]};
    end
  end

  assign sub_offset = sub_words[31:0];
  assign sub_tile = sub_words[95:32];

  // FIFO STATE
  // The decoder is starved when nothing of the segment is left ahead of the
  // window, neither in the memory nor on its way through this unit.
  assign fifo_starved = memory_empty && !read_stage1 && !read_stage2 && queue_count == 3'd0
                        && section_count == 3'd0;

  // OUTPUTS
  assign seg_valid = state == ParseWait;
  assign bits_window = window[63:32];
  assign bits_avail = (window_count >= 7'd32) ? 6'd32 : window_count[5:0];
  assign bits_end = current_done && section_count == 3'd0 && window_count <= 7'd32 && !trail_mode;
  assign bits_phase = phase;

endmodule
