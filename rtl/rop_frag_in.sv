// North fragment port and its FIFO

module rop_frag_in
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic open,
  input  logic frag_valid,
  output logic frag_ready,
  // reserved bits above the y field are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FRAG_W-1:0] frag_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic head_valid,
  output logic [FRAG_Y_LSB+Y_W-1:0] head_data,
  input  logic pop,
  output logic idle
);

  rop_port_fifo #(
    .WIDTH(FRAG_Y_LSB + Y_W),
    .DEPTH(16)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .open       (open),
    .port_valid (frag_valid),
    .port_ready (frag_ready),
    .port_data  (frag_data[FRAG_Y_LSB+Y_W-1:0]),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .idle       (idle)
  );

endmodule
