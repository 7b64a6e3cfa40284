// Reset synchronizer

module rac_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic test_mode_n;

  // Clear the first stage at once, release on the second edge
  // Kit cells take a reset held low from power-up, which a behavioral flop misses.
  // Only the first stage sees the port reset, so the domain's registers take
  // the reset at the next edge and never through an asynchronous pin. The
  // handshake outputs fall with the port reset itself, at the top level.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_in_n),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (stage2_qn)
  );

  // Bypass in test mode
  // Kit cells build the select without a consensus term, so case analysis on
  // test_mode cuts the port reset off from the domain in functional mode.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage2_qn),
    .Y (rst_out_n)
  );

endmodule
