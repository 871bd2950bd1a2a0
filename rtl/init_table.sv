// Init-value table memory with its load, read-back and lane arbiter.
module init_table #(
  parameter int NUM_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load_write,
  input  logic [7:0]             load_addr,
  input  logic [31:0]            load_data,
  input  logic                   readback_req,
  input  logic [7:0]             readback_addr,
  output logic                   readback_grant,
  output logic                   readback_rvalid,
  input  logic [NUM_LANES-1:0]   init_req,
  input  logic [NUM_LANES*8-1:0] init_addr,
  output logic [NUM_LANES-1:0]   init_grant,
  output logic [NUM_LANES-1:0]   init_rvalid,
  output logic [31:0]            init_rdata
);

  localparam int PointerWidth = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  // ARBITRATION
  // Grants are registered. A requester holds its request and address until it
  // sees the grant, so the request that earned a grant is taken in the grant
  // cycle. It is not eligible again in that cycle because the request it still
  // shows has already been served.
  logic [NUM_LANES-1:0]    lane_eligible;
  logic                    readback_eligible;
  logic [NUM_LANES-1:0]    lane_pick;
  logic [PointerWidth-1:0] lane_winner;
  logic                    lane_any;
  logic [PointerWidth-1:0] turn;

  assign lane_eligible = init_req & ~init_grant;
  assign readback_eligible = readback_req & ~readback_grant;

  always_comb begin
    lane_pick = '0;
    lane_winner = '0;
    lane_any = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      int unsigned index;
      index = int'(turn) + i;
      if (index >= NUM_LANES) begin
        index = index - NUM_LANES;
      end
      if (!lane_any && lane_eligible[index]) begin
        lane_any = 1'b1;
        lane_pick[index] = 1'b1;
        lane_winner = PointerWidth'(index);
      end
    end
  end

  // MEMORY REQUEST REGISTERS
  logic        ram_read;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
      readback_grant <= 1'b0;
      init_grant <= '0;
      turn <= '0;
    end else begin
      ram_write <= load_write;
      ram_wdata <= load_data;
      ram_read <= 1'b0;
      readback_grant <= 1'b0;
      init_grant <= '0;
      if (load_write) begin
        ram_addr <= load_addr;
      end else if (readback_eligible) begin
        ram_read <= 1'b1;
        ram_addr <= readback_addr;
        readback_grant <= 1'b1;
      end else if (lane_any) begin
        ram_read <= 1'b1;
        ram_addr <= init_addr[lane_winner*8+:8];
        init_grant <= lane_pick;
        if (int'(lane_winner) == NUM_LANES - 1) begin
          turn <= '0;
        end else begin
          turn <= lane_winner + PointerWidth'(1);
        end
      end
    end
  end

  // MEMORY
  sram_1p_256x32 u_init_ram (
    .clk  (clk),
    .read (ram_read),
    .write(ram_write),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .mask ({32{1'b1}}),
    .rdata(init_rdata)
  );

  // READ VALID
  logic [NUM_LANES-1:0] lane_pending;
  logic                 readback_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending <= '0;
      readback_pending <= 1'b0;
      init_rvalid <= '0;
      readback_rvalid <= 1'b0;
    end else begin
      lane_pending <= init_grant;
      readback_pending <= readback_grant;
      init_rvalid <= lane_pending;
      readback_rvalid <= readback_pending;
    end
  end

endmodule
