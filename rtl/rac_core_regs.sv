// Core-domain registers

module rac_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register slave, four-phase handshake
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [6:0]  page_reserve,

  // counter events
  input  logic        count_in,
  input  logic        count_ooo,
  input  logic        count_dup,
  input  logic        count_drop,
  input  logic        count_miss,
  input  logic        count_spill,
  input  logic [3:0]  count_lost
);

  import rac_pkg::*;

  logic        ack_q;
  logic [31:0] rdata_q;
  logic [6:0]  reserve_q;
  logic [31:0] seg_in_q;
  logic [31:0] seg_ooo_q;
  logic [31:0] seg_dup_q;
  logic [31:0] seg_drop_q;
  logic [31:0] misses_q;
  logic [31:0] spills_q;
  logic [31:0] lost_q;
  logic [5:0]  event_q;
  logic [3:0]  lost_event_q;
  logic        access;
  logic [31:0] read_value;

  assign access = reg_req && !ack_q;

  // Select the read value
  always_comb begin
    case (reg_addr)
      REG_PAGE_RESERVE: read_value = {25'd0, reserve_q};
      REG_SEG_IN: read_value = seg_in_q;
      REG_SEG_OOO: read_value = seg_ooo_q;
      REG_SEG_DUP: read_value = seg_dup_q;
      REG_SEG_DROP: read_value = seg_drop_q;
      REG_MISSES: read_value = misses_q;
      REG_SPILLS: read_value = spills_q;
      REG_RANGES_LOST: read_value = lost_q;
      default: read_value = 32'd0;
    endcase
  end

  // Perform an access, then follow the request down
  // During reset the acknowledge follows the request, so a request pending
  // across a reset is answered without an access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= reg_req;
      rdata_q <= '0;
      reserve_q <= PAGE_RESERVE_RESET;
    end else if (access) begin
      ack_q <= 1'b1;
      rdata_q <= reg_we ? 32'd0 : read_value;
      if (reg_we && reg_addr == REG_PAGE_RESERVE) begin
        reserve_q <= reg_wdata[6:0];
      end
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign page_reserve = reserve_q;

  // Register the events, then count them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      lost_event_q <= '0;
    end else begin
      event_q <= {count_in, count_ooo, count_dup, count_drop, count_miss, count_spill};
      lost_event_q <= count_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_in_q <= '0;
      seg_ooo_q <= '0;
      seg_dup_q <= '0;
      seg_drop_q <= '0;
      misses_q <= '0;
      spills_q <= '0;
      lost_q <= '0;
    end else begin
      seg_in_q <= seg_in_q + 32'(event_q[5]);
      seg_ooo_q <= seg_ooo_q + 32'(event_q[4]);
      seg_dup_q <= seg_dup_q + 32'(event_q[3]);
      seg_drop_q <= seg_drop_q + 32'(event_q[2]);
      misses_q <= misses_q + 32'(event_q[1]);
      spills_q <= spills_q + 32'(event_q[0]);
      lost_q <= lost_q + 32'(lost_event_q);
    end
  end

endmodule
