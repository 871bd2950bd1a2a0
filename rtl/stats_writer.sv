// Segment statistics, record ring and record-memory arbitration of one lane.
module stats_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_clk,      // gated by count_enable
  input  logic        entry_clk,      // gated by entry_enable
  output logic        count_enable,
  output logic        entry_enable,

  // time
  input  logic [31:0] prior_cycle,    // cycle count of the previous cycle
  input  logic [23:0] time_value,
  input  logic        time_valid,

  // sequencer events
  input  logic        seg_take,
  input  logic        seg_end,
  input  logic        ctu_done,
  input  logic [15:0] ctu_bins,
  input  logic [15:0] ctu_bits,
  input  logic [2:0]  ctu_flags,
  input  logic        prior_regular,  // counts and phases of the previous cycle
  input  logic        prior_bypass,
  input  logic        prior_terminate,
  input  logic        prior_init,
  input  logic        prior_decode,
  input  logic        prior_stall,
  output logic        rec_ready,
  output logic        seg_ready,

  // segment identity
  input  logic [17:0] seg_address,
  input  logic [19:0] header_bytes,
  input  logic [27:0] seg_bytes,
  output logic [27:0] seg_total,

  // rule checker result
  input  logic        result_valid,
  input  logic [1:0]  result_status,
  input  logic        result_picture,
  input  logic [1:0]  result_check,
  input  logic        result_violation,
  input  logic [63:0] result_word,    // held until the next seg_take

  // line store
  input  logic        ls_req,
  input  logic        ls_write,
  input  logic [5:0]  ls_addr,
  input  logic [63:0] ls_wdata,
  input  logic [63:0] ls_mask,
  output logic        ls_grant,
  output logic [63:0] ls_rdata,
  output logic        ls_rvalid,

  // record memory
  output logic        ram_read,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_mask,
  input  logic [63:0] ram_rdata,

  // ring
  output logic [9:0]  ring_count,
  input  logic        ring_read,
  output logic [63:0] ring_rdata,
  output logic        ring_rvalid
);

  localparam logic [9:0] RingWords = 10'd464;
  localparam logic [8:0] LineBase = 9'd464;
  localparam logic [9:0] EndWords = 10'd7;   // violation word and six summary words

  // SEGMENT COUNTERS
  logic [29:0] regular_bins;
  logic [29:0] bypass_bins;
  logic [23:0] terminate_bins;
  logic [35:0] decode_cycles;
  logic [23:0] init_cycles;
  logic [23:0] stall_cycles;
  logic [17:0] ctu_total;
  logic [31:0] start_stamp;
  logic [31:0] end_stamp;
  logic        phase_seen;
  logic [19:0] seg_header;
  logic [17:0] seg_first;
  logic        phase_any;
  logic        take_prior;

  // Everything here follows the sequencer one cycle late. The cycle after a
  // take shows the phase of the take cycle, in which the sequencer can
  // already be busy, and the cycle before a take belongs to no segment.
  // Initialization and stall cycles depend on the input timing, so they
  // saturate instead of wrapping.
  assign phase_any = prior_init || prior_decode || prior_stall;
  assign count_enable = seg_take || take_prior || phase_any || prior_regular || prior_bypass
                        || prior_terminate || ctu_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_prior <= 1'b0;
    end else begin
      take_prior <= seg_take;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      regular_bins <= '0;
      bypass_bins <= '0;
      terminate_bins <= '0;
      decode_cycles <= '0;
      init_cycles <= '0;
      stall_cycles <= '0;
      ctu_total <= '0;
      start_stamp <= '0;
      end_stamp <= '0;
      phase_seen <= 1'b0;
      seg_header <= '0;
      seg_first <= '0;
    end else if (seg_take) begin
      ctu_total <= 18'(ctu_done);
      seg_header <= header_bytes;
      seg_first <= seg_address;
    end else if (take_prior) begin
      regular_bins <= 30'(prior_regular);
      bypass_bins <= 30'(prior_bypass);
      terminate_bins <= 24'(prior_terminate);
      decode_cycles <= 36'(prior_decode);
      init_cycles <= 24'(prior_init);
      stall_cycles <= 24'(prior_stall);
      ctu_total <= ctu_total + 18'(ctu_done);
      start_stamp <= prior_cycle;
      end_stamp <= prior_cycle;
      phase_seen <= phase_any;
    end else begin
      regular_bins <= regular_bins + 30'(prior_regular);
      bypass_bins <= bypass_bins + 30'(prior_bypass);
      terminate_bins <= terminate_bins + 24'(prior_terminate);
      decode_cycles <= decode_cycles + 36'(prior_decode);
      if (prior_init && init_cycles != '1) begin
        init_cycles <= init_cycles + 24'd1;
      end
      if (prior_stall && stall_cycles != '1) begin
        stall_cycles <= stall_cycles + 24'd1;
      end
      ctu_total <= ctu_total + 18'(ctu_done);
      if (phase_any) begin
        end_stamp <= prior_cycle;
        phase_seen <= 1'b1;
        if (!phase_seen) begin
          start_stamp <= prior_cycle;
        end
      end
    end
  end

  // CTU RECORD
  // A record waits here for the port. CTUs are several cycles apart, so one
  // entry is enough and rec_ready drops for the cycle after each record.
  logic [59:0] entry;
  logic        entry_valid;
  logic        entry_pop;

  assign entry_enable = ctu_done;

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= {time_value, time_valid, ctu_flags, ctu_bits, ctu_bins};
    end
  end

  // SUMMARY
  typedef enum logic [1:0] {
    SummaryIdle,
    SummaryWait,
    SummaryWrite
  } summary_state_t;

  summary_state_t summary_state;
  logic [2:0]  summary_index;     // 0 violation word, 1 to 6 tags 0x4 to 0x9
  logic [1:0]  held_status;
  logic        held_picture;
  logic [1:0]  held_check;
  logic [27:0] total_bytes;
  logic [63:0] summary_word;
  logic        skipped;

  // An unchecked or unsupported segment reports zero counts and bytes, although
  // the sequencer shows initialization while it waits for the verdict and the
  // lane has taken some of its data.
  assign skipped = held_status[1];
  assign seg_total = total_bytes;

  // The byte count settles several cycles before seg_end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_bytes <= '0;
    end else begin
      total_bytes <= seg_bytes + 28'(seg_header);
    end
  end

  always_comb begin
    case (summary_index)
      3'd0: summary_word = result_word;
      3'd1: summary_word = {4'h4, 18'd0, held_check, held_picture, 1'b0, held_status, ctu_total, seg_first};
      3'd2: summary_word = {4'h5, bypass_bins, regular_bins};
      3'd3: summary_word = {4'h6, skipped ? 36'd0 : decode_cycles, terminate_bins};
      3'd4: summary_word = {4'h7, 12'd0, skipped ? 48'd0 : {stall_cycles, init_cycles}};
      3'd5: summary_word = {4'h8, skipped ? 28'd0 : total_bytes, start_stamp};
      default: summary_word = {4'h9, 28'd0, end_stamp};
    endcase
  end

  // PORT ARBITRATION
  // The line store is granted in the cycle of its request. Record writes come
  // next and packetizer reads last, so a ring read can wait behind them.
  logic       write_avail;
  logic       write_go;
  logic       read_go;
  logic [63:0] write_word;
  logic [8:0] write_slot;
  logic [8:0] read_slot;
  logic [9:0] stored;             // ring words in memory not yet read out
  logic [4:0] reads_waiting;
  logic       summary_go;

  assign write_avail = entry_valid || (summary_state == SummaryWrite);
  assign write_go = !ls_req && write_avail;
  assign read_go = !ls_req && !write_avail && (reads_waiting != 5'd0);
  assign entry_pop = write_go && entry_valid;
  assign summary_go = write_go && !entry_valid;
  assign write_word = entry_valid ? {4'h1, entry} : summary_word;

  assign ls_grant = ls_req;
  assign ram_read = ls_req ? !ls_write : read_go;
  assign ram_write = ls_req ? ls_write : write_go;
  assign ram_wdata = ls_req ? ls_wdata : write_word;
  assign ram_mask = ls_req ? ls_mask : {64{1'b1}};

  always_comb begin
    if (ls_req) begin
      ram_addr = LineBase + 9'(ls_addr);
    end else if (write_go) begin
      ram_addr = write_slot;
    end else begin
      ram_addr = read_slot;
    end
  end

  // READ RETURNS
  // Both kinds of read return two cycles after the port takes them, straight
  // from the wrapper's capture flops. A ring read can be made in any cycle
  // while ring_count is nonzero, since ring_count already excludes the words
  // requested. Reads return in order, two cycles after ring_read when the
  // port is free and later behind line-store accesses and record writes.
  logic [1:0] ls_pipe;
  logic [1:0] ring_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_pipe <= '0;
      ring_pipe <= '0;
    end else begin
      ls_pipe <= {ls_pipe[0], ls_req && !ls_write};
      ring_pipe <= {ring_pipe[0], read_go};
    end
  end

  assign ls_rvalid = ls_pipe[1];
  assign ls_rdata = ram_rdata;
  assign ring_rvalid = ring_pipe[1];
  assign ring_rdata = ram_rdata;

  // RING AND QUEUE STATE
  logic       entry_valid_next;
  logic [9:0] stored_next;
  logic [9:0] free_next;
  logic       summary_busy_next;

  assign entry_valid_next = ctu_done || (entry_valid && !entry_pop);
  assign stored_next = stored + 10'(write_go) - 10'(read_go);
  assign free_next = RingWords - stored_next - 10'(entry_valid_next);

  always_comb begin
    summary_busy_next = summary_state != SummaryIdle || seg_end;
    if (summary_state == SummaryWrite && summary_go && summary_index == 3'd6) begin
      summary_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      reads_waiting <= '0;
      ring_count <= '0;
      rec_ready <= 1'b0;
      seg_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (write_go) begin
        write_slot <= (write_slot == 9'(RingWords - 10'd1)) ? 9'd0 : write_slot + 9'd1;
      end
      if (read_go) begin
        read_slot <= (read_slot == 9'(RingWords - 10'd1)) ? 9'd0 : read_slot + 9'd1;
      end
      stored <= stored_next;
      reads_waiting <= reads_waiting + 5'(ring_read) - 5'(read_go);
      ring_count <= ring_count + 10'(write_go) - 10'(ring_read);
      rec_ready <= !summary_busy_next && !entry_valid_next && free_next > EndWords;
      seg_ready <= !summary_busy_next && free_next >= EndWords;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_state <= SummaryIdle;
      summary_index <= '0;
      held_status <= '0;
      held_picture <= 1'b0;
      held_check <= '0;
    end else begin
      case (summary_state)
        SummaryIdle: begin
          if (seg_end) begin
            summary_state <= SummaryWait;
          end
        end
        SummaryWait: begin
          if (result_valid) begin
            summary_state <= SummaryWrite;
            summary_index <= result_violation ? 3'd0 : 3'd1;
            held_status <= result_status;
            held_picture <= result_picture;
            held_check <= result_check;
          end
        end
        SummaryWrite: begin
          if (summary_go) begin
            summary_index <= summary_index + 3'd1;
            if (summary_index == 3'd6) begin
              summary_state <= SummaryIdle;
            end
          end
        end
        default: begin
          summary_state <= SummaryIdle;
        end
      endcase
    end
  end

endmodule
