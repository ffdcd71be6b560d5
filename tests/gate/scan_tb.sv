// Scan shift check on a small netlist with test ports only

`timescale 1ns / 1ps

module scan_tb;

  parameter int CHAINS = 2;

  wire clk;
  wire pclk;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_checker #(.CHAINS(CHAINS)) u_check (
    .clk     (clk),
    .pclk    (pclk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  `SCAN_DUT dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .tst_mode    (1'b1),
    .tst_scan_en (1'b1),
    .tst_scan_in (scan_in),
    .tst_scan_out(scan_out)
  );

  initial begin
    int limit;
    int flops;
    int skew_ps;
    int failures;
    limit = 2000;
    flops = -1;
    skew_ps = 2000;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    u_check.run(limit, flops, skew_ps, failures);
    $finish;
  end

endmodule
