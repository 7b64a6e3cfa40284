// Scan shift testbench of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  logic clk_core_pll = 1'b0;
  logic clk_dma_pll = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic functional_clocks = 1'b1;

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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .arrival_tvalid(1'b0),
    .arrival_tready(),
    .arrival_tdata(256'b0),
    .arrival_tkeep(32'b0),
    .arrival_tlast(1'b0),
    .arrival_tuser(48'b0),
    .delivery_tvalid(),
    .delivery_tready(1'b0),
    .delivery_tdata(),
    .delivery_tkeep(),
    .delivery_tlast(),
    .delivery_tuser(),
    .host_awvalid(),
    .host_awready(1'b0),
    .host_awaddr(),
    .host_awid(),
    .host_awlen(),
    .host_awsize(),
    .host_awburst(),
    .host_wvalid(),
    .host_wready(1'b0),
    .host_wdata(),
    .host_wstrb(),
    .host_wlast(),
    .host_bvalid(1'b0),
    .host_bready(),
    .host_bid(4'b0),
    .host_bresp(2'b0),
    .host_arvalid(),
    .host_arready(1'b0),
    .host_araddr(),
    .host_arid(),
    .host_arlen(),
    .host_arsize(),
    .host_arburst(),
    .host_rvalid(1'b0),
    .host_rready(),
    .host_rdata(128'b0),
    .host_rid(4'b0),
    .host_rresp(2'b0),
    .host_rlast(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(),
    .cfg_rdata()
  );

  // Chain lengths and the QN pin of every chain flop, in chain order
  `include "scan_chains.svh"

  localparam int EXTRA_CYCLES = 96;
  localparam int SHIFT_CYCLES = MAX_LENGTH + EXTRA_CYCLES;

  // Run the PLL and cfg clocks until the scan side owns every clock output
  always #0.5555 clk_core_pll = functional_clocks ? !clk_core_pll : 1'b0;
  always #0.5 clk_dma_pll = functional_clocks ? !clk_dma_pll : 1'b0;
  always #5 clk_cfg = functional_clocks ? !clk_cfg : 1'b0;

  logic [MAX_LENGTH-1:0] model [CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] mask [CHAIN_COUNT];
  logic sent [CHAIN_COUNT][SHIFT_CYCLES];
  logic seen [CHAIN_COUNT][SHIFT_CYCLES];
  int errors [CHAIN_COUNT];
  longint flop_checks [CHAIN_COUNT];
  int printed = 0;
  int seed = 1;

  task automatic report_error(input string text);
    if (printed < 40) $display("ERROR %s", text);
    printed++;
  endtask

  // Compare every flop of the filled chains with the ideal inverting shift register
  task automatic check_flops(input int cycle);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (cycle >= CHAIN_LENGTH[c]) begin
        flop_checks[c] += CHAIN_LENGTH[c];
        if (((chain_qn[c] ^ model[c]) & mask[c]) !== '0) begin
          for (int j = 0; j < CHAIN_LENGTH[c]; j++) begin
            if (chain_qn[c][j] !== model[c][j]) begin
              errors[c]++;
              report_error($sformatf("chain %0d flop %0d QN %b expected %b after %0d shift cycles",
                                     c, j, chain_qn[c][j], model[c][j], cycle));
            end
          end
        end
      end
    end
  endtask

  // Find the delay at which scan_out repeats scan_in, each flop inverting once
  function automatic int measured_delay(input int c);
    for (int delay = 1; delay <= SHIFT_CYCLES - 16; delay++) begin
      int k;
      for (k = delay; k < SHIFT_CYCLES; k++) begin
        if (seen[c][k] !== (sent[c][k - delay] ^ delay[0])) break;
      end
      if (k == SHIFT_CYCLES) return delay;
    end
    return -1;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      mask[c] = '0;
      for (int j = 0; j < CHAIN_LENGTH[c]; j++) mask[c][j] = 1'b1;
      model[c] = 'x;
      errors[c] = 0;
      flop_checks[c] = 0;
    end

    // Power up in func with the resets asserted, then release them
    #100;
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;
    rst_cfg_n = 1'b1;
    #50.3;

    // Enter shift with scan_clk low, and hand the clock outputs over with scan_clk pulses
    scan_en = 1'b1;
    #1;
    test_mode = 1'b1;
    #40;
    repeat (12) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    functional_clocks = 1'b0;
    #20;
    $display("shift: %0d chains, longest %0d flops, %0d cycles, PLL and cfg clocks idle from %0t",
             CHAIN_COUNT, MAX_LENGTH, SHIFT_CYCLES, $realtime);

    // Shift: drive scan_in while scan_clk is low, sample scan_out before the rising edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #1;
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        scan_in[c] = 1'($urandom);
        sent[c][cycle] = scan_in[c];
      end
      #3;
      for (int c = 0; c < CHAIN_COUNT; c++) seen[c][cycle] = scan_out[c];
      check_flops(cycle);
      #1;
      scan_clk = 1'b1;
      for (int c = 0; c < CHAIN_COUNT; c++) model[c] = ~{model[c][MAX_LENGTH-2:0], scan_in[c]};
      #5;
      scan_clk = 1'b0;
      if (cycle % 200 == 199) $display("shift: %0d cycles at %0t", cycle + 1, $realtime);
    end

    // Report each chain
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      automatic int delay = measured_delay(c);
      automatic int compared = SHIFT_CYCLES - CHAIN_LENGTH[c];
      for (int k = CHAIN_LENGTH[c]; k < SHIFT_CYCLES; k++) begin
        if (seen[c][k] !== (sent[c][k - CHAIN_LENGTH[c]] ^ CHAIN_LENGTH[c][0])) begin
          errors[c]++;
          report_error($sformatf("chain %0d scan_out %b expected %b after %0d shift cycles",
                                 c, seen[c][k], sent[c][k - CHAIN_LENGTH[c]] ^ CHAIN_LENGTH[c][0], k));
        end
      end
      if (delay != CHAIN_LENGTH[c]) errors[c]++;
      $display("CHAIN %0d %s length %0d delay %0d compared %0d flop_checks %0d errors %0d",
               c, CHAIN_CLOCK[c], CHAIN_LENGTH[c], delay, compared, flop_checks[c], errors[c]);
    end
    begin
      automatic int total = 0;
      for (int c = 0; c < CHAIN_COUNT; c++) total += errors[c];
      if (total == 0) $display("SCAN SIM PASS");
      else $display("SCAN SIM FAIL: %0d errors", total);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20.0 * SHIFT_CYCLES + 2000.0);
    $display("SCAN SIM FAIL: watchdog");
    $finish;
  end

endmodule
