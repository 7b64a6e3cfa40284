// Clock controller

module rac_clock_ctrl (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  localparam int OWNER_STAGES = 6;
  localparam logic [2:0] LAUNCH_COUNT = 3'd4;
  localparam logic [2:0] CAPTURE_COUNT = 3'd5;
  localparam logic [2:0] LAST_COUNT = 3'd7;

  logic       test_mode_pll;
  logic       scan_en_pll;
  logic       scan_owner_pll;
  logic       func_owner;
  logic       capture_hold;
  logic [2:0] capture_count;
  logic       capture_open;
  logic       capture_pulse;
  logic       pll_enable;
  logic       func_owner_meta_n;
  logic       func_owner_scan;
  logic       scan_owner;
  logic       scan_enable;
  logic       pll_gated_clk;
  logic       scan_gated_clk;

  // Synchronize test controls
  rac_sync u_test_mode_sync (
    .clk  (pll_clk),
    .rst_n(1'b1),
    .d    (test_mode),
    .q    (test_mode_pll)
  );

  rac_sync u_scan_en_sync (
    .clk  (pll_clk),
    .rst_n(1'b1),
    .d    (scan_en),
    .q    (scan_en_pll)
  );

  // Synchronize scan-side ownership
  // Six stages keep the PLL gate shut for at least six PLL cycles after test_mode falls.
  // The asynchronous clear cannot cut a scan_clk high phase short, and six cycles outlast one.
  rac_sync #(
    .STAGES(OWNER_STAGES)
  ) u_scan_owner_sync (
    .clk  (pll_clk),
    .rst_n(1'b1),
    .d    (scan_owner),
    .q    (scan_owner_pll)
  );

  // Take functional ownership
  always_ff @(posedge pll_clk) begin
    func_owner <= !test_mode_pll && !scan_owner_pll;
  end

  // Count PLL cycles after scan_en falls
  assign capture_hold = !test_mode_pll || !scan_owner_pll || scan_en_pll;

  always_ff @(posedge pll_clk) begin
    if (capture_hold) begin
      capture_count <= '0;
    end else if (capture_count != LAST_COUNT) begin
      capture_count <= capture_count + 3'd1;
    end
  end

  // Open for launch and capture
  assign capture_open = !capture_hold && (capture_count == LAUNCH_COUNT || capture_count == CAPTURE_COUNT);

  always_ff @(posedge pll_clk) begin
    capture_pulse <= capture_open;
  end

  assign pll_enable = func_owner || capture_pulse;

  // Hand over to the scan side
  // test_mode low presets and clears these flops, because scan_clk is held low in the product
  // and the PLL side must still see the scan side closed. Kit cells take a level held from
  // power-up, which a behavioral flop misses. QN is chained to keep inverters out of the synchronizer.
  DFFASRHQNx1_ASAP7_75t_R u_func_owner_meta (
    .CLK   (scan_clk),
    .D     (func_owner),
    .RESETN(1'b1),
    .SETN  (test_mode),
    .QN    (func_owner_meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_func_owner_scan (
    .CLK   (scan_clk),
    .D     (func_owner_meta_n),
    .RESETN(test_mode),
    .SETN  (1'b1),
    .QN    (func_owner_scan)
  );

  DFFASRHQNx1_ASAP7_75t_R u_scan_owner (
    .CLK   (scan_clk),
    .D     (func_owner_scan),
    .RESETN(1'b1),
    .SETN  (test_mode),
    .QN    (scan_owner)
  );

  assign scan_enable = scan_owner && scan_en;

  // Gate both paths with equal cells
  rac_clock_gate u_pll_gate (
    .clk        (pll_clk),
    .enable     (pll_enable),
    .test_enable(1'b0),
    .gated_clk  (pll_gated_clk)
  );

  rac_clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_enable),
    .test_enable(1'b0),
    .gated_clk  (scan_gated_clk)
  );

  // Combine gated clocks
  OR2x2_ASAP7_75t_R u_clk_out (
    .A(pll_gated_clk),
    .B(scan_gated_clk),
    .Y(clk_out)
  );

endmodule
