// Unit testbench of rop_blend against the reference model's vectors

module tb_blend;
  import rop_pkg::*;

  localparam int TAG_W = 16;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_src = '0;
  logic [31:0] in_dst = '0;
  logic [3:0] in_count = '0;
  logic [3:0] in_mode = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic out_valid;
  logic [31:0] out_color;
  logic [TAG_W-1:0] out_tag;

  always #5 clk = ~clk;

  rop_blend #(
    .TAG_W(TAG_W)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(1'b0),
    .in_valid   (in_valid),
    .in_src     (in_src),
    .in_dst     (in_dst),
    .in_count   (in_count),
    .in_mode    (in_mode),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_color  (out_color),
    .out_tag    (out_tag)
  );

  // vectors
  logic [31:0] vector_src [MAX_VECTORS];
  logic [31:0] vector_dst [MAX_VECTORS];
  logic [3:0] vector_count [MAX_VECTORS];
  logic [3:0] vector_mode [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];
  int vector_total;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    string line;
    logic [31:0] source;
    logic [31:0] backdrop;
    logic [3:0] count;
    logic [3:0] mode;
    logic [31:0] expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_total = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h", source, backdrop, count, mode, expected);
      if (fields != 5) begin
        $fatal(1, "bad vector line: %s", line);
      end
      vector_src[vector_total] = source;
      vector_dst[vector_total] = backdrop;
      vector_count[vector_total] = count;
      vector_mode[vector_total] = mode;
      vector_expected[vector_total] = expected;
      vector_total++;
    end
    $fclose(file);
  endtask

  // issue log, indexed by the cycle a pixel entered
  int cycle = 0;
  int issued_at [$];
  int issued_index [$];
  logic [TAG_W-1:0] issued_tag [$];
  int checked = 0;
  int failed = 0;
  int dropped = 0;

  int in_index = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid) begin
      issued_at.push_back(cycle);
      issued_index.push_back(in_index);
      issued_tag.push_back(in_tag);
    end
  end

  // The result must appear exactly BLEND_LATENCY cycles after its input.
  always @(posedge clk) begin
    if (rst_n) begin
      if (issued_at.size() > 0 && cycle == issued_at[0] + BLEND_LATENCY) begin
        int index;
        logic [TAG_W-1:0] tag;
        index = issued_index.pop_front();
        tag = issued_tag.pop_front();
        void'(issued_at.pop_front());
        checked++;
        if (!out_valid) begin
          failed++;
          $display("MISS vector %0d: no out_valid at cycle %0d", index, cycle);
        end else if (out_color !== vector_expected[index] || out_tag !== tag) begin
          failed++;
          if (failed <= 20) begin
            $display("MISMATCH vector %0d: src %08h dst %08h count %0d mode %0d got %08h tag %h expected %08h tag %h",
                     index, vector_src[index], vector_dst[index], vector_count[index], vector_mode[index],
                     out_color, out_tag, vector_expected[index], tag);
          end
        end
      end else if (out_valid) begin
        failed++;
        $display("SPURIOUS out_valid at cycle %0d", cycle);
      end
    end
  end

  // Inputs change on the falling edge, away from the gated clocks' rising edges.
  initial begin
    string path;
    int seed;
    int gap;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/blend/vectors.txt";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_vectors(path);
    $display("rop_blend: %0d vectors, BLEND_SLICES %0d, BLEND_II %0d, BLEND_LATENCY %0d",
             vector_total, BLEND_SLICES, BLEND_II, BLEND_LATENCY);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);

    for (int index = 0; index < vector_total; index++) begin
      in_valid <= 1'b1;
      in_src <= vector_src[index];
      in_dst <= vector_dst[index];
      in_count <= vector_count[index];
      in_mode <= vector_mode[index];
      in_tag <= TAG_W'($urandom);
      in_index <= index;
      @(posedge clk);
      @(negedge clk);

      // mostly back to back at the full rate, sometimes with a gap
      in_valid <= 1'b0;
      in_src <= $urandom;
      in_dst <= $urandom;
      in_mode <= 4'($urandom);
      gap = BLEND_II - 1;
      if ($urandom_range(0, 9) == 0) begin
        gap += $urandom_range(1, 4);
      end
      repeat (gap) @(negedge clk);

      // Reset once with pixels in flight. They are dropped, and the next pixel
      // enters in the first cycle after the reset.
      if (index == vector_total / 2) begin
        repeat (5) @(negedge clk);
        rst_n <= 1'b0;
        repeat (2) @(negedge clk);
        dropped += issued_at.size();
        issued_at.delete();
        issued_index.delete();
        issued_tag.delete();
        rst_n <= 1'b1;
      end
    end

    repeat (BLEND_LATENCY + 4) @(posedge clk);

    if (issued_at.size() != 0) begin
      failed += issued_at.size();
    end
    $display("%0d pixels dropped by the reset", dropped);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked + dropped != vector_total || dropped == 0) begin
      $fatal(1, "rop_blend unit test failed");
    end
    $finish;
  end

endmodule
