// AXI4 memory for the top-level unit tests

module axi_slave (
  input  logic clk,
  input  logic rst_n,

  input  logic awvalid,
  output logic awready,
  input  logic [1:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [1:0] bid,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  input  logic [1:0] arid,
  input  logic [39:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  output logic rvalid,
  input  logic rready,
  output logic [1:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  // knobs
  bit hold_awready = 1'b0;
  bit hold_wready = 1'b0;
  bit hold_bvalid = 1'b0;
  bit hold_arready = 1'b0;
  int r_gap_percent = 0;
  int w_gap_percent = 0;
  int read_latency = 10;
  int write_latency = 10;
  bit error_next_write = 1'b0;
  bit error_next_read = 1'b0;

  // results
  int writes = 0;
  int reads = 0;
  int violations = 0;
  int protocol_errors = 0;
  int r_beats = 0;
  int r_stall_cycles = 0;
  logic [255:0] memory [logic [39:0]];
  longint b_cycle [logic [39:0]];
  longint ar_cycle [logic [39:0]];
  int ar_order [$];
  int aw_order [$];

  typedef struct {
    logic [1:0] id;
    logic [39:0] addr;
    longint due;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } beat_t;

  request_t aw_queue [$];
  beat_t w_queue [$];
  request_t b_queue [$];
  request_t ar_queue [$];
  int in_progress [logic [39:0]];
  longint cycle = 0;
  int r_beat = 0;
  bit r_error = 1'b0;

  function automatic logic [255:0] line_pattern(input logic [39:0] addr, input int beat);
    return {8{addr[31:0] ^ 32'(beat * 32'h1111_0000)}};
  endfunction

  function automatic logic [255:0] read_beat(input logic [39:0] line, input int beat);
    logic [39:0] key;
    key = line + 40'(32 * beat);
    if (memory.exists(key))
      return memory[key];
    return line_pattern(line, beat);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      ar_queue.delete();
      in_progress.delete();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      r_beat = 0;
    end else begin
      // a read of a line whose write is still open
      if (arvalid && in_progress.exists(araddr))
        violations++;
      if (awvalid && (awlen != 8'd3 || awsize != 3'd5 || awburst != 2'd1 || awaddr[6:0] != 0))
        protocol_errors++;
      if (arvalid && (arlen != 8'd3 || arsize != 3'd5 || arburst != 2'd1 || araddr[6:0] != 0))
        protocol_errors++;
      if (awvalid && !in_progress.exists(awaddr))
        in_progress[awaddr] = 0;

      // write address and data
      if (awvalid && awready) begin
        request_t request;
        request.id = awid;
        request.addr = awaddr;
        request.due = 0;
        aw_queue.push_back(request);
        aw_order.push_back(int'(awid));
        in_progress[awaddr] = 1;
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        w_queue.push_back(beat);
      end
      if (aw_queue.size() != 0 && w_queue.size() >= 4) begin
        request_t request;
        request = aw_queue.pop_front();
        for (int k = 0; k < 4; k++) begin
          beat_t beat;
          logic [39:0] key;
          logic [255:0] word;
          beat = w_queue.pop_front();
          if (beat.last != (k == 3))
            protocol_errors++;
          key = request.addr + 40'(32 * k);
          word = read_beat(request.addr, k);
          for (int b = 0; b < 32; b++)
            if (beat.strb[b])
              word[8*b +: 8] = beat.data[8*b +: 8];
          memory[key] = word;
        end
        writes++;
        request.due = cycle + longint'(write_latency);
        b_queue.push_back(request);
      end

      // write response
      if (bvalid && bready) begin
        request_t request;
        request = b_queue.pop_front();
        b_cycle[request.addr] = cycle;
        in_progress.delete(request.addr);
        bvalid <= 1'b0;
      end else if (!bvalid && b_queue.size() != 0 && b_queue[0].due <= cycle && !hold_bvalid) begin
        bvalid <= 1'b1;
        bid <= b_queue[0].id;
        bresp <= error_next_write ? 2'b10 : 2'b00;
        error_next_write = 1'b0;
      end

      // read address
      if (arvalid && arready) begin
        request_t request;
        request.id = arid;
        request.addr = araddr;
        request.due = cycle + longint'(read_latency);
        ar_queue.push_back(request);
        ar_order.push_back(int'(arid));
        ar_cycle[araddr] = cycle;
        reads++;
      end

      // read data, bursts in order
      if (rvalid && !rready)
        r_stall_cycles++;
      if (rvalid && rready) begin
        r_beats++;
        if (r_beat == 3) begin
          void'(ar_queue.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
      if ((!rvalid || rready) && ar_queue.size() != 0 && ar_queue[0].due <= cycle
          && $urandom_range(99) >= r_gap_percent) begin
        if (r_beat == 0) begin
          r_error = error_next_read;
          error_next_read = 1'b0;
        end
        rvalid <= 1'b1;
        rid <= ar_queue[0].id;
        rdata <= read_beat(ar_queue[0].addr, r_beat);
        rresp <= r_error ? 2'b10 : 2'b00;
        rlast <= r_beat == 3;
      end else if (rready) begin
        rvalid <= 1'b0;
      end

      awready <= !hold_awready;
      wready <= !hold_wready && $urandom_range(99) >= w_gap_percent;
      arready <= !hold_arready;
    end
  end

endmodule
