// One partition of the blend unit. Beats from the link queue are looked up in
// the tag store, and each covered pixel passes the tracker, reads its bank,
// goes through the blend and is written back to the same word. We stop on a
// miss until nothing is in flight, then the line work refills the cache and
// the pipeline carries on in order.

module rop_part
  import rop_pkg::*;
(
  input  logic clk,
  input  logic ctl_rst_n,

  input  logic in_valid,
  input  logic [LINK_W-1:0] in_data,
  output logic in_credit,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [TILE_W-1:0] fill_req_tile,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [AXI_DATA_W-1:0] fill_data,

  output logic evict_valid,
  input  logic evict_ready,
  output logic [TILE_W-1:0] evict_tile,
  output logic [EVICT_W-1:0] evict_data,
  output logic [3:0] evict_mask,
  output logic evict_last,

  input  logic ctl_cmd_valid,
  input  logic [1:0] ctl_cmd,
  output logic ctl_cmd_done,
  output logic ctl_idle,

  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [BANK_ADDR_W-1:0] bist_addr,
  input  logic bist_wdata,
  input  logic bist_cmp,
  input  logic bist_exp,
  input  logic bist_clr,
  output logic [BANKS-1:0] bist_fail,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out
);

  // A read slot every other cycle at least, because a bank cannot take a read
  // and a write-back in the same cycle. The read data goes straight from the
  // bank mux into the blend unless that would put write-backs in read slots.
  localparam int READ_PERIOD = BLEND_II < 2 ? 2 : BLEND_II;
  localparam int DST_STAGES = (3 + BLEND_LATENCY) % READ_PERIOD == 0 ? 1 : 0;
  localparam int TAG_W = 4;

  logic rst_n;

  logic bist_en_q;
  logic bist_ce_q;
  logic bist_we_q;
  logic [BANK_ADDR_W-1:0] bist_addr_q;
  logic bist_wdata_q;
  logic bist_cmp_q;
  logic bist_exp_q;
  logic bist_clr_q;

  logic head_valid;
  logic head_pop;
  logic [TILE_W-1:0] head_tile;
  logic pixel_valid;
  logic [2:0] pixel_x;
  logic [1:0] pixel_y;
  logic [31:0] pixel_color;
  logic [3:0] pixel_count;
  logic [3:0] pixel_mode;
  logic pixel_take;
  logic in_empty;

  logic lookup_valid;
  logic lookup_hit;
  logic [4:0] lookup_slot;
  logic miss;

  logic pending_valid;
  logic pending_free;
  logic issue;
  logic [1:0] issue_bank;
  logic [7:0] issue_word;
  logic [4:0] issue_slot;
  logic [4:0] issue_pixel;
  logic [31:0] issue_color;
  logic [3:0] issue_count;
  logic [3:0] issue_mode;
  logic [TAG_W-1:0] issue_tag;
  logic tracker_empty;
  logic drained;

  logic write_valid;
  logic [1:0] write_bank;
  logic [7:0] write_word;
  logic [31:0] write_data;

  logic blend_valid;
  logic [31:0] blend_dst;
  logic [31:0] blend_src;
  logic [3:0] blend_count;
  logic [3:0] blend_mode;
  logic [TAG_W-1:0] blend_tag;
  logic result_valid;
  logic [31:0] result_color;
  logic [TAG_W-1:0] result_tag;

  logic dispatch_block;
  logic [4:0] victim_slot;
  logic flush_found;
  logic [4:0] flush_slot;
  logic [4:0] line_slot;
  logic [TILE_W-1:0] line_tile;
  logic line_resident;
  logic [LINES-1:0] line_dirty;
  logic install;
  logic clean;
  logic invalidate;
  logic line_access;
  logic line_write;
  logic [7:0] line_word;
  logic [127:0] line_wdata;
  logic line_rdata_valid;
  logic [127:0] line_rdata;

  // reset and BIST port registers
  always_ff @(posedge clk) begin
    rst_n <= ctl_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clr_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_ce_q <= bist_ce;
      bist_cmp_q <= bist_cmp;
      bist_clr_q <= bist_clr;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_exp_q <= bist_exp;
  end

  // link queue
  rop_part_in u_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .head_valid (head_valid),
    .head_pop   (head_pop),
    .head_tile  (head_tile),
    .pixel_valid(pixel_valid),
    .pixel_x    (pixel_x),
    .pixel_y    (pixel_y),
    .pixel_color(pixel_color),
    .pixel_count(pixel_count),
    .pixel_mode (pixel_mode),
    .pixel_take (pixel_take),
    .empty      (in_empty)
  );

  // tag lookup
  rop_tag_store u_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_en),
    .head_valid   (head_valid),
    .head_pop     (head_pop),
    .head_tile    (head_tile),
    .lookup_valid (lookup_valid),
    .lookup_hit   (lookup_hit),
    .lookup_slot  (lookup_slot),
    .mark_valid   (issue),
    .mark_slot    (issue_slot),
    .mark_pixel   (issue_pixel),
    .victim_slot  (victim_slot),
    .flush_found  (flush_found),
    .flush_slot   (flush_slot),
    .line_slot    (line_slot),
    .line_tile    (line_tile),
    .line_resident(line_resident),
    .line_dirty   (line_dirty),
    .install      (install),
    .install_tile (fill_req_tile),
    .clean        (clean),
    .invalidate   (invalidate)
  );

  assign pixel_take = pixel_valid && lookup_valid && lookup_hit && !dispatch_block && pending_free;
  assign miss = pixel_valid && lookup_valid && !lookup_hit;

  // hazard tracking and read issue
  rop_tracker #(
    .READ_PERIOD(READ_PERIOD)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .pixel_load     (pixel_take),
    .pixel_slot     (lookup_slot),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .pixel_color    (pixel_color),
    .pixel_count    (pixel_count),
    .pixel_mode     (pixel_mode),
    .pending_valid  (pending_valid),
    .pending_free   (pending_free),
    .issue          (issue),
    .issue_bank     (issue_bank),
    .issue_word     (issue_word),
    .issue_slot     (issue_slot),
    .issue_pixel    (issue_pixel),
    .issue_color    (issue_color),
    .issue_count    (issue_count),
    .issue_mode     (issue_mode),
    .issue_tag      (issue_tag),
    .writeback_valid(result_valid),
    .writeback_tag  (result_tag),
    .writeback_color(result_color),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_word     (write_word),
    .write_data     (write_data),
    .empty          (tracker_empty)
  );

  assign drained = !pending_valid && tracker_empty;

  // banks
  rop_dest_cache #(
    .DST_STAGES(DST_STAGES),
    .TAG_W     (TAG_W)
  ) u_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_en),
    .read_valid      (issue),
    .read_bank       (issue_bank),
    .read_word       (issue_word),
    .read_color      (issue_color),
    .read_count      (issue_count),
    .read_mode       (issue_mode),
    .read_tag        (issue_tag),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_word      (write_word),
    .write_data      (write_data),
    .line_access     (line_access),
    .line_write      (line_write),
    .line_word       (line_word),
    .line_wdata      (line_wdata),
    .line_rdata_valid(line_rdata_valid),
    .line_rdata      (line_rdata),
    .blend_valid     (blend_valid),
    .blend_dst       (blend_dst),
    .blend_src       (blend_src),
    .blend_count     (blend_count),
    .blend_mode      (blend_mode),
    .blend_tag       (blend_tag),
    .bist_en         (bist_en_q),
    .bist_ce         (bist_ce_q),
    .bist_we         (bist_we_q),
    .bist_addr       (bist_addr_q),
    .bist_wdata      (bist_wdata_q),
    .bist_cmp        (bist_cmp_q),
    .bist_exp        (bist_exp_q),
    .bist_clr        (bist_clr_q),
    .bist_fail       (bist_fail)
  );

  // blend datapath
  rop_blend #(
    .TAG_W(TAG_W)
  ) u_blend (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(scan_en),
    .in_valid   (blend_valid),
    .in_src     (blend_src),
    .in_dst     (blend_dst),
    .in_count   (blend_count),
    .in_mode    (blend_mode),
    .in_tag     (blend_tag),
    .out_valid  (result_valid),
    .out_color  (result_color),
    .out_tag    (result_tag)
  );

  // line work and the fill and evict links
  rop_fill_evict u_line (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_en),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_tile   (fill_req_tile),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_tile      (evict_tile),
    .evict_data      (evict_data),
    .evict_mask      (evict_mask),
    .evict_last      (evict_last),
    .ctl_cmd_valid   (ctl_cmd_valid),
    .ctl_cmd         (ctl_cmd),
    .ctl_cmd_done    (ctl_cmd_done),
    .ctl_idle        (ctl_idle),
    .miss            (miss),
    .miss_tile       (head_tile),
    .drained         (drained),
    .pipeline_empty  (in_empty && drained),
    .dispatch_block  (dispatch_block),
    .victim_slot     (victim_slot),
    .flush_found     (flush_found),
    .flush_slot      (flush_slot),
    .line_slot       (line_slot),
    .line_tile       (line_tile),
    .line_resident   (line_resident),
    .line_dirty      (line_dirty),
    .install         (install),
    .clean           (clean),
    .invalidate      (invalidate),
    .line_access     (line_access),
    .line_write      (line_write),
    .line_word       (line_word),
    .line_wdata      (line_wdata),
    .line_rdata_valid(line_rdata_valid),
    .line_rdata      (line_rdata)
  );

  // Scan chains are stitched in synthesis.
  assign scan_out = '0;

endmodule
