// Small partition for the flat timing and clock report failure cases
module case_part (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_local;
  wire din_1;
  wire din_2;
  wire q;

  BUFx2_ASAP7_75t_R clkbuf_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R clkbuf_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clkbuf_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R clkbuf_4 (.A(clk_3), .Y(clk_local));
  BUFx2_ASAP7_75t_R inbuf_1 (.A(din), .Y(din_1));
  BUFx2_ASAP7_75t_R inbuf_2 (.A(din_1), .Y(din_2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_local), .D(din_2), .QN(q));
  INVx1_ASAP7_75t_R drive (.A(q), .Y(dout));
endmodule
