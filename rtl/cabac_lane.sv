// One decoding lane: bit fetch, decoding core, rule checks, statistics and the lane's memories.
module cabac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // FIFO write side
  input  logic        fifo_write,
  input  logic [8:0]  fifo_waddr,
  input  logic [31:0] fifo_wdata,
  input  logic [9:0]  fifo_commit,
  input  logic        fifo_committing,
  output logic [9:0]  fifo_read_ptr,

  // init-value table
  output logic        init_req,
  output logic [7:0]  init_addr,
  input  logic        init_grant,
  input  logic [31:0] init_rdata,
  input  logic        init_rvalid,

  // configuration
  input  logic [2:0]  rule_mask,
  input  logic        table_valid,

  // time
  input  logic [23:0] time_value,
  input  logic        time_valid,
  input  logic [31:0] prior_cycle,

  // record ring
  output logic [9:0]  ring_count,
  input  logic        ring_read,
  output logic [63:0] ring_rdata,
  output logic        ring_rvalid
);

  // BIT WINDOW AND FRAMING
  logic         fifo_read;
  logic [8:0]   fifo_raddr;
  logic [31:0]  fifo_rdata;
  logic [31:0]  bits_window;
  logic [5:0]   bits_avail;
  logic         bits_end;
  logic [2:0]   bits_phase;
  logic [5:0]   bits_consume;
  logic         fifo_starved;
  logic         fetch_seg_valid;
  logic         seg_valid;
  logic [255:0] desc;
  logic         seg_take;
  logic         sub_valid;
  logic [31:0]  sub_offset;
  logic [63:0]  sub_tile;
  logic         sub_take;
  logic         sub_ended;
  logic         seg_skip;
  logic         trail_check;
  logic         trail_done;
  logic         trail_error;
  logic [27:0]  seg_bytes;
  logic         desc_enable;
  logic         desc_clk;
  logic         sub_enable;
  logic         sub_clk;
  logic         seg_end;
  logic         seg_ready;

  sram_2p_512x32 u_fifo_ram (
    .clk    (clk),
    .a_read (1'b0),
    .a_write(fifo_write),
    .a_addr (fifo_waddr),
    .a_wdata(fifo_wdata),
    .a_mask ({32{1'b1}}),
    .a_rdata(),
    .b_read (fifo_read),
    .b_write(1'b0),
    .b_addr (fifo_raddr),
    .b_wdata(32'd0),
    .b_mask (32'd0),
    .b_rdata(fifo_rdata)
  );

  clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (desc_enable),
    .test_enable(test_enable),
    .gclk       (desc_clk)
  );

  clock_gate u_sub_gate (
    .clk        (clk),
    .enable     (sub_enable),
    .test_enable(test_enable),
    .gclk       (sub_clk)
  );

  bit_fetch u_bit_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_clk       (desc_clk),
    .sub_clk        (sub_clk),
    .desc_enable    (desc_enable),
    .sub_enable     (sub_enable),
    .fifo_commit    (fifo_commit),
    .fifo_committing(fifo_committing),
    .fifo_read_ptr  (fifo_read_ptr),
    .ram_read       (fifo_read),
    .ram_addr       (fifo_raddr),
    .ram_rdata      (fifo_rdata),
    .bits_window    (bits_window),
    .bits_avail     (bits_avail),
    .bits_end       (bits_end),
    .bits_phase     (bits_phase),
    .bits_consume   (bits_consume),
    .fifo_starved   (fifo_starved),
    .seg_valid      (fetch_seg_valid),
    .desc           (desc),
    .seg_take       (seg_take),
    .sub_valid      (sub_valid),
    .sub_offset     (sub_offset),
    .sub_tile       (sub_tile),
    .sub_take       (sub_take),
    .sub_ended      (sub_ended),
    .seg_skip       (seg_skip),
    .seg_end        (seg_end),
    .trail_check    (trail_check),
    .trail_done     (trail_done),
    .trail_error    (trail_error),
    .seg_bytes      (seg_bytes)
  );

  // A segment is offered only once the previous summary is in the ring and
  // the ring has room for the next one's final words.
  assign seg_valid = fetch_seg_valid && seg_ready;

  // DECODING CORE
  logic        ctx_read;
  logic [7:0]  ctx_raddr;
  logic [15:0] ctx_rdata;
  logic        ctx_write;
  logic [7:0]  ctx_waddr;
  logic [15:0] ctx_wdata;
  logic [15:0] ctx_mask;
  logic [2:0]  op;
  logic        op_enable;
  logic        ctx_half;
  logic [5:0]  raw_count;
  logic [7:0]  next_addr0;
  logic [7:0]  next_addr1;
  logic        next_read0;
  logic        next_read1;
  logic [7:0]  next_port0;
  logic [7:0]  next_port1;
  logic        bank_restore;
  logic        bank_clear;
  logic [77:0] bank_current;
  logic        init_write;
  logic [7:0]  init_waddr;
  logic [15:0] init_wdata;
  logic        fire;
  logic        bin;
  logic        bin_early;
  logic        init_accept;
  logic        overrun;

  sram_2p_256x16 u_ctx_ram (
    .clk    (clk),
    .a_read (ctx_read),
    .a_write(1'b0),
    .a_addr (ctx_raddr),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(ctx_rdata),
    .b_read (1'b0),
    .b_write(ctx_write),
    .b_addr (ctx_waddr),
    .b_wdata(ctx_wdata),
    .b_mask (ctx_mask),
    .b_rdata()
  );

  arith_decoder u_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .bits_window (bits_window),
    .bits_avail  (bits_avail),
    .bits_end    (bits_end),
    .bits_consume(bits_consume),
    .a_read      (ctx_read),
    .a_addr      (ctx_raddr),
    .a_rdata     (ctx_rdata),
    .b_write     (ctx_write),
    .b_addr      (ctx_waddr),
    .b_wdata     (ctx_wdata),
    .b_mask      (ctx_mask),
    .op          (op),
    .op_enable   (op_enable),
    .ctx_half    (ctx_half),
    .raw_count   (raw_count),
    .next_addr0  (next_addr0),
    .next_addr1  (next_addr1),
    .next_read0  (next_read0),
    .next_read1  (next_read1),
    .next_port0  (next_port0),
    .next_port1  (next_port1),
    .bank_save   (1'b0),
    .bank_restore(bank_restore),
    .bank_clear  (bank_clear),
    .bank_current(bank_current),
    .init_write  (init_write),
    .init_waddr  (init_waddr),
    .init_wdata  (init_wdata),
    .fire        (fire),
    .bin         (bin),
    .bin_early   (bin_early),
    .init_accept (init_accept),
    .overrun     (overrun)
  );

  logic        verdict_valid;
  logic [1:0]  verdict;
  logic        ctu_done;
  logic [17:0] ctu_addr;
  logic [15:0] ctu_bins;
  logic [15:0] ctu_bits;
  logic [2:0]  ctu_flags;
  logic        pic_done;
  logic        count_regular;
  logic        count_bypass;
  logic        count_terminate;
  logic        phase_init;
  logic        phase_decode;
  logic        phase_stall;
  logic        syntax_violation;
  logic [3:0]  violation_code;
  logic [33:0] violation_detail;
  logic [17:0] next_addr;
  logic        rec_ready;
  logic        ls_req;
  logic        ls_write;
  logic [5:0]  ls_addr;
  logic [63:0] ls_wdata;
  logic [63:0] ls_mask;
  logic        ls_grant;
  logic [63:0] ls_rdata;
  logic        ls_rvalid;

  syntax_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .bits_window     (bits_window),
    .bits_avail      (bits_avail),
    .bits_end        (bits_end),
    .bits_phase      (bits_phase),
    .bits_consume    (bits_consume),
    .fifo_starved    (fifo_starved),
    .seg_valid       (seg_valid),
    .desc            (desc),
    .seg_take        (seg_take),
    .sub_valid       (sub_valid),
    .sub_offset      (sub_offset),
    .sub_tile        (sub_tile),
    .sub_take        (sub_take),
    .seg_skip        (seg_skip),
    .trail_check     (trail_check),
    .trail_done      (trail_done),
    .trail_error     (trail_error),
    .verdict_valid   (verdict_valid),
    .verdict         (verdict),
    .ctu_done        (ctu_done),
    .ctu_addr        (ctu_addr),
    .ctu_bins        (ctu_bins),
    .ctu_bits        (ctu_bits),
    .ctu_flags       (ctu_flags),
    .pic_done        (pic_done),
    .count_regular   (count_regular),
    .count_bypass    (count_bypass),
    .count_terminate (count_terminate),
    .phase_init      (phase_init),
    .phase_decode    (phase_decode),
    .phase_stall     (phase_stall),
    .syntax_violation(syntax_violation),
    .violation_code  (violation_code),
    .violation_detail(violation_detail),
    .seg_end         (seg_end),
    .next_addr       (next_addr),
    .rec_ready       (rec_ready),
    .ls_req          (ls_req),
    .ls_write        (ls_write),
    .ls_addr         (ls_addr),
    .ls_wdata        (ls_wdata),
    .ls_mask         (ls_mask),
    .ls_grant        (ls_grant),
    .ls_rdata        (ls_rdata),
    .ls_rvalid       (ls_rvalid),
    .init_req        (init_req),
    .init_addr       (init_addr),
    .init_grant      (init_grant),
    .init_rdata      (init_rdata),
    .init_rvalid     (init_rvalid),
    .op              (op),
    .op_enable       (op_enable),
    .ctx_half        (ctx_half),
    .raw_count       (raw_count),
    .next_addr0      (next_addr0),
    .next_addr1      (next_addr1),
    .next_read0      (next_read0),
    .next_read1      (next_read1),
    .next_port0      (next_port0),
    .next_port1      (next_port1),
    .bank_restore    (bank_restore),
    .bank_clear      (bank_clear),
    .bank_current    (bank_current),
    .init_write      (init_write),
    .init_waddr      (init_waddr),
    .init_wdata      (init_wdata),
    .fire            (fire),
    .bin             (bin),
    .bin_early       (bin_early),
    .init_accept     (init_accept),
    .overrun         (overrun)
  );

  assign sub_ended = ctu_done && ctu_flags[1];

  // PER-CYCLE COUNTS
  // The bin counts and phases come late in the cycle from the decoding loop.
  // They are registered here and added up a cycle later, which every total
  // allows because a summary is read several cycles after seg_end.
  logic prior_regular;
  logic prior_bypass;
  logic prior_terminate;
  logic prior_init;
  logic prior_decode;
  logic prior_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_regular <= 1'b0;
      prior_bypass <= 1'b0;
      prior_terminate <= 1'b0;
      prior_init <= 1'b0;
      prior_decode <= 1'b0;
      prior_stall <= 1'b0;
    end else begin
      prior_regular <= count_regular;
      prior_bypass <= count_bypass;
      prior_terminate <= count_terminate;
      prior_init <= phase_init;
      prior_decode <= phase_decode;
      prior_stall <= phase_stall;
    end
  end

  // RULE CHECKS
  logic        pic_enable;
  logic        pic_clk;
  logic        mul_enable;
  logic        mul_clk;
  logic        result_valid;
  logic [1:0]  result_status;
  logic        result_picture;
  logic [1:0]  result_check;
  logic        result_violation;
  logic [63:0] result_word;
  logic [27:0] seg_total;

  clock_gate u_pic_gate (
    .clk        (clk),
    .enable     (pic_enable),
    .test_enable(test_enable),
    .gclk       (pic_clk)
  );

  clock_gate u_mul_gate (
    .clk        (clk),
    .enable     (mul_enable),
    .test_enable(test_enable),
    .gclk       (mul_clk)
  );

  rule_checker u_rules (
    .clk             (clk),
    .rst_n           (rst_n),
    .pic_clk         (pic_clk),
    .mul_clk         (mul_clk),
    .pic_enable      (pic_enable),
    .mul_enable      (mul_enable),
    .seg_take        (seg_take),
    .desc            (desc),
    .rule_mask       (rule_mask),
    .table_valid     (table_valid),
    .verdict_valid   (verdict_valid),
    .verdict         (verdict),
    .ctu_done        (ctu_done),
    .ctu_addr        (ctu_addr),
    .pic_done        (pic_done),
    .prior_regular   (prior_regular),
    .prior_bypass    (prior_bypass),
    .prior_terminate (prior_terminate),
    .syntax_violation(syntax_violation),
    .violation_code  (violation_code),
    .violation_detail(violation_detail),
    .seg_end         (seg_end),
    .next_addr       (next_addr),
    .seg_total       (seg_total),
    .result_valid    (result_valid),
    .result_status   (result_status),
    .result_picture  (result_picture),
    .result_check    (result_check),
    .result_violation(result_violation),
    .result_word     (result_word)
  );

  // STATISTICS AND RECORD MEMORY
  logic        count_enable;
  logic        count_clk;
  logic        entry_enable;
  logic        entry_clk;
  logic        rec_read;
  logic        rec_write;
  logic [8:0]  rec_addr;
  logic [63:0] rec_wdata;
  logic [63:0] rec_mask;
  logic [63:0] rec_rdata;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_enable),
    .test_enable(test_enable),
    .gclk       (count_clk)
  );

  clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (entry_enable),
    .test_enable(test_enable),
    .gclk       (entry_clk)
  );

  sram_1p_512x64 u_rec_ram (
    .clk  (clk),
    .read (rec_read),
    .write(rec_write),
    .addr (rec_addr),
    .wdata(rec_wdata),
    .mask (rec_mask),
    .rdata(rec_rdata)
  );

  stats_writer u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .count_clk       (count_clk),
    .entry_clk       (entry_clk),
    .count_enable    (count_enable),
    .entry_enable    (entry_enable),
    .prior_cycle     (prior_cycle),
    .time_value      (time_value),
    .time_valid      (time_valid),
    .seg_take        (seg_take),
    .seg_end         (seg_end),
    .ctu_done        (ctu_done),
    .ctu_bins        (ctu_bins),
    .ctu_bits        (ctu_bits),
    .ctu_flags       (ctu_flags),
    .prior_regular   (prior_regular),
    .prior_bypass    (prior_bypass),
    .prior_terminate (prior_terminate),
    .prior_init      (prior_init),
    .prior_decode    (prior_decode),
    .prior_stall     (prior_stall),
    .rec_ready       (rec_ready),
    .seg_ready       (seg_ready),
    .seg_address     (desc[145:128]),
    .header_bytes    (desc[127:108]),
    .seg_bytes       (seg_bytes),
    .seg_total       (seg_total),
    .result_valid    (result_valid),
    .result_status   (result_status),
    .result_picture  (result_picture),
    .result_check    (result_check),
    .result_violation(result_violation),
    .result_word     (result_word),
    .ls_req          (ls_req),
    .ls_write        (ls_write),
    .ls_addr         (ls_addr),
    .ls_wdata        (ls_wdata),
    .ls_mask         (ls_mask),
    .ls_grant        (ls_grant),
    .ls_rdata        (ls_rdata),
    .ls_rvalid       (ls_rvalid),
    .ram_read        (rec_read),
    .ram_write       (rec_write),
    .ram_addr        (rec_addr),
    .ram_wdata       (rec_wdata),
    .ram_mask        (rec_mask),
    .ram_rdata       (rec_rdata),
    .ring_count      (ring_count),
    .ring_read       (ring_read),
    .ring_rdata      (ring_rdata),
    .ring_rvalid     (ring_rvalid)
  );

endmodule
