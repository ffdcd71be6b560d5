// Tags, valid bits and per-pixel dirty masks of the 32 lines, all in flops.
// We compare the head beat's tile against every tag each cycle and register
// the hit vector. A refill takes the lowest invalid line, or else the line
// under a round-robin pointer, which moves on when that line is refilled.

module rop_tag_store
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic head_valid,
  input  logic head_pop,
  input  logic [TILE_W-1:0] head_tile,
  output logic lookup_valid,
  output logic lookup_hit,
  output logic [4:0] lookup_slot,

  input  logic mark_valid,
  input  logic [4:0] mark_slot,
  input  logic [4:0] mark_pixel,

  output logic [4:0] victim_slot,
  output logic flush_found,
  output logic [4:0] flush_slot,

  input  logic [4:0] line_slot,
  output logic [TILE_W-1:0] line_tile,
  output logic line_resident,
  output logic [LINES-1:0] line_dirty,

  input  logic install,
  input  logic [TILE_W-1:0] install_tile,
  input  logic clean,
  input  logic invalidate
);

  logic [TILE_W-1:0] tag [LINES];
  logic [LINES-1:0] valid;
  logic [LINES-1:0] dirty [LINES];
  logic [LINES-1:0] hit_vector;
  logic [LINES-1:0] match;
  logic [LINES-1:0] line_select;
  logic [LINES-1:0] mark_line_select;
  logic [LINES-1:0] mark_pixel_select;
  logic [LINES-1:0] dirty_lines;
  logic [4:0] round_robin;
  logic [4:0] mark_slot_q;
  logic [4:0] mark_pixel_q;
  logic mark_q;

  assign line_select = LINES'(1) << line_slot;

  // tags
  for (genvar i = 0; i < LINES; i++) begin : g_tag
    logic tag_clk;
    logic [TILE_W-1:0] stored;

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (install && line_select[i]),
      .test_enable(scan_enable),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= install_tile;
    end

    assign tag[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (invalidate) begin
      valid <= '0;
    end else if (install) begin
      valid <= valid | line_select;
    end
  end

  // lookup
  for (genvar i = 0; i < LINES; i++) begin : g_match
    assign match[i] = valid[i] && tag[i] == head_tile;
  end

  // The result is dropped for a cycle whenever the head moves or the tags
  // change, so a registered hit is never older than the tags it points at.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= head_valid && !head_pop && !install && !invalidate;
    end
  end

  always_ff @(posedge clk) begin
    hit_vector <= match;
  end

  assign lookup_hit = hit_vector != '0;

  always_comb begin
    lookup_slot = '0;
    for (int i = 0; i < LINES; i++) begin
      if (hit_vector[i]) begin
        lookup_slot = lookup_slot | 5'(i);
      end
    end
  end

  // Dirty marks arrive one cycle after the read issue to keep the 1,024 bit
  // enables off the tracker's match path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot_q <= mark_slot;
    mark_pixel_q <= mark_pixel;
  end

  assign mark_line_select = mark_q ? LINES'(1) << mark_slot_q : '0;
  assign mark_pixel_select = LINES'(1) << mark_pixel_q;

  for (genvar i = 0; i < LINES; i++) begin : g_dirty
    always_ff @(posedge clk) begin
      if (invalidate || ((install || clean) && line_select[i])) begin
        dirty[i] <= '0;
      end else if (mark_line_select[i]) begin
        dirty[i] <= dirty[i] | mark_pixel_select;
      end
    end

    assign dirty_lines[i] = valid[i] && dirty[i] != '0;
  end

  // victim choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (install && line_slot == round_robin) begin
      round_robin <= round_robin + 1'b1;
    end
  end

  always_comb begin
    victim_slot = round_robin;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        victim_slot = 5'(i);
      end
    end
  end

  // flush scan
  assign flush_found = dirty_lines != '0;

  always_comb begin
    flush_slot = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (dirty_lines[i]) begin
        flush_slot = 5'(i);
      end
    end
  end

  // selected line
  assign line_tile = tag[line_slot];
  assign line_resident = valid[line_slot];
  assign line_dirty = dirty[line_slot];

endmodule
