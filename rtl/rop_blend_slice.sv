// One channel slice of the blend function. A single multiplier serves every
// mode that needs one: the product modes multiply the two colors, color dodge
// and burn multiply by a reciprocal, soft light scales a table value, and the
// non-separable modes scale the channel's offset from the luminance by the
// ClipColor factor. The last stage rounds and combines the product.

module rop_blend_slice
  import rop_blend_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [3:0] in_mode,
  input  logic [9:0] in_backdrop,
  input  logic [9:0] in_source,
  input  logic [9:0] in_magnitude,
  input  logic in_negative,
  input  logic [9:0] in_scale,
  input  logic [9:0] in_luminance,

  output logic [9:0] out_blend
);

  typedef enum logic [2:0] {
    OP_PRODUCT,
    OP_SCREEN,
    OP_EXCLUSION,
    OP_ADDEND,
    OP_RAISE,
    OP_LOWER,
    OP_RATIO,
    OP_RATIO_INVERTED
  } op_t;

  logic [1:0] valid;
  logic [2:0] enable;
  logic [2:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= enable[1:0];
    end
  end

  assign enable = {valid, in_valid};

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable[stage]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // tables
  logic [11:0] reciprocal;
  logic [3:0] width;
  logic [8:0] dark;
  logic [8:0] light;

  // For color dodge in_source already holds 1023 - s.
  rop_blend_recip u_recip (
    .divisor   (in_source),
    .reciprocal(reciprocal),
    .width     (width)
  );

  rop_blend_soft_table u_soft (
    .backdrop(in_backdrop),
    .dark    (dark),
    .light   (light)
  );

  // multiplier operands per mode
  logic [9:0] pivot;
  logic [9:0] twice;
  logic [9:0] pair_x;
  logic [9:0] pair_y;
  logic [9:0] factor_x;
  logic [11:0] factor_y;
  logic [10:0] addend;
  op_t op;

  assign pivot = (in_mode == 4'd3) ? in_backdrop : in_source;
  assign twice = {pivot[8:0], pivot[9]};
  assign pair_x = (in_mode == 4'd3) ? in_source : in_backdrop;
  assign pair_y = (in_mode == 4'd3 || in_mode == 4'd8) ? twice : in_source;

  // Dodge gives 0 at b = 0 and then 1023 where its divisor 1023 - s is 0.
  // Burn gives 1023 at b = 1023 and then 0 at s = 0.
  always_comb begin
    factor_x = pair_x;
    factor_y = {2'd0, pair_y};
    addend = {1'b0, pair_x} + {1'b0, pair_y};
    op = OP_PRODUCT;
    case (in_mode)
      4'd0: begin
        addend = {1'b0, in_source};
        op = OP_ADDEND;
      end
      4'd1: op = OP_PRODUCT;
      4'd2: op = OP_SCREEN;
      4'd3, 4'd8: begin
        if (pivot[9]) begin
          op = OP_SCREEN;
        end
      end
      4'd4: begin
        addend = {1'b0, (in_backdrop < in_source) ? in_backdrop : in_source};
        op = OP_ADDEND;
      end
      4'd5: begin
        addend = {1'b0, (in_backdrop > in_source) ? in_backdrop : in_source};
        op = OP_ADDEND;
      end
      4'd6: begin
        factor_x = in_backdrop;
        factor_y = reciprocal;
        addend = (in_backdrop == 10'd0) ? 11'd0 : 11'd1023;
        if (in_backdrop == 10'd0 || in_source == 10'd0) begin
          op = OP_ADDEND;
        end else begin
          op = OP_RATIO;
        end
      end
      4'd7: begin
        factor_x = ~in_backdrop;
        factor_y = reciprocal;
        addend = (in_backdrop == 10'd1023) ? 11'd1023 : 11'd0;
        if (in_backdrop == 10'd1023 || in_source == 10'd0) begin
          op = OP_ADDEND;
        end else begin
          op = OP_RATIO_INVERTED;
        end
      end
      4'd9: begin
        factor_x = in_source[9] ? twice : ~{in_source[8:0], 1'b0};
        factor_y = {3'd0, in_source[9] ? light : dark};
        addend = {1'b0, in_backdrop};
        if (in_source[9]) begin
          op = OP_RAISE;
        end else begin
          op = OP_LOWER;
        end
      end
      4'd10: begin
        addend = {1'b0, (in_backdrop > in_source) ? in_backdrop - in_source : in_source - in_backdrop};
        op = OP_ADDEND;
      end
      4'd11: op = OP_EXCLUSION;
      default: begin
        factor_x = in_magnitude;
        factor_y = {2'd0, in_scale};
        addend = {1'b0, in_luminance};
        if (in_negative) begin
          op = OP_LOWER;
        end else begin
          op = OP_RAISE;
        end
      end
    endcase
  end

  logic [9:0] factor_x0;
  logic [11:0] factor_y0;
  logic [10:0] addend0;
  logic [3:0] width0;
  op_t op0;

  always_ff @(posedge stage_clk[0]) begin
    factor_x0 <= factor_x;
    factor_y0 <= factor_y;
    addend0 <= addend;
    width0 <= width;
    op0 <= op;
  end

  // product
  logic [21:0] product1;
  logic [10:0] addend1;
  logic [3:0] width1;
  op_t op1;

  always_ff @(posedge stage_clk[1]) begin
    product1 <= factor_x0 * factor_y0;
    addend1 <= addend0;
    width1 <= width0;
    op1 <= op0;
  end

  // round and combine
  logic [9:0] rounded;
  logic [9:0] ratio;
  logic [11:0] raised;
  logic [9:0] result;

  assign rounded = 10'(round_1023({2'd0, product1[19:0]}));
  assign ratio = quotient(product1, width1);
  assign raised = {1'b0, addend1} + {2'd0, rounded};

  always_comb begin
    case (op1)
      OP_PRODUCT: result = rounded;
      OP_SCREEN: result = 10'(addend1 - {1'b0, rounded});
      OP_EXCLUSION: result = 10'(addend1 - {rounded, 1'b0});
      OP_ADDEND: result = addend1[9:0];
      OP_RAISE: result = (raised > 12'd1023) ? 10'd1023 : raised[9:0];
      OP_LOWER: result = ({1'b0, rounded} > addend1) ? 10'd0 : 10'(addend1 - {1'b0, rounded});
      OP_RATIO: result = ratio;
      default: result = ~ratio;
    endcase
  end

  always_ff @(posedge stage_clk[2]) begin
    out_blend <= result;
  end

endmodule
