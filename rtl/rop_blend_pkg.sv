// Blend arithmetic shared by the datapath modules

package rop_blend_pkg;

  // 8-bit channel to 10 bits
  function automatic logic [9:0] widen(input logic [7:0] value);
    return {value, value[7:6]};
  endfunction

  // coverage scaling by samples / 8
  function automatic logic [9:0] coverage(input logic [9:0] value, input logic [3:0] samples);
    logic [13:0] scaled;
    scaled = value * samples + 14'd4;
    return scaled[12:3];
  endfunction

  // x / 1023 rounded to nearest, exact for x up to 3 * 1023 * 1023
  function automatic logic [12:0] round_1023(input logic [21:0] value);
    logic [22:0] biased;
    logic [22:0] folded;
    biased = {1'b0, value} + 23'd512;
    folded = biased + (biased >> 10);
    return folded[22:10];
  endfunction

  // numerator * 1023 / divisor from the reciprocal product, saturated
  function automatic logic [9:0] quotient(input logic [21:0] product, input logic [3:0] width);
    logic [21:0] shifted;
    logic [11:0] rounded;
    shifted = product >> width;
    rounded = ({1'b0, shifted[10:0]} + 12'd1) >> 1;
    return (|shifted[21:11] || rounded > 12'd1023) ? 10'd1023 : rounded[9:0];
  endfunction

  // 10 bits back to 8, rounded
  function automatic logic [7:0] narrow(input logic [9:0] value);
    logic [17:0] scaled;
    logic [12:0] rounded;
    scaled = {value, 8'd0} - {8'd0, value};
    rounded = round_1023({4'd0, scaled});
    return rounded[7:0];
  endfunction

  // luminance with weights 77, 151 and 28
  function automatic logic [9:0] lum(input logic [9:0] red, input logic [9:0] green, input logic [9:0] blue);
    logic [17:0] total;
    total = 18'(red) * 18'd77 + 18'(green) * 18'd151 + 18'(blue) * 18'd28 + 18'd128;
    return total[17:8];
  endfunction

  // table entries, evaluated at elaboration only
  function automatic int alpha_entry(input int alpha);
    int shift;
    int wide;
    if (alpha == 0) begin
      return 0;
    end
    shift = 0;
    while ((alpha << shift) < 128) begin
      shift++;
    end
    wide = (alpha << 2) | (alpha >> 6);
    return ((1023 << (13 - shift)) + wide) / (2 * wide);
  endfunction

  function automatic int recip_entry(input int index);
    int divisor;
    divisor = 1024 + 2 * index;
    return ((1023 << 13) + divisor) / (2 * divisor);
  endfunction

  function automatic int isqrt(input int value);
    int root;
    int bit_value;
    root = 0;
    bit_value = 1 << 30;
    while (bit_value > value) begin
      bit_value = bit_value >> 2;
    end
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - root - bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic int product_entry(input int backdrop);
    return (backdrop * (1023 - backdrop) + 511) / 1023;
  endfunction

  function automatic int sqrt_entry(input int backdrop);
    longint cubic;
    int curve;
    if (backdrop <= 255) begin
      cubic = 64'(16) * backdrop * backdrop * backdrop - 64'(12 * 1023) * backdrop * backdrop
            + 64'(4 * 1023 * 1023) * backdrop + (1023 * 1023) / 2;
      curve = int'(cubic / (1023 * 1023));
    end else begin
      curve = (isqrt(4 * 1023 * backdrop) + 1) >> 1;
    end
    return curve - backdrop;
  endfunction

endpackage
