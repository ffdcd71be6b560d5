// Directed tests that look inside rop_top

`timescale 1ns / 1ps

module rop_directed_tb;

  import rop_tb_pkg::*;

  localparam int LATENCY_LIMIT = 24;
  localparam int BIST_BUDGET = 12_000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic frag_valid;
  logic frag_ready;
  logic [127:0] frag_data;
  logic kill_valid;
  logic kill_ready;
  logic [15:0] kill_mask;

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

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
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
    .tst_scan_in  (20'd0),
    .tst_scan_out (tst_scan_out),
    .tst_bist_done(tst_bist_done),
    .tst_bist_fail(tst_bist_fail)
  );

  stream_source #(.WIDTH(128)) u_fragments (
    .clk  (clk),
    .rst_n(rst_n),
    .valid(frag_valid),
    .ready(frag_ready),
    .data (frag_data)
  );

  stream_source #(.WIDTH(16)) u_kills (
    .clk  (clk),
    .rst_n(rst_n),
    .valid(kill_valid),
    .ready(kill_ready),
    .data (kill_mask)
  );

  axi_memory u_memory (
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

  apb_master u_apb (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  scoreboard reference;
  traffic generator;
  longint cycle = 0;
  longint fragments_accepted = 0;
  logic [127:0] fragment_log [$];
  longint fragment_numbers [$];
  logic [15:0] kill_log [$];

  // clocks at 1 GHz and 100 MHz, pclk edges on odd picoseconds
  always #0.5 clk = ~clk;

  initial begin
    #0.003;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // pairing into the reference, as in the top-level bench
  always @(posedge clk) begin
    if (rst_n) begin
      if (frag_valid && frag_ready) begin
        fragment_log.push_back(frag_data);
        fragment_numbers.push_back(fragments_accepted);
        fragments_accepted++;
      end
      if (kill_valid && kill_ready)
        kill_log.push_back(kill_mask);
      while (fragment_log.size() > 0 && kill_log.size() > 0)
        reference.apply(fragment_log.pop_front(), fragment_numbers.pop_front(), kill_log.pop_front());
    end
  end

  // Bank input flops of partition 0, seen after each edge: a read or a
  // write-back loaded at the previous edge.
  logic [3:0] bank_read;
  logic [3:0] bank_write;
  logic [7:0] bank_word [4];

  assign bank_read[0] = dut.u_part_nw.u_cache.g_bank[0].u_bank.chip_enable
                        && !dut.u_part_nw.u_cache.g_bank[0].u_bank.write_enable;
  assign bank_read[1] = dut.u_part_nw.u_cache.g_bank[1].u_bank.chip_enable
                        && !dut.u_part_nw.u_cache.g_bank[1].u_bank.write_enable;
  assign bank_read[2] = dut.u_part_nw.u_cache.g_bank[2].u_bank.chip_enable
                        && !dut.u_part_nw.u_cache.g_bank[2].u_bank.write_enable;
  assign bank_read[3] = dut.u_part_nw.u_cache.g_bank[3].u_bank.chip_enable
                        && !dut.u_part_nw.u_cache.g_bank[3].u_bank.write_enable;
  assign bank_write[0] = dut.u_part_nw.u_cache.g_bank[0].u_bank.chip_enable
                         && dut.u_part_nw.u_cache.g_bank[0].u_bank.write_enable;
  assign bank_write[1] = dut.u_part_nw.u_cache.g_bank[1].u_bank.chip_enable
                         && dut.u_part_nw.u_cache.g_bank[1].u_bank.write_enable;
  assign bank_write[2] = dut.u_part_nw.u_cache.g_bank[2].u_bank.chip_enable
                         && dut.u_part_nw.u_cache.g_bank[2].u_bank.write_enable;
  assign bank_write[3] = dut.u_part_nw.u_cache.g_bank[3].u_bank.chip_enable
                         && dut.u_part_nw.u_cache.g_bank[3].u_bank.write_enable;
  assign bank_word[0] = dut.u_part_nw.u_cache.g_bank[0].u_bank.macro_address;
  assign bank_word[1] = dut.u_part_nw.u_cache.g_bank[1].u_bank.macro_address;
  assign bank_word[2] = dut.u_part_nw.u_cache.g_bank[2].u_bank.macro_address;
  assign bank_word[3] = dut.u_part_nw.u_cache.g_bank[3].u_bank.macro_address;

  logic tracker_stalled;
  assign tracker_stalled = dut.u_part_nw.u_tracker.pending_valid && dut.u_part_nw.u_tracker.hazard != '0;

  // bank events of the current measurement, as edge numbers
  longint read_edge [4][$];
  longint write_edge [4][$];
  logic [7:0] read_word [4][$];
  logic [7:0] write_word [4][$];
  int stall_cycles = 0;
  bit recording = 1'b0;

  always @(posedge clk) begin
    if (recording) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          read_edge[b].push_back(cycle - 1);
          read_word[b].push_back(bank_word[b]);
        end
        if (bank_write[b]) begin
          write_edge[b].push_back(cycle - 1);
          write_word[b].push_back(bank_word[b]);
        end
      end
      if (tracker_stalled)
        stall_cycles++;
    end
  end

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  string test_name = "latency";

  // L2 write channels held while a read is open
  localparam int R_TIMEOUT = 2_000;

  bit write_hold = 1'b0;
  int reads_open = 0;
  int read_beats [4] = '{0, 0, 0, 0};
  int r_quiet = 0;
  longint rready_edge = 0;
  int held_cycles = 0;
  int victims_written [4] = '{0, 0, 0, 0};
  logic writes_held;

  // A read is open from ARVALID until its fourth R beat is taken. The hold
  // is forced onto the memory's own ready flops, so the memory and the unit
  // see the same handshakes. Once released, each flop keeps 0 until the
  // memory's next edge.
  assign writes_held = write_hold && (axi_arvalid || reads_open != 0);

  always @(writes_held) begin
    if (writes_held) begin
      force u_memory.awready = 1'b0;
      force u_memory.wready = 1'b0;
    end else begin
      release u_memory.awready;
      release u_memory.wready;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (writes_held && (axi_awvalid && axi_awready || axi_wvalid && axi_wready))
        fail($sformatf("write handshake at edge %0d with a read open", cycle));
      if (axi_rready)
        rready_edge = cycle;
      if (axi_arvalid && axi_arready)
        reads_open++;
      if (axi_rvalid && axi_rready) begin
        read_beats[axi_rid]++;
        if (read_beats[axi_rid] == 4) begin
          read_beats[axi_rid] = 0;
          reads_open--;
        end
      end
      if (writes_held && (axi_awvalid || axi_wvalid))
        held_cycles++;
      if (axi_awvalid && axi_awready)
        victims_written[axi_awid]++;

      // every open read must keep taking R beats
      if (write_hold && reads_open != 0 && !(axi_rvalid && axi_rready))
        r_quiet++;
      else
        r_quiet = 0;
      if (r_quiet == R_TIMEOUT) begin
        fail($sformatf("no R beat taken for %0d cycles with %0d reads open, RREADY last high at edge %0d, now %0d",
                       R_TIMEOUT, reads_open, rready_edge, cycle));
        $display("RVALID %b RID %0d AWVALID %b WVALID %b", axi_rvalid, axi_rid, axi_awvalid, axi_wvalid);
        $fatal(1, "%s: %0d failures", test_name, failures);
      end
    end
  end

  // An R beat may wait in the arbiter's R register only for a partition
  // that is taking fill beats (FILL, state code 7), since any other
  // partition's grant can depend on W beats.
  localparam logic [2:0] FILL_STATE = 3'd7;
  logic [3:0] part_filling;

  assign part_filling = {dut.u_part_se.u_line.state == FILL_STATE, dut.u_part_sw.u_line.state == FILL_STATE,
                         dut.u_part_ne.u_line.state == FILL_STATE, dut.u_part_nw.u_line.state == FILL_STATE};

  always @(posedge clk) begin
    if (rst_n && dut.u_arbiter.rst_n) begin
      if (dut.u_arbiter.r_holding && !dut.u_arbiter.r_move && !part_filling[dut.u_arbiter.r_id_q])
        fail($sformatf("R beat of partition %0d waits at edge %0d while that partition is not filling",
                       dut.u_arbiter.r_id_q, cycle));
      if (dut.u_arbiter.hold_push && dut.u_arbiter.hold_count == 3'd4 && !dut.u_arbiter.hold_pop)
        fail($sformatf("hold buffer written while full at edge %0d", cycle));
      for (int p = 0; p < 4; p++)
        if (dut.u_arbiter.fill_credit[p] > 2'd1)
          fail($sformatf("partition %0d holds %0d fill credits at edge %0d", p, dut.u_arbiter.fill_credit[p], cycle));
    end
  end

  // The L2 answers reads after 2 cycles and writes 1 cycle after the last W
  // beat, and holds AWREADY and WREADY low while a read is open.
  task automatic start_write_hold();
    u_memory.fixed_read_latency = 2;
    u_memory.fixed_write_latency = 1;
    held_cycles = 0;
    foreach (victims_written[p])
      victims_written[p] = 0;
    write_hold = 1'b1;
  endtask

  function automatic bit unit_idle();
    return u_fragments.backlog() == 0 && u_kills.backlog() == 0 && dut.distributor_idle
           && dut.ctl_idle == 4'hf && dut.hazard_empty && u_memory.idle();
  endfunction

  task automatic wait_idle(input string label, input int limit);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = unit_idle() ? quiet + 1 : 0;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: not idle after %0d cycles", label, limit));
        $fatal(1, "%s: %0d failures", test_name, failures);
      end
    end
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int ticket;
    logic aborted;
    ticket = u_apb.submit(write, address, data);
    wait (u_apb.completed > ticket);
    u_apb.take(ticket, read_data, error, aborted);
  endtask

  task automatic command(input logic [31:0] code);
    logic [31:0] status;
    logic error;
    transfer(1'b1, REG_CMD, code, status, error);
    if (error)
      fail($sformatf("command 0x%0h refused", code));
    repeat (2000) begin
      transfer(1'b0, REG_STATUS, '0, status, error);
      if (!status[STATUS_BUSY])
        return;
    end
    fail($sformatf("command 0x%0h never finished", code));
  endtask

  task automatic wait_quiet();
    while (u_fragments.backlog() > 0 || u_kills.backlog() > 0)
      @(posedge clk);
    repeat (200)
      @(posedge clk);
  endtask

  // Start recording, send one beat with its kill beat already waiting, and
  // return the edge at which the fragment was taken.
  task automatic measure_beat(input int x, input int y, output longint accepted_edge);
    longint count_before;
    for (int b = 0; b < 4; b++) begin
      read_edge[b].delete();
      write_edge[b].delete();
      read_word[b].delete();
      write_word[b].delete();
    end
    stall_cycles = 0;
    u_fragments.paused = 1'b1;
    generator.send_full(x, y);
    repeat (4)
      @(posedge clk);
    recording = 1'b1;
    count_before = fragments_accepted;
    u_fragments.paused = 1'b0;
    while (fragments_accepted == count_before)
      @(posedge clk);
    accepted_edge = cycle - 1;
    repeat (100)
      @(posedge clk);
    recording = 1'b0;
  endtask

  // the word of pixel (x, y) in its bank, slot aside
  function automatic logic [2:0] word_low(input int x, input int y);
    return {2'(y % 4), 1'(x / 4 % 2)};
  endfunction

  // Hit latency: from the edge that takes the fragment to the edge that
  // loads the bank's input flops with each pixel's read, on a resident line
  // with empty queues and no tracker match.
  task automatic test_latency();
    int worst;
    worst = 0;
    for (int k = 0; k < 8; k++) begin
      longint accepted_edge;
      int x;
      int y;
      x = 2 * (k % 4);
      y = k % 4;
      measure_beat(x, y, accepted_edge);
      for (int i = 0; i < 2; i++) begin
        int bank;
        int latency;
        bank = (x + i) % 4;
        if (read_edge[bank].size() != 1) begin
          fail($sformatf("pixel (%0d, %0d): %0d reads in bank %0d, expected 1", x + i, y, read_edge[bank].size(),
                         bank));
          continue;
        end
        if (read_word[bank][0][2:0] != word_low(x + i, y))
          fail($sformatf("pixel (%0d, %0d) read word 0x%02h", x + i, y, read_word[bank][0]));
        latency = int'(read_edge[bank][0] - accepted_edge);
        $display("pixel (%0d, %0d): bank %0d read loaded %0d cycles after the fragment was taken", x + i, y, bank,
                 latency);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("hit latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
  endtask

  // Two beats to the same pair back to back: the second read of each pixel
  // must wait in the tracker until the first result is written back. Two
  // beats to different pairs of the same banks show no stall.
  task automatic test_tracker();
    longint accepted_edge;
    u_fragments.paused = 1'b1;
    generator.send_full(2, 1);
    generator.send_full(2, 1);
    measure_beat(4, 3, accepted_edge);
    for (int i = 0; i < 2; i++) begin
      int bank;
      bank = 2 + i;
      if (read_edge[bank].size() != 2 || write_edge[bank].size() != 2) begin
        fail($sformatf("bank %0d: %0d reads and %0d writes, expected 2 of each", bank, read_edge[bank].size(),
                       write_edge[bank].size()));
        continue;
      end
      $display("same pixel in bank %0d: reads at edges %0d and %0d, first write-back at %0d", bank,
               read_edge[bank][0], read_edge[bank][1], write_edge[bank][0]);
      if (read_word[bank][1] != read_word[bank][0] || write_word[bank][0] != read_word[bank][0])
        fail($sformatf("bank %0d: the two reads and the write-back are not one word", bank));
      if (read_edge[bank][1] <= write_edge[bank][0])
        fail($sformatf("bank %0d: second read at %0d before the first write-back at %0d", bank,
                       read_edge[bank][1], write_edge[bank][0]));
    end
    if (write_edge[2].size() > 0 && read_edge[2].size() > 0) begin
      int latency;
      latency = int'(write_edge[2][0] - read_edge[2][0]);
      $display("FIGURE read_to_write_cycles %0d", latency);
      if (latency % 2 == 0 || latency > 32)
        fail($sformatf("read-to-write latency %0d, must be odd and at most 32", latency));
    end
    $display("tracker held a pixel on an address match for %0d cycles", stall_cycles);
    if (stall_cycles == 0)
      fail("the tracker never held a pixel on an address match");

    // control: different pairs in the same banks follow at the pixel rate
    u_fragments.paused = 1'b1;
    generator.send_full(2, 2);
    generator.send_full(6, 2);
    measure_beat(2, 0, accepted_edge);
    if (stall_cycles != 0)
      fail($sformatf("the tracker held a pixel %0d cycles without an address match", stall_cycles));
    if (read_edge[2].size() != 3) begin
      fail($sformatf("bank 2: %0d reads, expected 3", read_edge[2].size()));
    end else begin
      $display("different pixels in bank 2: reads at edges %0d, %0d and %0d", read_edge[2][0], read_edge[2][1],
               read_edge[2][2]);
      if (read_edge[2][1] - read_edge[2][0] > 8 || read_edge[2][2] - read_edge[2][1] > 8)
        fail("reads of different pixels were held");
    end
  endtask

  // A stuck bit in one macro: BIST must flag that macro alone.
  task automatic test_bist_fault();
    logic [31:0] data;
    logic error;
    dut.u_part_sw.u_cache.g_bank[1].u_bank.u_sram.u_macro.stuck_bit = 17;
    dut.u_part_sw.u_cache.g_bank[1].u_bank.u_sram.u_macro.stuck_addr = 77;
    dut.u_part_sw.u_cache.g_bank[1].u_bank.u_sram.u_macro.stuck_value = 1'b1;
    command(CMD_BIST);
    transfer(1'b0, REG_BIST_RESULT, '0, data, error);
    $display("BIST_RESULT 0x%04h", data);
    if (data != 32'h0000_0200)
      fail($sformatf("BIST_RESULT 0x%08h, expected bank 1 of partition 2 alone (0x200)", data));
    transfer(1'b0, REG_STATUS, '0, data, error);
    if (data[4:0] != 5'b01100)
      fail($sformatf("STATUS 0x%02h, expected bist_done and bist_fail", data[4:0]));
    repeat (4)
      @(posedge pclk);
    if (tst_bist_done !== 1'b1 || tst_bist_fail !== 1'b1)
      fail($sformatf("BIST pins done %b fail %b", tst_bist_done, tst_bist_fail));
    dut.u_part_sw.u_cache.g_bank[1].u_bank.u_sram.u_macro.stuck_bit = -1;
    command(CMD_BIST);
    transfer(1'b0, REG_STATUS, '0, data, error);
    if (data[4:0] != 5'b00100)
      fail($sformatf("STATUS 0x%02h after a clean run, expected bist_done alone", data[4:0]));
  endtask


  // Worst case of the BIST run: all 128 lines dirty, then as many beats as
  // the unit takes, each to a new tile of partition 0 over a dirty victim,
  // with the L2 answering reads after +bist_read_latency cycles (default
  // 140) and writes +bist_write_latency cycles after the last W beat
  // (default 10).
  task automatic test_bist_time();
    surface_t surface;
    logic [31:0] data;
    logic error;
    int read_latency;
    int write_latency;
    int offered;
    int quiet;
    longint accepted_before;
    if (!$value$plusargs("bist_read_latency=%d", read_latency))
      read_latency = 140;
    if (!$value$plusargs("bist_write_latency=%d", write_latency))
      write_latency = 10;
    surface = make_surface();
    surface.pitch = 64;
    reference.surface = surface;
    reference.add_region(surface, 64, 8);
    transfer(1'b1, REG_SURF_PITCH, 32'd64, data, error);
    command(CMD_SURFACE);

    // every line of the cache dirty
    for (int ty = 0; ty < 8; ty++)
      for (int tx = 0; tx < 16; tx++)
        generator.send_full(tx * 8, ty * 4);
    wait_quiet();
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = (dut.ctl_idle == 4'hf && dut.distributor_idle) ? quiet + 1 : 0;
    end

    // misses onto dirty victims until the unit stops taking beats
    u_memory.fixed_read_latency = read_latency;
    u_memory.fixed_write_latency = write_latency;
    accepted_before = fragments_accepted;
    offered = 0;
    for (int ty = 0; ty < 8 && offered < 48; ty++)
      for (int tx = 16; tx < 64 && offered < 48; tx++)
        if (partition_of(surface, tx, ty) == 0) begin
          generator.send_full(tx * 8, ty * 4);
          offered++;
        end
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = frag_ready ? 0 : quiet + 1;
    end
    $display("beats taken before the BIST start: %0d of %0d", fragments_accepted - accepted_before, offered);
    if (fragments_accepted - accepted_before < 40)
      fail($sformatf("only %0d beats waiting, the case needs at least 40", fragments_accepted - accepted_before));

    command(CMD_BIST);
    transfer(1'b0, REG_BIST_CYCLES, '0, data, error);
    $display("FIGURE bist_cycles_worst %0d (L2 read latency %0d, write latency %0d)", data[15:0], read_latency,
             write_latency);
    if (data[15:0] >= BIST_BUDGET)
      fail($sformatf("BIST_CYCLES %0d at a read latency of %0d, budget %0d", data[15:0], read_latency, BIST_BUDGET));
    transfer(1'b0, REG_STATUS, '0, data, error);
    if (data[4:0] != 5'b00100)
      fail($sformatf("STATUS 0x%02h, expected bist_done alone", data[4:0]));
    u_memory.fixed_read_latency = -1;
    u_memory.fixed_write_latency = -1;
  endtask

  // A surface of 64-tile rows at its own base, through a surface command
  task automatic new_surface(input int rows);
    surface_t surface;
    logic [31:0] data;
    logic error;
    surface = make_surface();
    surface.base = 40'h00_7000_0000;
    surface.pitch = 64;
    reference.surface = surface;
    reference.add_region(surface, 64, rows);
    transfer(1'b1, REG_SURF_BASE_LO, {surface.base[31:7], 7'd0}, data, error);
    transfer(1'b1, REG_SURF_BASE_HI, {24'd0, surface.base[39:32]}, data, error);
    transfer(1'b1, REG_SURF_PITCH, 32'd64, data, error);
    transfer(1'b1, REG_TILE_MAP, 32'd0, data, error);
    command(CMD_SURFACE);
  endtask

  // Both partitions 0 and 1 full of dirty lines, then a miss in each, a
  // cycle apart, while the L2 holds its write channels during reads. Each
  // miss evicts a dirty victim, and both fills must complete before the
  // victims can be written.
  // BIST worst case with beats waiting in every partition: all 128 lines
  // dirty, then new tiles in turn to partitions 1 to 3 and the rest to
  // partition 0, until the unit stops taking beats (24 for each of 1 to 3,
  // 42 for partition 0). Each miss finds a dirty victim.
  task automatic test_bist_spread();
    surface_t surface;
    logic [31:0] data;
    logic error;
    int read_latency;
    int write_latency;
    int offered;
    int quiet;
    int next_tile [4];
    longint accepted_before;
    if (!$value$plusargs("bist_read_latency=%d", read_latency))
      read_latency = 140;
    if (!$value$plusargs("bist_write_latency=%d", write_latency))
      write_latency = 10;
    foreach (next_tile[p])
      next_tile[p] = 0;
    surface = make_surface();
    surface.pitch = 64;
    reference.surface = surface;
    reference.add_region(surface, 64, 16);
    transfer(1'b1, REG_SURF_PITCH, 32'd64, data, error);
    command(CMD_SURFACE);

    for (int ty = 0; ty < 8; ty++)
      for (int tx = 0; tx < 16; tx++)
        generator.send_full(tx * 8, ty * 4);
    wait_quiet();
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = (dut.ctl_idle == 4'hf && dut.distributor_idle) ? quiet + 1 : 0;
    end

    // rows 8 to 15 hold no line yet
    u_memory.fixed_read_latency = read_latency;
    u_memory.fixed_write_latency = write_latency;
    accepted_before = fragments_accepted;
    offered = 0;
    for (int k = 0; k < 160; k++) begin
      int p;
      int tx;
      int ty;
      p = k < 96 ? k % 4 : 0;
      do begin
        ty = 8 + next_tile[p] / 64;
        tx = next_tile[p] % 64;
        next_tile[p]++;
      end while (partition_of(surface, tx, ty) != p);
      generator.send_full(tx * 8, ty * 4);
      offered++;
    end
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = frag_ready ? 0 : quiet + 1;
    end
    $display("beats taken before the BIST start: %0d of %0d", fragments_accepted - accepted_before, offered);

    command(CMD_BIST);
    transfer(1'b0, REG_BIST_CYCLES, '0, data, error);
    $display("FIGURE bist_cycles_spread %0d (L2 read latency %0d, write latency %0d)", data[15:0], read_latency,
             write_latency);
    if (data[15:0] >= BIST_BUDGET)
      fail($sformatf("BIST_CYCLES %0d at a read latency of %0d, budget %0d", data[15:0], read_latency, BIST_BUDGET));
    u_memory.fixed_read_latency = -1;
    u_memory.fixed_write_latency = -1;
  endtask

  task automatic test_write_hold();
    int reads_before;
    int writes_before;
    longint accepted_before;
    longint accepted_edge [2];
    new_surface(3);

    reads_before = u_memory.reads;
    writes_before = u_memory.writes;
    for (int ty = 0; ty < 2; ty++)
      for (int tx = 0; tx < 64; tx++)
        if (partition_of(reference.surface, tx, ty) < 2)
          generator.send(tx * 8, ty * 4, 4'(generator.below(16)), 8'hFF, 8'hFF, 16'h0000);
    wait_idle("64 lines of partitions 0 and 1", 20_000);
    if (u_memory.reads - reads_before != 64 || u_memory.writes - writes_before != 0)
      fail($sformatf("%0d reads and %0d writes for 64 new lines, expected 64 and 0", u_memory.reads - reads_before,
                     u_memory.writes - writes_before));

    start_write_hold();
    reads_before = u_memory.reads;
    writes_before = u_memory.writes;
    u_fragments.paused = 1'b1;
    generator.send(0, 8, 4'(generator.below(16)), 8'hFF, 8'hFF, 16'h0000);
    generator.send(8, 8, 4'(generator.below(16)), 8'hFF, 8'hFF, 16'h0000);
    repeat (4)
      @(posedge clk);
    accepted_before = fragments_accepted;
    u_fragments.paused = 1'b0;
    for (int k = 0; k < 2; k++) begin
      while (fragments_accepted == accepted_before + k)
        @(posedge clk);
      accepted_edge[k] = cycle - 1;
    end
    if (accepted_edge[1] != accepted_edge[0] + 1)
      fail($sformatf("beats taken at edges %0d and %0d, not in consecutive cycles", accepted_edge[0],
                     accepted_edge[1]));

    wait_idle("misses under the write hold", 5_000);
    $display("reads %0d, writes %0d, write handshakes held back for %0d cycles", u_memory.reads - reads_before,
             u_memory.writes - writes_before, held_cycles);
    if (u_memory.reads - reads_before != 2 || u_memory.writes - writes_before != 2)
      fail($sformatf("%0d reads and %0d writes for two misses onto dirty victims, expected 2 and 2",
                     u_memory.reads - reads_before, u_memory.writes - writes_before));
  endtask

  // Runs of random beats over 64 x 16 tiles, fully or partly covered, under
  // the same write hold. With 256 tiles per partition against 32 lines, most
  // runs miss onto a dirty victim in every partition.
  task automatic test_write_hold_random();
    localparam int RUNS = 600;
    int beats;
    int reads_before;
    new_surface(16);
    start_write_hold();
    reads_before = u_memory.reads;
    beats = 0;
    for (int run = 0; run < RUNS; run++) begin
      int tx;
      int ty;
      int length;
      int start;
      tx = generator.below(64);
      ty = generator.below(16);
      length = 1 + generator.below(8);
      start = generator.below(16);
      for (int k = 0; k < length; k++) begin
        int position;
        logic [7:0] coverage [2];
        position = (start + k) % 16;
        foreach (coverage[i])
          coverage[i] = generator.below(2) == 0 ? 8'hFF : 8'(generator.below(255) + 1);
        generator.send(tx * 8 + 2 * (position % 4), ty * 4 + position / 4, 4'(generator.below(16)), coverage[0],
                       coverage[1], 16'h0000);
      end
      beats += length;
    end
    wait_idle("random beats under the write hold", 100_000);
    $display("%0d beats, %0d reads, victims written by partition %0d %0d %0d %0d", beats,
             u_memory.reads - reads_before, victims_written[0], victims_written[1], victims_written[2],
             victims_written[3]);
    $display("write handshakes held back for %0d cycles", held_cycles);
    foreach (victims_written[p])
      if (victims_written[p] < 20)
        fail($sformatf("partition %0d wrote %0d victims, the case needs at least 20", p, victims_written[p]));
    if (held_cycles == 0)
      fail("the L2 never held a write back");
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    void'($value$plusargs("test=%s", test_name));
    reference = new(u_memory.store);
    generator = new(64'd99, u_fragments.queue, u_kills.queue);
    // The L2 model draws its stalls and latencies from random_state through
    // inout arguments. Without a seed() call Verilator keeps returning the
    // draw of its initial value, so every stall knob either stalls every
    // cycle or never.
    u_memory.seed(64'd7);

    #10.002;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10)
      @(posedge pclk);

    // one surface, tile (0, 0) made resident in partition 0
    reference.surface = make_surface();
    reference.add_region(reference.surface, 4, 2);
    transfer(1'b1, REG_SURF_BASE_LO, {reference.surface.base[31:7], 7'd0}, data, error);
    transfer(1'b1, REG_SURF_BASE_HI, {24'd0, reference.surface.base[39:32]}, data, error);
    transfer(1'b1, REG_SURF_PITCH, 32'(reference.surface.pitch), data, error);
    command(CMD_SURFACE);
    generator.tile(0, 0, 1'b1);
    wait_quiet();

    case (test_name)
      "latency": test_latency();
      "tracker": test_tracker();
      "bist_fault": test_bist_fault();
      "bist_time": test_bist_time();
      "bist_spread": test_bist_spread();
      "write_hold": test_write_hold();
      "write_hold_random": test_write_hold_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // results must still be right
    wait_quiet();
    command(CMD_FLUSH);
    if (reference.check_exact(test_name) != 0 || error_count != 0)
      fail("memory differs from the reference");
    if (failures != 0)
      $fatal(1, "%s: %0d failures", test_name, failures);
    $display("%s passed", test_name);
    $finish;
  end

  function automatic surface_t make_surface();
    surface_t value;
    value.base = 40'h00_5000_0000;
    value.pitch = 4;
    value.xshift = 0;
    value.yshift = 0;
    return value;
  endfunction

  initial begin
    #200us;
    $fatal(1, "watchdog");
  end

endmodule
