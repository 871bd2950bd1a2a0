// Slice-data syntax walk of one lane: binarization, context selection and control of the bin loop.
module syntax_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // bit window
  input  logic [31:0]  bits_window,
  input  logic [5:0]   bits_avail,
  input  logic         bits_end,
  input  logic [2:0]   bits_phase,
  input  logic [5:0]   bits_consume,
  input  logic         fifo_starved,

  // segments and substreams
  input  logic         seg_valid,
  input  logic [255:0] desc,
  output logic         seg_take,
  input  logic         sub_valid,
  input  logic [31:0]  sub_offset,
  input  logic [63:0]  sub_tile,
  output logic         sub_take,
  output logic         seg_skip,
  output logic         trail_check,
  input  logic         trail_done,
  input  logic         trail_error,

  // verdict
  input  logic         verdict_valid,
  input  logic [1:0]   verdict,

  // events
  output logic         ctu_done,
  output logic [17:0]  ctu_addr,
  output logic [15:0]  ctu_bins,
  output logic [15:0]  ctu_bits,
  output logic [2:0]   ctu_flags,
  output logic         pic_done,
  output logic         count_regular,
  output logic         count_bypass,
  output logic         count_terminate,
  output logic         phase_init,
  output logic         phase_decode,
  output logic         phase_stall,
  output logic         syntax_violation,
  output logic [3:0]   violation_code,
  output logic [33:0]  violation_detail,
  output logic         seg_end,
  output logic [17:0]  next_addr,
  input  logic         rec_ready,

  // line store
  output logic         ls_req,
  output logic         ls_write,
  output logic [5:0]   ls_addr,
  output logic [63:0]  ls_wdata,
  output logic [63:0]  ls_mask,
  input  logic         ls_grant,
  input  logic [63:0]  ls_rdata,
  input  logic         ls_rvalid,

  // init-value table
  output logic         init_req,
  output logic [7:0]   init_addr,
  input  logic         init_grant,
  input  logic [31:0]  init_rdata,
  input  logic         init_rvalid,

  // arithmetic decoder
  output logic [2:0]   op,
  output logic         op_enable,
  output logic         ctx_half,
  output logic [5:0]   raw_count,
  output logic [7:0]   next_addr0,
  output logic [7:0]   next_addr1,
  output logic         next_read0,
  output logic         next_read1,
  output logic [7:0]   next_port0,
  output logic [7:0]   next_port1,
  output logic         bank_restore,
  output logic         bank_clear,
  input  logic [77:0]  bank_current,
  output logic         init_write,
  output logic [7:0]   init_waddr,
  output logic [15:0]  init_wdata,
  input  logic         fire,
  input  logic         bin,
  input  logic         bin_early,
  input  logic         init_accept,
  input  logic         overrun
);

  // DECODER OPERATIONS
  localparam logic [2:0] OpNone = 3'd0;
  localparam logic [2:0] OpRegular = 3'd1;
  localparam logic [2:0] OpBypass = 3'd2;
  localparam logic [2:0] OpTerminate = 3'd3;
  localparam logic [2:0] OpEngine = 3'd4;
  localparam logic [2:0] OpRaw = 3'd5;

  // BIN KINDS
  localparam logic [1:0] KindRegular = 2'd0;
  localparam logic [1:0] KindBypass = 2'd1;
  localparam logic [1:0] KindTerminate = 2'd2;

  // SYNTAX ELEMENTS
  localparam logic [5:0] ESaoMergeLeft = 6'd0;
  localparam logic [5:0] ESaoMergeUp = 6'd1;
  localparam logic [5:0] ESaoType = 6'd2;
  localparam logic [5:0] ESaoOffset = 6'd3;
  localparam logic [5:0] ESaoSign = 6'd4;
  localparam logic [5:0] ESaoBand = 6'd5;
  localparam logic [5:0] ESaoClass = 6'd6;
  localparam logic [5:0] ESplitCu = 6'd7;
  localparam logic [5:0] EBypassFlag = 6'd8;
  localparam logic [5:0] ESkip = 6'd9;
  localparam logic [5:0] EPredMode = 6'd10;
  localparam logic [5:0] EPartMode = 6'd11;
  localparam logic [5:0] EPcmFlag = 6'd12;
  localparam logic [5:0] EPrevIntra = 6'd13;
  localparam logic [5:0] EMpmIdx = 6'd14;
  localparam logic [5:0] ERemIntra = 6'd15;
  localparam logic [5:0] EChroma = 6'd16;
  localparam logic [5:0] EMergeFlag = 6'd17;
  localparam logic [5:0] EMergeIdx = 6'd18;
  localparam logic [5:0] EInterDir = 6'd19;
  localparam logic [5:0] ERefIdx = 6'd20;
  localparam logic [5:0] EMvdGreater0 = 6'd21;
  localparam logic [5:0] EMvdGreater1 = 6'd22;
  localparam logic [5:0] EMvdAbs = 6'd23;
  localparam logic [5:0] EMvdSign = 6'd24;
  localparam logic [5:0] EMvp = 6'd25;
  localparam logic [5:0] ERootCbf = 6'd26;
  localparam logic [5:0] ESplitTu = 6'd27;
  localparam logic [5:0] ECbfCb = 6'd28;
  localparam logic [5:0] ECbfCr = 6'd29;
  localparam logic [5:0] ECbfLuma = 6'd30;
  localparam logic [5:0] EQpAbs = 6'd31;
  localparam logic [5:0] EQpSign = 6'd32;
  localparam logic [5:0] ESkipTransform = 6'd33;
  localparam logic [5:0] ELastXPrefix = 6'd34;
  localparam logic [5:0] ELastYPrefix = 6'd35;
  localparam logic [5:0] ELastXSuffix = 6'd36;
  localparam logic [5:0] ELastYSuffix = 6'd37;
  localparam logic [5:0] ECodedSub = 6'd38;
  localparam logic [5:0] ESig = 6'd39;
  localparam logic [5:0] EGreater1 = 6'd40;
  localparam logic [5:0] EGreater2 = 6'd41;
  localparam logic [5:0] ESign = 6'd42;
  localparam logic [5:0] ERemaining = 6'd43;
  localparam logic [5:0] EEndSlice = 6'd44;
  localparam logic [5:0] EEndSubset = 6'd45;

  // Continuations: the step jumps to one of these, and the state built once
  // per cycle for it is taken, so the long syntax paths exist only once.
  localparam logic [5:0] GoCtuTree = 6'd48;
  localparam logic [5:0] GoCtuNext = 6'd49;
  localparam logic [5:0] GoCuEnd0 = 6'd50;
  localparam logic [5:0] GoCuEnd1 = 6'd51;
  localparam logic [5:0] GoTreeRoot = 6'd52;
  localparam logic [5:0] GoTuBody0 = 6'd53;
  localparam logic [5:0] GoTuBody1 = 6'd54;
  localparam logic [5:0] GoResLuma = 6'd55;
  localparam logic [5:0] GoResAfter = 6'd56;
  localparam logic [5:0] GoSubEnd = 6'd57;
  localparam logic [5:0] GoSubSkipped = 6'd58;
  localparam logic [5:0] GoChild00 = 6'd60;

  // SPECIAL SEQUENCES AFTER A BIN
  localparam logic [2:0] SpecNone = 3'd0;
  localparam logic [2:0] SpecPcm = 3'd1;
  localparam logic [2:0] SpecSliceEnd = 3'd2;
  localparam logic [2:0] SpecSubsetEnd = 3'd3;
  localparam logic [2:0] SpecViolation = 3'd4;

  // DESCRIPTOR
  logic [15:0] pic_width;
  logic [15:0] pic_height;
  logic [2:0]  ctb_log2;
  logic [2:0]  min_cb_log2;
  logic [2:0]  min_tb_log2;
  logic [2:0]  max_tb_log2;
  logic [2:0]  depth_inter;
  logic [2:0]  depth_intra;
  logic [2:0]  luma_depth8;
  logic [2:0]  chroma_depth8;
  logic [3:0]  pcm_luma_depth1;
  logic [3:0]  pcm_chroma_depth1;
  logic        amp_enabled;
  logic        sao_luma;
  logic        sao_chroma;
  logic        pcm_enabled;
  logic [2:0]  pcm_min_log2;
  logic [2:0]  pcm_max_log2;
  logic        bypass_enabled;
  logic        skip_transform_enabled;
  logic        hiding_enabled;
  logic        qp_delta_enabled;
  logic [1:0]  qp_delta_depth;
  logic [1:0]  slice_type;
  logic        cabac_init_flag;
  logic [6:0]  slice_qp;
  logic        mvd_l1_zero;
  logic [2:0]  merge_candidates;
  logic        tiles_enabled;
  logic [3:0]  ref_l0_minus1;
  logic [3:0]  ref_l1_minus1;
  logic        dependent;
  logic [17:0] segment_address;
  logic [17:0] slice_address;
  logic [9:0]  desc_tile_x;
  logic [9:0]  desc_tile_w;
  logic [9:0]  desc_tile_y;
  logic [9:0]  desc_tile_h;

  assign pic_width = desc[15:0];
  assign pic_height = desc[31:16];
  assign ctb_log2 = desc[34:32];
  assign min_cb_log2 = desc[37:35];
  assign min_tb_log2 = desc[40:38];
  assign max_tb_log2 = desc[43:41];
  assign depth_inter = desc[46:44];
  assign depth_intra = desc[49:47];
  assign luma_depth8 = desc[52:50];
  assign chroma_depth8 = desc[55:53];
  assign pcm_luma_depth1 = desc[59:56];
  assign pcm_chroma_depth1 = desc[63:60];
  assign amp_enabled = desc[64];
  assign sao_luma = desc[65];
  assign sao_chroma = desc[66];
  assign pcm_enabled = desc[67];
  assign pcm_min_log2 = desc[70:68];
  assign pcm_max_log2 = desc[73:71];
  assign bypass_enabled = desc[74];
  assign skip_transform_enabled = desc[75];
  assign hiding_enabled = desc[76];
  assign qp_delta_enabled = desc[77];
  assign qp_delta_depth = desc[79:78];
  assign slice_type = desc[81:80];
  assign cabac_init_flag = desc[82];
  assign slice_qp = desc[89:83];
  assign mvd_l1_zero = desc[90];
  assign merge_candidates = desc[93:91];
  assign tiles_enabled = desc[95];
  assign ref_l0_minus1 = desc[99:96];
  assign ref_l1_minus1 = desc[103:100];
  assign dependent = desc[104];
  assign segment_address = desc[145:128];
  assign slice_address = desc[177:160];
  assign desc_tile_x = desc[201:192];
  assign desc_tile_w = desc[217:208];
  assign desc_tile_y = desc[233:224];
  assign desc_tile_h = desc[249:240];

  // DERIVED SLICE CONSTANTS
  logic        intra_slice;
  logic        b_slice;
  logic [1:0]  init_type;
  logic [1:0]  ctb_level;          // CtbLog2SizeY - 3
  logic [1:0]  min_level;          // MinCbLog2SizeY - 3
  logic [9:0]  width_ctbs;
  logic [9:0]  height_ctbs;
  logic [15:0] width_edge;         // CTB column that the picture's right edge cuts
  logic [15:0] height_edge;
  logic [3:0]  width_part;         // 8x8 columns inside that CTB
  logic [3:0]  height_part;
  logic [4:0]  sao_luma_max;
  logic [4:0]  sao_chroma_max;
  logic [2:0]  qg_log2;            // Log2MinCuQpDeltaSize
  logic [5:0]  qp_limit_low;       // 26 + QpBdOffsetY / 2
  logic [5:0]  qp_limit_high;      // 25 + QpBdOffsetY / 2

  assign intra_slice = slice_type == 2'd2;
  assign b_slice = slice_type == 2'd0;
  assign init_type = intra_slice ? 2'd0 : (slice_type == 2'd1) ? (cabac_init_flag ? 2'd2 : 2'd1)
                                                               : (cabac_init_flag ? 2'd1 : 2'd2);
  assign ctb_level = 2'(ctb_log2 - 3'd3);
  assign min_level = 2'(min_cb_log2 - 3'd3);

  // The descriptor holds while its segment runs and is ready before the verdict,
  // so the picture sizes in CTBs and the cu_qp_delta limits are taken from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_ctbs <= 10'd0;
      height_ctbs <= 10'd0;
      width_edge <= 16'd0;
      height_edge <= 16'd0;
      width_part <= 4'd0;
      height_part <= 4'd0;
      qp_limit_low <= 6'd26;
      qp_limit_high <= 6'd25;
    end else begin
      qp_limit_low <= 6'd26 + ({3'd0, luma_depth8} * 6'd3);
      qp_limit_high <= 6'd25 + ({3'd0, luma_depth8} * 6'd3);
      width_ctbs <= 10'((({3'd0, pic_width} + (19'd1 << ctb_log2) - 19'd1) >> ctb_log2));
      height_ctbs <= 10'((({3'd0, pic_height} + (19'd1 << ctb_log2) - 19'd1) >> ctb_log2));
      width_edge <= pic_width >> ctb_log2;
      height_edge <= pic_height >> ctb_log2;
      width_part <= 4'((pic_width & ((16'd1 << ctb_log2) - 16'd1)) >> 3);
      height_part <= 4'((pic_height & ((16'd1 << ctb_log2) - 16'd1)) >> 3);
    end
  end
  assign sao_luma_max = (luma_depth8 >= 3'd2) ? 5'd31 : (luma_depth8 == 3'd1) ? 5'd15 : 5'd7;
  assign sao_chroma_max = (chroma_depth8 >= 3'd2) ? 5'd31 : (chroma_depth8 == 3'd1) ? 5'd15 : 5'd7;
  assign qg_log2 = ctb_log2 - {1'b0, qp_delta_depth};

  // STATE OF THE CURRENT BIN
  // The state describes the bin being decoded. The step logic below derives
  // the state of the following bin for both values of this bin.
  typedef struct packed {
    logic [5:0]  elem;
    logic [1:0]  kind;
    logic [7:0]  ctx;
    logic [5:0]  bin_count;            // bin_count of the element so far
    logic [7:0]  bin_hot;              // one bit per bin_count below 8, for the decisions
    logic [33:0] value;           // value being assembled
    logic [5:0]  suffix;          // suffix bin_count still to read
    logic        in_suffix;
    // CTU
    logic [8:0]  ctb_x;
    logic [8:0]  ctb_y;
    logic [17:0] addr;            // raster address
    logic [9:0]  count;           // CTUs of the slice before this one, saturating
    logic        left_ok;         // left CTU available (ITU-T H.265, clause 6.4.1)
    logic        up_ok;
    logic        sao_left_ok;
    logic        sao_up_ok;
    logic [3:0]  cols;            // 8x8 columns inside the picture
    logic [3:0]  rows;
    logic        has_pcm;
    // SAO
    logic [1:0]  sao_comp;
    logic [1:0]  sao_index;
    logic [1:0]  sao_type_chroma;
    logic        sao_band;
    logic [3:0]  sao_nonzero;
    // coding quadtree
    logic [5:0]  node;            // z index in 8x8 units
    logic [1:0]  level;           // log2 size - 3
    logic [6:0]  after;           // z index after the CU, 64 when the CTU is done
    logic [1:0]  after_level;
    // coding unit
    logic        cu_bypass;
    logic        cu_skip;
    logic        cu_intra;
    logic [2:0]  part;
    logic [1:0]  unit;            // PU or PB index
    logic        merge;
    logic [1:0]  direction;       // 0 L0, 1 L1, 2 BI
    logic        list;
    logic [1:0]  greater0;
    logic [1:0]  greater1;
    logic        component;
    logic [3:0]  mpm_flags;
    logic        qp_coded;
    logic [2:0]  chroma_mode;
    logic [1:0]  skip_inc;
    // transform tree
    logic [7:0]  tu;              // z index in 4x4 units inside the CU
    logic [2:0]  tu_level;        // log2 size - 2
    logic [2:0]  tu_depth;
    logic        tu_split;
    logic [4:0]  cbf_cb;
    logic [4:0]  cbf_cr;
    logic        cbf_luma;
    // residual
    logic [1:0]  comp;
    logic [1:0]  res_level;       // log2 size - 2
    logic [1:0]  scan;
    logic [3:0]  last_x_prefix;
    logic [3:0]  last_y_prefix;
    logic [4:0]  last_x;
    logic [4:0]  last_y;
    logic [5:0]  sub;
    logic [2:0]  sub_x;
    logic [2:0]  sub_y;
    logic [1:0]  prev_csbf;
    logic [3:0]  pos;
    logic        infer_dc;
    logic [4:0]  sig_count;
    logic [3:0]  sig_high;
    logic [3:0]  sig_low;
    logic        greater1_seen;
    logic [1:0]  ctx_set;
    logic [1:0]  greater1_ctx;
    logic [3:0]  greater1_count;
    logic [7:0]  greater1_flags;
    logic [3:0]  greater1_first;
    logic        greater1_found;
    logic [15:0] remaining;
    logic [15:0] signs;
    logic [3:0]  coeff;
    logic [2:0]  rice;
  } state_t;

  typedef struct packed {
    state_t      s;
    logic [2:0]  special;
    logic [3:0]  code;
    logic [33:0] detail;
    logic        cu_end;          // write depth and skip of the CU
    logic        cu_dc;           // intra modes of the CU become DC
    logic        block;           // an intra prediction block is complete
    logic [4:0]  block_value;
    logic        sub_clear;       // clear the coded sub-block map, set the last sub-block
    logic        sub_set;         // set the coded sub-block map at sub_x, sub_y
    logic        end_skip;        // skip flag of the CU that ends
    logic        qp_reset;        // a quantization group starts
    logic [15:0] go;              // continuation taken, one bit per Go code
  } step_t;

  state_t cur;

  // SIGN HIDING
  // Registered from the state, because sign bins always follow a
  // coeff_abs_level_greater1_flag and the fields behind them are settled by then.
  logic       sign_hidden;
  logic [4:0] sign_total_q;         // sign bins of the sub-block

  // continuations of the step, built once a cycle
  step_t base;
  step_t k_cu_end [2];
  step_t k_tu_next;
  step_t k_res_after;
  step_t k_res_luma;
  step_t k_tu_body [2];
  step_t k_tree_root;
  step_t k_child [4];
  step_t k_sub_end;
  step_t k_split [2];
  step_t k_ctu_tree;
  step_t k_ctu_next;
  logic [7:0] k_sig_next;
  logic [7:0] k_sig_first;
  logic [63:0] right_by_sub;      // coded right neighbour of sub-block sub - 1
  logic [63:0] below_by_sub;
  logic [7:0]  first_sig_base;    // sig_coeff_flag context at the first sub-block's last position
  logic [7:0]  body_sig [2][16];  // first sig_coeff_flag context after the last position, by outer sub-block and place
  logic [7:0]  last_more;         // last_sig_coeff prefix goes on after a one at this bin_count
  logic [7:0]  merge_more;        // merge_idx goes on after a one at this bin_count

  // NEIGHBOUR STATE
  logic [1:0] left_depth [8];
  logic       left_skip [8];
  logic [1:0] above_depth [8];
  logic       above_skip [8];
  logic [63:0] coded_map;
  logic [63:0] coded_now;         // coded_map with the last bin's change laid over
  logic        map_clear;         // the last bin started a residual block
  logic        map_set;           // the last bin coded a sub-block
  logic [5:0]  map_place;

  // CTU SWITCH INPUTS
  // Registered ahead of use, because a CTU always lasts more than one cycle.
  logic [8:0]  follow_x;
  logic [8:0]  follow_y;
  logic [17:0] follow_addr;
  logic [9:0]  follow_count;
  logic        follow_left_ok;
  logic        follow_up_ok;
  logic        follow_sao_left;
  logic        follow_sao_up;
  logic [3:0]  follow_cols;
  logic [3:0]  follow_rows;
  logic [1:0]  follow_level;
  logic        follow_same_column;
  logic        tile_last;
  logic        column_last;
  logic        picture_last;
  logic [23:0] line_above;
  logic        line_ready;

  // TILE
  logic [9:0]  tile_x;
  logic [9:0]  tile_w;
  logic [9:0]  tile_y;
  logic [9:0]  tile_h;
  logic [17:0] tile_addr;         // raster address of the tile's first CTU

  logic [7:0]  bank_base;
  logic [5:0]  intra_modes [4];

  // Z ORDER
  function automatic logic [2:0] z_x(input logic [5:0] z);
    z_x = {z[4], z[2], z[0]};
  endfunction

  function automatic logic [2:0] z_y(input logic [5:0] z);
    z_y = {z[5], z[3], z[1]};
  endfunction

  function automatic logic [3:0] t_x(input logic [7:0] z);
    t_x = {z[6], z[4], z[2], z[0]};
  endfunction

  function automatic logic [3:0] t_y(input logic [7:0] z);
    t_y = {z[7], z[5], z[3], z[1]};
  endfunction

  // largest fully inside block at z, from level down to the minimum CB
  function automatic logic [1:0] descend(input logic [5:0] z, input logic [1:0] start, input logic [3:0] cols, input logic [3:0] rows);
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] found;
    x = {1'b0, z_x(z)};
    y = {1'b0, z_y(z)};
    found = min_level;
    for (int l = 0; l < 4; l++) begin
      if (2'(l) <= start && 2'(l) > min_level
          && x + (4'd1 << l) <= cols && y + (4'd1 << l) <= rows) begin
        found = 2'(l);
      end
    end
    descend = found;
  endfunction

  // LOWEST SET BIT
  // Searched by halving, so that the priority is a tree of muxes and not a chain.
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    lowest16[3] = bits[7:0] == 8'd0;
    half = lowest16[3] ? bits[15:8] : bits[7:0];
    lowest16[2] = half[3:0] == 4'd0;
    quarter = lowest16[2] ? half[7:4] : half[3:0];
    lowest16[1] = quarter[1:0] == 2'd0;
    pair = lowest16[1] ? quarter[3:2] : quarter[1:0];
    lowest16[0] = !pair[0];
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    logic [15:0] part;
    lowest64[5] = bits[31:0] == 32'd0;
    part = 16'd0;
    if (!lowest64[5]) begin
      lowest64[4] = bits[15:0] == 16'd0;
      part = lowest64[4] ? bits[31:16] : bits[15:0];
    end else begin
      lowest64[4] = bits[47:32] == 16'd0;
      part = lowest64[4] ? bits[63:48] : bits[47:32];
    end
    lowest64[3:0] = lowest16(part);
  endfunction

  // next coding-quadtree node after a CU: {done, z, level}
  // The level is worked out for every position and the first position selects
  // it, so that the search and the descent run side by side. A node is aligned
  // to its size, so the positions after it are those with a larger index at
  // that size, which needs no add.
  function automatic logic [8:0] next_node(input logic [5:0] z, input logic [1:0] l, input logic [3:0] cols, input logic [3:0] rows);
    logic [6:0]  total;
    logic [63:0] candidate;
    logic [5:0]  first;
    logic        any;
    logic [1:0]  aligned;
    logic [1:0]  level_at [64];
    logic        later;
    total = 7'd1 << {ctb_level, 1'b0};
    for (int j = 0; j < 64; j++) begin
      case (l)
        2'd0: later = 6'(j) > z;
        2'd1: later = 4'(j >> 2) > z[5:2];
        2'd2: later = 2'(j >> 4) > z[5:4];
        default: later = 1'b0;
      endcase
      candidate[j] = later && (7'(j) < total)
                     && ({1'b0, z_x(6'(j))} < cols) && ({1'b0, z_y(6'(j))} < rows);
      if (j % 16 != 0) begin
        aligned = (j % 4 != 0) ? 2'd0 : 2'd1;
      end else begin
        aligned = (j != 0) ? 2'd2 : 2'd3;
      end
      if (aligned > ctb_level) begin
        aligned = ctb_level;
      end
      level_at[j] = descend(6'(j), aligned, cols, rows);
    end
    any = candidate != 64'd0;
    first = any ? lowest64(candidate) : 6'd0;
    next_node = {!any, first, level_at[first]};
  endfunction

  // CONTEXT ADDRESS
  function automatic logic [7:0] word_of(input logic [7:0] ctx);
    word_of = bank_base + {1'b0, ctx[7:1]};
  endfunction

  // The address of a context's word in the bank that holds it: the save
  // bank at 156 when the word's bank bit is set. The bit is selected by the
  // context number beside the base add.
  logic [127:0] bank_at;

  assign bank_at = {50'd0, bank_current};

  function automatic logic [7:0] port_at(input logic [7:0] ctx);
    port_at = bank_at[ctx[7:1]] ? 8'd156 + {1'b0, ctx[7:1]} : word_of(ctx);
  endfunction

  // scan position inside a 4x4 sub-block, {y, x}
  function automatic logic [3:0] scan4(input logic [1:0] scan, input logic [3:0] pos);
    case ({scan, pos})
      6'd0: scan4 = 4'd0;
      6'd1: scan4 = 4'd4;
      6'd2: scan4 = 4'd1;
      6'd3: scan4 = 4'd8;
      6'd4: scan4 = 4'd5;
      6'd5: scan4 = 4'd2;
      6'd6: scan4 = 4'd12;
      6'd7: scan4 = 4'd9;
      6'd8: scan4 = 4'd6;
      6'd9: scan4 = 4'd3;
      6'd10: scan4 = 4'd13;
      6'd11: scan4 = 4'd10;
      6'd12: scan4 = 4'd7;
      6'd13: scan4 = 4'd14;
      6'd14: scan4 = 4'd11;
      6'd15: scan4 = 4'd15;
      6'd16: scan4 = 4'd0;
      6'd17: scan4 = 4'd1;
      6'd18: scan4 = 4'd2;
      6'd19: scan4 = 4'd3;
      6'd20: scan4 = 4'd4;
      6'd21: scan4 = 4'd5;
      6'd22: scan4 = 4'd6;
      6'd23: scan4 = 4'd7;
      6'd24: scan4 = 4'd8;
      6'd25: scan4 = 4'd9;
      6'd26: scan4 = 4'd10;
      6'd27: scan4 = 4'd11;
      6'd28: scan4 = 4'd12;
      6'd29: scan4 = 4'd13;
      6'd30: scan4 = 4'd14;
      6'd31: scan4 = 4'd15;
      6'd32: scan4 = 4'd0;
      6'd33: scan4 = 4'd4;
      6'd34: scan4 = 4'd8;
      6'd35: scan4 = 4'd12;
      6'd36: scan4 = 4'd1;
      6'd37: scan4 = 4'd5;
      6'd38: scan4 = 4'd9;
      6'd39: scan4 = 4'd13;
      6'd40: scan4 = 4'd2;
      6'd41: scan4 = 4'd6;
      6'd42: scan4 = 4'd10;
      6'd43: scan4 = 4'd14;
      6'd44: scan4 = 4'd3;
      6'd45: scan4 = 4'd7;
      6'd46: scan4 = 4'd11;
      6'd47: scan4 = 4'd15;
      default: scan4 = 4'd0;
    endcase
  endfunction

  // scan position of {y, x} inside a 4x4 sub-block
  function automatic logic [3:0] unscan4(input logic [1:0] scan, input logic [3:0] place);
    case ({scan, place})
      6'd0: unscan4 = 4'd0;
      6'd1: unscan4 = 4'd2;
      6'd2: unscan4 = 4'd5;
      6'd3: unscan4 = 4'd9;
      6'd4: unscan4 = 4'd1;
      6'd5: unscan4 = 4'd4;
      6'd6: unscan4 = 4'd8;
      6'd7: unscan4 = 4'd12;
      6'd8: unscan4 = 4'd3;
      6'd9: unscan4 = 4'd7;
      6'd10: unscan4 = 4'd11;
      6'd11: unscan4 = 4'd14;
      6'd12: unscan4 = 4'd6;
      6'd13: unscan4 = 4'd10;
      6'd14: unscan4 = 4'd13;
      6'd15: unscan4 = 4'd15;
      6'd16: unscan4 = 4'd0;
      6'd17: unscan4 = 4'd1;
      6'd18: unscan4 = 4'd2;
      6'd19: unscan4 = 4'd3;
      6'd20: unscan4 = 4'd4;
      6'd21: unscan4 = 4'd5;
      6'd22: unscan4 = 4'd6;
      6'd23: unscan4 = 4'd7;
      6'd24: unscan4 = 4'd8;
      6'd25: unscan4 = 4'd9;
      6'd26: unscan4 = 4'd10;
      6'd27: unscan4 = 4'd11;
      6'd28: unscan4 = 4'd12;
      6'd29: unscan4 = 4'd13;
      6'd30: unscan4 = 4'd14;
      6'd31: unscan4 = 4'd15;
      6'd32: unscan4 = 4'd0;
      6'd33: unscan4 = 4'd4;
      6'd34: unscan4 = 4'd8;
      6'd35: unscan4 = 4'd12;
      6'd36: unscan4 = 4'd1;
      6'd37: unscan4 = 4'd5;
      6'd38: unscan4 = 4'd9;
      6'd39: unscan4 = 4'd13;
      6'd40: unscan4 = 4'd2;
      6'd41: unscan4 = 4'd6;
      6'd42: unscan4 = 4'd10;
      6'd43: unscan4 = 4'd14;
      6'd44: unscan4 = 4'd3;
      6'd45: unscan4 = 4'd7;
      6'd46: unscan4 = 4'd11;
      6'd47: unscan4 = 4'd15;
      default: unscan4 = 4'd0;
    endcase
  endfunction

  // diagonal scan of an 8x8 sub-block grid, {y, x}
  function automatic logic [5:0] scan8(input logic [5:0] pos);
    case (pos)
      6'd0: scan8 = 6'd0;
      6'd1: scan8 = 6'd8;
      6'd2: scan8 = 6'd1;
      6'd3: scan8 = 6'd16;
      6'd4: scan8 = 6'd9;
      6'd5: scan8 = 6'd2;
      6'd6: scan8 = 6'd24;
      6'd7: scan8 = 6'd17;
      6'd8: scan8 = 6'd10;
      6'd9: scan8 = 6'd3;
      6'd10: scan8 = 6'd32;
      6'd11: scan8 = 6'd25;
      6'd12: scan8 = 6'd18;
      6'd13: scan8 = 6'd11;
      6'd14: scan8 = 6'd4;
      6'd15: scan8 = 6'd40;
      6'd16: scan8 = 6'd33;
      6'd17: scan8 = 6'd26;
      6'd18: scan8 = 6'd19;
      6'd19: scan8 = 6'd12;
      6'd20: scan8 = 6'd5;
      6'd21: scan8 = 6'd48;
      6'd22: scan8 = 6'd41;
      6'd23: scan8 = 6'd34;
      6'd24: scan8 = 6'd27;
      6'd25: scan8 = 6'd20;
      6'd26: scan8 = 6'd13;
      6'd27: scan8 = 6'd6;
      6'd28: scan8 = 6'd56;
      6'd29: scan8 = 6'd49;
      6'd30: scan8 = 6'd42;
      6'd31: scan8 = 6'd35;
      6'd32: scan8 = 6'd28;
      6'd33: scan8 = 6'd21;
      6'd34: scan8 = 6'd14;
      6'd35: scan8 = 6'd7;
      6'd36: scan8 = 6'd57;
      6'd37: scan8 = 6'd50;
      6'd38: scan8 = 6'd43;
      6'd39: scan8 = 6'd36;
      6'd40: scan8 = 6'd29;
      6'd41: scan8 = 6'd22;
      6'd42: scan8 = 6'd15;
      6'd43: scan8 = 6'd58;
      6'd44: scan8 = 6'd51;
      6'd45: scan8 = 6'd44;
      6'd46: scan8 = 6'd37;
      6'd47: scan8 = 6'd30;
      6'd48: scan8 = 6'd23;
      6'd49: scan8 = 6'd59;
      6'd50: scan8 = 6'd52;
      6'd51: scan8 = 6'd45;
      6'd52: scan8 = 6'd38;
      6'd53: scan8 = 6'd31;
      6'd54: scan8 = 6'd60;
      6'd55: scan8 = 6'd53;
      6'd56: scan8 = 6'd46;
      6'd57: scan8 = 6'd39;
      6'd58: scan8 = 6'd61;
      6'd59: scan8 = 6'd54;
      6'd60: scan8 = 6'd47;
      6'd61: scan8 = 6'd62;
      6'd62: scan8 = 6'd55;
      6'd63: scan8 = 6'd63;
      default: scan8 = 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] unscan8(input logic [5:0] place);
    case (place)
      6'd0: unscan8 = 6'd0;
      6'd1: unscan8 = 6'd2;
      6'd2: unscan8 = 6'd5;
      6'd3: unscan8 = 6'd9;
      6'd4: unscan8 = 6'd14;
      6'd5: unscan8 = 6'd20;
      6'd6: unscan8 = 6'd27;
      6'd7: unscan8 = 6'd35;
      6'd8: unscan8 = 6'd1;
      6'd9: unscan8 = 6'd4;
      6'd10: unscan8 = 6'd8;
      6'd11: unscan8 = 6'd13;
      6'd12: unscan8 = 6'd19;
      6'd13: unscan8 = 6'd26;
      6'd14: unscan8 = 6'd34;
      6'd15: unscan8 = 6'd42;
      6'd16: unscan8 = 6'd3;
      6'd17: unscan8 = 6'd7;
      6'd18: unscan8 = 6'd12;
      6'd19: unscan8 = 6'd18;
      6'd20: unscan8 = 6'd25;
      6'd21: unscan8 = 6'd33;
      6'd22: unscan8 = 6'd41;
      6'd23: unscan8 = 6'd48;
      6'd24: unscan8 = 6'd6;
      6'd25: unscan8 = 6'd11;
      6'd26: unscan8 = 6'd17;
      6'd27: unscan8 = 6'd24;
      6'd28: unscan8 = 6'd32;
      6'd29: unscan8 = 6'd40;
      6'd30: unscan8 = 6'd47;
      6'd31: unscan8 = 6'd53;
      6'd32: unscan8 = 6'd10;
      6'd33: unscan8 = 6'd16;
      6'd34: unscan8 = 6'd23;
      6'd35: unscan8 = 6'd31;
      6'd36: unscan8 = 6'd39;
      6'd37: unscan8 = 6'd46;
      6'd38: unscan8 = 6'd52;
      6'd39: unscan8 = 6'd57;
      6'd40: unscan8 = 6'd15;
      6'd41: unscan8 = 6'd22;
      6'd42: unscan8 = 6'd30;
      6'd43: unscan8 = 6'd38;
      6'd44: unscan8 = 6'd45;
      6'd45: unscan8 = 6'd51;
      6'd46: unscan8 = 6'd56;
      6'd47: unscan8 = 6'd60;
      6'd48: unscan8 = 6'd21;
      6'd49: unscan8 = 6'd29;
      6'd50: unscan8 = 6'd37;
      6'd51: unscan8 = 6'd44;
      6'd52: unscan8 = 6'd50;
      6'd53: unscan8 = 6'd55;
      6'd54: unscan8 = 6'd59;
      6'd55: unscan8 = 6'd62;
      6'd56: unscan8 = 6'd28;
      6'd57: unscan8 = 6'd36;
      6'd58: unscan8 = 6'd43;
      6'd59: unscan8 = 6'd49;
      6'd60: unscan8 = 6'd54;
      6'd61: unscan8 = 6'd58;
      6'd62: unscan8 = 6'd61;
      6'd63: unscan8 = 6'd63;
      default: unscan8 = 6'd0;
    endcase
  endfunction

  // sub-block position {y, x} of scan index i
  function automatic logic [5:0] sub_place(input logic [1:0] level, input logic [1:0] scan, input logic [5:0] i);
    logic [3:0] place4;
    logic [5:0] place8;
    place4 = scan4(2'd0, i[3:0]);
    place8 = scan8(i);
    case (level)
      2'd0: sub_place = 6'd0;
      2'd1: begin
        if (scan == 2'd1) begin
          sub_place = {2'b00, i[1], 2'b00, i[0]};
        end else begin
          sub_place = {2'b00, i[0], 2'b00, i[1]};
        end
      end
      2'd2: sub_place = {1'b0, place4[3:2], 1'b0, place4[1:0]};
      default: sub_place = place8;
    endcase
  endfunction

  function automatic logic [5:0] sub_index(input logic [1:0] level, input logic [1:0] scan, input logic [2:0] x, input logic [2:0] y);
    case (level)
      2'd0: sub_index = 6'd0;
      2'd1: sub_index = (scan == 2'd1) ? {4'd0, y[0], x[0]} : {4'd0, x[0], y[0]};
      2'd2: sub_index = {2'b00, unscan4(2'd0, {y[1:0], x[1:0]})};
      default: sub_index = unscan8({y, x});
    endcase
  endfunction

  // scan position before place inside a 4x4 sub-block, {y, x}, as one table
  function automatic logic [3:0] place_before(input logic [1:0] scan, input logic [3:0] place);
    case ({scan, place})
      6'd1: place_before = 4'd4;
      6'd2: place_before = 4'd5;
      6'd3: place_before = 4'd6;
      6'd5: place_before = 4'd8;
      6'd6: place_before = 4'd9;
      6'd7: place_before = 4'd10;
      6'd8: place_before = 4'd1;
      6'd9: place_before = 4'd12;
      6'd10: place_before = 4'd13;
      6'd11: place_before = 4'd14;
      6'd12: place_before = 4'd2;
      6'd13: place_before = 4'd3;
      6'd14: place_before = 4'd7;
      6'd15: place_before = 4'd11;
      6'd17: place_before = 4'd0;
      6'd18: place_before = 4'd1;
      6'd19: place_before = 4'd2;
      6'd20: place_before = 4'd3;
      6'd21: place_before = 4'd4;
      6'd22: place_before = 4'd5;
      6'd23: place_before = 4'd6;
      6'd24: place_before = 4'd7;
      6'd25: place_before = 4'd8;
      6'd26: place_before = 4'd9;
      6'd27: place_before = 4'd10;
      6'd28: place_before = 4'd11;
      6'd29: place_before = 4'd12;
      6'd30: place_before = 4'd13;
      6'd31: place_before = 4'd14;
      6'd33: place_before = 4'd12;
      6'd34: place_before = 4'd13;
      6'd35: place_before = 4'd14;
      6'd37: place_before = 4'd1;
      6'd38: place_before = 4'd2;
      6'd39: place_before = 4'd3;
      6'd40: place_before = 4'd4;
      6'd41: place_before = 4'd5;
      6'd42: place_before = 4'd6;
      6'd43: place_before = 4'd7;
      6'd44: place_before = 4'd8;
      6'd45: place_before = 4'd9;
      6'd46: place_before = 4'd10;
      6'd47: place_before = 4'd11;
      default: place_before = 4'd0;
    endcase
  endfunction

  // sig_coeff_flag context (ITU-T H.265, clause 9.3.4.2.5)
  // The offsets of each case are folded into one constant, so that a single
  // small add follows the position.
  function automatic logic [7:0] sig_context(input logic [1:0] level, input logic [1:0] comp, input logic [1:0] scan,
                                             input logic [2:0] sx, input logic [2:0] sy, input logic [1:0] prev,
                                             input logic [3:0] place);
    logic [1:0] xp;
    logic [1:0] yp;
    logic       outer;
    logic [3:0] term;
    logic [7:0] base;
    xp = place[1:0];
    yp = place[3:2];
    outer = sx != 3'd0 || sy != 3'd0;
    if (level == 2'd0) begin
      case (place)
        4'd0: term = 4'd0;
        4'd1: term = 4'd1;
        4'd2: term = 4'd4;
        4'd3: term = 4'd5;
        4'd4: term = 4'd2;
        4'd5: term = 4'd3;
        4'd6: term = 4'd4;
        4'd7: term = 4'd5;
        4'd8: term = 4'd6;
        4'd9: term = 4'd6;
        4'd10: term = 4'd8;
        4'd11: term = 4'd8;
        4'd12: term = 4'd7;
        4'd13: term = 4'd7;
        default: term = 4'd8;
      endcase
      base = (comp == 2'd0) ? 8'd82 : 8'd109;
    end else if (!outer && place == 4'd0) begin
      term = 4'd0;
      base = (comp == 2'd0) ? 8'd82 : 8'd109;
    end else begin
      case (prev)
        2'd0: begin
          // 2 at the corner, 1 while x + y is below 3
          case (place)
            4'd0: term = 4'd2;
            4'd1, 4'd2, 4'd4, 4'd5, 4'd8: term = 4'd1;
            default: term = 4'd0;
          endcase
        end
        2'd1: term = (yp == 2'd0) ? 4'd2 : (yp == 2'd1) ? 4'd1 : 4'd0;
        2'd2: term = (xp == 2'd0) ? 4'd2 : (xp == 2'd1) ? 4'd1 : 4'd0;
        default: term = 4'd2;
      endcase
      if (comp != 2'd0) begin
        base = (level == 2'd1) ? 8'd118 : 8'd121;
      end else if (level != 2'd1) begin
        base = outer ? 8'd106 : 8'd103;
      end else if (scan == 2'd0) begin
        base = outer ? 8'd94 : 8'd91;
      end else begin
        base = outer ? 8'd100 : 8'd97;
      end
    end
    sig_context = base + {4'd0, term};
  endfunction

  // last_sig_coeff prefix context
  function automatic logic [7:0] last_context(input logic y, input logic [1:0] level, input logic [1:0] comp, input logic [5:0] bin_index);
    logic [7:0] base;
    logic [1:0] shift;
    if (comp == 2'd0) begin
      case (level)
        2'd0: base = y ? 8'd60 : 8'd42;
        2'd1: base = y ? 8'd63 : 8'd45;
        2'd2: base = y ? 8'd66 : 8'd48;
        default: base = y ? 8'd70 : 8'd52;
      endcase
      shift = (level == 2'd0) ? 2'd0 : 2'd1;
    end else begin
      base = y ? 8'd75 : 8'd57;
      shift = level;
    end
    last_context = base + {2'd0, bin_index >> shift};
  endfunction

  // LastSignificantCoeff value from prefix and suffix
  function automatic logic [4:0] last_value(input logic [3:0] prefix, input logic [4:0] suffix);
    if (prefix <= 4'd3) begin
      last_value = {1'b0, prefix};
    end else begin
      // the suffix is shorter than the shift, so an OR takes the place of the add
      last_value = 5'({3'd0, 1'b1, prefix[0]} << ((prefix >> 1) - 4'd1)) | suffix;
    end
  endfunction

  function automatic logic [1:0] scan_of(input logic [5:0] mode);
    if (mode >= 6'd6 && mode <= 6'd14) begin
      scan_of = 2'd2;
    end else if (mode >= 6'd22 && mode <= 6'd30) begin
      scan_of = 2'd1;
    end else begin
      scan_of = 2'd0;
    end
  endfunction

  // NEIGHBOURS
  // {above available, above skip, above depth, left available, left skip, left depth}.
  // A CU that ends in the same step is forwarded, so the next CU sees it.
  logic [1:0] root_level;
  logic [8:0] root_after;
  logic [8:0] follow_after;
  logic [8:0] arrival_after;      // node after the current CU
  logic [8:0] split_after [2];    // node after the split flag's CU, unsplit and split

  // A terminate or bypass bin can end its CU in the cycle after the CU starts, so
  // the node after it is taken from the state itself and not from a register. It
  // only sets the next CU's after fields, which no decision reads.
  assign arrival_after = next_node(cur.after[5:0], cur.after_level, cur.cols, cur.rows);

  // The arrays take a CU's entries a cycle after the CU ends, and every reader
  // sees them with the entries laid over until then. The overlay depends on
  // flops alone, so it settles before the position that selects an entry.
  logic       ended;               // a CU ended in the last cycle
  logic [5:0] ended_node;
  logic [1:0] ended_level;
  logic       ended_skip;
  logic [2:0] left_now [8];
  logic [2:0] above_now [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      left_now[j] = {left_skip[j], left_depth[j]};
      above_now[j] = {above_skip[j], above_depth[j]};
      if (ended && 3'(j) >= z_y(ended_node) && 4'(j) < {1'b0, z_y(ended_node)} + (4'd1 << ended_level)) begin
        left_now[j] = {ended_skip, ctb_level - ended_level};
      end
      if (ended && 3'(j) >= z_x(ended_node) && 4'(j) < {1'b0, z_x(ended_node)} + (4'd1 << ended_level)) begin
        above_now[j] = {ended_skip, ctb_level - ended_level};
      end
    end
  end

  // The sub-block map takes a bin's change a cycle late in the same way.
  always_comb begin
    coded_now = coded_map;
    if (map_clear) begin
      coded_now = 64'd1 << map_place;
    end else if (map_set) begin
      coded_now[map_place] = 1'b1;
    end
  end

  function automatic logic [2:0] above_source(input logic [2:0] column);
    if (follow_same_column) begin
      above_source = above_now[column];
    end else begin
      above_source = line_above[3*column +: 3];
    end
  endfunction

  function automatic logic [7:0] neighbours(input state_t s, input logic [5:0] z, input logic forward,
                                            input logic [2:0] entry, input logic fresh);
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] left;
    logic [2:0] above;
    logic [3:0] span;
    row = z_y(z);
    column = z_x(z);
    span = 4'd1 << s.level;
    left = left_now[row];
    above = fresh ? above_source(column) : above_now[column];
    if (forward && {1'b0, row} >= {1'b0, z_y(s.node)} && {1'b0, row} < {1'b0, z_y(s.node)} + span) begin
      left = entry;
    end
    if (forward && !fresh && {1'b0, column} >= {1'b0, z_x(s.node)} && {1'b0, column} < {1'b0, z_x(s.node)} + span) begin
      above = entry;
    end
    neighbours = {(row != 3'd0) || s.up_ok, above, (column != 3'd0) || s.left_ok, left};
  endfunction

  // BIN SETUP
  function automatic step_t bin_start(input step_t x, input logic [5:0] elem, input logic [1:0] kind, input logic [7:0] ctx);
    x.s.elem = elem;
    x.s.kind = kind;
    x.s.ctx = ctx;
    x.s.bin_count = 6'd0;
    x.s.bin_hot = 8'd1;
    x.s.value = 34'd0;
    x.s.suffix = 6'd0;
    x.s.in_suffix = 1'b0;
    x.go = 16'd0;
    return x;
  endfunction

  function automatic step_t bin_more(input step_t x, input logic [1:0] kind, input logic [7:0] ctx);
    x.s.kind = kind;
    x.s.ctx = ctx;
    x.s.bin_count = x.s.bin_count + 6'd1;
    x.s.bin_hot = {x.s.bin_hot[6:0], 1'b0};
    return x;
  endfunction

  // The continuation is also kept one-hot, so that the select after the step
  // does not decode the element code.
  function automatic step_t go(input step_t x, input logic [5:0] target);
    x.s.elem = target;
    x.go = 16'd0;
    x.go[target[3:0]] = 1'b1;
    return x;
  endfunction

  function automatic step_t violate(input step_t x, input logic [3:0] code, input logic [33:0] detail);
    x.special = SpecViolation;
    x.code = code;
    x.detail = detail;
    return x;
  endfunction

  // two's complement detail of a magnitude, held at the field's limits
  function automatic logic [33:0] signed_detail(input logic [33:0] magnitude, input logic negative);
    if (negative) begin
      signed_detail = magnitude[33] ? 34'h200000000 : -magnitude;
    end else begin
      signed_detail = magnitude[33] ? 34'h1ffffffff : magnitude;
    end
  endfunction

  function automatic logic [1:0] pu_count(input logic [2:0] part);
    pu_count = (part == 3'd0) ? 2'd0 : (part == 3'd3) ? 2'd3 : 2'd1;
  endfunction

  // RESIDUAL CODING
  function automatic step_t residual_start(input step_t x, input logic [1:0] comp, input logic [1:0] level);
    logic [5:0] mode;
    logic [5:0] luma;
    logic [1:0] quadrant;
    logic [5:0] derived;
    x.s.comp = comp;
    x.s.res_level = level;
    quadrant = x.s.tu[2*x.s.level +: 2];
    luma = intra_modes[(x.s.part == 3'd3) ? quadrant : 2'd0];
    case (x.s.chroma_mode)
      3'd0: derived = 6'd0;
      3'd1: derived = 6'd26;
      3'd2: derived = 6'd10;
      3'd3: derived = 6'd1;
      default: derived = intra_modes[0];
    endcase
    if (x.s.chroma_mode != 3'd4 && derived == intra_modes[0]) begin
      derived = 6'd34;
    end
    mode = (comp == 2'd0) ? luma : derived;
    if (x.s.cu_intra && (level == 2'd0 || (level == 2'd1 && comp == 2'd0))) begin
      x.s.scan = scan_of(mode);
    end else begin
      x.s.scan = 2'd0;
    end
    if (skip_transform_enabled && !x.s.cu_bypass && level == 2'd0) begin
      x = bin_start(x, ESkipTransform, KindRegular, (comp == 2'd0) ? 8'd40 : 8'd41);
    end else begin
      x = bin_start(x, ELastXPrefix, KindRegular, last_context(1'b0, level, comp, 6'd0));
    end
    return x;
  endfunction

  // The last position lies inside the block, so it is in the first sub-block
  // exactly when both sub-block coordinates are zero.
  function automatic step_t residual_body(input step_t x, input logic [4:0] last_x, input logic [4:0] last_y);
    logic [4:0] column;
    logic [4:0] row;
    logic [3:0] place;
    logic [3:0] last_pos;
    logic       outer;
    column = (x.s.scan == 2'd2) ? last_y : last_x;
    row = (x.s.scan == 2'd2) ? last_x : last_y;
    place = {row[1:0], column[1:0]};
    outer = column[4:2] != 3'd0 || row[4:2] != 3'd0;
    x.s.sub_x = column[4:2];
    x.s.sub_y = row[4:2];
    last_pos = unscan4(x.s.scan, place);
    x.s.sub = sub_index(x.s.res_level, x.s.scan, column[4:2], row[4:2]);
    x.sub_clear = 1'b1;
    x.s.prev_csbf = 2'd0;
    x.s.sig_count = 5'd1;
    x.s.sig_high = last_pos;
    x.s.sig_low = last_pos;
    x.s.infer_dc = 1'b0;
    x.s.greater1_seen = 1'b0;
    x.s.ctx_set = (!outer || x.s.comp != 2'd0) ? 2'd0 : 2'd2;
    x.s.rice = 3'd0;
    x.s.signs = 16'd0;
    x.s.remaining = 16'd0;
    if (place != 4'd0) begin
      x.s.pos = last_pos - 4'd1;
      x = bin_start(x, ESig, KindRegular, body_sig[outer][place]);
    end else begin
      x.s.pos = 4'd0;
      x.s.greater1_ctx = 2'd1;
      x.s.greater1_count = 4'd0;
      x.s.greater1_flags = 8'd0;
      x.s.greater1_first = 4'hf;
      x.s.greater1_found = 1'b0;
      x = bin_start(x, EGreater1, KindRegular, (x.s.comp != 2'd0) ? 8'd141 : outer ? 8'd133 : 8'd125);
    end
    return x;
  endfunction

  function automatic step_t greater1_start(input step_t x);
    x.s.greater1_ctx = 2'd1;
    x.s.greater1_count = 4'd0;
    x.s.greater1_flags = 8'd0;
    x.s.greater1_first = 4'hf;
    x.s.greater1_found = 1'b0;
    x = bin_start(x, EGreater1, KindRegular, 8'd125 + {4'd0, x.s.ctx_set, 2'b00} + ((x.s.comp != 2'd0) ? 8'd16 : 8'd0));
    return x;
  endfunction

  function automatic logic hidden_sign(input state_t s);
    hidden_sign = hiding_enabled && !s.cu_bypass && ((s.sig_high - s.sig_low) > 4'd3);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_hidden <= 1'b0;
      sign_total_q <= 5'd0;
    end else begin
      sign_hidden <= hidden_sign(cur);
      sign_total_q <= cur.sig_count - {4'd0, hidden_sign(cur)};
    end
  end

  function automatic step_t sign_start(input step_t x, input logic greater2);
    for (int k = 0; k < 16; k++) begin
      if (5'(k) < x.s.sig_count) begin
        if (k >= 8) begin
          x.s.remaining[k] = 1'b1;
        end else if (4'(k) == x.s.greater1_first) begin
          x.s.remaining[k] = greater2;
        end else begin
          x.s.remaining[k] = x.s.greater1_flags[k];
        end
      end else begin
        x.s.remaining[k] = 1'b0;
      end
    end
    x.s.coeff = 4'd0;
    x = bin_start(x, ESign, KindBypass, 8'd0);
    return x;
  endfunction

  function automatic step_t residual_after(input step_t x);
    logic cb;
    logic cr;
    logic [1:0] chroma_level;
    if (x.s.tu_level != 3'd0) begin
      cb = x.s.cbf_cb[x.s.tu_depth];
      cr = x.s.cbf_cr[x.s.tu_depth];
      chroma_level = 2'(x.s.tu_level - 3'd1);
    end else begin
      cb = (x.s.tu[1:0] == 2'd3) && x.s.cbf_cb[x.s.tu_depth - 3'd1];
      cr = (x.s.tu[1:0] == 2'd3) && x.s.cbf_cr[x.s.tu_depth - 3'd1];
      chroma_level = 2'd0;
    end
    if (x.s.comp == 2'd0 && cb) begin
      x = residual_start(x, 2'd1, chroma_level);
    end else if (x.s.comp != 2'd2 && cr) begin
      x = residual_start(x, 2'd2, chroma_level);
    end else begin
      x = k_tu_next;
    end
    return x;
  endfunction

  // the residuals of a transform unit, after cu_qp_delta
  function automatic step_t tu_residuals(input step_t x);
    x = go(x, x.s.cbf_luma ? GoResLuma : GoResAfter);
    return x;
  endfunction

  function automatic step_t sub_end(input step_t x, input logic coded);
    x = go(x, coded ? GoSubEnd : GoSubSkipped);
    return x;
  endfunction

  // the first bin of the next sub-block, or the continuation after the residual,
  // for a sub-block that was coded
  function automatic step_t sub_next(input step_t x);
    logic [5:0] index;
    logic [5:0] place;
    logic       right;
    logic       below;
    x.s.greater1_seen = x.s.greater1_found;
    if (x.s.sub == 6'd0) begin
      x = k_res_after;
    end else begin
      index = x.s.sub - 6'd1;
      place = sub_place(x.s.res_level, x.s.scan, index);
      right = right_by_sub[x.s.sub];
      below = below_by_sub[x.s.sub];
      x.s.sub = index;
      x.s.sub_x = place[2:0];
      x.s.sub_y = place[5:3];
      x.s.prev_csbf = {below, right};
      x.s.sig_count = 5'd0;
      x.s.sig_high = 4'd0;
      x.s.sig_low = 4'd0;
      x.s.rice = 3'd0;
      x.s.signs = 16'd0;
      x.s.remaining = 16'd0;
      x.s.ctx_set = ((index == 6'd0 || x.s.comp != 2'd0) ? 2'd0 : 2'd2) + {1'b0, x.s.greater1_seen};
      x.s.pos = 4'd15;
      if (index != 6'd0) begin
        x.s.infer_dc = 1'b1;
        x = bin_start(x, ECodedSub, KindRegular, ((x.s.comp != 2'd0) ? 8'd80 : 8'd78) | {7'd0, right | below});
      end else begin
        // the first sub-block starts at its last position, whose context adds 2
        // when both neighbour sub-blocks are coded
        x.s.infer_dc = 1'b0;
        x = bin_start(x, ESig, KindRegular, first_sig_base + ((right && below) ? 8'd2 : 8'd0));
      end
    end
    return x;
  endfunction

  function automatic step_t remaining_next(input step_t x);
    logic       any;
    logic [3:0] first;
    any = x.s.remaining != 16'd0;
    first = lowest16(x.s.remaining);
    if (any) begin
      x.s.coeff = first;
      x = bin_start(x, ERemaining, KindBypass, 8'd0);
    end else begin
      x = sub_end(x, 1'b1);
    end
    return x;
  endfunction

  // TRANSFORM TREE
  function automatic step_t tnode_enter(input step_t x, input logic [7:0] tu, input logic [2:0] level, input logic [2:0] depth);
    logic [2:0] size_log2;
    logic       intra_split;
    logic [2:0] max_depth;
    logic       split_present;
    logic [2:0] tl;
    logic [2:0] td;
    tl = level;
    td = depth;
    intra_split = x.s.cu_intra && x.s.part == 3'd3;
    // levels above the largest transform split without a bin when no chroma cbf is open
    if (td != 3'd0 && !x.s.cbf_cb[td - 3'd1] && !x.s.cbf_cr[td - 3'd1] && tl + 3'd2 > max_tb_log2) begin
      for (int d = 0; d < 5; d++) begin
        if (3'(d) >= td) begin
          x.s.cbf_cb[d] = 1'b0;
          x.s.cbf_cr[d] = 1'b0;
        end
      end
      td = td + ((tl + 3'd2) - max_tb_log2);
      tl = max_tb_log2 - 3'd2;
    end
    size_log2 = tl + 3'd2;
    max_depth = x.s.cu_intra ? depth_intra + {2'd0, intra_split} : depth_inter;
    x.s.tu = tu;
    x.s.tu_level = tl;
    x.s.tu_depth = td;
    x.s.cbf_cb[td] = 1'b0;
    x.s.cbf_cr[td] = 1'b0;
    split_present = size_log2 <= max_tb_log2 && size_log2 > min_tb_log2 && td < max_depth
                    && !(intra_split && td == 3'd0);
    x.s.tu_split = size_log2 > max_tb_log2 || (intra_split && td == 3'd0)
                   || (depth_inter == 3'd0 && !x.s.cu_intra && x.s.part != 3'd0 && td == 3'd0);
    if (split_present) begin
      x = bin_start(x, ESplitTu, KindRegular, 8'd27 + 8'(3'd5 - size_log2));
    end else begin
      x = tnode_after_split(x);
    end
    return x;
  endfunction

  function automatic step_t tnode_after_split(input step_t x);
    if (x.s.tu_level != 3'd0 && (x.s.tu_depth == 3'd0 || x.s.cbf_cb[x.s.tu_depth - 3'd1])) begin
      x = bin_start(x, ECbfCb, KindRegular, 8'd32 + {5'd0, x.s.tu_depth});
    end else begin
      x = tnode_after_cb(x);
    end
    return x;
  endfunction

  function automatic step_t tnode_after_cb(input step_t x);
    if (x.s.tu_level != 3'd0 && (x.s.tu_depth == 3'd0 || x.s.cbf_cr[x.s.tu_depth - 3'd1])) begin
      x = bin_start(x, ECbfCr, KindRegular, 8'd32 + {5'd0, x.s.tu_depth});
    end else begin
      x = tnode_after_cr(x);
    end
    return x;
  endfunction

  function automatic step_t tnode_after_cr(input step_t x);
    if (x.s.tu_split) begin
      x = go(x, GoChild00 + {4'd0, x.s.cbf_cb[x.s.tu_depth], x.s.cbf_cr[x.s.tu_depth]});
    end else if (x.s.cu_intra || x.s.tu_depth != 3'd0 || x.s.cbf_cb[x.s.tu_depth] || x.s.cbf_cr[x.s.tu_depth]) begin
      x = bin_start(x, ECbfLuma, KindRegular, (x.s.tu_depth == 3'd0) ? 8'd31 : 8'd30);
    end else begin
      x = go(x, GoTuBody1);
    end
    return x;
  endfunction

  function automatic step_t tnode_deep(input step_t x, input logic [7:0] tu, input logic [2:0] level, input logic [2:0] depth);
    logic [2:0] size_log2;
    logic       intra_split;
    logic [2:0] max_depth;
    logic       split_present;
    logic [2:0] tl;
    logic [2:0] td;
    tl = level;
    td = depth;
    intra_split = x.s.cu_intra && x.s.part == 3'd3;
    // levels above the largest transform split without a bin when no chroma cbf is open
    if (td != 3'd0 && !x.s.cbf_cb[td - 3'd1] && !x.s.cbf_cr[td - 3'd1] && tl + 3'd2 > max_tb_log2) begin
      for (int d = 0; d < 5; d++) begin
        if (3'(d) >= td) begin
          x.s.cbf_cb[d] = 1'b0;
          x.s.cbf_cr[d] = 1'b0;
        end
      end
      td = td + ((tl + 3'd2) - max_tb_log2);
      tl = max_tb_log2 - 3'd2;
    end
    size_log2 = tl + 3'd2;
    max_depth = x.s.cu_intra ? depth_intra + {2'd0, intra_split} : depth_inter;
    x.s.tu = tu;
    x.s.tu_level = tl;
    x.s.tu_depth = td;
    x.s.cbf_cb[td] = 1'b0;
    x.s.cbf_cr[td] = 1'b0;
    split_present = size_log2 <= max_tb_log2 && size_log2 > min_tb_log2 && td < max_depth
                    && !(intra_split && td == 3'd0);
    x.s.tu_split = size_log2 > max_tb_log2 || (intra_split && td == 3'd0)
                   || (depth_inter == 3'd0 && !x.s.cu_intra && x.s.part != 3'd0 && td == 3'd0);
    if (split_present) begin
      x = bin_start(x, ESplitTu, KindRegular, 8'd27 + 8'(3'd5 - size_log2));
    end else begin
      x = deep_after_split(x);
    end
    return x;
  endfunction

  function automatic step_t deep_after_split(input step_t x);
    if (x.s.tu_level != 3'd0 && (x.s.tu_depth == 3'd0 || x.s.cbf_cb[x.s.tu_depth - 3'd1])) begin
      x = bin_start(x, ECbfCb, KindRegular, 8'd32 + {5'd0, x.s.tu_depth});
    end else begin
      x = deep_after_cb(x);
    end
    return x;
  endfunction

  function automatic step_t deep_after_cb(input step_t x);
    if (x.s.tu_level != 3'd0 && (x.s.tu_depth == 3'd0 || x.s.cbf_cr[x.s.tu_depth - 3'd1])) begin
      x = bin_start(x, ECbfCr, KindRegular, 8'd32 + {5'd0, x.s.tu_depth});
    end else begin
      x = deep_after_cr(x);
    end
    return x;
  endfunction

  // Below the root every node ends in a split flag, a chroma cbf or a luma cbf, because
  // inferred splits below the root are skipped on entry and cbf_luma is always coded there.
  function automatic step_t deep_after_cr(input step_t x);
    x = bin_start(x, ECbfLuma, KindRegular, 8'd30);
    return x;
  endfunction


  function automatic step_t tu_body(input step_t x);
    x = go(x, x.s.cbf_luma ? GoTuBody1 : GoTuBody0);
    return x;
  endfunction

  function automatic step_t tu_body_full(input step_t x);
    logic chroma;
    if (x.s.tu_level == 3'd0) begin
      chroma = x.s.cbf_cb[x.s.tu_depth - 3'd1] || x.s.cbf_cr[x.s.tu_depth - 3'd1];
    end else begin
      chroma = x.s.cbf_cb[x.s.tu_depth] || x.s.cbf_cr[x.s.tu_depth];
    end
    if (x.s.cbf_luma || chroma) begin
      if (qp_delta_enabled && !x.s.qp_coded) begin
        x = bin_start(x, EQpAbs, KindRegular, 8'd38);
      end else begin
        x = x.s.cbf_luma ? k_res_luma : k_res_after;
      end
    end else begin
      x = k_tu_next;
    end
    return x;
  endfunction

  // The next node is built for every alignment and the alignment only selects,
  // so that the add in front of it stays out of the node's own decisions.
  function automatic step_t tu_next(input step_t x);
    logic [8:0] following;
    logic [8:0] total;
    logic [1:0] aligned;
    step_t      node [4];
    following = {1'b0, x.s.tu} + (9'd1 << {x.s.tu_level, 1'b0});
    total = 9'd1 << {{1'b0, x.s.level} + 3'd1, 1'b0};
    for (int a = 0; a < 4; a++) begin
      node[a] = tnode_deep(x, following[7:0], 3'(a), ({1'b0, x.s.level} + 3'd1) - 3'(a));
    end
    if (following[1:0] != 2'd0) begin
      aligned = 2'd0;
    end else if (following[3:2] != 2'd0) begin
      aligned = 2'd1;
    end else if (following[5:4] != 2'd0) begin
      aligned = 2'd2;
    end else begin
      aligned = 2'd3;
    end
    if (aligned > x.s.level) begin
      aligned = x.s.level;
    end
    if (following == total) begin
      x = k_cu_end[0];
    end else begin
      x = node[aligned];
    end
    return x;
  endfunction

  // CODING UNIT
  function automatic step_t tree_root(input step_t x);
    x = go(x, GoTreeRoot);
    return x;
  endfunction

  function automatic step_t tree_root_full(input step_t x);
    x.s.cbf_cb = 5'd0;
    x.s.cbf_cr = 5'd0;
    x = tnode_enter(x, 8'd0, {1'b0, x.s.level} + 3'd1, 3'd0);
    return x;
  endfunction

  function automatic step_t intra_after_part(input step_t x);
    logic [2:0] size_log2;
    size_log2 = {1'b0, x.s.level} + 3'd3;
    x.s.unit = 2'd0;
    if (x.s.part == 3'd0 && pcm_enabled && size_log2 >= pcm_min_log2 && size_log2 <= pcm_max_log2) begin
      x = bin_start(x, EPcmFlag, KindTerminate, 8'd0);
    end else begin
      x = bin_start(x, EPrevIntra, KindRegular, 8'd14);
    end
    return x;
  endfunction

  function automatic step_t cu_after_pred(input step_t x);
    if (!x.s.cu_intra || x.s.level == min_level) begin
      x = bin_start(x, EPartMode, KindRegular, 8'd10);
    end else begin
      x.s.part = 3'd0;
      x = intra_after_part(x);
    end
    return x;
  endfunction

  function automatic step_t cu_after_skip(input step_t x);
    if (!intra_slice) begin
      x = bin_start(x, EPredMode, KindRegular, 8'd9);
    end else begin
      x.s.cu_intra = 1'b1;
      x = cu_after_pred(x);
    end
    return x;
  endfunction

  function automatic step_t cu_after_bypass(input step_t x);
    if (!intra_slice) begin
      x = bin_start(x, ESkip, KindRegular, 8'd6 + {6'd0, x.s.skip_inc});
    end else begin
      x = cu_after_skip(x);
    end
    return x;
  endfunction

  function automatic step_t cu_enter(input step_t x, input logic [5:0] z, input logic [1:0] level,
                                     input logic [7:0] near, input logic [8:0] following);
    logic [2:0] cx;
    logic [2:0] cy;
    logic [2:0] qg_mask;
    cx = z_x(z);
    cy = z_y(z);
    qg_mask = 3'((4'd1 << (qg_log2 - 3'd3)) - 4'd1);
    x.s.node = z;
    x.s.level = level;
    x.s.after = following[8] ? 7'd64 : {1'b0, following[7:2]};
    x.s.after_level = following[1:0];
    x.s.cu_bypass = 1'b0;
    x.s.cu_skip = 1'b0;
    x.s.cu_intra = intra_slice;
    x.s.part = 3'd0;
    x.s.unit = 2'd0;
    x.s.merge = 1'b0;
    x.s.mpm_flags = 4'd0;
    x.s.chroma_mode = 3'd4;
    if (qp_delta_enabled && (cx & qg_mask) == 3'd0 && (cy & qg_mask) == 3'd0) begin
      x.s.qp_coded = 1'b0;
      x.qp_reset = 1'b1;
    end
    x.s.skip_inc = {1'b0, near[7] && near[6]} + {1'b0, near[3] && near[2]};
    if (bypass_enabled) begin
      x = bin_start(x, EBypassFlag, KindRegular, 8'd5);
    end else begin
      x = cu_after_bypass(x);
    end
    return x;
  endfunction

  function automatic step_t node_enter(input step_t x, input logic [5:0] z, input logic [1:0] level,
                                       input logic [7:0] near, input logic [8:0] following);
    logic [1:0] depth;
    logic [1:0] inc;
    if (level > min_level) begin
      depth = ctb_level - level;
      inc = {1'b0, near[7] && near[5:4] > depth} + {1'b0, near[3] && near[1:0] > depth};
      x.s.node = z;
      x.s.level = level;
      x = bin_start(x, ESplitCu, KindRegular, 8'd2 + {6'd0, inc});
    end else begin
      x = cu_enter(x, z, level, near, following);
    end
    return x;
  endfunction

  function automatic step_t cu_end(input step_t x, input logic skip);
    x = go(x, skip ? GoCuEnd1 : GoCuEnd0);
    return x;
  endfunction

  function automatic step_t cu_end_full(input step_t x, input logic skip);
    logic [2:0] entry;
    logic [7:0] near;
    entry = {skip, ctb_level - x.s.level};
    x.cu_end = 1'b1;
    x.end_skip = skip;
    x.cu_dc = !x.s.cu_intra;
    x.s.cu_skip = skip;
    if (x.s.after[6]) begin
      x = bin_start(x, EEndSlice, KindTerminate, 8'd0);
    end else begin
      near = neighbours(x.s, x.s.after[5:0], 1'b1, entry, 1'b0);
      x = node_enter(x, x.s.after[5:0], x.s.after_level, near, arrival_after);
    end
    return x;
  endfunction

  // PREDICTION UNITS
  function automatic step_t pu_end(input step_t x);
    if (x.s.cu_skip) begin
      x = cu_end(x, 1'b1);
    end else if (x.s.unit != pu_count(x.s.part)) begin
      x.s.unit = x.s.unit + 2'd1;
      x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
    end else if (x.s.part == 3'd0 && x.s.merge) begin
      x = tree_root(x);
    end else begin
      x = bin_start(x, ERootCbf, KindRegular, 8'd16);
    end
    return x;
  endfunction

  function automatic step_t merge_index(input step_t x);
    if (merge_candidates > 3'd1) begin
      x = bin_start(x, EMergeIdx, KindRegular, 8'd18);
    end else begin
      x = pu_end(x);
    end
    return x;
  endfunction

  function automatic step_t mvd_start(input step_t x);
    if (x.s.list && mvd_l1_zero && x.s.direction == 2'd2) begin
      x = bin_start(x, EMvp, KindRegular, 8'd26);
    end else begin
      x.s.component = 1'b0;
      x = bin_start(x, EMvdGreater0, KindRegular, 8'd36);
    end
    return x;
  endfunction

  function automatic step_t list_start(input step_t x, input logic list);
    x.s.list = list;
    if ((list ? ref_l1_minus1 : ref_l0_minus1) != 4'd0) begin
      x = bin_start(x, ERefIdx, KindRegular, 8'd24);
    end else begin
      x = mvd_start(x);
    end
    return x;
  endfunction

  // the rest of mvd_coding() from a component on
  function automatic step_t mvd_tail(input step_t x, input logic component);
    if (!component && x.s.greater0[0]) begin
      x.s.component = 1'b0;
      if (x.s.greater1[0]) begin
        x = bin_start(x, EMvdAbs, KindBypass, 8'd0);
      end else begin
        x = bin_start(x, EMvdSign, KindBypass, 8'd0);
        x.s.value = 34'd1;
      end
    end else if (x.s.greater0[1]) begin
      x.s.component = 1'b1;
      if (x.s.greater1[1]) begin
        x = bin_start(x, EMvdAbs, KindBypass, 8'd0);
      end else begin
        x = bin_start(x, EMvdSign, KindBypass, 8'd0);
        x.s.value = 34'd1;
      end
    end else begin
      x = bin_start(x, EMvp, KindRegular, 8'd26);
    end
    return x;
  endfunction

  function automatic step_t mvd_greater1(input step_t x);
    if (x.s.greater0[0]) begin
      x.s.component = 1'b0;
      x = bin_start(x, EMvdGreater1, KindRegular, 8'd37);
    end else if (x.s.greater0[1]) begin
      x.s.component = 1'b1;
      x = bin_start(x, EMvdGreater1, KindRegular, 8'd37);
    end else begin
      x = bin_start(x, EMvp, KindRegular, 8'd26);
    end
    return x;
  endfunction

  // SAO
  function automatic step_t sao_from(input step_t x, input logic [1:0] comp);
    if (comp == 2'd0 && sao_luma) begin
      x.s.sao_comp = 2'd0;
      x = bin_start(x, ESaoType, KindRegular, 8'd1);
    end else if (comp <= 2'd1 && sao_chroma) begin
      x.s.sao_comp = 2'd1;
      x = bin_start(x, ESaoType, KindRegular, 8'd1);
    end else if (comp <= 2'd2 && sao_chroma && x.s.sao_type_chroma != 2'd0) begin
      x.s.sao_comp = 2'd2;
      x.s.sao_index = 2'd0;
      x.s.sao_band = x.s.sao_type_chroma == 2'd1;
      x = bin_start(x, ESaoOffset, KindBypass, 8'd0);
    end else begin
      x = go(x, GoCtuTree);
    end
    return x;
  endfunction

  function automatic step_t sao_sign_from(input step_t x, input logic [2:0] index);
    logic       any;
    logic [1:0] first;
    any = 1'b0;
    first = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (3'(k) >= index && x.s.sao_nonzero[k]) begin
        any = 1'b1;
        first = 2'(k);
      end
    end
    if (any) begin
      x.s.sao_index = first;
      x = bin_start(x, ESaoSign, KindBypass, 8'd0);
    end else begin
      x = bin_start(x, ESaoBand, KindBypass, 8'd0);
    end
    return x;
  endfunction

  // CTU
  function automatic step_t ctu_tree(input step_t x, input logic fresh);
    logic [7:0] near;
    near = neighbours(x.s, 6'd0, 1'b0, 3'd0, fresh);
    x = node_enter(x, 6'd0, fresh ? follow_level : root_level, near, fresh ? follow_after : root_after);
    return x;
  endfunction

  function automatic step_t ctu_body(input step_t x, input logic fresh);
    x.s.sao_type_chroma = 2'd0;
    if (sao_luma || sao_chroma) begin
      if (x.s.sao_left_ok) begin
        x = bin_start(x, ESaoMergeLeft, KindRegular, 8'd0);
      end else if (x.s.sao_up_ok) begin
        x = bin_start(x, ESaoMergeUp, KindRegular, 8'd0);
      end else begin
        x.s.sao_comp = sao_luma ? 2'd0 : 2'd1;
        x = bin_start(x, ESaoType, KindRegular, 8'd1);
      end
    end else begin
      x = ctu_tree(x, fresh);
    end
    return x;
  endfunction

  // CODED NEIGHBOURS OF THE NEXT SUB-BLOCK
  // The right and below flags of every sub-block are laid out by the index
  // that follows it, so the index selects them without the scan table in front.
  always_comb begin
    logic [3:0] width;
    logic [5:0] place;
    width = 4'd1 << cur.res_level;
    right_by_sub = 64'd0;
    below_by_sub = 64'd0;
    for (int j = 1; j < 64; j++) begin
      place = sub_place(cur.res_level, cur.scan, 6'(j - 1));
      right_by_sub[j] = ({1'b0, place[2:0]} + 4'd1 < width) && coded_now[{place[5:3], place[2:0] + 3'd1}];
      below_by_sub[j] = ({1'b0, place[5:3]} + 4'd1 < width) && coded_now[{place[5:3] + 3'd1, place[2:0]}];
    end
    first_sig_base = sig_context(cur.res_level, cur.comp, cur.scan, 3'd0, 3'd0, 2'd0, 4'd15);
  end

  // The first sig_coeff_flag of a residual depends on the last position only
  // through its place in the sub-block and whether the sub-block is the first,
  // so its contexts are laid out by those two and the position selects one.
  always_comb begin
    for (int outer = 0; outer < 2; outer++) begin
      for (int place = 0; place < 16; place++) begin
        body_sig[outer][place] = sig_context(cur.res_level, cur.comp, cur.scan, {2'd0, outer[0]}, 3'd0, 2'd0,
                                             place_before(cur.scan, 4'(place)));
      end
    end
  end

  // BIN COUNT LIMITS
  // The limits of the short binarizations are laid out by bin_count, so the
  // one-hot count selects them without an add and a compare.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      last_more[k] = 6'(k) + 6'd1 < {3'd0, cur.res_level, 1'b1} + 6'd2;
      merge_more[k] = 6'(k) + 6'd1 < {3'd0, merge_candidates} - 6'd1;
    end
  end

  // CONTINUATIONS
  // Built once a cycle from the current state, independent of the bin value.

  always_comb begin
    base.s = cur;
    base.special = SpecNone;
    base.code = 4'd0;
    base.detail = 34'd0;
    base.cu_end = 1'b0;
    base.cu_dc = 1'b0;
    base.block = 1'b0;
    base.block_value = 5'd0;
    base.sub_clear = 1'b0;
    base.sub_set = 1'b0;
    base.end_skip = 1'b0;
    base.qp_reset = 1'b0;
    base.go = 16'd0;
  end

  always_comb begin
    k_cu_end[0] = cu_end_full(base, 1'b0);
    k_cu_end[1] = cu_end_full(base, 1'b1);
  end

  always_comb begin
    k_tu_next = tu_next(base);
  end

  always_comb begin
    step_t t;
    t = base;
    if (cur.elem < ESkipTransform || cur.elem > ERemaining) begin
      t.s.comp = 2'd0;
    end
    k_res_after = residual_after(t);
  end

  always_comb begin
    k_res_luma = residual_start(base, 2'd0, cur.tu_level[1:0]);
  end

  always_comb begin
    step_t t;
    for (int luma = 0; luma < 2; luma++) begin
      t = base;
      t.s.cbf_luma = luma[0];
      k_tu_body[luma] = tu_body_full(t);
    end
  end

  always_comb begin
    k_tree_root = tree_root_full(base);
  end

  always_comb begin
    step_t t;
    for (int flags = 0; flags < 4; flags++) begin
      t = base;
      t.s.cbf_cb[cur.tu_depth] = flags[1];
      t.s.cbf_cr[cur.tu_depth] = flags[0];
      k_child[flags] = tnode_deep(t, cur.tu, cur.tu_level - 3'd1, cur.tu_depth + 3'd1);
    end
  end

  always_comb begin
    k_sub_end = sub_next(base);
  end

  always_comb begin
    logic [7:0] near;
    near = neighbours(cur, cur.node, 1'b0, 3'd0, 1'b0);
    k_split[0] = cu_enter(base, cur.node, cur.level, near, split_after[0]);
    k_split[1] = node_enter(base, cur.node, cur.level - 2'd1, near, split_after[1]);
  end

  always_comb begin
    k_ctu_tree = ctu_tree(base, 1'b0);
  end

  always_comb begin
    step_t t;
    t = base;
    t.s.ctb_x = follow_x;
    t.s.ctb_y = follow_y;
    t.s.addr = follow_addr;
    t.s.count = follow_count;
    t.s.left_ok = follow_left_ok;
    t.s.up_ok = follow_up_ok;
    t.s.sao_left_ok = follow_sao_left;
    t.s.sao_up_ok = follow_sao_up;
    t.s.cols = follow_cols;
    t.s.rows = follow_rows;
    t.s.has_pcm = 1'b0;
    k_ctu_next = ctu_body(t, 1'b1);
  end

  always_comb begin
    k_sig_next = sig_context(cur.res_level, cur.comp, cur.scan, cur.sub_x, cur.sub_y, cur.prev_csbf,
                             scan4(cur.scan, cur.pos - 4'd1));
    k_sig_first = sig_context(cur.res_level, cur.comp, cur.scan, cur.sub_x, cur.sub_y, cur.prev_csbf,
                              scan4(cur.scan, 4'd15));
  end

  // STEP
  step_t step [2];

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      step_t x;
      state_t s;
      logic b;
      step_t out;
      logic finished;
      logic y;
      logic sign_coded;
      logic [1:0] kind;
      logic [4:0] sao_limit;
      logic done;
      logic [4:0] result;
      logic [33:0] magnitude;
      logic [33:0] sum;
      logic [3:0] prefix;
      logic [4:0] bits;
      logic [4:0] sig_total;
      logic [1:0] next_ctx;
      logic [3:0] g_count;
      logic [3:0] g_limit;
      logic [33:0] level_value;
      logic [5:0] length;
      logic [33:0] level_base;
      logic [33:0] level_limit;
      logic [33:0] total;
      logic [5:0]  rice_bound;
      logic        over;
      logic [33:0] over_detail;
      b = value[0];
      s = cur;
      x.s = cur;
      x.special = SpecNone;
      x.code = 4'd0;
      x.detail = 34'd0;
      x.cu_end = 1'b0;
      x.cu_dc = 1'b0;
      x.block = 1'b0;
      x.block_value = 5'd0;
      x.sub_clear = 1'b0;
      x.sub_set = 1'b0;
      x.end_skip = 1'b0;
      x.qp_reset = 1'b0;
      x.go = 16'd0;
      finished = '0;
      y = '0;
      sign_coded = '0;
      kind = '0;
      sao_limit = '0;
      done = '0;
      result = '0;
      magnitude = '0;
      sum = '0;
      prefix = '0;
      bits = '0;
      sig_total = '0;
      next_ctx = '0;
      g_count = '0;
      g_limit = '0;
      level_value = '0;
      length = '0;
      level_base = '0;
      level_limit = '0;
      total = '0;
      rice_bound = (6'd3 << cur.rice) - ((cur.coeff >= 4'd8) ? 6'd1 : (cur.coeff == cur.greater1_first) ? 6'd3 : 6'd2);
      over = 1'b0;
      over_detail = '0;
      case (s.elem)
        // SAO
        ESaoMergeLeft: begin
          if (b) begin
            x = go(x, GoCtuTree);
          end else if (s.sao_up_ok) begin
            x = bin_start(x, ESaoMergeUp, KindRegular, 8'd0);
          end else begin
            x = sao_from(x, 2'd0);
          end
        end
        ESaoMergeUp: begin
          if (b) begin
            x = go(x, GoCtuTree);
          end else begin
            x = sao_from(x, 2'd0);
          end
        end
        ESaoType: begin
          if (s.bin_hot[0] && b) begin
            x = bin_more(x, KindBypass, 8'd0);
          end else begin
            kind = (s.bin_hot[0]) ? 2'd0 : (b ? 2'd2 : 2'd1);
            if (s.sao_comp == 2'd1) begin
              x.s.sao_type_chroma = kind;
            end
            if (kind == 2'd0) begin
              x = sao_from(x, s.sao_comp + 2'd1);
            end else begin
              x.s.sao_index = 2'd0;
              x.s.sao_band = kind == 2'd1;
              x = bin_start(x, ESaoOffset, KindBypass, 8'd0);
            end
          end
        end
        ESaoOffset: begin
          sao_limit = (s.sao_comp == 2'd0) ? sao_luma_max : sao_chroma_max;
          if (b && s.bin_count + 6'd1 < {1'b0, sao_limit}) begin
            x = bin_more(x, KindBypass, 8'd0);
          end else begin
            x.s.sao_nonzero[s.sao_index] = (!s.bin_hot[0]) || b;
            if (s.sao_index != 2'd3) begin
              x.s.sao_index = s.sao_index + 2'd1;
              x = bin_start(x, ESaoOffset, KindBypass, 8'd0);
            end else if (s.sao_band) begin
              x = sao_sign_from(x, 3'd0);
            end else if (s.sao_comp != 2'd2) begin
              x = bin_start(x, ESaoClass, KindBypass, 8'd0);
            end else begin
              x = sao_from(x, 2'd3);
            end
          end
        end
        ESaoSign: begin
          x = sao_sign_from(x, {1'b0, s.sao_index} + 3'd1);
        end
        ESaoBand: begin
          if (!s.bin_hot[4]) begin
            x = bin_more(x, KindBypass, 8'd0);
          end else begin
            x = sao_from(x, s.sao_comp + 2'd1);
          end
        end
        ESaoClass: begin
          if (s.bin_hot[0]) begin
            x = bin_more(x, KindBypass, 8'd0);
          end else begin
            x = sao_from(x, s.sao_comp + 2'd1);
          end
        end

        // CODING QUADTREE AND CODING UNIT
        ESplitCu: begin
          x = k_split[value];
        end
        EBypassFlag: begin
          x.s.cu_bypass = b;
          x = cu_after_bypass(x);
        end
        ESkip: begin
          if (b) begin
            x.s.cu_skip = 1'b1;
            x.s.cu_intra = 1'b0;
            x = merge_index(x);
          end else begin
            x = cu_after_skip(x);
          end
        end
        EPredMode: begin
          x.s.cu_intra = b;
          x = cu_after_pred(x);
        end
        EPartMode: begin
          if (s.cu_intra) begin
            x.s.part = b ? 3'd0 : 3'd3;
            x = intra_after_part(x);
          end else if (s.bin_hot[0]) begin
            if (b) begin
              x.s.part = 3'd0;
              x.s.unit = 2'd0;
              x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
            end else begin
              x = bin_more(x, KindRegular, 8'd11);
            end
          end else if (s.bin_hot[1]) begin
            if (s.level == min_level) begin
              if (b || s.level == 2'd0) begin
                x.s.part = b ? 3'd1 : 3'd2;
                x.s.unit = 2'd0;
                x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
              end else begin
                x = bin_more(x, KindRegular, 8'd12);
              end
            end else if (amp_enabled) begin
              x.s.value = {33'd0, b};
              x = bin_more(x, KindRegular, 8'd13);
            end else begin
              x.s.part = b ? 3'd1 : 3'd2;
              x.s.unit = 2'd0;
              x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
            end
          end else if (s.bin_hot[2]) begin
            if (s.level == min_level) begin
              x.s.part = b ? 3'd2 : 3'd3;
              x.s.unit = 2'd0;
              x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
            end else if (b) begin
              x.s.part = s.value[0] ? 3'd1 : 3'd2;
              x.s.unit = 2'd0;
              x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
            end else begin
              x = bin_more(x, KindBypass, 8'd0);
            end
          end else begin
            x.s.part = s.value[0] ? (b ? 3'd5 : 3'd4) : (b ? 3'd7 : 3'd6);
            x.s.unit = 2'd0;
            x = bin_start(x, EMergeFlag, KindRegular, 8'd17);
          end
        end
        EPcmFlag: begin
          if (b) begin
            x.special = SpecPcm;
            x.s.has_pcm = 1'b1;
            x = cu_end(x, 1'b0);
          end else begin
            x = bin_start(x, EPrevIntra, KindRegular, 8'd14);
          end
        end
        EPrevIntra: begin
          x.s.mpm_flags[s.unit] = b;
          if (s.unit != pu_count(s.part)) begin
            x.s.unit = s.unit + 2'd1;
            x = bin_start(x, EPrevIntra, KindRegular, 8'd14);
          end else begin
            x.s.unit = 2'd0;
            x = bin_start(x, x.s.mpm_flags[0] ? EMpmIdx : ERemIntra, KindBypass, 8'd0);
          end
        end
        EMpmIdx, ERemIntra: begin
          if (s.elem == EMpmIdx) begin
            done = !b || s.bin_hot[1];
            result = 5'(s.bin_count) + {4'd0, b};
          end else begin
            done = s.bin_hot[4];
            result = {s.value[3:0], b};
          end
          if (!done) begin
            x.s.value = {29'd0, result};
            x = bin_more(x, KindBypass, 8'd0);
          end else begin
            x.block = 1'b1;
            x.block_value = result;
            if (s.unit != pu_count(s.part)) begin
              x.s.unit = s.unit + 2'd1;
              x = bin_start(x, s.mpm_flags[s.unit + 2'd1] ? EMpmIdx : ERemIntra, KindBypass, 8'd0);
            end else begin
              x = bin_start(x, EChroma, KindRegular, 8'd15);
            end
          end
        end
        EChroma: begin
          if (s.bin_hot[0] && !b) begin
            x.s.chroma_mode = 3'd4;
            x = tree_root(x);
          end else if (!s.bin_hot[2]) begin
            x.s.value = {s.value[32:0], b};
            x = bin_more(x, KindBypass, 8'd0);
            if (s.bin_hot[0]) begin
              x.s.value = 34'd0;
            end
          end else begin
            x.s.chroma_mode = {1'b0, s.value[0], b};
            x = tree_root(x);
          end
        end

        // PREDICTION UNIT
        EMergeFlag: begin
          x.s.merge = b;
          if (b) begin
            x = merge_index(x);
          end else if (b_slice) begin
            x = bin_start(x, EInterDir, KindRegular,
                          (s.level == 2'd0 && (s.part == 3'd1 || s.part == 3'd2)) ? 8'd23
                                                                             : 8'd19 + {6'd0, ctb_level - s.level});
          end else begin
            x.s.direction = 2'd0;
            x = list_start(x, 1'b0);
          end
        end
        EMergeIdx: begin
          if (b && (s.bin_hot & merge_more) != 8'd0) begin
            x = bin_more(x, KindBypass, 8'd0);
          end else begin
            x = pu_end(x);
          end
        end
        EInterDir: begin
          if (s.bin_hot[0] && s.ctx != 8'd23) begin
            if (b) begin
              x.s.direction = 2'd2;
              x = list_start(x, 1'b0);
            end else begin
              x = bin_more(x, KindRegular, 8'd23);
            end
          end else begin
            x.s.direction = {1'b0, b};
            x = list_start(x, b);
          end
        end
        ERefIdx: begin
          if (b && s.bin_count + 6'd1 < {2'd0, s.list ? ref_l1_minus1 : ref_l0_minus1}) begin
            if (s.bin_hot[0]) begin
              x = bin_more(x, KindRegular, 8'd25);
            end else begin
              x = bin_more(x, KindBypass, 8'd0);
            end
          end else begin
            x = mvd_start(x);
          end
        end
        EMvdGreater0: begin
          x.s.greater0[s.component] = b;
          x.s.greater1[s.component] = 1'b0;
          if (!s.component) begin
            x.s.component = 1'b1;
            x = bin_start(x, EMvdGreater0, KindRegular, 8'd36);
          end else begin
            x = mvd_greater1(x);
          end
        end
        EMvdGreater1: begin
          x.s.greater1[s.component] = b;
          if (!s.component && s.greater0[1]) begin
            x.s.component = 1'b1;
            x = bin_start(x, EMvdGreater1, KindRegular, 8'd37);
          end else begin
            x = mvd_tail(x, 1'b0);
          end
        end
        EMvdAbs: begin
          // Exp-Golomb order 1: prefix in bin_count, suffix length in suffix
          if (!s.in_suffix) begin
            if (b) begin
              x = bin_more(x, KindBypass, 8'd0);
            end else begin
              // abs_mvd_greater1_flag + abs_mvd_minus2 is 2^(k+1) plus the k+1 suffix
              // bits, so a marker bit is shifted in ahead of them and no adder is needed.
              // A marker that would pass bit 33 saturates the value at all ones.
              x.s.in_suffix = 1'b1;
              x.s.suffix = s.bin_count + 6'd1;
              x.s.value = (s.bin_count >= 6'd33) ? 34'h3ffffffff : 34'd1;
              x.s.kind = KindBypass;
            end
          end else begin
            if (s.value != 34'h3ffffffff) begin
              x.s.value = {s.value[32:0], b};
            end
            x.s.suffix = s.suffix - 6'd1;
            if (s.suffix == 6'd1) begin
              x = bin_start(x, EMvdSign, KindBypass, 8'd0);
              x.s.value = (s.value == 34'h3ffffffff) ? 34'h3ffffffff : {s.value[32:0], b};
            end
          end
        end
        EMvdSign: begin
          if (s.value > 34'd32768 || (s.value == 34'd32768 && !b)) begin
            x = violate(x, 4'd5, signed_detail(s.value, b));
          end else if (!s.component) begin
            x = mvd_tail(x, 1'b1);
          end else begin
            x = bin_start(x, EMvp, KindRegular, 8'd26);
          end
        end
        EMvp: begin
          if (!s.list && s.direction == 2'd2) begin
            x = list_start(x, 1'b1);
          end else begin
            x = pu_end(x);
          end
        end
        ERootCbf: begin
          if (b) begin
            x = tree_root(x);
          end else begin
            x = cu_end(x, 1'b0);
          end
        end

        // TRANSFORM TREE
        ESplitTu: begin
          x.s.tu_split = b;
          x = tnode_after_split(x);
        end
        ECbfCb: begin
          x.s.cbf_cb[s.tu_depth] = b;
          x = tnode_after_cb(x);
        end
        ECbfCr: begin
          x.s.cbf_cr[s.tu_depth] = b;
          x = tnode_after_cr(x);
        end
        ECbfLuma: begin
          x.s.cbf_luma = b;
          x = tu_body(x);
        end
        EQpAbs: begin
          finished = 1'b0;
          magnitude = 34'd0;
          if (s.kind == KindRegular) begin
            if (b && !s.bin_hot[4]) begin
              x = bin_more(x, KindRegular, 8'd39);
            end else if (b) begin
              x = bin_more(x, KindBypass, 8'd0);
              x.s.bin_count = 6'd0;
              x.s.bin_hot = 8'd1;
              x.s.value = 34'd5;
            end else begin
              finished = 1'b1;
              magnitude = 34'(s.bin_count);
            end
          end else if (!s.in_suffix) begin
            if (b) begin
              x = bin_more(x, KindBypass, 8'd0);
            end else if (s.bin_hot[0]) begin
              finished = 1'b1;
              magnitude = 34'd5;
            end else begin
              // the magnitude is 2^k + 4 plus the k suffix bits: a marker bit goes in
              // ahead of them and the 4 is added with the last bit. A marker that
              // would pass bit 33 saturates the value at all ones.
              x.s.in_suffix = 1'b1;
              x.s.suffix = s.bin_count;
              x.s.value = (s.bin_count >= 6'd33) ? 34'h3ffffffff : 34'd1;
            end
          end else begin
            sum = (&s.value) ? 34'h3ffffffff : {s.value[32:0], b};
            x.s.value = sum;
            x.s.suffix = s.suffix - 6'd1;
            if (s.suffix == 6'd1) begin
              finished = 1'b1;
              magnitude = (&s.value) ? 34'h3ffffffff : sum + 34'd4;
            end
          end
          if (finished) begin
            x.s.qp_coded = 1'b1;
            // a suffix magnitude is at least 5, so only the prefix can end at zero
            if ((s.kind == KindRegular) ? (!s.bin_hot[0]) : 1'b1) begin
              x = bin_start(x, EQpSign, KindBypass, 8'd0);
              x.s.value = magnitude;
            end else begin
              x = tu_residuals(x);
            end
          end
        end
        EQpSign: begin
          if (s.value > {28'd0, b ? qp_limit_low : qp_limit_high}) begin
            x = violate(x, 4'd4, signed_detail(s.value, b));
          end else begin
            x = tu_residuals(x);
          end
        end

        // RESIDUAL CODING
        ESkipTransform: begin
          x = bin_start(x, ELastXPrefix, KindRegular, last_context(1'b0, s.res_level, s.comp, 6'd0));
        end
        ELastXPrefix, ELastYPrefix: begin
          y = s.elem == ELastYPrefix;
          prefix = 4'(s.bin_count) + {3'd0, b};
          if (b && (s.bin_hot & last_more) != 8'd0) begin
            x = bin_more(x, KindRegular, last_context(y, s.res_level, s.comp, s.bin_count + 6'd1));
          end else if (!y) begin
            x.s.last_x_prefix = prefix;
            x = bin_start(x, ELastYPrefix, KindRegular, last_context(1'b1, s.res_level, s.comp, 6'd0));
          end else begin
            x.s.last_y_prefix = prefix;
            if (s.last_x_prefix > 4'd3) begin
              x = bin_start(x, ELastXSuffix, KindBypass, 8'd0);
              x.s.suffix = {2'd0, (s.last_x_prefix >> 1) - 4'd1};
            end else if (prefix > 4'd3) begin
              x.s.last_x = {1'b0, s.last_x_prefix};
              x = bin_start(x, ELastYSuffix, KindBypass, 8'd0);
              x.s.suffix = {2'd0, (prefix >> 1) - 4'd1};
            end else begin
              // both prefixes are below 4 here, so their upper bits go in as constants
              x = residual_body(x, {3'd0, s.last_x_prefix[1:0]}, {3'd0, prefix[1:0]});
            end
          end
        end
        ELastXSuffix: begin
          bits = {s.value[3:0], b};
          if (s.suffix != 6'd1) begin
            x.s.value = {29'd0, bits};
            x.s.suffix = s.suffix - 6'd1;
            x.s.bin_count = s.bin_count + 6'd1;
            x.s.bin_hot = {s.bin_hot[6:0], 1'b0};
          end else begin
            x.s.last_x = last_value(s.last_x_prefix, bits);
            if (s.last_y_prefix > 4'd3) begin
              x = bin_start(x, ELastYSuffix, KindBypass, 8'd0);
              x.s.suffix = {2'd0, (s.last_y_prefix >> 1) - 4'd1};
            end else begin
              x = residual_body(x, last_value(s.last_x_prefix, bits), {3'd0, s.last_y_prefix[1:0]});
            end
          end
        end
        ELastYSuffix: begin
          bits = {s.value[3:0], b};
          if (s.suffix != 6'd1) begin
            x.s.value = {29'd0, bits};
            x.s.suffix = s.suffix - 6'd1;
            x.s.bin_count = s.bin_count + 6'd1;
            x.s.bin_hot = {s.bin_hot[6:0], 1'b0};
          end else begin
            x = residual_body(x, s.last_x, last_value(s.last_y_prefix, bits));
          end
        end
        ECodedSub: begin
          if (b) begin
            x.sub_set = 1'b1;
            x = bin_start(x, ESig, KindRegular, k_sig_first);
          end else begin
            x = sub_end(x, 1'b0);
          end
        end
        ESig: begin
          sig_total = s.sig_count + {4'd0, b};
          if (b) begin
            x.s.sig_low = s.pos;
            if (s.sig_count == 5'd0) begin
              x.s.sig_high = s.pos;
            end
          end
          x.s.sig_count = sig_total;
          if (s.pos != 4'd0) begin
            if (s.pos == 4'd1 && s.infer_dc && sig_total == 5'd0) begin
              x.s.sig_count = 5'd1;
              x.s.sig_high = 4'd0;
              x.s.sig_low = 4'd0;
              x.s.pos = 4'd0;
              x = greater1_start(x);
            end else begin
              x.s.pos = s.pos - 4'd1;
              x = bin_start(x, ESig, KindRegular, k_sig_next);
            end
          end else if (sig_total != 5'd0) begin
            x = greater1_start(x);
          end else begin
            x = sub_end(x, 1'b0);
          end
        end
        EGreater1: begin
          x.s.greater1_flags[s.greater1_count[2:0]] = b;
          if (b && !s.greater1_found) begin
            x.s.greater1_first = s.greater1_count;
          end
          x.s.greater1_found = s.greater1_found || b;
          next_ctx = b ? 2'd0 : ((s.greater1_ctx != 2'd0 && s.greater1_ctx != 2'd3) ? s.greater1_ctx + 2'd1 : s.greater1_ctx);
          x.s.greater1_ctx = next_ctx;
          g_count = s.greater1_count + 4'd1;
          x.s.greater1_count = g_count;
          g_limit = (s.sig_count > 5'd8) ? 4'd8 : s.sig_count[3:0];
          if (g_count != g_limit) begin
            x = bin_start(x, EGreater1, KindRegular,
                          8'd124 + {4'd0, s.ctx_set, next_ctx} + ((s.comp != 2'd0) ? 8'd16 : 8'd0));
          end else if (s.greater1_found || b) begin
            x = bin_start(x, EGreater2, KindRegular, 8'd148 + {6'd0, s.ctx_set} + ((s.comp != 2'd0) ? 8'd4 : 8'd0));
          end else begin
            x = sign_start(x, 1'b0);
          end
        end
        EGreater2: begin
          x = sign_start(x, b);
        end
        ESign: begin
          x.s.signs[s.coeff] = b;
          if ({1'b0, s.coeff} + 5'd1 != sign_total_q) begin
            x.s.coeff = s.coeff + 4'd1;
          end else begin
            x = remaining_next(x);
          end
        end
        ERemaining: begin
          finished = 1'b0;
          level_value = 34'd0;
          if (!s.in_suffix) begin
            if (b) begin
              if (s.bin_count == 6'd31) begin
                x = violate(x, 4'd6, 34'd32);
              end else begin
                x = bin_more(x, KindBypass, 8'd0);
              end
            end else begin
              length = ((s.bin_hot[3:0] != 4'd0)) ? {3'd0, s.rice} : s.bin_count - 6'd3 + {3'd0, s.rice};
              if ((s.bin_hot[3:0] != 4'd0) && s.rice == 3'd0) begin
                // a prefix below 4 with rice 0 ends the level, which stays far below the limit
                level_base = (s.coeff >= 4'd8) ? 34'd1 : ((s.coeff == s.greater1_first) ? 34'd3 : 34'd2);
                total = 34'(s.bin_count) + level_base;
                if (total > 34'd3 && s.rice != 3'd4) begin
                  x.s.rice = s.rice + 3'd1;
                end
                x.s.remaining[s.coeff] = 1'b0;
                x = remaining_next(x);
              end else begin
                // The suffix is shifted in behind the prefix value, or for an Exp-Golomb
                // suffix behind a marker bit, so that the level is assembled bit by bit.
                // The Exp-Golomb part's 2^(rice + 1) is added one bit before the last
                // rice + 1 bits, or into the marker when the prefix is 4, so the last
                // bin needs no adder. A prefix of at most 31 keeps the level below 2^34.
                x.s.in_suffix = 1'b1;
                x.s.suffix = length;
                x.s.value = (s.bin_hot[3:0] != 4'd0) ? 34'(s.bin_count) : (s.bin_hot[4] ? 34'd2 : 34'd1);
              end
            end
          end else begin
            x.s.value = (s.suffix == {3'd0, s.rice} + 6'd2) ? {s.value[32:0], b} + 34'd1 : {s.value[32:0], b};
            x.s.suffix = s.suffix - 6'd1;
            if (s.suffix == 6'd1) begin
              finished = 1'b1;
              level_value = {s.value[32:0], b};
            end
          end
          if (finished) begin
            level_base = (s.coeff >= 4'd8) ? 34'd1 : ((s.coeff == s.greater1_first) ? 34'd3 : 34'd2);
            total = level_value + level_base;
            sign_coded = !(sign_hidden && {1'b0, s.coeff} == s.sig_count - 5'd1);
            // total above 32768 compared on the level before its base, which is the same test
            // without the saturating add in the path
            level_limit = 34'd32768 - level_base;
            // The walk goes on past a level over the limit and the violation is laid
            // over the result, so that the compare does not steer the next state.
            over = level_value > level_limit || (level_value == level_limit && sign_coded && !s.signs[s.coeff]);
            over_detail = signed_detail(total, s.signs[s.coeff]);
            // the add of the base is left out of the test by moving the base to the bound
            if (level_value > {28'd0, rice_bound} && s.rice != 3'd4) begin
              x.s.rice = s.rice + 3'd1;
            end
            x.s.remaining[s.coeff] = 1'b0;
            x = remaining_next(x);
          end
        end

        // END OF CTU
        EEndSlice: begin
          if (b) begin
            x.special = SpecSliceEnd;
          end else if (picture_last) begin
            x = violate(x, 4'd7, 34'd0);
          end else if (tiles_enabled && tile_last) begin
            x = bin_start(x, EEndSubset, KindTerminate, 8'd0);
          end else begin
            x = go(x, GoCtuNext);
          end
        end
        EEndSubset: begin
          if (b) begin
            x.special = SpecSubsetEnd;
          end else begin
            x = violate(x, 4'd1, 34'd0);
          end
        end
        default: begin
        end
      endcase

      // continuation, with the fields that this bin changed on the way
      out = x;
      if (x.go != 16'd0) begin
        unique case (1'b1)
          x.go[GoCtuTree[3:0]]:    out = k_ctu_tree;
          x.go[GoCtuNext[3:0]]:    out = k_ctu_next;
          x.go[GoCuEnd0[3:0]]:     out = k_cu_end[0];
          x.go[GoCuEnd1[3:0]]:     out = k_cu_end[1];
          x.go[GoTreeRoot[3:0]]:   out = k_tree_root;
          x.go[GoTuBody0[3:0]]:    out = k_tu_body[0];
          x.go[GoTuBody1[3:0]]:    out = k_tu_body[1];
          x.go[GoResLuma[3:0]]:    out = k_res_luma;
          x.go[GoResAfter[3:0]]:   out = k_res_after;
          x.go[GoSubEnd[3:0]],
          x.go[GoSubSkipped[3:0]]: out = k_sub_end;
          x.go[12]:                out = k_child[0];
          x.go[13]:                out = k_child[1];
          x.go[14]:                out = k_child[2];
          default:                 out = k_child[3];
        endcase
        out.s.qp_coded = out.qp_reset ? 1'b0 : x.s.qp_coded;
        out.s.has_pcm = x.go[GoCtuNext[3:0]] ? 1'b0 : x.s.has_pcm;
        if (x.go[GoTreeRoot[3:0]]) begin
          out.s.chroma_mode = x.s.chroma_mode;
        end
        if (x.go[GoSubSkipped[3:0]]) begin
          out.s.greater1_seen = cur.greater1_seen;
          out.s.ctx_set = out.s.ctx_set - {1'b0, cur.greater1_found} + {1'b0, cur.greater1_seen};
        end
        if (x.special == SpecPcm) begin
          out.special = SpecPcm;
          out.cu_dc = 1'b1;
        end
      end
      if (over) begin
        out = violate(out, 4'd6, over_detail);
        out.cu_end = 1'b0;
        out.cu_dc = 1'b0;
        out.block = 1'b0;
        out.sub_clear = 1'b0;
        out.sub_set = 1'b0;
        out.end_skip = 1'b0;
        out.qp_reset = 1'b0;
      end
      step[value] = out;
    end
  end

  // CONTROL
  typedef enum logic [4:0] {
    MIdle,
    MVerdict,
    MSetup,
    MInit,
    MStartWait,
    MStart,
    MEngine,
    MRun,
    MPcmAlign,
    MPcmData,
    MEndAlign,
    MTrail,
    MFinish,
    MSubAlign,
    MSubWait,
    MSubFetch,
    MViolation,
    MSkip
  } mode_t;

  mode_t       mode;
  logic        phase_a;           // first cycle of a regular bin
  logic        first_engine;      // the engine start of the segment
  logic        primed;            // the first bin's context read went out before the engine start
  logic        decoding;          // inside the decode span of the segment
  logic [7:0]  cand_ctx [2];      // contexts of the bin after a regular bin, for both values
  logic        cand_read [2];
  logic [4:0]  count_step;
  logic [17:0] divide_rest;
  logic [8:0]  divide_quotient;
  logic [17:0] product;
  logic [13:0] pcm_left;
  logic [14:0] pcm_rest;          // pcm_left less the bits on offer, negative on the last cycle
  logic        pcm_last;
  logic [1:0]  pcm_level;
  logic [6:0]  sub_timer;
  logic [3:0]  pending_code;
  logic [33:0] pending_detail;
  logic        init_saved;        // the saved bank bits hold the initialized contexts
  logic [31:0] seg_position;      // bits consumed in the segment, less the last cycle's
  logic [5:0]  consumed;          // bits consumed in the last cycle
  logic [31:0] position_now;

  // The count takes each cycle's bits a cycle late, so the late consume count
  // only meets a flop. The exact position is rebuilt where a violation reads it.
  assign position_now = seg_position + {26'd0, consumed};

  // bit position reported by an overrun, with the two small counts summed first
  logic [31:0] overrun_position;

  assign overrun_position = seg_position + {25'd0, {1'b0, consumed} + {1'b0, bits_avail}};

  // CTU records
  logic        record_pending;
  logic [15:0] bin_total;
  logic [15:0] bit_total;

  // sub-units
  logic        init_start;
  logic        init_stop;
  logic [7:0]  init_bank;
  logic        init_busy;
  logic        line_prefetch;
  logic [9:0]  line_column;
  logic        line_advance;
  logic        line_flush;
  logic        line_merge;
  logic        line_idle;
  logic        line_room;
  logic [23:0] line_bottom;
  logic        prefetch_due;
  logic        ctu_advance;       // the line store takes a CTU switch a cycle late
  logic [23:0] ctu_bottom;        // bottom entries of the CTU that ended
  logic        ctu_first;         // the CTU that ended starts its tile's row
  logic        line_late;         // the advance of a tile's first CTU waits for its words

  // EXECUTION
  logic        exec;              // a bin of the walk executes this cycle
  logic        taken;             // it fired without an overrun
  logic        ctu_switch;        // it ends the CTU and the next CTU follows
  logic        raw_overrun;       // an engine start or raw read runs past the data
  logic        hold;
  logic        above_wanted;      // the following CTU takes entries from the line store
  step_t       chosen;
  step_t       start_step;        // first bin of a CTU that starts a segment or tile
  logic [2:0]  bin_op;

  always_comb begin
    case (cur.kind)
      KindRegular: bin_op = OpRegular;
      KindBypass:  bin_op = OpBypass;
      default:     bin_op = OpTerminate;
    endcase
  end

  // A CTU record that the stats writer cannot take yet holds the walk, and
  // so does a CTU switch whose above-row entries have not arrived. A CTU with
  // no above neighbour, or in the same column, takes none of them, so its
  // switch waits only for room for the merge and the advance drops the fetch.
  assign above_wanted = follow_up_ok && !follow_same_column;
  assign hold = (record_pending && !rec_ready)
                || (cur.elem == EEndSlice && (line_late || (!(tiles_enabled && tile_last) && !picture_last
                                                            && (above_wanted ? !line_ready : !line_room))))
                || (cur.elem == EEndSubset && line_late);

  // Bypass and terminate steps take the early bin, so the context word and the
  // regular decode stay out of their paths.
  assign chosen = (cur.kind == KindRegular) ? step[bin] : step[bin_early];

  // A CTU switch only follows end_of_slice_segment_flag equal to 0 inside a tile,
  // so it is decoded from the current element and not from the step.
  assign ctu_switch = taken && cur.elem == EEndSlice && !bin_early && !picture_last && !(tiles_enabled && tile_last);
  assign exec = (mode == MRun) && !phase_a && fire;
  assign taken = exec && !overrun;

  // PCM samples left after this cycle's read
  assign pcm_rest = {1'b0, pcm_left} - (bits_end ? 15'd32 : {9'd0, bits_avail});
  assign pcm_last = pcm_rest[14] || pcm_rest == 15'd0;

  // Outside the bin loop the decoder consumes a fixed count, so its overrun is
  // tested here and the bin's late overrun stays out of these paths.
  assign raw_overrun = bits_end && ((mode == MEngine) ? (bits_avail < 6'd9) : (raw_count > bits_avail));

  // READ AFTER A BYPASS OR TERMINATE BIN
  // Bypass and terminate bins execute back to back, so the next regular bin's
  // read is chosen from shallow copies of the element decisions instead of the
  // full step. The continuations they can end in are registered: a bypass run
  // starts after a regular bin or inside its element, so the fields that these
  // contexts depend on were already settled a cycle earlier. The next CTU's
  // first context is built live because the last CU's neighbour entries are
  // written by the bin just before end_of_slice_segment_flag.
  // Each read carries its address in the bank that holds the word (port),
  // so that no bank lookup follows a live address. The registered reads keep
  // the word's number and look its bank bit up when they are used, because
  // the bit can change while they wait.
  typedef struct packed {
    logic       read;
    logic [7:0] word;
    logic [7:0] port;
  } read_t;

  typedef struct packed {
    logic       read;
    logic [7:0] word;
    logic [6:0] index;
  } held_t;

  function automatic read_t read_at(input logic [7:0] ctx);
    read_at.read = 1'b1;
    read_at.word = word_of(ctx);
    read_at.port = port_at(ctx);
  endfunction

  function automatic held_t held_of(input step_t x);
    held_of.read = x.special == SpecNone && x.s.kind == KindRegular;
    held_of.word = word_of(x.s.ctx);
    held_of.index = x.s.ctx[7:1];
  endfunction

  function automatic read_t fresh(input held_t x);
    fresh.read = x.read;
    fresh.word = x.word;
    fresh.port = bank_at[x.index] ? 8'd156 + {1'b0, x.index} : x.word;
  endfunction

  // The first context of a CTU is one of 0 to 14 (SAO, split_cu_flag or the
  // first elements of a CU), so the ports of words 0 to 7 are built from the
  // flops and the context only selects one.
  logic [7:0] start_ports [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      start_ports[w] = bank_current[w] ? 8'd156 + 8'(w) : bank_base + 8'(w);
    end
  end

  held_t held_ctu_tree;
  held_t held_tree_root;
  held_t held_skip_end;
  held_t held_res_luma;
  held_t held_res_after;
  held_t held_sub_end;
  read_t read_ctu_tree;
  read_t read_tree_root;
  read_t read_skip_end;
  read_t read_res_luma;
  read_t read_res_after;
  read_t read_sub_end;
  read_t read_ctu_next;
  read_t fast_read [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ctu_tree <= '0;
      held_tree_root <= '0;
      held_skip_end <= '0;
      held_res_luma <= '0;
      held_res_after <= '0;
      held_sub_end <= '0;
    end else begin
      held_ctu_tree <= held_of(k_ctu_tree);
      held_tree_root <= held_of(k_tree_root);
      held_skip_end <= held_of(k_cu_end[1]);
      held_res_luma <= held_of(k_res_luma);
      held_res_after <= held_of(k_res_after);
      held_sub_end <= held_of(k_sub_end);
    end
  end

  assign read_ctu_tree = fresh(held_ctu_tree);
  assign read_tree_root = fresh(held_tree_root);
  assign read_skip_end = fresh(held_skip_end);
  assign read_res_luma = fresh(held_res_luma);
  assign read_res_after = fresh(held_res_after);
  assign read_sub_end = fresh(held_sub_end);

  always_comb begin
    read_ctu_next.read = k_ctu_next.special == SpecNone && k_ctu_next.s.kind == KindRegular;
    read_ctu_next.word = word_of(k_ctu_next.s.ctx);
    read_ctu_next.port = start_ports[k_ctu_next.s.ctx[3:1]];
  end

  function automatic read_t read_sao(input logic [1:0] comp);
    if ((comp == 2'd0 && sao_luma) || (comp <= 2'd1 && sao_chroma)) begin
      read_sao = read_at(8'd1);
    end else if (comp <= 2'd2 && sao_chroma && cur.sao_type_chroma != 2'd0) begin
      read_sao = '0;
    end else begin
      read_sao = read_ctu_tree;
    end
  endfunction

  function automatic read_t read_pu_end();
    if (cur.cu_skip) begin
      read_pu_end = read_skip_end;
    end else if (cur.unit != pu_count(cur.part)) begin
      read_pu_end = read_at(8'd17);
    end else if (cur.part == 3'd0 && cur.merge) begin
      read_pu_end = read_tree_root;
    end else begin
      read_pu_end = read_at(8'd16);
    end
  endfunction

  // FIRST READ OF THE RESIDUAL BODY
  // The last position's suffix ends a bypass run, so this read follows the
  // last suffix bin in the same cycle. The parts of the word address that
  // depend on the component, size and scan alone are registered, and only a
  // small add of the in-block term follows the position. The residual's
  // fields are set at least four cycles before its last suffix bin.
  logic [7:0] body_word_sig;       // sig_coeff_flag outside the first 4x4 and DC
  logic       body_odd_sig;
  logic [7:0] body_word_first;     // 4x4 blocks and DC
  logic       body_odd_first;
  logic [7:0] body_word_greater1;  // coeff_abs_level_greater1_flag, first context set
  logic [6:0] body_index_sig;      // the same words in a bank, for the bank bits
  logic [6:0] body_index_first;
  logic [6:0] body_index_greater1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_word_sig <= 8'd0;
      body_odd_sig <= 1'b0;
      body_word_first <= 8'd0;
      body_odd_first <= 1'b0;
      body_word_greater1 <= 8'd0;
      body_index_sig <= 7'd0;
      body_index_first <= 7'd0;
      body_index_greater1 <= 7'd0;
    end else begin
      logic [7:0] first;
      logic [7:0] offset;
      logic [7:0] sig;
      logic [7:0] greater1;
      first = (cur.comp == 2'd0) ? 8'd82 : 8'd109;
      if (cur.comp == 2'd0) begin
        offset = (cur.res_level == 2'd1) ? ((cur.scan == 2'd0) ? 8'd9 : 8'd15) : 8'd21;
      end else begin
        offset = (cur.res_level == 2'd1) ? 8'd9 : 8'd12;
      end
      sig = first + offset;
      greater1 = (cur.comp == 2'd0) ? 8'd125 : 8'd141;
      body_word_sig <= word_of(sig);
      body_odd_sig <= first[0] ^ offset[0];
      body_word_first <= word_of(first);
      body_odd_first <= first[0];
      body_word_greater1 <= word_of(greater1);
      body_index_sig <= sig[7:1];
      body_index_first <= first[7:1];
      body_index_greater1 <= greater1[7:1];
    end
  end

  // Bank bits of the eight words from a registered word on. The words above
  // are the only ones that the registers can hold.
  function automatic logic [7:0] body_window(input logic [6:0] index);
    case (index)
      7'd41:   body_window = bank_current[48:41];
      7'd45:   body_window = bank_current[52:45];
      7'd48:   body_window = bank_current[55:48];
      7'd51:   body_window = bank_current[58:51];
      7'd54:   body_window = bank_current[61:54];
      7'd59:   body_window = bank_current[66:59];
      7'd60:   body_window = bank_current[67:60];
      7'd62:   body_window = bank_current[69:62];
      7'd70:   body_window = bank_current[77:70];
      default: body_window = 8'd0;
    endcase
  endfunction

  // port of a registered word and a small offset, with the bank bit selected
  // beside the add
  function automatic logic [7:0] body_port(input logic [7:0] word, input logic [6:0] index, input logic [2:0] distance);
    logic [7:0] window;
    window = body_window(index);
    body_port = window[distance] ? 8'd156 + {1'b0, index} + {5'd0, distance} : word + {5'd0, distance};
  endfunction

  function automatic read_t read_body(input logic [4:0] last_x, input logic [4:0] last_y);
    logic [4:0] column;
    logic [4:0] row;
    logic [3:0] place;
    logic       outer;
    logic [1:0] xp;
    logic [1:0] yp;
    logic [3:0] term;
    logic [7:0] word;
    logic [6:0] index;
    logic       odd;
    column = (cur.scan == 2'd2) ? last_y : last_x;
    row = (cur.scan == 2'd2) ? last_x : last_y;
    place = place_before(cur.scan, {row[1:0], column[1:0]});
    outer = column[4:2] != 3'd0 || row[4:2] != 3'd0;
    xp = place[1:0];
    yp = place[3:2];
    read_body.read = 1'b1;
    if ({row[1:0], column[1:0]} == 4'd0) begin
      read_body.word = body_word_greater1 + ((outer && cur.comp == 2'd0) ? 8'd4 : 8'd0);
      read_body.port = body_port(body_word_greater1, body_index_greater1, (outer && cur.comp == 2'd0) ? 3'd4 : 3'd0);
    end else begin
      // sig_context() with no coded neighbour sub-block, split into a registered
      // word and a term of at most eight
      if (cur.res_level == 2'd0) begin
        case (place)
          4'd0: term = 4'd0;
          4'd1: term = 4'd1;
          4'd2: term = 4'd4;
          4'd3: term = 4'd5;
          4'd4: term = 4'd2;
          4'd5: term = 4'd3;
          4'd6: term = 4'd4;
          4'd7: term = 4'd5;
          4'd8: term = 4'd6;
          4'd9: term = 4'd6;
          4'd12: term = 4'd7;
          4'd13: term = 4'd7;
          default: term = 4'd8;
        endcase
        word = body_word_first;
        index = body_index_first;
        odd = body_odd_first;
      end else if (!outer && place == 4'd0) begin
        term = 4'd0;
        word = body_word_first;
        index = body_index_first;
        odd = body_odd_first;
      end else begin
        case (place)
          4'd0: term = 4'd2;
          4'd1, 4'd2, 4'd4, 4'd5, 4'd8: term = 4'd1;
          default: term = 4'd0;
        endcase
        if (outer && cur.comp == 2'd0) begin
          term = term + 4'd3;
        end
        word = body_word_sig;
        index = body_index_sig;
        odd = body_odd_sig;
      end
      read_body.word = word + {4'd0, 4'(({1'b0, term} + {4'd0, odd}) >> 1)};
      read_body.port = body_port(word, index, 3'(({1'b0, term} + {4'd0, odd}) >> 1));
    end
  endfunction

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      logic        b;
      logic [4:0]  bits;
      logic [15:0] others;
      logic        last;
      b = value[0];
      last = 1'b0;
      bits = {cur.value[3:0], b};
      others = cur.remaining & ~(16'd1 << cur.coeff);
      fast_read[value] = '0;
      case (cur.elem)
        ESaoOffset: begin
          last = !(b && cur.bin_count + 6'd1 < {1'b0, (cur.sao_comp == 2'd0) ? sao_luma_max : sao_chroma_max});
          if (last && cur.sao_index == 2'd3 && !cur.sao_band && cur.sao_comp == 2'd2) begin
            fast_read[value] = read_ctu_tree;
          end
        end
        ESaoBand: begin
          if (cur.bin_hot[4]) begin
            fast_read[value] = read_sao(cur.sao_comp + 2'd1);
          end
        end
        ESaoClass: begin
          if (!cur.bin_hot[0]) begin
            fast_read[value] = read_sao(cur.sao_comp + 2'd1);
          end
        end
        EPartMode: begin
          fast_read[value] = read_at(8'd17);
        end
        EMpmIdx, ERemIntra: begin
          last = (cur.elem == EMpmIdx) ? (!b || cur.bin_hot[1]) : (cur.bin_hot[4]);
          if (last && cur.unit == pu_count(cur.part)) begin
            fast_read[value] = read_at(8'd15);
          end
        end
        EChroma: begin
          if (cur.bin_hot[2]) begin
            fast_read[value] = read_tree_root;
          end
        end
        EMergeIdx: begin
          if (!(b && (cur.bin_hot & merge_more) != 8'd0)) begin
            fast_read[value] = read_pu_end();
          end
        end
        ERefIdx: begin
          if (!(b && cur.bin_count + 6'd1 < {2'd0, cur.list ? ref_l1_minus1 : ref_l0_minus1})) begin
            fast_read[value] = read_at((cur.list && mvd_l1_zero && cur.direction == 2'd2) ? 8'd26 : 8'd36);
          end
        end
        EMvdSign: begin
          if (!(cur.value > 34'd32768 || (cur.value == 34'd32768 && !b)) && !(!cur.component && cur.greater0[1])) begin
            fast_read[value] = read_at(8'd26);
          end
        end
        EQpSign: begin
          if (!(cur.value > {28'd0, b ? qp_limit_low : qp_limit_high})) begin
            fast_read[value] = cur.cbf_luma ? read_res_luma : read_res_after;
          end
        end
        ELastXSuffix: begin
          if (cur.suffix == 6'd1 && !(cur.last_y_prefix > 4'd3)) begin
            fast_read[value] = read_body(last_value(cur.last_x_prefix, bits), {1'b0, cur.last_y_prefix});
          end
        end
        ELastYSuffix: begin
          if (cur.suffix == 6'd1) begin
            fast_read[value] = read_body(cur.last_x, last_value(cur.last_y_prefix, bits));
          end
        end
        ESign: begin
          if ({1'b0, cur.coeff} + 5'd1 == sign_total_q && cur.remaining == 16'd0) begin
            fast_read[value] = read_sub_end;
          end
        end
        ERemaining: begin
          if (!cur.in_suffix) begin
            last = !b && (cur.bin_hot[3:0] != 4'd0) && cur.rice == 3'd0;
          end else begin
            // a level over the limit ends the segment, so the read it issues is never used
            last = cur.suffix == 6'd1;
          end
          if (last && others == 16'd0) begin
            fast_read[value] = read_sub_end;
          end
        end
        EPcmFlag: begin
          if (!b) begin
            fast_read[value] = read_at(8'd14);
          end
        end
        EEndSlice: begin
          if (!b && !picture_last && !(tiles_enabled && tile_last)) begin
            fast_read[value] = read_ctu_next;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // DECODER INTERFACE
  logic [2:0] align_bits;

  assign align_bits = 3'(4'd8 - {1'b0, bits_phase});
  assign ctx_half = cur.ctx[0];

  always_comb begin
    op = OpNone;
    op_enable = 1'b0;
    raw_count = 6'd0;
    next_addr0 = word_of(cand_ctx[0]);
    next_addr1 = word_of(cand_ctx[1]);
    next_port0 = port_at(cand_ctx[0]);
    next_port1 = port_at(cand_ctx[1]);
    next_read0 = 1'b0;
    next_read1 = 1'b0;
    case (mode)
      MRun: begin
        if (phase_a) begin
          op = OpNone;
          op_enable = 1'b1;
        end else begin
          op = bin_op;
          op_enable = !hold;
          if (cur.kind == KindRegular) begin
            next_addr0 = word_of(cand_ctx[0]);
            next_addr1 = word_of(cand_ctx[1]);
            next_port0 = port_at(cand_ctx[0]);
            next_port1 = port_at(cand_ctx[1]);
            next_read0 = cand_read[0];
            next_read1 = cand_read[1];
          end else begin
            next_addr0 = fast_read[0].word;
            next_addr1 = fast_read[1].word;
            next_port0 = fast_read[0].port;
            next_port1 = fast_read[1].port;
            next_read0 = fast_read[0].read;
            next_read1 = fast_read[1].read;
          end
        end
      end
      // After a substream or PCM samples the first bin's read goes out one cycle
      // early, so the engine start hides its read cycle. The segment's first CTU
      // keeps the read cycle, which initialization would otherwise absorb.
      MStart: begin
        op = OpNone;
        op_enable = 1'b1;
        next_addr0 = word_of(start_step.s.ctx);
        next_port0 = start_ports[start_step.s.ctx[3:1]];
        next_read0 = !first_engine && start_step.s.kind == KindRegular;
      end
      MEngine: begin
        op = OpEngine;
        op_enable = !hold;
        next_addr0 = word_of(cur.ctx);
        next_port0 = port_at(cur.ctx);
        next_read0 = cur.kind == KindRegular && !primed;
      end
      MPcmAlign, MEndAlign, MSubAlign: begin
        // the CTU record of a segment or substream end is written after the alignment
        op = OpRaw;
        op_enable = (mode == MPcmAlign) || (!(record_pending && !rec_ready) && (mode != MSubAlign || line_room));
        raw_count = {3'd0, align_bits};
      end
      MPcmData: begin
        op = OpRaw;
        op_enable = 1'b1;
        if (bits_end) begin
          raw_count = (pcm_left > 14'd32) ? 6'd32 : pcm_left[5:0];
        end else begin
          raw_count = ({8'd0, bits_avail} > pcm_left) ? pcm_left[5:0] : bits_avail;
        end
        next_addr0 = word_of(cur.ctx);
        next_port0 = port_at(cur.ctx);
        next_read0 = cur.kind == KindRegular && pcm_last;
      end
      default: begin
      end
    endcase
  end

  // the alignment bits read by a raw op must all be zero
  logic [31:0] align_mask;
  logic        align_zero;

  assign align_mask = ~(32'hffffffff >> align_bits);
  assign align_zero = (bits_window & align_mask) == 32'd0;

  // PIPELINED CTU SWITCH INPUTS
  logic        last_column;
  logic        last_row;

  assign last_column = {1'b0, cur.ctb_x} == tile_x + tile_w - 10'd1;
  assign last_row = {1'b0, cur.ctb_y} == tile_y + tile_h - 10'd1;

  // 8x8 units of a CTB inside the picture: all of them except in the CTB that the edge cuts
  function automatic logic [3:0] span_of(input logic [15:0] edge_index, input logic [3:0] part,
                                         input logic [8:0] position);
    if ({7'd0, position} == edge_index) begin
      span_of = part;
    end else begin
      span_of = 4'd1 << ctb_level;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_x <= 9'd0;
      follow_y <= 9'd0;
      follow_addr <= 18'd0;
      follow_count <= 10'd0;
      follow_left_ok <= 1'b0;
      follow_up_ok <= 1'b0;
      follow_sao_left <= 1'b0;
      follow_sao_up <= 1'b0;
      follow_cols <= 4'd1;
      follow_rows <= 4'd1;
      follow_same_column <= 1'b0;
      follow_level <= 2'd0;
      follow_after <= 9'd0;
      root_level <= 2'd0;
      root_after <= 9'd0;
      split_after[0] <= 9'd0;
      split_after[1] <= 9'd0;
      tile_last <= 1'b0;
      column_last <= 1'b0;
      picture_last <= 1'b0;
    end else begin
      logic [8:0]  fx;
      logic [8:0]  fy;
      logic [17:0] fa;
      logic [9:0]  fc;
      logic [17:0] fa_step;
      logic [17:0] fa_row;
      logic [17:0] fa_tile;
      logic [17:0] slice_below;
      logic        sao_left_in;
      logic        sao_up_in;
      // Each candidate address is compared with the slice's first address on its own, and the column and row tests
      // pick among the results. With the pick in front of the compares, these were the only paths of the placed
      // freeze netlist left at -1 ns (from tile_w through last_column to follow_sao_left and follow_sao_up).
      fa_step = cur.addr + 18'd1;
      fa_row = cur.addr + {8'd0, width_ctbs} - {8'd0, tile_w} + 18'd1;
      fa_tile = tile_addr + {8'd0, tile_w};
      slice_below = slice_address + {8'd0, width_ctbs};
      fc = (cur.count == 10'h3ff) ? cur.count : cur.count + 10'd1;
      if (!last_column) begin
        fx = cur.ctb_x + 9'd1;
        fy = cur.ctb_y;
        fa = fa_step;
        sao_left_in = fa_step > slice_address;
        sao_up_in = fa_step >= slice_below;
      end else if (!last_row) begin
        fx = tile_x[8:0];
        fy = cur.ctb_y + 9'd1;
        fa = fa_row;
        sao_left_in = fa_row > slice_address;
        sao_up_in = fa_row >= slice_below;
      end else if (tile_x + tile_w < width_ctbs) begin
        fx = 9'(tile_x + tile_w);
        fy = tile_y[8:0];
        fa = fa_tile;
        sao_left_in = fa_tile > slice_address;
        sao_up_in = fa_tile >= slice_below;
      end else begin
        fx = 9'd0;
        fy = 9'(tile_y + tile_h);
        fa = fa_step;
        sao_left_in = fa_step > slice_address;
        sao_up_in = fa_step >= slice_below;
      end
      follow_x <= fx;
      follow_y <= fy;
      follow_addr <= fa;
      follow_count <= fc;
      follow_left_ok <= {1'b0, fx} > tile_x;
      follow_up_ok <= {1'b0, fy} > tile_y && fc >= tile_w;
      follow_sao_left <= {1'b0, fx} > tile_x && sao_left_in;
      follow_sao_up <= {1'b0, fy} > tile_y && sao_up_in;
      follow_cols <= span_of(width_edge, width_part, fx);
      follow_rows <= span_of(height_edge, height_part, fy);
      follow_same_column <= fx == cur.ctb_x;
      follow_level <= descend(6'd0, ctb_level, follow_cols, follow_rows);
      follow_after <= next_node(6'd0, descend(6'd0, ctb_level, follow_cols, follow_rows), follow_cols, follow_rows);
      // the first walk step of a CTU can already need its root, so the switch loads it
      if (ctu_switch) begin
        root_level <= follow_level;
        root_after <= follow_after;
      end else begin
        root_level <= descend(6'd0, ctb_level, cur.cols, cur.rows);
        root_after <= next_node(6'd0, descend(6'd0, ctb_level, cur.cols, cur.rows), cur.cols, cur.rows);
      end
      // split_cu_flag is a regular bin, so its node is a cycle old when the flag executes
      split_after[0] <= next_node(cur.node, cur.level, cur.cols, cur.rows);
      split_after[1] <= next_node(cur.node, cur.level - 2'd1, cur.cols, cur.rows);
      tile_last <= last_column && last_row;
      column_last <= last_column;
      picture_last <= {1'b0, cur.ctb_x} == width_ctbs - 10'd1 && {1'b0, cur.ctb_y} == height_ctbs - 10'd1;
    end
  end

  // WALK STATE
  logic [8:0]  setup_x;
  logic [8:0]  setup_y;

  function automatic state_t ctu_fields(input state_t s, input logic [8:0] x, input logic [8:0] y, input logic [17:0] addr,
                                        input logic [9:0] count, input logic [9:0] tx, input logic [9:0] ty,
                                        input logic [9:0] tw);
    s.ctb_x = x;
    s.ctb_y = y;
    s.addr = addr;
    s.count = count;
    s.left_ok = {1'b0, x} > tx && count != 10'd0;
    s.up_ok = {1'b0, y} > ty && count >= tw;
    s.sao_left_ok = {1'b0, x} > tx && addr > slice_address;
    s.sao_up_ok = {1'b0, y} > ty && addr >= slice_address + {8'd0, width_ctbs};
    s.cols = span_of(width_edge, width_part, x);
    s.rows = span_of(height_edge, height_part, y);
    s.has_pcm = 1'b0;
    s.qp_coded = 1'b0;
    return s;
  endfunction

  always_comb begin
    start_step.s = cur;
    start_step.special = SpecNone;
    start_step.code = 4'd0;
    start_step.detail = 34'd0;
    start_step.cu_end = 1'b0;
    start_step.cu_dc = 1'b0;
    start_step.block = 1'b0;
    start_step.block_value = 5'd0;
    start_step.sub_clear = 1'b0;
    start_step.sub_set = 1'b0;
    start_step.end_skip = 1'b0;
    start_step.qp_reset = 1'b0;
    start_step.go = 16'd0;
    start_step = ctu_body(start_step, 1'b0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur <= '0;
      mode <= MIdle;
      phase_a <= 1'b0;
      first_engine <= 1'b0;
      primed <= 1'b0;
      decoding <= 1'b0;
      cand_ctx[0] <= 8'd0;
      cand_ctx[1] <= 8'd0;
      cand_read[0] <= 1'b0;
      cand_read[1] <= 1'b0;
      count_step <= 5'd0;
      divide_rest <= 18'd0;
      divide_quotient <= 9'd0;
      product <= 18'd0;
      pcm_left <= 14'd0;
      pcm_level <= 2'd0;
      sub_timer <= 7'd0;
      pending_code <= 4'd0;
      pending_detail <= 34'd0;
      seg_position <= 32'd0;
      consumed <= 6'd0;
      setup_x <= 9'd0;
      setup_y <= 9'd0;
      tile_x <= 10'd0;
      tile_w <= 10'd1;
      tile_y <= 10'd0;
      tile_h <= 10'd1;
      tile_addr <= 18'd0;
      bank_base <= 8'd0;
      init_saved <= 1'b0;
      bank_restore <= 1'b0;
      bank_clear <= 1'b0;
      seg_take <= 1'b0;
      sub_take <= 1'b0;
      seg_skip <= 1'b0;
      trail_check <= 1'b0;
      seg_end <= 1'b0;
      syntax_violation <= 1'b0;
      violation_code <= 4'd0;
      violation_detail <= 34'd0;
      init_start <= 1'b0;
      init_stop <= 1'b0;
      init_bank <= 8'd0;
      line_flush <= 1'b0;
      line_merge <= 1'b0;
      prefetch_due <= 1'b0;
      ctu_advance <= 1'b0;
      ctu_bottom <= 24'd0;
      ctu_first <= 1'b0;
      line_late <= 1'b0;
    end else begin
      seg_take <= 1'b0;
      sub_take <= 1'b0;
      bank_restore <= 1'b0;
      bank_clear <= 1'b0;
      seg_skip <= 1'b0;
      trail_check <= 1'b0;
      seg_end <= 1'b0;
      syntax_violation <= 1'b0;
      init_start <= 1'b0;
      init_stop <= 1'b0;
      line_flush <= 1'b0;
      prefetch_due <= 1'b0;
      if (line_late && line_ready && !line_prefetch) begin
        line_late <= 1'b0;
        prefetch_due <= !tile_last;
      end

      consumed <= bits_consume;
      seg_position <= position_now;

      // The switch reaches the line store a cycle late, so the decoded bin is
      // not in front of its logic. The next prefetch goes with it.
      ctu_advance <= ctu_switch;
      if (ctu_switch) begin
        ctu_bottom <= line_bottom;
        ctu_first <= {1'b0, cur.ctb_x} == tile_x;
      end

      // next-bin addresses for the exec cycle
      if ((mode == MRun && phase_a) || mode == MEngine) begin
        // the bank offset is added in the exec cycle, where it settles before the bin
        cand_ctx[0] <= step[0].s.ctx;
        cand_ctx[1] <= step[1].s.ctx;
        cand_read[0] <= step[0].special == SpecNone && step[0].s.kind == KindRegular;
        cand_read[1] <= step[1].special == SpecNone && step[1].s.kind == KindRegular;
      end

      case (mode)
        MIdle: begin
          if (seg_valid && !seg_take) begin
            seg_take <= 1'b1;
            mode <= MVerdict;
          end
        end

        MVerdict: begin
          if (verdict_valid) begin
            if (verdict == 2'd0) begin
              mode <= MSetup;
              first_engine <= 1'b1;
              init_saved <= 1'b0;
              count_step <= 5'd0;
              divide_rest <= 18'd0;
              divide_quotient <= 9'd0;
              product <= 18'd0;
              seg_position <= 32'd0;
              consumed <= 6'd0;
              tile_x <= desc_tile_x;
              tile_w <= desc_tile_w;
              tile_y <= desc_tile_y;
              tile_h <= desc_tile_h;
            end else begin
              seg_skip <= 1'b1;
              seg_end <= 1'b1;
              mode <= MIdle;
            end
          end
        end

        // CTU position by division, tile address by multiplication
        MSetup: begin
          logic [18:0] trial;
          trial = {divide_rest, segment_address[5'd17 - count_step]} - {9'd0, width_ctbs};
          if (!trial[18]) begin
            divide_rest <= trial[17:0];
            if (count_step >= 5'd9) begin
              divide_quotient <= {divide_quotient[7:0], 1'b1};
            end
          end else begin
            divide_rest <= {divide_rest[16:0], segment_address[5'd17 - count_step]};
            if (count_step >= 5'd9) begin
              divide_quotient <= {divide_quotient[7:0], 1'b0};
            end
          end
          if (count_step < 5'd10 && tile_y[4'd9 - count_step[3:0]]) begin
            product <= (product << 1) + {8'd0, width_ctbs};
          end else if (count_step < 5'd10) begin
            product <= product << 1;
          end
          count_step <= count_step + 5'd1;
          if (count_step == 5'd17) begin
            mode <= MInit;
            count_step <= 5'd0;
          end
        end

        MInit: begin
          // first cycle: decide and start the context initialization
          if (count_step == 5'd0) begin
            logic [17:0] first_addr;
            first_addr = product + {8'd0, tile_x};
            tile_addr <= first_addr;
            setup_x <= divide_rest[8:0];
            setup_y <= divide_quotient;
            if (!dependent || segment_address == first_addr) begin
              init_start <= 1'b1;
              init_bank <= dependent ? bank_base : 8'd0;
              bank_clear <= 1'b1;
              init_saved <= 1'b1;
              if (!dependent) begin
                bank_base <= 8'd0;
              end
            end
            count_step <= 5'd1;
          end else if (count_step == 5'd1) begin
            count_step <= 5'd2;
          end else if (!init_busy && line_ready) begin
            logic [9:0] start_count;
            start_count = dependent ? ((cur.count == 10'h3ff) ? cur.count : cur.count + 10'd1) : 10'd0;
            cur <= ctu_fields(cur, setup_x, setup_y, segment_address, start_count, tile_x, tile_y, tile_w);
            mode <= MStartWait;
          end
        end

        MStartWait: begin
          mode <= MStart;
        end

        MStart: begin
          cur <= start_step.s;
          primed <= next_read0;
          mode <= MEngine;
          // The next tile's bank is prepared in the background, unless the
          // initialized contexts are still saved then and are restored.
          if (tiles_enabled && !init_saved) begin
            init_start <= 1'b1;
            init_bank <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
          end
        end

        MEngine: begin
          if (fire) begin
            if (raw_overrun) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end else begin
              mode <= MRun;
              phase_a <= cur.kind == KindRegular && !primed;
              primed <= 1'b0;
              first_engine <= 1'b0;
              decoding <= 1'b1;
            end
          end
        end

        MRun: begin
          if (phase_a) begin
            phase_a <= 1'b0;
          end else if (exec) begin
            if (overrun) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end else begin
              cur <= chosen.s;
              case (chosen.special)
                SpecPcm: begin
                  mode <= MPcmAlign;
                  pcm_level <= cur.level;
                end
                SpecSliceEnd: begin
                  mode <= MEndAlign;
                  decoding <= 1'b0;
                end
                SpecSubsetEnd: begin
                  mode <= MSubAlign;
                end
                SpecViolation: begin
                  mode <= MViolation;
                  pending_code <= chosen.code;
                  pending_detail <= chosen.detail;
                end
                default: begin
                  phase_a <= chosen.s.kind == KindRegular;
                end
              endcase
            end
          end
        end

        MPcmAlign: begin
          if (fire) begin
            if (raw_overrun) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end else if (!align_zero) begin
              mode <= MViolation;
              pending_code <= 4'd2;
              pending_detail <= 34'd2;
            end else begin
              mode <= MPcmData;
              pcm_left <= ({10'd0, 4'(pcm_luma_depth1 + 4'd1)} << (4'd6 + {1'b0, pcm_level, 1'b0}))
                          + ({10'd0, 4'(pcm_chroma_depth1 + 4'd1)} << (4'd5 + {1'b0, pcm_level, 1'b0}));
            end
          end
        end

        MPcmData: begin
          if (fire) begin
            if (raw_overrun) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end else begin
              pcm_left <= pcm_last ? 14'd0 : pcm_rest[13:0];
              if (pcm_last) begin
                mode <= MEngine;
                primed <= next_read0;
              end
            end
          end
        end

        MEndAlign: begin
          if (fire) begin
            if (raw_overrun) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end else if (!align_zero) begin
              mode <= MViolation;
              pending_code <= 4'd2;
              pending_detail <= 34'd1;
            end else begin
              trail_check <= 1'b1;
              mode <= MTrail;
            end
          end
        end

        MTrail: begin
          if (trail_done) begin
            if (trail_error) begin
              mode <= MViolation;
              pending_code <= 4'd3;
              pending_detail <= 34'd0;
            end else begin
              mode <= MFinish;
              count_step <= 5'd0;
            end
          end
        end

        MFinish: begin
          // write back the last CTU's entries, then close the segment
          if (count_step == 5'd0) begin
            if (line_room) begin
              line_flush <= 1'b1;
              line_merge <= 1'b1;
              count_step <= 5'd1;
            end
          end else if (count_step == 5'd1) begin
            count_step <= 5'd2;
          end else if (line_idle && !record_pending) begin
            init_stop <= 1'b1;
            seg_end <= 1'b1;
            decoding <= 1'b0;
            mode <= MIdle;
          end
        end

        MSubAlign: begin
          if (fire) begin
            if (raw_overrun) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end else if (!align_zero) begin
              mode <= MViolation;
              pending_code <= 4'd2;
              pending_detail <= 34'd0;
            end else begin
              line_flush <= 1'b1;
              line_merge <= 1'b1;
              ctu_first <= {1'b0, cur.ctb_x} == tile_x;
              mode <= MSubWait;
              sub_timer <= 7'd0;
            end
          end
        end

        MSubWait: begin
          if (sub_valid && (!init_busy || init_saved)) begin
            logic [9:0]  nx;
            logic [9:0]  ny;
            logic [17:0] na;
            nx = sub_tile[9:0];
            ny = sub_tile[41:32];
            na = (nx == 10'd0) ? cur.addr + 18'd1 : tile_addr + {8'd0, tile_w};
            sub_take <= 1'b1;
            tile_x <= nx;
            tile_w <= sub_tile[25:16];
            tile_y <= ny;
            tile_h <= sub_tile[57:48];
            tile_addr <= na;
            // A substream that starts from initialized contexts restores them
            // when they are saved, and else takes the bank initialized in the
            // background, whose contexts the clear then saves.
            if (!init_saved) begin
              bank_base <= (bank_base == 8'd0) ? 8'd78 : 8'd0;
              init_saved <= 1'b1;
            end
            bank_restore <= init_saved;
            bank_clear <= !init_saved;
            cur <= ctu_fields(cur, nx[8:0], ny[8:0], na, (cur.count == 10'h3ff) ? cur.count : cur.count + 10'd1,
                              nx, ny, sub_tile[25:16]);
            mode <= MSubFetch;
          end else if (bits_end && !sub_valid) begin
            // The segment's data ended with no substream to follow. Whole packets
            // are committed to the FIFO, so a substream-start word that has been
            // read brings its tile words without waiting for input, and the count
            // runs whether or not more packets come for the lane.
            sub_timer <= sub_timer + 7'd1;
            if (sub_timer == 7'd63) begin
              mode <= MViolation;
              pending_code <= 4'd8;
              pending_detail <= {2'd0, overrun_position};
            end
          end
        end

        MSubFetch: begin
          // The first CTU of a tile has no above neighbour, so its line-store
          // words arrive while it is decoded and only its merge waits for them.
          line_late <= 1'b1;
          mode <= MStart;
        end

        MViolation: begin
          syntax_violation <= 1'b1;
          violation_code <= pending_code;
          violation_detail <= pending_detail;
          seg_skip <= 1'b1;
          init_stop <= 1'b1;
          decoding <= 1'b0;
          first_engine <= 1'b0;
          mode <= MSkip;
          count_step <= 5'd0;
        end

        MSkip: begin
          if (count_step == 5'd0) begin
            if (line_room) begin
              line_flush <= 1'b1;
              line_merge <= 1'b0;
              count_step <= 5'd1;
            end
          end else if (count_step == 5'd1) begin
            count_step <= 5'd2;
          end else if (line_idle && !record_pending) begin
            seg_end <= 1'b1;
            mode <= MIdle;
          end
        end

        default: begin
          mode <= MIdle;
        end
      endcase
    end
  end

  // LINE STORE CONTROL
  logic above_load;

  // The CTU after the current one, from the current position. A prefetch in
  // MStart or after a tile's first CTU comes at least two cycles after the
  // position changes, so it takes the registered tile-edge flags. The prefetch
  // beside the switch's advance comes a cycle after it and compares the position
  // itself, so that the entries are ready by the CTU's terminate bin.
  logic [9:0] following_column;
  logic       line_column_above;      // the prefetched CTU may have a CTU above in its tile

  assign following_column = ((ctu_advance) ? last_column : column_last) ? tile_x : {1'b0, cur.ctb_x} + 10'd1;
  assign line_prefetch = (mode == MInit && count_step == 5'd1) || mode == MSubFetch
                         || ((mode == MStart && !line_late || prefetch_due) && !tile_last)
                         || (ctu_advance && !(last_column && last_row));
  assign line_column = (mode == MInit) ? {1'b0, setup_x} : (mode == MSubFetch) ? {1'b0, cur.ctb_x} : following_column;
  assign line_column_above = mode == MInit || mode == MSubFetch || ((ctu_advance) ? last_column : column_last)
                             || {1'b0, cur.ctb_y} != tile_y;
  assign above_load = mode == MInit && count_step >= 5'd2 && !init_busy && line_ready;
  assign line_advance = ctu_advance || above_load || (line_late && line_ready && !line_prefetch);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      line_bottom[3*j +: 3] = above_now[j];
    end
  end

  // NEIGHBOUR ARRAYS AND SUB-BLOCK MAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j++) begin
        left_depth[j] <= 2'd0;
        left_skip[j] <= 1'b0;
        above_depth[j] <= 2'd0;
        above_skip[j] <= 1'b0;
      end
      coded_map <= 64'd0;
      map_clear <= 1'b0;
      map_set <= 1'b0;
      map_place <= 6'd0;
      ended <= 1'b0;
      ended_node <= 6'd0;
      ended_level <= 2'd0;
      ended_skip <= 1'b0;
    end else begin
      ended <= taken && chosen.cu_end;
      ended_node <= cur.node;
      ended_level <= cur.level;
      ended_skip <= chosen.end_skip;
      for (int j = 0; j < 8; j++) begin
        left_depth[j] <= left_now[j][1:0];
        left_skip[j] <= left_now[j][2];
        above_depth[j] <= above_now[j][1:0];
        above_skip[j] <= above_now[j][2];
      end
      if ((ctu_switch) || above_load) begin
        for (int j = 0; j < 8; j++) begin
          logic [2:0] entry;
          entry = (ctu_switch) ? above_source(3'(j)) : line_above[3*j +: 3];
          above_depth[j] <= entry[1:0];
          above_skip[j] <= entry[2];
        end
      end
      map_clear <= taken && chosen.sub_clear;
      map_set <= taken && chosen.sub_set;
      map_place <= chosen.sub_clear ? {chosen.s.sub_y, chosen.s.sub_x} : {cur.sub_y, cur.sub_x};
      coded_map <= coded_now;
    end
  end

  // CTU RECORDS
  logic        record_now;
  logic [2:0]  record_flags;
  logic        bin_now;
  logic [15:0] bins_sum;
  logic [15:0] bits_sum;

  logic [15:0] bins_next;
  logic [6:0]  bits_low;
  logic [9:0]  bits_high;

  // The increment is built from the flops alone, so the late bin only selects.
  assign bin_now = taken;
  assign bins_next = (bin_total == 16'hffff) ? bin_total : bin_total + 16'd1;
  assign bins_sum = bin_now ? bins_next : bin_total;

  // The late bit count meets a six-bit adder only. Its carry toggles the bits
  // that an increment would flip, because a select between the incremented and
  // the plain value is folded back into an adder by synthesis.
  assign bits_low = {1'b0, bit_total[5:0]} + {1'b0, bits_consume};
  assign bits_high = bit_total[15:6] ^ ({10{bits_low[6]}} & (bit_total[15:6] ^ (bit_total[15:6] + 10'd1)));
  assign bits_sum = (bits_low[6] && bit_total[15:6] == 10'h3ff) ? 16'hffff : {bits_high, bits_low[5:0]};

  always_comb begin
    record_now = 1'b0;
    record_flags = 3'd0;
    if (ctu_switch) begin
      record_now = 1'b1;
    end
    if ((mode == MEndAlign || mode == MSubAlign) && fire && !raw_overrun && align_zero) begin
      record_now = 1'b1;
      record_flags[0] = mode == MEndAlign;
      record_flags[1] = mode == MSubAlign;
    end
    record_flags[2] = cur.has_pcm;
  end

  assign ctu_done = record_pending && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      bin_total <= 16'd0;
      bit_total <= 16'd0;
      ctu_addr <= 18'd0;
      ctu_bins <= 16'd0;
      ctu_bits <= 16'd0;
      ctu_flags <= 3'd0;
      pic_done <= 1'b0;
      next_addr <= 18'd0;
    end else begin
      if (mode == MVerdict) begin
        bin_total <= 16'd0;
        bit_total <= 16'd0;
      end else if (record_now) begin
        bin_total <= 16'd0;
        bit_total <= 16'd0;
      end else begin
        bin_total <= bins_sum;
        bit_total <= bits_sum;
      end
      if (ctu_done) begin
        record_pending <= 1'b0;
      end
      if (record_now) begin
        record_pending <= 1'b1;
        ctu_addr <= cur.addr;
        ctu_bins <= bins_sum;
        ctu_bits <= bits_sum;
        ctu_flags <= record_flags;
        pic_done <= picture_last;
      end else if (mode == MViolation) begin
        ctu_addr <= cur.addr;
      end
      next_addr <= follow_addr;
    end
  end

  // PER-CYCLE COUNTS AND PHASES
  logic waiting;

  assign count_regular = taken && cur.kind == KindRegular;
  assign count_bypass = taken && cur.kind == KindBypass;
  assign count_terminate = taken && cur.kind == KindTerminate;
  // The wait for a substream-start word is a wait for bits as well, until the
  // segment's data has ended.
  assign waiting = (op != OpNone && op_enable && !fire) || (mode == MPcmData && bits_avail == 6'd0 && !bits_end)
                   || (mode == MSubWait && !sub_valid && !bits_end);
  assign phase_init = mode == MVerdict || first_engine;
  assign phase_stall = decoding && !phase_init && waiting && fifo_starved;
  assign phase_decode = decoding && !phase_init && !phase_stall;

  // CONTEXT INITIALIZATION
  seq_ctx_init u_ctx_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (init_start),
    .stop         (init_stop),
    .bank_base    (init_bank),
    .init_type    (init_type),
    .slice_qp     (slice_qp),
    .busy         (init_busy),
    .init_req     (init_req),
    .init_addr    (init_addr),
    .init_grant   (init_grant),
    .init_rdata   (init_rdata),
    .init_rvalid  (init_rvalid),
    .write        (init_write),
    .write_addr   (init_waddr),
    .write_data   (init_wdata),
    .write_accept (init_accept)
  );

  // LINE STORE
  seq_line_store u_line_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .entries_log2    (ctb_level),
    .prefetch        (line_prefetch),
    .prefetch_column (line_column),
    .prefetch_above  (line_column_above),
    .advance         (line_advance),
    .flush           (line_flush),
    .merge           (line_flush ? line_merge : ctu_advance),
    .row_first       (ctu_first),
    .row_keep        (mode == MSubWait),
    .bottom          (line_flush ? line_bottom : ctu_bottom),
    .next_ready      (line_ready),
    .next_above      (line_above),
    .idle            (line_idle),
    .room            (line_room),
    .ls_req          (ls_req),
    .ls_write        (ls_write),
    .ls_addr         (ls_addr),
    .ls_wdata        (ls_wdata),
    .ls_mask         (ls_mask),
    .ls_grant        (ls_grant),
    .ls_rdata        (ls_rdata),
    .ls_rvalid       (ls_rvalid)
  );

  // INTRA MODES
  logic [3:0] block_x;
  logic [3:0] block_y;
  logic [2:0] block_size;

  always_comb begin
    logic [3:0] half;
    half = (cur.part == 3'd3) ? (4'd1 << cur.level) : 4'd0;
    block_x = {z_x(cur.node), 1'b0} + (cur.unit[0] ? half : 4'd0);
    block_y = {z_y(cur.node), 1'b0} + (cur.unit[1] ? half : 4'd0);
    block_size = (cur.part == 3'd3) ? {1'b0, cur.level} : {1'b0, cur.level} + 3'd1;
  end

  seq_intra_mode u_intra_mode (
    .clk             (clk),
    .rst_n           (rst_n),
    .block_valid     (taken && chosen.block),
    .block_index     (cur.unit),
    .block_mpm       (cur.mpm_flags[cur.unit]),
    .block_value     (chosen.block_value),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_size_log2 (block_size),
    .left_available  (cur.left_ok),
    .dc_valid        (taken && chosen.cu_end && chosen.cu_dc),
    .dc_x            ({z_x(cur.node), 1'b0}),
    .dc_y            ({z_y(cur.node), 1'b0}),
    .dc_size_log2    ({1'b0, cur.level} + 3'd1),
    .modes           (intra_modes)
  );

endmodule
