// Line work of the partition: refills on a miss, flush and invalidate, and
// the partition side of the fill and evict links. Every job first waits until
// no pixel is pending or in flight, so a victim is only chosen once its last
// blend has been written back. The fill request of a miss goes out as soon as
// the miss is seen, so the L2's read runs beside the drain and the evict, and
// fill beats are granted only once the victim has been read out. On the links
// a ready pulse grants exactly one transfer, which keeps them correct with
// registers at both ends.

module rop_fill_evict
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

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

  input  logic miss,
  input  logic [TILE_W-1:0] miss_tile,
  input  logic drained,
  input  logic pipeline_empty,
  output logic dispatch_block,

  input  logic [4:0] victim_slot,
  input  logic flush_found,
  input  logic [4:0] flush_slot,
  output logic [4:0] line_slot,
  input  logic [TILE_W-1:0] line_tile,
  input  logic line_resident,
  input  logic [LINES-1:0] line_dirty,
  output logic install,
  output logic clean,
  output logic invalidate,

  output logic line_access,
  output logic line_write,
  output logic [7:0] line_word,
  output logic [127:0] line_wdata,
  input  logic line_rdata_valid,
  input  logic [127:0] line_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    MISS_DRAIN,
    COMMAND_DRAIN,
    FLUSH_SCAN,
    SELECT,
    EVICT,
    FILL_REQUEST,
    FILL
  } state_t;

  state_t state;
  logic refill;
  logic command_pending;
  logic command_flush;
  logic command_finish;

  logic fill_req_ready_q;
  logic fill_valid_q;
  logic [AXI_DATA_W-1:0] fill_data_q;
  logic fill_clk;
  logic evict_ready_q;
  logic cmd_valid_q;
  logic [1:0] cmd_q;
  logic evict_clk;

  logic request_grant;
  logic request_due;
  logic request_send;
  logic request_sent;
  logic [3:0] evict_grants;
  logic [3:0] evict_issued;
  logic [2:0] evict_sent;
  logic evict_issue;
  logic evict_done;

  logic fill_grant;
  logic fill_outstanding;
  logic [2:0] fill_granted;
  logic [1:0] fill_row;
  logic fill_first;
  logic fill_second;
  logic fill_done;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
      evict_ready_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      fill_req_ready_q <= fill_req_ready;
      fill_valid_q <= fill_valid;
      evict_ready_q <= evict_ready;
      cmd_valid_q <= ctl_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_q <= ctl_cmd;
  end

  rop_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_enable),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_flush <= 1'b0;
    end else if (command_finish) begin
      command_pending <= 1'b0;
    end else if (cmd_valid_q && !command_pending && (cmd_q == CMD_FLUSH || cmd_q == CMD_INVALIDATE)) begin
      command_pending <= 1'b1;
      command_flush <= cmd_q == CMD_FLUSH;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      refill <= 1'b0;
      line_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (command_pending) begin
            state <= COMMAND_DRAIN;
          end else if (miss) begin
            state <= MISS_DRAIN;
          end
        end
        MISS_DRAIN: begin
          if (drained) begin
            line_slot <= victim_slot;
            refill <= 1'b1;
            state <= SELECT;
          end
        end
        COMMAND_DRAIN: begin
          if (drained && command_flush) begin
            state <= FLUSH_SCAN;
          end else if (drained) begin
            state <= IDLE;
          end
        end
        FLUSH_SCAN: begin
          if (flush_found) begin
            line_slot <= flush_slot;
            refill <= 1'b0;
            state <= SELECT;
          end else begin
            state <= IDLE;
          end
        end
        SELECT: begin
          if (line_resident && line_dirty != '0) begin
            state <= EVICT;
          end else if (refill) begin
            state <= FILL_REQUEST;
          end else begin
            state <= FLUSH_SCAN;
          end
        end
        EVICT: begin
          if (evict_done && refill) begin
            state <= FILL_REQUEST;
          end else if (evict_done) begin
            state <= FLUSH_SCAN;
          end
        end
        FILL_REQUEST: begin
          if (request_sent) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign dispatch_block = state != IDLE || command_pending;
  assign invalidate = state == COMMAND_DRAIN && drained && !command_flush;
  assign clean = state == EVICT && evict_done && !refill;
  assign install = fill_done;
  assign command_finish = invalidate || (state == FLUSH_SCAN && !flush_found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_cmd_done <= 1'b0;
      ctl_idle <= 1'b0;
    end else begin
      ctl_cmd_done <= command_finish;
      ctl_idle <= pipeline_empty && state == IDLE && !command_pending && !cmd_valid_q;
    end
  end

  // fill request, sent once per miss as soon as the miss is seen
  assign request_due = (state == IDLE && !command_pending && miss) || state == MISS_DRAIN
                       || (refill && (state == SELECT || state == EVICT || state == FILL_REQUEST));
  assign request_send = request_due && request_grant && !request_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_grant <= 1'b0;
      request_sent <= 1'b0;
      fill_req_valid <= 1'b0;
    end else begin
      if (fill_req_ready_q) begin
        request_grant <= 1'b1;
      end else if (request_send) begin
        request_grant <= 1'b0;
      end
      if (request_send) begin
        request_sent <= 1'b1;
      end else if (fill_done) begin
        request_sent <= 1'b0;
      end
      fill_req_valid <= request_send;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && !command_pending && miss) begin
      fill_req_tile <= miss_tile;
    end
  end

  // evict reads, one per grant, a grant taken in the cycle it arrives
  assign evict_issue = state == EVICT && !evict_issued[3] && (evict_grants != '0 || evict_ready_q);
  assign evict_done = line_rdata_valid && evict_sent == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_grants <= '0;
    end else begin
      evict_grants <= evict_grants + 4'(evict_ready_q) - 4'(evict_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_issued <= '0;
      evict_sent <= '0;
    end else if (state == SELECT) begin
      evict_issued <= '0;
      evict_sent <= '0;
    end else begin
      if (evict_issue) begin
        evict_issued <= evict_issued + 1'b1;
      end
      if (line_rdata_valid) begin
        evict_sent <= evict_sent + 1'b1;
      end
    end
  end

  // evict transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_last <= 1'b0;
      evict_mask <= '0;
    end else begin
      evict_valid <= line_rdata_valid;
      if (line_rdata_valid) begin
        evict_last <= evict_sent == 3'd7;
        evict_mask <= line_dirty[4*evict_sent +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      evict_tile <= line_tile;
    end
  end

  rop_clock_gate u_evict_gate (
    .clk        (clk),
    .enable     (line_rdata_valid),
    .test_enable(scan_enable),
    .gated_clk  (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_data <= line_rdata;
  end

  // Fill beats: one grant at a time, the next one given as a beat arrives, so
  // a beat is written as two words into every bank before the next one can
  // reach the port register.
  assign fill_grant = state == FILL && (!fill_outstanding || fill_valid_q) && fill_granted != 3'd4;
  assign fill_first = state == FILL && fill_outstanding && fill_valid_q;
  assign fill_done = fill_second && fill_row == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      fill_outstanding <= 1'b0;
      fill_granted <= '0;
      fill_row <= '0;
      fill_second <= 1'b0;
    end else begin
      fill_ready <= fill_grant;
      if (fill_grant) begin
        fill_outstanding <= 1'b1;
      end else if (fill_valid_q) begin
        fill_outstanding <= 1'b0;
      end
      if (state == FILL_REQUEST) begin
        fill_granted <= '0;
        fill_row <= '0;
      end else begin
        if (fill_grant) begin
          fill_granted <= fill_granted + 1'b1;
        end
        if (fill_second) begin
          fill_row <= fill_row + 1'b1;
        end
      end
      fill_second <= fill_first;
    end
  end

  // line accesses
  assign line_access = evict_issue || fill_first || fill_second;
  assign line_write = fill_first || fill_second;
  assign line_word = evict_issue ? {line_slot, evict_issued[2:0]} : {line_slot, fill_row, fill_second};
  assign line_wdata = fill_second ? fill_data_q[255:128] : fill_data_q[127:0];

endmodule
