// Arithmetic decoding engine of one lane around the context-table read loop.
module arith_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // bit window
  input  logic [31:0] bits_window,
  input  logic [5:0]  bits_avail,
  input  logic        bits_end,
  output logic [5:0]  bits_consume,

  // context table
  output logic        a_read,
  output logic [7:0]  a_addr,
  input  logic [15:0] a_rdata,
  output logic        b_write,
  output logic [7:0]  b_addr,
  output logic [15:0] b_wdata,
  output logic [15:0] b_mask,

  // sequencer
  input  logic [2:0]  op,
  input  logic        op_enable,
  input  logic        ctx_half,
  input  logic [5:0]  raw_count,
  input  logic [7:0]  next_addr0,
  input  logic [7:0]  next_addr1,
  input  logic        next_read0,
  input  logic        next_read1,
  input  logic [7:0]  next_port0,       // next_addr0 in the bank that holds the word
  input  logic [7:0]  next_port1,
  input  logic        bank_save,
  input  logic        bank_restore,
  input  logic        bank_clear,
  output logic [77:0] bank_current,
  input  logic        init_write,
  input  logic [7:0]  init_waddr,
  input  logic [15:0] init_wdata,
  output logic        fire,
  output logic        bin,
  output logic        bin_early,        // bypass or terminate bin, ahead of the context word
  output logic        init_accept,
  output logic        overrun
);

  localparam logic [2:0] OpRegular = 3'd1;
  localparam logic [2:0] OpBypass = 3'd2;
  localparam logic [2:0] OpTerminate = 3'd3;
  localparam logic [2:0] OpEngine = 3'd4;
  localparam logic [2:0] OpRaw = 3'd5;

  // ENGINE STATE
  // spare holds range - offset - 1, so that the regular bin needs only one
  // compare against the rLPS value once the context arrives.
  logic [8:0]  range_q;
  logic [8:0]  offset_q;
  logic [8:0]  spare_q;
  logic [7:0]  read_addr_q;      // word read by the last issued request
  logic        forward_q;        // that word was written on the read edge
  logic [15:0] kept_q;           // last word written by a regular bin

  // TABLES
  function automatic logic [31:0] lps_row(input logic [5:0] state);
    case (state)
      6'd0: lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: lps_row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: lps_row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: lps_row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: lps_row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: lps_row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: lps_row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: lps_row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: lps_row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: lps_row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: lps_row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: lps_row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: lps_row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: lps_row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: lps_row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: lps_row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: lps_row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: lps_row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: lps_row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: lps_row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: lps_row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: lps_row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: lps_row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: lps_row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: lps_row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: lps_row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: lps_row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: lps_row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: lps_row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: lps_row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: lps_row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: lps_row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: lps_row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: lps_row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: lps_row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: lps_row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: lps_row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: lps_row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: lps_row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: lps_row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: lps_row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: lps_row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: lps_row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: lps_row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: lps_row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: lps_row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: lps_row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: lps_row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: lps_row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: lps_row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: lps_row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: lps_row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: lps_row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: lps_row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: lps_row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: lps_row = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
      default: lps_row = 32'd0;
    endcase
  endfunction

  function automatic logic [5:0] lps_next(input logic [5:0] state);
    case (state)
      6'd0: lps_next = 6'd0;
      6'd1: lps_next = 6'd0;
      6'd2: lps_next = 6'd1;
      6'd3: lps_next = 6'd2;
      6'd4: lps_next = 6'd2;
      6'd5: lps_next = 6'd4;
      6'd6: lps_next = 6'd4;
      6'd7: lps_next = 6'd5;
      6'd8: lps_next = 6'd6;
      6'd9: lps_next = 6'd7;
      6'd10: lps_next = 6'd8;
      6'd11: lps_next = 6'd9;
      6'd12: lps_next = 6'd9;
      6'd13: lps_next = 6'd11;
      6'd14: lps_next = 6'd11;
      6'd15: lps_next = 6'd12;
      6'd16: lps_next = 6'd13;
      6'd17: lps_next = 6'd13;
      6'd18: lps_next = 6'd15;
      6'd19: lps_next = 6'd15;
      6'd20: lps_next = 6'd16;
      6'd21: lps_next = 6'd16;
      6'd22: lps_next = 6'd18;
      6'd23: lps_next = 6'd18;
      6'd24: lps_next = 6'd19;
      6'd25: lps_next = 6'd19;
      6'd26: lps_next = 6'd21;
      6'd27: lps_next = 6'd21;
      6'd28: lps_next = 6'd22;
      6'd29: lps_next = 6'd22;
      6'd30: lps_next = 6'd23;
      6'd31: lps_next = 6'd24;
      6'd32: lps_next = 6'd24;
      6'd33: lps_next = 6'd25;
      6'd34: lps_next = 6'd26;
      6'd35: lps_next = 6'd26;
      6'd36: lps_next = 6'd27;
      6'd37: lps_next = 6'd27;
      6'd38: lps_next = 6'd28;
      6'd39: lps_next = 6'd29;
      6'd40: lps_next = 6'd29;
      6'd41: lps_next = 6'd30;
      6'd42: lps_next = 6'd30;
      6'd43: lps_next = 6'd30;
      6'd44: lps_next = 6'd31;
      6'd45: lps_next = 6'd32;
      6'd46: lps_next = 6'd32;
      6'd47: lps_next = 6'd33;
      6'd48: lps_next = 6'd33;
      6'd49: lps_next = 6'd33;
      6'd50: lps_next = 6'd34;
      6'd51: lps_next = 6'd34;
      6'd52: lps_next = 6'd35;
      6'd53: lps_next = 6'd35;
      6'd54: lps_next = 6'd35;
      6'd55: lps_next = 6'd36;
      6'd56: lps_next = 6'd36;
      6'd57: lps_next = 6'd36;
      6'd58: lps_next = 6'd37;
      6'd59: lps_next = 6'd37;
      6'd60: lps_next = 6'd37;
      6'd61: lps_next = 6'd38;
      6'd62: lps_next = 6'd38;
      6'd63: lps_next = 6'd63;
      default: lps_next = 6'd0;
    endcase
  endfunction

  // CONTEXT SELECT
  // A word holds two contexts. The half select comes from the sequencer's
  // state register, whose fanout tree took about 1.9 ns at the slow corner
  // before the first table lookup (placed report of the freeze netlist). Both
  // halves are looked up side by side and the half select picks between the
  // results, so that it stands at the end of the lookups, not in front of them.
  logic [15:0] word;
  logic [6:0]  context_value;
  logic [5:0]  state;
  logic        mps;
  logic [7:0]  half_lps_range [2];   // rLPS of each half of the word
  logic [5:0]  read_half_state [2];  // state of each half of the read port's word
  logic [7:0]  lps_range;

  assign word = forward_q ? kept_q : a_rdata;
  assign context_value = ctx_half ? word[14:8] : word[6:0];
  assign state = context_value[5:0];
  assign mps = context_value[6];
  assign read_half_state[0] = a_rdata[5:0];
  assign read_half_state[1] = a_rdata[13:8];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [31:0] row;
      row = lps_row(word[8*h +: 6]);
      half_lps_range[h] = row[8*range_q[7:6] +: 8];
    end
  end

  assign lps_range = half_lps_range[ctx_half];

  // REGULAR BIN
  logic       regular_lps;
  logic [8:0] mps_range;
  logic [8:0] lps_offset;
  logic [2:0] lps_shift;
  logic [8:0] regular_range;
  logic [8:0] regular_offset;
  logic [6:0] context_next;

  // The LPS decision and the MPS renormalization test are made for all 64
  // states a cycle ahead and registered, so the context word only selects a
  // flop. A regular bin always follows a cycle in which the engine flops hold
  // or an engine start, and the start is decided from the values it loads.
  logic [8:0]  decide_range;
  logic [8:0]  decide_spare;
  logic [63:0] lps_flags;
  logic [63:0] short_flags;
  logic [63:0] lps_flags_q;
  logic [63:0] short_flags_q;
  logic [2:0]  shift_counts [64];
  logic        mps_short;          // range - rLPS below 256
  logic [2:0]  bin_shift;

  assign decide_range = (op == OpEngine) ? 9'd510 : range_q;
  assign decide_spare = (op == OpEngine) ? 9'd509 - bits_window[31:23] : spare_q;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [31:0] row;
      logic [7:0]  lps;
      logic [8:0]  rest;
      row = lps_row(6'(s));
      lps = row[8*decide_range[7:6] +: 8];
      rest = decide_range - {1'b0, lps};
      lps_flags[s] = {1'b0, lps} > decide_spare;
      short_flags[s] = !rest[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lps_flags_q <= 64'd0;
      short_flags_q <= 64'd0;
    end else begin
      lps_flags_q <= lps_flags;
      short_flags_q <= short_flags;
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic [31:0] row;
      logic [7:0]  lps;
      logic [2:0]  shift;
      row = lps_row(6'(s));
      lps = row[8*range_q[7:6] +: 8];
      casez (lps)
        8'b1???????: shift = 3'd1;
        8'b01??????: shift = 3'd2;
        8'b001?????: shift = 3'd3;
        8'b0001????: shift = 3'd4;
        8'b00001???: shift = 3'd5;
        default:     shift = 3'd6;
      endcase
      shift_counts[s] = lps_flags_q[s] ? shift : {2'd0, short_flags_q[s]};
    end
  end

  // The kept word is decided the same way, so the forward select follows the
  // decisions instead of standing in front of them.
  logic [6:0]  kept_value;
  logic [5:0]  kept_state;
  logic [31:0] kept_row;
  logic [7:0]  kept_lps;
  logic [2:0]  kept_lps_shift;
  logic        kept_lps_q;
  logic        kept_short_q;
  logic [2:0]  kept_shift_q;

  assign kept_value = ctx_half ? kept_q[14:8] : kept_q[6:0];
  assign kept_state = kept_value[5:0];
  assign kept_row = lps_row(kept_state);
  assign kept_lps = kept_row[8*decide_range[7:6] +: 8];

  always_comb begin
    casez (kept_lps)
      8'b1???????: kept_lps_shift = 3'd1;
      8'b01??????: kept_lps_shift = 3'd2;
      8'b001?????: kept_lps_shift = 3'd3;
      8'b0001????: kept_lps_shift = 3'd4;
      8'b00001???: kept_lps_shift = 3'd5;
      default:     kept_lps_shift = 3'd6;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_lps_q <= 1'b0;
      kept_short_q <= 1'b0;
      kept_shift_q <= 3'd0;
    end else begin
      kept_lps_q <= lps_flags[kept_state];
      kept_short_q <= short_flags[kept_state];
      kept_shift_q <= lps_flags[kept_state] ? kept_lps_shift : {2'd0, short_flags[kept_state]};
    end
  end

  logic [1:0] half_lps;
  logic [1:0] half_short;
  logic [2:0] half_shift [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_lps[h] = lps_flags_q[read_half_state[h]];
      half_short[h] = short_flags_q[read_half_state[h]];
      half_shift[h] = shift_counts[read_half_state[h]];
    end
  end

  assign regular_lps = forward_q ? kept_lps_q : half_lps[ctx_half];
  assign mps_short = forward_q ? kept_short_q : half_short[ctx_half];
  assign bin_shift = forward_q ? kept_shift_q : half_shift[ctx_half];
  assign mps_range = range_q - {1'b0, lps_range};
  assign lps_offset = offset_q - mps_range;

  always_comb begin
    casez (lps_range)
      8'b1???????: lps_shift = 3'd1;
      8'b01??????: lps_shift = 3'd2;
      8'b001?????: lps_shift = 3'd3;
      8'b0001????: lps_shift = 3'd4;
      8'b00001???: lps_shift = 3'd5;
      default:     lps_shift = 3'd6;
    endcase
  end

  always_comb begin
    logic [14:0] offset_wide;
    logic [14:0] bits_wide;
    bits_wide = {9'd0, bits_window[31:26]};
    offset_wide = 15'd0;
    if (regular_lps) begin
      regular_range = {1'b0, lps_range} << lps_shift;
      offset_wide = ({6'd0, lps_offset} << lps_shift) | (bits_wide >> (3'd6 - lps_shift));
      regular_offset = offset_wide[8:0];
    end else if (mps_short) begin
      regular_range = {mps_range[7:0], 1'b0};
      regular_offset = {offset_q[7:0], bits_window[31]};
    end else begin
      regular_range = mps_range;
      regular_offset = offset_q;
    end
  end

  always_comb begin
    if (regular_lps) begin
      context_next = {(state == 6'd0) ? !mps : mps, lps_next(state)};
    end else begin
      context_next = {mps, (state < 6'd62) ? state + 6'd1 : state};
    end
  end

  // BYPASS BIN
  logic [9:0] bypass_wide;
  logic       bypass_bin;
  logic [9:0] bypass_rest;

  assign bypass_wide = {offset_q, bits_window[31]};
  assign bypass_bin = bypass_wide >= {1'b0, range_q};
  assign bypass_rest = bypass_wide - {1'b0, range_q};

  // TERMINATE BIN
  logic [8:0] terminate_range;
  logic       terminate_bin;

  assign terminate_range = range_q - 9'd2;
  assign terminate_bin = offset_q >= terminate_range;

  // A bypass or terminate bin depends on the engine flops and the bit window
  // only, so the sequencer takes it from here and keeps the context word out
  // of those steps.
  assign bin_early = (op == OpTerminate) ? terminate_bin : bypass_bin;

  // BIT NEED
  // A regular bin takes at most six bits. Past the end of the data the bits
  // read as zero, so the bin goes ahead and an overrun is flagged instead.
  logic [5:0] need;
  logic       bits_ready;

  always_comb begin
    case (op)
      OpRegular:   need = 6'd6;
      OpBypass:    need = 6'd1;
      OpTerminate: need = 6'd1;
      OpEngine:    need = 6'd9;
      OpRaw:       need = raw_count;
      default:     need = 6'd0;
    endcase
  end

  assign bits_ready = bits_end || (bits_avail >= need);
  assign fire = op_enable && bits_ready;

  // RESULT
  logic [8:0] range_next;
  logic [8:0] offset_next;
  logic [5:0] consume;

  always_comb begin
    range_next = range_q;
    offset_next = offset_q;
    consume = 6'd0;
    bin = 1'b0;
    case (op)
      OpRegular: begin
        bin = mps ^ regular_lps;
        range_next = regular_range;
        offset_next = regular_offset;
        consume = {3'd0, bin_shift};
      end
      OpBypass: begin
        bin = bypass_bin;
        offset_next = bypass_bin ? bypass_rest[8:0] : bypass_wide[8:0];
        consume = 6'd1;
      end
      OpTerminate: begin
        bin = terminate_bin;
        range_next = terminate_range;
        if (!terminate_bin && !terminate_range[8]) begin
          range_next = {terminate_range[7:0], 1'b0};
          offset_next = {offset_q[7:0], bits_window[31]};
          consume = 6'd1;
        end
      end
      OpEngine: begin
        range_next = 9'd510;
        offset_next = bits_window[31:23];
        consume = 6'd9;
      end
      OpRaw: begin
        consume = raw_count;
      end
      default: begin
      end
    endcase
  end

  assign bits_consume = fire ? consume : 6'd0;

  // OVERRUN
  // The bit count of a regular bin comes from the registered decisions, so
  // the test follows the context word by a select and a short compare.
  assign overrun = fire && bits_end && (consume > bits_avail);

  // NEXT SPARE
  // range - offset - 1 after the bin, built from the old spare so that no
  // subtraction follows the decode: the MPS path reuses the compare's
  // difference and the LPS path shifts the old spare in.
  logic [8:0]  spare_difference;
  logic [14:0] spare_wide;
  logic [8:0]  spare_regular;
  logic [8:0]  spare_next;

  assign spare_difference = spare_q - {1'b0, lps_range};
  assign spare_wide = ({6'd0, spare_q} << lps_shift) | ({9'd0, ~bits_window[31:26]} >> (3'd6 - lps_shift));

  always_comb begin
    if (regular_lps) begin
      spare_regular = spare_wide[8:0];
    end else if (mps_short) begin
      spare_regular = {spare_difference[7:0], !bits_window[31]};
    end else begin
      spare_regular = spare_difference;
    end
  end

  always_comb begin
    case (op)
      OpRegular: spare_next = spare_regular;
      OpBypass: spare_next = range_q - (bypass_bin ? bypass_rest[8:0] : bypass_wide[8:0]) - 9'd1;
      OpTerminate: begin
        if (!terminate_bin && !terminate_range[8]) begin
          spare_next = {terminate_range[7:0], 1'b0} - {offset_q[7:0], bits_window[31]} - 9'd1;
        end else begin
          spare_next = terminate_range - offset_q - 9'd1;
        end
      end
      OpEngine: spare_next = 9'd509 - bits_window[31:23];
      default: spare_next = spare_q;
    endcase
  end

  // NEXT READ
  logic binary_op;
  logic take_one;

  assign binary_op = (op == OpRegular) || (op == OpBypass) || (op == OpTerminate);
  assign take_one = binary_op && bin;
  assign a_read = fire && (take_one ? next_read1 : next_read0);
  assign a_addr = take_one ? next_port1 : next_port0;

  // BANK BITS
  // A word's current value is in the active bank (bit clear) or in the save
  // bank at 156 (bit set). A save copies the current bits, and every update
  // goes to the bank that does not hold the saved value, so that a restore
  // only copies the bits back. A clear, which comes with an initialization,
  // saves the active bank, so that a restore gives initialized contexts until
  // the next save. Addresses from the sequencer are in the active bank.
  logic [77:0]  current_bits;
  logic [77:0]  saved_bits;
  logic [127:0] current_at;
  logic [127:0] saved_at;
  logic [6:0]   write_index;
  logic         write_bank;
  logic         write_moves;
  logic [7:0]   write_port;

  assign bank_current = current_bits;
  assign current_at = {50'd0, current_bits};
  assign saved_at = {50'd0, saved_bits};
  assign write_index = 7'((read_addr_q >= 8'd78) ? read_addr_q - 8'd78 : read_addr_q);

  // A save in this cycle already protects the current location.
  assign write_bank = bank_save ? !current_at[write_index] : !saved_at[write_index];
  assign write_moves = write_bank != current_at[write_index];
  assign write_port = write_bank ? 8'd156 + {1'b0, write_index} : read_addr_q;

  // CONTEXT WRITE
  // The first update after a save or restore moves the word, so it writes
  // both halves. Later updates write their own half only, because a bin that
  // issued no read works on a held word whose other half can be stale.
  logic        regular_fire;
  logic [15:0] word_next;

  assign regular_fire = fire && (op == OpRegular);
  assign word_next = ctx_half ? {1'b0, context_next, word[7:0]} : {word[15:8], 1'b0, context_next};
  assign init_accept = !regular_fire;
  assign b_write = regular_fire || init_write;
  assign b_addr = regular_fire ? write_port : init_waddr;
  assign b_wdata = regular_fire ? word_next : init_wdata;
  assign b_mask = (!regular_fire || write_moves) ? 16'hffff : (ctx_half ? 16'h7f00 : 16'h007f);

  // Restore and clear come in cycles without a bin. A save can meet the
  // first write of the next CTU, which write_bank allows for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bits <= '0;
      saved_bits <= '1;
    end else begin
      if (bank_clear) begin
        current_bits <= '0;
        saved_bits <= '0;
      end else begin
        if (bank_save) begin
          saved_bits <= current_bits;
        end
        if (bank_restore) begin
          current_bits <= saved_bits;
        end else if (regular_fire) begin
          current_bits[write_index] <= write_bank;
        end
      end
    end
  end

  // REGISTERS
  // The forward flag compares in parallel with the decode, so the word mux at
  // the head of the loop has a registered select.
  logic same0;
  logic same1;

  assign same0 = next_addr0 == read_addr_q;
  assign same1 = next_addr1 == read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= 9'd510;
      offset_q <= 9'd0;
      spare_q <= 9'd509;
      read_addr_q <= 8'd0;
      forward_q <= 1'b0;
      kept_q <= 16'd0;
    end else begin
      if (fire) begin
        range_q <= range_next;
        offset_q <= offset_next;
        spare_q <= spare_next;
      end
      if (regular_fire) begin
        kept_q <= word_next;
      end
      if (a_read) begin
        read_addr_q <= take_one ? next_addr1 : next_addr0;
        forward_q <= regular_fire && (take_one ? same1 : same0);
      end
    end
  end

endmodule
