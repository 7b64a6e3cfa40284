// Controller output monitor

`timescale 1ns / 10fs

module clock_monitor #(
  parameter string   NAME        = "ctrl",
  parameter bit      CFG_MUX     = 1'b0,
  parameter realtime FAST_PERIOD = 1.0,
  parameter realtime MIN_PHASE   = 0.5,
  parameter realtime FUNC_BOUND  = 8.0,
  parameter realtime TAIL_BOUND  = 3.0,
  parameter realtime SCAN_BOUND  = 50.0
) (
  input logic clk_out,
  input logic fast_clk,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en
);

  localparam realtime TICK = 0.00001;
  localparam realtime SLACK = 0.0002;

  typedef enum int {FUNC, SHIFT, CAPTURE} mode_t;
  typedef enum int {NONE, FAST, SCAN} source_t;

  mode_t   mode = FUNC;
  mode_t   previous_mode = FUNC;
  realtime mode_start = 0.0;
  realtime func_start = 0.0;
  realtime test_start = -1.0e9;

  realtime fast_rise = -1.0;
  realtime fast_fall = -1.0;
  realtime scan_rise = -1.0;
  realtime scan_fall = -1.0;
  realtime out_rise = -1.0;
  realtime out_edge = -1.0;
  logic    out_value = 1'bx;
  source_t pulse_source = NONE;

  int      errors = 0;
  int      fast_pulses = 0;
  int      scan_pulses = 0;
  int      tail_pulses = 0;
  int      window_scan_pulses = 0;
  int      capture_pulses = 0;
  realtime capture_first = 0.0;
  int      capture_windows = 0;
  int      launch_delays = 0;
  realtime launch_min = 1.0e9;
  realtime launch_max = 0.0;
  realtime func_latency_max = 0.0;
  bit      func_started = 1'b0;
  realtime phase_min = 1.0e9;
  realtime last_unknown = -1.0;
  string   fast_name = CFG_MUX ? "cfg_clk" : "PLL";

  function automatic string mode_name(mode_t value);
    case (value)
      FUNC:    return "func";
      SHIFT:   return "shift";
      default: return "capture";
    endcase
  endfunction

  function automatic mode_t mode_of(logic test_value, logic scan_value);
    if (!test_value) return FUNC;
    if (CFG_MUX || scan_value) return SHIFT;
    return CAPTURE;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %s at %0.4f ns (%s): %s", NAME, $realtime, mode_name(mode), text);
  endtask

  // Close a capture window
  task automatic close_capture();
    capture_windows++;
    if (capture_pulses != 2) begin
      fail($sformatf("capture window from %0.4f ns gave %0d PLL pulses, not 2", mode_start, capture_pulses));
    end
  endtask

  // Track source clocks
  always @(posedge fast_clk) fast_rise = $realtime;
  always @(negedge fast_clk) fast_fall = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(negedge scan_clk) scan_fall = $realtime;

  // Track modes
  always @(test_mode or scan_en) begin
    automatic mode_t next = mode_of(test_mode, scan_en);
    if (test_mode && $realtime > test_start && mode == FUNC) begin
      test_start = $realtime;
    end
    if (next != mode) begin
      if (mode == CAPTURE) close_capture();
      previous_mode = mode;
      mode = next;
      mode_start = $realtime;
      window_scan_pulses = 0;
      capture_pulses = 0;
      if (next == FUNC) begin
        func_start = $realtime;
        func_started = 1'b0;
      end
    end
  end

  // Measure every phase
  always @(clk_out) begin
    automatic realtime now = $realtime;
    if ($isunknown(clk_out)) begin
      last_unknown = now;
      if (now > FUNC_BOUND) fail("clk_out unknown");
    end else if (!$isunknown(out_value) && clk_out != out_value) begin
      if (out_edge >= 0.0 && now - out_edge < MIN_PHASE - SLACK) begin
        fail($sformatf("%s phase of %0.4f ns", clk_out ? "low" : "high", now - out_edge));
      end
      if (out_edge >= 0.0 && now - out_edge < phase_min) phase_min = now - out_edge;
      out_edge = now;
      if (clk_out) out_rise = now;
    end
    out_value = clk_out;
  end

  // Classify each pulse by the clock that starts it
  always @(posedge clk_out) begin
    automatic realtime now = $realtime;
    automatic source_t source;
    #(TICK);
    if (fast_rise == now) source = FAST;
    else if (scan_rise == now) source = SCAN;
    else source = NONE;
    pulse_source = source;
    if (source == NONE) begin
      fail("clk_out rose without a source edge");
    end else if (source == SCAN) begin
      scan_pulses++;
      window_scan_pulses++;
      if (mode == FUNC) fail("scan_clk pulse after test_mode fell");
      if (mode == CAPTURE) fail("scan_clk pulse in capture");
    end else if (mode == FUNC) begin
      fast_pulses++;
      if (!func_started) begin
        func_started = 1'b1;
        if (now - func_start > func_latency_max) func_latency_max = now - func_start;
      end
    end else if (now <= test_start + TAIL_BOUND && window_scan_pulses == 0) begin
      tail_pulses++;
    end else if (mode == SHIFT) begin
      fail($sformatf("%s pulse in %s", fast_name, CFG_MUX ? "test mode" : "shift"));
    end else begin
      fast_pulses++;
      capture_pulses++;
      if (capture_pulses == 1) begin
        capture_first = now;
        if (previous_mode == SHIFT) begin
          launch_delays++;
          if (now - mode_start < launch_min) launch_min = now - mode_start;
          if (now - mode_start > launch_max) launch_max = now - mode_start;
          if (now - mode_start <= 7.0 * FAST_PERIOD || now - mode_start > 8.0 * FAST_PERIOD + SLACK) begin
            fail($sformatf("launch %0.4f ns after scan_en fell", now - mode_start));
          end
        end
      end else if (capture_pulses == 2) begin
        if (now - capture_first > FAST_PERIOD + SLACK || now - capture_first < FAST_PERIOD - SLACK) begin
          fail($sformatf("capture pulse %0.4f ns after launch", now - capture_first));
        end
      end else begin
        fail($sformatf("capture pulse %0d", capture_pulses));
      end
    end
  end

  // End each pulse with its own source
  always @(negedge clk_out) begin
    automatic realtime now = $realtime;
    #(TICK);
    if (pulse_source == FAST && fast_fall != now) fail("PLL pulse not ended by its clock");
    if (pulse_source == SCAN && scan_fall != now) fail("scan_clk pulse not ended by its clock");
  end

  // Follow the fast clock in func
  always @(posedge fast_clk) begin
    automatic realtime now = $realtime;
    #(TICK);
    if (mode == FUNC && now > func_start + FUNC_BOUND && out_rise != now) begin
      fail($sformatf("missed the %s edge %0.4f ns after func began", fast_name, now - func_start));
    end
  end

  // Follow scan_clk in shift
  always @(posedge scan_clk) begin
    automatic realtime now = $realtime;
    #(TICK);
    if (mode == SHIFT && now >= test_start + SCAN_BOUND && out_rise != now) begin
      fail($sformatf("missed the scan_clk edge %0.4f ns after test_mode rose", now - test_start));
    end
  end

  // Report
  task automatic summary();
    if (mode == CAPTURE) close_capture();
    $display("%s: %0d fast and %0d scan pulses, %0d handover pulses, shortest phase %0.4f ns",
             NAME, fast_pulses, scan_pulses, tail_pulses, phase_min);
    if (last_unknown >= 0.0) $display("%s: clk_out last unknown at %0.4f ns", NAME, last_unknown);
    $display("%s: latest func start %0.4f ns (%0.2f cycles) after test_mode fell or power-up",
             NAME, func_latency_max, func_latency_max / FAST_PERIOD);
    if (!CFG_MUX) begin
      $display("%s: %0d capture windows, launch %0.2f to %0.2f PLL cycles after scan_en fell (%0d measured)",
               NAME, capture_windows, launch_min / FAST_PERIOD, launch_max / FAST_PERIOD, launch_delays);
    end
    $display("%s: %0d errors", NAME, errors);
  endtask

endmodule
