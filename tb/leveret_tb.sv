`timescale 1ns/1ps

module leveret_tb;

  localparam int LANES = 3;
  localparam int MAX_SECTIONS = 64;
  // Queues in an unpacked array whose size is not a power of two get mixed up by the
  // simulator (seen in release 5.046), so every array of queues is sized to one.
  localparam int QUEUE_LANES = 1 << $clog2(LANES);
  localparam int MAX_PRINTS = 30;
  localparam int MAX_ERRORS = 200;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;

  localparam int RESET_MID_INPUT_PACKET = 0;
  localparam int RESET_MID_OUTPUT_PACKET = 1;
  localparam int RESET_MID_TRAFFIC = 2;
  localparam int RESET_AFTER_SECTION = 3;

  // SECTIONS OF THE REGRESS CASE
  // In the order in which model/cases.py writes them
  localparam int REGRESS_PCM_EDGE = 0;
  localparam int REGRESS_SKIPPED_BYTES = 1;
  localparam int REGRESS_DETAIL = 2;
  localparam int REGRESS_EARLY_END = 3;
  localparam int REGRESS_REPLIES = 4;
  localparam int REGRESS_CTU_STARTS = 5;
  localparam int REGRESS_TILE_STARTS = 6;
  localparam int REGRESS_SUBSTREAM_WAIT = 7;
  localparam int REGRESS_DEPENDENT = 8;
  localparam int REGRESS_TILE_CONTINUED = 9;
  localparam int REGRESS_TILE_ROWS = 10;
  localparam int REGRESS_REPLIES_BETWEEN = 11;
  localparam int REGRESS_ROOMLESS = 12;
  localparam int REGRESS_DATA_END = 13;
  localparam int REGRESS_SECTIONS = 14;
  localparam int REPLY_HOLD_FROM = 500;
  localparam int REPLY_HOLD_CYCLES = 800;
  localparam int REPLY_ALLOWANCE = 32;
  localparam int ROOMLESS_READBACK_FROM = 1500;
  localparam int SEGMENT_ALLOWANCE = 2;
  localparam int SUBSTREAM_START_ALLOWANCE = 8;
  // Section 5 gives each substream start the six cycles that the specification states as the most
  // a tile start costs beside the loop. Section 6's wider margin applies to a difference of two decodes.
  localparam int SUBSTREAM_SWITCH_ALLOWANCE = 6;
  localparam int WAIT_ALLOWANCE = 200;
  localparam int WAIT_GAP = 2000;
  // Section 13: cycles from the end of the initialization to the end stamp of a segment whose data ended
  // after its first substream's alignment, for the bins of four all-skip CTUs and the 64-cycle count to
  // syntax code 8.
  localparam int DATA_END_ALLOWANCE = 150;

  // CLOCKS
  realtime core_period = 8.695;
  realtime stc_period = 37.037;
  realtime input_delay = 0.8;
  logic    clk_core = 1'b0;
  logic    clk_stc = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    input_delay = core_period / 10.0;
    #(core_period);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  // clk_stc starts at a phase that shares nothing with clk_core
  initial begin
    #13.1;
    forever begin
      clk_stc = ~clk_stc;
      #(stc_period / 2.0);
    end
  end

  // DUT
  logic                 rst_core_n = 1'b1;
  logic                 rst_stc_n = 1'b1;
  logic [7:0]           scan_out;
  logic [63:0]          s_axis_tdata = '0;
  logic [7:0]           s_axis_tkeep = '0;
  logic                 s_axis_tlast = 1'b0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tready;
  logic [LANES-1:0]     s_axis_lane_room;
  logic [63:0]          m_axis_tdata;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready = 1'b0;

  leveret dut (
    .clk_core         (clk_core),
    .clk_stc          (clk_stc),
    .rst_core_n       (rst_core_n),
    .rst_stc_n        (rst_stc_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_lane_room (s_axis_lane_room),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

  // RUN SETTINGS
  string   test_name = "workload";
  string   case_name = "";
  string   variant = "base";             // case folder: base or wavefront revision
  int      seed = 1;
  int      ready_mode = READY_ALWAYS;
  int      ready_low_percent = 0;
  longint  ready_hold_from = -1;         // cycle at which m_axis_tready is held low
  int      ready_hold_cycles = 0;
  int      gap_percent = 0;
  int      full_lane = -1;
  int      slow_lane = -1;
  int      slow_gap = 2000;
  int      slow_gaps_left = 12;
  longint  slow_ready_at = 0;
  int      room_settle = 8;
  int      drain_cycles = 400;
  int      idle_limit = 100000;
  longint  cycle_limit = 1000000;
  bit      show_segments = 1'b0;
  bit      write_cycles = 1'b0;          // +write_cycles prints the cycle reference instead of checking it
  int      only_section = -1;            // +section=N runs section N alone
  longint  readback_from = 0;            // cycle before which no read-back packet is sent

  // ERRORS
  int      errors = 0;
  int      mismatches = 0;
  int      mismatches_shown [LANES];

  task automatic finish_run();
    foreach (failures_by_check[check])
      $display("failures of check %s: %0d", check, failures_by_check[check]);
    if (mismatches > 0)
      $display("failures of check record words: %0d", mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d of them record words that differ", errors, mismatches);
    $finish;
  endtask

  // Each check prints its first few failures and counts the rest.
  int      failures_by_check [string];

  // The regress run names the section of a general check's failure, so that it shows which fault it caught.
  function automatic string section_prefix(string check);
    if (test_name != "regress" || check.substr(0, 6) == "regress" || out_section >= REGRESS_SECTIONS)
      return "";
    return $sformatf("regress section %0d, %s: ", out_section, regress_names[out_section]);
  endfunction

  function automatic void fail(string message, string check = "other");
    errors++;
    if (!failures_by_check.exists(check))
      failures_by_check[check] = 0;
    failures_by_check[check]++;
    if (failures_by_check[check] <= (check == "other" ? MAX_PRINTS : 4))
      $display("BENCH FAIL at %0.1f ns: %s%s", $realtime, section_prefix(check), message);
  endfunction

  // Words after a lost or extra one all differ, so only the first few of each lane are printed.
  function automatic void mismatch(int lane, string message);
    errors++;
    mismatches++;
    mismatches_shown[lane]++;
    if (mismatches_shown[lane] <= 4)
      $display("BENCH FAIL at %0.1f ns: %s%s", $realtime, section_prefix("record words"), message);
  endfunction

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable from +seed alone.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // STIMULUS
  logic [63:0] beat_data [$];
  logic [7:0]  beat_keep [$];
  bit          beat_last [$];
  int          packet_first [$];
  int          packet_beats [$];
  int          packet_kind [];
  int          packet_lane [];
  bit          packet_sent [];
  int          section_first [MAX_SECTIONS];
  int          section_packets [MAX_SECTIONS];
  int          sections = 0;

  // EXPECTED OUTPUT
  logic [63:0] expected_word [MAX_SECTIONS*QUEUE_LANES][$];
  logic [63:0] expected_mask [MAX_SECTIONS*QUEUE_LANES][$];
  logic [63:0] expected_reply [MAX_SECTIONS][$];
  longint      expected_bins [MAX_SECTIONS*LANES][3];
  bit          expected_bins_given [MAX_SECTIONS*LANES];
  int          charge_address [MAX_SECTIONS*QUEUE_LANES][$];
  int          charge_units [MAX_SECTIONS*QUEUE_LANES][$];
  longint      charge_cycles [MAX_SECTIONS*QUEUE_LANES][$];
  int          expected_sections = 0;

  function automatic bit skip_line(string line);
    if (line.len() == 0)
      return 1;
    return line.getc(0) == "#" || line.getc(0) == "\n" || line.getc(0) == " " || line.getc(0) == "\r";
  endfunction

  task automatic read_stimulus(string path);
    int          fd;
    string       line;
    int          last;
    int          number;
    logic [7:0]  keep;
    logic [63:0] data;
    bit          open;
    bit          ended;
    int          line_number;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    open = 0;
    ended = 0;
    line_number = 0;
    while (!ended && $fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      case (line.getc(0))
        "B": begin
          if ($sscanf(line, "B %d %h %h", last, keep, data) != 3)
            fatal($sformatf("%s:%0d: bad beat line", path, line_number));
          if (sections == 0)
            fatal($sformatf("%s:%0d: beat before the first section", path, line_number));
          if (!open) begin
            packet_first.push_back(beat_data.size());
            open = 1;
          end
          beat_data.push_back(data);
          beat_keep.push_back(keep);
          beat_last.push_back(last != 0);
          if (last != 0) begin
            packet_beats.push_back(beat_data.size() - packet_first[packet_first.size()-1]);
            section_packets[sections-1]++;
            open = 0;
          end
        end
        "S": begin
          if ($sscanf(line, "S %d", number) != 1 || number != sections || open || sections >= MAX_SECTIONS)
            fatal($sformatf("%s:%0d: bad section line", path, line_number));
          section_first[sections] = packet_first.size();
          section_packets[sections] = 0;
          sections++;
        end
        "E": ended = 1;
        default: fatal($sformatf("%s:%0d: unknown line", path, line_number));
      endcase
    end
    $fclose(fd);
    if (!ended || open)
      fatal($sformatf("%s: ends without E or inside a packet", path));
    packet_kind = new[packet_first.size()];
    packet_lane = new[packet_first.size()];
    packet_sent = new[packet_first.size()];
    foreach (packet_kind[p]) begin
      packet_kind[p] = int'(beat_data[packet_first[p]][7:0]);
      packet_lane[p] = int'(beat_data[packet_first[p]][11:8]);
      packet_sent[p] = 0;
    end
  endtask

  task automatic read_expected(string path);
    int          fd;
    string       line;
    int          number;
    int          lane;
    logic [63:0] word;
    logic [63:0] mask;
    longint      regular;
    longint      bypass;
    longint      terminate;
    int          address;
    int          units;
    longint      cycles;
    bit          ended;
    int          line_number;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    ended = 0;
    line_number = 0;
    while (!ended && $fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      if (line.getc(0) != "S" && line.getc(0) != "E" && expected_sections == 0)
        fatal($sformatf("%s:%0d: entry before the first section", path, line_number));
      case (line.getc(0))
        "S": begin
          if ($sscanf(line, "S %d", number) != 1 || number != expected_sections || number >= MAX_SECTIONS)
            fatal($sformatf("%s:%0d: bad section line", path, line_number));
          expected_sections++;
        end
        "L": begin
          if ($sscanf(line, "L %d %h %h", lane, word, mask) != 3 || lane < 0 || lane >= LANES)
            fatal($sformatf("%s:%0d: bad record line", path, line_number));
          expected_word[(expected_sections-1)*LANES+lane].push_back(word);
          expected_mask[(expected_sections-1)*LANES+lane].push_back(mask);
        end
        "P": begin
          if ($sscanf(line, "P %d %d %d %d", lane, address, units, cycles) != 4 || lane < 0 || lane >= LANES
              || units < 0 || cycles < units)
            fatal($sformatf("%s:%0d: bad PCM charge line", path, line_number));
          charge_address[(expected_sections-1)*LANES+lane].push_back(address);
          charge_units[(expected_sections-1)*LANES+lane].push_back(units);
          charge_cycles[(expected_sections-1)*LANES+lane].push_back(cycles);
        end
        "R": begin
          if ($sscanf(line, "R %h", word) != 1)
            fatal($sformatf("%s:%0d: bad reply line", path, line_number));
          expected_reply[expected_sections-1].push_back(word);
        end
        "F": begin
          if ($sscanf(line, "F %d %d %d %d", lane, regular, bypass, terminate) != 4 || lane < 0 || lane >= LANES)
            fatal($sformatf("%s:%0d: bad bin line", path, line_number));
          expected_bins[(expected_sections-1)*LANES+lane][0] = regular;
          expected_bins[(expected_sections-1)*LANES+lane][1] = bypass;
          expected_bins[(expected_sections-1)*LANES+lane][2] = terminate;
          expected_bins_given[(expected_sections-1)*LANES+lane] = 1;
        end
        "E": ended = 1;
        default: fatal($sformatf("%s:%0d: unknown line", path, line_number));
      endcase
    end
    $fclose(fd);
    if (!ended)
      fatal($sformatf("%s: ends without E", path));
  endtask

  function automatic bit is_lane_packet(int p);
    return packet_kind[p] >= 'h10 && packet_kind[p] <= 'h12 && packet_lane[p] < LANES;
  endfunction

  function automatic int slice_bytes(int p);
    int first_data;
    int bytes;
    case (packet_kind[p])
      'h10: first_data = 5;
      'h11: first_data = 2;
      default: first_data = 1;
    endcase
    bytes = 0;
    for (int b = first_data; b < packet_beats[p]; b++)
      bytes += $countones(beat_keep[packet_first[p]+b]);
    return bytes;
  endfunction

  // The intake discards a slice-start packet whose byte count is wrong or too long.
  function automatic bit slice_start_kept(int p);
    logic [63:0] header;
    header = beat_data[packet_first[p]];
    if (packet_kind[p] != 'h10 || packet_lane[p] >= LANES || packet_beats[p] < 5)
      return 0;
    return slice_bytes(p) == int'(header[31:16]) && slice_bytes(p) <= 512;
  endfunction

  // The lane with the most beats, or with the most packets that continue a segment.
  function automatic int busiest_lane(bit continuations);
    int beats [LANES];
    int best;
    foreach (beats[k])
      beats[k] = 0;
    foreach (packet_kind[p])
      if (is_lane_packet(p) && !continuations)
        beats[packet_lane[p]] += packet_beats[p];
      else if (is_lane_packet(p) && packet_kind[p] != 'h10)
        beats[packet_lane[p]]++;
    best = 0;
    foreach (beats[k])
      if (beats[k] > beats[best])
        best = k;
    return best;
  endfunction

  // CYCLE COUNT
  // The count is taken as zero in the cycle after the second clk_core edge that follows the rise of
  // rst_core_n, which is where a two-flop synchronizer releases. The bench always releases rst_core_n
  // between edges, so the edge count is exact.
  bit          core_window = 1'b0;
  int          edges_since_release = 0;
  longint      cycle_count = 0;
  longint      sampled_cycle = 0;
  bit          sample_in_window = 1'b0;
  longint      total_edges = 0;
  int          core_resets = 0;
  realtime     core_release_time = 0.0;

  // PROGRAM CLOCK HISTORY
  // Every counted clk_stc edge is kept, so the bench can tell which counts the program clock held
  // at any time since the start of the run.
  realtime     stc_edge_time [$];
  int          stc_edge_count [$];
  int          stc_edge_epoch [$];
  realtime     epoch_release [$];
  realtime     epoch_assert [$];
  int          epoch_records [$];
  int          epoch_valid_records [$];
  int          epoch_edges = 0;
  int          stc_asserts = 0;
  bit          stc_open = 1'b0;

  always @(posedge clk_stc) begin
    if (rst_stc_n && stc_open) begin
      epoch_edges++;
      stc_edge_time.push_back($realtime);
      stc_edge_count.push_back(epoch_edges);
      stc_edge_epoch.push_back(epoch_release.size() - 1);
    end
  end

  task automatic stc_assert();
    rst_stc_n = 1'b0;
    stc_asserts++;
    if (stc_open)
      epoch_assert[epoch_assert.size()-1] = $realtime;
    stc_open = 0;
  endtask

  task automatic stc_release();
    rst_stc_n = 1'b1;
    epoch_release.push_back($realtime);
    epoch_assert.push_back(1.0e18);
    epoch_records.push_back(0);
    epoch_valid_records.push_back(0);
    epoch_edges = 0;
    stc_open = 1;
  endtask

  // counted edges of one epoch up to a time
  function automatic int stc_count_at(int epoch, realtime at);
    int low;
    int high;
    int middle;
    low = 0;
    high = stc_edge_time.size() - 1;
    if (high < 0 || stc_edge_time[0] > at)
      return 0;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (stc_edge_time[middle] <= at)
        low = middle;
      else
        high = middle - 1;
    end
    while (low >= 0 && stc_edge_epoch[low] > epoch)
      low--;
    if (low < 0 || stc_edge_epoch[low] < epoch)
      return 0;
    return stc_edge_count[low];
  endfunction

  // DRIVER STATE
  int          drive_section = -1;
  int          drive_request = -1;
  bit          drive_request_resume = 1'b0;
  int          drive_barrier = 0;
  int          drive_next [LANES];
  int          drive_packet = -1;
  int          drive_beat = 0;
  bit          drive_junk = 1'b0;
  bit          drive_done = 1'b0;
  bit          presenting = 1'b0;
  int          drive_turn = LANES - 1;
  int          section_accepted = 0;
  longint      lane_ready_at [LANES];
  logic [LANES-1:0] room_sample = '0;
  bit          lane_enabled [LANES];
  longint      enable_cycle = 0;

  // OUTPUT STATE
  int          out_section = 0;
  bit          out_in_packet = 1'b0;
  int          out_kind = 0;
  int          out_lane = 0;
  int          out_beats = 0;
  int          out_seen = 0;
  bit          out_bad_packet = 1'b0;
  bit          out_skip = 1'b0;
  bit          expect_notice = 1'b0;
  int          notices = 0;
  int          received [LANES];
  int          replies_received = 0;
  int          readback_words [$];
  longint      readback_cycle [$];
  longint      beat_offered = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  bit          hold_last = 1'b0;
  longint      last_activity = 0;
  bit          watchdog_armed = 1'b0;
  bit          force_ready_low = 1'b0;
  bit          ready_level = 1'b1;
  int          ready_run = 0;

  // SEGMENT STATE
  longint      start_cycle_q [QUEUE_LANES][$];
  realtime     start_time_q [QUEUE_LANES][$];
  int          start_asserts_q [QUEUE_LANES][$];
  int          start_address_q [QUEUE_LANES][$];
  logic [63:0] summary_word [LANES][6];
  int          summary_have [LANES];
  longint      summary_cycle [LANES];
  int          last_time [LANES];
  int          last_time_asserts [LANES];
  bit          last_time_valid [LANES];
  int          ctu_time_q [QUEUE_LANES][$];
  bit          ctu_end_q [QUEUE_LANES][$];
  realtime     cycle_time [$];

  // REGRESS STATE
  typedef struct packed {
    longint status;
    longint address;
    longint ctus;
    longint regular;
    longint bypass;
    longint terminate;
    longint initialization;
    longint decode;
    longint stall;
    longint start_stamp;
    longint end_stamp;
    longint substream_cycle;
  } segment_counts_t;

  string           regress_names [REGRESS_SECTIONS] = '{
    "PCM CU before an edge-split node", "bytes of skipped segments", "detail of codes 4, 5 and 6",
    "segments that end before their first bin", "read-back replies after an output stall", "CTU starts",
    "tile and row starts", "wait for a substream-start packet", "dependent segment after another picture",
    "dependent segment that continues a tile into the next", "rows in tile columns of different widths",
    "read-back replies with lane packets between them", "read-back behind a lane packet started without room",
    "segment whose data ends after a substream's alignment"};
  segment_counts_t regress_counts [QUEUE_LANES][$];
  longint          substream_taken [QUEUE_LANES][$];
  int              replies_in_hold = 0;
  int              reply_headers = 0;
  int              reports_behind_replies = 0;
  bit              hold_readback_seen = 0;      // a read-back was taken in the stall
  bit              hold_lane_after = 0;         // and a lane packet after it
  int              readbacks_after_lane = 0;    // read-backs taken in the stall after such a lane packet
  int              roomless_lane = -1;          // lane whose packets after the first read-back ignore room
  bit              roomless_armed = 0;          // the section's first read-back has been taken
  int              roomless_sent = 0;           // lane packets started while the lane showed no room
  int              reports_between_replies = 0; // lane report headers between the first and second reply

  // CYCLE REFERENCE
  // The counts and stamps of every summary of a throughput run, in each lane's order, as the
  // design gave them when the reference was written (tests/cycles/write_reference.sh).
  string       cycle_ref_q [QUEUE_LANES][$];
  bit          cycle_ref_checked = 1'b0;

  // STATISTICS
  longint      section_bins [LANES][3];
  longint      figure_cycles [LANES];
  longint      figure_full_cycles [LANES];
  longint      figure_regular [LANES];
  longint      pcm_charged [LANES];
  int          pcm_units [LANES];
  int          charge_position [LANES];
  int          pcm_ctus [LANES];
  longint      pcm_ctu_bits [LANES];
  bit          pcm_bits_saturated [LANES];
  longint      stall_total [LANES];
  longint      stall_segments [LANES];
  int          segments [LANES];
  int          words_total [LANES];
  int          ctu_records = 0;
  int          valid_time_records = 0;
  longint      full_cycles = 0;
  longint      ready_low_cycles = 0;
  longint      input_beats = 0;
  longint      output_beats = 0;
  int          full_other_accepts = 0;
  int          full_other_reports = 0;

  // BENCH STATE AT A CORE RESET
  task automatic clear_core_state();
    check_cut_times();
    cycle_time.delete();
    out_in_packet = 0;
    out_bad_packet = 0;
    hold_pending = 0;
    expect_notice = 1;
    replies_received = 0;
    readback_words.delete();
    readback_cycle.delete();
    enable_cycle = 0;
    slow_ready_at = 0;
    for (int k = 0; k < LANES; k++) begin
      received[k] = 0;
      charge_position[k] = 0;
      pcm_ctus[k] = 0;
      pcm_ctu_bits[k] = 0;
      pcm_bits_saturated[k] = 0;
      mismatches_shown[k] = 0;
      summary_have[k] = 0;
      lane_ready_at[k] = 0;
      lane_enabled[k] = 0;
      start_cycle_q[k].delete();
      start_time_q[k].delete();
      start_asserts_q[k].delete();
      start_address_q[k].delete();
      regress_counts[k].delete();
      substream_taken[k].delete();
      for (int b = 0; b < 3; b++)
        section_bins[k][b] = 0;
    end
    replies_in_hold = 0;
    reply_headers = 0;
    reports_behind_replies = 0;
    hold_readback_seen = 0;
    hold_lane_after = 0;
    readbacks_after_lane = 0;
    roomless_armed = 0;
    roomless_sent = 0;
    reports_between_replies = 0;
  endtask

  // PER-CYCLE BENCH
  always @(posedge clk_core) begin
    total_edges++;
    sampled_cycle = cycle_count;
    sample_in_window = core_window;
    room_sample = s_axis_lane_room;
    if (!rst_core_n) begin
      edges_since_release = 0;
    end else if (core_window) begin
      edges_since_release++;
      if (edges_since_release == 2) begin
        core_window = 0;
        cycle_count = 0;
        cycle_time.push_back($realtime);
      end
    end else begin
      cycle_count++;
      cycle_time.push_back($realtime);
    end

    check_reset_outputs(sample_in_window, "clk_core rising edge");
    if (!sample_in_window)
      check_room();
    monitor_output();
    drive_input();
    drive_ready();
    watchdog();
  end

  always @(negedge clk_core) begin
    check_reset_outputs(core_window, "clk_core falling edge");
  end

  function automatic void check_reset_outputs(bit in_window, string where);
    if (!in_window)
      return;
    if (s_axis_tready !== 1'b0 || s_axis_lane_room !== '0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("core reset %0d: outputs not low at a %s (tready %b, room %b, m_axis_tvalid %b)",
                     core_resets, where, s_axis_tready, s_axis_lane_room, m_axis_tvalid), "outputs in reset");
  endfunction

  // A disabled lane must show room once its enable state has settled.
  function automatic void check_room();
    if (sampled_cycle < 16 || sampled_cycle < enable_cycle + 16)
      return;
    for (int k = 0; k < LANES; k++)
      if (!lane_enabled[k] && !room_sample[k])
        fail($sformatf("lane %0d is disabled but s_axis_lane_room[%0d] is low at cycle %0d", k, k, sampled_cycle),
             "room of a disabled lane");
  endfunction

  task automatic watchdog();
    if (failures_by_check.exists("other") && failures_by_check["other"] >= MAX_ERRORS)
      fatal("stopping after too many failures");
    if (total_edges > cycle_limit)
      fatal($sformatf("watchdog: run exceeded %0d clk_core cycles", cycle_limit));
    if (watchdog_armed && total_edges - last_activity > idle_limit) begin
      report_progress();
      fatal($sformatf("watchdog: no transfer on s_axis or m_axis for %0d cycles", idle_limit));
    end
  endtask

  function automatic void report_progress();
    $display("section %0d: driver at packet %0d of section %0d (done %0b), replies %0d of %0d",
             out_section, section_accepted, drive_section, drive_done, replies_received,
             expected_reply[out_section].size());
    for (int k = 0; k < LANES; k++)
      $display("  lane %0d: %0d of %0d words, room %b", k, received[k],
               expected_word[out_section*LANES+k].size(), room_sample[k]);
  endfunction

  // OUTPUT MONITOR
  task automatic monitor_output();
    if (sample_in_window) begin
      out_in_packet = 0;
      hold_pending = 0;
      return;
    end
    if (hold_pending && (!m_axis_tvalid || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last))
      fail("m_axis: tvalid dropped or data changed before the beat was taken");
    if (m_axis_tvalid && !hold_pending)
      beat_offered = sampled_cycle;
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;
    if (full_lane >= 0 && !room_sample[full_lane])
      full_cycles++;
    if (m_axis_tvalid && m_axis_tready) begin
      last_activity = total_edges;
      output_beats++;
      output_beat(m_axis_tdata, m_axis_tlast);
    end
  endtask

  task automatic output_beat(logic [63:0] data, bit last);
    if (!out_in_packet) begin
      output_header(data, last);
      return;
    end
    out_seen++;
    if (out_seen > out_beats) begin
      if (!out_bad_packet)
        fail($sformatf("m_axis: packet 0x%02h runs past its %0d beats", out_kind, out_beats));
      out_bad_packet = 1;
    end else if (last && out_seen != out_beats) begin
      fail($sformatf("m_axis: tlast after %0d of %0d beats of packet 0x%02h", out_seen, out_beats, out_kind));
    end else if (!last && out_seen == out_beats) begin
      fail($sformatf("m_axis: no tlast on beat %0d of packet 0x%02h", out_beats, out_kind));
      out_bad_packet = 1;
    end
    if (!out_skip && out_seen <= out_beats) begin
      case (out_kind)
        'hA0: if (data !== '0)
                fail($sformatf("reset notice beat %0d is %016h, not zero", out_seen, data));
        'hA1: lane_word(out_lane, data);
        'hA2: reply_beat(data);
        default: ;
      endcase
    end
    if (last)
      out_in_packet = 0;
  endtask

  task automatic output_header(logic [63:0] data, bit last);
    int kind;
    int lane;
    int beats;
    kind = int'(data[7:0]);
    lane = int'(data[11:8]);
    beats = int'(data[23:16]);
    out_kind = kind;
    out_lane = lane;
    out_beats = beats;
    out_seen = 0;
    out_bad_packet = 0;
    out_skip = 0;
    out_in_packet = !last;
    if (data[63:24] != '0)
      fail($sformatf("m_axis: reserved header bits set in %016h", data));
    if (last)
      fail($sformatf("m_axis: tlast on the header beat %016h", data));
    if (expect_notice && kind != 'hA0)
      fail($sformatf("m_axis: first packet after core reset %0d is %016h, not the reset notice", core_resets, data));
    case (kind)
      'hA0: begin
        if (!expect_notice)
          fail("m_axis: reset notice without a core reset");
        if (beats != 32 || lane != 0)
          fail($sformatf("m_axis: reset notice header %016h", data));
        expect_notice = 0;
        notices++;
      end
      'hA1: begin
        if (beats < 1 || beats > 16 || lane >= LANES) begin
          fail($sformatf("m_axis: lane report header %016h", data));
          out_skip = 1;
        end
        if (full_lane >= 0 && lane != full_lane && !room_sample[full_lane])
          full_other_reports++;
        if (test_name == "regress" && (out_section == REGRESS_REPLIES || out_section == REGRESS_REPLIES_BETWEEN))
          check_reply_placement(lane);
        if (test_name == "regress" && out_section == REGRESS_ROOMLESS && reply_headers == 1)
          reports_between_replies++;
      end
      'hA2: begin
        if (beats < 1 || beats > 16 || lane != 0)
          fail($sformatf("m_axis: read-back reply header %016h", data));
        if (readback_words.size() == 0)
          fail("m_axis: read-back reply without a request");
        else if (readback_words.pop_front() != beats)
          fail($sformatf("m_axis: read-back reply of %0d words does not match its request", beats));
        if (readback_cycle.size() > 0)
          void'(readback_cycle.pop_front());
        reply_headers++;
      end
      default: begin
        fail($sformatf("m_axis: unknown packet type in header %016h", data));
        out_skip = 1;
      end
    endcase
  endtask

  task automatic reply_beat(logic [63:0] data);
    if (replies_received >= expected_reply[out_section].size())
      fail($sformatf("section %0d: extra read-back beat %016h", out_section, data));
    else if (data !== expected_reply[out_section][replies_received])
      fail($sformatf("section %0d: read-back beat %0d is %016h, expected %016h", out_section,
                     replies_received, data, expected_reply[out_section][replies_received]));
    replies_received++;
  endtask

  // A reply that has waited REPLY_ALLOWANCE cycles since its request was taken must leave ahead of
  // every lane report that starts after that, the packet then on m_axis aside.
  function automatic void check_reply_placement(int lane);
    if (reply_headers >= (out_section == REGRESS_REPLIES ? 6 : 3))
      reports_behind_replies++;
    if (readback_cycle.size() > 0 && beat_offered > readback_cycle[0] + REPLY_ALLOWANCE)
      fail($sformatf("regress: reply placement: lane report of lane %0d offered at cycle %0d, %s %0d", lane,
                     beat_offered, "ahead of the reply to the read-back taken at cycle", readback_cycle[0]),
           "regress: reply placement");
  endfunction

  // RECORD WORDS
  task automatic lane_word(int lane, logic [63:0] word);
    int index;
    int position;
    index = out_section * LANES + lane;
    position = received[lane];
    words_total[lane]++;
    if (position >= expected_word[index].size())
      mismatch(lane, $sformatf("section %0d lane %0d: extra word %016h after %0d", out_section, lane, word,
                               position));
    else if ((word & expected_mask[index][position]) !== (expected_word[index][position] & expected_mask[index][position]))
      mismatch(lane, $sformatf("section %0d lane %0d word %0d: got %016h, expected %016h under mask %016h",
                               out_section, lane, position, word, expected_word[index][position],
                               expected_mask[index][position]));
    received[lane]++;
    case (word[63:60])
      4'h1: begin
        if (summary_have[lane] != 0)
          fail($sformatf("lane %0d: CTU record inside a summary", lane));
        summary_have[lane] = 0;
        if (word[34]) begin
          pcm_ctus[lane]++;
          pcm_ctu_bits[lane] += longint'(word[31:16]);
          if (word[31:16] == 16'hFFFF)
            pcm_bits_saturated[lane] = 1;
        end
        ctu_time(lane, word);
      end
      4'hC: begin
        if (summary_have[lane] != 0)
          fail($sformatf("lane %0d: violation word inside a summary", lane));
        summary_have[lane] = 0;
      end
      4'h4: begin
        if (summary_have[lane] != 0)
          fail($sformatf("lane %0d: summary restarted after %0d words", lane, summary_have[lane]));
        summary_word[lane][0] = word;
        summary_have[lane] = 1;
        summary_cycle[lane] = sampled_cycle;
      end
      4'h5, 4'h6, 4'h7, 4'h8, 4'h9: begin
        if (summary_have[lane] != int'(word[63:60]) - 4) begin
          fail($sformatf("lane %0d: summary word tag %0h out of order", lane, word[63:60]));
          summary_have[lane] = 0;
        end else begin
          summary_word[lane][summary_have[lane]] = word;
          summary_have[lane]++;
          if (summary_have[lane] == 6) begin
            check_summary(lane);
            summary_have[lane] = 0;
          end
        end
      end
      default: fail($sformatf("lane %0d: record word %016h has an unknown tag", lane, word));
    endcase
  endtask

  // Pair the summary with the oldest kept slice-start packet of the lane that carries its
  // address. Older unmatched entries were packets that the lane did not treat as segments.
  function automatic int pair_segment(int lane, int address, output longint accept_cycle);
    while (start_address_q[lane].size() > 0) begin
      accept_cycle = start_cycle_q[lane].pop_front();
      void'(start_time_q[lane].pop_front());
      void'(start_asserts_q[lane].pop_front());
      if (start_address_q[lane].pop_front() == address)
        return 1;
    end
    return 0;
  endfunction

  function automatic string cycle_entry(int section, int lane, int address, int status, longint initialization,
                                        longint decode, longint stall, longint start_stamp, longint end_stamp);
    return $sformatf("C %0d %0d %0d %0d %0d %0d %0d %0d %0d", section, lane, address, status, initialization,
                     decode, stall, start_stamp, end_stamp);
  endfunction

  // A referenced run compares each summary's counts and stamps with the cycle reference, so that a
  // change that only moves cycles is seen. The reference says nothing about whether the counts are
  // right; the identity and bounds of check_summary do that.
  function automatic void check_cycle_reference(int lane, string entry, string name);
    if (!referenced_run())
      return;
    if (write_cycles) begin
      $display("CYCLE REFERENCE %s", entry);
      return;
    end
    if (cycle_ref_q[lane].size() == 0)
      fail($sformatf("%s: summary beyond the cycle reference (%s)", name, entry), "cycle reference");
    else begin
      if (cycle_ref_q[lane][0] != entry)
        fail($sformatf("%s: counts and stamps '%s', the cycle reference has '%s'", name, entry,
                       cycle_ref_q[lane][0]), "cycle reference");
      void'(cycle_ref_q[lane].pop_front());
    end
  endfunction

  // The reference names the run it was written for; a run of another test or seed has none.
  task automatic read_cycle_reference(string path);
    int    fd;
    string line;
    string test;
    int    reference_seed;
    int    section;
    int    lane;
    int    values [7];
    bit    named;
    bit    ended;
    int    line_number;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open the cycle reference %s", path));
    named = 0;
    ended = 0;
    line_number = 0;
    while (!ended && $fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      case (line.getc(0))
        "T": begin
          if ($sscanf(line, "T %s %d", test, reference_seed) != 2 || named)
            fatal($sformatf("%s:%0d: bad run line", path, line_number));
          if (test != test_name || reference_seed != seed)
            fatal($sformatf("%s: the cycle reference is for test %s seed %0d, not test %s seed %0d", path, test,
                            reference_seed, test_name, seed));
          named = 1;
        end
        "C": begin
          if ($sscanf(line, "C %d %d %d %d %d %d %d %d %d", section, lane, values[0], values[1], values[2],
                      values[3], values[4], values[5], values[6]) != 9 || !named || lane < 0 || lane >= LANES)
            fatal($sformatf("%s:%0d: bad cycle line", path, line_number));
          cycle_ref_q[lane].push_back(cycle_entry(section, lane, values[0], values[1], values[2], values[3],
                                                  values[4], values[5], values[6]));
        end
        "E": ended = 1;
        default: fatal($sformatf("%s:%0d: unknown line", path, line_number));
      endcase
    end
    $fclose(fd);
    if (!ended || !named)
      fatal($sformatf("%s: no run line, or ends without E", path));
    cycle_ref_checked = 1;
  endtask

  task automatic check_summary(int lane);
    int     address;
    int     status;
    longint ctus;
    longint regular;
    longint bypass;
    longint terminate;
    longint decode;
    longint initialization;
    longint stall;
    longint start_stamp;
    longint end_stamp;
    longint bytes;
    longint accept_cycle;
    int     units;
    longint charge;
    bit     charged;
    string  name;
    address = int'(summary_word[lane][0][17:0]);
    status = int'(summary_word[lane][0][38:36]);
    ctus = longint'(summary_word[lane][0][35:18]);
    regular = longint'(summary_word[lane][1][29:0]);
    bypass = longint'(summary_word[lane][1][59:30]);
    terminate = longint'(summary_word[lane][2][23:0]);
    decode = longint'(summary_word[lane][2][59:24]);
    initialization = longint'(summary_word[lane][3][23:0]);
    stall = longint'(summary_word[lane][3][47:24]);
    start_stamp = longint'(summary_word[lane][4][31:0]);
    end_stamp = longint'(summary_word[lane][5][31:0]);
    bytes = longint'(summary_word[lane][4][59:32]);
    name = $sformatf("section %0d lane %0d segment at %0d", out_section, lane, address);
    segments[lane]++;
    if (show_segments)
      $display("%s: status %0d, bins %0d %0d %0d, cycles %0d %0d %0d, stamps %0d %0d", name, status, regular,
               bypass, terminate, initialization, decode, stall, start_stamp, end_stamp);
    check_cycle_reference(lane, cycle_entry(out_section, lane, address, status, initialization, decode, stall,
                                            start_stamp, end_stamp), name);
    section_bins[lane][0] += regular;
    section_bins[lane][1] += bypass;
    section_bins[lane][2] += terminate;

    // PCM charge of the model, in the lane's order of summaries
    charged = 0;
    units = 0;
    charge = 0;
    if (charge_position[lane] < charge_address[out_section*LANES+lane].size()) begin
      units = charge_units[out_section*LANES+lane][charge_position[lane]];
      charge = charge_cycles[out_section*LANES+lane][charge_position[lane]];
      charged = charge_address[out_section*LANES+lane][charge_position[lane]] == address;
    end
    charge_position[lane]++;
    if (!charged)
      fail($sformatf("%s: no PCM charge for the segment in the expected output", name), "PCM charge");
    else if ((units > 0) != (pcm_ctus[lane] > 0) || pcm_ctus[lane] > units)
      fail($sformatf("%s: %0d CTU records with PCM against %0d PCM units in the PCM charge", name,
                     pcm_ctus[lane], units), "PCM charge");
    // A unit of b bits is charged at most (b + 31) / 32 cycles, and its bits count in its CTU's bits.
    else if (!pcm_bits_saturated[lane] && 32 * charge > pcm_ctu_bits[lane] + 31 * units)
      fail($sformatf("%s: PCM charge of %0d cycles for %0d units, whose CTUs read only %0d bits", name, charge,
                     units, pcm_ctu_bits[lane]), "PCM charge");
    pcm_ctus[lane] = 0;
    pcm_ctu_bits[lane] = 0;
    pcm_bits_saturated[lane] = 0;

    if (!pair_segment(lane, address, accept_cycle)) begin
      fail($sformatf("%s: summary without a slice-start packet", name));
      accept_cycle = -1;
    end

    if (status > 3)
      fail($sformatf("%s: status %0d", name, status));

    if (status < 2 && start_stamp <= end_stamp && end_stamp < cycle_time.size())
      check_times(lane, cycle_time[start_stamp], cycle_time[end_stamp] + core_period,
                  cycle_time[end_stamp] - 32.0 * core_period, cycle_time[end_stamp] + 65.0 * core_period, name);
    else
      check_times(lane, core_release_time, $realtime, core_release_time, $realtime, name);

    // skipped segments carry no counts and no meaningful stamps
    if (status >= 2) begin
      if (regular != 0 || bypass != 0 || terminate != 0 || decode != 0 || initialization != 0 || stall != 0
          || bytes != 0)
        fail($sformatf("%s: skipped segment with counts %0d %0d %0d %0d %0d %0d and %0d bytes", name, regular,
                       bypass, terminate, decode, initialization, stall, bytes), "skipped segment counts");
      return;
    end

    if (test_name == "regress")
      keep_regress_counts(lane, status, address, ctus, regular, bypass, terminate, initialization, decode, stall,
                          start_stamp, end_stamp);

    if (((end_stamp - start_stamp + 1) & 64'hFFFF_FFFF) != initialization + decode + stall)
      fail($sformatf("%s: end %0d - start %0d + 1 differs from init %0d + decode %0d + stall %0d", name,
                     end_stamp, start_stamp, initialization, decode, stall), "stamp identity");
    if (accept_cycle >= 0 && start_stamp < accept_cycle)
      fail($sformatf("%s: start stamp %0d before its slice-start packet was taken at cycle %0d", name,
                     start_stamp, accept_cycle), "start stamp");
    if (end_stamp > summary_cycle[lane])
      fail($sformatf("%s: end stamp %0d after the summary left at cycle %0d", name, end_stamp,
                     summary_cycle[lane]), "end stamp");
    if (decode < 2 * regular + bypass + terminate)
      fail($sformatf("%s: decode cycles %0d below 2 x %0d regular + %0d bypass + %0d terminate", name,
                     decode, regular, bypass, terminate), "decode bound");
    if (figure_run() && stall != 0)
      fail($sformatf("%s: %0d input stall cycles with every FIFO fed", name, stall), "no stall");

    figure_cycles[lane] += decode - bypass - terminate - charge;
    figure_full_cycles[lane] += decode - bypass - terminate;
    figure_regular[lane] += regular;
    pcm_charged[lane] += charge;
    pcm_units[lane] += units;
    stall_total[lane] += stall;
    if (stall > 0)
      stall_segments[lane]++;
  endtask

  // CTU RECORD TIME
  // A valid time must be a count that the program clock held while the CTU could have ended. Once
  // the summary arrives, that is between the segment's start and end stamps, and for the CTU that
  // ends the segment within 32 cycles before and 64 cycles after the end stamp, to cover the
  // trailing bits. The stamps are checked against the bench's own cycle count. The core needs at least one clk_stc period after a release
  // to qualify a count, and up to 8 clk_core cycles after an assertion to see the flag fall. The
  // lower bound allows 16 clk_core cycles of crossing delay and 4 counts of offset from the
  // synchronized release.
  function automatic int time_epoch(int value, realtime earliest, realtime latest);
    realtime window_low;
    realtime window_high;
    int      matched;
    matched = -1;
    foreach (epoch_release[e]) begin
      window_low = epoch_release[e] + stc_period;
      if (window_low < earliest)
        window_low = earliest;
      window_high = epoch_assert[e] + 8.0 * core_period;
      if (window_high > latest)
        window_high = latest;
      if (window_low <= window_high && value >= stc_count_at(e, window_low - 16.0 * core_period) - 4
          && value <= stc_count_at(e, window_high))
        matched = e;
    end
    return matched;
  endfunction

  function automatic void check_times(int lane, realtime earliest, realtime latest, realtime end_earliest,
                                      realtime end_latest, string name);
    int matched;
    while (ctu_time_q[lane].size() > 0) begin
      if (ctu_end_q[lane].pop_front())
        matched = time_epoch(ctu_time_q[lane][0], end_earliest, end_latest);
      else
        matched = time_epoch(ctu_time_q[lane][0], earliest, latest);
      if (matched < 0)
        fail($sformatf("%s: CTU record time %0d is not a count the program clock held while the segment ran",
                       name, ctu_time_q[lane][0]), "time window");
      else
        epoch_valid_records[matched]++;
      void'(ctu_time_q[lane].pop_front());
    end
  endfunction

  task automatic ctu_time(int lane, logic [63:0] word);
    int value;
    int asserts_before;
    ctu_records++;
    if (epoch_records.size() > 0)
      epoch_records[epoch_records.size()-1]++;
    if (!word[35])
      return;
    valid_time_records++;
    value = int'(word[59:36]);
    ctu_time_q[lane].push_back(value);
    ctu_end_q[lane].push_back(word[32]);
    if (start_asserts_q[lane].size() > 0)
      asserts_before = start_asserts_q[lane][0];
    else
      asserts_before = stc_asserts;
    if (last_time_valid[lane] && value < last_time[lane] && stc_asserts == last_time_asserts[lane])
      fail($sformatf("lane %0d: CTU record time fell from %0d to %0d without a program-clock reset", lane,
                     last_time[lane], value), "time order");
    last_time[lane] = value;
    last_time_asserts[lane] = asserts_before;
    last_time_valid[lane] = 1;
  endtask

  // Times of a segment cut by a core reset are held to the wider window from its packet to now.
  function automatic void check_cut_times();
    realtime earliest;
    for (int k = 0; k < LANES; k++) begin
      earliest = start_time_q[k].size() > 0 ? start_time_q[k][0] : core_release_time;
      check_times(k, earliest, $realtime, earliest, $realtime, $sformatf("lane %0d before core reset %0d", k,
                                                                           core_resets));
    end
  endfunction

  // INPUT DRIVER
  task automatic drive_input();
    bit moved;
    moved = presenting && s_axis_tready && !sample_in_window;
    if (moved) begin
      presenting = 0;
      last_activity = total_edges;
      input_beats++;
      beat_taken();
    end

    if (drive_request >= 0) begin
      if (drive_packet >= 0 && drive_request_resume) begin
        drive_junk = 1;
      end else begin
        drive_packet = -1;
        drive_junk = 0;
        presenting = 0;
      end
      drive_section = drive_request;
      drive_request = -1;
      for (int p = 0; p < section_packets[drive_section]; p++)
        packet_sent[section_first[drive_section]+p] = 0;
      drive_barrier = section_first[drive_section];
      for (int k = 0; k < LANES; k++)
        drive_next[k] = section_first[drive_section];
      drive_done = 0;
      section_accepted = 0;
    end

    if (!presenting) begin
      if (drive_packet < 0 && drive_section >= 0 && !drive_done)
        choose_packet();
      if (drive_packet >= 0 && !(gap_percent > 0 && random_range(0, 99) < gap_percent)) begin
        s_axis_tdata <= #(input_delay) beat_data[packet_first[drive_packet]+drive_beat];
        s_axis_tkeep <= #(input_delay) beat_keep[packet_first[drive_packet]+drive_beat];
        s_axis_tlast <= #(input_delay) beat_last[packet_first[drive_packet]+drive_beat];
        presenting = 1;
      end
    end
    s_axis_tvalid <= #(input_delay) presenting;
  endtask

  task automatic beat_taken();
    int p;
    p = drive_packet;
    if (!drive_junk && drive_beat == 0 && is_lane_packet(p) && full_lane >= 0 && packet_lane[p] != full_lane
        && !room_sample[full_lane])
      full_other_accepts++;
    if (drive_beat + 1 < packet_beats[p]) begin
      drive_beat++;
      return;
    end
    drive_packet = -1;
    if (drive_junk) begin
      drive_junk = 0;
      return;
    end
    section_accepted++;
    packet_taken(p);
  endtask

  task automatic packet_taken(int p);
    logic [63:0] header;
    int          lane;
    header = beat_data[packet_first[p]];
    lane = packet_lane[p];
    if (is_lane_packet(p)) begin
      if (lane_ready_at[lane] < sampled_cycle + room_settle)
        lane_ready_at[lane] = sampled_cycle + room_settle;
      if (lane == slow_lane)
        slow_ready_at = sampled_cycle + slow_gap;
    end
    if (slice_start_kept(p)) begin
      start_cycle_q[lane].push_back(sampled_cycle);
      start_time_q[lane].push_back($realtime);
      start_asserts_q[lane].push_back(stc_asserts);
      start_address_q[lane].push_back(int'(beat_data[packet_first[p]+3][17:0]));
    end
    if (packet_kind[p] == 'h02 && packet_beats[p] == 1) begin
      for (int k = 0; k < LANES; k++)
        lane_enabled[k] = header[32+k];
      enable_cycle = sampled_cycle;
    end
    if (packet_kind[p] == 'h04 && packet_beats[p] == 1) begin
      readback_words.push_back(int'(header[51:48]) + 1);
      readback_cycle.push_back(sampled_cycle);
      if (in_ready_hold()) begin
        replies_in_hold++;
        if (hold_lane_after)
          readbacks_after_lane++;
        hold_readback_seen = 1;
        hold_lane_after = 0;
      end
    end
    if (is_lane_packet(p) && hold_readback_seen && in_ready_hold())
      hold_lane_after = 1;
    if (packet_kind[p] == 'h04 && packet_beats[p] == 1)
      roomless_armed = roomless_lane >= 0;
    if (packet_kind[p] == 'h11 && is_lane_packet(p))
      substream_taken[lane].push_back(sampled_cycle);
  endtask

  function automatic bit in_ready_hold();
    return ready_hold_from >= 0 && sampled_cycle >= ready_hold_from
           && sampled_cycle < ready_hold_from + ready_hold_cycles;
  endfunction

  // The slow lane waits only before packets that continue a segment, which is where a stall shows.
  function automatic bit lane_eligible(int lane);
    bit slow;
    slow = lane == slow_lane && slow_gaps_left > 0 && packet_kind[drive_next[lane]] != 'h10;
    return drive_next[lane] < drive_barrier && (room_sample[lane] || (lane == roomless_lane && roomless_armed))
           && !sample_in_window
           && sampled_cycle >= lane_ready_at[lane] && !(slow && sampled_cycle < slow_ready_at);
  endfunction

  // Configuration packets keep their place. Lane packets before the next one go round-robin over the
  // lanes that show room, each lane in its own order.
  task automatic choose_packet();
    int  section_end;
    int  lane;
    int  pick;
    bit  pending;
    section_end = section_first[drive_section] + section_packets[drive_section];
    while (drive_barrier < section_end && (packet_sent[drive_barrier] || is_lane_packet(drive_barrier)))
      drive_barrier++;
    pending = 0;
    for (int k = 0; k < LANES; k++) begin
      while (drive_next[k] < section_end && (packet_sent[drive_next[k]] || !is_lane_packet(drive_next[k])
                                             || packet_lane[drive_next[k]] != k))
        drive_next[k]++;
      if (drive_next[k] < drive_barrier)
        pending = 1;
    end
    pick = -1;
    if (!pending) begin
      if (drive_barrier < section_end && packet_kind[drive_barrier] == 'h04 && sampled_cycle < readback_from)
        pick = -1;
      else if (drive_barrier < section_end)
        pick = drive_barrier;
      else
        drive_done = 1;
    end else if (full_lane >= 0 && lane_eligible(full_lane)) begin
      pick = drive_next[full_lane];
    end else begin
      for (int step = 1; step <= LANES && pick < 0; step++) begin
        lane = (drive_turn + step) % LANES;
        if (lane_eligible(lane)) begin
          pick = drive_next[lane];
          drive_turn = lane;
        end
      end
    end
    if (pick >= 0) begin
      if (is_lane_packet(pick) && !room_sample[packet_lane[pick]])
        roomless_sent++;
      if (packet_lane[pick] == slow_lane && is_lane_packet(pick) && packet_kind[pick] != 'h10 && slow_gaps_left > 0)
        slow_gaps_left--;
      packet_sent[pick] = 1;
      drive_packet = pick;
      drive_beat = 0;
    end
  endtask

  // OUTPUT READY
  task automatic drive_ready();
    bit level;
    case (ready_mode)
      READY_RANDOM: level = random_range(0, 99) >= ready_low_percent;
      READY_BURSTY: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          if (ready_level)
            ready_run = random_range(1, 200);
          else if (random_range(0, 9) == 0)
            ready_run = random_range(500, 3000);
          else
            ready_run = random_range(1, 40);
        end
        ready_run--;
        level = ready_level;
      end
      default: level = 1;
    endcase
    if (force_ready_low)
      level = 0;
    if (ready_hold_from >= 0 && sampled_cycle >= ready_hold_from && sampled_cycle < ready_hold_from + ready_hold_cycles)
      level = 0;
    if (!level)
      ready_low_cycles++;
    m_axis_tready <= #(input_delay) level;
  endtask

  // FLOW
  // Negative gaps can arise only at clk_core periods far from the target.
  task automatic pause(realtime length);
    if (length > 0.013)
      #(length);
    else
      #0.013;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic core_assert(int next_section, bit resume);
    rst_core_n = 1'b0;
    core_window = 1;
    core_resets++;
    clear_core_state();
    if (next_section >= 0) begin
      out_section = next_section;
      drive_request = next_section;
      drive_request_resume = resume;
    end
  endtask

  task automatic core_release();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Hold rst_core_n low for a whole number of clk_core periods from a point between edges.
  task automatic core_reset(int cycles, int next_section, bit resume);
    core_assert(next_section, resume);
    #(cycles * core_period);
    core_release();
  endtask

  task automatic start_section(int section);
    @(negedge clk_core);
    drive_request = section;
    drive_request_resume = 0;
    out_section = section;
    for (int k = 0; k < LANES; k++) begin
      received[k] = 0;
      charge_position[k] = 0;
      pcm_ctus[k] = 0;
      pcm_ctu_bits[k] = 0;
      pcm_bits_saturated[k] = 0;
      mismatches_shown[k] = 0;
      for (int b = 0; b < 3; b++)
        section_bins[k][b] = 0;
    end
    replies_received = 0;
    @(negedge clk_core);
  endtask

  function automatic bit output_complete();
    if (out_in_packet || expect_notice || replies_received < expected_reply[out_section].size())
      return 0;
    for (int k = 0; k < LANES; k++)
      if (received[k] < expected_word[out_section*LANES+k].size() || summary_have[k] != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit section_complete();
    return drive_done && drive_packet < 0 && drive_request < 0 && output_complete();
  endfunction

  // Wait for the whole section, then watch a quiet stretch for extra words and compare the bins.
  task automatic finish_section();
    int index;
    do
      @(negedge clk_core);
    while (!section_complete());
    wait_cycles(drain_cycles);
    @(negedge clk_core);
    for (int k = 0; k < LANES; k++) begin
      index = out_section * LANES + k;
      if (!expected_bins_given[index])
        fail($sformatf("section %0d lane %0d: no bin totals in the expected output", out_section, k));
      else if (section_bins[k][0] != expected_bins[index][0] || section_bins[k][1] != expected_bins[index][1]
               || section_bins[k][2] != expected_bins[index][2])
        fail($sformatf("section %0d lane %0d: bins %0d/%0d/%0d, model %0d/%0d/%0d", out_section, k,
                       section_bins[k][0], section_bins[k][1], section_bins[k][2], expected_bins[index][0],
                       expected_bins[index][1], expected_bins[index][2]));
    end
    if (test_name == "regress")
      check_regress_section(out_section);
  endtask

  // The model starts every section from a core reset, so one is applied between sections.
  task automatic run_sections();
    bit first;
    first = 1;
    for (int s = 0; s < sections; s++) begin
      if (only_section >= 0 && s != only_section)
        continue;
      if (test_name == "regress")
        regress_settings(s);
      if (first) begin
        start_section(s);
        first = 0;
      end else begin
        @(negedge clk_core);
        #(core_period * 0.25);
        core_reset(random_range(4, 20), s, 0);
      end
      finish_section();
    end
  endtask

  // REGRESS RUN
  task automatic regress_settings(int section);
    ready_hold_from = -1;
    ready_hold_cycles = 0;
    readback_from = 0;
    slow_lane = -1;
    roomless_lane = -1;
    case (section)
      REGRESS_ROOMLESS: begin
        readback_from = ROOMLESS_READBACK_FROM;
        roomless_lane = 0;
      end
      REGRESS_REPLIES, REGRESS_REPLIES_BETWEEN: begin
        ready_hold_from = REPLY_HOLD_FROM;
        ready_hold_cycles = REPLY_HOLD_CYCLES;
        readback_from = REPLY_HOLD_FROM + 100;
      end
      REGRESS_SUBSTREAM_WAIT: begin
        slow_lane = 0;
        slow_gap = WAIT_GAP;
        slow_gaps_left = 6;
      end
      default: ;
    endcase
  endtask

  function automatic void keep_regress_counts(int lane, int status, int address, longint ctus, longint regular,
                                              longint bypass, longint terminate, longint initialization,
                                              longint decode, longint stall, longint start_stamp,
                                              longint end_stamp);
    segment_counts_t counts;
    counts.status = status;
    counts.address = address;
    counts.ctus = ctus;
    counts.regular = regular;
    counts.bypass = bypass;
    counts.terminate = terminate;
    counts.initialization = initialization;
    counts.decode = decode;
    counts.stall = stall;
    counts.start_stamp = start_stamp;
    counts.end_stamp = end_stamp;
    counts.substream_cycle = -1;
    if (out_section == REGRESS_SUBSTREAM_WAIT && substream_taken[lane].size() > 0)
      counts.substream_cycle = substream_taken[lane].pop_front();
    regress_counts[lane].push_back(counts);
  endfunction

  // decode cycles beyond the loop's cost of two cycles a regular bin and one a bypass or terminate bin
  function automatic longint excess_cycles(segment_counts_t counts);
    return counts.decode - counts.bypass - counts.terminate - 2 * counts.regular;
  endfunction

  task automatic check_regress_section(int section);
    segment_counts_t counts;
    segment_counts_t reference;
    longint          starts;
    longint          extra;
    longint          allowance;
    longint          waited;
    int              segments;
    string           check;
    case (section)
      REGRESS_REPLIES: begin
        if (replies_in_hold != 6 || reports_behind_replies == 0)
          fail($sformatf("regress: reply placement not exercised: %0d of 6 read-backs taken in the stall, %0d %s",
                         replies_in_hold, reports_behind_replies, "lane reports after the replies"),
               "regress: reply placement");
      end
      // The intake must have waited for the lane's room with the second read-back taken behind the packet,
      // and lane reports must have left while it waited: an output held for that read-back never lets the
      // lane free its room, and the run hangs.
      REGRESS_ROOMLESS: begin
        if (roomless_sent != 1 || reply_headers != 2 || reports_between_replies == 0)
          fail($sformatf("regress: packet without room not exercised: %0d packets started without room, %0d %s, %0d %s",
                         roomless_sent, reply_headers, "replies", reports_between_replies,
                         "lane reports between the two replies"), "regress: packet without room");
      end
      // Each read-back after the first follows a lane packet, and the stall must hold at least one such
      // pair, so that the reply after that lane packet is the one whose place is checked.
      REGRESS_REPLIES_BETWEEN: begin
        if (replies_in_hold < 2 || readbacks_after_lane < 1 || reports_behind_replies == 0)
          fail($sformatf("regress: reply placement not exercised: %0d read-backs taken in the stall, %0d of them %s, %0d %s",
                         replies_in_hold, readbacks_after_lane, "after a lane packet", reports_behind_replies,
                         "lane reports after the replies"), "regress: reply placement");
      end
      // Every CTU of these pictures ends with one terminate bin, and every substream start adds
      // end_of_subset_one_bit, so the terminate bins beyond the CTUs count the starts.
      REGRESS_CTU_STARTS: begin
        check = "regress: CTU start cost";
        segments = variant == "wpp" ? 7 : 6;
        if (regress_counts[0].size() != segments)
          fail($sformatf("%s: %0d decoded segments on lane 0, not %0d", check, regress_counts[0].size(), segments),
               check);
        foreach (regress_counts[0][n]) begin
          counts = regress_counts[0][n];
          starts = counts.terminate - counts.ctus;
          allowance = SEGMENT_ALLOWANCE + SUBSTREAM_SWITCH_ALLOWANCE * starts;
          if (counts.status != 0 || starts < 0 || excess_cycles(counts) > allowance)
            fail({$sformatf("%s: segment %0d, status %0d, decode %0d for %0d CTUs and %0d regular, %0d bypass",
                            check, n, counts.status, counts.decode, counts.ctus, counts.regular, counts.bypass),
                  $sformatf(" and %0d terminate bins, %0d cycles over the loop's cost (allowance %0d for %0d",
                            counts.terminate, excess_cycles(counts), allowance, starts),
                  starts == 1 ? " substream start)" : " substream starts)"}, check);
        end
      end
      // Pairs of one picture in one substream and in several, where each substream start adds a
      // terminate bin and may cost SUBSTREAM_START_ALLOWANCE more cycles.
      REGRESS_TILE_STARTS: begin
        if (regress_counts[0].size() != (variant == "wpp" ? 6 : 4))
          fail($sformatf("regress: tile start cost: %0d decoded segments on lane 0", regress_counts[0].size()),
               "regress: tile start cost");
        for (int n = 0; n + 1 < regress_counts[0].size(); n += 2) begin
          reference = regress_counts[0][n];
          counts = regress_counts[0][n+1];
          starts = counts.terminate - reference.terminate;
          extra = excess_cycles(counts) - excess_cycles(reference);
          check = n < 4 ? "regress: tile start cost" : "regress: row start cost";
          if (reference.status != 0 || counts.status != 0 || starts <= 0 || counts.regular != reference.regular)
            fail($sformatf("%s: pair %0d not comparable, status %0d and %0d, bins %0d/%0d and %0d/%0d", check,
                           n / 2, reference.status, counts.status, reference.regular, reference.terminate,
                           counts.regular, counts.terminate), check);
          else if (extra > SUBSTREAM_START_ALLOWANCE * starts)
            fail({$sformatf("%s: %0d decode cycles in %0d substreams against %0d in one,", check, counts.decode,
                            starts + 1, reference.decode),
                  $sformatf(" %0d cycles for %0d starts (allowance %0d)", extra, starts,
                            SUBSTREAM_START_ALLOWANCE * starts)},
                 check);
        end
      end
      // The lane waits from the end of its first substream until the substream-start packet arrives.
      REGRESS_SUBSTREAM_WAIT: begin
        check = "regress: substream-start wait";
        if (regress_counts[0].size() != 6)
          fail($sformatf("%s: %0d decoded segments on lane 0, not 6", check, regress_counts[0].size()), check);
        foreach (regress_counts[0][n]) begin
          counts = regress_counts[0][n];
          waited = counts.substream_cycle - counts.start_stamp - counts.initialization;
          if (counts.substream_cycle < 0 || waited < WAIT_GAP / 2)
            fail($sformatf("%s not exercised: segment %0d waited %0d cycles", check, n, waited), check);
          else if (counts.status != 0 || excess_cycles(counts) > WAIT_ALLOWANCE
                   || counts.stall < waited - WAIT_ALLOWANCE)
            fail({$sformatf("%s: segment %0d, status %0d, decode %0d and stall %0d for %0d regular bins", check, n,
                            counts.status, counts.decode, counts.stall, counts.regular),
                  $sformatf(" and a wait of %0d cycles (allowance %0d)", waited, WAIT_ALLOWANCE)}, check);
        end
      end
      // Each lane's only segment ends with syntax code 8 (checked by the record words) without further input
      // to the lane, soon after its initialization, and none of its cycles is an input stall, since all its
      // data had arrived. On a lane that keeps the segment open until more input comes, the run stops at its
      // watchdog.
      REGRESS_DATA_END: begin
        check = "regress: end of data after a substream";
        for (int k = 0; k < LANES; k++) begin
          if (regress_counts[k].size() != 1) begin
            fail($sformatf("%s: %0d decoded segments on lane %0d, not 1", check, regress_counts[k].size(), k),
                 check);
            continue;
          end
          counts = regress_counts[k][0];
          waited = counts.end_stamp - counts.start_stamp + 1 - counts.initialization;
          if (counts.status != 1 || counts.stall != 0 || waited > DATA_END_ALLOWANCE)
            fail($sformatf("%s: lane %0d, status %0d, stall %0d, %0d cycles after the initialization (allowance %0d)",
                           check, k, counts.status, counts.stall, waited, DATA_END_ALLOWANCE), check);
        end
      end
      default: ;
    endcase
  endtask

  // CORE RESET RUNS
  // Returns once the reset of the chosen kind is applied. If the section ends before the kind's
  // moment comes, the reset is applied after it and the kind counts as missed.
  int reset_kind_done [4];
  int reset_kind_missed [4];

  task automatic reset_during(int section, int kind, int cycles, int next_section, int stc_order);
    int  target;
    bit  reached;
    target = random_range(1, section_packets[section] > 1 ? section_packets[section] - 1 : 1);
    reached = 0;
    while (!reached && !section_complete()) begin
      @(negedge clk_core);
      case (kind)
        RESET_MID_INPUT_PACKET: reached = section_accepted >= target && drive_packet >= 0 && drive_beat > 0
                                          && !drive_junk;
        RESET_MID_OUTPUT_PACKET: reached = section_accepted >= target && out_in_packet && out_seen < out_beats;
        RESET_MID_TRAFFIC: reached = section_accepted >= target;
        default: reached = 0;
      endcase
    end
    if (kind == RESET_MID_TRAFFIC && reached)
      wait_cycles(random_range(0, 40));
    if (kind == RESET_AFTER_SECTION) begin
      finish_section();
      reached = 1;
    end
    if (reached)
      reset_kind_done[kind]++;
    else
      reset_kind_missed[kind]++;
    #(core_period * 0.25);
    apply_resets(cycles, next_section, stc_order);
  endtask

  // stc_order: -1 core reset alone, 0 both together, 1 core first, 2 stc first (core nested),
  // 3 stc first with core asserted just before the stc release.
  task automatic apply_resets(int cycles, int next_section, int stc_order);
    bit resume;
    resume = random_range(0, 1) == 1;
    case (stc_order)
      0: begin
        stc_assert();
        core_assert(next_section, resume);
        #(cycles * core_period);
        core_release();
        pause(2.0 * stc_period - cycles * core_period + 0.013);
        stc_release();
      end
      1: begin
        core_assert(next_section, resume);
        #(2.0 * core_period);
        stc_assert();
        #(2.0 * core_period);
        core_release();
        pause(2.0 * stc_period - 2.0 * core_period + 0.013);
        stc_release();
      end
      2: begin
        stc_assert();
        #(stc_period);
        core_assert(next_section, resume);
        #(cycles * core_period);
        core_release();
        pause(stc_period - cycles * core_period + 0.013);
        stc_release();
      end
      3: begin
        stc_assert();
        pause(2.0 * stc_period - core_period);
        core_assert(next_section, resume);
        #(core_period + 0.013);
        stc_release();
        pause(cycles * core_period - core_period - 0.013);
        core_release();
      end
      default: core_reset(cycles, next_section, resume);
    endcase
  endtask

  // Sections are taken in turn, and again from the first, because each one starts from reset. The
  // run ends with the first section whole.
  localparam int RESET_EVENTS = 8;

  task automatic run_core_resets();
    int section;
    int next;
    start_section(0);
    section = 0;
    for (int event_number = 0; event_number < RESET_EVENTS; event_number++) begin
      next = event_number + 1 < RESET_EVENTS ? (section + 1) % sections : 0;
      reset_during(section, event_number % 4, event_number < 4 ? 4 : random_range(5, 60), next, -1);
      section = next;
    end
    finish_section();
    $display("core resets at their moment, by kind: %0d %0d %0d %0d; missed: %0d %0d %0d %0d", reset_kind_done[0],
             reset_kind_done[1], reset_kind_done[2], reset_kind_done[3], reset_kind_missed[0], reset_kind_missed[1],
             reset_kind_missed[2], reset_kind_missed[3]);
    for (int k = 0; k < 4; k++)
      if (reset_kind_done[k] == 0)
        fail($sformatf("core_reset: reset kind %0d was never applied at its moment (%0d missed)", k,
                       reset_kind_missed[k]));
  endtask

  task automatic run_both_resets();
    int section;
    int next;
    start_section(0);
    section = 0;
    for (int event_number = 0; event_number < RESET_EVENTS; event_number++) begin
      ready_mode = READY_RANDOM;
      ready_low_percent = random_range(0, 60);
      gap_percent = random_range(0, 30);
      next = event_number + 1 < RESET_EVENTS ? (section + 1) % sections : 0;
      reset_during(section, RESET_MID_TRAFFIC, 4, next, event_number % 4);
      section = next;
    end
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    finish_section();
  endtask

  // PROGRAM-CLOCK RESET RUN
  localparam int STC_PHASES = 24;
  localparam int STC_LONG = 8;
  int  stc_resets_done = 0;
  bit  traffic_done = 1'b0;

  // Each reset lasts exactly two clk_stc periods. Its assertion steps through one clk_stc period in
  // STC_PHASES steps, so it lands on every clk_core cycle of the period and at different points
  // inside them. Long resets follow, so that segments end while the program clock is held.
  task automatic stc_sweep();
    while (!traffic_done && ctu_records == 0)
      @(negedge clk_core);
    for (int phase = 0; phase < STC_PHASES + STC_LONG && !traffic_done; phase++) begin
      @(posedge clk_stc);
      if (phase < STC_PHASES) begin
        #((phase + 0.5) * stc_period / STC_PHASES);
        stc_assert();
        #(2.0 * stc_period + 0.013);
      end else begin
        #(0.3 * stc_period);
        stc_assert();
        #(random_range(2000, 4000) * 1.0);
      end
      stc_release();
      stc_resets_done++;
      #(random_range(200, 900) * 1.0);
    end
  endtask

  task automatic run_stc_resets();
    fork
      stc_sweep();
    join_none
    run_sections();
    traffic_done = 1;
    if (stc_resets_done < STC_PHASES + STC_LONG)
      fail($sformatf("stc_reset: only %0d of %0d program-clock resets came before the traffic ended",
                     stc_resets_done, STC_PHASES + STC_LONG));
    if (epoch_valid_records[epoch_valid_records.size()-1] == 0)
      fail("stc_reset: no record with a valid time after the last program-clock reset");
    if (epoch_records[epoch_records.size()-1] == 0)
      fail("stc_reset: no CTU record after the last program-clock reset");
  endtask

  // Runs that keep every FIFO fed and print the throughput figure
  function automatic bit figure_run();
    return test_name == "workload" || test_name == "skip_rows";
  endfunction

  // The regress run's directed pictures take the cycle reference too, so that a change that only
  // moves their cycles is seen. A run of one section alone has no reference.
  function automatic bit referenced_run();
    return (figure_run() || test_name == "regress") && only_section < 0;
  endfunction

  // MAIN
  initial begin
    string case_path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random_next());

    case (test_name)
      "stalls", "core_reset", "stc_reset", "both_resets": case_name = "resets";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    case (test_name)
      "violations", "config", "limits", "entry_points": begin
        ready_mode = READY_RANDOM;
        ready_low_percent = 20;
        gap_percent = 10;
      end
      // Every ring fills while m_axis_tready is held low, so the lanes must wait for room.
      "output_limit": begin
        ready_hold_from = 1500;
        ready_hold_cycles = 6000;
      end
      "backpressure": begin
        ready_mode = READY_BURSTY;
        gap_percent = 20;
      end
      "core_reset": begin
        ready_mode = READY_RANDOM;
        ready_low_percent = 30;
        gap_percent = 10;
      end
      default: ;
    endcase
    void'($value$plusargs("idle_limit=%d", idle_limit));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    show_segments = $test$plusargs("show_segments");
    void'($value$plusargs("hold_from=%d", ready_hold_from));
    void'($value$plusargs("hold_cycles=%d", ready_hold_cycles));
    void'($value$plusargs("section=%d", only_section));

    foreach (expected_bins_given[index]) begin
      expected_bins_given[index] = 0;
      for (int b = 0; b < 3; b++)
        expected_bins[index][b] = 0;
    end
    foreach (section_packets[section]) begin
      section_first[section] = 0;
      section_packets[section] = 0;
    end

    void'($value$plusargs("variant=%s", variant));
    case (variant)
      "base": case_path = {"tests/cases/", case_name};
      "wpp": case_path = {"tests/cases_wpp/", case_name};
      default: fatal($sformatf("unknown variant %s", variant));
    endcase
    void'($value$plusargs("case_dir=%s", case_path));
    read_stimulus({case_path, "/stimulus.txt"});
    read_expected({case_path, "/expected.txt"});
    if (expected_sections != sections)
      fatal($sformatf("%s: %0d stimulus sections but %0d expected sections", case_path, sections,
                      expected_sections));
    if (test_name == "regress" && sections != REGRESS_SECTIONS)
      fatal($sformatf("%s: %0d sections, where the regress run knows %0d", case_path, sections,
                      REGRESS_SECTIONS));
    // The bench writes no file: with +write_cycles it prints the reference, and
    // tests/cycles/write_reference.sh takes the lines from the run's output.
    write_cycles = $test$plusargs("write_cycles");
    if (test_name == "regress" && only_section >= 0)
      $display("cycle reference not checked: section %0d run alone", only_section);
    if (referenced_run()) begin
      if (write_cycles)
        $display("CYCLE REFERENCE T %s %0d", test_name, seed);
      else
        read_cycle_reference({case_path, "/cycles.txt"});
    end

    if (test_name == "lane_full") begin
      full_lane = busiest_lane(0);
      void'($value$plusargs("full_lane=%d", full_lane));
    end
    if (test_name == "stalls") begin
      slow_lane = busiest_lane(1);
      void'($value$plusargs("slow_lane=%d", slow_lane));
      void'($value$plusargs("slow_gap=%d", slow_gap));
      void'($value$plusargs("slow_gaps=%d", slow_gaps_left));
    end
    $display("test %s, case %s, seed %0d, %0d sections, %0d packets, clk_core %0.3f ns", test_name, case_name,
             seed, sections, packet_first.size(), core_period);
    if (variant != "base")
      $display("cases of variant %s from %s", variant, case_path);
    if (full_lane >= 0)
      $display("lane %0d is kept full", full_lane);
    if (slow_lane >= 0)
      $display("lane %0d is fed slowly", slow_lane);

    for (int k = 0; k < LANES; k++) begin
      lane_ready_at[k] = 0;
      lane_enabled[k] = 0;
      received[k] = 0;
      charge_position[k] = 0;
      pcm_ctus[k] = 0;
      pcm_ctu_bits[k] = 0;
      pcm_bits_saturated[k] = 0;
      summary_have[k] = 0;
      last_time_valid[k] = 0;
      figure_cycles[k] = 0;
      figure_full_cycles[k] = 0;
      figure_regular[k] = 0;
      pcm_charged[k] = 0;
      pcm_units[k] = 0;
      stall_total[k] = 0;
      stall_segments[k] = 0;
      segments[k] = 0;
      words_total[k] = 0;
      mismatches_shown[k] = 0;
      drive_next[k] = 0;
      for (int b = 0; b < 3; b++)
        section_bins[k][b] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      reset_kind_done[k] = 0;
      reset_kind_missed[k] = 0;
    end

    // power-on resets, asserted after time zero so that they are seen as edges
    #1.0;
    stc_assert();
    core_assert(-1, 0);
    #(3.0 * stc_period);
    stc_release();
    #(10.0 * core_period + 0.3 * core_period);
    core_release();
    watchdog_armed = 1;

    case (test_name)
      "core_reset": run_core_resets();
      "both_resets": run_both_resets();
      "stc_reset": run_stc_resets();
      default: run_sections();
    endcase

    report();
    finish_run();
  end

  task automatic report();
    longint worst;
    longint worst_full;
    longint value;
    for (int k = 0; k < LANES; k++)
      $display("lane %0d: %0d words, %0d segments, %0d regular bins, %0d stall cycles in %0d segments", k,
               words_total[k], segments[k], figure_regular[k], stall_total[k], stall_segments[k]);
    $display("%0d CTU records, %0d with valid time, %0d core resets, %0d program-clock resets", ctu_records,
             valid_time_records, core_resets, stc_asserts);
    $display("%0d cycles, %0d input beats, %0d output beats, m_axis_tready low in %0d cycles", total_edges,
             input_beats, output_beats, ready_low_cycles);

    if (figure_run()) begin
      worst = -1;
      worst_full = -1;
      for (int k = 0; k < LANES; k++) begin
        if (figure_regular[k] > 0) begin
          value = 1000 * figure_cycles[k] / figure_regular[k];
          $display("lane %0d cycles_per_regular_bin_x1000 %0d (%0d PCM units charged %0d cycles)", k, value,
                   pcm_units[k], pcm_charged[k]);
          if (value > worst)
            worst = value;
          value = 1000 * figure_full_cycles[k] / figure_regular[k];
          $display("lane %0d cycles_per_regular_bin_pcm_in_full_x1000 %0d", k, value);
          if (value > worst_full)
            worst_full = value;
        end
      end
      if (worst < 0)
        fail($sformatf("%s: no lane decoded a regular bin", test_name));
      else begin
        $display("FIGURE cycles_per_regular_bin_x1000 %0d", worst);
        $display("FIGURE cycles_per_regular_bin_pcm_in_full_x1000 %0d", worst_full);
      end
    end

    if (referenced_run() && write_cycles) begin
      $display("CYCLE REFERENCE E");
      $display("cycle reference printed; this run did not check it");
    end else if (referenced_run()) begin
      if (!cycle_ref_checked)
        fail("no cycle reference was read", "cycle reference");
      for (int k = 0; k < LANES; k++)
        if (cycle_ref_q[k].size() > 0)
          fail($sformatf("lane %0d: %0d summaries of the cycle reference never came, the first '%s'", k,
                         cycle_ref_q[k].size(), cycle_ref_q[k][0]), "cycle reference");
      $display("cycle reference: %0d summaries compared", segments.sum());
    end

    if (test_name == "stalls" && stall_total[slow_lane] == 0)
      fail($sformatf("stalls: lane %0d was fed slowly but counted no input stall", slow_lane));

    if (test_name == "lane_full") begin
      $display("lane %0d without room for %0d cycles; meanwhile %0d packets and %0d reports of other lanes",
               full_lane, full_cycles, full_other_accepts, full_other_reports);
      if (full_cycles == 0)
        fail($sformatf("lane_full: lane %0d never ran out of room", full_lane));
      if (full_other_accepts == 0)
        fail($sformatf("lane_full: no packet of another lane was taken while lane %0d had no room", full_lane));
      if (full_other_reports == 0)
        fail($sformatf("lane_full: no report of another lane left while lane %0d had no room", full_lane));
    end
  endtask

endmodule
