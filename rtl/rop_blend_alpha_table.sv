// Reciprocal of an 8-bit alpha for unpremultiply, with its normalizing shift

module rop_blend_alpha_table
  import rop_blend_pkg::*;
(
  input  logic [7:0] alpha,
  output logic [12:0] reciprocal,
  output logic [2:0] shift
);

  typedef logic [256*13-1:0] table_t;

  function automatic table_t build();
    table_t entries;
    for (int index = 0; index < 256; index++) begin
      entries[index*13 +: 13] = 13'(alpha_entry(index));
    end
    return entries;
  endfunction

  localparam table_t TABLE = build();

  assign reciprocal = TABLE[alpha*13 +: 13];

  // an alpha of 0 keeps shift 0, so its color unpremultiplies to 0
  always_comb begin
    casez (alpha)
      8'b1???????: shift = 3'd0;
      8'b01??????: shift = 3'd1;
      8'b001?????: shift = 3'd2;
      8'b0001????: shift = 3'd3;
      8'b00001???: shift = 3'd4;
      8'b000001??: shift = 3'd5;
      8'b0000001?: shift = 3'd6;
      8'b00000001: shift = 3'd7;
      default: shift = 3'd0;
    endcase
  end

endmodule
