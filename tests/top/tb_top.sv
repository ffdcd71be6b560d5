// Unit tests of rop_top around stand-in partitions

`timescale 1ns / 1ps

module tb_top;

  import rop_pkg::*;

  localparam real CLK_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int BIST_BUDGET = 12000;
  // The March's 2,560 operations, its clear cycle and its 32 settle cycles
  // all fall inside BIST_CYCLES.
  localparam int RUN_MIN_CYCLES = 2560 + 1 + 32;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_BASE_HI = 12'h010;
  localparam logic [11:0] REG_PITCH = 12'h014;
  localparam logic [11:0] REG_TILE_MAP = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT = 12'h020;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h024;

  localparam logic [31:0] CMD_FLUSH_BIT = 32'h1;
  localparam logic [31:0] CMD_INVALIDATE_BIT = 32'h2;
  localparam logic [31:0] CMD_SURFACE_BIT = 32'h4;
  localparam logic [31:0] CMD_BIST_BIT = 32'h8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    #0.3;
    forever #(CLK_NS / 2) clk = !clk;
  end

  // A test moves pclk against clk by setting pclk_shift_ns, which
  // lengthens one low phase.
  real pclk_shift_ns = 0.0;

  initial begin
    #3.7;
    forever begin
      #(PCLK_NS / 2) pclk = !pclk;
      if (!pclk && pclk_shift_ns != 0.0) begin
        #(pclk_shift_ns);
        pclk_shift_ns = 0.0;
      end
    end
  end

  logic frag_valid = 1'b0;
  logic frag_ready;
  logic [127:0] frag_data = '0;
  logic kill_valid = 1'b0;
  logic kill_ready;
  logic [15:0] kill_mask = '0;

  logic axi_awvalid;
  logic axi_awready;
  logic [1:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [1:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [1:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [19:0] tst_scan_out;
  logic tst_bist_done;
  logic tst_bist_fail;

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
    .tst_mode     (1'b0),
    .tst_scan_en  (1'b0),
    .tst_scan_in  ('0),
    .tst_scan_out (tst_scan_out),
    .tst_bist_done(tst_bist_done),
    .tst_bist_fail(tst_bist_fail)
  );

  axi_slave u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid   (axi_awid),
    .awaddr (axi_awaddr),
    .awlen  (axi_awlen),
    .awsize (axi_awsize),
    .awburst(axi_awburst),
    .wvalid (axi_wvalid),
    .wready (axi_wready),
    .wdata  (axi_wdata),
    .wstrb  (axi_wstrb),
    .wlast  (axi_wlast),
    .bvalid (axi_bvalid),
    .bready (axi_bready),
    .bid    (axi_bid),
    .bresp  (axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid   (axi_arid),
    .araddr (axi_araddr),
    .arlen  (axi_arlen),
    .arsize (axi_arsize),
    .arburst(axi_arburst),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rid    (axi_rid),
    .rdata  (axi_rdata),
    .rresp  (axi_rresp),
    .rlast  (axi_rlast)
  );

  int errors = 0;
  longint cycle = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("ERROR %0t: %s: %s", $realtime, test_name, message);
  endtask

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // partition stand-ins by number
  function automatic int part_count(input int p, input string what);
    case (p)
      0: return what == "invalidates" ? dut.u_part_nw.invalidates_seen : what == "flushes"
                 ? dut.u_part_nw.flushes_seen : what == "beats" ? dut.u_part_nw.beats_taken
                 : what == "bist_ops" ? dut.u_part_nw.bist_ops : dut.u_part_nw.overflow;
      1: return what == "invalidates" ? dut.u_part_ne.invalidates_seen : what == "flushes"
                 ? dut.u_part_ne.flushes_seen : what == "beats" ? dut.u_part_ne.beats_taken
                 : what == "bist_ops" ? dut.u_part_ne.bist_ops : dut.u_part_ne.overflow;
      2: return what == "invalidates" ? dut.u_part_sw.invalidates_seen : what == "flushes"
                 ? dut.u_part_sw.flushes_seen : what == "beats" ? dut.u_part_sw.beats_taken
                 : what == "bist_ops" ? dut.u_part_sw.bist_ops : dut.u_part_sw.overflow;
      default: return what == "invalidates" ? dut.u_part_se.invalidates_seen : what == "flushes"
                 ? dut.u_part_se.flushes_seen : what == "beats" ? dut.u_part_se.beats_taken
                 : what == "bist_ops" ? dut.u_part_se.bist_ops : dut.u_part_se.overflow;
    endcase
  endfunction

  task automatic set_dirty(input int lines);
    dut.u_part_nw.dirty_lines = lines;
    dut.u_part_ne.dirty_lines = lines;
    dut.u_part_sw.dirty_lines = lines;
    dut.u_part_se.dirty_lines = lines;
    dut.u_part_nw.tile_base = 'h1000;
    dut.u_part_ne.tile_base = 'h2000;
    dut.u_part_sw.tile_base = 'h3000;
    dut.u_part_se.tile_base = 'h4000;
  endtask

  // APB master
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    // driven and sampled on the falling edge, clear of the rising one
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    #0.1;
    while (!apb_pready)
      @(negedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h answered PSLVERR", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string label);
    logic [31:0] unused;
    logic error;
    apb(1'b1, address, data, unused, error);
    if (!error)
      fail($sformatf("%s: write of %h to %h taken, expected PSLVERR", label, data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %h answered PSLVERR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string label);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %h reads %h, expected %h under %h", label, address, data, value, mask));
  endtask

  task automatic wait_not_busy(input int limit_pclk);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_ok(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < limit_pclk / 3);
    if (status[0] || status[1])
      fail($sformatf("STATUS %h stays busy or in reset", status));
  endtask

  task automatic command(input logic [31:0] code, input int limit_pclk);
    write_ok(REG_CMD, code);
    wait_not_busy(limit_pclk);
  endtask

  // fragments
  logic [127:0] frag_queue [$];
  logic [15:0] kill_queue [$];
  longint frags_accepted = 0;
  longint kills_accepted = 0;
  longint accept_cycle [longint];
  longint link_beats = 0;
  int worst_latency = 0;
  bit measure_latency = 1'b0;
  longint frag_ready_high_in_window = 0;
  longint kill_ready_low_in_window = 0;
  bit window = 1'b0;

  function automatic logic [127:0] fragment(input int tx, input int ty);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[71:64] = 8'hFF;
    data[79:72] = 8'(($urandom_range(3) == 0) ? 0 : $urandom);
    data[96:84] = {11'(tx), 2'($urandom_range(3))};
    data[110:97] = {12'(ty), 2'($urandom_range(3))};
    data[127:111] = '0;
    return data;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (frag_ready || kill_ready || axi_rready || axi_bready)
        fail("a ready output is high during core reset");
      frag_queue.delete();
      kill_queue.delete();
      frag_valid <= 1'b0;
      kill_valid <= 1'b0;
    end else begin
      if (frag_valid && frag_ready) begin
        void'(frag_queue.pop_front());
        accept_cycle[frags_accepted] = cycle;
        frags_accepted++;
      end
      if (kill_valid && kill_ready) begin
        void'(kill_queue.pop_front());
        kills_accepted++;
      end
      if (window && frag_ready)
        frag_ready_high_in_window++;
      if (window && !kill_ready)
        kill_ready_low_in_window++;
      if (dut.in_valid != '0) begin
        if (measure_latency && int'(cycle - accept_cycle[link_beats]) > worst_latency)
          worst_latency = int'(cycle - accept_cycle[link_beats]);
        link_beats += $countones(dut.in_valid);
      end
      if (!frag_valid || frag_ready) begin
        frag_valid <= frag_queue.size() != 0;
        if (frag_queue.size() != 0)
          frag_data <= frag_queue[0];
      end
      if (!kill_valid || kill_ready) begin
        kill_valid <= kill_queue.size() != 0;
        if (kill_queue.size() != 0)
          kill_mask <= kill_queue[0];
      end
    end
  end

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // register map and PSLVERR
  task automatic test_apb();
    logic [31:0] data;
    logic error;
    test_name = "apb";
    expect_read(REG_ID, '1, 32'h4B52_0001, "id");
    expect_read(REG_STATUS, 32'h1F, 32'h0, "status after reset");
    expect_read(REG_BASE_LO, '1, '0, "reset");
    expect_read(REG_BASE_HI, '1, '0, "reset");
    expect_read(REG_PITCH, '1, '0, "reset");
    expect_read(REG_TILE_MAP, '1, '0, "reset");
    expect_read(REG_BIST_RESULT, '1, '0, "reset");
    expect_read(REG_BIST_CYCLES, '1, '0, "reset");
    expect_read(REG_CMD, '1, '0, "command reads zero");

    // field widths
    write_ok(REG_BASE_LO, '1);
    write_ok(REG_BASE_HI, '1);
    write_ok(REG_PITCH, '1);
    write_ok(REG_TILE_MAP, '1);
    expect_read(REG_BASE_LO, '1, 32'hFFFF_FF80, "fields");
    expect_read(REG_BASE_HI, '1, 32'h0000_00FF, "fields");
    expect_read(REG_PITCH, '1, 32'h0000_0FFF, "fields");
    expect_read(REG_TILE_MAP, '1, 32'h0000_0077, "fields");

    // refused accesses
    write_refused(REG_ID, 32'h1, "read-only ID");
    write_refused(REG_BIST_RESULT, 32'h1, "read-only BIST_RESULT");
    write_refused(REG_BIST_CYCLES, 32'h1, "read-only BIST_CYCLES");
    write_refused(12'h01C, 32'h1, "unmapped");
    write_refused(12'h005, 32'h1, "misaligned");
    apb(1'b0, 12'h028, '0, data, error);
    if (!error)
      fail("read of an unmapped address answered without PSLVERR");
    apb(1'b0, 12'hFFC, '0, data, error);
    if (!error)
      fail("read of 0xFFC answered without PSLVERR");
    write_refused(REG_CMD, CMD_FLUSH_BIT | CMD_INVALIDATE_BIT, "two bits");
    write_refused(REG_CMD, CMD_SURFACE_BIT | CMD_BIST_BIT, "two bits");
    write_ok(REG_CMD, 32'h0);
    repeat (20) @(posedge pclk);
    for (int p = 0; p < 4; p++)
      if (part_count(p, "invalidates") != 0 || part_count(p, "flushes") != 0)
        fail("a command without a bit reached the partitions");

    // busy: a flush held open by withheld write responses
    set_dirty(2);
    u_memory.hold_bvalid = 1'b1;
    write_ok(REG_CMD, CMD_FLUSH_BIT);
    expect_read(REG_STATUS, 32'h1F, 32'h01, "busy");
    write_refused(REG_CMD, CMD_INVALIDATE_BIT, "command while busy");
    write_refused(REG_BASE_LO, 32'h0000_1000, "base while busy");
    write_refused(REG_PITCH, 32'h0000_0010, "pitch while busy");
    write_refused(REG_TILE_MAP, 32'h0000_0011, "tile map while busy");
    write_refused(REG_BASE_HI, 32'h0000_0011, "base while busy");
    expect_read(REG_PITCH, '1, 32'h0000_0FFF, "refused write left the value");
    repeat (100) @(posedge pclk);
    expect_read(REG_STATUS, 32'h1F, 32'h01, "busy until the write responses");
    u_memory.error_next_write = 1'b1;
    u_memory.hold_bvalid = 1'b0;
    wait_not_busy(3000);
    if (u_memory.writes != 8)
      fail($sformatf("%0d lines written by the flush, expected 8", u_memory.writes));
    expect_read(REG_STATUS, 32'h1F, 32'h10, "axi error");
    write_ok(REG_STATUS, 32'h0000_000F);
    expect_read(REG_STATUS, 32'h1F, 32'h10, "write without bit 4 keeps the error");
    write_ok(REG_STATUS, 32'h0000_0010);
    expect_read(REG_STATUS, 32'h1F, 32'h00, "axi error cleared");

    // core in reset
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    write_refused(REG_CMD, CMD_INVALIDATE_BIT, "command while the core is in reset");
    expect_read(REG_STATUS, 32'h1F, 32'h02, "core in reset");
    expect_read(REG_PITCH, '1, 32'h0000_0FFF, "rst_n alone keeps the registers");
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(REG_STATUS, 32'h1F, 32'h00, "core out of reset");
    for (int p = 0; p < 4; p++)
      if (part_count(p, "invalidates") != 0)
        fail("a refused command reached the partitions");

    // surface: addresses follow the new base and pitch only after the command
    write_ok(REG_BASE_LO, 32'h1234_5680);
    write_ok(REG_BASE_HI, 32'h0000_00A5);
    write_ok(REG_PITCH, 32'd300);
    write_ok(REG_TILE_MAP, 32'h0000_0000);
    command(CMD_SURFACE_BIT, 3000);
    set_dirty(1);
    u_memory.memory.delete();
    command(CMD_FLUSH_BIT, 3000);
    for (int p = 0; p < 4; p++) begin
      logic [22:0] tile;
      logic [39:0] address;
      tile = 23'((p + 1) * 'h1000);
      address = 40'hA5_1234_5680 + 40'((longint'(tile[22:11]) * 300 + longint'(tile[10:0])) * 128);
      if (!u_memory.memory.exists(address))
        fail($sformatf("no write at %h for tile %h", address, tile));
    end
  endtask

  // One command, then one or both resets at a given offset. No command may
  // run twice, none may appear later, and the handshake must work after.
  task automatic handshake_case(input int kind, input real offset_ns);
    int earlier [4];
    int after [4];
    logic [31:0] status;
    for (int p = 0; p < 4; p++)
      earlier[p] = part_count(p, "invalidates");
    write_ok(REG_CMD, CMD_INVALIDATE_BIT);
    #(offset_ns);
    if (kind != 1)
      presetn = 1'b0;
    if (kind != 0)
      rst_n = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    wait_not_busy(600);
    repeat (50) @(posedge pclk);
    for (int p = 0; p < 4; p++) begin
      after[p] = part_count(p, "invalidates");
      if (after[p] - earlier[p] > 1)
        fail($sformatf("reset %0d at %0.1f ns: partition %0d ran the command %0d times", kind, offset_ns, p,
                       after[p] - earlier[p]));
      if (after[p] != after[0])
        fail($sformatf("reset %0d at %0.1f ns: partitions disagree", kind, offset_ns));
    end
    read_ok(REG_STATUS, status);
    if (status[4:0] != 5'd0)
      fail($sformatf("reset %0d at %0.1f ns: STATUS %h", kind, offset_ns, status));
    write_ok(REG_CMD, CMD_INVALIDATE_BIT);
    wait_not_busy(600);
    repeat (5) @(posedge pclk);
    for (int p = 0; p < 4; p++)
      if (part_count(p, "invalidates") != after[p] + 1)
        fail($sformatf("reset %0d at %0.1f ns: the next command ran %0d times", kind, offset_ns,
                       part_count(p, "invalidates") - after[p]));
  endtask

  task automatic test_handshake();
    int ran [3];
    test_name = "handshake";
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 60; step++)
        handshake_case(kind, 0.7 * step + 0.13 + 0.05 * kind);
      $display("handshake: reset kind %0d (0 presetn, 1 rst_n, 2 both) over 60 offsets done", kind);
    end
  endtask

  // beats through the whole top: rate, latency and partition choice
  task automatic test_stream();
    longint start_cycle;
    longint first;
    int earlier [4];
    test_name = "stream";
    for (int p = 0; p < 4; p++)
      earlier[p] = part_count(p, "beats");
    first = frags_accepted;
    for (int k = 0; k < 3000; k++) begin
      frag_queue.push_back(fragment(k / 4 % 512, k / 2048));
      kill_queue.push_back(16'h0000);
    end
    while (frags_accepted < first + 200)
      @(posedge clk);
    start_cycle = cycle;
    while (frags_accepted < first + 2800)
      @(posedge clk);
    $display("stream: 2600 beats in %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle > 2602)
      fail($sformatf("north port took 2600 beats in %0d cycles", cycle - start_cycle));
    while (frag_queue.size() != 0)
      @(posedge clk);
    repeat (100) @(posedge clk);
    for (int p = 0; p < 4; p++)
      if (part_count(p, "beats") - earlier[p] < 600)
        fail($sformatf("partition %0d took only %0d beats", p, part_count(p, "beats") - earlier[p]));

    // latency with empty queues and the kill beat ahead
    measure_latency = 1'b1;
    link_beats = frags_accepted;
    worst_latency = 0;
    for (int k = 0; k < 16; k++) begin
      kill_queue.push_back(16'h0000);
      repeat (20) @(posedge clk);
      frag_queue.push_back(fragment(k, 5));
      repeat (20) @(posedge clk);
    end
    measure_latency = 1'b0;
    $display("stream: north port to partition port, worst %0d cycles", worst_latency);
    $display("FIGURE top_latency_cycles %0d", worst_latency);
    if (worst_latency > 8 || worst_latency == 0)
      fail($sformatf("latency %0d cycles", worst_latency));

    // tile map through the surface command: xshift 2 sends tx 0..3 to one partition
    write_ok(REG_TILE_MAP, 32'h0000_0002);
    command(CMD_SURFACE_BIT, 3000);
    for (int p = 0; p < 4; p++)
      earlier[p] = part_count(p, "beats");
    for (int k = 0; k < 40; k++) begin
      frag_queue.push_back(fragment(k % 4, 0));
      kill_queue.push_back(16'h0000);
    end
    repeat (300) @(posedge clk);
    if (part_count(0, "beats") - earlier[0] != 40)
      fail("tile map xshift 2 did not keep tiles 0 to 3 in partition 0");
  endtask

  // flush under traffic: the fragment port closes, the kill port stays open
  task automatic test_flush();
    longint accepted_at_write;
    int flushes [4];
    test_name = "flush";
    set_dirty(6);
    for (int p = 0; p < 4; p++)
      flushes[p] = part_count(p, "flushes");
    dut.u_part_nw.pop_period = 4;
    for (int k = 0; k < 400; k++)
      frag_queue.push_back(fragment(k % 64, 0));
    for (int k = 0; k < 410; k++)
      kill_queue.push_back(16'h00FF);
    repeat (100) @(posedge clk);
    u_memory.hold_bvalid = 1'b1;
    write_ok(REG_CMD, CMD_FLUSH_BIT);
    accepted_at_write = frags_accepted;
    repeat (200) @(posedge clk);
    window = 1'b1;
    repeat (600) @(posedge clk);
    window = 1'b0;
    if (frag_ready_high_in_window != 0)
      fail($sformatf("frag_ready high for %0d cycles during the flush", frag_ready_high_in_window));
    // the kill port stays open until its FIFO holds 16 beats for later fragments
    if (kills_accepted - frags_accepted != 16)
      fail($sformatf("kill port ran %0d beats ahead during the flush, expected 16",
                     kills_accepted - frags_accepted));
    expect_read(REG_STATUS, 32'h1F, 32'h01, "busy while B is held");
    u_memory.hold_bvalid = 1'b0;
    wait_not_busy(3000);
    for (int p = 0; p < 4; p++)
      if (part_count(p, "flushes") != flushes[p] + 1)
        fail($sformatf("partition %0d saw %0d flushes", p, part_count(p, "flushes") - flushes[p]));
    if (u_memory.b_queue.size() != 0)
      fail("flush reported done with write responses outstanding");
    repeat (2000) @(posedge clk);
    if (frag_queue.size() != 0)
      fail("traffic did not resume after the flush");
    dut.u_part_nw.pop_period = 1;
  endtask

  // BIST with every line dirty and fragments arriving
  task automatic test_bist(input bit with_fault);
    logic [31:0] cycles;
    logic [31:0] result;
    int flushes [4];
    test_name = with_fault ? "bist_fault" : "bist";
    set_dirty(32);
    if (with_fault) begin
      dut.u_part_se.stuck_bank = 2;
      dut.u_part_se.stuck_bit = 5;
      dut.u_part_se.stuck_value = 1'b1;
    end
    for (int p = 0; p < 4; p++)
      flushes[p] = part_count(p, "flushes");
    u_memory.write_latency = 30;
    for (int k = 0; k < 3000; k++) begin
      frag_queue.push_back(fragment(k % 64, k / 256));
      kill_queue.push_back(16'h0000);
    end
    repeat (300) @(posedge clk);
    write_ok(REG_CMD, CMD_BIST_BIT);
    kill_ready_low_in_window = 0;
    window = 1'b1;
    wait_not_busy(4000);
    window = 1'b0;
    if (kill_ready_low_in_window < 2560)
      fail($sformatf("kill port closed for %0d cycles only", kill_ready_low_in_window));
    read_ok(REG_BIST_CYCLES, cycles);
    read_ok(REG_BIST_RESULT, result);
    $display("%s: BIST_CYCLES %0d, BIST_RESULT %h", test_name, cycles, result);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles[15:0] < 2560 || cycles[15:0] > BIST_BUDGET)
      fail($sformatf("BIST_CYCLES %0d", cycles));
    for (int p = 0; p < 4; p++) begin
      if (part_count(p, "bist_ops") != 2560 * (with_fault ? 2 : 1))
        fail($sformatf("partition %0d saw %0d BIST operations", p, part_count(p, "bist_ops")));
      if (part_count(p, "flushes") != flushes[p] + 1)
        fail($sformatf("partition %0d not flushed earlier the BIST", p));
    end
    if (u_memory.writes < 128)
      fail($sformatf("only %0d lines written back earlier the BIST", u_memory.writes));
    if (with_fault) begin
      if (result != 32'h0000_4000)
        fail($sformatf("BIST_RESULT %h, expected 00004000", result));
      expect_read(REG_STATUS, 32'h1F, 32'h0C, "bist fail");
      if (tst_bist_done !== 1'b1 || tst_bist_fail !== 1'b1)
        fail("BIST pins do not show the failure");
    end else begin
      if (result != 32'h0)
        fail($sformatf("BIST_RESULT %h with clean banks", result));
      expect_read(REG_STATUS, 32'h1F, 32'h04, "bist done");
      if (tst_bist_done !== 1'b1 || tst_bist_fail !== 1'b0)
        fail("BIST pins wrong after a clean run");
    end
    repeat (1000) @(posedge clk);
    if (frag_queue.size() == 3000)
      fail("traffic did not resume after the BIST");
  endtask

  // stuck bit 5 at 1 in one bank of one partition stand-in, none elsewhere
  task automatic set_stuck(input int part, input int bank);
    dut.u_part_nw.stuck_bank = part == 0 ? bank : -1;
    dut.u_part_ne.stuck_bank = part == 1 ? bank : -1;
    dut.u_part_sw.stuck_bank = part == 2 ? bank : -1;
    dut.u_part_se.stuck_bank = part == 3 ? bank : -1;
    dut.u_part_nw.stuck_bit = 5;
    dut.u_part_ne.stuck_bit = 5;
    dut.u_part_sw.stuck_bit = 5;
    dut.u_part_se.stuck_bit = 5;
    dut.u_part_nw.stuck_value = 1'b1;
    dut.u_part_ne.stuck_value = 1'b1;
    dut.u_part_sw.stuck_value = 1'b1;
    dut.u_part_se.stuck_value = 1'b1;
  endtask

  // STATUS read back to back, a transfer every two pclk cycles, until busy
  // reads 0
  task automatic poll_until_idle(output logic [31:0] status, output int reads);
    reads = 0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= REG_STATUS;
    do begin
      apb_penable <= 1'b0;
      @(negedge pclk);
      apb_penable <= 1'b1;
      #0.1;
      if (!apb_pready || apb_pslverr)
        fail("STATUS read not answered in its access phase");
      status = apb_prdata;
      reads++;
      @(negedge pclk);
    end while (status[0] && reads < 1000);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // The end of a BIST run polled back to back from varied phases. The first
  // read with busy 0 must already show the result.
  task automatic test_bist_status();
    logic [31:0] status;
    logic [4:0] expected;
    int reads;
    bit with_fault;
    test_name = "bist_status";
    for (int run = 0; run < 16; run++) begin
      with_fault = (run / 2) % 2 == 1;
      expected = {1'b0, with_fault, 1'b1, 2'b00};
      pclk_shift_ns = 0.37;
      reset_all();
      set_stuck(1, with_fault ? 1 : -1);
      write_ok(REG_CMD, CMD_BIST_BIT);
      repeat (2400 + 7 * run) @(posedge clk);
      poll_until_idle(status, reads);
      if (reads < 2)
        fail($sformatf("run %0d: busy already 0 at the first read", run));
      if (status[4:0] != expected)
        fail($sformatf("run %0d: first STATUS read with busy 0 is %h (read %0d), expected %h", run, status, reads,
                       expected));
    end
    $display("bist_status: 16 runs polled to the end");
  endtask

  realtime ack_changed_at = 0.0;

  always @(posedge dut.ack_toggle or negedge dut.ack_toggle)
    if (rst_n)
      ack_changed_at = $realtime;

  // A finished run with two dirty lines and a stuck bit in u_part_sw bank 3,
  // so that its BIST_RESULT and BIST_CYCLES differ from the run under test.
  task automatic bist_before(output logic [31:0] result, output logic [31:0] cycles);
    set_dirty(2);
    set_stuck(2, 3);
    command(CMD_BIST_BIT, 4000);
    read_ok(REG_BIST_RESULT, result);
    read_ok(REG_BIST_CYCLES, cycles);
    if (result != 32'h0000_0800)
      fail($sformatf("earlier run: BIST_RESULT %h, expected 00000800", result));
  endtask

  task automatic start_bist(output realtime toggled_at);
    fork
      write_ok(REG_CMD, CMD_BIST_BIT);
      begin
        @(dut.cmd_toggle);
        toggled_at = $realtime;
      end
    join
  endtask

  // rst_n alone around the end of a BIST run with a stuck bit in u_part_ne
  // bank 1. Offsets count from the pclk edge after which the APB side holds
  // the core's answer in both flops of its synchronizer. The run must be
  // reported with its own results, or not at all.
  task automatic test_bist_reset();
    realtime toggled_at;
    realtime answer_delay;
    realtime answer_taken;
    realtime reset_at;
    real offsets [$];
    logic [31:0] before_result;
    logic [31:0] before_cycles;
    logic [31:0] own_result;
    logic [31:0] own_cycles;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] cycles;
    string label;
    int reported;
    int stopped;
    real first_reported;
    real last_stopped;
    test_name = "bist_reset";
    reported = 0;
    stopped = 0;
    first_reported = 1.0e6;
    last_stopped = -1.0e6;

    // reference run without a reset
    bist_before(before_result, before_cycles);
    set_stuck(1, 1);
    start_bist(toggled_at);
    wait_not_busy(4000);
    answer_delay = ack_changed_at - toggled_at;
    answer_taken = PCLK_NS * ($floor(answer_delay / PCLK_NS) + 2.0);
    read_ok(REG_BIST_RESULT, own_result);
    read_ok(REG_BIST_CYCLES, own_cycles);
    $display("bist_reset: answer %0.1f ns after the start toggle, BIST_RESULT %h, BIST_CYCLES %0d (earlier run %0d)",
             answer_delay, own_result, own_cycles, before_cycles);
    if (own_result != 32'h0000_0020)
      fail($sformatf("reference run: BIST_RESULT %h, expected 00000020", own_result));
    if (own_cycles < RUN_MIN_CYCLES || own_cycles > BIST_BUDGET)
      fail($sformatf("reference run: BIST_CYCLES %0d", own_cycles));
    if (before_cycles == own_cycles)
      fail("the earlier run is as long as the run under test");

    for (int k = 0; k <= 66; k++)
      offsets.push_back(-23.07 + 0.7 * k);
    offsets.push_back(0.4);
    offsets.push_back(0.5);
    offsets.push_back(2.0);
    offsets.push_back(5.0);
    offsets.push_back(8.0);

    foreach (offsets[k]) begin
      label = $sformatf("rst_n at %0.2f ns", offsets[k]);
      bist_before(before_result, before_cycles);
      set_stuck(1, 1);
      start_bist(toggled_at);
      reset_at = toggled_at + answer_taken + offsets[k];
      #(reset_at - $realtime);
      if (ack_changed_at > toggled_at && (ack_changed_at - toggled_at - answer_delay > 0.01
                                          || answer_delay - (ack_changed_at - toggled_at) > 0.01))
        fail($sformatf("%s: the run ended %0.1f ns after its start toggle, the reference %0.1f ns", label,
                       ack_changed_at - toggled_at, answer_delay));
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      do
        read_ok(REG_STATUS, status);
      while (status[1]);
      read_ok(REG_BIST_RESULT, result);
      read_ok(REG_BIST_CYCLES, cycles);
      if (status[2]) begin
        reported++;
        if (offsets[k] < first_reported)
          first_reported = offsets[k];
        if (status[4:0] != 5'h0C || result != own_result || cycles != own_cycles || cycles < RUN_MIN_CYCLES
            || tst_bist_done !== 1'b1 || tst_bist_fail !== 1'b1)
          fail($sformatf("%s: STATUS %h, BIST_RESULT %h, BIST_CYCLES %0d, pins %b%b, expected the run's own %h and %0d",
                         label, status, result, cycles, tst_bist_done, tst_bist_fail, own_result, own_cycles));
      end else begin
        stopped++;
        if (offsets[k] > last_stopped)
          last_stopped = offsets[k];
        if (status[4:0] != 5'h00 || result != before_result || cycles != before_cycles
            || tst_bist_done !== 1'b0 || tst_bist_fail !== 1'b0)
          fail($sformatf("%s: STATUS %h, BIST_RESULT %h, BIST_CYCLES %0d, pins %b%b, expected no result (%h and %0d)",
                         label, status, result, cycles, tst_bist_done, tst_bist_fail, before_result, before_cycles));
      end
    end
    $display("bist_reset: %0d offsets, %0d runs reported (from %0.2f ns), %0d stopped (up to %0.2f ns)",
             offsets.size(), reported, first_reported, stopped, last_stopped);
    if (reported == 0 || stopped == 0)
      fail("the offsets do not reach across the end of the run");
  endtask

  // A reset that falls close to a pclk edge can reach one flop of a pair at
  // that edge and the other a cycle later. The bench models this by putting
  // back the old value of one flop of each pair for a cycle. rst_n alone must
  // then leave the status as it was.
  task automatic reset_split(input bit keep_level, input logic [31:0] result, input logic [31:0] cycles);
    logic [31:0] data;
    if (dut.u_apb.ack_previous !== 1'b1 || dut.u_apb.err_echo !== 1'b1 || dut.u_apb.ack_level !== 1'b1)
      fail("both pairs must hold 1 before the reset");
    rst_n = 1'b0;
    @(posedge pclk);
    #0.1;
    if (keep_level) begin
      dut.u_apb.u_core_sync.data_out = 2'b11;
    end else begin
      dut.u_apb.ack_previous = 1'b1;
      dut.u_apb.err_echo = 1'b1;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    do
      read_ok(REG_STATUS, data);
    while (data[1]);
    if (data[4:0] != 5'h0C)
      fail($sformatf("split %0d: STATUS %h, expected 0C", keep_level, data));
    expect_read(REG_BIST_RESULT, '1, result, $sformatf("split %0d", keep_level));
    expect_read(REG_BIST_CYCLES, '1, cycles, $sformatf("split %0d", keep_level));
    if (tst_bist_done !== 1'b1 || tst_bist_fail !== 1'b1)
      fail($sformatf("split %0d: BIST pins %b%b", keep_level, tst_bist_done, tst_bist_fail));
  endtask

  task automatic test_reset_split();
    logic [31:0] result;
    logic [31:0] cycles;
    test_name = "reset_split";
    for (int round = 0; round < 2; round++) begin
      // three commands leave both toggles at 1, one write error the error toggle
      reset_all();
      command(CMD_INVALIDATE_BIT, 600);
      set_dirty(1);
      u_memory.error_next_write = 1'b1;
      command(CMD_FLUSH_BIT, 3000);
      expect_read(REG_STATUS, 32'h1F, 32'h10, "write error");
      write_ok(REG_STATUS, 32'h0000_0010);
      set_stuck(1, 1);
      command(CMD_BIST_BIT, 4000);
      read_ok(REG_BIST_RESULT, result);
      read_ok(REG_BIST_CYCLES, cycles);
      if (result != 32'h0000_0020 || cycles < RUN_MIN_CYCLES)
        fail($sformatf("BIST_RESULT %h, BIST_CYCLES %0d before the reset", result, cycles));
      reset_split(round == 1, result, cycles);
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "apb";
    reset_all();
    if (test == "apb") begin
      test_apb();
    end else if (test == "handshake") begin
      test_handshake();
    end else if (test == "stream") begin
      test_stream();
    end else if (test == "flush") begin
      test_flush();
    end else if (test == "bist") begin
      test_bist(1'b0);
    end else if (test == "bist_fault") begin
      test_bist(1'b0);
      test_bist(1'b1);
    end else if (test == "bist_status") begin
      test_bist_status();
    end else if (test == "bist_reset") begin
      test_bist_reset();
    end else if (test == "reset_split") begin
      test_reset_split();
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    for (int p = 0; p < 4; p++)
      if (part_count(p, "overflow") != 0)
        fail($sformatf("partition %0d queue overflowed", p));
    if (u_memory.violations != 0 || u_memory.protocol_errors != 0)
      fail("AXI memory saw a violation");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
