// Reassembly cache slice testbench

`timescale 1ns/1ps

module rac_slice_tb;
  import rac_model_pkg::*;
  import rac_tb_pkg::*;

  localparam int NUM_RANGES = rac_pkg::NUM_RANGES;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_DESC_BASE_LO = 16'h0010;
  localparam logic [15:0] REG_DESC_BASE_HI = 16'h0014;
  localparam logic [15:0] REG_PAGE_BASE_LO = 16'h0018;
  localparam logic [15:0] REG_PAGE_BASE_HI = 16'h001C;
  localparam logic [15:0] REG_PAGE_RESERVE = 16'h0020;
  localparam logic [15:0] REG_SEG_IN = 16'h0030;
  localparam logic [15:0] REG_SEG_OOO = 16'h0034;
  localparam logic [15:0] REG_SEG_DUP = 16'h0038;
  localparam logic [15:0] REG_SEG_DROP = 16'h003C;
  localparam logic [15:0] REG_MISSES = 16'h0040;
  localparam logic [15:0] REG_SPILLS = 16'h0044;
  localparam logic [15:0] REG_RANGES_LOST = 16'h0048;
  localparam logic [15:0] REG_AXI_ERRORS = 16'h0050;
  localparam logic [15:0] REG_LAST_ERROR = 16'h0054;

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;

  // Inputs change a little after the edge, so that no gated clock inside the slice sees them on it
  localparam realtime DRIVE_NS = 0.1;
  localparam realtime CFG_DRIVE_NS = 1.0;

  // ------------------------------------------------------------------
  // clocks, resets and test pins

  real period_ns = 1.111;
  real core_high_ns;
  real core_low_ns;

  logic clk_core_pll = 1'b0;
  logic clk_dma_pll = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic core_reset_pin = 1'b0;
  logic dma_reset_pin = 1'b0;
  logic cfg_reset_pin = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode_pin = 1'b0;
  logic scan_en_pin = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core_pll = 1'b1;
      #(core_high_ns) clk_core_pll = 1'b0;
    end
  end

  always #0.5 clk_dma_pll = ~clk_dma_pll;
  always #5.0 clk_cfg = ~clk_cfg;

  // last rising edge of each PLL clock
  realtime core_pll_rise = 0;
  realtime dma_pll_rise = 0;

  always @(posedge clk_core_pll) core_pll_rise = $realtime;
  always @(posedge clk_dma_pll) dma_pll_rise = $realtime;

  // Put the reset levels that the sequences choose on the pins from module processes,
  // because a change made inside a class method does not wake continuous assignments
  // in the simulator that the sign-off bench uses
  realtime core_reset_change = 0;
  realtime dma_reset_change = 0;

  always @(posedge core_reset_pin or negedge core_reset_pin) begin
    rst_core_n = core_reset_pin;
    core_reset_change = $realtime;
  end

  always @(posedge dma_reset_pin or negedge dma_reset_pin) begin
    rst_dma_n = dma_reset_pin;
    dma_reset_change = $realtime;
  end

  always @(posedge cfg_reset_pin or negedge cfg_reset_pin) rst_cfg_n = cfg_reset_pin;

  always @(posedge test_mode_pin or negedge test_mode_pin) test_mode = test_mode_pin;
  always @(posedge scan_en_pin or negedge scan_en_pin) scan_en = scan_en_pin;

  // scan_clk pulses of 5 ns, stopped low
  int scan_pulses_left = 0;

  initial begin
    #2.5;
    forever begin
      if (scan_clk) begin
        scan_clk = 1'b0;
      end else if (scan_pulses_left > 0) begin
        scan_clk = 1'b1;
        scan_pulses_left--;
      end
      #5.0;
    end
  end

  // ------------------------------------------------------------------
  // agent clocks

  // Run the agents on the edges that reach the slice's registers. In test mode the sequence
  // opens the core and dma gates for the two capture pulses alone, and the cfg agent follows
  // scan_clk. Each gate changes at a falling edge, so it never cuts a pulse.
  logic core_gate_request = 1'b1;
  logic dma_gate_request = 1'b1;
  logic cfg_scan_request = 1'b0;
  logic core_gate = 1'b1;
  logic dma_gate = 1'b1;
  logic cfg_on_scan = 1'b0;
  logic core_agent_clk;
  logic dma_agent_clk;
  logic cfg_agent_clk;

  always @(negedge clk_core_pll) core_gate = core_gate_request;
  always @(negedge clk_dma_pll) dma_gate = dma_gate_request;
  always @(negedge clk_cfg) cfg_on_scan = cfg_scan_request;

  assign core_agent_clk = clk_core_pll & core_gate;
  assign dma_agent_clk = clk_dma_pll & dma_gate;
  assign cfg_agent_clk = cfg_on_scan ? scan_clk : clk_cfg;

  // stream handshakes held off while the agents are stopped
  logic arrival_hold_request = 1'b0;
  logic delivery_hold_request = 1'b0;
  logic arrival_hold = 1'b0;
  logic delivery_hold = 1'b0;

  always @(posedge arrival_hold_request or negedge arrival_hold_request) arrival_hold = arrival_hold_request;
  always @(posedge delivery_hold_request or negedge delivery_hold_request) delivery_hold = delivery_hold_request;

  // ------------------------------------------------------------------
  // design

  logic         arrival_tvalid;
  logic         arrival_valid_q = 1'b0;
  logic         arrival_tready;
  logic [255:0] arrival_tdata = '0;
  logic [31:0]  arrival_tkeep = '0;
  logic         arrival_tlast = 1'b0;
  logic [47:0]  arrival_tuser = '0;
  logic         delivery_tvalid;
  logic         delivery_tready;
  logic         delivery_ready_q = 1'b0;
  logic [255:0] delivery_tdata;
  logic [31:0]  delivery_tkeep;
  logic         delivery_tlast;
  logic [47:0]  delivery_tuser;

  logic         host_awvalid;
  logic         host_awready;
  logic [63:0]  host_awaddr;
  logic [3:0]   host_awid;
  logic [7:0]   host_awlen;
  logic [2:0]   host_awsize;
  logic [1:0]   host_awburst;
  logic         host_wvalid;
  logic         host_wready;
  logic [127:0] host_wdata;
  logic [15:0]  host_wstrb;
  logic         host_wlast;
  logic         host_bvalid;
  logic         host_bready;
  logic [3:0]   host_bid;
  logic [1:0]   host_bresp;
  logic         host_arvalid;
  logic         host_arready;
  logic [63:0]  host_araddr;
  logic [3:0]   host_arid;
  logic [7:0]   host_arlen;
  logic [2:0]   host_arsize;
  logic [1:0]   host_arburst;
  logic         host_rvalid;
  logic         host_rready;
  logic [127:0] host_rdata;
  logic [3:0]   host_rid;
  logic [1:0]   host_rresp;
  logic         host_rlast;

  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  assign arrival_tvalid = arrival_valid_q & !arrival_hold;
  assign delivery_tready = delivery_ready_q & !delivery_hold;

  rac_slice dut (
    .clk_core_pll    (clk_core_pll),
    .clk_dma_pll     (clk_dma_pll),
    .clk_cfg         (clk_cfg),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_dma_n       (rst_dma_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .arrival_tvalid  (arrival_tvalid),
    .arrival_tready  (arrival_tready),
    .arrival_tdata   (arrival_tdata),
    .arrival_tkeep   (arrival_tkeep),
    .arrival_tlast   (arrival_tlast),
    .arrival_tuser   (arrival_tuser),
    .delivery_tvalid (delivery_tvalid),
    .delivery_tready (delivery_tready),
    .delivery_tdata  (delivery_tdata),
    .delivery_tkeep  (delivery_tkeep),
    .delivery_tlast  (delivery_tlast),
    .delivery_tuser  (delivery_tuser),
    .host_awvalid    (host_awvalid),
    .host_awready    (host_awready),
    .host_awaddr     (host_awaddr),
    .host_awid       (host_awid),
    .host_awlen      (host_awlen),
    .host_awsize     (host_awsize),
    .host_awburst    (host_awburst),
    .host_wvalid     (host_wvalid),
    .host_wready     (host_wready),
    .host_wdata      (host_wdata),
    .host_wstrb      (host_wstrb),
    .host_wlast      (host_wlast),
    .host_bvalid     (host_bvalid),
    .host_bready     (host_bready),
    .host_bid        (host_bid),
    .host_bresp      (host_bresp),
    .host_arvalid    (host_arvalid),
    .host_arready    (host_arready),
    .host_araddr     (host_araddr),
    .host_arid       (host_arid),
    .host_arlen      (host_arlen),
    .host_arsize     (host_arsize),
    .host_arburst    (host_arburst),
    .host_rvalid     (host_rvalid),
    .host_rready     (host_rready),
    .host_rdata      (host_rdata),
    .host_rid        (host_rid),
    .host_rresp      (host_rresp),
    .host_rlast      (host_rlast),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  rac_host_model u_host (
    .clk     (dma_agent_clk),
    .rst_n   (rst_dma_n),
    .awvalid (host_awvalid),
    .awready (host_awready),
    .awaddr  (host_awaddr),
    .awlen   (host_awlen),
    .wvalid  (host_wvalid),
    .wready  (host_wready),
    .wdata   (host_wdata),
    .wstrb   (host_wstrb),
    .wlast   (host_wlast),
    .bvalid  (host_bvalid),
    .bready  (host_bready),
    .bid     (host_bid),
    .bresp   (host_bresp),
    .arvalid (host_arvalid),
    .arready (host_arready),
    .araddr  (host_araddr),
    .arid    (host_arid),
    .arlen   (host_arlen),
    .rvalid  (host_rvalid),
    .rready  (host_rready),
    .rdata   (host_rdata),
    .rid     (host_rid),
    .rresp   (host_rresp),
    .rlast   (host_rlast)
  );

  // Count write responses since the dma reset and note the place of each error in the ring
  // of eight write jobs, which the dma half answers in order
  int unsigned write_answers = 0;
  bit [7:0] error_entries = '0;

  always @(posedge dma_agent_clk) begin
    if (!rst_dma_n) begin
      write_answers = 0;
    end else if (host_bvalid && host_bready) begin
      if (host_bresp[1]) error_entries[write_answers % 8] = 1'b1;
      write_answers++;
    end
  end

  rac_env env = new(NUM_RANGES);
  string test_name = "workload";
  int seed = 1;
  longint unsigned core_cycle = 0;
  longint unsigned cycle_budget = 400000;

  initial u_host.mem = env.mem;

  always @(posedge clk_core_pll) begin
    core_cycle++;
    env.now_core = core_cycle;
  end

  `include "rac_tb_agents.svh"
  `include "rac_tb_sequence.svh"

  function automatic longint unsigned budget_of(string name);
    case (name)
      "workload": return 60000;
      "ranges": return 60000;
      "victim": return 60000;
      "spill": return 200000;
      "pages": return 60000;
      "errors": return 80000;
      "resets": return 100000;
      "reset_spill_fill": return 120000;
      "modes": return 60000;
      "limits": return 300000;
      "victim_busy": return 60000;
      "gates_open": return 60000;
      "write_errors": return 60000;
      "host_descriptors": return 80000;
      default: return 200000;
    endcase
  endfunction

  // Split +test=A,B into the tests that one run takes in turn
  function automatic void split_tests(string text, ref string names[$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // run the tests that the plusargs name, each with its own cycle budget
  initial begin
    rac_sequence sequence_run;
    string tests = "workload";
    string names[$];
    longint unsigned test_start;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", tests, seed);
    split_tests(tests, names);
    cycle_budget = 0;
    foreach (names[i]) cycle_budget += budget_of(names[i]);
    void'($value$plusargs("budget=%d", cycle_budget));
    sequence_run = new();
    foreach (names[i]) begin
      test_name = names[i];
      test_start = core_cycle;
      if (i > 0) begin
        sequence_run.chained = 1;
        $display("[%0d] test %s follows in the same run", core_cycle, test_name);
      end
      case (test_name)
        "workload": sequence_run.test_workload();
        "ranges": sequence_run.test_ranges();
        "victim": sequence_run.test_victim();
        "spill": sequence_run.test_spill();
        "pages": sequence_run.test_pages();
        "errors": sequence_run.test_errors();
        "resets": sequence_run.test_resets();
        "reset_spill_fill": sequence_run.test_reset_spill_fill();
        "random": sequence_run.test_random();
        "modes": sequence_run.test_modes();
        "limits": sequence_run.test_limits();
        "victim_busy": sequence_run.test_victim_busy();
        "gates_open": sequence_run.test_gates_open();
        "write_errors": sequence_run.test_write_errors();
        "host_descriptors": sequence_run.test_host_descriptors();
        default: env.fail($sformatf("unknown test %s", test_name));
      endcase
      sequence_run.wait_quiet();
      if (names.size() > 1 && core_cycle - test_start > budget_of(test_name))
        env.fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, budget_of(test_name)));
    end
    finish_bench();
  end

endmodule
