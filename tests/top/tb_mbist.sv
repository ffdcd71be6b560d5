// Unit test of the March C- controller

`timescale 1ns / 1ps

module tb_mbist;

  import rop_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic start = 1'b0;
  logic done;
  logic [15:0] result;
  logic [3:0] bist_en;
  logic [3:0] bist_ce;
  logic [3:0] bist_we;
  logic [3:0][7:0] bist_addr;
  logic [3:0] bist_wdata;
  logic [3:0] bist_cmp;
  logic [3:0] bist_exp;
  logic [3:0] bist_clr;
  logic [3:0][3:0] bist_fail = '0;

  rop_mbist_ctrl dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (done),
    .result    (result),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic data;
  } op_t;

  op_t reference [$];
  op_t seen [$];
  int errors = 0;
  longint cycle = 0;
  longint start_cycle = 0;
  longint done_cycle = 0;
  longint first_op = -1;
  longint last_op = -1;
  longint clear_cycle = -1;
  int enable_drops = 0;
  bit running = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0d: %s", cycle, message);
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  task automatic build_reference();
    reference.delete();
    for (int a = 0; a < 256; a++)
      reference.push_back('{1'b1, 8'(a), 1'b0});
    for (int element = 1; element <= 4; element++) begin
      bit value;
      value = element == 2 || element == 4;
      for (int k = 0; k < 256; k++) begin
        int a;
        a = element <= 2 ? k : 255 - k;
        reference.push_back('{1'b0, 8'(a), value});
        reference.push_back('{1'b1, 8'(a), !value});
      end
    end
    for (int a = 0; a < 256; a++)
      reference.push_back('{1'b0, 8'(a), 1'b0});
  endtask

  // port monitor
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int p = 1; p < 4; p++)
        if (bist_en[p] != bist_en[0] || bist_ce[p] != bist_ce[0] || bist_clr[p] != bist_clr[0]
            || bist_ce[0] && (bist_we[p] != bist_we[0] || bist_addr[p] != bist_addr[0]
                              || bist_wdata[p] != bist_wdata[0] || bist_cmp[p] != bist_cmp[0]
                              || bist_exp[p] != bist_exp[0]))
          fail($sformatf("partition %0d port differs from partition 0", p));
      if (bist_clr[0])
        clear_cycle = cycle;
      if (bist_ce[0]) begin
        if (!bist_en[0])
          fail("operation without bist_en");
        if (first_op < 0)
          first_op = cycle;
        last_op = cycle;
        if (bist_we[0] && bist_cmp[0])
          fail("compare flag on a write");
        if (!bist_we[0] && (!bist_cmp[0] || bist_exp[0] != bist_wdata[0]))
          fail("read without its compare or with a different expected value");
        seen.push_back('{bist_we[0], bist_addr[0], bist_we[0] ? bist_wdata[0] : bist_exp[0]});
      end
      if (running && first_op >= 0 && !bist_en[0])
        enable_drops++;
      if (done)
        done_cycle = cycle;
    end
  end

  task automatic run(input longint fail_at, input logic [15:0] fail_bits);
    seen.delete();
    first_op = -1;
    clear_cycle = -1;
    done_cycle = 0;
    enable_drops = 0;
    @(posedge clk);
    start <= 1'b1;
    start_cycle = cycle + 1;
    @(posedge clk);
    start <= 1'b0;
    running = 1'b1;
    while (done_cycle == 0) begin
      @(posedge clk);
      if (fail_at >= 0 && cycle == start_cycle + fail_at)
        bist_fail <= fail_bits;
    end
    running = 1'b0;
    @(posedge clk);
  endtask

  task automatic check_sequence();
    if (seen.size() != reference.size())
      fail($sformatf("%0d operations, expected %0d", seen.size(), reference.size()));
    for (int k = 0; k < seen.size() && k < reference.size(); k++)
      if (seen[k] != reference[k]) begin
        fail($sformatf("operation %0d is %p, expected %p", k, seen[k], reference[k]));
        break;
      end
    if (clear_cycle < 0 || clear_cycle >= first_op)
      fail("fail flags not cleared before the first operation");
    if (last_op - first_op + 1 != 2560)
      fail($sformatf("operations span %0d cycles, expected 2560 back to back", last_op - first_op + 1));
    if (enable_drops != 0)
      fail("bist_en fell during the run");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "sequence";
    build_reference();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (test == "sequence") begin
      run(-1, '0);
      check_sequence();
      $display("March C- run: %0d cycles from start to done", done_cycle - start_cycle);
      $display("FIGURE march_cycles %0d", done_cycle - start_cycle);
      if (done_cycle - start_cycle > 2700)
        fail("run too long");
      if (result != '0)
        fail("result shows a failure with clean banks");
      repeat (50) @(posedge clk);
      if (bist_en != '0)
        fail("bist_en still high after done");
      run(-1, '0);
      check_sequence();
    end else if (test == "faults") begin
      // a flag raised in the middle and one raised just after the last read
      run(1200, 16'h0420);
      if (result != 16'h0420)
        fail($sformatf("result %h, expected 0420", result));
      bist_fail <= '0;
      run(2570, 16'h8001);
      if (result != 16'h8001)
        fail($sformatf("late flags: result %h, expected 8001", result));
      bist_fail <= '0;
      run(-1, '0);
      if (result != '0)
        fail("result not renewed by the next run");
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
