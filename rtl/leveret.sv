// HEVC CABAC conformance analyzer top level with NUM_LANES decoding lanes.
module leveret #(
  parameter int NUM_LANES = 3
) (
  input  logic                 clk_core,
  input  logic                 clk_stc,
  input  logic                 rst_core_n,
  input  logic                 rst_stc_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  output logic [NUM_LANES-1:0] s_axis_lane_room,
  output logic [63:0]          m_axis_tdata,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

  // RESETS AND TEST
  logic rst_n;
  logic stc_rst_n;
  logic test_enable;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  reset_sync u_stc_reset (
    .clk      (clk_stc),
    .rst_n_in (rst_stc_n),
    .scan_mode(scan_mode),
    .rst_n_out(stc_rst_n)
  );

  assign test_enable = scan_mode | scan_en;

  // The chains are stitched after synthesis, which drives these outputs.
  assign scan_out = '0;

  // LANE SIGNALS
  logic [NUM_LANES-1:0]      fifo_write;
  logic [NUM_LANES*9-1:0]    fifo_waddr;
  logic [NUM_LANES*32-1:0]   fifo_wdata;
  logic [NUM_LANES*10-1:0]   fifo_commit;
  logic [NUM_LANES-1:0]      fifo_committing;
  logic [NUM_LANES*10-1:0]   fifo_read_ptr;
  logic [NUM_LANES-1:0]      init_req;
  logic [NUM_LANES*8-1:0]    init_addr;
  logic [NUM_LANES-1:0]      init_grant;
  logic [NUM_LANES-1:0]      init_rvalid;
  logic [31:0]               init_rdata;
  logic [NUM_LANES*3-1:0]    rule_mask;
  logic                      table_valid;
  logic [NUM_LANES*10-1:0]   ring_count;
  logic [NUM_LANES-1:0]      ring_read;
  logic [NUM_LANES*64-1:0]   ring_rdata;
  logic [NUM_LANES-1:0]      ring_rvalid;

  // TIME
  logic [23:0] time_value;
  logic        time_valid;
  logic [31:0] prior_cycle;

  stc_timebase u_stc (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .clk_stc    (clk_stc),
    .stc_rst_n  (stc_rst_n),
    .time_value (time_value),
    .time_valid (time_valid),
    .prior_cycle(prior_cycle)
  );

  // INTAKE
  logic        load_write;
  logic [7:0]  load_addr;
  logic [31:0] load_data;
  logic        readback_req;
  logic [7:0]  readback_addr;
  logic        readback_grant;
  logic        readback_rvalid;
  logic        reply_pending;
  logic        reply_owed;
  logic        reply_read;
  logic        reply_write;
  logic [31:0] reply_data;
  logic [1:0]  reply_target;
  logic [7:0]  reply_first;
  logic [3:0]  reply_last;

  stream_intake #(
    .NUM_LANES(NUM_LANES)
  ) u_intake (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_lane_room(s_axis_lane_room),
    .fifo_write      (fifo_write),
    .fifo_waddr      (fifo_waddr),
    .fifo_wdata      (fifo_wdata),
    .fifo_commit     (fifo_commit),
    .fifo_committing (fifo_committing),
    .fifo_read_ptr   (fifo_read_ptr),
    .rule_mask       (rule_mask),
    .table_valid     (table_valid),
    .load_write      (load_write),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .readback_req    (readback_req),
    .readback_addr   (readback_addr),
    .readback_grant  (readback_grant),
    .readback_rdata  (init_rdata),
    .readback_rvalid (readback_rvalid),
    .reply_pending   (reply_pending),
    .reply_owed      (reply_owed),
    .reply_read      (reply_read),
    .reply_write     (reply_write),
    .reply_data      (reply_data),
    .reply_target    (reply_target),
    .reply_first     (reply_first),
    .reply_last      (reply_last)
  );

  // INIT-VALUE TABLE
  init_table #(
    .NUM_LANES(NUM_LANES)
  ) u_init_table (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .load_write     (load_write),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .readback_req   (readback_req),
    .readback_addr  (readback_addr),
    .readback_grant (readback_grant),
    .readback_rvalid(readback_rvalid),
    .init_req       (init_req),
    .init_addr      (init_addr),
    .init_grant     (init_grant),
    .init_rvalid    (init_rvalid),
    .init_rdata     (init_rdata)
  );

  // LANES
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    cabac_lane u_lane (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .fifo_write     (fifo_write[k]),
      .fifo_waddr     (fifo_waddr[k*9+:9]),
      .fifo_wdata     (fifo_wdata[k*32+:32]),
      .fifo_commit    (fifo_commit[k*10+:10]),
      .fifo_committing(fifo_committing[k]),
      .fifo_read_ptr  (fifo_read_ptr[k*10+:10]),
      .init_req       (init_req[k]),
      .init_addr      (init_addr[k*8+:8]),
      .init_grant     (init_grant[k]),
      .init_rdata     (init_rdata),
      .init_rvalid    (init_rvalid[k]),
      .rule_mask      (rule_mask[k*3+:3]),
      .table_valid    (table_valid),
      .time_value     (time_value),
      .time_valid     (time_valid),
      .prior_cycle    (prior_cycle),
      .ring_count     (ring_count[k*10+:10]),
      .ring_read      (ring_read[k]),
      .ring_rdata     (ring_rdata[k*64+:64]),
      .ring_rvalid    (ring_rvalid[k])
    );
  end

  // REPORTS
  report_packetizer #(
    .NUM_LANES(NUM_LANES)
  ) u_packetizer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .ring_count   (ring_count),
    .ring_read    (ring_read),
    .ring_rdata   (ring_rdata),
    .ring_rvalid  (ring_rvalid),
    .reply_pending(reply_pending),
    .reply_owed   (reply_owed),
    .reply_read   (reply_read),
    .reply_write  (reply_write),
    .reply_data   (reply_data),
    .reply_target (reply_target),
    .reply_first  (reply_first),
    .reply_last   (reply_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

endmodule
