// Memory BIST on the assembled rop_top netlist, started and read over APB

`timescale 1ns / 1ps

module bist_tb;

  localparam int CHAINS = 20;
  localparam int BANKS = 16;
  localparam int MARCH_CYCLES = 2560;
  localparam int BIST_LIMIT = 12000;
  localparam int RESET_NS = 100;
  localparam int TIMEOUT_NS = 60000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_RESULT = 12'h020;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4B52_0001;
  localparam logic [31:0] CMD_BIST = 32'h8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Inputs held quiet. No fragment is sent, so the core holds no line and
  // the BIST flush has nothing to write.
  logic frag_valid = 1'b0;
  logic [127:0] frag_data = '0;
  logic kill_valid = 1'b0;
  logic [15:0] kill_mask = '0;
  logic axi_awready = 1'b1;
  logic axi_wready = 1'b1;
  logic axi_bvalid = 1'b0;
  logic [1:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_arready = 1'b1;
  logic axi_rvalid = 1'b0;
  logic [1:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic tst_mode = 1'b0;
  logic tst_scan_en = 1'b0;
  logic [CHAINS-1:0] tst_scan_in = '0;

  wire frag_ready;
  wire kill_ready;
  wire axi_awvalid;
  wire [1:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;
  wire axi_arvalid;
  wire [1:0] axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_rready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [CHAINS-1:0] tst_scan_out;
  wire tst_bist_done;
  wire tst_bist_fail;

  rop_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .kill_valid   (kill_valid),
    .kill_ready   (kill_ready),
    .kill_mask    (kill_mask),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tst_mode     (tst_mode),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  (tst_scan_in),
    .tst_scan_out (tst_scan_out),
    .tst_bist_done(tst_bist_done),
    .tst_bist_fail(tst_bist_fail)
  );

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // clk at 1 ns, pclk at 10 ns with its edges on odd picoseconds
  always #0.5 clk = ~clk;

  initial begin
    #0.003;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // AXI stays idle from the end of the reset on, reported once
  bit released = 1'b0;

  always @(posedge clk)
    if (released && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0)) begin
      fail($sformatf("AXI request at cycle %0d with no line in the cache: aw %b w %b ar %b", cycle, axi_awvalid,
                     axi_wvalid, axi_arvalid));
      released = 1'b0;
    end

  // APB3 transfer, driven and sampled at the falling pclk edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 16) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("no PREADY at 0x%03h", address));
    if (waited > 0)
      fail($sformatf("%0d wait states at 0x%03h", waited, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h answered PSLVERR %b", address, error));
  endtask

  // BIST over APB, optionally with one read-data bit of one macro stuck
  string part_names [4] = '{"u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"};
  longint command_cycle = -1;
  longint done_cycle = -1;

  always @(posedge tst_bist_done)
    if (command_cycle >= 0 && done_cycle < 0)
      done_cycle = cycle;

  // The stuck bit goes in through the fault variables of the SRAM model,
  // because Icarus cannot force one bit of a variable. The model reads the
  // bit as the given level at every address.
  localparam int FAULT_BIT = 17;

  task automatic stick_bit(input int macro, input logic level);
    case (macro)
      0: begin
        dut.u_part_nw.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_nw.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      1: begin
        dut.u_part_nw.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_nw.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      2: begin
        dut.u_part_nw.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_nw.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      3: begin
        dut.u_part_nw.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_nw.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      4: begin
        dut.u_part_ne.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_ne.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      5: begin
        dut.u_part_ne.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_ne.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      6: begin
        dut.u_part_ne.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_ne.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      7: begin
        dut.u_part_ne.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_ne.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      8: begin
        dut.u_part_sw.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_sw.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      9: begin
        dut.u_part_sw.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_sw.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      10: begin
        dut.u_part_sw.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_sw.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      11: begin
        dut.u_part_sw.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_sw.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      12: begin
        dut.u_part_se.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_se.\u_cache/g_bank[0].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      13: begin
        dut.u_part_se.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_se.\u_cache/g_bank[1].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      14: begin
        dut.u_part_se.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_se.\u_cache/g_bank[2].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      15: begin
        dut.u_part_se.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_value = level;
        dut.u_part_se.\u_cache/g_bank[3].u_bank/u_sram/u_macro .stuck_bit = FAULT_BIT;
      end
      default: $fatal(1, "no macro %0d", macro);
    endcase
  endtask

  task automatic test_bist();
    int fault_macro;
    int fault_value;
    logic [15:0] expected;
    logic [31:0] data;
    int bist_cycles;
    logic error;
    int polls;
    fault_macro = -1;
    fault_value = 1;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_value=%d", fault_value));
    expected = fault_macro >= 0 ? 16'(1) << fault_macro : 16'd0;

    #2.002;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    repeat (4)
      @(negedge pclk);

    // core out of reset, APB path alive
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[1] !== 1'b0 && polls < 20);
    if (data[1] !== 1'b0)
      fail($sformatf("STATUS 0x%08h, core still in reset", data));
    read_register(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));

    if (fault_macro >= 0) begin
      stick_bit(fault_macro, fault_value != 0);
      $display("fault: rd_out[%0d] of %s bank %0d stuck at %0d", FAULT_BIT, part_names[fault_macro / 4],
               fault_macro % 4, fault_value != 0);
    end

    // start, then poll until busy clears
    transfer(1'b1, REG_CMD, CMD_BIST, data, error);
    command_cycle = cycle;
    if (error !== 1'b0)
      fail("BIST start answered PSLVERR");
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS 0x%02h right after the start, expected busy", data[4:0]));
    polls = 0;
    do begin
      repeat (50)
        @(negedge pclk);
      read_register(REG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 40);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS busy after %0d cycles", cycle - command_cycle));
    if (data[2] !== 1'b1 || data[3] !== (expected != 0) || data[4] !== 1'b0)
      fail($sformatf("STATUS 0x%02h, expected bist_done, bist_fail %0d, no axi_error", data[4:0], expected != 0));

    read_register(REG_BIST_RESULT, data);
    for (int macro = 0; macro < BANKS; macro++) begin
      string state;
      string wanted;
      wanted = "passes";
      if (expected[macro])
        wanted = "fail flag set";
      if (data[macro] === 1'b1)
        state = "fail flag set";
      else if (data[macro] === 1'b0)
        state = "passes";
      else
        state = "unknown";
      $display("%s %s bank %0d: %s, expected %s", data[macro] === expected[macro] ? "PASS" : "FAIL",
               part_names[macro / 4], macro % 4, state, wanted);
    end
    if (data !== {16'd0, expected})
      fail($sformatf("BIST_RESULT 0x%08h, expected 0x%08h", data, {16'd0, expected}));

    read_register(REG_BIST_CYCLES, data);
    bist_cycles = data;
    $display("BIST_CYCLES %0d, tst_bist_done %0d core cycles after the start write", bist_cycles,
             done_cycle - command_cycle);
    if (bist_cycles < MARCH_CYCLES || bist_cycles > BIST_LIMIT)
      fail($sformatf("BIST_CYCLES %0d outside %0d to %0d", bist_cycles, MARCH_CYCLES, BIST_LIMIT));
    if (done_cycle < 0 || done_cycle - command_cycle > BIST_LIMIT)
      fail($sformatf("tst_bist_done not within %0d cycles of the start write", BIST_LIMIT));
    if (tst_bist_done !== 1'b1 || tst_bist_fail !== (expected != 0))
      fail($sformatf("tst_bist_done %b tst_bist_fail %b", tst_bist_done, tst_bist_fail));

    if (failures == 0)
      $display("bist-gate: PASS, BIST_RESULT 0x%04h as expected, BIST_CYCLES %0d", expected, bist_cycles);
    else
      $display("bist-gate: FAIL, %0d checks failed", failures);
  endtask

  initial begin
    test_bist();
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("bist-gate: FAIL, no end within %0d ns", TIMEOUT_NS);
    $finish;
  end

endmodule
