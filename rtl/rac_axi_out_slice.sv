// Two-entry register slice with registered outputs

module rac_axi_out_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             push;
  logic             head_free;

  // Drive the bus from the head register; the ready input only steers it
  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid_q | push;
        spare_valid_q <= 1'b0;
        in_ready <= 1'b1;
      end else if (push) begin
        spare_valid_q <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Move the spare word to the head first, then the new word
  always_ff @(posedge clk) begin
    if (head_free && (spare_valid_q || push)) begin
      out_data <= spare_valid_q ? spare_data_q : in_data;
    end
  end

  // Load the spare entry while it is empty; its flag says whether the word counts
  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

endmodule
