// Payload banks

module rac_payload (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // store write, data tapped from stage 7
  input  logic                store_we,
  input  logic                store_bank,
  input  logic [7:0]          store_row,
  input  logic [255:0]        store_data,

  // drain read
  input  logic                drain_active,
  input  logic                drain_ce,
  input  logic                drain_bank,
  input  logic [7:0]          drain_row,

  // engine access, one 128-bit macro at a time (bank, half)
  input  logic                engine_active,
  input  logic                engine_ce,
  input  logic                engine_we,
  input  logic [1:0]          engine_macro,
  input  logic [7:0]          engine_row,
  input  logic [127:0]        engine_wdata,

  output logic [1:0][255:0]   bank_rdata
);

  logic [1:0] gate_enable_q;
  logic [1:0] bank_clk;
  logic [1:0][1:0] macro_ce;
  logic [1:0][1:0] macro_we;
  logic [1:0][7:0] macro_addr;
  logic [1:0][1:0][127:0] macro_wdata;
  logic [1:0][1:0][127:0] macro_rdata;

  // Open a bank's clock for the cycle after a store is registered, and while a drain or the engine runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        gate_enable_q[b] <= drain_active | engine_active;
      end
    end
  end

  // Steer each macro's port; a store and a drain read reach different banks in one cycle
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        macro_ce[b][h] = (store_we & (store_bank == 1'(b)))
                       | (drain_ce & (drain_bank == 1'(b)))
                       | (engine_ce & (engine_macro == {1'(b), 1'(h)}));
        macro_we[b][h] = (store_we & (store_bank == 1'(b)))
                       | (engine_ce & engine_we & (engine_macro == {1'(b), 1'(h)}));
        macro_wdata[b][h] = engine_active ? engine_wdata : store_data[128*h +: 128];
      end
      macro_addr[b] = engine_active ? engine_row : ((store_we & (store_bank == 1'(b))) ? store_row : drain_row);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rac_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q[b] | (store_we & (store_bank == 1'(b)))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[b])
    );
  end

  rac_sram_256x128 u_pay_b0_lo (
    .clk   (bank_clk[0]),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0][0]),
    .rdata (macro_rdata[0][0])
  );

  rac_sram_256x128 u_pay_b0_hi (
    .clk   (bank_clk[0]),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0][1]),
    .rdata (macro_rdata[0][1])
  );

  rac_sram_256x128 u_pay_b1_lo (
    .clk   (bank_clk[1]),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1][0]),
    .rdata (macro_rdata[1][0])
  );

  rac_sram_256x128 u_pay_b1_hi (
    .clk   (bank_clk[1]),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1][1]),
    .rdata (macro_rdata[1][1])
  );

  for (genvar b = 0; b < 2; b++) begin : g_out
    assign bank_rdata[b] = {macro_rdata[b][1], macro_rdata[b][0]};
  end

endmodule
