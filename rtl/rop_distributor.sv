// We pair each fragment beat with the kill beat at the head of the kill FIFO,
// clear the killed samples and drop the beat when neither pixel survives.
// The next stage counts samples, works out the owning partition from the tile
// map and sends the beat on that partition's link when it holds a credit.
// A beat without a credit waits in the steer stage, so only beats behind it in
// the stream wait, never the links of the other partitions.
module rop_distributor
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [2:0] tile_xshift,
  input  logic [2:0] tile_yshift,
  input  logic frag_valid,
  input  logic [FRAG_Y_LSB+Y_W-1:0] frag_data,
  input  logic kill_valid,
  input  logic [KILL_W-1:0] kill_mask,
  output logic pop,
  output logic [3:0] in_valid,
  output logic [3:0][LINK_W-1:0] in_data,
  input  logic [3:0] in_credit,
  output logic idle
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic a_valid;
  logic [31:0] a_color0;
  logic [31:0] a_color1;
  logic [7:0] a_cover0;
  logic [7:0] a_cover1;
  logic [3:0] a_mode;
  logic [XP_W-1:0] a_xp;
  logic [Y_W-1:0] a_y;
  logic a_live;
  logic a_advance;
  logic a_clk;

  logic b_valid;
  logic [1:0] b_part;
  link_beat_t b_beat;
  logic b_free;
  logic b_clk;

  link_beat_t next_beat;
  logic [1:0] next_part;
  logic [TX_W-1:0] tile_x;
  logic [TY_W-1:0] tile_y;

  logic send;
  logic [3:0] send_part;
  logic [3:0] credit_return;
  logic [CREDIT_W-1:0] credits [4];
  logic [3:0] credit_ok;
  logic [3:0] credits_full;

  function automatic logic [3:0] samples(input logic [7:0] mask_bits);
    logic [3:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      count = count + 4'(mask_bits[bit_index]);
    return count;
  endfunction

  // pair and kill
  assign pop = frag_valid && kill_valid && (!a_valid || a_advance);

  rop_clock_gate u_a_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_enable),
    .gated_clk  (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_color0 <= frag_data[FRAG_COLOR0_LSB +: 32];
    a_color1 <= frag_data[FRAG_COLOR1_LSB +: 32];
    a_cover0 <= frag_data[FRAG_COV0_LSB +: 8] & ~kill_mask[7:0];
    a_cover1 <= frag_data[FRAG_COV1_LSB +: 8] & ~kill_mask[15:8];
    a_mode <= frag_data[FRAG_MODE_LSB +: 4];
    a_xp <= frag_data[FRAG_XP_LSB +: XP_W];
    a_y <= frag_data[FRAG_Y_LSB +: Y_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else if (pop)
      a_valid <= 1'b1;
    else if (a_advance)
      a_valid <= 1'b0;
  end

  // count samples and steer
  assign a_live = (a_cover0 != 8'd0) || (a_cover1 != 8'd0);
  assign a_advance = a_valid && (!a_live || b_free);

  // p = (tx >> xshift) + 2 * (ty >> yshift), modulo 4
  assign tile_x = a_xp[XP_W-1:2];
  assign tile_y = a_y[Y_W-1:2];
  assign next_part[0] = tile_x[{1'b0, tile_xshift}];
  assign next_part[1] = tile_x[{1'b0, tile_xshift} + 4'd1] ^ tile_y[{1'b0, tile_yshift}];

  assign next_beat.color0 = a_color0;
  assign next_beat.color1 = a_color1;
  assign next_beat.count0 = samples(a_cover0);
  assign next_beat.count1 = samples(a_cover1);
  assign next_beat.mode = a_mode;
  assign next_beat.xq = a_xp[1:0];
  assign next_beat.yr = a_y[1:0];
  assign next_beat.tx = tile_x;
  assign next_beat.ty = tile_y;

  rop_clock_gate u_b_gate (
    .clk        (clk),
    .enable     (a_advance && a_live),
    .test_enable(scan_enable),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_beat <= next_beat;
    b_part <= next_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else if (a_advance && a_live)
      b_valid <= 1'b1;
    else if (send)
      b_valid <= 1'b0;
  end

  // send on a credit
  assign send = b_valid && credit_ok[b_part];
  assign b_free = !b_valid || send;

  for (genvar p = 0; p < 4; p++) begin : g_link
    logic link_clk;
    link_beat_t link_beat;

    assign send_part[p] = send && (b_part == 2'(p));

    rop_clock_gate u_link_gate (
      .clk        (clk),
      .enable     (send_part[p]),
      .test_enable(scan_enable),
      .gated_clk  (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_beat <= b_beat;
    end

    assign in_data[p] = link_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[p] <= 1'b0;
        credit_return[p] <= 1'b0;
        credits[p] <= CREDIT_W'(QUEUE_DEPTH);
        credit_ok[p] <= 1'b1;
      end else begin
        in_valid[p] <= send_part[p];
        credit_return[p] <= in_credit[p];
        credits[p] <= credits[p] - send_part[p] + credit_return[p];
        credit_ok[p] <= (credits[p] - send_part[p] + credit_return[p]) != '0;
      end
    end

    assign credits_full[p] = (credits[p] == CREDIT_W'(QUEUE_DEPTH));
  end

  assign idle = !a_valid && !b_valid && (in_valid == 4'd0) && (credits_full == 4'hf);

endmodule
