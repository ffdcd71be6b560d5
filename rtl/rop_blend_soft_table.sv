// Soft light tables of b(1 - b) and D(b) - b over every 10-bit backdrop

module rop_blend_soft_table
  import rop_blend_pkg::*;
(
  input  logic [9:0] backdrop,
  output logic [8:0] dark,
  output logic [8:0] light
);

  typedef logic [1024*9-1:0] table_t;

  function automatic table_t build(input logic upper);
    table_t entries;
    for (int index = 0; index < 1024; index++) begin
      entries[index*9 +: 9] = 9'(upper ? sqrt_entry(index) : product_entry(index));
    end
    return entries;
  endfunction

  localparam table_t DARK = build(1'b0);
  localparam table_t LIGHT = build(1'b1);

  assign dark = DARK[backdrop*9 +: 9];
  assign light = LIGHT[backdrop*9 +: 9];

endmodule
