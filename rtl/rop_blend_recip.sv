// Normalized reciprocal of a 10-bit divisor for the ratio divides

module rop_blend_recip
  import rop_blend_pkg::*;
(
  input  logic [9:0] divisor,
  output logic [11:0] reciprocal,
  output logic [3:0] width
);

  typedef logic [512*12-1:0] table_t;

  function automatic table_t build();
    table_t entries;
    for (int index = 0; index < 512; index++) begin
      entries[index*12 +: 12] = 12'(recip_entry(index));
    end
    return entries;
  endfunction

  localparam table_t TABLE = build();

  logic [10:0] normalized;

  always_comb begin
    width = 4'd0;
    for (int position = 0; position < 10; position++) begin
      if (divisor[position]) begin
        width = 4'(position + 1);
      end
    end
  end

  // divisors up to 1023 leave bit 0 of the normalized value clear
  assign normalized = {1'b0, divisor} << (4'd11 - width);
  assign reciprocal = TABLE[normalized[9:1]*12 +: 12];

endmodule
