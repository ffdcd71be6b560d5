// Unpremultiply of the source and destination colors. When pixels come at
// most every other cycle, one alpha table and three multipliers serve the
// source in the first cycle and the destination in the second; otherwise both
// are done side by side. Hue and color take the source as the base color of
// SetSat and SetLum, the other modes the destination, so the two results are
// stored as base and other. Saturation alone takes its target luminance from
// the base. The results come with out_valid and are held until the next
// pixel.

module rop_blend_front
  import rop_pkg::*;
  import rop_blend_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [31:0] in_src,
  input  logic [31:0] in_dst,
  input  logic [3:0] in_mode,

  output logic out_valid,
  output logic [29:0] out_base,
  output logic [29:0] out_other,
  output logic [3:0] out_mode,
  output logic out_target_base
);

  localparam bit FOLDED = (BLEND_II > 1);
  localparam int LATENCY = FOLDED ? 4 : 3;

  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // The alpha shift is applied to the color before the multiply. A color
  // that overflows 10 bits there exceeds its alpha and saturates.
  typedef struct packed {
    logic [12:0] reciprocal;
    logic [2:0] over;
    logic [29:0] shifted;
  } scaled_t;

  function automatic scaled_t prepare(input logic [31:0] color, input logic [12:0] reciprocal, input logic [2:0] shift);
    scaled_t result;
    logic [16:0] wide;
    logic [29:0] shifted;
    logic [2:0] over;
    for (int channel = 0; channel < 3; channel++) begin
      wide = {7'd0, widen(color[8*channel +: 8])} << shift;
      shifted[10*channel +: 10] = wide[9:0];
      over[channel] = |wide[16:10];
    end
    result.reciprocal = reciprocal;
    result.over = over;
    result.shifted = shifted;
    return result;
  endfunction

  typedef struct packed {
    logic [2:0] over;
    logic [35:0] kept;
  } product_t;

  // unpremultiply products, kept from bit 11 up
  function automatic product_t multiply(input scaled_t scaled);
    product_t result;
    logic [29:0] shifted;
    logic [35:0] kept;
    shifted = scaled.shifted;
    for (int channel = 0; channel < 3; channel++) begin
      kept[12*channel +: 12] = 12'((23'(shifted[10*channel +: 10]) * 23'(scaled.reciprocal)) >> 11);
    end
    result.over = scaled.over;
    result.kept = kept;
    return result;
  endfunction

  // round and saturate
  function automatic logic [29:0] settle(input product_t product);
    logic [29:0] result;
    logic [35:0] kept;
    logic [2:0] over;
    logic [12:0] rounded;
    kept = product.kept;
    over = product.over;
    for (int channel = 0; channel < 3; channel++) begin
      rounded = ({1'b0, kept[12*channel +: 12]} + 13'd1) >> 1;
      if (over[channel] || rounded > 13'd1023) begin
        result[10*channel +: 10] = 10'd1023;
      end else begin
        result[10*channel +: 10] = rounded[9:0];
      end
    end
    return result;
  endfunction

  if (FOLDED) begin : g_folded
    logic source_base_first;
    logic source_base_second;
    logic mode_clk;
    logic [4:0] gate_enable;
    logic [4:0] stage_clk;

    // destination and mode wait one cycle for the shared table
    logic [31:0] backdrop0;
    logic [3:0] mode0;
    logic [12:0] reciprocal;
    logic [2:0] shift;
    scaled_t scaled1;
    product_t product2;
    logic [29:0] base;
    logic [29:0] other;
    logic [3:0] mode3;
    logic target_base3;

    // The source result arrives first and goes to base for hue and color. The
    // next pixel may replace mode0 before the second result, so that one looks
    // at mode3.
    assign source_base_first = (mode0 == 4'd12) || (mode0 == 4'd14);
    assign source_base_second = (mode3 == 4'd12) || (mode3 == 4'd14);
    assign gate_enable[0] = in_valid;
    assign gate_enable[1] = in_valid || valid[0];
    assign gate_enable[2] = valid[0] || valid[1];
    assign gate_enable[3] = (valid[1] && source_base_first) || (valid[2] && !source_base_second);
    assign gate_enable[4] = (valid[1] && !source_base_first) || (valid[2] && source_base_second);

    for (genvar group = 0; group < 5; group++) begin : g_gate
      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (gate_enable[group]),
        .test_enable(test_enable),
        .gated_clk  (stage_clk[group])
      );
    end

    rop_blend_alpha_table u_alpha (
      .alpha     (valid[0] ? backdrop0[31:24] : in_src[31:24]),
      .reciprocal(reciprocal),
      .shift     (shift)
    );

    always_ff @(posedge stage_clk[0]) begin
      backdrop0 <= in_dst;
      mode0 <= in_mode;
    end

    always_ff @(posedge stage_clk[1]) begin
      scaled1 <= prepare(valid[0] ? backdrop0 : in_src, reciprocal, shift);
    end

    always_ff @(posedge stage_clk[2]) begin
      product2 <= multiply(scaled1);
    end

    always_ff @(posedge stage_clk[3]) begin
      base <= settle(product2);
    end

    always_ff @(posedge stage_clk[4]) begin
      other <= settle(product2);
    end

    rop_clock_gate u_mode_gate (
      .clk        (clk),
      .enable     (valid[1]),
      .test_enable(test_enable),
      .gated_clk  (mode_clk)
    );

    always_ff @(posedge mode_clk) begin
      mode3 <= mode0;
      target_base3 <= (mode0 == 4'd13);
    end

    assign out_base = base;
    assign out_other = other;
    assign out_mode = mode3;
    assign out_target_base = target_base3;
  end else begin : g_parallel
    logic [2:0] gate_enable;
    logic [2:0] stage_clk;
    logic [12:0] source_reciprocal;
    logic [2:0] source_shift;
    logic [12:0] backdrop_reciprocal;
    logic [2:0] backdrop_shift;
    scaled_t source_scaled1;
    scaled_t backdrop_scaled1;
    product_t source_product2;
    product_t backdrop_product2;
    logic [29:0] base3;
    logic [29:0] other3;
    logic [3:0] mode1;
    logic [3:0] mode2;
    logic [3:0] mode3;
    logic target_base3;
    logic source_base;

    assign gate_enable = {valid[1:0], in_valid};

    for (genvar stage = 0; stage < 3; stage++) begin : g_gate
      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (gate_enable[stage]),
        .test_enable(test_enable),
        .gated_clk  (stage_clk[stage])
      );
    end

    rop_blend_alpha_table u_alpha_source (
      .alpha     (in_src[31:24]),
      .reciprocal(source_reciprocal),
      .shift     (source_shift)
    );

    rop_blend_alpha_table u_alpha_backdrop (
      .alpha     (in_dst[31:24]),
      .reciprocal(backdrop_reciprocal),
      .shift     (backdrop_shift)
    );

    always_ff @(posedge stage_clk[0]) begin
      source_scaled1 <= prepare(in_src, source_reciprocal, source_shift);
      backdrop_scaled1 <= prepare(in_dst, backdrop_reciprocal, backdrop_shift);
      mode1 <= in_mode;
    end

    always_ff @(posedge stage_clk[1]) begin
      source_product2 <= multiply(source_scaled1);
      backdrop_product2 <= multiply(backdrop_scaled1);
      mode2 <= mode1;
    end

    assign source_base = (mode2 == 4'd12) || (mode2 == 4'd14);

    always_ff @(posedge stage_clk[2]) begin
      base3 <= settle(source_base ? source_product2 : backdrop_product2);
      other3 <= settle(source_base ? backdrop_product2 : source_product2);
      mode3 <= mode2;
      target_base3 <= (mode2 == 4'd13);
    end

    assign out_base = base3;
    assign out_other = other3;
    assign out_mode = mode3;
    assign out_target_base = target_base3;
  end

endmodule
