// Two-flop synchronizer

module rop_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      data_out <= '0;
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
