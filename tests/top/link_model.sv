// Partition side of the fill and evict links, for the arbiter tests

module link_model (
  input  logic clk,
  input  logic rst_n,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [22:0] fill_req_tile,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,

  output logic evict_valid,
  input  logic evict_ready,
  output logic [22:0] evict_tile,
  output logic [127:0] evict_data,
  output logic [3:0] evict_mask,
  output logic evict_last
);

  typedef struct {
    logic [22:0] tile;
    logic [127:0] data;
    logic [3:0] mask;
    logic last;
    longint due;
  } transfer_t;

  // knobs
  int fill_gap = 2;

  // results
  int errors = 0;
  int fills_done = 0;
  int evicts_sent = 0;
  longint evict_first_cycle [logic [22:0]];
  longint evict_done_cycle [logic [22:0]];
  logic [255:0] fill_beats [logic [24:0]];

  longint cycle = 0;
  logic fill_req_ready_q;
  logic evict_ready_q;
  logic fill_valid_q;
  logic [255:0] fill_data_q;
  bit request_grant = 1'b0;
  int evict_grants = 0;
  transfer_t evict_queue [$];
  transfer_t in_flight [$];
  logic [22:0] fill_queue [$];
  bit fill_busy = 1'b0;

  task automatic evict_line(input logic [22:0] tile, input logic [3:0] mask_seed);
    for (int k = 0; k < 8; k++) begin
      transfer_t transfer;
      transfer.tile = tile;
      transfer.data = {4{tile[7:0], 8'(k), 16'(mask_seed)}} ^ {4{32'hA5A5_0000}};
      transfer.mask = 4'(mask_seed + k) | 4'b1000;
      transfer.last = k == 7;
      transfer.due = 0;
      evict_queue.push_back(transfer);
    end
  endtask

  task automatic request_fill(input logic [22:0] tile);
    fill_queue.push_back(tile);
  endtask

  function automatic logic [255:0] beat_of(input logic [22:0] tile, input int row);
    if (!fill_beats.exists({tile, 2'(row)}))
      return 'x;
    return fill_beats[{tile, 2'(row)}];
  endfunction

  function automatic bit idle();
    return evict_queue.size() == 0 && in_flight.size() == 0 && fill_queue.size() == 0 && !fill_busy;
  endfunction

  // port registers and grants
  always @(posedge clk) begin
    cycle++;
    fill_req_ready_q <= fill_req_ready;
    evict_ready_q <= evict_ready;
    fill_valid_q <= fill_valid;
    fill_data_q <= fill_data;
    if (!rst_n) begin
      fill_req_ready_q <= 1'b0;
      evict_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
      evict_grants = 0;
      request_grant = 1'b0;
    end else begin
      if (evict_ready_q)
        evict_grants++;
      if (fill_req_ready_q)
        request_grant = 1'b1;
    end
  end

  // evict transfers, one per grant, four cycles later
  always @(posedge clk) begin
    evict_valid <= 1'b0;
    if (!rst_n) begin
      in_flight.delete();
    end else begin
      if (evict_grants > 0 && evict_queue.size() != 0) begin
        transfer_t transfer;
        evict_grants--;
        transfer = evict_queue.pop_front();
        transfer.due = cycle + 4;
        in_flight.push_back(transfer);
      end
      if (in_flight.size() != 0 && in_flight[0].due <= cycle) begin
        transfer_t transfer;
        transfer = in_flight.pop_front();
        evict_valid <= 1'b1;
        evict_tile <= transfer.tile;
        evict_data <= transfer.data;
        evict_mask <= transfer.mask;
        evict_last <= transfer.last;
        if (!evict_first_cycle.exists(transfer.tile) || evict_done_cycle.exists(transfer.tile)) begin
          evict_first_cycle[transfer.tile] = cycle;
          evict_done_cycle.delete(transfer.tile);
        end
        if (transfer.last) begin
          evict_done_cycle[transfer.tile] = cycle;
          evicts_sent++;
        end
      end
    end
  end

  // fill requests and beats
  initial begin
    fill_req_valid = 1'b0;
    fill_ready = 1'b0;
    fill_req_tile = '0;
  end

  always begin
    begin
      @(posedge clk);
      if (rst_n && fill_queue.size() != 0 && request_grant) begin
        logic [22:0] tile;
        tile = fill_queue.pop_front();
        fill_busy = 1'b1;
        request_grant = 1'b0;
        fill_req_valid <= 1'b1;
        fill_req_tile <= tile;
        @(posedge clk);
        fill_req_valid <= 1'b0;
        for (int row = 0; row < 4; row++) begin
          fill_ready <= 1'b1;
          @(posedge clk);
          fill_ready <= 1'b0;
          while (!fill_valid_q)
            @(posedge clk);
          fill_beats[{tile, 2'(row)}] = fill_data_q;
          repeat (fill_gap) @(posedge clk);
        end
        fills_done++;
        fill_busy = 1'b0;
      end
    end
  end

  // a fill beat needs a grant that is still open
  int granted = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (fill_ready)
        granted++;
      if (fill_valid_q) begin
        if (granted == 0)
          errors++;
        else
          granted--;
      end
    end else begin
      granted = 0;
    end
  end

endmodule
