// Clock controller testbench

`timescale 1ns / 10fs

module tb_ctrl;

  localparam realtime PERIOD_A = 1.111;
  localparam realtime PERIOD_B = 1.0;
  localparam realtime PERIOD_SLOW = 10.0;
  localparam realtime WATCHDOG = 100000.0;

  typedef enum int {FUNC, SHIFT, CAPTURE} mode_t;

  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  wire  clk_core;
  wire  clk_dma;
  wire  clk_cfg;
  wire  [2:0] rst_out_n;

  int      seed = 1;
  int      steps = 40;
  string   start = "random";
  realtime offset_a;
  realtime offset_b;
  realtime offset_cfg;
  bit      scan_run = 1'b0;
  bit      scan_stopped = 1'b1;
  realtime scan_delay;
  mode_t   mode = FUNC;
  int      walk [3][3];
  int      reset_errors = 0;
  int      func_resets = 0;
  int      capture_resets = 0;

  // Designs under test
  rac_clock_ctrl u_ctrl_a (
    .pll_clk  (pll_a),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (clk_core)
  );

  rac_clock_ctrl u_ctrl_b (
    .pll_clk  (pll_b),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (clk_dma)
  );

  rac_cfg_clock_mux u_cfg_mux (
    .cfg_clk  (cfg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_cfg)
  );

  rac_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n[0])
  );

  rac_reset_sync u_rst_dma (
    .clk      (clk_dma),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n[1])
  );

  rac_reset_sync u_rst_cfg (
    .clk      (clk_cfg),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n[2])
  );

  // Monitors
  clock_monitor #(
    .NAME       ("controller A"),
    .FAST_PERIOD(PERIOD_A),
    .MIN_PHASE  (PERIOD_A / 2.0),
    .FUNC_BOUND (8.0 * PERIOD_A),
    .TAIL_BOUND (3.0 * PERIOD_A),
    .SCAN_BOUND (5.0 * PERIOD_SLOW)
  ) u_monitor_a (
    .clk_out  (clk_core),
    .fast_clk (pll_a),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  clock_monitor #(
    .NAME       ("controller B"),
    .FAST_PERIOD(PERIOD_B),
    .MIN_PHASE  (PERIOD_B / 2.0),
    .FUNC_BOUND (8.0 * PERIOD_B),
    .TAIL_BOUND (3.0 * PERIOD_B),
    .SCAN_BOUND (5.0 * PERIOD_SLOW)
  ) u_monitor_b (
    .clk_out  (clk_dma),
    .fast_clk (pll_b),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  clock_monitor #(
    .NAME       ("cfg mux"),
    .CFG_MUX    (1'b1),
    .FAST_PERIOD(PERIOD_SLOW),
    .MIN_PHASE  (PERIOD_SLOW / 2.0),
    .FUNC_BOUND (4.0 * PERIOD_SLOW),
    .TAIL_BOUND (3.0 * PERIOD_SLOW),
    .SCAN_BOUND (7.0 * PERIOD_SLOW)
  ) u_monitor_cfg (
    .clk_out  (clk_cfg),
    .fast_clk (cfg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (1'b1)
  );

  // Gated registers
  gated_register #(
    .NAME        ("gated clk_core"),
    .MIN_PHASE   (PERIOD_A / 2.0),
    .CHECK_START (10.0 * PERIOD_A)
  ) u_gated_core (
    .clk      (clk_core),
    .reset_n  (rst_out_n[0]),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  gated_register #(
    .NAME        ("gated clk_dma"),
    .MIN_PHASE   (PERIOD_B / 2.0),
    .CHECK_START (10.0 * PERIOD_B)
  ) u_gated_dma (
    .clk      (clk_dma),
    .reset_n  (rst_out_n[1]),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  gated_register #(
    .NAME        ("gated clk_cfg"),
    .CAPTURE_PAIR(1'b0),
    .MIN_PHASE   (PERIOD_SLOW / 2.0),
    .CHECK_START (6.0 * PERIOD_SLOW)
  ) u_gated_cfg (
    .clk      (clk_cfg),
    .reset_n  (rst_out_n[2]),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  function automatic string mode_name(mode_t value);
    case (value)
      FUNC:    return "func";
      SHIFT:   return "shift";
      default: return "capture";
    endcase
  endfunction

  function automatic realtime pick(int low_ps, int high_ps);
    return $urandom_range(high_ps, low_ps) * 0.001;
  endfunction

  function automatic logic [7:0] start_bits();
    if (start == "ones") return '1;
    if (start == "zeros") return '0;
    return 8'($urandom);
  endfunction

  // Load a power-up state into every controller flop outside the kit cells
  task automatic load_start_state();
    u_ctrl_a.u_test_mode_sync.stage = 2'(start_bits());
    u_ctrl_a.u_scan_en_sync.stage = 2'(start_bits());
    u_ctrl_a.u_scan_owner_sync.stage = 6'(start_bits());
    u_ctrl_a.func_owner = 1'(start_bits());
    u_ctrl_a.capture_count = 3'(start_bits());
    u_ctrl_a.capture_pulse = 1'(start_bits());
    u_ctrl_b.u_test_mode_sync.stage = 2'(start_bits());
    u_ctrl_b.u_scan_en_sync.stage = 2'(start_bits());
    u_ctrl_b.u_scan_owner_sync.stage = 6'(start_bits());
    u_ctrl_b.func_owner = 1'(start_bits());
    u_ctrl_b.capture_count = 3'(start_bits());
    u_ctrl_b.capture_pulse = 1'(start_bits());
    u_cfg_mux.u_test_mode_sync.stage = 2'(start_bits());
    u_cfg_mux.u_scan_owner_sync.stage = 2'(start_bits());
    u_cfg_mux.cfg_owner = 1'(start_bits());
  endtask

  task automatic expect_resets(logic [2:0] value, string when);
    if (rst_out_n !== value) begin
      reset_errors++;
      $display("ERROR resets at %0.4f ns: %b %s, expected %b", $realtime, rst_out_n, when, value);
    end
  endtask

  // Run the scan clock as a tester would
  initial begin : scan_generator
    forever begin
      wait (scan_run);
      scan_stopped = 1'b0;
      #(scan_delay);
      while (scan_run) begin
        scan_clk = 1'b1;
        #(PERIOD_SLOW / 2.0);
        scan_clk = 1'b0;
        #(PERIOD_SLOW / 2.0);
      end
      scan_stopped = 1'b1;
    end
  end

  task automatic scan_start();
    if (!scan_run) begin
      scan_delay = pick(500, 10000) + 0.00005;
      scan_run = 1'b1;
      wait (!scan_stopped);
    end
  endtask

  task automatic scan_stop();
    scan_run = 1'b0;
    wait (scan_stopped);
  endtask

  // Wait for a moment clear of scan_clk edges
  task automatic safe_point();
    if (scan_run) begin
      @(scan_clk);
      #(pick(300, 4700));
    end else begin
      #(pick(1000, 5000));
    end
  endtask

  // Pulse the port reset at a random time, in half of the calls
  task automatic maybe_reset(inout int count);
    if ($urandom_range(1, 0) == 1) begin
      #(pick(1000, 10000));
      rst_n = 1'b0;
      #(pick(2000, 40000));
      rst_n = 1'b1;
      count++;
    end
  endtask

  task automatic scan_pulses(int count);
    if (count > 0) begin
      scan_start();
      repeat (count) @(negedge scan_clk);
      scan_stop();
    end
  endtask

  // Change mode with the tester's order of events
  task automatic go_to(mode_t next);
    realtime arrival;
    $display("%0.3f ns: %s -> %s", $realtime, mode_name(mode), mode_name(next));
    walk[mode][next]++;
    case (mode)
      FUNC: begin
        scan_start();
        @(posedge scan_clk);
        safe_point();
        if (next == SHIFT) scan_en = 1'b1;
        test_mode = 1'b1;
      end
      SHIFT: begin
        if (next == CAPTURE) begin
          scan_stop();
          #(pick(1000, 10000));
          scan_en = 1'b0;
        end else begin
          safe_point();
          test_mode = 1'b0;
          #(pick(0, 8000));
          scan_en = 1'b0;
        end
      end
      default: begin
        if (next == SHIFT) begin
          scan_stop();
          #(pick(1000, 10000));
          scan_en = 1'b1;
          #(pick(1000, 10000));
          scan_start();
        end else begin
          safe_point();
          test_mode = 1'b0;
        end
      end
    endcase
    arrival = $realtime;

    // Dwell in the new mode
    case (next)
      FUNC: begin
        #(pick(20000, 60000));
        if ($urandom_range(1, 0) == 1) scan_stop();
        maybe_reset(func_resets);
        #(pick(20000, 60000));
      end
      SHIFT: begin
        #(pick(60000, 160000));
      end
      default: begin
        if (mode == FUNC) begin
          #(pick(75000, 90000));
          scan_stop();
          maybe_reset(capture_resets);
          #(pick(40000, 60000));
        end else begin
          #(pick(0, 30000));
          scan_pulses($urandom_range(3, 0));
          #(pick(20000, 30000));
          // Pulse the reset only once the capture pair is over, as the tester must
          maybe_reset(capture_resets);
          #(pick(20000, 30000));
        end
      end
    endcase
    mode = next;
  endtask

  // Main sequence
  initial begin : main
    int errors;
    int missing;
    mode_t next;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("start=%s", start));
    void'($urandom(seed));
    $display("controller simulation: seed %0d, start state %s, %0d random steps", seed, start, steps);

    // Power up with scan_clk held low
    if (start != "unknown") load_start_state();
    offset_a = pick(1, 1111);
    offset_b = pick(1, 1000);
    offset_cfg = pick(1, 10000) + 0.00003;
    fork
      forever begin
        #(offset_a);
        offset_a = PERIOD_A / 2.0;
        pll_a = ~pll_a;
      end
      forever begin
        #(offset_b);
        offset_b = PERIOD_B / 2.0;
        pll_b = ~pll_b;
      end
      forever begin
        #(offset_cfg);
        offset_cfg = PERIOD_SLOW / 2.0;
        cfg_clk = ~cfg_clk;
      end
    join_none
    #(0.00002);

    // Release the port reset once the controllers run
    #(pick(60000, 80000));
    expect_resets(3'b000, "during reset");
    rst_n = 1'b1;
    #(0.1);
    expect_resets(3'b000, "just after release");
    #(3.0 * PERIOD_SLOW);
    expect_resets(3'b111, "three cycles after release");
    #(pick(40000, 120000));
    $display("%0.3f ns: power-up done, clocks checked from time 0, resets released", $realtime);

    // Visit every transition in both orders
    go_to(SHIFT);
    go_to(CAPTURE);
    go_to(SHIFT);
    go_to(FUNC);
    go_to(CAPTURE);
    go_to(FUNC);
    go_to(CAPTURE);
    go_to(SHIFT);
    go_to(FUNC);
    go_to(SHIFT);
    go_to(CAPTURE);
    go_to(FUNC);

    // Bypass the reset synchronizers in test mode
    go_to(SHIFT);
    rst_n = 1'b0;
    #(0.1);
    expect_resets(3'b000, "in test mode");
    #(pick(20000, 40000));
    rst_n = 1'b1;
    #(0.1);
    expect_resets(3'b111, "after release in test mode");
    go_to(FUNC);

    // Walk at random
    repeat (steps) begin
      next = mode_t'((int'(mode) + $urandom_range(2, 1)) % 3);
      go_to(next);
    end
    if (mode != FUNC) go_to(FUNC);

    // Report
    u_monitor_a.summary();
    u_monitor_b.summary();
    u_monitor_cfg.summary();
    u_gated_core.summary();
    u_gated_dma.summary();
    u_gated_cfg.summary();
    missing = 0;
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        if (from != to) begin
          $display("transitions %s -> %s: %0d", mode_name(mode_t'(from)), mode_name(mode_t'(to)), walk[from][to]);
          if (walk[from][to] == 0) missing++;
        end
      end
    end
    $display("port resets in the walk: %0d in func, %0d in capture", func_resets, capture_resets);
    $display("reset synchronizers: %0d errors", reset_errors);
    errors = u_monitor_a.errors + u_monitor_b.errors + u_monitor_cfg.errors + missing + reset_errors
           + u_gated_core.errors + u_gated_dma.errors + u_gated_cfg.errors;
    if (errors == 0) begin
      $display("CTRL SIM PASS (seed %0d, start %s, %0.1f us)", seed, start, $realtime / 1000.0);
      $finish;
    end else begin
      $display("CTRL SIM FAIL (seed %0d, start %s): %0d errors", seed, start, errors);
      $fatal(1, "controller simulation failed");
    end
  end

  // Watchdog
  initial begin : watchdog
    #(WATCHDOG);
    $display("CTRL SIM FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "controller simulation timed out");
  end

endmodule
