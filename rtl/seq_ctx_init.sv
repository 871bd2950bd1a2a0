// Context-bank initialization from the init-value table for one slice or tile.
module seq_ctx_init (
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  bank_base,
  input  logic [1:0]  init_type,
  input  logic [6:0]  slice_qp,
  output logic        busy,

  // init-value table
  output logic        init_req,
  output logic [7:0]  init_addr,
  input  logic        init_grant,
  input  logic [31:0] init_rdata,
  input  logic        init_rvalid,

  // context table writes
  output logic        write,
  output logic [7:0]  write_addr,
  output logic [15:0] write_data,
  input  logic        write_accept
);

  // SLICE CONSTANTS
  logic [5:0] qp_clipped;
  logic [7:0] type_base;

  always_comb begin
    if (slice_qp[6]) begin
      qp_clipped = 6'd0;
    end else if (slice_qp > 7'd51) begin
      qp_clipped = 6'd51;
    end else begin
      qp_clipped = slice_qp[5:0];
    end
  end

  always_comb begin
    case (init_type)
      2'd1:    type_base = 8'd39;
      2'd2:    type_base = 8'd78;
      default: type_base = 8'd0;
    endcase
  end

  // REQUESTS
  // At most two table words are held or in flight, so the buffer never
  // overflows when port B is slow to accept.
  logic [5:0]  request_index;
  logic [1:0]  in_flight;
  logic [1:0]  held;
  logic [31:0] buffer_word [2];
  logic        buffer_head;
  logic        buffer_tail;
  logic        half;
  logic [6:0]  write_index;

  assign init_addr = type_base + {2'b00, request_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      init_req <= 1'b0;
      request_index <= 6'd0;
      in_flight <= 2'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        init_req <= 1'b0;
        request_index <= 6'd0;
        in_flight <= 2'd0;
      end else if (stop) begin
        busy <= 1'b0;
        init_req <= 1'b0;
      end else begin
        if (init_req && init_grant) begin
          init_req <= 1'b0;
          request_index <= request_index + 6'd1;
        end else if (!init_req && busy && request_index < 6'd39 && (in_flight + held) < 2'd2) begin
          init_req <= 1'b1;
        end
        in_flight <= in_flight + {1'b0, init_req && init_grant} - {1'b0, init_rvalid && in_flight != 2'd0};
        if (write && write_accept && write_index == 7'd77) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // BUFFER
  logic push;
  logic pop;

  assign push = init_rvalid && in_flight != 2'd0 && !start && !stop;
  assign pop = write && write_accept && half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word[0] <= 32'd0;
      buffer_word[1] <= 32'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      held <= 2'd0;
      half <= 1'b0;
      write_index <= 7'd0;
    end else if (start || stop) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      held <= 2'd0;
      half <= 1'b0;
      write_index <= 7'd0;
    end else begin
      if (push) begin
        buffer_word[buffer_tail] <= init_rdata;
        buffer_tail <= !buffer_tail;
      end
      if (pop) begin
        buffer_head <= !buffer_head;
      end
      held <= held + {1'b0, push} - {1'b0, pop};
      if (write && write_accept) begin
        half <= !half;
        write_index <= write_index + 7'd1;
      end
    end
  end

  // CONVERSION
  function automatic logic [6:0] context_of(input logic [7:0] value, input logic [5:0] qp);
    logic signed [7:0]  slope;
    logic signed [7:0]  offset;
    logic signed [14:0] product;
    logic signed [10:0] state;
    logic [6:0]         clipped;
    slope = $signed({4'd0, value[7:4]}) * 8'sd5 - 8'sd45;
    offset = $signed({1'b0, value[3:0], 3'b000}) - 8'sd16;
    product = slope * $signed({9'd0, qp});
    state = 11'(product >>> 4) + 11'(offset);
    if (state < 11'sd1) begin
      clipped = 7'd1;
    end else if (state > 11'sd126) begin
      clipped = 7'd126;
    end else begin
      clipped = state[6:0];
    end
    if (clipped <= 7'd63) begin
      context_of = {1'b0, 6'(7'd63 - clipped)};
    end else begin
      context_of = {1'b1, 6'(clipped - 7'd64)};
    end
  endfunction

  logic [31:0] head_word;
  logic [15:0] pair;

  assign head_word = buffer_word[buffer_head];
  assign pair = half ? head_word[31:16] : head_word[15:0];
  assign write = busy && held != 2'd0 && !start && !stop;
  assign write_addr = bank_base + {1'b0, write_index};
  assign write_data = {1'b0, context_of(pair[15:8], qp_clipped), 1'b0, context_of(pair[7:0], qp_clipped)};

endmodule
