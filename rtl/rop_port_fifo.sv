// We register the port, then write the beat into the FIFO on the next cycle.
// Ready is a flop, so it must leave room for the beat of the current cycle
// and for one more, which it does by counting the port register and its own
// last value against the free entries.
module rop_port_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic open,
  input  logic port_valid,
  output logic port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,
  output logic idle
);

  localparam int PTR_W = $clog2(DEPTH);

  logic ready_q;
  logic beat_valid;
  logic [WIDTH-1:0] beat_data;
  logic beat_clk;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic [PTR_W+1:0] committed;
  logic [WIDTH-1:0] entries [DEPTH];

  // port register
  assign port_ready = ready_q & rst_n;

  assign committed = (PTR_W+2)'(count) + (PTR_W+2)'(beat_valid) + (PTR_W+2)'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= open && (committed < (PTR_W+2)'(DEPTH));
      beat_valid <= port_valid & port_ready;
    end
  end

  rop_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (port_valid & port_ready),
    .test_enable(scan_enable),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= port_data;
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    rop_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (beat_valid && (write_ptr == PTR_W'(i))),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_data;
    end

    assign entries[i] = entry;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (beat_valid)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + (PTR_W+1)'(beat_valid) - (PTR_W+1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_ptr];
  assign idle = (count == '0) && !beat_valid && !ready_q;

endmodule
