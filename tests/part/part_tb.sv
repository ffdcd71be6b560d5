// Directed tests of one partition, selected with +test=NAME

`timescale 1ns / 1ps

module part_tb;
  import rop_pkg::*;

  localparam int READ_PERIOD = BLEND_II < 2 ? 2 : BLEND_II;
  localparam int HIT_LATENCY_LIMIT = 14;

  logic clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [LINK_W-1:0] in_data = '0;
  logic in_credit;
  logic fill_req_valid;
  logic fill_req_ready = 1'b0;
  logic [TILE_W-1:0] fill_req_tile;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [AXI_DATA_W-1:0] fill_data = '0;
  logic evict_valid;
  logic evict_ready = 1'b0;
  logic [TILE_W-1:0] evict_tile;
  logic [EVICT_W-1:0] evict_data;
  logic [3:0] evict_mask;
  logic evict_last;
  logic ctl_cmd_valid = 1'b0;
  logic [1:0] ctl_cmd = '0;
  logic ctl_cmd_done;
  logic ctl_idle;
  logic bist_en = 1'b0;
  logic bist_ce = 1'b0;
  logic bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_wdata = 1'b0;
  logic bist_cmp = 1'b0;
  logic bist_exp = 1'b0;
  logic bist_clr = 1'b0;
  logic [3:0] bist_fail;
  logic [3:0] scan_out;

  always #0.5 clk = ~clk;

  rop_part dut (
    .clk           (clk),
    .ctl_rst_n     (ctl_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_credit     (in_credit),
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
    .ctl_cmd_valid (ctl_cmd_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_cmd_done  (ctl_cmd_done),
    .ctl_idle      (ctl_idle),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clr      (bist_clr),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // bookkeeping
  int errors = 0;
  string test_name;
  int unsigned now;

  always @(posedge clk) begin
    now <= now + 1;
  end

  initial begin
    now = 0;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0d] %s", now, message);
  endtask

  // pixel key = {tile, y, x}
  function automatic int unsigned pixel_key(int unsigned tile, int p);
    return (tile << 5) | p;
  endfunction

  bit [31:0] memory [int unsigned];
  bit [31:0] truth [int unsigned];
  bit dirty [int unsigned];
  int inflight [int unsigned];
  int unsigned touched_tiles [$];
  bit corrupt_fill = 1'b0;

  function automatic void touch(int unsigned tile);
    if (!memory.exists(pixel_key(tile, 0))) begin
      for (int p = 0; p < 32; p++) begin
        memory[pixel_key(tile, p)] = (tile * 32'h9E37_79B1) ^ (p * 32'h0101_0107) ^ 32'h5A5A_1234;
        truth[pixel_key(tile, p)] = memory[pixel_key(tile, p)];
        dirty[pixel_key(tile, p)] = 1'b0;
      end
      touched_tiles.push_back(tile);
    end
  endfunction

  // distributor model
  typedef struct packed {
    bit [31:0] key;
    bit [31:0] color;
    bit [3:0] count;
    bit [3:0] mode;
  } pixel_t;

  link_beat_t send_queue [$];
  pixel_t expected [$];
  int credits;
  bit send_enable = 1'b1;

  task automatic send_beat(int unsigned tile, int xq, int yr, bit [31:0] color0, int count0,
                           bit [31:0] color1, int count1, int mode);
    link_beat_t beat;
    touch(tile);
    beat.tx = tile[TX_W-1:0];
    beat.ty = tile[TILE_W-1:TX_W];
    beat.yr = 2'(yr);
    beat.xq = 2'(xq);
    beat.mode = 4'(mode);
    beat.count0 = 4'(count0);
    beat.count1 = 4'(count1);
    beat.color0 = color0;
    beat.color1 = color1;
    send_queue.push_back(beat);
    if (count0 != 0) begin
      expected.push_back('{pixel_key(tile, yr * 8 + xq * 2), color0, 4'(count0), 4'(mode)});
    end
    if (count1 != 0) begin
      expected.push_back('{pixel_key(tile, yr * 8 + xq * 2 + 1), color1, 4'(count1), 4'(mode)});
    end
  endtask

  always @(posedge clk) begin
    if (!ctl_rst_n) begin
      credits = QUEUE_DEPTH;
      in_valid <= 1'b0;
    end else begin
      if (in_credit) begin
        credits++;
      end
      if (credits > QUEUE_DEPTH) begin
        fail("more credits returned than beats sent");
      end
      if (send_enable && send_queue.size() != 0 && credits > 0) begin
        in_valid <= 1'b1;
        in_data <= send_queue.pop_front();
        credits--;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // arbiter and memory model
  typedef struct packed {
    bit [31:0] tile;
    bit [31:0] ready_at;
    bit [31:0] beat;
  } fill_job_t;

  fill_job_t fill_jobs [$];
  int fill_latency = 12;
  int fill_grants = 0;
  int fill_requests = 0;
  int unsigned fill_beat_edges [$];
  int evict_grant_limit = 4;
  int evict_grants_out = 0;
  int evict_transfer = 0;
  int unsigned evict_line_tile;
  int unsigned evicted_tiles [$];
  int unsigned evict_first_edge [$];
  bit request_granted = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    fill_req_ready <= 1'b0;
    evict_ready <= 1'b0;
    if (!ctl_rst_n) begin
      fill_jobs.delete();
      fill_grants = 0;
      evict_grants_out = 0;
      evict_transfer = 0;
      request_granted = 1'b0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      // request grant
      if (!request_granted && fill_jobs.size() == 0) begin
        fill_req_ready <= 1'b1;
        request_granted = 1'b1;
      end
      if (fill_req_valid) begin
        if (!request_granted) begin
          fail("fill request without a grant");
        end
        touch(fill_req_tile);
        fill_jobs.push_back('{fill_req_tile, now + fill_latency, 0});
        fill_requests++;
        request_granted = 1'b0;
        for (int i = 0; i < evicted_tiles.size(); i++) begin
          if (evicted_tiles[i] == fill_req_tile && evict_transfer != 0) begin
            fail("fill request while an evict line is incomplete");
          end
        end
      end

      // fill beats, one per grant, sent as soon as the grant is seen
      if (fill_ready) begin
        fill_grants++;
        if (fill_grants > 1) begin
          fail("more than one fill beat granted at a time");
        end
      end
      if (fill_jobs.size() != 0 && now >= fill_jobs[0].ready_at && fill_grants > 0) begin
        logic [AXI_DATA_W-1:0] data;
        for (int x = 0; x < 8; x++) begin
          data[32*x +: 32] = memory[pixel_key(fill_jobs[0].tile, fill_jobs[0].beat * 8 + x)];
        end
        if (corrupt_fill && fill_jobs[0].beat == 1) begin
          data[37] = !data[37];
        end
        fill_valid <= 1'b1;
        fill_data <= data;
        fill_grants--;
        fill_beat_edges.push_back(now);
        fill_jobs[0].beat++;
        if (fill_jobs[0].beat == 4) begin
          void'(fill_jobs.pop_front());
        end
      end

      // evict grants and transfers
      if (evict_valid) begin
        evict_grants_out--;
        if (evict_transfer == 0) begin
          evict_line_tile = evict_tile;
          evict_first_edge.push_back(now);
        end else if (evict_tile != evict_line_tile) begin
          fail($sformatf("evict tile changed within a line: %h", evict_tile));
        end
        if (evict_last != (evict_transfer == 7)) begin
          fail($sformatf("evict_last %0d on transfer %0d", evict_last, evict_transfer));
        end
        for (int j = 0; j < 4; j++) begin
          int unsigned key;
          key = pixel_key(evict_tile, evict_transfer * 4 + j);
          touch(evict_tile);
          if (evict_mask[j] != dirty[key]) begin
            fail($sformatf("evict mask tile %h pixel %0d: got %0d expected %0d", evict_tile,
                           evict_transfer * 4 + j, evict_mask[j], dirty[key]));
          end
          if (evict_mask[j]) begin
            if (evict_data[32*j +: 32] != truth[key]) begin
              fail($sformatf("evict data tile %h pixel %0d: got %h expected %h", evict_tile,
                             evict_transfer * 4 + j, evict_data[32*j +: 32], truth[key]));
            end
            memory[key] = evict_data[32*j +: 32];
            dirty[key] = 1'b0;
          end
        end
        evict_transfer = (evict_transfer + 1) % 8;
        if (evict_transfer == 0) begin
          evicted_tiles.push_back(evict_line_tile);
        end
      end
      if (evict_grants_out < 0) begin
        fail("evict transfer without a grant");
      end
      if (evict_grants_out < evict_grant_limit) begin
        evict_ready <= 1'b1;
        evict_grants_out++;
      end
    end
  end

  // blend monitor
  typedef struct packed {
    bit [31:0] key;
    logic [3:0] tag;
  } flight_t;

  flight_t flight [$];

  always @(posedge clk) begin
    if (ctl_rst_n && dut.u_blend.out_valid) begin
      if (flight.size() == 0) begin
        fail("blend result with nothing in flight");
      end else begin
        flight_t done;
        done = flight.pop_front();
        if (dut.u_blend.out_tag != done.tag) begin
          fail("blend result tag out of order");
        end
        truth[done.key] = dut.u_blend.out_color;
        dirty[done.key] = 1'b1;
        inflight[done.key]--;
      end
    end
    if (ctl_rst_n && dut.u_blend.in_valid) begin
      if (expected.size() == 0) begin
        fail("blend input with no pixel expected");
      end else begin
        pixel_t pixel;
        pixel = expected.pop_front();
        if (dut.u_blend.in_src != pixel.color || dut.u_blend.in_count != pixel.count
            || dut.u_blend.in_mode != pixel.mode) begin
          fail($sformatf("blend input src %h count %0d mode %0d, expected %h %0d %0d",
                         dut.u_blend.in_src, dut.u_blend.in_count, dut.u_blend.in_mode,
                         pixel.color, pixel.count, pixel.mode));
        end
        if (dut.u_blend.in_dst != truth[pixel.key]) begin
          fail($sformatf("blend dst for tile %h pixel %0d: got %h expected %h", pixel.key >> 5,
                         pixel.key & 31, dut.u_blend.in_dst, truth[pixel.key]));
        end
        if (inflight.exists(pixel.key) && inflight[pixel.key] != 0) begin
          fail($sformatf("pixel %h entered the blend with an older blend in flight", pixel.key));
        end
        if (!inflight.exists(pixel.key)) begin
          inflight[pixel.key] = 0;
        end
        inflight[pixel.key]++;
        flight.push_back('{pixel.key, dut.u_blend.in_tag});
      end
    end
  end

  // bank slot monitor
  int port_holds = 0;
  int unsigned issue_edges [$];
  int unsigned write_edges [$];
  int unsigned victim_edge;
  bit victim_drained;

  always @(posedge clk) begin
    if (ctl_rst_n) begin
      if (dut.u_tracker.issue && dut.u_tracker.write_valid) begin
        fail("blend read and write-back in the same cycle");
      end
      if (dut.u_line.line_access && (dut.u_tracker.issue || dut.u_tracker.write_valid)) begin
        fail("line access during blend traffic");
      end
      if (dut.u_tracker.issue) begin
        issue_edges.push_back(now);
      end
      if (dut.u_in.beat_valid && !dut.u_in.beat_write) begin
        port_holds++;
      end
      if (dut.u_tracker.write_valid) begin
        write_edges.push_back(now);
      end
      // state 1 is the miss drain
      if (dut.u_line.state == 3'd1 && dut.u_line.drained) begin
        victim_edge = now;
        victim_drained = dut.u_tracker.empty && !dut.u_tracker.pending_valid;
      end
    end
  end

  // bank contents against the scoreboard
  function automatic logic [31:0] bank_word(int bank, int word);
    case (bank)
      0: return dut.u_cache.g_bank[0].u_bank.u_sram.u_macro.mem[word];
      1: return dut.u_cache.g_bank[1].u_bank.u_sram.u_macro.mem[word];
      2: return dut.u_cache.g_bank[2].u_bank.u_sram.u_macro.mem[word];
      default: return dut.u_cache.g_bank[3].u_bank.u_sram.u_macro.mem[word];
    endcase
  endfunction

  task automatic check_banks();
    int lines = 0;
    for (int s = 0; s < LINES; s++) begin
      if (dut.u_tags.valid[s]) begin
        int unsigned tile;
        tile = dut.u_tags.tag[s];
        lines++;
        for (int p = 0; p < 32; p++) begin
          int x;
          int y;
          int word;
          logic [31:0] stored;
          x = p % 8;
          y = p / 8;
          word = s * 8 + y * 2 + x / 4;
          stored = bank_word(x % 4, word);
          if (!truth.exists(pixel_key(tile, p))) begin
            fail($sformatf("line %0d holds tile %h that was never sent", s, tile));
            break;
          end
          if (stored !== truth[pixel_key(tile, p)]) begin
            fail($sformatf("bank %0d word %0d (tile %h pixel %0d): %h expected %h", x % 4, word,
                           tile, p, stored, truth[pixel_key(tile, p)]));
          end
        end
      end
    end
    $display("bank check: %0d resident lines compared", lines);
  endtask

  function automatic int resident_slot(int unsigned tile);
    for (int s = 0; s < LINES; s++) begin
      if (dut.u_tags.valid[s] && dut.u_tags.tag[s] == tile) begin
        return s;
      end
    end
    return -1;
  endfunction

  // sequencing helpers
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 4) begin
      @(posedge clk);
      waited++;
      if (ctl_idle && send_queue.size() == 0 && fill_jobs.size() == 0 && !in_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        fail("timeout waiting for the partition to go idle");
        return;
      end
    end
  endtask

  task automatic command(logic [1:0] code, output int unsigned done_edge);
    int waited = 0;
    @(posedge clk);
    ctl_cmd_valid <= 1'b1;
    ctl_cmd <= code;
    @(posedge clk);
    ctl_cmd_valid <= 1'b0;
    while (!ctl_cmd_done) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("timeout waiting for ctl_cmd_done");
        return;
      end
    end
    done_edge = now;
  endtask

  task automatic reset_partition();
    ctl_rst_n <= 1'b0;
    cycles(8);
    ctl_rst_n <= 1'b1;
    cycles(2);
  endtask

  // fills one line by sending a beat with every pixel of one pair covered
  task automatic make_resident(int unsigned tile);
    send_beat(tile, 0, 0, 32'h8040_2010 ^ tile, 8, 32'h0408_1020 ^ tile, 5, 0);
  endtask

  // tests
  function automatic int unsigned part_tile(int n);
    return 32'h100 + n * 5 + ((n % 3) << 11);
  endfunction

  task automatic test_hit_writeback();
    int unsigned start;
    int unsigned edge_sent;
    int latency;
    int unsigned done_edge;

    for (int t = 0; t < 3; t++) begin
      make_resident(part_tile(t));
    end
    wait_idle();

    // every pixel of three lines, with single-pixel and empty beats in between
    for (int t = 0; t < 3; t++) begin
      for (int yr = 0; yr < 4; yr++) begin
        for (int xq = 0; xq < 4; xq++) begin
          send_beat(part_tile(t), xq, yr, $urandom, 1 + (xq + yr) % 8, $urandom, 8 - yr, (t * 7 + xq) % 16);
        end
      end
      send_beat(part_tile(t), 1, 2, $urandom, 0, $urandom, 3, 9);
      send_beat(part_tile(t), 2, 3, $urandom, 6, $urandom, 0, 12);
      send_beat(part_tile(t), 3, 1, $urandom, 0, $urandom, 0, 1);
    end
    wait_idle();
    if (fill_requests != 3) begin
      fail($sformatf("%0d fill requests, expected 3", fill_requests));
    end
    check_banks();

    // hit latency with an empty queue and no hazard
    start = issue_edges.size();
    send_beat(part_tile(1), 2, 1, 32'h1234_5678, 8, 32'h9ABC_DEF0, 8, 0);
    @(posedge clk);
    while (!in_valid) begin
      @(posedge clk);
    end
    edge_sent = now;
    wait_idle();
    if (issue_edges.size() != start + 2) begin
      fail("latency beat did not issue two reads");
    end else begin
      // Both edges are counted where the signal is sampled, so the cycles
      // from in_valid to the bank flop load are the difference plus one.
      latency = issue_edges[start] - edge_sent + 1;
      $display("hit latency: in_valid in cycle 0, bank input flops loaded at the end of cycle %0d (%0d cycles)",
               latency - 1, latency);
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("hit latency %0d over %0d", latency, HIT_LATENCY_LIMIT));
      end
    end
    check_banks();

    // write everything back and compare the memory image
    command(CMD_FLUSH, done_edge);
    wait_idle();
    foreach (touched_tiles[i]) begin
      for (int p = 0; p < 32; p++) begin
        if (memory[pixel_key(touched_tiles[i], p)] != truth[pixel_key(touched_tiles[i], p)]) begin
          fail($sformatf("memory tile %h pixel %0d not written back", touched_tiles[i], p));
        end
      end
    end
  endtask

  task automatic test_sustained();
    int pixels;
    int gaps = 0;
    int first;
    int unsigned span;
    int unsigned start;

    for (int t = 0; t < 4; t++) begin
      make_resident(part_tile(t));
    end
    wait_idle();

    start = issue_edges.size();
    for (int n = 0; n < 512; n++) begin
      int t;
      int pair;
      t = n % 4;
      pair = (n / 4) % 16;
      send_beat(part_tile(t), pair % 4, pair / 4, $urandom, 8, $urandom, 4, n % 16);
    end
    wait_idle();
    pixels = issue_edges.size() - start;
    if (pixels != 1024) begin
      fail($sformatf("%0d reads for 1024 pixels", pixels));
    end

    // skip the pipeline fill at the start
    first = start + 4;
    for (int i = first + 1; i < issue_edges.size(); i++) begin
      if (issue_edges[i] - issue_edges[i-1] != READ_PERIOD) begin
        gaps++;
        if (gaps < 5) begin
          fail($sformatf("read %0d came %0d cycles after the previous one", i - start,
                         issue_edges[i] - issue_edges[i-1]));
        end
      end
    end
    span = issue_edges[issue_edges.size() - 1] - issue_edges[first];
    $display("sustained: %0d reads in %0d cycles, %0d irregular gaps, one pixel every %0.3f cycles",
             issue_edges.size() - 1 - first, span, gaps, real'(span) / (issue_edges.size() - 1 - first));
    $display("sustained: the 24th beat waited in the port register for %0d cycles", port_holds);
    if (port_holds == 0) begin
      fail("the queue never filled, so the port register slot was not exercised");
    end
    check_banks();
  endtask

  task automatic test_hazard();
    int unsigned tile;
    int unsigned first_write;
    int unsigned second_issue;
    int start_issue;
    int start_write;
    int stall;

    tile = part_tile(7);
    make_resident(tile);
    wait_idle();

    // two beats to the same pair back to back
    start_issue = issue_edges.size();
    start_write = write_edges.size();
    send_beat(tile, 1, 2, 32'h11223344, 8, 32'h55667788, 8, 3);
    send_beat(tile, 1, 2, 32'h99AABBCC, 4, 32'hDDEEFF00, 2, 5);
    wait_idle();
    if (issue_edges.size() != start_issue + 4 || write_edges.size() != start_write + 4) begin
      fail("hazard beats did not make four reads and four writes");
    end else begin
      first_write = write_edges[start_write];
      second_issue = issue_edges[start_issue + 2];
      stall = second_issue - issue_edges[start_issue + 1];
      $display("hazard: read at %0d, write-back at %0d (L = %0d), same pixel read at %0d, read waited %0d cycles (%0d without the hazard)",
               issue_edges[start_issue], first_write, first_write - issue_edges[start_issue], second_issue, stall,
               READ_PERIOD);
      if ((first_write - issue_edges[start_issue]) % READ_PERIOD == 0 || first_write - issue_edges[start_issue] > 32) begin
        fail("read-to-write latency lands in a read slot or exceeds 32 cycles");
      end
      if (second_issue <= first_write) begin
        fail("same-pixel read issued before the older write-back");
      end
      if (issue_edges[start_issue + 3] <= write_edges[start_write + 1]) begin
        fail("second pixel read issued before its older write-back");
      end
    end

    // the same pixel four times through single-pixel beats, with another pixel in between
    for (int i = 0; i < 4; i++) begin
      send_beat(tile, 3, 3, $urandom, 0, $urandom, 1 + i, i);
      send_beat(tile, 0, 0, $urandom, 8, $urandom, 0, 0);
    end
    wait_idle();
    check_banks();
  endtask

  task automatic test_miss_after_hit();
    int unsigned first_tile;
    int unsigned new_tile;
    int slot;
    int write_mark;
    int unsigned hit_write;
    int evicts_before;

    // every line resident and dirty, slot 0 is next under the pointer
    for (int t = 0; t < LINES; t++) begin
      make_resident(part_tile(t));
    end
    wait_idle();
    first_tile = part_tile(0);
    slot = resident_slot(first_tile);
    if (slot != 0 || dut.u_tags.round_robin != 0 || dut.u_tags.valid != '1) begin
      fail("setup did not fill every line with the first tile in slot 0");
    end

    // hit on the victim line, then a miss on the next beat
    new_tile = part_tile(40);
    write_mark = write_edges.size();
    evicts_before = evicted_tiles.size();
    send_enable = 1'b0;
    send_beat(first_tile, 3, 3, 32'hCAFE_F00D, 8, 32'h0BAD_BEEF, 7, 6);
    send_beat(new_tile, 0, 1, 32'h1357_9BDF, 8, 32'h2468_ACE0, 8, 2);
    @(posedge clk);
    send_enable = 1'b1;
    wait_idle();

    if (evicted_tiles.size() != evicts_before + 1 || evicted_tiles[evicts_before] != first_tile) begin
      fail("the line just hit was not the one evicted");
    end
    if (write_edges.size() < write_mark + 2) begin
      fail("hit write-backs missing");
    end else begin
      hit_write = write_edges[write_mark + 1];
      $display("miss after hit: last hit write-back at %0d, victim chosen at %0d, first evict read at %0d",
               hit_write, victim_edge, evict_first_edge[evict_first_edge.size() - 1]);
      if (victim_edge <= hit_write || !victim_drained) begin
        fail("victim chosen before the tracker drained");
      end
    end
    if (resident_slot(new_tile) != 0) begin
      fail("new tile not installed in slot 0");
    end
    check_banks();
  endtask

  task automatic test_fill_pacing();
    int start;

    fill_latency = 30;
    start = fill_beat_edges.size();
    make_resident(part_tile(3));
    make_resident(part_tile(4));
    wait_idle();
    if (fill_beat_edges.size() != start + 8) begin
      fail("fill beats missing");
    end
    for (int i = start + 1; i < fill_beat_edges.size(); i++) begin
      if ((i - start) % 4 != 0 && fill_beat_edges[i] - fill_beat_edges[i-1] < 2) begin
        fail($sformatf("fill beats %0d cycle apart", fill_beat_edges[i] - fill_beat_edges[i-1]));
      end
    end
    for (int i = start + 1; i < fill_beat_edges.size(); i++) begin
      $display("fill pacing: beat %0d of its line %0d cycles after the previous one", (i - start) % 4,
               fill_beat_edges[i] - fill_beat_edges[i-1]);
    end
    check_banks();
  endtask

  task automatic test_flush();
    int unsigned done_edge;
    int evicts_before;
    int dirty_lines = 0;
    int unsigned dirty_tiles [$];

    for (int t = 0; t < 6; t++) begin
      make_resident(part_tile(t));
    end
    wait_idle();
    command(CMD_FLUSH, done_edge);
    wait_idle();

    // lines 0 to 4 dirty again with different masks, line 5 stays clean
    for (int t = 0; t < 5; t++) begin
      for (int n = 0; n <= t * 3; n++) begin
        send_beat(part_tile(t), n % 4, (n / 4) % 4, $urandom, 8, $urandom, n % 2 * 6, 0);
      end
    end
    wait_idle();
    foreach (touched_tiles[i]) begin
      for (int p = 0; p < 32; p++) begin
        if (dirty[pixel_key(touched_tiles[i], p)]) begin
          dirty_tiles.push_back(touched_tiles[i]);
          dirty_lines++;
          break;
        end
      end
    end
    if (dirty_lines != 5) begin
      fail($sformatf("setup left %0d dirty lines, expected 5", dirty_lines));
    end

    evicts_before = evicted_tiles.size();
    command(CMD_FLUSH, done_edge);
    if (evicted_tiles.size() - evicts_before != dirty_lines) begin
      fail($sformatf("flush evicted %0d lines, %0d were dirty", evicted_tiles.size() - evicts_before, dirty_lines));
    end
    if (evict_transfer != 0) begin
      fail("ctl_cmd_done before the last evict transfer");
    end
    foreach (dirty_tiles[i]) begin
      bit found = 1'b0;
      for (int j = evicts_before; j < evicted_tiles.size(); j++) begin
        found |= evicted_tiles[j] == dirty_tiles[i];
      end
      if (!found) begin
        fail($sformatf("dirty tile %h not flushed", dirty_tiles[i]));
      end
    end
    foreach (touched_tiles[i]) begin
      for (int p = 0; p < 32; p++) begin
        if (memory[pixel_key(touched_tiles[i], p)] != truth[pixel_key(touched_tiles[i], p)]) begin
          fail($sformatf("memory tile %h pixel %0d stale after flush", touched_tiles[i], p));
        end
      end
    end
    $display("flush: %0d dirty lines written back, done at %0d", dirty_lines, done_edge);

    // a second flush finds nothing, and the lines stay resident
    evicts_before = evicted_tiles.size();
    command(CMD_FLUSH, done_edge);
    if (evicted_tiles.size() != evicts_before) begin
      fail("second flush wrote back clean lines");
    end
    begin
      int requests;
      requests = fill_requests;
      send_beat(part_tile(2), 1, 1, $urandom, 8, $urandom, 8, 4);
      wait_idle();
      if (fill_requests != requests) begin
        fail("line missed after a flush");
      end
    end
    check_banks();
  endtask

  task automatic test_invalidate();
    int unsigned done_edge;
    int evicts_before;
    int requests;

    for (int t = 0; t < 4; t++) begin
      make_resident(part_tile(t));
      send_beat(part_tile(t), 2, 2, $urandom, 8, $urandom, 8, 0);
    end
    wait_idle();
    evicts_before = evicted_tiles.size();
    command(CMD_INVALIDATE, done_edge);
    if (evicted_tiles.size() != evicts_before) begin
      fail("invalidate wrote back dirty lines");
    end
    if (dut.u_tags.valid != '0) begin
      fail("valid bits left after invalidate");
    end

    // the dirty data is gone, every tile refills from memory
    foreach (touched_tiles[i]) begin
      for (int p = 0; p < 32; p++) begin
        truth[pixel_key(touched_tiles[i], p)] = memory[pixel_key(touched_tiles[i], p)];
        dirty[pixel_key(touched_tiles[i], p)] = 1'b0;
      end
    end
    requests = fill_requests;
    for (int t = 0; t < 4; t++) begin
      send_beat(part_tile(t), 2, 2, $urandom, 8, $urandom, 8, 0);
    end
    wait_idle();
    if (fill_requests != requests + 4) begin
      fail($sformatf("%0d refills after invalidate, expected 4", fill_requests - requests));
    end
    check_banks();
  endtask

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  task automatic bist_op(bit write, int address, bit value);
    @(posedge clk);
    bist_ce <= 1'b1;
    bist_we <= write;
    bist_addr <= 8'(address);
    bist_wdata <= value;
    bist_cmp <= !write;
    bist_exp <= value;
  endtask

  task automatic march();
    for (int a = 0; a < 256; a++) begin
      bist_op(1, a, 0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(0, a, 0);
      bist_op(1, a, 1);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(0, a, 1);
      bist_op(1, a, 0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(0, a, 0);
      bist_op(1, a, 1);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(0, a, 1);
      bist_op(1, a, 0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(0, a, 0);
    end
    @(posedge clk);
    bist_ce <= 1'b0;
    bist_cmp <= 1'b0;
    cycles(8);
  endtask

  task automatic test_bist();
    wait_idle();
    @(posedge clk);
    bist_en <= 1'b1;
    cycles(2);
    march();
    $display("bist: clean run bist_fail=%b", bist_fail);
    if (bist_fail != 4'b0000) begin
      fail("March C- failed on fault-free banks");
    end

    dut.u_cache.g_bank[2].u_bank.u_sram.u_macro.stuck_bit = 5;
    dut.u_cache.g_bank[2].u_bank.u_sram.u_macro.stuck_addr = 17;
    dut.u_cache.g_bank[2].u_bank.u_sram.u_macro.stuck_value = 1'b1;
    march();
    $display("bist: bank 2 bit 5 of word 17 stuck at 1, bist_fail=%b", bist_fail);
    if (bist_fail != 4'b0100) begin
      fail("stuck bit not reported on exactly bank 2");
    end

    @(posedge clk);
    bist_clr <= 1'b1;
    @(posedge clk);
    bist_clr <= 1'b0;
    cycles(4);
    if (bist_fail != 4'b0000) begin
      fail("bist_clr did not clear the fail flags");
    end

    dut.u_cache.g_bank[2].u_bank.u_sram.u_macro.stuck_bit = -1;
    dut.u_cache.g_bank[0].u_bank.u_sram.u_macro.stuck_bit = 30;
    dut.u_cache.g_bank[0].u_bank.u_sram.u_macro.stuck_addr = 200;
    dut.u_cache.g_bank[0].u_bank.u_sram.u_macro.stuck_value = 1'b0;
    march();
    $display("bist: bank 0 bit 30 of word 200 stuck at 0, bist_fail=%b", bist_fail);
    if (bist_fail != 4'b0001) begin
      fail("stuck bit not reported on exactly bank 0");
    end
    @(posedge clk);
    bist_en <= 1'b0;
    cycles(4);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hit_writeback";
    end
    corrupt_fill = $test$plusargs("corrupt_fill");
    reset_partition();

    case (test_name)
      "hit_writeback": test_hit_writeback();
      "sustained": test_sustained();
      "hazard": test_hazard();
      "miss_after_hit": test_miss_after_hit();
      "fill_pacing": test_fill_pacing();
      "flush": test_flush();
      "invalidate": test_invalidate();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (expected.size() != 0 || flight.size() != 0) begin
      fail($sformatf("%0d pixels never blended, %0d still in flight", expected.size(), flight.size()));
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL %s (watchdog)", test_name);
    $finish;
  end

endmodule
