// Small top with two copies of case_part
module case_top (clk, in, out_a, out_b);
  input clk;
  input in;
  output out_a;
  output out_b;

  wire clk_root;
  wire launch_q;
  wire link_1;
  wire link_2;
  wire link_3;
  wire part_a_out;
  wire part_b_out;
  wire q_a;
  wire q_b;

  BUFx4_ASAP7_75t_R clkroot (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_root), .D(in), .QN(launch_q));
  BUFx2_ASAP7_75t_R linkbuf_1 (.A(launch_q), .Y(link_1));
  BUFx2_ASAP7_75t_R linkbuf_2 (.A(link_1), .Y(link_2));
  BUFx2_ASAP7_75t_R linkbuf_3 (.A(link_2), .Y(link_3));
  case_part u_part_a (.clk(clk_root), .din(link_3), .dout(part_a_out));
  case_part u_part_b (.clk(clk_root), .din(link_3), .dout(part_b_out));
  DFFHQNx1_ASAP7_75t_R capture_a (.CLK(clk_root), .D(part_a_out), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R capture_b (.CLK(clk_root), .D(part_b_out), .QN(q_b));
  INVx1_ASAP7_75t_R drive_a (.A(q_a), .Y(out_a));
  INVx1_ASAP7_75t_R drive_b (.A(q_b), .Y(out_b));
endmodule
