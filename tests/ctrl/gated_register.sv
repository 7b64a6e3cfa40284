// Gated register on a controller output

`timescale 1ns / 10fs

module gated_register #(
  parameter string   NAME         = "gated clk_core",
  parameter bit      CAPTURE_PAIR = 1'b1,
  parameter realtime MIN_PHASE    = 0.5,
  parameter realtime CHECK_START  = 10.0
) (
  input logic clk,
  input logic reset_n,
  input logic test_mode,
  input logic scan_en
);

  localparam realtime TICK = 0.00001;
  localparam realtime SLACK = 0.0002;
  localparam realtime ENABLE_DELAY = 0.05;

  typedef enum int {FUNC, SHIFT, CAPTURE} mode_t;

  logic        enable_q;
  logic        enable;
  logic        gated_clk;
  int unsigned taken_q = 0;

  mode_t   mode = FUNC;
  mode_t   previous_mode = FUNC;
  realtime clk_rise = -1.0;
  realtime clk_fall = -1.0;
  realtime gated_edge = -1.0;
  logic    gated_value = 1'bx;
  int      window_edges = 0;

  int      errors = 0;
  int      edges = 0;
  int      taken = 0;
  realtime phase_min = 1.0e9;
  int      launch_taken = 0;
  int      launch_skipped = 0;
  int      capture_taken = 0;
  int      capture_skipped = 0;

  // Draw a new enable at every edge of the domain clock
  always_ff @(posedge clk) begin
    enable_q <= 1'($urandom);
  end

  // Keep the gate open through every reset
  // The enable settles 50 ps after the clock edge, as a flop's output would, so it
  // never changes in the time step in which the gate's latch closes.
  assign #(ENABLE_DELAY) enable = enable_q || !reset_n;

  // Gate as in the RTL, with scan_en on the test pin
  rac_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Count the pulses that reach the register
  always_ff @(posedge gated_clk) begin
    taken_q <= taken_q + 1;
  end

  function automatic string mode_name(mode_t value);
    case (value)
      FUNC:    return "func";
      SHIFT:   return "shift";
      default: return "capture";
    endcase
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %s at %0.4f ns (%s): %s", NAME, $realtime, mode_name(mode), text);
  endtask

  // Track modes
  always @(test_mode or scan_en) begin
    automatic mode_t next = !test_mode ? FUNC : (scan_en ? SHIFT : CAPTURE);
    if (next != mode) begin
      previous_mode = mode;
      mode = next;
      window_edges = 0;
    end
  end

  always @(posedge clk) clk_rise = $realtime;
  always @(negedge clk) clk_fall = $realtime;

  // Measure every phase of the gated clock
  always @(gated_clk) begin
    automatic realtime now = $realtime;
    if ($isunknown(gated_clk)) begin
      if (now > CHECK_START) fail("gated clock unknown");
    end else if (!$isunknown(gated_value) && gated_clk != gated_value) begin
      if (gated_edge >= 0.0 && now - gated_edge < MIN_PHASE - SLACK) begin
        fail($sformatf("%s phase of %0.4f ns", gated_clk ? "low" : "high", now - gated_edge));
      end
      if (gated_edge >= 0.0 && now - gated_edge < phase_min) phase_min = now - gated_edge;
      gated_edge = now;
    end
    gated_value = gated_clk;
  end

  // Start and end each gated pulse with the domain clock
  always @(posedge gated_clk) begin
    automatic realtime now = $realtime;
    #(TICK);
    if (now > CHECK_START && clk_rise != now) fail("gated clock rose without a domain clock edge");
  end

  always @(negedge gated_clk) begin
    automatic realtime now = $realtime;
    #(TICK);
    if (now > CHECK_START && clk_fall != now) fail("gated pulse not ended by the domain clock");
  end

  // Compare every edge of the domain clock with the enable that the latch held
  always @(posedge clk) begin
    automatic realtime now = $realtime;
    automatic logic enable_before = enable;
    automatic logic scan_en_before = scan_en;
    automatic logic open = enable || scan_en;
    automatic int unsigned taken_before = taken_q;
    automatic bit took;
    automatic string pulse = "domain clock pulse";
    #(TICK);
    took = taken_q != taken_before;
    if (now > CHECK_START) begin
      edges++;
      if (took) taken++;
      if (mode == CAPTURE) window_edges++;
      if (CAPTURE_PAIR && mode == CAPTURE && previous_mode == SHIFT) begin
        if (window_edges == 1) begin
          pulse = "launch pulse";
          if (open) launch_taken++;
          else launch_skipped++;
        end else if (window_edges == 2) begin
          pulse = "capture pulse";
          if (open) capture_taken++;
          else capture_skipped++;
        end
      end
      if ($isunknown(open)) begin
        fail("gate enable unknown at a domain clock edge");
      end else if (took != open) begin
        fail($sformatf("%s %s the gated register with enable %b and scan_en %b",
                       pulse, took ? "reached" : "missed", enable_before, scan_en_before));
      end
    end
  end

  // Report
  task automatic summary();
    $display("%s: %0d of %0d domain clock pulses passed, shortest phase %0.4f ns",
             NAME, taken, edges, phase_min);
    if (CAPTURE_PAIR) begin
      $display("%s: after shift, launch taken %0d and skipped %0d, capture taken %0d and skipped %0d",
               NAME, launch_taken, launch_skipped, capture_taken, capture_skipped);
      if (launch_taken == 0 || launch_skipped == 0 || capture_taken == 0 || capture_skipped == 0) begin
        fail("capture windows after shift did not reach every enable of launch and capture");
      end
    end
    $display("%s: %0d errors", NAME, errors);
  endtask

endmodule
