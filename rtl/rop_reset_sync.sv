// Reset synchronizer, asserted asynchronously and released on the second edge

module rop_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic tst_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // scan tests drive the reset port directly
  assign rst_out_n = tst_mode ? rst_in_n : stages[1];

endmodule
