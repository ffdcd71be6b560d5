// Unit test of the AXI arbiter

`timescale 1ns / 1ps

module tb_arbiter;

  import rop_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic [39:7] base;
  logic [11:0] pitch;

  logic [3:0] fill_req_valid;
  logic [3:0] fill_req_ready;
  logic [3:0][22:0] fill_req_tile;
  logic [3:0] fill_valid;
  logic [3:0] fill_ready;
  logic [255:0] fill_data;
  logic [3:0] evict_valid;
  logic [3:0] evict_ready;
  logic [3:0][22:0] evict_tile;
  logic [3:0][127:0] evict_data;
  logic [3:0][3:0] evict_mask;
  logic [3:0] evict_last;

  logic awvalid;
  logic awready;
  logic [1:0] awid;
  logic [39:0] awaddr;
  logic [7:0] awlen;
  logic [2:0] awsize;
  logic [1:0] awburst;
  logic wvalid;
  logic wready;
  logic [255:0] wdata;
  logic [31:0] wstrb;
  logic wlast;
  logic bvalid;
  logic bready;
  logic [1:0] bid;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [1:0] arid;
  logic [39:0] araddr;
  logic [7:0] arlen;
  logic [2:0] arsize;
  logic [1:0] arburst;
  logic rvalid;
  logic rready;
  logic [1:0] rid;
  logic [255:0] rdata;
  logic [1:0] rresp;
  logic rlast;
  logic hazard_empty;
  logic axi_error;

  int errors = 0;
  int error_pulses = 0;
  longint cycle = 0;
  string test_name;

  rop_axi_arbiter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .surface_base  (base),
    .surface_pitch (pitch),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile (fill_req_tile),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid),
    .evict_ready   (evict_ready),
    .evict_tile    (evict_tile),
    .evict_data    (evict_data),
    .evict_mask    (evict_mask),
    .evict_last    (evict_last),
    .axi_awvalid   (awvalid),
    .axi_awready   (awready),
    .axi_awid      (awid),
    .axi_awaddr    (awaddr),
    .axi_awlen     (awlen),
    .axi_awsize    (awsize),
    .axi_awburst   (awburst),
    .axi_wvalid    (wvalid),
    .axi_wready    (wready),
    .axi_wdata     (wdata),
    .axi_wstrb     (wstrb),
    .axi_wlast     (wlast),
    .axi_bvalid    (bvalid),
    .axi_bready    (bready),
    .axi_bid       (bid),
    .axi_bresp     (bresp),
    .axi_arvalid   (arvalid),
    .axi_arready   (arready),
    .axi_arid      (arid),
    .axi_araddr    (araddr),
    .axi_arlen     (arlen),
    .axi_arsize    (arsize),
    .axi_arburst   (arburst),
    .axi_rvalid    (rvalid),
    .axi_rready    (rready),
    .axi_rid       (rid),
    .axi_rdata     (rdata),
    .axi_rresp     (rresp),
    .axi_rlast     (rlast),
    .hazard_empty  (hazard_empty),
    .axi_error     (axi_error)
  );

  axi_slave u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .awvalid(awvalid),
    .awready(awready),
    .awid   (awid),
    .awaddr (awaddr),
    .awlen  (awlen),
    .awsize (awsize),
    .awburst(awburst),
    .wvalid (wvalid),
    .wready (wready),
    .wdata  (wdata),
    .wstrb  (wstrb),
    .wlast  (wlast),
    .bvalid (bvalid),
    .bready (bready),
    .bid    (bid),
    .bresp  (bresp),
    .arvalid(arvalid),
    .arready(arready),
    .arid   (arid),
    .araddr (araddr),
    .arlen  (arlen),
    .arsize (arsize),
    .arburst(arburst),
    .rvalid (rvalid),
    .rready (rready),
    .rid    (rid),
    .rdata  (rdata),
    .rresp  (rresp),
    .rlast  (rlast)
  );

  for (genvar p = 0; p < 4; p++) begin : g_part
    link_model u_link (
      .clk           (clk),
      .rst_n         (rst_n),
      .fill_req_valid(fill_req_valid[p]),
      .fill_req_ready(fill_req_ready[p]),
      .fill_req_tile (fill_req_tile[p]),
      .fill_valid    (fill_valid[p]),
      .fill_ready    (fill_ready[p]),
      .fill_data     (fill_data),
      .evict_valid   (evict_valid[p]),
      .evict_ready   (evict_ready[p]),
      .evict_tile    (evict_tile[p]),
      .evict_data    (evict_data[p]),
      .evict_mask    (evict_mask[p]),
      .evict_last    (evict_last[p])
    );
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s: %s", cycle, test_name, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n && axi_error)
      error_pulses++;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic logic [39:0] line_address(input logic [22:0] tile);
    return {base, 7'd0} + 40'((longint'(tile[22:11]) * longint'(pitch) + longint'(tile[10:0])) * 128);
  endfunction

  function automatic bit all_idle();
    return g_part[0].u_link.idle() && g_part[1].u_link.idle() && g_part[2].u_link.idle()
           && g_part[3].u_link.idle();
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((!all_idle() || !hazard_empty) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("links did not go idle");
    repeat (20) @(posedge clk);
  endtask

  // the model's view of a line after an evict with its masks
  function automatic logic [255:0] expected_beat(input logic [22:0] tile, input int row,
                                                 input logic [255:0] previous, input logic [3:0] seed);
    logic [255:0] word;
    word = previous;
    for (int half = 0; half < 2; half++) begin
      int k;
      logic [127:0] data;
      logic [3:0] mask;
      k = 2 * row + half;
      data = {4{tile[7:0], 8'(k), 16'(seed)}} ^ {4{32'hA5A5_0000}};
      mask = 4'(seed + 4'(k)) | 4'b1000;
      for (int pixel = 0; pixel < 4; pixel++)
        if (mask[pixel])
          word[128*half + 32*pixel +: 32] = data[32*pixel +: 32];
    end
    return word;
  endfunction

  function automatic logic [255:0] pattern(input logic [39:0] addr, input int beat);
    return {8{addr[31:0] ^ 32'(beat * 32'h1111_0000)}};
  endfunction

  // Evict X with AWREADY held low, then refill X at once. The read must wait
  // for the write response.
  task automatic test_hazard();
    logic [22:0] tile;
    test_name = "hazard";
    for (int round = 0; round < 4; round++) begin
      int p;
      p = round;
      tile = {12'(100 + round), 11'(3 + 4 * round)};
      if (round % 2 == 0)
        u_memory.hold_awready = 1'b1;
      else
        u_memory.hold_bvalid = 1'b1;
      case (p)
        0: g_part[0].u_link.evict_line(tile, 4'(round));
        1: g_part[1].u_link.evict_line(tile, 4'(round));
        2: g_part[2].u_link.evict_line(tile, 4'(round));
        default: g_part[3].u_link.evict_line(tile, 4'(round));
      endcase
      repeat (60) @(posedge clk);
      case (p)
        0: g_part[0].u_link.request_fill(tile);
        1: g_part[1].u_link.request_fill(tile);
        2: g_part[2].u_link.request_fill(tile);
        default: g_part[3].u_link.request_fill(tile);
      endcase
      repeat (300) @(posedge clk);
      if (u_memory.ar_cycle.exists(line_address(tile)))
        fail($sformatf("read of tile %h sent while its write was held", tile));
      u_memory.hold_awready = 1'b0;
      u_memory.hold_bvalid = 1'b0;
      wait_idle(2000);
      if (!u_memory.ar_cycle.exists(line_address(tile)) || !u_memory.b_cycle.exists(line_address(tile)))
        fail("refill or write missing");
      else if (u_memory.ar_cycle[line_address(tile)] <= u_memory.b_cycle[line_address(tile)])
        fail("read sent before the write response");
      for (int row = 0; row < 4; row++) begin
        logic [255:0] got;
        logic [255:0] expected;
        case (p)
          0: got = g_part[0].u_link.beat_of(tile, row);
          1: got = g_part[1].u_link.beat_of(tile, row);
          2: got = g_part[2].u_link.beat_of(tile, row);
          default: got = g_part[3].u_link.beat_of(tile, row);
        endcase
        expected = expected_beat(tile, row, pattern(line_address(tile), row), 4'(round));
        if (got !== expected)
          fail($sformatf("refill row %0d of tile %h does not hold the evicted data", row, tile));
      end
    end
    if (u_memory.violations != 0)
      fail($sformatf("%0d read-after-write violations at the memory", u_memory.violations));
  endtask

  // Bursts back to back into all four partitions, each taking a beat every
  // few cycles on its own grant.
  task automatic test_bursts();
    int rounds;
    test_name = "bursts";
    rounds = 6;
    u_memory.r_gap_percent = 0;
    u_memory.read_latency = 2;
    for (int round = 0; round < rounds; round++) begin
      g_part[0].u_link.request_fill({12'(round), 11'(0)});
      g_part[1].u_link.request_fill({12'(round), 11'(1)});
      g_part[2].u_link.request_fill({12'(round), 11'(2)});
      g_part[3].u_link.request_fill({12'(round), 11'(3)});
    end
    wait_idle(20000);
    for (int p = 0; p < 4; p++) begin
      int done;
      int link_errors;
      case (p)
        0: begin done = g_part[0].u_link.fills_done; link_errors = g_part[0].u_link.errors; end
        1: begin done = g_part[1].u_link.fills_done; link_errors = g_part[1].u_link.errors; end
        2: begin done = g_part[2].u_link.fills_done; link_errors = g_part[2].u_link.errors; end
        default: begin done = g_part[3].u_link.fills_done; link_errors = g_part[3].u_link.errors; end
      endcase
      if (done != rounds)
        fail($sformatf("partition %0d finished %0d fills, expected %0d", p, done, rounds));
      if (link_errors != 0)
        fail($sformatf("partition %0d got a fill beat without a grant", p));
    end
    for (int round = 0; round < rounds; round++)
      for (int p = 0; p < 4; p++)
        for (int row = 0; row < 4; row++) begin
          logic [22:0] tile;
          logic [255:0] got;
          tile = {12'(round), 11'(p)};
          case (p)
            0: got = g_part[0].u_link.beat_of(tile, row);
            1: got = g_part[1].u_link.beat_of(tile, row);
            2: got = g_part[2].u_link.beat_of(tile, row);
            default: got = g_part[3].u_link.beat_of(tile, row);
          endcase
          if (got !== pattern(line_address(tile), row))
            fail($sformatf("tile %h row %0d arrived wrong", tile, row));
        end
    if (u_memory.r_stall_cycles == 0)
      fail("RREADY never held a beat back, so the pacing was not exercised");
    $display("bursts: %0d beats, RVALID held by RREADY for %0d cycles", u_memory.r_beats, u_memory.r_stall_cycles);
  endtask

  // All four ask at once, again and again: read and write addresses must go
  // round in turn.
  task automatic test_round_robin();
    test_name = "round_robin";
    u_memory.ar_order.delete();
    u_memory.aw_order.delete();
    u_memory.hold_arready = 1'b1;
    u_memory.hold_awready = 1'b1;
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 4; p++) begin
        case (p)
          0: begin
            g_part[0].u_link.request_fill({12'(40 + round), 11'(p)});
            g_part[0].u_link.evict_line({12'(80 + round), 11'(p)}, 4'(p));
          end
          1: begin
            g_part[1].u_link.request_fill({12'(40 + round), 11'(p)});
            g_part[1].u_link.evict_line({12'(80 + round), 11'(p)}, 4'(p));
          end
          2: begin
            g_part[2].u_link.request_fill({12'(40 + round), 11'(p)});
            g_part[2].u_link.evict_line({12'(80 + round), 11'(p)}, 4'(p));
          end
          default: begin
            g_part[3].u_link.request_fill({12'(40 + round), 11'(p)});
            g_part[3].u_link.evict_line({12'(80 + round), 11'(p)}, 4'(p));
          end
        endcase
      end
    repeat (100) @(posedge clk);
    u_memory.hold_arready = 1'b0;
    u_memory.hold_awready = 1'b0;
    wait_idle(20000);
    for (int k = 0; k + 3 < u_memory.ar_order.size() && k < 12; k += 4) begin
      logic [3:0] seen;
      seen = '0;
      for (int j = 0; j < 4; j++)
        seen[u_memory.ar_order[k + j]] = 1'b1;
      if (seen != 4'hf)
        fail($sformatf("reads %0d to %0d are not one per partition", k, k + 3));
    end
    for (int k = 0; k + 3 < u_memory.aw_order.size(); k += 4) begin
      logic [3:0] seen;
      seen = '0;
      for (int j = 0; j < 4; j++)
        seen[u_memory.aw_order[k + j]] = 1'b1;
      if (seen != 4'hf)
        fail($sformatf("writes %0d to %0d are not one per partition", k, k + 3));
    end
    if (u_memory.ar_order.size() != 16 || u_memory.aw_order.size() != 16)
      fail($sformatf("%0d reads and %0d writes, expected 16 each", u_memory.ar_order.size(),
                     u_memory.aw_order.size()));
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 4; p++)
        for (int row = 0; row < 4; row++) begin
          logic [22:0] tile;
          logic [39:0] key;
          tile = {12'(80 + round), 11'(p)};
          key = line_address(tile) + 40'(32 * row);
          if (!u_memory.memory.exists(key) || u_memory.memory[key] !== expected_beat(tile, row,
              pattern(line_address(tile), row), 4'(p)))
            fail($sformatf("line of tile %h row %0d written wrong", tile, row));
        end
  endtask

  // write and read errors reach the error output
  task automatic test_errors();
    int previous;
    test_name = "errors";
    previous = error_pulses;
    u_memory.error_next_write = 1'b1;
    g_part[1].u_link.evict_line({12'd7, 11'd1}, 4'd3);
    wait_idle(2000);
    if (error_pulses != previous + 1)
      fail("SLVERR on B not reported");
    previous = error_pulses;
    u_memory.error_next_read = 1'b1;
    g_part[2].u_link.request_fill({12'd9, 11'd2});
    wait_idle(2000);
    if (error_pulses == previous)
      fail("SLVERR on R not reported");
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "hazard";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    base = 33'h1_4B52_0003 ^ 33'(seed);
    pitch = 12'(37 + 1000 * seed);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (test == "hazard")
      test_hazard();
    else if (test == "bursts")
      test_bursts();
    else if (test == "round_robin")
      test_round_robin();
    else if (test == "errors")
      test_errors();
    else
      fail($sformatf("unknown test %s", test));
    if (u_memory.protocol_errors != 0)
      fail($sformatf("%0d AXI protocol errors", u_memory.protocol_errors));
    if (test != "errors" && error_pulses != 0)
      fail("error output pulsed without an error response");
    for (int p = 0; p < 4; p++) begin
      int link_errors;
      case (p)
        0: link_errors = g_part[0].u_link.errors;
        1: link_errors = g_part[1].u_link.errors;
        2: link_errors = g_part[2].u_link.errors;
        default: link_errors = g_part[3].u_link.errors;
      endcase
      if (link_errors != 0)
        fail($sformatf("partition %0d link errors %0d", p, link_errors));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
