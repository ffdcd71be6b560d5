// We serve line fills and evicts of the four partitions on one AXI4 master.
// Both partition links run on credits, where each cycle of ready grants one
// transfer and each cycle of valid is one transfer, so neither end needs the
// other's signal in the same cycle. An evict line enters the hazard table with
// its first transfer and leaves at its B response, and no read address goes
// out for a tile in the table. Read data reaches the partitions on the shared
// fill bus, one beat per fill credit. A read goes out only if its partition
// already holds a fill credit or the one-line hold buffer is free for it, so
// every read's beats are taken whatever the write channels do.
module rop_axi_arbiter
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [AXI_ADDR_W-1:7] surface_base,
  input  logic [11:0] surface_pitch,

  input  logic [3:0] fill_req_valid,
  output logic [3:0] fill_req_ready,
  input  logic [3:0][TILE_W-1:0] fill_req_tile,
  output logic [3:0] fill_valid,
  input  logic [3:0] fill_ready,
  output logic [AXI_DATA_W-1:0] fill_data,
  input  logic [3:0] evict_valid,
  output logic [3:0] evict_ready,
  input  logic [3:0][TILE_W-1:0] evict_tile,
  input  logic [3:0][EVICT_W-1:0] evict_data,
  input  logic [3:0][3:0] evict_mask,
  input  logic [3:0] evict_last,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [AXI_ID_W-1:0] axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [AXI_DATA_W/8-1:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [AXI_ID_W-1:0] axi_bid,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  output logic hazard_empty,
  output logic axi_error
);

  localparam int LINE_TRANSFERS = 8;
  localparam int EVICT_DEPTH = 8;
  localparam int HAZARD_WAYS = 2;
  localparam int LINE_W = AXI_ADDR_W - 7;

  function automatic logic [1:0] next_in_turn(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] pick;
    logic found;
    pick = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && request[2'(last + 2'(step))]) begin
        pick = 2'(last + 2'(step));
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  logic link_up;

  // fill request slots
  logic [3:0] request_arrive;
  logic [3:0] request_pending;
  logic [3:0] request_credit;
  logic [3:0] request_ready;
  logic [3:0] request_clear;
  logic [3:0][TILE_W-1:0] request_tile;
  logic [3:0] request_hazard;
  logic [3:0] read_grant;

  // evict links and the line in service
  logic [3:0] evict_arrive;
  logic [3:0] evict_waiting;
  logic [3:0] evict_pending;
  logic [3:0] evict_credit;
  logic [3:0][3:0] evict_outstanding;
  logic [3:0][TILE_W-1:0] evict_tile_q;
  logic [3:0][EVICT_W-1:0] evict_data_q;
  logic [3:0][3:0] evict_mask_q;
  logic [3:0] evict_last_q;
  logic [3:0] evict_move;
  logic [3:0] evict_probe;
  logic [3:0] line_candidates;
  logic [3:0] next_candidates;
  logic line_end;
  logic line_active;
  logic [1:0] line_part;
  logic [3:0] line_issued;
  logic [3:0] line_moved;
  logic move;
  logic first_move;
  logic [4:0] line_need;
  logic line_credit;

  // evict FIFO and write data
  logic [$clog2(EVICT_DEPTH)-1:0] fifo_write;
  logic [$clog2(EVICT_DEPTH)-1:0] fifo_read;
  logic [$clog2(EVICT_DEPTH):0] fifo_count;
  logic [EVICT_W+4:0] fifo_entries [EVICT_DEPTH];
  logic [EVICT_W+4:0] fifo_head;
  logic [EVICT_W+4:0] move_entry;
  logic fifo_pop;
  logic pop_low;
  logic pop_high;
  logic write_low;
  logic write_full;
  logic write_accept;
  logic [3:0] head_mask;
  logic [EVICT_W-1:0] low_data;
  logic [EVICT_W-1:0] high_data;
  logic [3:0] low_mask;
  logic [3:0] high_mask;
  logic [15:0] low_strobe;
  logic [15:0] high_strobe;
  logic low_clk;
  logic high_clk;

  // address pipeline
  logic aw_pending;
  logic [TILE_W-1:0] aw_pending_tile;
  logic [1:0] aw_pending_id;
  logic read_busy;
  logic write_busy;
  logic prefer_read;
  logic read_admit;
  logic write_admit;
  logic [1:0] read_pick;
  logic [1:0] read_last;
  logic [3:0] read_candidates;
  logic s0_valid;
  logic s0_write;
  logic [1:0] s0_id;
  logic [TILE_W-1:0] s0_tile;
  logic s1_valid;
  logic s1_write;
  logic [1:0] s1_id;
  logic [17:0] s1_product_low;
  logic [17:0] s1_product_high;
  logic [TX_W-1:0] s1_tx;
  logic s2_valid;
  logic s2_write;
  logic [1:0] s2_id;
  logic [23:0] s2_index;
  logic s3_valid;
  logic s3_write;
  logic [1:0] s3_id;
  logic [16:0] s3_low;
  logic [7:0] s3_index_high;
  logic [LINE_W-1:0] s3_line;
  logic ar_valid_q;
  logic [1:0] ar_id_q;
  logic [LINE_W-1:0] ar_line;
  logic aw_valid_q;
  logic [1:0] aw_id_q;
  logic [LINE_W-1:0] aw_line;

  // hazard table and responses
  logic [4*HAZARD_WAYS-1:0] hazard_valid;
  logic [4*HAZARD_WAYS*TILE_W-1:0] hazard_tile;
  logic [3:0] hazard_space;
  logic b_arrive;
  logic [1:0] b_id_q;
  logic [1:0] b_resp_q;
  logic b_ready_q;

  // read data
  logic r_ready_q;
  logic r_arrive;
  logic r_waiting;
  logic r_holding;
  logic r_move;
  logic [1:0] r_id_q;
  logic [1:0] r_resp_q;
  logic r_last_q;
  logic [AXI_DATA_W-1:0] r_data_q;
  logic r_clk;
  logic [3:0][1:0] r_beat;
  logic [3:0] fill_ready_q;
  logic [3:0][1:0] fill_credit;
  logic [3:0] fill_granted;
  logic fill_clk;

  // read hold buffer
  logic [3:0] read_allowed;
  logic hold_active;
  logic [1:0] hold_id;
  logic hold_reserve;
  logic hold_match;
  logic hold_push;
  logic hold_pop;
  logic hold_leave;
  logic [1:0] hold_write;
  logic [1:0] hold_read;
  logic [2:0] hold_count;
  logic [1:0] hold_sent;
  logic [AXI_DATA_W-1:0] hold_entries [4];
  logic [AXI_DATA_W-1:0] hold_head;
  logic r_direct;

  // constant burst shape
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // The partitions leave reset two cycles after us, behind ctl_rst_n and
  // their own port register, and would drop a credit sent before then.
  // The first of the two cycles is counted by b_ready_q (low in reset, high
  // after it), so link_up rises one cycle after it; a register of its own
  // for the first cycle would be a copy of b_ready_q.
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_up <= 1'b0;
    else
      link_up <= b_ready_q;
  end

  // hazard lookup
  function automatic logic in_table(input logic [TILE_W-1:0] tile,
                                    input logic [4*HAZARD_WAYS-1:0] valid,
                                    input logic [4*HAZARD_WAYS*TILE_W-1:0] tiles);
    logic hit;
    hit = 1'b0;
    for (int entry = 0; entry < 4 * HAZARD_WAYS; entry++)
      hit = hit | (valid[entry] && tiles[TILE_W*entry +: TILE_W] == tile);
    return hit;
  endfunction

  // Fill request slots. One credit is out at a time, so the port register
  // is also the slot. The hazard verdict is registered, and an entry added
  // in the same cycle blocks it for one more cycle.
  for (genvar p = 0; p < 4; p++) begin : g_request
    logic [TILE_W-1:0] tile;

    always_ff @(posedge clk) begin
      if (fill_req_valid[p])
        tile <= fill_req_tile[p];
    end

    assign request_tile[p] = tile;
    assign request_hazard[p] = in_table(tile, hazard_valid, hazard_tile);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_arrive <= '0;
      request_pending <= '0;
      request_credit <= '0;
      request_ready <= '0;
      request_clear <= '0;
    end else begin
      request_arrive <= fill_req_valid;
      request_pending <= (request_pending | request_arrive) & ~read_grant;
      request_credit <= (request_credit | request_ready) & ~request_arrive;
      request_ready <= ~request_credit & ~request_pending & ~request_arrive & ~request_ready & {4{link_up}};
      request_clear <= request_pending & ~read_grant & ~request_hazard & {4{!first_move}};
    end
  end

  assign fill_req_ready = request_ready;

  // evict port registers
  for (genvar p = 0; p < 4; p++) begin : g_evict
    logic port_clk;
    logic [TILE_W-1:0] tile;
    logic [EVICT_W-1:0] data;
    logic [3:0] mask;
    logic last;

    rop_clock_gate u_port_gate (
      .clk        (clk),
      .enable     (evict_valid[p]),
      .test_enable(scan_enable),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
      tile <= evict_tile[p];
      data <= evict_data[p];
      mask <= evict_mask[p];
      last <= evict_last[p];
    end

    assign evict_tile_q[p] = tile;
    assign evict_data_q[p] = data;
    assign evict_mask_q[p] = mask;
    assign evict_last_q[p] = last;
  end

  // Credits. A partition outside the line in service gets one credit, so its
  // first transfer waits in the port register and asks for the line. The
  // partition in service gets the other seven as the FIFO has room for them.
  assign evict_pending = evict_arrive | evict_waiting;
  assign evict_move = {4{line_active}} & (4'd1 << line_part) & evict_pending
                      & {4{fifo_count != ($clog2(EVICT_DEPTH)+1)'(EVICT_DEPTH)}};
  assign move = evict_move != '0;
  assign first_move = move && line_moved == 4'd0;

  assign line_need = 5'(fifo_count) + 5'(evict_outstanding[line_part]) + 5'(evict_credit[line_part])
                     + 5'(evict_waiting[line_part]);
  assign line_credit = line_active && line_issued != 4'(LINE_TRANSFERS) && line_need < 5'(EVICT_DEPTH);

  for (genvar p = 0; p < 4; p++) begin : g_probe
    assign evict_probe[p] = !(line_active && line_part == 2'(p)) && evict_outstanding[p] == 4'd0
                            && !evict_pending[p] && !evict_credit[p] && link_up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_arrive <= '0;
      evict_waiting <= '0;
      evict_credit <= '0;
    end else begin
      evict_arrive <= evict_valid;
      evict_waiting <= evict_pending & ~evict_move;
      evict_credit <= evict_probe | ({4{line_credit}} & (4'd1 << line_part));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_outstanding
    logic [3:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else
        count <= count + 4'(evict_credit[p]) - 4'(evict_arrive[p]);
    end

    assign evict_outstanding[p] = count;
  end

  assign evict_ready = evict_credit;

  // Line grant. The next line is granted in the cycle that the last
  // transfer of the line in service moves, so its first transfer moves in
  // the next cycle.
  assign line_candidates = evict_pending & hazard_space & {4{!aw_pending}};
  assign line_end = move && line_moved == 4'(LINE_TRANSFERS - 1);
  assign next_candidates = line_candidates & ~(4'd1 << line_part);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      line_part <= '0;
      line_issued <= '0;
      line_moved <= '0;
    end else if (!line_active) begin
      if (line_candidates != '0) begin
        line_active <= 1'b1;
        // line_part keeps the last grant until the next, so it is also
        // where the turn starts
        line_part <= next_in_turn(line_candidates, line_part);
        line_issued <= 4'd1;
        line_moved <= '0;
      end
    end else begin
      if (line_credit)
        line_issued <= line_issued + 1'b1;
      if (move)
        line_moved <= line_moved + 1'b1;
      if (line_end && next_candidates != '0) begin
        line_part <= next_in_turn(next_candidates, line_part);
        line_issued <= 4'd1;
        line_moved <= '0;
      end else if (line_end) begin
        line_active <= 1'b0;
      end
    end
  end

  // evict FIFO
  assign move_entry = {evict_last_q[line_part], evict_mask_q[line_part], evict_data_q[line_part]};

  for (genvar i = 0; i < EVICT_DEPTH; i++) begin : g_fifo
    logic entry_clk;
    logic [EVICT_W+4:0] entry;

    rop_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (move && fifo_write == ($clog2(EVICT_DEPTH))'(i)),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= move_entry;
    end

    assign fifo_entries[i] = entry;
  end

  assign fifo_head = fifo_entries[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (move)
        fifo_write <= fifo_write + 1'b1;
      if (fifo_pop)
        fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + ($clog2(EVICT_DEPTH)+1)'(move) - ($clog2(EVICT_DEPTH)+1)'(fifo_pop);
    end
  end

  // W beats, built from an even and an odd transfer
  assign write_accept = write_full && axi_wready;
  assign pop_low = fifo_count != '0 && !write_low && (!write_full || axi_wready);
  assign pop_high = fifo_count != '0 && write_low;
  assign fifo_pop = pop_low || pop_high;

  rop_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (pop_low),
    .test_enable(scan_enable),
    .gated_clk  (low_clk)
  );

  rop_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (pop_high),
    .test_enable(scan_enable),
    .gated_clk  (high_clk)
  );

  // A pixel's four byte strobes are its one mask bit, so each half keeps
  // the four mask bits and the strobes fan out from them.
  assign head_mask = fifo_head[EVICT_W +: 4];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_strobe
    assign low_strobe[4*pixel +: 4] = {4{low_mask[pixel]}};
    assign high_strobe[4*pixel +: 4] = {4{high_mask[pixel]}};
  end

  always_ff @(posedge low_clk) begin
    low_data <= fifo_head[EVICT_W-1:0];
    low_mask <= head_mask;
  end

  always_ff @(posedge high_clk) begin
    high_data <= fifo_head[EVICT_W-1:0];
    high_mask <= head_mask;
  end

  assign axi_wdata = {high_data, low_data};
  assign axi_wstrb = {high_strobe, low_strobe};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_full <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      if (pop_high) begin
        write_low <= 1'b0;
        write_full <= 1'b1;
        axi_wlast <= fifo_head[EVICT_W+4];
      end else begin
        if (pop_low)
          write_low <= 1'b1;
        if (write_accept)
          write_full <= 1'b0;
      end
    end
  end

  assign axi_wvalid = write_full && rst_n;

  // write address of the line, taken with its first transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
    end else if (first_move) begin
      aw_pending <= 1'b1;
    end else if (write_admit) begin
      aw_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_move) begin
      aw_pending_tile <= evict_tile_q[line_part];
      aw_pending_id <= line_part;
    end
  end

  // One read and one write can be in the address pipeline or waiting at
  // the port, and the two take turns when both have one ready. A partition
  // that already holds a fill credit has read out its victim and takes its
  // beats at once. Any other read must reserve the hold buffer, because its
  // partition takes beats only once the victim's W beats have moved.
  assign read_allowed = fill_granted | {4{!hold_active}};
  assign read_candidates = request_pending & request_clear & read_allowed;
  assign read_pick = next_in_turn(read_candidates, read_last);
  assign read_admit = read_candidates != '0 && !read_busy && (prefer_read || !aw_pending || write_busy);
  assign write_admit = aw_pending && !write_busy && !read_admit;
  assign read_grant = {4{read_admit}} & (4'd1 << read_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      write_busy <= 1'b0;
      prefer_read <= 1'b0;
      read_last <= '0;
    end else begin
      if (read_admit) begin
        read_busy <= 1'b1;
        read_last <= read_pick;
      end else if (axi_arvalid && axi_arready) begin
        read_busy <= 1'b0;
      end
      if (write_admit)
        write_busy <= 1'b1;
      else if (axi_awvalid && axi_awready)
        write_busy <= 1'b0;
      if (read_admit)
        prefer_read <= 1'b0;
      else if (write_admit)
        prefer_read <= 1'b1;
    end
  end

  // line address = base + (ty * pitch + tx) * 128, over four stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= read_admit || write_admit;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_admit || write_admit) begin
      s0_write <= write_admit;
      s0_id <= write_admit ? aw_pending_id : read_pick;
      s0_tile <= write_admit ? aw_pending_tile : request_tile[read_pick];
    end
    s1_write <= s0_write;
    s1_id <= s0_id;
    s1_product_low <= 18'(s0_tile[TILE_W-1:TX_W]) * 18'(surface_pitch[5:0]);
    s1_product_high <= 18'(s0_tile[TILE_W-1:TX_W]) * 18'(surface_pitch[11:6]);
    s1_tx <= s0_tile[TX_W-1:0];
    s2_write <= s1_write;
    s2_id <= s1_id;
    s2_index <= 24'(s1_product_low) + {s1_product_high, 6'd0} + 24'(s1_tx);
    s3_write <= s2_write;
    s3_id <= s2_id;
    s3_low <= 17'(surface_base[22:7]) + 17'(s2_index[15:0]);
    s3_index_high <= s2_index[23:16];
  end

  assign s3_line = {surface_base[AXI_ADDR_W-1:23] + 17'(s3_index_high) + 17'(s3_low[16]), s3_low[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      aw_valid_q <= 1'b0;
    end else begin
      if (s3_valid && !s3_write)
        ar_valid_q <= 1'b1;
      else if (axi_arready)
        ar_valid_q <= 1'b0;
      if (s3_valid && s3_write)
        aw_valid_q <= 1'b1;
      else if (axi_awready)
        aw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && !s3_write) begin
      ar_id_q <= s3_id;
      ar_line <= s3_line;
    end
    if (s3_valid && s3_write) begin
      aw_id_q <= s3_id;
      aw_line <= s3_line;
    end
  end

  assign axi_arvalid = ar_valid_q && rst_n;
  assign axi_arid = ar_id_q;
  assign axi_araddr = {ar_line, 7'd0};
  assign axi_awvalid = aw_valid_q && rst_n;
  assign axi_awid = aw_id_q;
  assign axi_awaddr = {aw_line, 7'd0};

  // Hazard table, two lines per partition. B responses of one ID come back
  // in order, so each one frees the oldest entry of its partition.
  for (genvar p = 0; p < 4; p++) begin : g_hazard
    logic insert;
    logic remove;
    logic [HAZARD_WAYS-1:0] valid;
    logic [HAZARD_WAYS-1:0][TILE_W-1:0] tiles;
    logic head;
    logic tail;

    assign insert = first_move && line_part == 2'(p);
    assign remove = b_arrive && b_id_q == 2'(p) && valid[head];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        head <= 1'b0;
        tail <= 1'b0;
      end else begin
        if (insert) begin
          valid[tail] <= 1'b1;
          tail <= !tail;
        end
        if (remove) begin
          valid[head] <= 1'b0;
          head <= !head;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (insert)
        tiles[tail] <= evict_tile_q[p];
    end

    assign hazard_valid[HAZARD_WAYS*p +: HAZARD_WAYS] = valid;
    assign hazard_tile[HAZARD_WAYS*TILE_W*p +: HAZARD_WAYS*TILE_W] = tiles;
    assign hazard_space[p] = !valid[tail];
  end

  assign hazard_empty = hazard_valid == '0;

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      b_arrive <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_arrive <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      b_id_q <= axi_bid;
      b_resp_q <= axi_bresp;
    end
  end

  assign axi_bready = b_ready_q && rst_n;

  // Read data. RREADY is up at most every other cycle, because a beat may
  // still be arriving when the next one is decided. A fill credit is used in
  // the cycle it arrives. A beat of the reserved read goes straight on only
  // while the hold buffer is empty, so its beats stay in order, and the
  // buffer's head goes to the fill bus ahead of the R register.
  for (genvar p = 0; p < 4; p++) begin : g_fill_granted
    assign fill_granted[p] = fill_credit[p] != 2'd0 || fill_ready_q[p];
  end

  assign r_holding = r_arrive || r_waiting;
  assign hold_match = r_holding && hold_active && r_id_q == hold_id;
  assign hold_pop = hold_count != 3'd0 && fill_granted[hold_id];
  assign r_direct = r_holding && !hold_pop && fill_granted[r_id_q] && !(hold_match && hold_count != 3'd0);
  assign hold_push = hold_match && !r_direct;
  assign hold_leave = hold_pop || (hold_match && r_direct);
  assign r_move = hold_push || r_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready_q <= 1'b0;
      r_arrive <= 1'b0;
      r_waiting <= 1'b0;
    end else begin
      r_ready_q <= !r_ready_q && !(r_holding && !r_move);
      r_arrive <= axi_rvalid && axi_rready;
      r_waiting <= r_holding && !r_move;
    end
  end

  assign axi_rready = r_ready_q && rst_n;

  rop_clock_gate u_r_gate (
    .clk        (clk),
    .enable     (axi_rvalid && axi_rready),
    .test_enable(scan_enable),
    .gated_clk  (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id_q <= axi_rid;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
    r_data_q <= axi_rdata;
  end

  // beat count per ID, to check RLAST
  for (genvar p = 0; p < 4; p++) begin : g_beat
    logic [1:0] beat;

    always_ff @(posedge clk) begin
      if (!rst_n)
        beat <= '0;
      else if (r_arrive && r_id_q == 2'(p))
        beat <= beat + 1'b1;
    end

    assign r_beat[p] = beat;
  end

  // Hold buffer reservation, one read at a time. It ends once the buffer is
  // empty and the reserved partition holds a fill grant, since that
  // partition then takes the rest of its beats without waiting on W, so the
  // next partition's read can go out during this one's latency.
  assign hold_reserve = read_admit && !fill_granted[read_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
      hold_write <= '0;
      hold_read <= '0;
      hold_count <= '0;
      hold_sent <= '0;
    end else begin
      if (hold_reserve)
        hold_active <= 1'b1;
      else if ((hold_leave && hold_sent == 2'd3) || (hold_count == 3'd0 && fill_granted[hold_id]))
        hold_active <= 1'b0;
      if (hold_push)
        hold_write <= hold_write + 1'b1;
      if (hold_pop)
        hold_read <= hold_read + 1'b1;
      if (hold_reserve)
        hold_sent <= '0;
      else if (hold_leave)
        hold_sent <= hold_sent + 1'b1;
      hold_count <= hold_count + 3'(hold_push) - 3'(hold_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_reserve)
      hold_id <= read_pick;
  end

  for (genvar i = 0; i < 4; i++) begin : g_hold
    logic entry_clk;
    logic [AXI_DATA_W-1:0] entry;

    rop_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (hold_push && hold_write == 2'(i)),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= r_data_q;
    end

    assign hold_entries[i] = entry;
  end

  assign hold_head = hold_entries[hold_read];

  // fill bus, one beat per credit
  for (genvar p = 0; p < 4; p++) begin : g_fill_credit
    logic [1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else
        count <= count + 2'(fill_ready_q[p]) - 2'(hold_pop && hold_id == 2'(p))
                 - 2'(r_direct && r_id_q == 2'(p));
    end

    assign fill_credit[p] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= '0;
      fill_valid <= '0;
    end else begin
      fill_ready_q <= fill_ready;
      fill_valid <= ({4{hold_pop}} & (4'd1 << hold_id)) | ({4{r_direct}} & (4'd1 << r_id_q));
    end
  end

  rop_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (hold_pop || r_direct),
    .test_enable(scan_enable),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= hold_pop ? hold_head : r_data_q;
  end

  // error responses and a misplaced RLAST
  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_error <= 1'b0;
    else
      axi_error <= (b_arrive && b_resp_q != 2'd0)
                   || (r_arrive && (r_resp_q != 2'd0 || r_last_q != (r_beat[r_id_q] == 2'd3)));
  end

endmodule
