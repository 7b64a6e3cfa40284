// Register port and bridge

module rac_regs (
  // register port on clk_cfg
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core register slave
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        core_reg_req,
  output logic        core_reg_we,
  output logic [15:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic [31:0] core_reg_rdata,

  // dma register slave
  input  logic        clk_dma,
  input  logic        dma_rst_n,
  output logic        dma_reg_req,
  output logic        dma_reg_we,
  output logic [15:0] dma_reg_addr,
  output logic [31:0] dma_reg_wdata,
  input  logic        dma_reg_ack,
  input  logic [31:0] dma_reg_rdata
);

  import rac_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ISSUE,
    PORT_WAIT,
    PORT_DONE
  } port_t;

  port_t       state_q;
  logic        target_dma_q;
  logic        core_request_q;
  logic        dma_request_q;
  logic        command_we_q;
  logic [15:0] command_addr_q;
  logic [31:0] command_wdata_q;
  logic [31:0] scratch_q;
  logic        core_ack_seen;
  logic        dma_ack_seen;
  logic        core_running;
  logic        dma_running;
  logic        to_core;
  logic        to_dma;
  logic        target_down;
  logic        target_ack;
  logic [31:0] target_rdata;
  logic        bridge_idle;

  // Carry requests, acknowledges and the domain resets across
  // None of these synchronizers is reset. Each side of a handshake follows
  // what the other shows, so a reset on one side never makes the other see a
  // false request or acknowledge.
  rac_sync #(
    .WIDTH (1)
  ) u_core_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_request_q),
    .q     (core_reg_req)
  );

  rac_sync #(
    .WIDTH (1)
  ) u_dma_request_sync (
    .clk   (clk_dma),
    .rst_n (1'b1),
    .d     (dma_request_q),
    .q     (dma_reg_req)
  );

  rac_sync #(
    .WIDTH (1)
  ) u_core_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reg_ack),
    .q     (core_ack_seen)
  );

  rac_sync #(
    .WIDTH (1)
  ) u_dma_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (dma_reg_ack),
    .q     (dma_ack_seen)
  );

  rac_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  rac_sync #(
    .WIDTH (1)
  ) u_dma_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (dma_rst_n),
    .q     (dma_running)
  );

  // Decode the domain of an address
  always_comb begin
    to_core = 1'b0;
    to_dma = 1'b0;
    case (cfg_addr)
      REG_PAGE_RESERVE, REG_SEG_IN, REG_SEG_OOO, REG_SEG_DUP, REG_SEG_DROP, REG_MISSES, REG_SPILLS, REG_RANGES_LOST: to_core = 1'b1;
      REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_PAGE_BASE_LO, REG_PAGE_BASE_HI, REG_AXI_ERRORS, REG_LAST_ERROR: to_dma = 1'b1;
      default: ;
    endcase
  end

  assign target_down = (state_q == PORT_IDLE) ? ((to_core & ~core_running) | (to_dma & ~dma_running)) : (target_dma_q ? ~dma_running : ~core_running);
  assign target_ack = target_dma_q ? dma_ack_seen : core_ack_seen;
  assign target_rdata = target_dma_q ? dma_reg_rdata : core_reg_rdata;
  assign bridge_idle = ~core_request_q & ~dma_request_q & ~core_ack_seen & ~dma_ack_seen;

  // Answer the port
  // A remote access starts only when both handshakes have returned to zero,
  // so the command registers never change while a slave may still sample them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PORT_IDLE;
      target_dma_q <= 1'b0;
      core_request_q <= 1'b0;
      dma_request_q <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      scratch_q <= 32'd0;
    end else begin
      cfg_ack <= 1'b0;

      // Drop a request left up by a reset answer once its acknowledge is back
      // A slave that comes out of reset may still see the request and answer it, so the
      // handshake must return to zero before the command registers can change.
      if (state_q != PORT_WAIT && core_request_q && core_ack_seen) begin
        core_request_q <= 1'b0;
      end
      if (state_q != PORT_WAIT && dma_request_q && dma_ack_seen) begin
        dma_request_q <= 1'b0;
      end

      case (state_q)
        PORT_IDLE: begin
          if (cfg_req && !(to_core || to_dma)) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= (cfg_addr == REG_ID) ? ID_VALUE : ((cfg_addr == REG_SCRATCH) ? scratch_q : 32'd0);
            if (cfg_we && cfg_addr == REG_SCRATCH) begin
              scratch_q <= cfg_wdata;
            end
            state_q <= PORT_DONE;
          end else if (cfg_req && target_down) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= 32'd0;
            state_q <= PORT_DONE;
          end else if (cfg_req && bridge_idle) begin
            target_dma_q <= to_dma;
            state_q <= PORT_ISSUE;
          end
        end
        PORT_ISSUE: begin
          if (target_down) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= 32'd0;
            state_q <= PORT_DONE;
          end else begin
            core_request_q <= ~target_dma_q;
            dma_request_q <= target_dma_q;
            state_q <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (target_ack || target_down) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= target_ack ? target_rdata : 32'd0;
            state_q <= PORT_DONE;
          end
          if (target_ack) begin
            core_request_q <= 1'b0;
            dma_request_q <= 1'b0;
          end
        end
        default: begin
          if (!cfg_req) begin
            state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the command for the slaves
  always_ff @(posedge clk) begin
    if (state_q == PORT_IDLE && cfg_req && bridge_idle) begin
      command_we_q <= cfg_we;
      command_addr_q <= cfg_addr;
      command_wdata_q <= cfg_wdata;
    end
  end

  assign core_reg_we = command_we_q;
  assign core_reg_addr = command_addr_q;
  assign core_reg_wdata = command_wdata_q;
  assign dma_reg_we = command_we_q;
  assign dma_reg_addr = command_addr_q;
  assign dma_reg_wdata = command_wdata_q;

endmodule
