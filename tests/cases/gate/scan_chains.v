// Hand-written stitched netlists for the scan shift check, one clean and one with faults

// Chain 0 has 2 pclk flops, a lockup latch, 5 clk flops (the first behind a
// clock gate) and an inverter pair, so its length is 7. Chain 1 has 9 clk
// flops. Both must pass.
module scan_case_good (clk, pclk, rst_n, presetn, tst_mode, tst_scan_en, tst_scan_in, tst_scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input tst_mode;
  input tst_scan_en;
  input [1:0] tst_scan_in;
  output [1:0] tst_scan_out;

  wire low;
  wire scan_enable;
  wire clk_leaf;
  wire gated_clk;
  wire a_in, a_p0, a_p1, a_lock, a_c0, a_c1, a_inv0, a_inv1, a_c2, a_c3, a_c4;
  wire b_in, b_0, b_1, b_2, b_3, b_4, b_5, b_6, b_7, b_8;

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  BUFx2_ASAP7_75t_R u_se_buffer (.A(tst_scan_en), .Y(scan_enable));
  BUFx4_ASAP7_75t_L u_clk_buffer (.A(clk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_leaf), .ENA(low), .SE(scan_enable), .GCLK(gated_clk));

  // chain 0
  BUFx2_ASAP7_75t_R u_a_in (.A(tst_scan_in[0]), .Y(a_in));
  SDFHx1_ASAP7_75t_L u_a_p0 (.CLK(pclk), .D(low), .SE(scan_enable), .SI(a_in), .QN(a_p0));
  SDFHx2_ASAP7_75t_R u_a_p1 (.CLK(pclk), .D(a_p0), .SE(scan_enable), .SI(a_p0), .QN(a_p1));
  DLLx1_ASAP7_75t_L u_a_lockup (.CLK(pclk), .D(a_p1), .Q(a_lock));
  SDFHx1_ASAP7_75t_L u_a_c0 (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(a_lock), .QN(a_c0));
  SDFHx1_ASAP7_75t_SL u_a_c1 (.CLK(clk_leaf), .D(a_c0), .SE(scan_enable), .SI(a_c0), .QN(a_c1));
  INVx1_ASAP7_75t_R u_a_inv0 (.A(a_c1), .Y(a_inv0));
  INVx1_ASAP7_75t_R u_a_inv1 (.A(a_inv0), .Y(a_inv1));
  SDFHx1_ASAP7_75t_L u_a_c2 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(a_inv1), .QN(a_c2));
  SDFHx3_ASAP7_75t_L u_a_c3 (.CLK(clk_leaf), .D(a_c2), .SE(scan_enable), .SI(a_c2), .QN(a_c3));
  SDFHx4_ASAP7_75t_L u_a_c4 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(a_c3), .QN(a_c4));
  BUFx2_ASAP7_75t_R u_a_out (.A(a_c4), .Y(tst_scan_out[0]));

  // chain 1
  BUFx2_ASAP7_75t_R u_b_in (.A(tst_scan_in[1]), .Y(b_in));
  SDFHx1_ASAP7_75t_L u_b_0 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_in), .QN(b_0));
  SDFHx1_ASAP7_75t_L u_b_1 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_0), .QN(b_1));
  SDFHx1_ASAP7_75t_L u_b_2 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_1), .QN(b_2));
  SDFHx1_ASAP7_75t_L u_b_3 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_2), .QN(b_3));
  SDFHx1_ASAP7_75t_L u_b_4 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_3), .QN(b_4));
  SDFHx1_ASAP7_75t_L u_b_5 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_4), .QN(b_5));
  SDFHx1_ASAP7_75t_L u_b_6 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_5), .QN(b_6));
  SDFHx1_ASAP7_75t_L u_b_7 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_6), .QN(b_7));
  SDFHx1_ASAP7_75t_L u_b_8 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_7), .QN(b_8));
  BUFx2_ASAP7_75t_R u_b_out (.A(b_8), .Y(tst_scan_out[1]));
endmodule

