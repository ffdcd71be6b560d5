// Non-separable part of the blend: hue, saturation, color and luminosity.
// The first six stages run SetSat (one ratio divide and one multiply), the
// next two take Lum of the result and decide whether ClipColor scales it
// toward the target luminance, and the last three divide out that factor.
// A separable pixel rides through the same registers with its unpremultiplied
// colors in the low 60 bits, so every stage is at least 60 bits wide. For
// those pixels the base color is the destination and the other the source.
// The last stage hands each channel slice its channel one group per cycle.

module rop_blend_nonsep
  import rop_pkg::*;
  import rop_blend_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [29:0] in_base,
  input  logic [29:0] in_other,
  input  logic [3:0] in_mode,
  input  logic in_target_base,

  output logic out_valid,
  output logic [3:0] out_mode,
  output logic [9:0] out_scale,
  output logic [9:0] out_luminance,
  output logic [BLEND_SLICES-1:0][9:0] out_backdrop,
  output logic [BLEND_SLICES-1:0][9:0] out_source,
  output logic [BLEND_SLICES-1:0][9:0] out_magnitude,
  output logic [BLEND_SLICES-1:0] out_negative
);

  localparam int STAGES = 11;
  localparam int PASS_W = 60;
  localparam int CHAIN = STAGES + BLEND_II - 1;

  function automatic int fit(input int width);
    return (width > PASS_W) ? width : PASS_W;
  endfunction

  logic [CHAIN-1:0] valid;
  logic [CHAIN-1:0] enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= enable;
    end
  end

  assign enable = {valid[CHAIN-2:0], in_valid};
  assign out_valid = valid[STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable[stage]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // mode of each stage
  logic [3:0] mode [STAGES+1];

  assign mode[0] = in_mode;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_mode
    logic [3:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      held <= mode[stage];
    end

    assign mode[stage+1] = held;
  end

  function automatic logic separable(input logic [3:0] code);
    return code[3:2] != 2'b11;
  endfunction

  function automatic logic set_sat(input logic [3:0] code);
    return code == 4'd12 || code == 4'd13;
  endfunction

  // operands
  logic [9:0] base [3];
  logic [9:0] other [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_operand
    assign base[channel] = in_base[10*channel +: 10];
    assign other[channel] = in_other[10*channel +: 10];
  end

  // Both luminances are formed and one is picked afterwards, which keeps the
  // selection out of the adder tree.
  logic [9:0] base_lum;
  logic [9:0] other_lum;

  assign base_lum = lum(base[0], base[1], base[2]);
  assign other_lum = lum(other[0], other[1], other[2]);

  // sort the base color, saturation of the other
  logic [1:0] max_index;
  logic [1:0] min_index;
  logic [1:0] mid_index;
  logic [9:0] other_max;
  logic [9:0] other_min;

  // Ties pick different indices for max and min unless all three are equal.
  always_comb begin
    if (base[0] >= base[1] && base[0] >= base[2]) begin
      max_index = 2'd0;
    end else if (base[1] >= base[2]) begin
      max_index = 2'd1;
    end else begin
      max_index = 2'd2;
    end

    if (base[0] <= base[1] && base[0] <= base[2]) begin
      min_index = 2'd0;
    end else if (base[1] <= base[2]) begin
      min_index = 2'd1;
    end else begin
      min_index = 2'd2;
    end

    if (max_index != 2'd0 && min_index != 2'd0) begin
      mid_index = 2'd0;
    end else if (max_index != 2'd1 && min_index != 2'd1) begin
      mid_index = 2'd1;
    end else begin
      mid_index = 2'd2;
    end
  end

  always_comb begin
    other_max = other[0];
    other_min = other[0];
    for (int channel = 1; channel < 3; channel++) begin
      if (other[channel] > other_max) begin
        other_max = other[channel];
      end
      if (other[channel] < other_min) begin
        other_min = other[channel];
      end
    end
  end

  // Color and luminosity keep their base color in the three SetSat fields.
  typedef struct packed {
    logic [9:0] target;
    logic flat;
    logic [1:0] max_index;
    logic [1:0] min_index;
    logic [9:0] field_c;
    logic [9:0] field_b;
    logic [9:0] field_a;
  } sort_t;

  sort_t sorted;
  logic [fit($bits(sort_t))-1:0] raw1;
  sort_t stage1;

  always_comb begin
    sorted.target = in_target_base ? base_lum : other_lum;
    sorted.flat = (base[0] == base[1] && base[1] == base[2]);
    sorted.max_index = max_index;
    sorted.min_index = min_index;
    if (set_sat(in_mode)) begin
      sorted.field_a = base[mid_index] - base[min_index];
      sorted.field_b = base[max_index] - base[min_index];
      sorted.field_c = other_max - other_min;
    end else begin
      sorted.field_a = base[0];
      sorted.field_b = base[1];
      sorted.field_c = base[2];
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    raw1 <= separable(in_mode) ? $bits(raw1)'({in_other, in_base}) : $bits(raw1)'(sorted);
  end

  assign stage1 = sort_t'(raw1[$bits(sort_t)-1:0]);

  // SetSat reciprocal
  typedef struct packed {
    logic [9:0] target;
    logic flat;
    logic [1:0] max_index;
    logic [1:0] min_index;
    logic [9:0] field_c;
    logic [3:0] width;
    logic [11:0] field_b;
    logic [9:0] field_a;
  } recip_t;

  logic [11:0] reciprocal1;
  logic [3:0] width1;
  recip_t looked;
  logic [fit($bits(recip_t))-1:0] raw2;
  recip_t stage2;

  rop_blend_recip u_recip_sat (
    .divisor   (stage1.field_b),
    .reciprocal(reciprocal1),
    .width     (width1)
  );

  always_comb begin
    looked.target = stage1.target;
    looked.flat = stage1.flat;
    looked.max_index = stage1.max_index;
    looked.min_index = stage1.min_index;
    looked.field_c = stage1.field_c;
    looked.width = width1;
    looked.field_b = set_sat(mode[1]) ? reciprocal1 : {2'd0, stage1.field_b};
    looked.field_a = stage1.field_a;
  end

  always_ff @(posedge stage_clk[1]) begin
    raw2 <= separable(mode[1]) ? $bits(raw2)'(raw1[PASS_W-1:0]) : $bits(raw2)'(looked);
  end

  assign stage2 = recip_t'(raw2[$bits(recip_t)-1:0]);

  // ratio product
  typedef struct packed {
    logic [9:0] target;
    logic flat;
    logic [1:0] max_index;
    logic [1:0] min_index;
    logic [9:0] field_c;
    logic [3:0] width;
    logic [21:0] field_ab;
  } product_t;

  product_t multiplied;
  logic [fit($bits(product_t))-1:0] raw3;
  product_t stage3;

  always_comb begin
    multiplied.target = stage2.target;
    multiplied.flat = stage2.flat;
    multiplied.max_index = stage2.max_index;
    multiplied.min_index = stage2.min_index;
    multiplied.field_c = stage2.field_c;
    multiplied.width = stage2.width;
    if (set_sat(mode[2])) begin
      multiplied.field_ab = stage2.field_a * stage2.field_b;
    end else begin
      multiplied.field_ab = {2'd0, stage2.field_a, stage2.field_b[9:0]};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    raw3 <= separable(mode[2]) ? $bits(raw3)'(raw2[PASS_W-1:0]) : $bits(raw3)'(multiplied);
  end

  assign stage3 = product_t'(raw3[$bits(product_t)-1:0]);

  // ratio of the middle channel
  typedef struct packed {
    logic [9:0] target;
    logic flat;
    logic [1:0] max_index;
    logic [1:0] min_index;
    logic [9:0] field_c;
    logic [19:0] field_ab;
  } ratio_t;

  ratio_t divided;
  logic [fit($bits(ratio_t))-1:0] raw4;
  ratio_t stage4;

  always_comb begin
    divided.target = stage3.target;
    divided.flat = stage3.flat;
    divided.max_index = stage3.max_index;
    divided.min_index = stage3.min_index;
    divided.field_c = stage3.field_c;
    if (set_sat(mode[3])) begin
      divided.field_ab = {10'd0, quotient(stage3.field_ab, stage3.width)};
    end else begin
      divided.field_ab = stage3.field_ab[19:0];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    raw4 <= separable(mode[3]) ? $bits(raw4)'(raw3[PASS_W-1:0]) : $bits(raw4)'(divided);
  end

  assign stage4 = ratio_t'(raw4[$bits(ratio_t)-1:0]);

  // scale by the saturation
  ratio_t scaled;
  logic [fit($bits(ratio_t))-1:0] raw5;
  ratio_t stage5;

  always_comb begin
    scaled = stage4;
    if (set_sat(mode[4])) begin
      scaled.field_ab = 20'(stage4.field_ab[9:0] * stage4.field_c);
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    raw5 <= separable(mode[4]) ? $bits(raw5)'(raw4[PASS_W-1:0]) : $bits(raw5)'(scaled);
  end

  assign stage5 = ratio_t'(raw5[$bits(ratio_t)-1:0]);

  // assemble the SetSat result
  typedef struct packed {
    logic [9:0] target;
    logic [29:0] color;
  } color_t;

  logic [9:0] middle5;
  color_t assembled;
  logic [fit($bits(color_t))-1:0] raw6;
  color_t stage6;

  assign middle5 = 10'(round_1023({2'd0, stage5.field_ab}));

  always_comb begin
    logic [29:0] color;
    for (int channel = 0; channel < 3; channel++) begin
      if (stage5.flat || stage5.min_index == 2'(channel)) begin
        color[10*channel +: 10] = 10'd0;
      end else if (stage5.max_index == 2'(channel)) begin
        color[10*channel +: 10] = stage5.field_c;
      end else begin
        color[10*channel +: 10] = middle5;
      end
    end
    if (!set_sat(mode[5])) begin
      color = {stage5.field_c, stage5.field_ab[9:0], stage5.field_ab[19:10]};
    end
    assembled.target = stage5.target;
    assembled.color = color;
  end

  always_ff @(posedge stage_clk[5]) begin
    raw6 <= separable(mode[5]) ? $bits(raw6)'(raw5[PASS_W-1:0]) : $bits(raw6)'(assembled);
  end

  assign stage6 = color_t'(raw6[$bits(color_t)-1:0]);

  // Lum and range of the SetSat result
  typedef struct packed {
    logic [9:0] target;
    logic [9:0] high;
    logic [9:0] low;
    logic [9:0] lum;
    logic [29:0] color;
  } range_t;

  range_t ranged;
  logic [fit($bits(range_t))-1:0] raw7;
  range_t stage7;

  always_comb begin
    logic [29:0] color;
    logic [9:0] low;
    logic [9:0] high;
    color = stage6.color;
    low = color[9:0];
    high = color[9:0];
    for (int channel = 1; channel < 3; channel++) begin
      if (color[10*channel +: 10] < low) begin
        low = color[10*channel +: 10];
      end
      if (color[10*channel +: 10] > high) begin
        high = color[10*channel +: 10];
      end
    end
    ranged.target = stage6.target;
    ranged.high = high;
    ranged.low = low;
    ranged.lum = lum(stage6.color[9:0], stage6.color[19:10], stage6.color[29:20]);
    ranged.color = stage6.color;
  end

  always_ff @(posedge stage_clk[6]) begin
    raw7 <= separable(mode[6]) ? $bits(raw7)'(raw6[PASS_W-1:0]) : $bits(raw7)'(ranged);
  end

  assign stage7 = range_t'(raw7[$bits(range_t)-1:0]);

  // Adding target - lum moves every channel by the same amount, so the
  // clipped side and its divisor follow from low and high directly.
  typedef struct packed {
    logic clip;
    logic [9:0] target;
    logic [9:0] divisor;
    logic [9:0] numerator;
    logic [2:0] negative;
    logic [29:0] magnitude;
  } clip_t;

  logic [9:0] below7;
  logic [9:0] above7;
  logic [10:0] top7;
  logic clip_low7;
  clip_t clipped;
  logic [fit($bits(clip_t))-1:0] raw8;
  clip_t stage8;

  assign below7 = stage7.lum - stage7.low;
  assign above7 = stage7.high - stage7.lum;
  assign top7 = {1'b0, stage7.target} + {1'b0, above7};
  assign clip_low7 = (stage7.target < below7);

  always_comb begin
    logic [29:0] color;
    logic [29:0] magnitude;
    logic [2:0] negative;
    color = stage7.color;
    for (int channel = 0; channel < 3; channel++) begin
      if (color[10*channel +: 10] < stage7.lum) begin
        magnitude[10*channel +: 10] = stage7.lum - color[10*channel +: 10];
        negative[channel] = 1'b1;
      end else begin
        magnitude[10*channel +: 10] = color[10*channel +: 10] - stage7.lum;
        negative[channel] = 1'b0;
      end
    end
    clipped.clip = clip_low7 || top7 > 11'd1023;
    clipped.target = stage7.target;
    clipped.divisor = clip_low7 ? below7 : above7;
    clipped.numerator = clip_low7 ? stage7.target : ~stage7.target;
    clipped.negative = negative;
    clipped.magnitude = magnitude;
  end

  always_ff @(posedge stage_clk[7]) begin
    raw8 <= separable(mode[7]) ? $bits(raw8)'(raw7[PASS_W-1:0]) : $bits(raw8)'(clipped);
  end

  assign stage8 = clip_t'(raw8[$bits(clip_t)-1:0]);

  // ClipColor reciprocal
  typedef struct packed {
    logic clip;
    logic [9:0] target;
    logic [3:0] width;
    logic [11:0] reciprocal;
    logic [9:0] numerator;
    logic [2:0] negative;
    logic [29:0] magnitude;
  } inverse_t;

  logic [11:0] reciprocal8;
  logic [3:0] width8;
  inverse_t inverted;
  logic [fit($bits(inverse_t))-1:0] raw9;
  inverse_t stage9;

  rop_blend_recip u_recip_clip (
    .divisor   (stage8.divisor),
    .reciprocal(reciprocal8),
    .width     (width8)
  );

  always_comb begin
    inverted.clip = stage8.clip;
    inverted.target = stage8.target;
    inverted.width = width8;
    inverted.reciprocal = reciprocal8;
    inverted.numerator = stage8.numerator;
    inverted.negative = stage8.negative;
    inverted.magnitude = stage8.magnitude;
  end

  always_ff @(posedge stage_clk[8]) begin
    raw9 <= separable(mode[8]) ? $bits(raw9)'(raw8[PASS_W-1:0]) : $bits(raw9)'(inverted);
  end

  assign stage9 = inverse_t'(raw9[$bits(inverse_t)-1:0]);

  // ClipColor ratio product
  typedef struct packed {
    logic clip;
    logic [9:0] target;
    logic [3:0] width;
    logic [21:0] product;
    logic [2:0] negative;
    logic [29:0] magnitude;
  } factor_t;

  factor_t factored;
  logic [fit($bits(factor_t))-1:0] raw10;
  factor_t stage10;

  always_comb begin
    factored.clip = stage9.clip;
    factored.target = stage9.target;
    factored.width = stage9.width;
    factored.product = stage9.numerator * stage9.reciprocal;
    factored.negative = stage9.negative;
    factored.magnitude = stage9.magnitude;
  end

  always_ff @(posedge stage_clk[9]) begin
    raw10 <= separable(mode[9]) ? $bits(raw10)'(raw9[PASS_W-1:0]) : $bits(raw10)'(factored);
  end

  assign stage10 = factor_t'(raw10[$bits(factor_t)-1:0]);

  // scale factor, 1023 where nothing clips
  logic [9:0] scale11;
  logic [9:0] luminance11;

  always_ff @(posedge stage_clk[10]) begin
    scale11 <= stage10.clip ? quotient(stage10.product, stage10.width) : 10'd1023;
    luminance11 <= stage10.target;
  end

  // channel g * BLEND_SLICES + slice goes to its slice in the g-th cycle
  logic [29:0] magnitude10;
  logic [2:0] negative10;
  logic [29:0] pass_backdrop10;
  logic [29:0] pass_source10;

  assign magnitude10 = stage10.magnitude;
  assign negative10 = stage10.negative;
  assign pass_backdrop10 = raw10[29:0];
  assign pass_source10 = raw10[59:30];

  for (genvar slice = 0; slice < BLEND_SLICES; slice++) begin : g_lane
    logic lane_enable;
    logic lane_clk;
    logic [1:0] channel;
    logic [9:0] first;
    logic [9:0] second;
    logic negative;

    always_comb begin
      lane_enable = 1'b0;
      channel = 2'(slice);
      for (int group = 0; group < BLEND_II; group++) begin
        if (group * BLEND_SLICES + slice < 3 && valid[STAGES-2+group]) begin
          lane_enable = 1'b1;
          channel = 2'(group * BLEND_SLICES + slice);
        end
      end
    end

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(test_enable),
      .gated_clk  (lane_clk)
    );

    // The first field is the backdrop of a separable pixel and the offset
    // otherwise. Color dodge gets 1023 - s, its divisor, in place of s.
    always_ff @(posedge lane_clk) begin
      if (separable(mode[10])) begin
        first <= pass_backdrop10[10*channel +: 10];
        negative <= 1'b0;
      end else begin
        first <= magnitude10[10*channel +: 10];
        negative <= negative10[channel];
      end
      if (mode[10] == 4'd6) begin
        second <= ~pass_source10[10*channel +: 10];
      end else begin
        second <= pass_source10[10*channel +: 10];
      end
    end

    assign out_backdrop[slice] = first;
    assign out_magnitude[slice] = first;
    assign out_source[slice] = second;
    assign out_negative[slice] = negative;
  end

  assign out_mode = mode[STAGES];
  assign out_scale = scale11;
  assign out_luminance = luminance11;

endmodule
