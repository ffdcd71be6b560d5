// In-flight pixel tracker. The next pixel waits in a pending register while
// we match its address against all 16 entries in one cycle. It is read only
// in a read slot, with no older blend to the same pixel in flight and a free
// entry, and the entry it takes is released when its result is written back.

module rop_tracker
  import rop_pkg::*;
#(
  parameter int READ_PERIOD = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic pixel_load,
  input  logic [4:0] pixel_slot,
  input  logic [2:0] pixel_x,
  input  logic [1:0] pixel_y,
  input  logic [31:0] pixel_color,
  input  logic [3:0] pixel_count,
  input  logic [3:0] pixel_mode,
  output logic pending_valid,
  output logic pending_free,

  output logic issue,
  output logic [1:0] issue_bank,
  output logic [7:0] issue_word,
  output logic [4:0] issue_slot,
  output logic [4:0] issue_pixel,
  output logic [31:0] issue_color,
  output logic [3:0] issue_count,
  output logic [3:0] issue_mode,
  output logic [3:0] issue_tag,

  input  logic writeback_valid,
  input  logic [3:0] writeback_tag,
  input  logic [31:0] writeback_color,
  output logic write_valid,
  output logic [1:0] write_bank,
  output logic [7:0] write_word,
  output logic [31:0] write_data,

  output logic empty
);

  localparam int PHASE_W = $clog2(READ_PERIOD);

  // pixel address {slot, y, x}
  logic [9:0] pending_address;
  logic [31:0] pending_color;
  logic [3:0] pending_count;
  logic [3:0] pending_mode;
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [9:0] entry_address [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] hazard;
  logic [3:0] free_entry;
  logic full;
  logic [PHASE_W-1:0] phase;
  logic read_slot;
  logic [9:0] writeback_address;

  // pending pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pixel_load) begin
      pending_valid <= 1'b1;
    end else if (issue) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      pending_address <= {pixel_slot, pixel_y, pixel_x};
      pending_color <= pixel_color;
      pending_count <= pixel_count;
      pending_mode <= pixel_mode;
    end
  end

  // A new pixel is only taken into an empty pending register. Read slots are
  // at least two cycles apart, so this costs no throughput and keeps the match
  // result away from the queue pointers.
  assign pending_free = !pending_valid;

  // read slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == PHASE_W'(READ_PERIOD - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign read_slot = phase == '0;

  // address match
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_match
    assign hazard[i] = entry_valid[i] && entry_address[i] == pending_address;
  end

  assign full = &entry_valid;

  always_comb begin
    free_entry = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_entry = 4'(i);
      end
    end
  end

  assign issue = pending_valid && read_slot && hazard == '0 && !full;

  assign issue_slot = pending_address[9:5];
  assign issue_pixel = pending_address[4:0];
  assign issue_bank = pending_address[1:0];
  assign issue_word = {pending_address[9:5], pending_address[4:3], pending_address[2]};
  assign issue_color = pending_color;
  assign issue_count = pending_count;
  assign issue_mode = pending_mode;
  assign issue_tag = free_entry;

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (issue && free_entry == 4'(i)) begin
        entry_valid[i] <= 1'b1;
      end else if (writeback_valid && writeback_tag == 4'(i)) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (issue && free_entry == 4'(i)) begin
        entry_address[i] <= pending_address;
      end
    end
  end

  assign empty = entry_valid == '0;

  // write-back
  assign writeback_address = entry_address[writeback_tag];
  assign write_valid = writeback_valid;
  assign write_bank = writeback_address[1:0];
  assign write_word = {writeback_address[9:5], writeback_address[4:3], writeback_address[2]};
  assign write_data = writeback_color;

endmodule
