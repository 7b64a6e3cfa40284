// Configuration clock test mux

module rac_cfg_clock_mux (
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_cfg;
  logic scan_owner_cfg;
  logic cfg_owner;
  logic cfg_owner_meta_n;
  logic cfg_owner_scan;
  logic scan_owner;
  logic cfg_gated_clk;
  logic scan_gated_clk;

  // Synchronize test_mode and scan-side ownership
  rac_sync u_test_mode_sync (
    .clk  (cfg_clk),
    .rst_n(1'b1),
    .d    (test_mode),
    .q    (test_mode_cfg)
  );

  rac_sync u_scan_owner_sync (
    .clk  (cfg_clk),
    .rst_n(1'b1),
    .d    (scan_owner),
    .q    (scan_owner_cfg)
  );

  // Take functional ownership
  always_ff @(posedge cfg_clk) begin
    cfg_owner <= !test_mode_cfg && !scan_owner_cfg;
  end

  // Hand over to the scan side
  // test_mode low presets and clears these flops, because scan_clk is held low in the product
  // and the cfg side must still see the scan side closed. Kit cells take a level held from
  // power-up, which a behavioral flop misses. QN is chained to keep inverters out of the synchronizer.
  DFFASRHQNx1_ASAP7_75t_R u_cfg_owner_meta (
    .CLK   (scan_clk),
    .D     (cfg_owner),
    .RESETN(1'b1),
    .SETN  (test_mode),
    .QN    (cfg_owner_meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_cfg_owner_scan (
    .CLK   (scan_clk),
    .D     (cfg_owner_meta_n),
    .RESETN(test_mode),
    .SETN  (1'b1),
    .QN    (cfg_owner_scan)
  );

  DFFASRHQNx1_ASAP7_75t_R u_scan_owner (
    .CLK   (scan_clk),
    .D     (cfg_owner_scan),
    .RESETN(1'b1),
    .SETN  (test_mode),
    .QN    (scan_owner)
  );

  // Gate both paths with equal cells
  rac_clock_gate u_cfg_gate (
    .clk        (cfg_clk),
    .enable     (cfg_owner),
    .test_enable(1'b0),
    .gated_clk  (cfg_gated_clk)
  );

  rac_clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_owner),
    .test_enable(1'b0),
    .gated_clk  (scan_gated_clk)
  );

  // Combine gated clocks
  OR2x2_ASAP7_75t_R u_clk_out (
    .A(cfg_gated_clk),
    .B(scan_gated_clk),
    .Y(clk_out)
  );

endmodule
