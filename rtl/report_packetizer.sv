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
  output logic                    reply_busy,
  input  logic                    reply_write,
  input  logic [3:0]              reply_index,
  input  logic [31:0]             reply_data,
  input  logic                    reply_done,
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

  // RING RETURNS
  // Ring data is registered here first because it crosses the die. Lanes
  // answer with their own latencies, so each has its own return register.
  logic [NUM_LANES-1:0] return_valid;
  logic [63:0]          return_data [NUM_LANES];

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_return
    logic        return_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (ring_rvalid[k]),
      .test_enable(test_enable),
      .gclk       (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= ring_rdata[k*64+:64];
      end
    end

    assign return_data[k] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= ring_rvalid;
    end
  end

  // REPLY BUFFER
  logic [31:0] reply_word [16];
  logic [1:0]  held_target;
  logic [7:0]  held_first;
  logic [3:0]  held_last;
  logic        reply_clear;

  for (genvar i = 0; i < 16; i++) begin : gen_reply_word
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reply_write && (reply_index == 4'(i))),
      .test_enable(test_enable),
      .gclk       (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= reply_data;
      end
    end

    assign reply_word[i] = value;
  end

  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (reply_done),
    .test_enable(test_enable),
    .gclk       (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_target <= '0;
      held_first <= '0;
      held_last <= '0;
    end else begin
      held_target <= reply_target;
      held_first <= reply_first;
      held_last <= reply_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_busy <= 1'b0;
    end else if (reply_done) begin
      reply_busy <= 1'b1;
    end else if (reply_clear) begin
      reply_busy <= 1'b0;
    end
  end

  // SLOT QUEUE
  // Every beat takes a slot in issue order. A ring read reserves its slot when
  // it is issued and fills it on return, so the next packet can be issued while
  // ring data is still on its way. The reads of a report take consecutive
  // slots, and each lane returns its data in order, so a fill pointer per lane
  // places the returns even when lanes answer with different latencies. Eight
  // slots keep the output at one beat a cycle for a ring latency of up to four
  // cycles.
  logic [SlotWidth:0]   write_slot;
  logic [SlotWidth:0]   read_slot;
  logic                 slot_free;
  logic                 reserve;
  logic                 reserve_generated;
  logic [63:0]          generated_data;
  logic                 reserve_last;
  logic [Slots-1:0]     slot_filled;
  logic [Slots-1:0]     slot_last;
  logic [63:0]          slot_data [Slots];
  logic [SlotWidth-1:0] fill_slot [NUM_LANES];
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
      slot_input = take_generated ? generated_data : '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        take_return[k] = return_valid[k] && (fill_slot[k] == SlotWidth'(s));
        if (take_return[k]) begin
          slot_input = slot_input | return_data[k];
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
      if (reserve) begin
        write_slot <= write_slot + 1'b1;
        slot_last[write_slot[SlotWidth-1:0]] <= reserve_last;
      end
      if (reserve_generated) begin
        slot_filled[write_slot[SlotWidth-1:0]] <= 1'b1;
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        if (return_valid[k]) begin
          slot_filled[fill_slot[k]] <= 1'b1;
          fill_slot[k] <= fill_slot[k] + 1'b1;
        end
      end
      if (report_start) begin
        fill_slot[lane_winner] <= write_slot[SlotWidth-1:0] + 1'b1;
      end
      if (pop) begin
        slot_filled[read_slot[SlotWidth-1:0]] <= 1'b0;
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  // OUTPUT STAGE
  // m_axis_tready reaches only the output and skid enables. The queue sees the
  // registered skid flag instead.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [63:0] head_data;
  logic        head_last;
  logic        output_open;

  assign head_data = slot_data[read_slot[SlotWidth-1:0]];
  assign head_last = slot_last[read_slot[SlotWidth-1:0]];
  assign pop = slot_filled[read_slot[SlotWidth-1:0]] && !skid_valid;
  assign output_open = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (pop) begin
        skid_data <= head_data;
        skid_last <= head_last;
      end
      if (output_open) begin
        skid_valid <= 1'b0;
        m_axis_tvalid <= skid_valid || pop;
        m_axis_tdata <= skid_valid ? skid_data : head_data;
        m_axis_tlast <= skid_valid ? skid_last : head_last;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // PACKET ENGINE
  typedef enum logic [1:0] {
    Select,
    Notice,
    Reply,
    Report
  } engine_state_t;

  engine_state_t        state;
  logic                 notice_due;
  logic [4:0]           beat;
  logic [4:0]           report_last;
  logic [LaneWidth-1:0] lane;
  logic [LaneWidth-1:0] turn;
  logic [4:0]           outstanding [NUM_LANES];
  logic [NUM_LANES-1:0] settled;
  logic [NUM_LANES-1:0] lane_ready;
  logic                 lane_any;
  logic [4:0]           winner_words;
  logic [7:0]           reply_address;
  logic [NUM_LANES-1:0] lane_issue;

  // A lane is served again only after its reads have returned and its ring
  // count has had two cycles to show them, so the count is never stale.
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_ready[k] = (lane_count[k] != 10'd0) && (outstanding[k] == 5'd0) && settled[k];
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

  assign reply_address = held_first + 8'(beat);

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_issue[k] = (state == Report) && reserve && (lane == LaneWidth'(k));
    end
  end

  always_comb begin
    reserve = 1'b0;
    reserve_generated = 1'b0;
    reserve_last = 1'b0;
    generated_data = '0;
    reply_clear = 1'b0;
    report_start = 1'b0;
    if (slot_free) begin
      case (state)
        Select: begin
          if (notice_due) begin
            reserve = 1'b1;
            reserve_generated = 1'b1;
            generated_data[7:0] = TypeNotice;
            generated_data[23:16] = 8'(NoticeBeats);
          end else if (reply_busy) begin
            reserve = 1'b1;
            reserve_generated = 1'b1;
            generated_data[7:0] = TypeReply;
            generated_data[23:16] = 8'(held_last) + 8'd1;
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
        Reply: begin
          reserve = 1'b1;
          reserve_generated = 1'b1;
          reserve_last = (beat[3:0] == held_last);
          reply_clear = reserve_last;
          generated_data[31:0] = reply_word[beat[3:0]];
          generated_data[47:40] = reply_address;
          generated_data[49:48] = held_target;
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
      settled <= '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        outstanding[k] <= '0;
      end
    end else begin
      ring_read <= lane_issue;
      for (int k = 0; k < NUM_LANES; k++) begin
        outstanding[k] <= outstanding[k] + 5'(lane_issue[k]) - 5'(return_valid[k]);
        settled[k] <= (outstanding[k] == 5'd0);
      end

      if (reserve) begin
        case (state)
          Select: begin
            beat <= '0;
            if (notice_due) begin
              notice_due <= 1'b0;
              state <= Notice;
            end else if (reply_busy) begin
              state <= Reply;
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
