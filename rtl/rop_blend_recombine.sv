// Premultiplied recombine of one channel. The three products are summed and
// rounded once, then clamped to the result alpha, which arrives two cycles
// after the operands, and narrowed to 8 bits.

module rop_blend_recombine
  import rop_blend_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [9:0] in_blend,
  input  logic [9:0] in_source,
  input  logic [9:0] in_backdrop,
  input  logic [9:0] in_source_weight,
  input  logic [9:0] in_backdrop_weight,
  input  logic [9:0] in_blend_weight,
  input  logic [9:0] in_alpha_result,

  output logic [7:0] out_color,
  output logic [7:0] out_alpha
);

  logic valid;
  logic [1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  rop_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_enable),
    .gated_clk  (stage_clk[0])
  );

  rop_clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (valid),
    .test_enable(test_enable),
    .gated_clk  (stage_clk[1])
  );

  // products
  logic [19:0] source_term;
  logic [19:0] backdrop_term;
  logic [19:0] blend_term;

  always_ff @(posedge stage_clk[0]) begin
    source_term <= in_source * in_source_weight;
    backdrop_term <= in_backdrop * in_backdrop_weight;
    blend_term <= in_blend * in_blend_weight;
  end

  // sum and round once, saturating at 1023 ahead of the alpha clamp
  logic [21:0] total;
  logic [12:0] rounded;
  logic [9:0] color1;

  assign total = {2'd0, source_term} + {2'd0, backdrop_term} + {2'd0, blend_term};
  assign rounded = round_1023(total);

  always_ff @(posedge stage_clk[1]) begin
    color1 <= (rounded > 13'd1023) ? 10'd1023 : rounded[9:0];
  end

  // clamp to the result alpha and narrow
  logic [9:0] clamped;

  assign clamped = (color1 > in_alpha_result) ? in_alpha_result : color1;
  assign out_color = narrow(clamped);
  assign out_alpha = narrow(in_alpha_result);

endmodule