// Chain 0 is the clean chain of 7. Chain 1 has a flop whose SI takes its own
// QN, as before stitching. Chain 2 has 9 flops and is run against a limit of
// 8. Chain 3 ends on a tie cell. Chain 4 goes from pclk flops straight to
// clk flops without a lockup latch, so with clk late the first clk flop
// takes the new bit and the chain looks one flop short.
module scan_case_bad (clk, pclk, rst_n, presetn, tst_mode, tst_scan_en, tst_scan_in, tst_scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input tst_mode;
  input tst_scan_en;
  input [4:0] tst_scan_in;
  output [4:0] tst_scan_out;

  wire low;
  wire scan_enable;
  wire clk_leaf;
  wire gated_clk;
  wire a_in, a_p0, a_p1, a_lock, a_c0, a_c1, a_inv0, a_inv1, a_c2, a_c3, a_c4;
  wire f_0, f_1, f_2, f_3;
  wire b_0, b_1, b_2, b_3, b_4, b_5, b_6, b_7, b_8;
  wire q_0, q_1, r_0, r_1, r_2;

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  BUFx2_ASAP7_75t_R u_se_buffer (.A(tst_scan_en), .Y(scan_enable));
  BUFx4_ASAP7_75t_L u_clk_buffer (.A(clk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_leaf), .ENA(low), .SE(scan_enable), .GCLK(gated_clk));

  // chain 0, clean
  BUFx2_ASAP7_75t_R u_a_in (.A(tst_scan_in[0]), .Y(a_in));
  SDFHx1_ASAP7_75t_L u_a_p0 (.CLK(pclk), .D(low), .SE(scan_enable), .SI(a_in), .QN(a_p0));
  SDFHx2_ASAP7_75t_R u_a_p1 (.CLK(pclk), .D(a_p0), .SE(scan_enable), .SI(a_p0), .QN(a_p1));
  DLLx1_ASAP7_75t_L u_a_lockup (.CLK(pclk), .D(a_p1), .Q(a_lock));
  SDFHx1_ASAP7_75t_L u_a_c0 (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(a_lock), .QN(a_c0));
  SDFHx1_ASAP7_75t_SL u_a_c1 (.CLK(clk_leaf), .D(a_c0), .SE(scan_enable), .SI(a_c0), .QN(a_c1));
  INVx1_ASAP7_75t_R u_a_inv0 (.A(a_c1), .Y(a_inv0));
  INVx1_ASAP7_75t_R u_a_inv1 (.A(a_inv0), .Y(a_inv1));
  SDFHx1_ASAP7_75t_L u_a_c2 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(a_inv1), .QN(a_c2));
  SDFHx3_ASAP7_75t_L u_a_c3 (.CLK(clk_leaf), .D(a_c2), .SE(scan_enable), .SI(a_c2), .QN(a_c3));
  SDFHx4_ASAP7_75t_L u_a_c4 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(a_c3), .QN(a_c4));
  BUFx2_ASAP7_75t_R u_a_out (.A(a_c4), .Y(tst_scan_out[0]));

  // chain 1, one flop unstitched
  SDFHx1_ASAP7_75t_L u_f_0 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(tst_scan_in[1]), .QN(f_0));
  SDFHx1_ASAP7_75t_L u_f_1 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(f_0), .QN(f_1));
  SDFHx1_ASAP7_75t_L u_f_2 (.CLK(clk_leaf), .D(f_1), .SE(scan_enable), .SI(f_2), .QN(f_2));
  SDFHx1_ASAP7_75t_L u_f_3 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(f_2), .QN(f_3));
  BUFx2_ASAP7_75t_R u_f_out (.A(f_3), .Y(tst_scan_out[1]));

  // chain 2, 9 flops
  SDFHx1_ASAP7_75t_L u_b_0 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(tst_scan_in[2]), .QN(b_0));
  SDFHx1_ASAP7_75t_L u_b_1 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_0), .QN(b_1));
  SDFHx1_ASAP7_75t_L u_b_2 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_1), .QN(b_2));
  SDFHx1_ASAP7_75t_L u_b_3 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_2), .QN(b_3));
  SDFHx1_ASAP7_75t_L u_b_4 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_3), .QN(b_4));
  SDFHx1_ASAP7_75t_L u_b_5 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_4), .QN(b_5));
  SDFHx1_ASAP7_75t_L u_b_6 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_5), .QN(b_6));
  SDFHx1_ASAP7_75t_L u_b_7 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_6), .QN(b_7));
  SDFHx1_ASAP7_75t_L u_b_8 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(b_7), .QN(b_8));
  BUFx2_ASAP7_75t_R u_b_out (.A(b_8), .Y(tst_scan_out[2]));

  // chain 3, output tied low
  TIELOx1_ASAP7_75t_L u_tied_out (.L(tst_scan_out[3]));

  // chain 4, no lockup latch
  SDFHx1_ASAP7_75t_L u_q_0 (.CLK(pclk), .D(low), .SE(scan_enable), .SI(tst_scan_in[4]), .QN(q_0));
  SDFHx1_ASAP7_75t_L u_q_1 (.CLK(pclk), .D(low), .SE(scan_enable), .SI(q_0), .QN(q_1));
  SDFHx1_ASAP7_75t_L u_r_0 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(q_1), .QN(r_0));
  SDFHx1_ASAP7_75t_L u_r_1 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(r_0), .QN(r_1));
  SDFHx1_ASAP7_75t_L u_r_2 (.CLK(clk_leaf), .D(low), .SE(scan_enable), .SI(r_1), .QN(r_2));
  BUFx2_ASAP7_75t_R u_r_out (.A(r_2), .Y(tst_scan_out[4]));
endmodule
