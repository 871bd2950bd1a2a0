// Output packetizer for lane reports, read-back replies and the reset notice.
module report_packetizer #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [NUM_LANES*10-1:0] ring_count,
  output logic [NUM_LANES-1:0]    ring_read,
  input  logic [NUM_LANES*64-1:0] ring_rdata,
  input  logic [NUM_LANES-1:0]    ring_rvalid,
  input  logic                    reply_pending,
  input  logic                    reply_owed,
  output logic                    reply_read,
  input  logic                    reply_write,
  input  logic [31:0]             reply_data,
  input  logic [1:0]              reply_target,
  input  logic [7:0]              reply_first,
  input  logic [3:0]              reply_last,
  output logic [63:0]             m_axis_tdata,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready
);

  localparam int LaneWidth = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int Slots = 8;
  localparam int SlotWidth = $clog2(Slots);

  localparam logic [7:0] TypeNotice = 8'hA0;
  localparam logic [7:0] TypeLane = 8'hA1;
  localparam logic [7:0] TypeReply = 8'hA2;
  localparam int NoticeBeats = 32;
  localparam int MaxReport = 16;
  localparam int ReplyEntries = 4;

  // RING COUNTS
  logic [9:0] lane_count [NUM_LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_count[k] <= ring_count[k*10+:10];
      end
    end
  end

  // SLOT QUEUE
  // Every beat of a notice or lane report takes a slot in issue order.
  // Headers and notice beats are written when the slot is reserved. A ring
  // read reserves its slot when it is requested and fills it when it returns,
  // and each lane returns in order, so a fill pointer per lane places its
  // words even when lanes answer with different latencies. Eight slots keep the
  // output at one beat a cycle for a ring latency of up to five cycles.
  // Ring data comes straight from the capture flops of the record memory, so
  // the long wires from the lanes see only the slot's input gate.
  logic [SlotWidth:0]   write_slot;
  logic [SlotWidth:0]   read_slot;
  logic                 slot_free;
  logic                 reserve;
  logic                 reserve_generated;
  logic [23:0]          generated_data;
  logic                 reserve_last;
  logic [Slots-1:0]     slot_filled;
  logic [Slots-1:0]     slot_last;
  logic [63:0]          slot_data [Slots];
  logic [SlotWidth-1:0] fill_slot [NUM_LANES];
  logic [Slots-1:0]     head;             // one-hot copy of the read pointer
  logic                 report_start;
  logic [LaneWidth-1:0] lane_winner;
  logic                 pop;

  assign slot_free = (write_slot - read_slot) < (SlotWidth+1)'(Slots);

  for (genvar s = 0; s < Slots; s++) begin : gen_slot
    logic                 slot_clk;
    logic                 take_generated;
    logic [NUM_LANES-1:0] take_return;
    logic [63:0]          slot_input;
    logic [63:0]          value;

    assign take_generated = reserve_generated && (write_slot[SlotWidth-1:0] == SlotWidth'(s));

    always_comb begin
      slot_input = take_generated ? {40'd0, generated_data} : '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        take_return[k] = ring_rvalid[k] && (fill_slot[k] == SlotWidth'(s));
        if (take_return[k]) begin
          slot_input = slot_input | ring_rdata[k*64+:64];
        end
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (take_generated || (take_return != '0)),
      .test_enable(test_enable),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= slot_input;
      end
    end

    assign slot_data[s] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      slot_filled <= '0;
      slot_last <= '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        fill_slot[k] <= '0;
      end
    end else begin
      if (pop) begin
        slot_filled <= slot_filled & ~head;
        read_slot <= read_slot + 1'b1;
      end
      if (reserve) begin
        write_slot <= write_slot + 1'b1;
        slot_last[write_slot[SlotWidth-1:0]] <= reserve_last;
      end
      if (reserve_generated) begin
        slot_filled[write_slot[SlotWidth-1:0]] <= 1'b1;
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        if (ring_rvalid[k]) begin
          slot_filled[fill_slot[k]] <= 1'b1;
          fill_slot[k] <= fill_slot[k] + 1'b1;
        end
      end
      if (report_start) begin
        fill_slot[lane_winner] <= write_slot[SlotWidth-1:0] + 1'b1;
      end
    end
  end

  // REPLY QUEUE
  // Read-back words bypass the slots, so that a reply can leave ahead of lane
  // reports already queued there. The words are asked for only once the
  // reply's header has gone out, because the intake holds the request fields
  // only until the last word has been written.
  localparam int ReplyWidth = $clog2(ReplyEntries);

  logic [42:0]           reply_entry [ReplyEntries];
  logic [42:0]           reply_head;
  logic [ReplyWidth-1:0] reply_write_index;
  logic [ReplyWidth-1:0] reply_read_index;
  logic [ReplyWidth:0]   reply_stored;    // words in the queue
  logic [ReplyWidth:0]   reply_claimed;   // words in the queue or asked for
  logic [4:0]            reply_left;      // words of the reply not yet asked for
  logic [3:0]            reply_count;     // words of the reply written
  logic                  reply_active;    // header sent, last word not yet sent
  logic                  reply_taken;     // header sent, request still pending
  logic                  reply_due;
  logic                  reply_hold;
  logic                  reply_begin;
  logic                  reply_pop;
  logic                  reply_issue;

  for (genvar e = 0; e < ReplyEntries; e++) begin : gen_reply
    logic        entry_clk;
    logic [42:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reply_write && (reply_write_index == ReplyWidth'(e))),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {reply_count == reply_last, reply_target, reply_first + 8'(reply_count), reply_data};
      end
    end

    assign reply_entry[e] = value;
  end

  assign reply_head = reply_entry[reply_read_index];
  assign reply_issue = reply_active && (reply_left != 5'd0) && (reply_claimed < (ReplyWidth+1)'(ReplyEntries));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_write_index <= '0;
      reply_read_index <= '0;
      reply_stored <= '0;
      reply_claimed <= '0;
      reply_left <= '0;
      reply_count <= '0;
      reply_active <= 1'b0;
      reply_taken <= 1'b0;
      reply_read <= 1'b0;
    end else begin
      reply_read <= reply_issue;
      if (reply_write) begin
        reply_write_index <= reply_write_index + 1'b1;
        reply_count <= reply_count + 4'd1;
      end
      if (reply_pop) begin
        reply_read_index <= reply_read_index + 1'b1;
      end
      reply_stored <= reply_stored + (ReplyWidth+1)'(reply_write) - (ReplyWidth+1)'(reply_pop);
      reply_claimed <= reply_claimed + (ReplyWidth+1)'(reply_issue) - (ReplyWidth+1)'(reply_pop);
      if (reply_issue) begin
        reply_left <= reply_left - 5'd1;
      end

      if (reply_begin) begin
        reply_active <= 1'b1;
        reply_left <= 5'(reply_last) + 5'd1;
        reply_count <= '0;
      end else if (reply_pop && reply_head[42]) begin
        reply_active <= 1'b0;
      end

      // The intake drops reply_pending for at least the cycle after the last
      // word, so the next read-back's reply is never taken for this one.
      if (reply_begin) begin
        reply_taken <= 1'b1;
      end else if (!reply_pending) begin
        reply_taken <= 1'b0;
      end
    end
  end

  // OUTPUT STAGE
  // m_axis_tready moves the head of the queue directly. It arrives late, so
  // it only gates the output register enables and the read pointers. The
  // wide data select is driven from the one-hot head.
  logic        head_filled;
  logic [63:0] head_data;
  logic        head_last;
  logic        output_open;
  logic        boundary;      // the next beat into the output register starts a packet
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int s = 0; s < Slots; s++) begin
      if (head[s]) begin
        head_data = head_data | slot_data[s];
        head_last = head_last | slot_last[s];
      end
    end
  end

  assign head_filled = (slot_filled & head) != '0;
  assign output_open = !m_axis_tvalid || m_axis_tready;

  // A waiting reply starts at the next packet boundary. While a read-back
  // that s_axis has taken is still on its way through the intake, the output
  // holds at the boundary, so that no lane report starts ahead of its reply.
  // The hold waits only on the intake: it is off while the reset notice is
  // still being queued, and the intake drops reply_owed while its engine
  // waits for a lane's FIFO room, which needs lane reports to leave.
  always_comb begin
    out_valid = head_filled;
    out_data = head_data;
    out_last = head_last;
    pop = head_filled && output_open;
    reply_pop = 1'b0;
    reply_begin = 1'b0;
    if (reply_active) begin
      out_valid = reply_stored != '0;
      out_data = {14'd0, reply_head[41:32], 8'd0, reply_head[31:0]};
      out_last = reply_head[42];
      pop = 1'b0;
      reply_pop = out_valid && output_open;
    end else if (boundary && reply_due) begin
      out_valid = 1'b1;
      out_data = {40'd0, 8'(reply_last) + 8'd1, 8'd0, TypeReply};
      out_last = 1'b0;
      pop = 1'b0;
      reply_begin = output_open;
    end else if (boundary && reply_hold) begin
      out_valid = 1'b0;
      pop = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= Slots'(1);
      boundary <= 1'b1;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (output_open) begin
        m_axis_tvalid <= out_valid;
        m_axis_tdata <= out_data;
        m_axis_tlast <= out_last;
        if (out_valid) begin
          boundary <= out_last;
        end
      end
      if (pop) begin
        head <= {head[Slots-2:0], head[Slots-1]};
      end
    end
  end

  // PACKET ENGINE
  typedef enum logic [1:0] {
    Select,
    Notice,
    Report
  } engine_state_t;

  engine_state_t        state;
  logic                 notice_due;
  logic [4:0]           beat;
  logic [4:0]           report_last;
  logic [LaneWidth-1:0] lane;
  logic [LaneWidth-1:0] turn;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] lane_ready;
  logic                 lane_any;
  logic [4:0]           winner_words;
  logic [NUM_LANES-1:0] lane_issue;

  // A lane is busy from its header until the last read of its report has
  // returned. Its ring count drops two cycles after each read and the data
  // comes back three or more cycles after it, so the count is never stale
  // when the lane is served again.
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_ready[k] = (lane_count[k] != 10'd0) && !lane_busy[k];
    end
  end

  always_comb begin
    lane_any = 1'b0;
    lane_winner = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      int unsigned index;
      index = int'(turn) + i;
      if (index >= NUM_LANES) begin
        index = index - NUM_LANES;
      end
      if (!lane_any && lane_ready[index]) begin
        lane_any = 1'b1;
        lane_winner = LaneWidth'(index);
      end
    end
  end

  always_comb begin
    winner_words = 5'(MaxReport);
    if (lane_count[lane_winner] < 10'(MaxReport)) begin
      winner_words = lane_count[lane_winner][4:0];
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_issue[k] = (state == Report) && reserve && (lane == LaneWidth'(k));
    end
  end

  // Replies wait until the reset notice has started
  assign reply_due = reply_pending && !reply_taken && !notice_due && (state != Notice);
  assign reply_hold = reply_owed && !notice_due && (state != Notice);

  always_comb begin
    reserve = 1'b0;
    reserve_generated = 1'b0;
    reserve_last = 1'b0;
    generated_data = '0;
    report_start = 1'b0;
    if (slot_free) begin
      case (state)
        Select: begin
          if (notice_due) begin
            reserve = 1'b1;
            reserve_generated = 1'b1;
            generated_data[7:0] = TypeNotice;
            generated_data[23:16] = 8'(NoticeBeats);
          end else if (lane_any) begin
            reserve = 1'b1;
            reserve_generated = 1'b1;
            report_start = 1'b1;
            generated_data[7:0] = TypeLane;
            generated_data[11:8] = 4'(lane_winner);
            generated_data[23:16] = 8'(winner_words);
          end
        end
        Notice: begin
          reserve = 1'b1;
          reserve_generated = 1'b1;
          reserve_last = (beat == 5'(NoticeBeats - 1));
        end
        Report: begin
          reserve = 1'b1;
          reserve_last = (beat == report_last);
        end
        default: begin
          reserve = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Select;
      notice_due <= 1'b1;
      beat <= '0;
      report_last <= '0;
      lane <= '0;
      turn <= '0;
      ring_read <= '0;
      lane_busy <= '0;
    end else begin
      ring_read <= lane_issue;

      for (int k = 0; k < NUM_LANES; k++) begin
        if (ring_rvalid[k] && slot_last[fill_slot[k]]) begin
          lane_busy[k] <= 1'b0;
        end
      end
      if (report_start) begin
        lane_busy[lane_winner] <= 1'b1;
      end

      if (reserve) begin
        case (state)
          Select: begin
            beat <= '0;
            if (notice_due) begin
              notice_due <= 1'b0;
              state <= Notice;
            end else begin
              state <= Report;
              lane <= lane_winner;
              report_last <= winner_words - 5'd1;
              if (int'(lane_winner) == NUM_LANES - 1) begin
                turn <= '0;
              end else begin
                turn <= lane_winner + LaneWidth'(1);
              end
            end
          end
          default: begin
            beat <= beat + 5'd1;
            if (reserve_last) begin
              state <= Select;
            end
          end
        endcase
      end
    end
  end

endmodule
