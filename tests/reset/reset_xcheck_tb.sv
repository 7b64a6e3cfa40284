// Four-state reset testbench of the slice ports
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE = 0;
  localparam int DMA = 1;
  localparam int CFG = 2;
  localparam real PERIOD [3] = '{1.111, 1.0, 10.0};
  localparam string DOMAIN_NAME [3] = '{"core", "dma", "cfg"};

  // Figures of the check: reset length and the cycles after release before every control output must be known
  localparam real RESET_NS = 200.0;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 48;

  logic clk_core_pll = 1'b0;
  logic clk_dma_pll = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_dma_n = 1'bx;
  logic rst_cfg_n = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;

  wire         arrival_tready;
  wire         delivery_tvalid;
  wire [255:0] delivery_tdata;
  wire [31:0]  delivery_tkeep;
  wire         delivery_tlast;
  wire [47:0]  delivery_tuser;
  wire         host_awvalid;
  wire [63:0]  host_awaddr;
  wire [3:0]   host_awid;
  wire [7:0]   host_awlen;
  wire [2:0]   host_awsize;
  wire [1:0]   host_awburst;
  wire         host_wvalid;
  wire [127:0] host_wdata;
  wire [15:0]  host_wstrb;
  wire         host_wlast;
  wire         host_bready;
  wire         host_arvalid;
  wire [63:0]  host_araddr;
  wire [3:0]   host_arid;
  wire [7:0]   host_arlen;
  wire [2:0]   host_arsize;
  wire [1:0]   host_arburst;
  wire         host_rready;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [15:0]  scan_out;

  rac_slice dut (
    .clk_core_pll(clk_core_pll),
    .clk_dma_pll(clk_dma_pll),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .arrival_tvalid(1'b0),
    .arrival_tready(arrival_tready),
    .arrival_tdata(256'b0),
    .arrival_tkeep(32'b0),
    .arrival_tlast(1'b0),
    .arrival_tuser(48'b0),
    .delivery_tvalid(delivery_tvalid),
    .delivery_tready(1'b0),
    .delivery_tdata(delivery_tdata),
    .delivery_tkeep(delivery_tkeep),
    .delivery_tlast(delivery_tlast),
    .delivery_tuser(delivery_tuser),
    .host_awvalid(host_awvalid),
    .host_awready(1'b0),
    .host_awaddr(host_awaddr),
    .host_awid(host_awid),
    .host_awlen(host_awlen),
    .host_awsize(host_awsize),
    .host_awburst(host_awburst),
    .host_wvalid(host_wvalid),
    .host_wready(1'b0),
    .host_wdata(host_wdata),
    .host_wstrb(host_wstrb),
    .host_wlast(host_wlast),
    .host_bvalid(1'b0),
    .host_bready(host_bready),
    .host_bid(4'b0),
    .host_bresp(2'b0),
    .host_arvalid(host_arvalid),
    .host_arready(1'b0),
    .host_araddr(host_araddr),
    .host_arid(host_arid),
    .host_arlen(host_arlen),
    .host_arsize(host_arsize),
    .host_arburst(host_arburst),
    .host_rvalid(1'b0),
    .host_rready(host_rready),
    .host_rdata(128'b0),
    .host_rid(4'b0),
    .host_rresp(2'b0),
    .host_rlast(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Output ports: name, domain, and whether it is a control (handshake or last)
  localparam int PORTS = 27;
  localparam string PORT_NAME [PORTS] = '{
    "arrival_tready", "delivery_tvalid", "delivery_tlast", "delivery_tdata", "delivery_tkeep", "delivery_tuser",
    "host_awvalid", "host_wvalid", "host_wlast", "host_bready", "host_arvalid", "host_rready",
    "host_awaddr", "host_awid", "host_awlen", "host_awsize", "host_awburst", "host_wdata", "host_wstrb",
    "host_araddr", "host_arid", "host_arlen", "host_arsize", "host_arburst",
    "cfg_ack", "cfg_rdata", "scan_out"};
  localparam int PORT_DOMAIN [PORTS] = '{
    CORE, CORE, CORE, CORE, CORE, CORE,
    DMA, DMA, DMA, DMA, DMA, DMA,
    DMA, DMA, DMA, DMA, DMA, DMA, DMA,
    DMA, DMA, DMA, DMA, DMA,
    CFG, CFG, CORE};
  localparam bit PORT_CONTROL [PORTS] = '{
    1, 1, 1, 0, 0, 0,
    1, 1, 1, 1, 1, 1,
    0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0,
    1, 0, 0};
  // Handshake outputs that must be low in reset
  // The port reset gates the stream and host handshakes, so they are low from the assertion. cfg_ack comes from a
  // register behind the cfg test mux and the reset synchronizer, with no gate, so it must be low from the 8th clk_cfg
  // rising edge of the power-up reset, and from the 2nd of any later one. At power-up it may be unknown until then.
  localparam int LOW_NONE = 0;
  localparam int LOW_PORT_GATE = 1;
  localparam int LOW_REGISTER = 2;
  localparam int REGISTER_LOW_EDGES_POWER_UP = 8;
  localparam int REGISTER_LOW_EDGES_LATER = 2;
  localparam int PORT_LOW_IN_RESET [PORTS] = '{
    LOW_PORT_GATE, LOW_PORT_GATE, LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE,
    LOW_PORT_GATE, LOW_PORT_GATE, LOW_NONE, LOW_PORT_GATE, LOW_PORT_GATE, LOW_PORT_GATE,
    LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE,
    LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE, LOW_NONE,
    LOW_REGISTER, LOW_NONE, LOW_NONE};

  function automatic logic [255:0] port_value(input int index);
    case (index)
      0: return 256'(arrival_tready);
      1: return 256'(delivery_tvalid);
      2: return 256'(delivery_tlast);
      3: return delivery_tdata;
      4: return 256'(delivery_tkeep);
      5: return 256'(delivery_tuser);
      6: return 256'(host_awvalid);
      7: return 256'(host_wvalid);
      8: return 256'(host_wlast);
      9: return 256'(host_bready);
      10: return 256'(host_arvalid);
      11: return 256'(host_rready);
      12: return 256'(host_awaddr);
      13: return 256'(host_awid);
      14: return 256'(host_awlen);
      15: return 256'(host_awsize);
      16: return 256'(host_awburst);
      17: return 256'(host_wdata);
      18: return 256'(host_wstrb);
      19: return 256'(host_araddr);
      20: return 256'(host_arid);
      21: return 256'(host_arlen);
      22: return 256'(host_arsize);
      23: return 256'(host_arburst);
      24: return 256'(cfg_ack);
      25: return 256'(cfg_rdata);
      26: return 256'(scan_out);
      default: return 'x;
    endcase
  endfunction

  // Run every clock from time zero; scan_clk stays low in func
  always #(PERIOD[CORE] / 2.0) clk_core_pll = !clk_core_pll;
  always #(PERIOD[DMA] / 2.0) clk_dma_pll = !clk_dma_pll;
  always #(PERIOD[CFG] / 2.0) clk_cfg = !clk_cfg;

  realtime release_time = 0.0;
  bit in_reset = 1'b0;
  bit power_up = 1'b1;
  int reset_edges [3] = '{0, 0, 0};
  int reset_samples [PORTS];
  bit released = 1'b0;
  bit reset_again = 1'b0;
  bit released_again = 1'b0;
  realtime last_unknown [PORTS];
  int samples [PORTS];
  int errors = 0;
  int printed = 0;

  task automatic report_error(input string text);
    if (printed < 40) $display("ERROR %s", text);
    printed++;
    errors++;
  endtask

  // Rising edges of the domain clock from which an output must be low in reset, or never
  function automatic int low_from_edges(input int index);
    case (PORT_LOW_IN_RESET[index])
      LOW_PORT_GATE: return 0;
      LOW_REGISTER: return power_up ? REGISTER_LOW_EDGES_POWER_UP : REGISTER_LOW_EDGES_LATER;
      default: return 1 << 30;
    endcase
  endfunction

  // Count each domain's clock edges while its port reset is low
  always @(posedge clk_core_pll) if (rst_core_n === 1'b0) reset_edges[CORE]++;
  always @(posedge clk_dma_pll) if (rst_dma_n === 1'b0) reset_edges[DMA]++;
  always @(posedge clk_cfg) if (rst_cfg_n === 1'b0) reset_edges[CFG]++;

`ifdef RTL_RESETS
  // Judge the synchronized domain resets of the RTL as well
  // An unknown reset takes the else branch of an RTL if, which can clear a handshake register by its default
  // assignment, so the ports alone can look clean while a domain never leaves an unknown reset.
  localparam int SYNC_LOW_EDGES_POWER_UP = 16;
  localparam int SYNC_LOW_EDGES_LATER = 2;
  int sync_samples [3] = '{0, 0, 0};

  function automatic logic domain_reset(input int domain);
    case (domain)
      CORE: return dut.core_rst_n;
      DMA: return dut.dma_rst_n;
      default: return dut.cfg_rst_n;
    endcase
  endfunction

  task automatic sample_domain_reset(input int domain);
    logic value = domain_reset(domain);
    if (in_reset && reset_edges[domain] >= (power_up ? SYNC_LOW_EDGES_POWER_UP : SYNC_LOW_EDGES_LATER)) begin
      sync_samples[domain]++;
      if (value !== 1'b0) begin
        report_error($sformatf("synchronized %s reset is %b during reset at %.3f ns, %0d edges after the assertion",
                               DOMAIN_NAME[domain], value, $realtime, reset_edges[domain]));
      end
    end
    if (released && $realtime >= release_time + SETTLE_CYCLES * PERIOD[domain]) begin
      sync_samples[domain]++;
      if (value !== 1'b1) begin
        report_error($sformatf("synchronized %s reset is %b at %.3f ns, %0d cycles after reset", DOMAIN_NAME[domain],
                               value, $realtime, int'(($realtime - release_time) / PERIOD[domain])));
      end
    end
  endtask
`endif

  // Sample one domain's outputs at the falling edge of its clock
  task automatic sample(input int domain);
`ifdef RTL_RESETS
    sample_domain_reset(domain);
`endif
    for (int index = 0; index < PORTS; index++) begin
      if (PORT_DOMAIN[index] == domain) begin
        logic [255:0] value = port_value(index);
        if (in_reset && reset_edges[domain] >= low_from_edges(index)) begin
          reset_samples[index]++;
          if (value[0] !== 1'b0) begin
            report_error($sformatf("%s is %b during reset at %.3f ns, %0d %s edges after the assertion",
                                   PORT_NAME[index], value[0], $realtime, reset_edges[domain], DOMAIN_NAME[domain]));
          end
        end
        if (released) begin
          realtime settled = release_time + SETTLE_CYCLES * PERIOD[domain];
          if ($isunknown(value)) begin
            last_unknown[index] = $realtime;
            if ($realtime >= settled && PORT_CONTROL[index]) begin
              report_error($sformatf("%s is %b at %.3f ns, %0d %s cycles after reset", PORT_NAME[index],
                                     value[0], $realtime, int'(($realtime - release_time) / PERIOD[domain]),
                                     DOMAIN_NAME[domain]));
            end
          end
          if ($realtime >= settled) samples[index]++;
        end
      end
    end
  endtask

  // Compare a gated register with its reset value after a release, once its unit's reset has risen
  // The power-up reset alone cannot fail a gate without its reset term: while the enable is still unknown the
  // gate's output goes from 0 to x, which clocks the register as a rising edge. Each register is therefore made
  // unknown again inside a second reset, from a known and idle state, in which such a gate stays closed.
  int gated_checked = 0;

  task automatic check_gated_register(input string name, input string reset, input bit holds, input string value,
                                      input string expected);
    gated_checked++;
    $display("GATED %s %s %s value %s expected %s at %.3f ns", name, reset, holds ? "holds" : "WRONG", value,
             expected, $realtime);
    if (!holds) report_error($sformatf("gated register %s is %s after the %s release, expected %s", name, value,
                                       reset, expected));
  endtask

  `include "gated_registers.svh"

  always @(negedge clk_core_pll) sample(CORE);
  always @(negedge clk_dma_pll) sample(DMA);
  always @(negedge clk_cfg) sample(CFG);

  initial begin
    for (int index = 0; index < PORTS; index++) begin
      last_unknown[index] = -1.0;
      samples[index] = 0;
      reset_samples[index] = 0;
    end

    // Assert all three resets with the clocks running, from an unknown start
    #1.0;
    reset_edges = '{0, 0, 0};
    rst_core_n = 1'b0;
    rst_dma_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #0.1;
    in_reset = 1'b1;
    $display("reset: all three asserted at %.3f ns, held %.0f ns", $realtime, RESET_NS);
    $display("reset: gated handshakes low from the assertion, cfg_ack from clk_cfg edge %0d, and %0d in the next reset",
             REGISTER_LOW_EDGES_POWER_UP, REGISTER_LOW_EDGES_LATER);
    #(RESET_NS);

    // Release them together and let the inputs idle
    in_reset = 1'b0;
    power_up = 1'b0;
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    $display("reset: released at %.3f ns; every control output must be known from %0d cycles of its domain on",
             release_time, SETTLE_CYCLES);
    #((SETTLE_CYCLES + CHECK_CYCLES) * PERIOD[CFG]);

    // Report when each output was last unknown
    for (int index = 0; index < PORTS; index++) begin
      automatic int domain = PORT_DOMAIN[index];
      if (last_unknown[index] < 0.0) begin
        $display("PORT %s %s %s known_after_cycles 0 samples %0d", PORT_NAME[index], DOMAIN_NAME[domain],
                 PORT_CONTROL[index] ? "control" : "data", samples[index]);
      end else begin
        $display("PORT %s %s %s known_after_cycles %0d samples %0d", PORT_NAME[index], DOMAIN_NAME[domain],
                 PORT_CONTROL[index] ? "control" : "data",
                 int'((last_unknown[index] - release_time) / PERIOD[domain]) + 1, samples[index]);
      end
    end

    // Reset again from the idle state, with the gated registers made unknown inside the reset
    released = 1'b0;
    reset_edges = '{0, 0, 0};
    rst_core_n = 1'b0;
    rst_dma_n = 1'b0;
    rst_cfg_n = 1'b0;
    #0.1;
    in_reset = 1'b1;
    reset_again = 1'b1;
    $display("reset: all three asserted again at %.3f ns, held %.0f ns", $realtime, RESET_NS);
    #(RESET_NS);
    in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;
    rst_cfg_n = 1'b1;
    released_again = 1'b1;
    $display("reset: released again at %.3f ns", $realtime);
    #(SETTLE_CYCLES * PERIOD[CFG]);

    // Report how often each output was judged in reset
    for (int index = 0; index < PORTS; index++) begin
      if (PORT_LOW_IN_RESET[index] != LOW_NONE) begin
        $display("IN_RESET %s low_from_edges %0d %0d samples %0d", PORT_NAME[index],
                 PORT_LOW_IN_RESET[index] == LOW_REGISTER ? REGISTER_LOW_EDGES_POWER_UP : 0,
                 PORT_LOW_IN_RESET[index] == LOW_REGISTER ? REGISTER_LOW_EDGES_LATER : 0, reset_samples[index]);
      end
    end

`ifdef RTL_RESETS
    for (int domain = 0; domain < 3; domain++) begin
      $display("SYNC_RESET %s samples %0d", DOMAIN_NAME[domain], sync_samples[domain]);
    end
`endif

    if (gated_checked != 2 * GATED_REGISTERS) begin
      report_error($sformatf("%0d of %0d gated register checks made", gated_checked, 2 * GATED_REGISTERS));
    end
    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * RESET_NS + (2 * SETTLE_CYCLES + CHECK_CYCLES + 10) * PERIOD[CFG]);
    $display("RESET XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
