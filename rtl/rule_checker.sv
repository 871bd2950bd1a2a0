// Descriptor, context-initialization and bin-count checks with resynchronization.
module rule_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pic_clk,       // gated by pic_enable
  input  logic         mul_clk,       // gated by mul_enable
  output logic         pic_enable,
  output logic         mul_enable,

  // segment start
  input  logic         seg_take,
  input  logic [255:0] desc,
  input  logic [2:0]   rule_mask,
  input  logic         table_valid,
  output logic         verdict_valid,
  output logic [1:0]   verdict,

  // sequencer events
  input  logic         ctu_done,
  input  logic [17:0]  ctu_addr,
  input  logic         pic_done,
  input  logic         prior_regular,   // bins of the previous cycle
  input  logic         prior_bypass,
  input  logic         prior_terminate,
  input  logic         syntax_violation,
  input  logic [3:0]   violation_code,
  input  logic [33:0]  violation_detail,
  input  logic         seg_end,
  input  logic [17:0]  next_addr,
  input  logic [27:0]  seg_total,     // slice data and header bytes of the segment

  // segment result, held until the next seg_take
  output logic         result_valid,
  output logic [1:0]   result_status,
  output logic         result_picture,
  output logic [1:0]   result_check,
  output logic         result_violation,
  output logic [63:0]  result_word
);

  localparam logic [1:0] VerdictDecode = 2'd0;
  localparam logic [1:0] VerdictUnchecked = 2'd1;
  localparam logic [1:0] VerdictUnsupported = 2'd2;
  localparam logic [1:0] VerdictViolation = 2'd3;

  localparam logic [1:0] StatusComplete = 2'd0;
  localparam logic [1:0] StatusViolation = 2'd1;
  localparam logic [1:0] StatusUnchecked = 2'd2;
  localparam logic [1:0] StatusUnsupported = 2'd3;

  localparam logic [1:0] CheckNotMade = 2'd0;
  localparam logic [1:0] CheckWithin = 2'd1;
  localparam logic [1:0] CheckOver = 2'd2;
  localparam logic [1:0] CheckExcluded = 2'd3;

  localparam logic [3:0] TagViolation = 4'hC;

  // DESCRIPTOR FIELDS
  logic [15:0] width;
  logic [15:0] height;
  logic [2:0]  ctb_log2;
  logic [2:0]  min_cb_log2;
  logic [2:0]  min_tb_log2;
  logic [2:0]  max_tb_log2;
  logic [2:0]  depth_inter;
  logic [2:0]  depth_intra;
  logic [2:0]  luma_minus8;
  logic [2:0]  chroma_minus8;
  logic [3:0]  pcm_luma_minus1;
  logic [3:0]  pcm_chroma_minus1;
  logic        pcm_enabled;
  logic [2:0]  pcm_min_log2;
  logic [2:0]  pcm_max_log2;
  logic [1:0]  qp_delta_depth;
  logic [1:0]  slice_type;
  logic        cabac_init;
  logic [6:0]  slice_qp;
  logic [2:0]  merge_candidates;
  logic        wavefront;
  logic [3:0]  refs_l0;
  logic [3:0]  refs_l1;
  logic        dependent;
  logic        first_in_pic;
  logic [17:0] seg_address;
  logic [17:0] address_rs;
  logic [9:0]  tile_column;
  logic [9:0]  tile_width;
  logic [9:0]  tile_row;
  logic [9:0]  tile_height;

  assign width = desc[15:0];
  assign height = desc[31:16];
  assign ctb_log2 = desc[34:32];
  assign min_cb_log2 = desc[37:35];
  assign min_tb_log2 = desc[40:38];
  assign max_tb_log2 = desc[43:41];
  assign depth_inter = desc[46:44];
  assign depth_intra = desc[49:47];
  assign luma_minus8 = desc[52:50];
  assign chroma_minus8 = desc[55:53];
  assign pcm_luma_minus1 = desc[59:56];
  assign pcm_chroma_minus1 = desc[63:60];
  assign pcm_enabled = desc[67];
  assign pcm_min_log2 = desc[70:68];
  assign pcm_max_log2 = desc[73:71];
  assign qp_delta_depth = desc[79:78];
  assign slice_type = desc[81:80];
  assign cabac_init = desc[82];
  assign slice_qp = desc[89:83];
  assign merge_candidates = desc[93:91];
  assign wavefront = desc[94];
  assign refs_l0 = desc[99:96];
  assign refs_l1 = desc[103:100];
  assign dependent = desc[104];
  assign first_in_pic = desc[105];
  assign seg_address = desc[145:128];
  assign address_rs = desc[177:160];
  assign tile_column = desc[201:192];
  assign tile_width = desc[217:208];
  assign tile_row = desc[233:224];
  assign tile_height = desc[249:240];

  // UNSUPPORTED DESCRIPTORS
  // Each term only has to be exact when the terms before it are false, as in
  // the order of the interface note, because any of them rejects the segment.
  logic        bad_size;
  logic        bad_range;
  logic        bad_multiple;
  logic        bad_blocks;
  logic        bad_depth;
  logic        bad_bit_depth;
  logic        bad_pcm;
  logic        bad_slice;
  logic        bad_tile;
  logic        unsupported;
  logic [2:0]  transform_cap;
  logic [3:0]  hierarchy_cap;
  logic [15:0] cb_mask;
  logic [10:0] tile_right;
  logic [10:0] tile_bottom;
  logic [16:0] right_samples;
  logic [16:0] bottom_samples;

  assign transform_cap = (ctb_log2 < 3'd5) ? ctb_log2 : 3'd5;
  assign hierarchy_cap = {1'b0, ctb_log2} - {1'b0, min_tb_log2};
  assign cb_mask = (16'd1 << min_cb_log2) - 16'd1;

  // The tile's last column lies outside the picture when it starts at or past
  // the width, which avoids dividing the width by the CTB size.
  assign tile_right = {1'b0, tile_column} + {1'b0, tile_width} - 11'd1;
  assign tile_bottom = {1'b0, tile_row} + {1'b0, tile_height} - 11'd1;

  always_comb begin
    case (ctb_log2)
      3'd4: begin
        right_samples = {2'b00, tile_right, 4'd0};
        bottom_samples = {2'b00, tile_bottom, 4'd0};
      end
      3'd5: begin
        right_samples = {1'b0, tile_right, 5'd0};
        bottom_samples = {1'b0, tile_bottom, 5'd0};
      end
      default: begin
        right_samples = {tile_right, 6'd0};
        bottom_samples = {tile_bottom, 6'd0};
      end
    endcase
  end

  assign bad_size = width == 16'd0 || width > 16'd8192 || height == 16'd0 || height > 16'd4352;
  assign bad_range = ctb_log2 < 3'd4 || ctb_log2 > 3'd6 || min_cb_log2 < 3'd3 || min_cb_log2 > 3'd6
                     || min_tb_log2 < 3'd2 || min_tb_log2 > 3'd5
                     || max_tb_log2 < 3'd2 || max_tb_log2 > 3'd5;
  assign bad_multiple = (width & cb_mask) != 16'd0 || (height & cb_mask) != 16'd0;
  assign bad_blocks = min_cb_log2 > ctb_log2 || min_tb_log2 >= min_cb_log2
                      || max_tb_log2 < min_tb_log2 || max_tb_log2 > transform_cap;
  assign bad_depth = {1'b0, depth_inter} > hierarchy_cap || {1'b0, depth_intra} > hierarchy_cap
                     || {1'b0, qp_delta_depth} > (ctb_log2 - min_cb_log2);
  assign bad_bit_depth = luma_minus8 > 3'd2 || chroma_minus8 > 3'd2;
  assign bad_pcm = pcm_luma_minus1 > {1'b0, luma_minus8} + 4'd7
                   || pcm_chroma_minus1 > {1'b0, chroma_minus8} + 4'd7
                   || (pcm_enabled
                       && (pcm_min_log2 < 3'd3 || pcm_min_log2 > transform_cap
                           || pcm_max_log2 < 3'd3 || pcm_max_log2 > transform_cap
                           || pcm_min_log2 > pcm_max_log2));
  assign bad_slice = slice_type == 2'd3 || merge_candidates == 3'd0 || merge_candidates > 3'd5
                     || refs_l0 == 4'd15 || refs_l1 == 4'd15;
  assign bad_tile = tile_width == 10'd0 || tile_height == 10'd0
                    || right_samples >= {1'b0, width} || bottom_samples >= {1'b0, height};
  assign unsupported = bad_size || bad_range || bad_multiple || bad_blocks || bad_depth
                       || bad_bit_depth || bad_pcm || bad_slice || bad_tile || wavefront;

  // CONTEXT-INITIALIZATION RULES
  logic        resync;            // skipping dependent segments after a violation
  logic        previous_valid;
  logic [17:0] previous_next;
  logic [17:0] previous_rs;
  logic        previous_picture;  // the previous segment completed its picture
  logic [15:0] previous_width;
  logic [15:0] previous_height;
  logic [5:0]  qp_offset;
  logic signed [7:0] qp_value;
  logic signed [7:0] qp_floor;
  logic        bad_qp;
  logic        bad_init;
  logic        bad_dependent;
  logic        init_violation;
  logic [3:0]  init_code;
  logic [33:0] init_detail;

  assign qp_offset = {1'b0, luma_minus8, 2'b00} + {2'b00, luma_minus8, 1'b0};
  assign qp_value = signed'({slice_qp[6], slice_qp});
  assign qp_floor = 8'sd0 - signed'({2'b00, qp_offset});
  assign bad_qp = qp_value > 8'sd51 || qp_value < qp_floor;
  assign bad_init = slice_type == 2'd2 && cabac_init;
  assign bad_dependent = dependent
                         && (!previous_valid || previous_next != seg_address || previous_rs != address_rs
                             || previous_picture || previous_width != width || previous_height != height);
  assign init_violation = bad_qp || bad_init || bad_dependent || !table_valid;

  always_comb begin
    if (bad_qp) begin
      init_code = 4'd1;
      init_detail = {{26{qp_value[7]}}, qp_value};
    end else if (bad_init) begin
      init_code = 4'd2;
      init_detail = 34'd1;
    end else if (bad_dependent) begin
      init_code = 4'd3;
      init_detail = 34'(seg_address);
    end else begin
      init_code = 4'd4;
      init_detail = 34'd0;
    end
  end

  // DESCRIPTOR VERDICT
  // The descriptor is complete at least a cycle before seg_take, so the
  // checks are registered every cycle and read at the take.
  logic        checked_unsupported;
  logic        checked_init;
  logic [3:0]  checked_code;
  logic [33:0] checked_detail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_unsupported <= 1'b0;
      checked_init <= 1'b0;
      checked_code <= '0;
      checked_detail <= '0;
    end else begin
      checked_unsupported <= unsupported;
      checked_init <= init_violation;
      checked_code <= init_code;
      checked_detail <= init_detail;
    end
  end

  // SEGMENT STATE
  typedef enum logic [1:0] {
    CalcIdle,
    CalcHeight,
    CalcWidth,
    CalcCompare
  } calc_state_t;

  localparam logic [5:0] CompareBits = 6'd47;

  calc_state_t calc_state;
  logic [17:0] mul_factor;
  logic [31:0] mul_product;
  logic [3:0]  mul_steps;
  logic [5:0]  depth_sum;
  logic [18:0] mul_sum;
  logic [31:0] mul_next;
  logic        term_delay;
  logic [2:0]  rhs_total;
  logic [5:0]  bit_index;
  logic        bins_tap;
  logic        bins_delay;
  logic        bytes_tap;
  logic        lhs_carry;
  logic [1:0]  rhs_carry;
  logic        lhs_bit;
  logic        rhs_bit;
  logic        over;
  logic        compare_start;
  logic        comparing;
  logic        shift_bins;
  logic        shift_bytes;

  logic [59:0] violation_fields;
  logic        mask_syntax;
  logic        mask_count;
  logic [1:0]  seg_status;
  logic        seg_picture;       // the picture's last CTU was decoded
  logic [17:0] last_addr;
  logic        pic_open;
  logic        pic_excluded;
  logic [33:0] pic_bins;
  logic [31:0] pic_bytes;
  logic        pic_restart;
  logic        end_stage;
  logic        compare_stage;
  logic        picture_checked;
  logic [1:0]  check_value;

  assign pic_restart = seg_take && (first_in_pic || !pic_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict <= VerdictDecode;
      resync <= 1'b0;
      mask_syntax <= 1'b0;
      mask_count <= 1'b0;
      seg_status <= StatusComplete;
      seg_picture <= 1'b0;
      last_addr <= '0;
      pic_open <= 1'b0;
      pic_excluded <= 1'b0;
      result_violation <= 1'b0;
      violation_fields <= '0;
    end else begin
      verdict_valid <= seg_take;
      if (seg_take) begin
        mask_syntax <= rule_mask[0];
        mask_count <= rule_mask[2];
        seg_picture <= 1'b0;
        result_violation <= 1'b0;
        if (pic_restart) begin
          pic_open <= 1'b1;
          pic_excluded <= !first_in_pic;
        end
        if (resync && dependent) begin
          verdict <= VerdictUnchecked;
          seg_status <= StatusUnchecked;
          pic_excluded <= 1'b1;
        end else if (checked_unsupported) begin
          verdict <= VerdictUnsupported;
          seg_status <= StatusUnsupported;
          pic_excluded <= 1'b1;
          resync <= 1'b0;
        end else if (checked_init) begin
          verdict <= VerdictViolation;
          seg_status <= StatusViolation;
          pic_excluded <= 1'b1;
          resync <= 1'b1;
          result_violation <= !rule_mask[1];
          violation_fields <= {checked_detail, seg_address, checked_code, 2'b00, 2'd1};
        end else begin
          verdict <= VerdictDecode;
          seg_status <= StatusComplete;
          resync <= 1'b0;
        end
      end

      if (syntax_violation && seg_status == StatusComplete) begin
        seg_status <= StatusViolation;
        pic_excluded <= 1'b1;
        resync <= 1'b1;
        result_violation <= !mask_syntax;
        violation_fields <= {violation_detail, ctu_addr, violation_code, 2'b00, 2'd0};
      end

      if (ctu_done && pic_done) begin
        seg_picture <= 1'b1;
        last_addr <= ctu_addr;
      end

      if (compare_stage && picture_checked) begin
        pic_open <= 1'b0;
      end
      if (compare_start) begin
        violation_fields <= {pic_bins, last_addr, 4'd1, 2'b00, 2'd2};
      end
      if (compare_stage && check_value == CheckOver && !mask_count) begin
        result_violation <= 1'b1;
      end
    end
  end

  assign result_word = {TagViolation, violation_fields};

  // PREVIOUS SEGMENT
  logic complete_now;

  assign complete_now = seg_status == StatusComplete && !syntax_violation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_next <= '0;
      previous_rs <= '0;
      previous_picture <= 1'b0;
      previous_width <= '0;
      previous_height <= '0;
    end else if (seg_end) begin
      previous_valid <= complete_now;
      previous_next <= next_addr;
      previous_rs <= address_rs;
      previous_picture <= seg_picture || (ctu_done && pic_done);
      previous_width <= width;
      previous_height <= height;
    end
  end

  // BIN-COUNT TEST
  // While the segment initializes, a shift-and-add multiplier forms
  // width * height * (2 * BitDepthY + BitDepthC), the depth sum times the
  // height first and then that product times the width. Only a supported
  // segment can complete a checked picture, so 14 bits of width and 13 of
  // height are enough. When a segment completes its picture, 192 * bins and
  // 2048 * bytes + 3 * product are added and compared bit-serially, least
  // significant bit first, while the picture registers and the product shift
  // out.
  assign depth_sum = {2'b00, luma_minus8, 1'b0} + {3'b000, chroma_minus8} + 6'd24;
  assign mul_sum = {1'b0, mul_product[31:14]} + (mul_product[0] ? {1'b0, mul_factor} : 19'd0);
  assign mul_next = {mul_sum, mul_product[13:1]};

  assign compare_start = end_stage && picture_checked && !pic_excluded && calc_state == CalcIdle;
  assign comparing = calc_state == CalcCompare;
  assign shift_bins = comparing && bit_index >= 6'd6;
  assign shift_bytes = comparing && bit_index >= 6'd11;
  assign bins_tap = shift_bins && pic_bins[0];
  assign bytes_tap = shift_bytes && pic_bytes[0];
  assign lhs_bit = bins_tap ^ bins_delay ^ lhs_carry;
  assign rhs_total = 3'(bytes_tap) + 3'(mul_product[0]) + 3'(term_delay) + {1'b0, rhs_carry};
  assign rhs_bit = rhs_total[0];
  assign mul_enable = seg_take || calc_state != CalcIdle || compare_start;

  always_ff @(posedge mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_state <= CalcIdle;
      mul_factor <= '0;
      mul_product <= '0;
      mul_steps <= '0;
      bit_index <= '0;
      bins_delay <= 1'b0;
      term_delay <= 1'b0;
      lhs_carry <= 1'b0;
      rhs_carry <= '0;
      over <= 1'b0;
    end else if (seg_take) begin
      calc_state <= CalcHeight;
      mul_factor <= 18'(height[12:0]);
      mul_product <= {18'd0, 8'd0, depth_sum};
      mul_steps <= 4'd13;
    end else begin
      case (calc_state)
        CalcHeight: begin
          mul_product <= mul_next;
          mul_steps <= mul_steps - 4'd1;
          if (mul_steps == 4'd0) begin
            calc_state <= CalcWidth;
            mul_factor <= mul_next[17:0];
            mul_product <= {18'd0, width[13:0]};
            mul_steps <= 4'd13;
          end
        end
        CalcWidth: begin
          mul_product <= mul_next;
          mul_steps <= mul_steps - 4'd1;
          if (mul_steps == 4'd0) begin
            calc_state <= CalcIdle;
          end
        end
        CalcCompare: begin
          mul_product <= mul_product >> 1;
          term_delay <= mul_product[0];
          bins_delay <= bins_tap;
          lhs_carry <= (bins_tap && bins_delay) || (lhs_carry && (bins_tap ^ bins_delay));
          rhs_carry <= rhs_total[2:1];
          if (lhs_bit != rhs_bit) begin
            over <= lhs_bit;
          end
          bit_index <= bit_index + 6'd1;
          if (bit_index == CompareBits) begin
            calc_state <= CalcIdle;
          end
        end
        default: begin
          if (compare_start) begin
            calc_state <= CalcCompare;
            bit_index <= '0;
            bins_delay <= 1'b0;
            term_delay <= 1'b0;
            lhs_carry <= 1'b0;
            rhs_carry <= '0;
            over <= 1'b0;
          end
        end
      endcase
    end
  end

  // PICTURE ACCUMULATORS
  logic [1:0] bins_now;

  assign bins_now = 2'(prior_regular) + 2'(prior_bypass) + 2'(prior_terminate);
  assign pic_enable = pic_restart || seg_end || prior_regular || prior_bypass || prior_terminate
                      || comparing;

  always_ff @(posedge pic_clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_bins <= '0;
      pic_bytes <= '0;
    end else if (pic_restart) begin
      pic_bins <= '0;
      pic_bytes <= '0;
    end else if (comparing) begin
      if (shift_bins) begin
        pic_bins <= pic_bins >> 1;
      end
      if (shift_bytes) begin
        pic_bytes <= pic_bytes >> 1;
      end
    end else begin
      pic_bins <= pic_bins + 34'(bins_now);
      if (seg_end) begin
        pic_bytes <= pic_bytes + 32'(seg_total);
      end
    end
  end

  // RESULT
  // A segment that does not need the test is answered in the cycle after
  // seg_end, the others when the comparison has run.
  assign picture_checked = seg_status == StatusComplete && seg_picture;

  always_comb begin
    if (!picture_checked) begin
      check_value = CheckNotMade;
    end else if (pic_excluded) begin
      check_value = CheckExcluded;
    end else if (over) begin
      check_value = CheckOver;
    end else begin
      check_value = CheckWithin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_stage <= 1'b0;
      compare_stage <= 1'b0;
      result_valid <= 1'b0;
      result_status <= StatusComplete;
      result_picture <= 1'b0;
      result_check <= CheckNotMade;
    end else begin
      result_valid <= 1'b0;
      compare_stage <= 1'b0;
      if (seg_end) begin
        end_stage <= 1'b1;
      end else if (end_stage && (!picture_checked || pic_excluded
                                 || (comparing && bit_index == CompareBits))) begin
        end_stage <= 1'b0;
        compare_stage <= 1'b1;
      end
      if (compare_stage) begin
        result_valid <= 1'b1;
        result_status <= seg_status;
        result_picture <= picture_checked;
        result_check <= check_value;
      end
    end
  end

endmodule
