// Input stream parser that steers lane packets into the lane FIFOs and holds the configuration.
module stream_intake #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [63:0]             s_axis_tdata,
  input  logic [7:0]              s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  output logic [NUM_LANES-1:0]    s_axis_lane_room,
  output logic [NUM_LANES-1:0]    fifo_write,
  output logic [NUM_LANES*9-1:0]  fifo_waddr,
  output logic [NUM_LANES*32-1:0] fifo_wdata,
  output logic [NUM_LANES*10-1:0] fifo_commit,
  output logic [NUM_LANES-1:0]    fifo_committing,
  input  logic [NUM_LANES*10-1:0] fifo_read_ptr,
  output logic [NUM_LANES*3-1:0]  rule_mask,
  output logic                    table_valid,
  output logic                    load_write,
  output logic [7:0]              load_addr,
  output logic [31:0]             load_data,
  output logic                    readback_req,
  output logic [7:0]              readback_addr,
  input  logic                    readback_grant,
  input  logic [31:0]             readback_rdata,
  input  logic                    readback_rvalid,
  output logic                    reply_pending,
  output logic                    reply_owed,
  input  logic                    reply_read,
  output logic                    reply_write,
  output logic [31:0]             reply_data,
  output logic [1:0]              reply_target,
  output logic [7:0]              reply_first,
  output logic [3:0]              reply_last
);

  localparam int LaneWidth = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int Entries = 4;
  localparam int EntryWidth = $clog2(Entries);
  localparam int BeatWidth = 80;

  localparam logic [7:0] TypeNull = 8'h00;
  localparam logic [7:0] TypeTable = 8'h01;
  localparam logic [7:0] TypeEnable = 8'h02;
  localparam logic [7:0] TypeMask = 8'h03;
  localparam logic [7:0] TypeReadback = 8'h04;
  localparam logic [7:0] TypeSlice = 8'h10;
  localparam logic [7:0] TypeSubstream = 8'h11;
  localparam logic [7:0] TypePayload = 8'h12;

  localparam logic [9:0] RoomUsed = 10'd368;   // 512 - 144 free words
  localparam logic [9:0] PacketWords = 10'd137;
  localparam logic [9:0] StartUsed = 10'd375;  // 512 - 137 free words
  localparam logic [15:0] MaxBytes = 16'd512;
  localparam logic [7:0] TableBeats = 8'd128;
  localparam logic [31:0] Revision = 32'd0;

  // INPUT CAPTURE
  // The beat is registered straight from the pins. Its data flops are clocked
  // only while tready is high, so the pins see no mux.
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [7:0]  capture_keep;
  logic        capture_last;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (s_axis_tready),
    .test_enable(test_enable),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_keep <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_data <= s_axis_tdata;
      capture_keep <= s_axis_tkeep;
      capture_last <= s_axis_tlast;
    end
  end

  // BEAT QUEUE
  // Each beat is decoded on its way into the queue, and the head of the queue
  // is a register, so the packet engine starts from flops.
  logic [3:0] capture_bytes;
  logic       capture_lane_packet;
  logic       capture_lane_ok;
  logic       capture_length_ok;

  always_comb begin
    capture_bytes = '0;
    for (int b = 0; b < 8; b++) begin
      capture_bytes = capture_bytes + 4'(capture_keep[b]);
    end
  end

  assign capture_lane_packet = (capture_data[7:0] == TypeSlice) || (capture_data[7:0] == TypeSubstream) || (capture_data[7:0] == TypePayload);
  assign capture_lane_ok = (32'(capture_data[11:8]) < NUM_LANES);
  assign capture_length_ok = (capture_data[31:16] <= MaxBytes);

  logic [BeatWidth-1:0]  entry [Entries];
  logic [EntryWidth-1:0] entry_write;
  logic [EntryWidth-1:0] entry_read;
  logic [EntryWidth:0]   entry_count;
  logic                  entry_take;
  logic                  pop;
  logic                  head_valid;
  logic [63:0]           head_data;
  logic [7:0]            head_keep;
  logic                  head_last;
  logic [3:0]            head_bytes;
  logic                  head_lane_packet;
  logic                  head_lane_ok;
  logic                  head_length_ok;

  for (genvar e = 0; e < Entries; e++) begin : gen_entry
    logic                 entry_clk;
    logic [BeatWidth-1:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_valid && (entry_write == EntryWidth'(e))),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {capture_length_ok, capture_lane_ok, capture_lane_packet, capture_bytes, capture_last, capture_keep, capture_data};
      end
    end

    assign entry[e] = value;
  end

  assign entry_take = (entry_count != '0) && (!head_valid || pop);

  // The ready flag counts the beats in the queue and in the capture flop, and
  // a beat that may arrive in this cycle. It leaves out the beats that leave,
  // which keeps the engine out of its path.
  logic [EntryWidth+1:0] committed_beats;

  assign committed_beats = (EntryWidth+2)'(entry_count) + (EntryWidth+2)'(capture_valid) + (EntryWidth+2)'(s_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
      head_valid <= 1'b0;
      {head_length_ok, head_lane_ok, head_lane_packet, head_bytes, head_last, head_keep, head_data} <= '0;
    end else begin
      capture_valid <= s_axis_tvalid && s_axis_tready;
      s_axis_tready <= (committed_beats <= (EntryWidth+2)'(Entries - 1));
      if (capture_valid) begin
        entry_write <= entry_write + 1'b1;
      end
      if (entry_take) begin
        entry_read <= entry_read + 1'b1;
        {head_length_ok, head_lane_ok, head_lane_packet, head_bytes, head_last, head_keep, head_data} <= entry[entry_read];
      end
      entry_count <= entry_count + (EntryWidth+1)'(capture_valid) - (EntryWidth+1)'(entry_take);
      head_valid <= (entry_count != '0) || (head_valid && !pop);
    end
  end

  // READ-BACKS TAKEN AHEAD OF THE ENGINE
  // A reply is owed from the cycle after its read-back header is captured
  // until the engine parses it, whatever packets lie between. A beat is a
  // header when the beat captured before it had tlast; the first tlast after
  // reset puts this in step with the engine, which discards up to it.
  logic       capture_header;
  logic [2:0] readbacks_ahead;   // headers in the capture flop, the queue and the head
  logic       readback_captured;
  logic       readback_parsed;

  assign readback_captured = capture_valid && capture_header && (capture_data[7:0] == TypeReadback);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_header <= 1'b0;
      readbacks_ahead <= '0;
    end else begin
      if (capture_valid) begin
        capture_header <= capture_last;
      end
      readbacks_ahead <= readbacks_ahead + 3'(readback_captured) - 3'(readback_parsed);
    end
  end

  // HEADER FIELDS
  logic [7:0]           head_type;
  logic [LaneWidth-1:0] head_lane;
  logic                 head_nal_last;
  logic                 head_commit;
  logic [15:0]          head_length;
  logic [31:0]          head_argument;

  assign head_type = head_data[7:0];
  assign head_lane = head_data[8+:LaneWidth];
  assign head_nal_last = head_data[12];
  assign head_commit = head_data[13];
  assign head_length = head_data[31:16];
  assign head_argument = head_data[63:32];

  // LANE POINTERS
  logic [9:0]           commit [NUM_LANES];
  logic [9:0]           read_ptr [NUM_LANES];
  logic [9:0]           used [NUM_LANES];
  logic [NUM_LANES-1:0] lane_enable;
  logic [2:0]           lane_mask [NUM_LANES];
  logic                 writing;
  logic [LaneWidth-1:0] lane;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      used[k] = commit[k] - read_ptr[k];
      fifo_commit[k*10+:10] = commit[k];
      rule_mask[k*3+:3] = lane_mask[k];
    end
  end

  // ROOM FLAGS
  // A packet being written holds back its largest size from the flag.
  logic [NUM_LANES-1:0] room;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      if (writing && (lane == LaneWidth'(k))) begin
        room[k] = (used[k] <= RoomUsed - PacketWords);
      end else begin
        room[k] = (used[k] <= RoomUsed);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_LANES; k++) begin
        read_ptr[k] <= '0;
      end
      s_axis_lane_room <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        read_ptr[k] <= fifo_read_ptr[k*10+:10];
      end
      s_axis_lane_room <= ~lane_enable | room;
    end
  end

  // Room to start a packet, registered. The flag of a lane is held low in the
  // cycle after its commit because it was computed from the old pointer.
  // short_room is the same test without that cycle: it is set only while the
  // lane's FIFO really lacks room, which only the lane's draining can end.
  logic [NUM_LANES-1:0] start_room;
  logic [NUM_LANES-1:0] short_room;
  logic [NUM_LANES-1:0] committing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_room <= '0;
      short_room <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        start_room[k] <= (used[k] <= StartUsed) && !committing[k];
        short_room[k] <= (used[k] > StartUsed);
      end
    end
  end

  // PACKET ENGINE
  typedef enum logic [3:0] {
    Header,
    Discard,
    Descriptor,
    Tile,
    Data,
    Control,
    Commit,
    TableData,
    RegisterRead,
    TableRead
  } engine_state_t;

  engine_state_t state;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      committing[k] = (state == Commit) && (lane == LaneWidth'(k));
    end
  end

  // A lane's flag is high in the cycle before its commit pointer moves. The
  // Commit state always follows Control, so it is registered from Control.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_committing <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        fifo_committing[k] <= (state == Control) && (lane == LaneWidth'(k));
      end
    end
  end

  logic          in_sync;
  logic          half;
  logic [1:0]    beat_index;
  logic [3:0]    kind;
  logic          nal_last;
  logic [15:0]   length;
  logic [10:0]   byte_count;
  logic          bad;
  logic [9:0]    control_ptr;
  logic [9:0]    content_ptr;
  logic [7:0]    table_addr;
  logic [7:0]    table_count;
  logic          table_commit;
  logic [1:0]    read_target;
  logic [7:0]    read_first;
  logic [3:0]    read_last;
  logic [3:0]    issue_index;
  logic [3:0]    receive_index;
  logic [4:0]    requested;       // table words asked for and not yet granted
  logic [4:0]    requested_next;
  logic          discard_after;
  logic          packet_error;
  logic [15:0]   error_count;

  // Data beat of the current lane packet
  logic [3:0]  beat_bytes;
  logic [10:0] total_bytes;
  logic        beat_overrun;
  logic        beat_short;
  logic [31:0] low_word;
  logic [31:0] high_word;

  assign beat_bytes = head_bytes;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      low_word[b*8+:8] = head_keep[b] ? head_data[b*8+:8] : 8'h00;
      high_word[b*8+:8] = head_keep[b+4] ? head_data[32+b*8+:8] : 8'h00;
    end
  end

  assign total_bytes = byte_count + 11'(beat_bytes);
  assign beat_overrun = (16'(total_bytes) > length);
  assign beat_short = !head_last && (head_keep != 8'hFF);

  assign requested_next = requested + 5'(reply_read) - 5'(readback_grant);

  // Register read-back values
  logic [31:0] register_value;
  logic [7:0]  register_addr;

  assign register_addr = read_first + 8'(issue_index);

  always_comb begin
    register_value = '0;
    if (register_addr == 8'd0) begin
      register_value = 32'(lane_enable);
    end else if (register_addr == 8'd1) begin
      register_value = {error_count, 15'd0, table_valid};
    end else if (register_addr == 8'd8) begin
      register_value = 32'(NUM_LANES);
    end else if (register_addr == 8'd9) begin
      register_value = Revision;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        if (register_addr == 8'(2 + k)) begin
          register_value = 32'(lane_mask[k]);
        end
      end
    end
  end

  // Next-cycle write requests
  logic        lane_write;
  logic [9:0]  lane_write_ptr;
  logic [31:0] lane_write_data;
  logic        table_write;
  logic [7:0]  table_write_addr;
  logic [31:0] table_write_data;

  logic        start_lane;
  logic        room_ok;
  logic        head_taken;
  logic        head_empty;
  logic        beat_single;

  assign room_ok = start_room[head_lane];

  // The engine waits at a lane packet that was started without room. The
  // lane frees that room only while its reports leave, so no owed reply may
  // hold them then: reply_owed falls while the wait lasts.
  logic room_wait;

  assign room_wait = (state == Header) && head_valid && head_taken && !head_empty && short_room[head_lane];
  assign readback_parsed = (state == Header) && head_valid && pop && in_sync && !head_lane_packet
                           && (head_type == TypeReadback);
  assign reply_owed = (readbacks_ahead != 3'd0) && !room_wait;

  // A lane packet is taken if it is for an enabled lane and its length is in
  // range. A header with tlast is complete only for an empty payload packet.
  assign head_taken = in_sync && head_lane_packet && head_lane_ok && lane_enable[head_lane] && head_length_ok;
  assign head_empty = head_last && ((head_type != TypePayload) || (head_length != 16'd0));
  assign beat_single = (beat_bytes <= 4'd4) || bad || beat_overrun || beat_short;

  always_comb begin
    pop = 1'b0;
    lane_write = 1'b0;
    lane_write_ptr = content_ptr;
    lane_write_data = low_word;
    table_write = 1'b0;
    table_write_addr = table_addr;
    table_write_data = head_data[31:0];
    start_lane = 1'b0;
    case (state)
      Header: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_taken && !head_empty) begin
            if (!room_ok) begin
              pop = 1'b0;
            end else begin
              start_lane = 1'b1;
              if (head_type == TypeSubstream) begin
                lane_write = 1'b1;
                lane_write_ptr = commit[head_lane] + 10'd1;
                lane_write_data = head_argument;
              end
            end
          end
        end
      end
      Discard: begin
        pop = head_valid;
      end
      Descriptor, Tile: begin
        if (head_valid) begin
          lane_write = 1'b1;
          if (half) begin
            lane_write_data = head_data[63:32];
            pop = 1'b1;
          end else begin
            lane_write_data = head_data[31:0];
          end
        end
      end
      Data: begin
        if (head_valid) begin
          if (!half) begin
            lane_write = !bad && !beat_overrun && (beat_bytes != 4'd0);
            lane_write_data = low_word;
            pop = beat_single;
          end else begin
            lane_write = 1'b1;
            lane_write_data = high_word;
            pop = 1'b1;
          end
        end
      end
      Control: begin
        lane_write = 1'b1;
        lane_write_ptr = control_ptr;
        lane_write_data = {kind, nal_last, 17'd0, byte_count[9:0]};
      end
      TableData: begin
        if (head_valid) begin
          table_write = (table_count < TableBeats);
          if (half) begin
            table_write_addr = table_addr + 8'd1;
            table_write_data = head_data[63:32];
            pop = 1'b1;
          end
        end
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Header;
      in_sync <= 1'b0;
      half <= 1'b0;
      beat_index <= '0;
      kind <= '0;
      nal_last <= 1'b0;
      length <= '0;
      byte_count <= '0;
      bad <= 1'b0;
      control_ptr <= '0;
      content_ptr <= '0;
      lane <= '0;
      writing <= 1'b0;
      table_addr <= '0;
      table_count <= '0;
      table_commit <= 1'b0;
      table_valid <= 1'b0;
      read_target <= '0;
      read_first <= '0;
      read_last <= '0;
      issue_index <= '0;
      receive_index <= '0;
      discard_after <= 1'b0;
      packet_error <= 1'b0;
      for (int k = 0; k < NUM_LANES; k++) begin
        commit[k] <= '0;
      end
      readback_req <= 1'b0;
      readback_addr <= '0;
      requested <= '0;
      reply_pending <= 1'b0;
      reply_write <= 1'b0;
      reply_data <= '0;
    end else begin
      reply_write <= 1'b0;
      packet_error <= 1'b0;
      if (lane_write && (state != Control)) begin
        content_ptr <= lane_write_ptr + 10'd1;
      end

      case (state)
        Header: begin
          if (head_valid && pop) begin
            half <= 1'b0;
            discard_after <= !head_last;
            if (!in_sync) begin
              in_sync <= head_last;
            end else if (start_lane) begin
              lane <= head_lane;
              writing <= 1'b1;
              kind <= head_type[3:0] + 4'd1;
              nal_last <= head_nal_last;
              length <= head_length;
              byte_count <= '0;
              bad <= 1'b0;
              beat_index <= '0;
              control_ptr <= commit[head_lane];
              if (head_type == TypeSlice) begin
                content_ptr <= commit[head_lane] + 10'd1;
                state <= Descriptor;
              end else if (head_type == TypeSubstream) begin
                state <= Tile;
              end else begin
                content_ptr <= commit[head_lane] + 10'd1;
                state <= head_last ? Control : Data;
              end
            end else if (head_lane_packet) begin
              // Lane packets that are not taken: a bad length or a missing
              // descriptor counts as an intake error, the others do not.
              packet_error <= head_lane_ok && lane_enable[head_lane];
              state <= head_last ? Header : Discard;
            end else begin
              case (head_type)
                TypeNull: begin
                  state <= head_last ? Header : Discard;
                end
                TypeTable: begin
                  table_addr <= head_argument[7:0];
                  table_count <= '0;
                  table_commit <= head_commit;
                  if (head_last) begin
                    table_valid <= table_valid || head_commit;
                  end else begin
                    state <= TableData;
                  end
                end
                TypeEnable, TypeMask: begin
                  state <= head_last ? Header : Discard;
                end
                TypeReadback: begin
                  read_target <= head_argument[1:0];
                  read_first <= head_argument[15:8];
                  read_last <= head_argument[19:16];
                  issue_index <= '0;
                  receive_index <= '0;
                  requested <= '0;
                  reply_pending <= 1'b1;
                  if (head_argument[1:0] == 2'd0) begin
                    readback_addr <= head_argument[15:8];
                    state <= TableRead;
                  end else begin
                    state <= RegisterRead;
                  end
                end
                default: begin
                  state <= head_last ? Header : Discard;
                end
              endcase
            end
          end
        end

        Discard: begin
          if (head_valid && head_last) begin
            state <= Header;
          end
        end

        Descriptor, Tile: begin
          if (head_valid) begin
            half <= !half;
          end
          if (pop) begin
            beat_index <= beat_index + 2'd1;
            if ((state == Tile) || (beat_index == 2'd3)) begin
              if (head_last) begin
                state <= (length == 16'd0) ? Control : Header;
                packet_error <= (length != 16'd0);
                writing <= (length == 16'd0);
              end else begin
                state <= Data;
              end
            end else if (head_last) begin
              state <= Header;
              writing <= 1'b0;
              packet_error <= 1'b1;
            end
          end
        end

        Data: begin
          if (head_valid) begin
            half <= !pop;
          end
          if (pop) begin
            byte_count <= total_bytes;
            if (beat_overrun || beat_short) begin
              bad <= 1'b1;
            end
            if (head_last) begin
              if (bad || beat_overrun || beat_short || (16'(total_bytes) != length)) begin
                state <= Header;
                writing <= 1'b0;
                packet_error <= 1'b1;
              end else begin
                state <= Control;
              end
            end
          end
        end

        Control: begin
          state <= Commit;
        end

        Commit: begin
          commit[lane] <= content_ptr;
          writing <= 1'b0;
          state <= Header;
        end

        TableData: begin
          if (head_valid) begin
            half <= !half;
          end
          if (pop) begin
            table_addr <= table_addr + 8'd2;
            if (table_count < TableBeats) begin
              table_count <= table_count + 8'd1;
            end
            if (head_last) begin
              table_valid <= table_valid || table_commit;
              state <= Header;
            end
          end
        end

        // The packetizer asks for each word of the reply when it has a slot
        // for it, and the words go back in order. The state is left with the
        // last word, so no later packet changes what the reply reads.
        RegisterRead: begin
          if (reply_read) begin
            reply_write <= 1'b1;
            reply_data <= (read_target == 2'd1) ? register_value : 32'd0;
            issue_index <= issue_index + 4'd1;
            if (issue_index == read_last) begin
              reply_pending <= 1'b0;
              state <= discard_after ? Discard : Header;
            end
          end
        end

        TableRead: begin
          requested <= requested_next;
          readback_req <= requested_next != 5'd0;
          if (readback_grant) begin
            readback_addr <= readback_addr + 8'd1;
          end
          if (readback_rvalid) begin
            reply_write <= 1'b1;
            reply_data <= readback_rdata;
            receive_index <= receive_index + 4'd1;
            if (receive_index == read_last) begin
              reply_pending <= 1'b0;
              state <= discard_after ? Discard : Header;
            end
          end
        end

        default: begin
          state <= Header;
        end
      endcase
    end
  end

  assign reply_target = read_target;
  assign reply_first = read_first;
  assign reply_last = read_last;

  // INTAKE ERROR COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (packet_error && (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

  // CONFIGURATION
  logic config_write;
  logic config_clk;

  assign config_write = (state == Header) && head_valid && pop && in_sync && ((head_type == TypeEnable) || (head_type == TypeMask));

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write),
    .test_enable(test_enable),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_mask[k] <= '0;
      end
    end else begin
      if (head_type == TypeEnable) begin
        lane_enable <= head_argument[NUM_LANES-1:0];
      end
      for (int k = 0; k < NUM_LANES; k++) begin
        if ((head_type == TypeMask) && head_lane_ok && (head_lane == LaneWidth'(k))) begin
          lane_mask[k] <= head_argument[2:0];
        end
      end
    end
  end

  // WRITE REGISTERS
  // Every lane has its own copy of the write bus so that each copy can be
  // placed toward its lane. A copy is clocked only when its lane is written.
  logic [LaneWidth-1:0] write_lane;

  assign write_lane = (state == Header) ? head_lane : lane;

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_write_copy
    logic        copy_clk;
    logic        copy_write;
    logic [8:0]  copy_addr;
    logic [31:0] copy_data;

    assign copy_write = lane_write && (write_lane == LaneWidth'(k));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (copy_write),
      .test_enable(test_enable),
      .gclk       (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_addr <= '0;
        copy_data <= '0;
      end else begin
        copy_addr <= lane_write_ptr[8:0];
        copy_data <= lane_write_data;
      end
    end

    assign fifo_waddr[k*9+:9] = copy_addr;
    assign fifo_wdata[k*32+:32] = copy_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_write[k] <= 1'b0;
      end else begin
        fifo_write[k] <= copy_write;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write <= 1'b0;
      load_addr <= '0;
      load_data <= '0;
    end else begin
      load_write <= table_write;
      load_addr <= table_write_addr;
      load_data <= table_write_data;
    end
  end

endmodule
