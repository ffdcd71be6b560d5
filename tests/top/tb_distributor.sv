// Unit test of the fragment path from the ports to the partition links

`timescale 1ns / 1ps

module tb_distributor;

  import rop_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic frag_valid = 1'b0;
  logic frag_ready;
  logic [127:0] frag_data = '0;
  logic kill_valid = 1'b0;
  logic kill_ready;
  logic [15:0] kill_mask = '0;
  logic frag_open = 1'b1;
  logic kill_open = 1'b1;
  logic [2:0] xshift = '0;
  logic [2:0] yshift = '0;

  logic frag_head_valid;
  logic [110:0] frag_head;
  logic kill_head_valid;
  logic [15:0] kill_head;
  logic pop;
  logic frag_idle;
  logic [3:0] in_valid;
  logic [3:0][LINK_W-1:0] in_data;
  logic [3:0] in_credit;
  logic idle;

  rop_frag_in u_frag (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(1'b0),
    .open       (frag_open),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data),
    .head_valid (frag_head_valid),
    .head_data  (frag_head),
    .pop        (pop),
    .idle       (frag_idle)
  );

  rop_kill_in u_kill (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(1'b0),
    .open       (kill_open),
    .kill_valid (kill_valid),
    .kill_ready (kill_ready),
    .kill_mask  (kill_mask),
    .head_valid (kill_head_valid),
    .head_mask  (kill_head),
    .pop        (pop)
  );

  rop_distributor dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(1'b0),
    .tile_xshift(xshift),
    .tile_yshift(yshift),
    .frag_valid (frag_head_valid),
    .frag_data  (frag_head),
    .kill_valid (kill_head_valid),
    .kill_mask  (kill_head),
    .pop        (pop),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .idle       (idle)
  );

  typedef struct {
    logic [127:0] data;
    logic [15:0] kill;
  } pair_t;

  typedef struct {
    link_beat_t beat;
    longint number;
  } expected_t;

  int errors = 0;
  longint cycle = 0;
  string test_name;

  // stimulus
  logic [127:0] frag_queue [$];
  logic [15:0] kill_queue [$];
  int frag_gap = 0;
  int kill_gap = 0;
  longint frags_accepted = 0;
  longint kills_accepted = 0;
  longint accept_cycle [longint];

  // partitions
  expected_t expected [4][$];
  int queue_count [4];
  int pop_period [4];
  bit stalled [4];
  int pop_wait [4];
  longint received [4];
  longint beats_sent = 0;
  longint beats_dropped = 0;
  int worst_latency = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0d: %s: %s", cycle, test_name, message);
  endtask

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic link_beat_t link_of(input logic [127:0] data, input logic [15:0] kill);
    link_beat_t beat;
    logic [7:0] cover0;
    logic [7:0] cover1;
    cover0 = data[71:64] & ~kill[7:0];
    cover1 = data[79:72] & ~kill[15:8];
    beat.color0 = data[31:0];
    beat.color1 = data[63:32];
    beat.count0 = 4'($countones(cover0));
    beat.count1 = 4'($countones(cover1));
    beat.mode = data[83:80];
    beat.xq = data[85:84];
    beat.yr = data[98:97];
    beat.tx = data[96:86];
    beat.ty = data[110:99];
    return beat;
  endfunction

  function automatic int part_of(input link_beat_t beat);
    return int'(((beat.tx >> xshift) + 2 * (beat.ty >> yshift)) % 4);
  endfunction

  // one pair into the stimulus and the expected queues
  task automatic add_pair(input logic [127:0] data, input logic [15:0] kill);
    link_beat_t beat;
    expected_t entry;
    beat = link_of(data, kill);
    frag_queue.push_back(data);
    kill_queue.push_back(kill);
    entry.beat = beat;
    entry.number = beats_sent + beats_dropped;
    if (beat.count0 == 0 && beat.count1 == 0) begin
      beats_dropped++;
    end else begin
      expected[part_of(beat)].push_back(entry);
      beats_sent++;
    end
  endtask

  function automatic logic [127:0] fragment(input int tx, input int ty, input logic [7:0] cover0,
                                            input logic [7:0] cover1);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[71:64] = cover0;
    data[79:72] = cover1;
    data[96:84] = {11'(tx), 2'($urandom_range(3))};
    data[110:97] = {12'(ty), 2'($urandom_range(3))};
    data[127:111] = '0;
    return data;
  endfunction

  function automatic logic [7:0] random_cover();
    case ($urandom_range(3))
      0: return 8'h00;
      1: return 8'hFF;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_kill();
    case ($urandom_range(4))
      0: return 16'h0000;
      1: return 16'hFFFF;
      2: return {8'hFF, 8'($urandom)};
      default: return 16'($urandom);
    endcase
  endfunction

  // drivers, and the latency from the port to the link register
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (frag_valid && frag_ready) begin
        void'(frag_queue.pop_front());
        accept_cycle[frags_accepted] = cycle;
        frags_accepted++;
      end
      if (kill_valid && kill_ready) begin
        void'(kill_queue.pop_front());
        kills_accepted++;
      end
      if (in_valid != '0 && test_name == "latency") begin
        int latency;
        latency = int'(cycle - accept_cycle[link_count]);
        if (latency > worst_latency)
          worst_latency = latency;
        link_count++;
      end
    end
    if (!frag_valid || frag_ready) begin
      if (frag_queue.size() != 0 && $urandom_range(99) >= frag_gap) begin
        frag_valid <= 1'b1;
        frag_data <= frag_queue[0];
      end else begin
        frag_valid <= 1'b0;
      end
    end
    if (!kill_valid || kill_ready) begin
      if (kill_queue.size() != 0 && $urandom_range(99) >= kill_gap) begin
        kill_valid <= 1'b1;
        kill_mask <= kill_queue[0];
      end else begin
        kill_valid <= 1'b0;
      end
    end
  end

  // partition queues and the link check
  always @(posedge clk) begin
    in_credit <= '0;
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (in_valid[p]) begin
          received[p]++;
          queue_count[p]++;
          if (queue_count[p] > QUEUE_DEPTH)
            fail($sformatf("partition %0d queue overflow", p));
          if (expected[p].size() == 0) begin
            fail($sformatf("unexpected beat to partition %0d", p));
          end else begin
            expected_t entry;
            entry = expected[p].pop_front();
            if (link_beat_t'(in_data[p]) != entry.beat)
              fail($sformatf("beat %0d to partition %0d: got %h expected %h", entry.number, p, in_data[p],
                             entry.beat));
          end
        end
        if (queue_count[p] != 0 && !stalled[p]) begin
          pop_wait[p]++;
          if (pop_wait[p] >= pop_period[p]) begin
            pop_wait[p] = 0;
            queue_count[p]--;
            in_credit[p] <= 1'b1;
          end
        end
      end
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((frag_queue.size() != 0 || kill_queue.size() != 0 || expected[0].size() != 0
            || expected[1].size() != 0 || expected[2].size() != 0 || expected[3].size() != 0
            || !idle || queue_count[0] + queue_count[1] + queue_count[2] + queue_count[3] != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("stream did not drain: %0d %0d %0d %0d beats missing", expected[0].size(),
                     expected[1].size(), expected[2].size(), expected[3].size()));
    repeat (10) @(posedge clk);
    if (!frag_idle && !frag_open)
      fail("fragment port not idle after the drain");
  endtask

  // Random pairs with gaps on both streams, so either FIFO runs ahead.
  task automatic test_pairing();
    test_name = "pairing";
    for (int round = 0; round < 4; round++) begin
      frag_gap = round == 1 ? 70 : 20;
      kill_gap = round == 2 ? 70 : 20;
      for (int p = 0; p < 4; p++)
        pop_period[p] = 1 + $urandom_range(4);
      for (int k = 0; k < 500; k++)
        add_pair(fragment($urandom_range(2047), $urandom_range(4095), random_cover(), random_cover()),
                 random_kill());
      wait_drained(20000);
    end
    if (beats_dropped == 0 || beats_sent == 0)
      fail("no dropped beat or no sent beat");
    $display("pairing: %0d beats sent, %0d dropped", beats_sent, beats_dropped);
  endtask

  // every tile map, with tiles that walk both shifts
  task automatic test_tile_map();
    int seen [4];
    test_name = "tile_map";
    for (int p = 0; p < 4; p++)
      pop_period[p] = 1;
    for (int map = 0; map < 64; map++) begin
      xshift = 3'(map % 8);
      yshift = 3'(map / 8);
      for (int p = 0; p < 4; p++)
        seen[p] = int'(received[p]);
      for (int k = 0; k < 64; k++)
        add_pair(fragment(($urandom_range(7) << xshift) + $urandom_range(2047),
                          $urandom_range(4095), 8'hFF, random_cover()), 16'h0000);
      wait_drained(5000);
      for (int p = 0; p < 4; p++)
        if (int'(received[p]) == seen[p])
          fail($sformatf("map %0d: partition %0d got nothing", map, p));
    end
  endtask

  // Partition 2 stops taking beats. The others keep going until the first
  // beat for partition 2 that has no credit reaches the head of the stream.
  task automatic test_stall();
    longint stop_at;
    int count2;
    test_name = "stall";
    for (int p = 0; p < 4; p++)
      pop_period[p] = 2;
    stalled[2] = 1'b1;
    count2 = 0;
    stop_at = -1;
    for (int k = 0; k < 400; k++) begin
      logic [127:0] data;
      link_beat_t beat;
      data = fragment(k % 8, (k / 8) % 4, 8'hFF, 8'h0F);
      add_pair(data, 16'h0000);
      beat = link_of(data, 16'h0000);
      if (part_of(beat) == 2) begin
        count2++;
        if (count2 == QUEUE_DEPTH + 1 && stop_at < 0)
          stop_at = k;
      end
    end
    repeat (2000) @(posedge clk);
    if (received[2] != QUEUE_DEPTH)
      fail($sformatf("stalled partition took %0d beats, expected %0d", received[2], QUEUE_DEPTH));
    if (received[0] + received[1] + received[3] + received[2] != stop_at)
      fail($sformatf("%0d beats delivered before the blocked one, expected %0d",
                     received[0] + received[1] + received[2] + received[3], stop_at));
    if (expected[0].size() + expected[1].size() + expected[3].size() == 0)
      fail("no beat was held behind the blocked one, so the test proves nothing");
    stalled[2] = 1'b0;
    wait_drained(20000);
  endtask

  // rate and latency
  task automatic measure(input string label, input int beats, input bit tile_order, input int period);
    longint first;
    longint last;
    longint start_cycle;
    for (int p = 0; p < 4; p++)
      pop_period[p] = period;
    frag_gap = 0;
    kill_gap = 0;
    first = frags_accepted;
    for (int k = 0; k < beats; k++) begin
      int tile;
      int tx;
      int ty;
      tile = tile_order ? k / 16 : k / 4;
      tx = tile % 64;
      ty = tile / 64;
      add_pair(fragment(tx, ty, 8'hF0, 8'h0F), 16'h0000);
    end
    while (frags_accepted < first + 200)
      @(posedge clk);
    start_cycle = cycle;
    while (frags_accepted < first + beats - 200)
      @(posedge clk);
    $display("%s: %0d beats in %0d cycles", label, beats - 400, cycle - start_cycle);
    $display("FIGURE %s_beats_per_kcycle %0d", label, 1000 * (beats - 400) / (cycle - start_cycle));
    if (cycle - start_cycle > longint'(beats - 400) + 2)
      fail($sformatf("%s: port took %0d beats in %0d cycles", label, beats - 400, cycle - start_cycle));
    wait_drained(20000);
  endtask

  task automatic test_throughput();
    test_name = "throughput";
    measure("scanline", 4000, 1'b0, 4);
    measure("tile_order", 4000, 1'b1, 4);
  endtask

  // latency from the port to the link register, with the kill beat present
  longint link_count = 0;

  task automatic test_latency();
    test_name = "latency";
    link_count = frags_accepted;
    for (int p = 0; p < 4; p++)
      pop_period[p] = 1;
    for (int k = 0; k < 20; k++) begin
      logic [127:0] data;
      expected_t entry;
      kill_queue.push_back(16'h0000);
      repeat (30) @(posedge clk);
      data = fragment(k, 0, 8'h01, 8'h00);
      entry.beat = link_of(data, 16'h0000);
      entry.number = beats_sent + beats_dropped;
      expected[part_of(entry.beat)].push_back(entry);
      beats_sent++;
      frag_queue.push_back(data);
      repeat (30) @(posedge clk);
    end
    wait_drained(2000);
    $display("latency: port to link register output, worst %0d cycles", worst_latency);
    $display("FIGURE top_link_latency %0d", worst_latency);
    if (worst_latency > 8 || worst_latency == 0)
      fail($sformatf("latency %0d cycles", worst_latency));
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "pairing";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      queue_count[p] = 0;
      pop_period[p] = 1;
      stalled[p] = 1'b0;
      pop_wait[p] = 0;
      received[p] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (test == "pairing")
      test_pairing();
    else if (test == "tile_map")
      test_tile_map();
    else if (test == "stall")
      test_stall();
    else if (test == "throughput") begin
      test_throughput();
      test_latency();
    end else
      fail($sformatf("unknown test %s", test));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
