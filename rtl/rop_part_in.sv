// Input queue of the partition link. We register the link beat at the port,
// write it into the queue and hand the head beat out one pixel at a time. A
// beat leaves the queue, and its credit goes back to the distributor, when its
// last covered pixel is taken.

module rop_part_in
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic in_valid,
  input  logic [LINK_W-1:0] in_data,
  output logic in_credit,

  output logic head_valid,
  output logic head_pop,
  output logic [TILE_W-1:0] head_tile,
  output logic pixel_valid,
  output logic [2:0] pixel_x,
  output logic [1:0] pixel_y,
  output logic [31:0] pixel_color,
  output logic [3:0] pixel_count,
  output logic [3:0] pixel_mode,
  input  logic pixel_take,

  output logic empty
);

  // The port register is the last of the 24 slots. A beat waits there while
  // the other 23 are full, and no further beat can arrive before a credit has
  // gone back.
  localparam int ENTRIES = QUEUE_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);

  logic beat_valid;
  logic beat_write;
  logic beat_clk;
  link_beat_t beat;
  link_beat_t entry [ENTRIES];
  logic [ENTRIES-1:0] entry_write;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] occupancy;
  link_beat_t head;
  logic first_done;
  logic has_first;
  logic has_second;
  logic take_second;
  logic pixel_last;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (in_valid) begin
      beat_valid <= 1'b1;
    end else if (beat_write) begin
      beat_valid <= 1'b0;
    end
  end

  rop_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_enable),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= in_data;
  end

  assign beat_write = beat_valid && occupancy != (POINTER_W + 1)'(ENTRIES);

  // queue storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    link_beat_t stored;

    assign entry_write[i] = beat_write && write_pointer == POINTER_W'(i);

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i]),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign entry[i] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (beat_write) begin
        write_pointer <= (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_W + 1)'(beat_write) - (POINTER_W + 1)'(head_pop);
    end
  end

  assign head_valid = occupancy != '0;
  assign head = entry[read_pointer];
  assign head_tile = {head.ty, head.tx};

  // pixel selection, first pixel ahead of the second
  assign has_first = head.count0 != 4'd0 && !first_done;
  assign has_second = head.count1 != 4'd0;
  assign take_second = !has_first;
  assign pixel_last = take_second || !has_second;
  assign pixel_valid = head_valid && (has_first || has_second);

  assign pixel_x = {head.xq, take_second};
  assign pixel_y = head.yr;
  assign pixel_color = take_second ? head.color1 : head.color0;
  assign pixel_count = take_second ? head.count1 : head.count0;
  assign pixel_mode = head.mode;

  // A beat with no covered pixel is dropped without a lookup.
  assign head_pop = head_valid && (!pixel_valid || (pixel_take && pixel_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_done <= 1'b0;
    end else if (head_pop) begin
      first_done <= 1'b0;
    end else if (pixel_take) begin
      first_done <= 1'b1;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_pop;
    end
  end

  assign empty = !beat_valid && !head_valid;

endmodule
