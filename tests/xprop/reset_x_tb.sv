// Four-state check that no control output of leveret is unknown once reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_LANES = 3;
  localparam real CORE_PERIOD = 8.695;
  localparam real STC_PERIOD = 37.037;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int STC_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 800;
  localparam int REPORTED = 5;
  localparam int ACCEPT_CYCLES = 100;

  logic                 clk_core = 1'b0;
  logic                 clk_stc = 1'b0;
  logic                 rst_core_n = 1'b1;
  logic                 rst_stc_n = 1'b1;
  logic [63:0]          s_axis_tdata = '0;
  logic [7:0]           s_axis_tkeep = '0;
  logic                 s_axis_tlast = 1'b0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tready;
  logic [NUM_LANES-1:0] s_axis_lane_room;
  logic [63:0]          m_axis_tdata;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready = 1'b1;
  logic [7:0]           scan_out;

  bit                   checking = 1'b0;
  bit                   unknown_before_reset;
  int                   checked = 0;
  int                   unknown = 0;
  int                   cycle = 0;
  int                   failures = 0;
  bit                   ready_seen;
  int                   packets = 0;
  int                   beats = 0;
  logic [7:0]           packet_type [0:1];
  int                   packet_beats [0:1];

  leveret dut (
    .clk_core         (clk_core),
    .clk_stc          (clk_stc),
    .rst_core_n       (rst_core_n),
    .rst_stc_n        (rst_stc_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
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

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(STC_PERIOD / 2) clk_stc = ~clk_stc;

  // OUTPUT CHECK
  // scan_out is left out because the interface defines it in shift mode only.
  task automatic check_outputs(input string where);
    if (!checking) return;
    checked++;
    // Icarus 13 gets $isunknown of a concatenation wrong inside a task, so the bits are reduced by XOR.
    if ((^{s_axis_tready, s_axis_lane_room, m_axis_tvalid, m_axis_tlast}) === 1'bx
        || (m_axis_tvalid !== 1'b0 && (^m_axis_tdata) === 1'bx)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("XCHECK unknown at %0t (%s): tready=%b room=%b tvalid=%b tlast=%b tdata=%h",
                 $realtime, where, s_axis_tready, s_axis_lane_room, m_axis_tvalid, m_axis_tlast, m_axis_tdata);
      end
    end
  endtask

  always @(negedge clk_core) begin
    cycle++;
    ready_seen = (s_axis_tready === 1'b1);
    check_outputs("clk_core low");
  end

  // OUTPUT PACKETS
  always @(negedge clk_core) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (beats == 0 && packets < 2) packet_type[packets] = m_axis_tdata[7:0];
      beats++;
      if (m_axis_tlast === 1'b1) begin
        if (packets < 2) packet_beats[packets] = beats;
        packets++;
        beats = 0;
      end
    end
  end

  // INPUT BEATS
  task automatic send(input logic [63:0] data);
    int waited = 0;
    @(posedge clk_core);
    #1;
    s_axis_tdata = data;
    s_axis_tkeep = 8'hff;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!ready_seen && waited < ACCEPT_CYCLES);
    if (!ready_seen) begin
      $display("XCHECK FAIL input beat %h not taken in %0d cycles", data, ACCEPT_CYCLES);
      failures++;
    end
    #1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    #(2 * RUN_CYCLES * CORE_PERIOD);
    $display("XCHECK FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // RESETS
  // Both resets are asserted 1 ns after a clock edge and held for exactly their minimum length.
  initial begin
    repeat (3) @(posedge clk_stc);
    #1;
    rst_stc_n = 1'b0;
    #(STC_RESET_CYCLES * STC_PERIOD);
    rst_stc_n = 1'b1;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(posedge clk_stc);
    @(posedge clk_core);

    // A register left at zero by the simulator would hide the fault that this bench looks for.
    unknown_before_reset = (^{s_axis_tready, s_axis_lane_room, m_axis_tvalid, m_axis_tlast}) === 1'bx;
    #1;
    rst_core_n = 1'b0;
    #0.5;
    checking = 1'b1;
    check_outputs("reset asserted");
    #(CORE_RESET_CYCLES * CORE_PERIOD - 0.5);
    rst_core_n = 1'b1;

    // TRAFFIC
    // A null packet, all lanes enabled and a read-back of registers 0 to 9.
    repeat (8) @(posedge clk_core);
    send(64'h0000_0000_0000_0000);
    send(64'h0000_0007_0000_0002);
    send(64'h0009_0001_0000_0004);

    while (cycle < RUN_CYCLES) @(posedge clk_core);

    // VERDICT
    if (!unknown_before_reset) begin
      $display("XCHECK FAIL every control output was known before reset, so registers did not start unknown");
      failures++;
    end
    if (packets != 2 || packet_type[0] !== 8'ha0 || packet_beats[0] != 33
        || packet_type[1] !== 8'ha2 || packet_beats[1] != 11) begin
      $display("XCHECK FAIL expected a reset notice of 33 beats and a reply of 11, saw %0d packets", packets);
      if (packets > 0) $display("XCHECK first packet type %h, %0d beats", packet_type[0], packet_beats[0]);
      if (packets > 1) $display("XCHECK second packet type %h, %0d beats", packet_type[1], packet_beats[1]);
      failures++;
    end
    if (unknown != 0) begin
      $display("XCHECK FAIL %0d of %0d samples with an unknown control output", unknown, checked);
      failures++;
    end
    if (failures == 0) $display("XCHECK PASS %0d samples, %0d packets out", checked, packets);
    $finish;
  end

endmodule
