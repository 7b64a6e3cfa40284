// 128x64 two-clock register file

module rac_regfile_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // Write whole words; the mask is active high
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata)
  );

endmodule
