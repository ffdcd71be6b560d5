// Queue of pixels that leave in order at fixed offsets after their write

module rop_blend_queue #(
  parameter int WIDTH = 8,
  parameter int ENTRIES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic write,
  input  logic [WIDTH-1:0] write_data,

  input  logic early_read,
  output logic [WIDTH-1:0] early_data,

  input  logic read,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] early_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0] stored [ENTRIES];

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      early_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
      end
      if (early_read) begin
        early_pointer <= advance(early_pointer);
      end
      if (read) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_pointer == POINTER_W'(index)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign stored[index] = entry;
  end

  assign early_data = stored[early_pointer];
  assign read_data = stored[read_pointer];

endmodule
