// Kill mask port at the notch and its FIFO

module rop_kill_in
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic open,
  input  logic kill_valid,
  output logic kill_ready,
  input  logic [KILL_W-1:0] kill_mask,
  output logic head_valid,
  output logic [KILL_W-1:0] head_mask,
  input  logic pop
);

  // the drain never waits on kill beats, which may run ahead of fragments
  /* verilator lint_off PINCONNECTEMPTY */
  rop_port_fifo #(
    .WIDTH(KILL_W),
    .DEPTH(16)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .open       (open),
    .port_valid (kill_valid),
    .port_ready (kill_ready),
    .port_data  (kill_mask),
    .head_valid (head_valid),
    .head_data  (head_mask),
    .pop        (pop),
    .idle       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
