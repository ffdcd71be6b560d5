// Small designs for the reset check, one with a control flop outside the reset

module reset_x_clean (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic start,
  input  logic finish,
  input  logic [7:0] load_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic out_toggle
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (start)
      out_valid <= 1'b1;
    else if (finish)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      out_data <= load_data;
  end

  always_ff @(posedge pclk) begin
    if (!presetn)
      out_toggle <= 1'b0;
    else
      out_toggle <= !out_toggle;
  end

endmodule

// out_valid keeps its start value, X, until the first start or finish
module reset_x_unreset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic start,
  input  logic finish,
  input  logic [7:0] load_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic out_toggle
);

  always_ff @(posedge clk) begin
    if (start)
      out_valid <= 1'b1;
    else if (finish)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      out_data <= load_data;
  end

  always_ff @(posedge pclk) begin
    if (!presetn)
      out_toggle <= 1'b0;
    else
      out_toggle <= !out_toggle;
  end

endmodule
