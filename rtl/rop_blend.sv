// Blend datapath of one partition in 10-bit fixed point, with 1023 as 1.0.
// The front unpremultiplies both colors, the non-separable unit works on the
// whole pixel while separable pixels ride through its registers, and
// BLEND_SLICES channel slices then compute the blend value and recombine red,
// green and blue over BLEND_II cycles. The premultiplied operands wait in a
// fixed-delay queue. Every register group has its own clock gate and holds
// its pixel until the next one arrives, which the slices rely on.

module rop_blend
  import rop_pkg::*;
  import rop_blend_pkg::*;
#(
  parameter int TAG_W = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [31:0] in_src,
  input  logic [31:0] in_dst,
  input  logic [3:0] in_count,
  input  logic [3:0] in_mode,
  input  logic [TAG_W-1:0] in_tag,

  output logic out_valid,
  output logic [31:0] out_color,
  output logic [TAG_W-1:0] out_tag
);

  // cycles after the non-separable unit
  localparam int SLICE_START = BLEND_LATENCY - BLEND_II - 5;
  localparam int ALPHA_READ = 0;
  localparam int HELD_READ = 2;
  localparam int MIX_START = 3;
  localparam int CLAMP_LOAD = 4;
  localparam int OUTPUT_LOAD = 5;
  localparam int LAST_LOAD = OUTPUT_LOAD + BLEND_II - 1;
  localparam int HELD_ENTRIES = (SLICE_START + HELD_READ + 2 * BLEND_II - 2) / BLEND_II;
  localparam int TAG_ENTRIES = (SLICE_START + LAST_LOAD + BLEND_II - 1) / BLEND_II;

  // valid of the pixel that left the non-separable unit t cycles ago
  logic [LAST_LOAD+1:0] valid_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_at[LAST_LOAD+1:1] <= '0;
    end else begin
      valid_at[LAST_LOAD+1:1] <= valid_at[LAST_LOAD:0];
    end
  end

  // unpremultiply
  logic front_valid;
  logic [29:0] front_base;
  logic [29:0] front_other;
  logic [3:0] front_mode;
  logic front_target_base;

  rop_blend_front u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .in_valid       (in_valid),
    .in_src         (in_src),
    .in_dst         (in_dst),
    .in_mode        (in_mode),
    .out_valid      (front_valid),
    .out_base       (front_base),
    .out_other      (front_other),
    .out_mode       (front_mode),
    .out_target_base(front_target_base)
  );

  // non-separable unit
  logic [3:0] mode_mid;
  logic [9:0] scale_mid;
  logic [9:0] luminance_mid;
  logic [BLEND_SLICES-1:0][9:0] backdrop_lane;
  logic [BLEND_SLICES-1:0][9:0] source_lane;
  logic [BLEND_SLICES-1:0][9:0] magnitude_lane;
  logic [BLEND_SLICES-1:0] negative_lane;

  rop_blend_nonsep u_nonsep (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (front_valid),
    .in_base       (front_base),
    .in_other      (front_other),
    .in_mode       (front_mode),
    .in_target_base(front_target_base),
    .out_valid     (valid_at[0]),
    .out_mode      (mode_mid),
    .out_scale     (scale_mid),
    .out_luminance (luminance_mid),
    .out_backdrop  (backdrop_lane),
    .out_source    (source_lane),
    .out_magnitude (magnitude_lane),
    .out_negative  (negative_lane)
  );

  // Premultiplied operands wait in the queue. Coverage is applied on the way
  // in, so a read is a plain select.
  typedef struct packed {
    logic normal;
    logic [9:0] alpha;
    logic [29:0] color;
    logic [31:0] backdrop;
  } held_t;

  logic [3:0] samples;
  logic [29:0] covered;
  held_t held_in;
  held_t held_early;
  held_t held_out;

  assign samples = in_count[3] ? 4'd8 : in_count;
  assign held_in.normal = (in_mode == 4'd0);
  assign held_in.alpha = coverage(widen(in_src[31:24]), samples);
  assign held_in.color = covered;
  assign held_in.backdrop = in_dst;

  for (genvar channel = 0; channel < 3; channel++) begin : g_cover
    assign covered[10*channel +: 10] = coverage(widen(in_src[8*channel +: 8]), samples);
  end

  rop_blend_queue #(
    .WIDTH  ($bits(held_t)),
    .ENTRIES(HELD_ENTRIES)
  ) u_held (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write      (in_valid),
    .write_data (held_in),
    .early_read (valid_at[ALPHA_READ]),
    .early_data (held_early),
    .read       (valid_at[HELD_READ+BLEND_II-1]),
    .read_data  (held_out)
  );

  // alpha path
  logic [2:0] alpha_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_alpha_gate
    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_at[ALPHA_READ+stage]),
      .test_enable(test_enable),
      .gated_clk  (alpha_clk[stage])
    );
  end

  logic [9:0] alpha_source_read;
  logic [9:0] alpha_backdrop_read;

  always_ff @(posedge alpha_clk[0]) begin
    alpha_source_read <= held_early.alpha;
    alpha_backdrop_read <= widen(held_early.backdrop[31:24]);
  end

  logic [19:0] alpha_product;
  logic [9:0] alpha_source_product;
  logic [9:0] alpha_backdrop_product;

  always_ff @(posedge alpha_clk[1]) begin
    alpha_product <= alpha_source_read * alpha_backdrop_read;
    alpha_source_product <= alpha_source_read;
    alpha_backdrop_product <= alpha_backdrop_read;
  end

  // as + ab - mul(as, ab) equals as + mul(ab, 1023 - as) because no product rounds from a tie
  logic [9:0] alpha_both;
  logic [10:0] alpha_sum;

  assign alpha_both = 10'(round_1023({2'd0, alpha_product}));
  assign alpha_sum = {1'b0, alpha_source_product} + {1'b0, alpha_backdrop_product};

  // Normal mode weights cs by 1023 and the blend term by 0, which is exact source-over.
  logic [9:0] source_weight;
  logic [9:0] backdrop_weight;
  logic [9:0] blend_weight;
  logic [9:0] alpha_result;

  always_ff @(posedge alpha_clk[2]) begin
    source_weight <= held_out.normal ? 10'd1023 : ~alpha_backdrop_product;
    backdrop_weight <= ~alpha_source_product;
    blend_weight <= held_out.normal ? 10'd0 : alpha_both;
    alpha_result <= 10'(alpha_sum - {1'b0, alpha_both});
  end

  // Result alpha for the clamp, held while the slices finish. A pixel every
  // cycle needs one more register because nothing holds for two cycles.
  logic [9:0] alpha_clamp;
  logic [9:0] alpha_late;
  logic clamp_clk;

  rop_clock_gate u_clamp_gate (
    .clk        (clk),
    .enable     (valid_at[CLAMP_LOAD]),
    .test_enable(test_enable),
    .gated_clk  (clamp_clk)
  );

  if (BLEND_II == 1) begin : g_clamp_stage
    logic stage_clk;

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_at[CLAMP_LOAD-1]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      alpha_late <= alpha_result;
    end
  end else begin : g_clamp_direct
    assign alpha_late = alpha_result;
  end

  always_ff @(posedge clamp_clk) begin
    alpha_clamp <= alpha_late;
  end

  // channel slices, channel g * BLEND_SLICES + slice in group g
  logic [29:0] held_color;
  logic [31:0] held_backdrop;
  logic [7:0] mixed_color [BLEND_SLICES];
  logic [7:0] mixed_alpha [BLEND_SLICES];

  assign held_color = held_out.color;
  assign held_backdrop = held_out.backdrop;

  for (genvar slice = 0; slice < BLEND_SLICES; slice++) begin : g_slice
    logic blend_valid;
    logic [9:0] blend;
    logic held_valid;
    logic [1:0] held_channel;
    logic held_clk;
    logic [9:0] mix_source;
    logic [9:0] mix_backdrop;
    logic mix_valid;

    always_comb begin
      blend_valid = 1'b0;
      held_valid = 1'b0;
      held_channel = 2'(slice);
      mix_valid = 1'b0;
      for (int group = 0; group < BLEND_II; group++) begin
        if (group * BLEND_SLICES + slice < 3) begin
          blend_valid = blend_valid || valid_at[group];
          mix_valid = mix_valid || valid_at[MIX_START+group];
          if (valid_at[HELD_READ+group]) begin
            held_valid = 1'b1;
            held_channel = 2'(group * BLEND_SLICES + slice);
          end
        end
      end
    end

    rop_blend_slice u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (blend_valid),
      .in_mode     (mode_mid),
      .in_backdrop (backdrop_lane[slice]),
      .in_source   (source_lane[slice]),
      .in_magnitude(magnitude_lane[slice]),
      .in_negative (negative_lane[slice]),
      .in_scale    (scale_mid),
      .in_luminance(luminance_mid),
      .out_blend   (blend)
    );

    // premultiplied operands of this slice's channel, read one group at a time
    rop_clock_gate u_held_gate (
      .clk        (clk),
      .enable     (held_valid),
      .test_enable(test_enable),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      mix_source <= held_color[10*held_channel +: 10];
      mix_backdrop <= widen(held_backdrop[8*held_channel +: 8]);
    end

    rop_blend_recombine u_recombine (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .in_valid          (mix_valid),
      .in_blend          (blend),
      .in_source         (mix_source),
      .in_backdrop       (mix_backdrop),
      .in_source_weight  (source_weight),
      .in_backdrop_weight(backdrop_weight),
      .in_blend_weight   (blend_weight),
      .in_alpha_result   (alpha_clamp),
      .out_color         (mixed_color[slice]),
      .out_alpha         (mixed_alpha[slice])
    );
  end

  // output register, loaded one channel group at a time
  for (genvar channel = 0; channel < 3; channel++) begin : g_output
    localparam int GROUP = channel / BLEND_SLICES;
    localparam int SLICE = channel % BLEND_SLICES;
    logic output_clk;
    logic [7:0] color_byte;

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_at[OUTPUT_LOAD+GROUP]),
      .test_enable(test_enable),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      color_byte <= mixed_color[SLICE];
    end

    assign out_color[8*channel +: 8] = color_byte;
  end

  // alpha and tag leave with the last group
  logic [TAG_W-1:0] tag_out;
  logic last_clk;
  logic [7:0] alpha_byte;

  rop_blend_queue #(
    .WIDTH  (TAG_W),
    .ENTRIES(TAG_ENTRIES)
  ) u_tag (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .write      (in_valid),
    .write_data (in_tag),
    .early_read (1'b0),
    .early_data (),
    .read       (valid_at[LAST_LOAD]),
    .read_data  (tag_out)
  );

  rop_clock_gate u_last_gate (
    .clk        (clk),
    .enable     (valid_at[LAST_LOAD]),
    .test_enable(test_enable),
    .gated_clk  (last_clk)
  );

  always_ff @(posedge last_clk) begin
    alpha_byte <= mixed_alpha[0];
    out_tag <= tag_out;
  end

  assign out_color[31:24] = alpha_byte;
  assign out_valid = valid_at[LAST_LOAD+1];

endmodule
