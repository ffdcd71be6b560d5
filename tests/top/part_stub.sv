// Behavioural stand-in for one partition, for the top-level unit tests

module rop_part
  import rop_pkg::*;
(
  input  logic clk,
  input  logic ctl_rst_n,

  input  logic in_valid,
  input  logic [LINK_W-1:0] in_data,
  output logic in_credit,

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

  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [BANK_ADDR_W-1:0] bist_addr,
  input  logic bist_wdata,
  input  logic bist_cmp,
  input  logic bist_exp,
  input  logic bist_clr,
  output logic [BANKS-1:0] bist_fail,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // knobs set by the bench
  int pop_period = 1;
  bit stall = 1'b0;
  int dirty_lines = 0;
  int tile_base = 0;
  int stuck_bank = -1;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // what the bench reads back
  int beats_taken = 0;
  int commands_seen = 0;
  int flushes_seen = 0;
  int invalidates_seen = 0;
  int bist_ops = 0;
  int overflow = 0;
  int bist_while_busy = 0;

  logic rst_n;
  logic in_valid_q;
  logic [LINK_W-1:0] in_data_q;
  link_beat_t queue [$];
  int pop_wait = 0;
  bit busy = 1'b0;
  int evict_grants = 0;
  logic evict_ready_q;
  logic cmd_valid_q;
  logic [1:0] cmd_q;
  logic [31:0] banks [BANKS][BANK_WORDS];
  logic [3:0] op_valid;
  logic op_en;
  logic op_ce;
  logic op_we;
  logic [7:0] op_addr;
  logic op_wdata;
  logic op_cmp;
  logic op_exp;
  logic op_clr;
  logic read_check;
  logic read_exp;
  logic [BANKS-1:0][31:0] read_word;

  assign scan_out = '0;
  assign fill_req_valid = 1'b0;
  assign fill_req_tile = '0;
  assign fill_ready = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= ctl_rst_n;
  end

  // link queue
  always @(posedge clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data;
    in_credit <= 1'b0;
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      queue.delete();
      pop_wait = 0;
    end else begin
      if (in_valid_q) begin
        queue.push_back(link_beat_t'(in_data_q));
        if (queue.size() > QUEUE_DEPTH)
          overflow++;
      end
      if (queue.size() != 0 && !stall) begin
        pop_wait++;
        if (pop_wait >= pop_period) begin
          pop_wait = 0;
          void'(queue.pop_front());
          beats_taken++;
          in_credit <= 1'b1;
        end
      end
    end
  end

  typedef struct {
    logic [TILE_W-1:0] tile;
    logic [EVICT_W-1:0] data;
    logic [3:0] mask;
    logic last;
    longint due;
  } evict_t;

  evict_t evict_queue [$];
  evict_t evict_flight [$];
  longint cycle = 0;

  // Commands and evicts. A transfer leaves four cycles after its grant, one
  // per cycle at most, as the partition's bank reads allow.
  always @(posedge clk) begin
    cycle++;
    evict_ready_q <= evict_ready;
    cmd_valid_q <= ctl_cmd_valid;
    cmd_q <= ctl_cmd;
    evict_valid <= 1'b0;
    if (!rst_n) begin
      evict_ready_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      evict_grants = 0;
      evict_queue.delete();
      evict_flight.delete();
    end else begin
      if (evict_ready_q)
        evict_grants++;
      if (evict_grants > 0 && evict_queue.size() != 0) begin
        evict_t item;
        evict_grants--;
        item = evict_queue.pop_front();
        item.due = cycle + 4;
        evict_flight.push_back(item);
      end
      if (evict_flight.size() != 0 && evict_flight[0].due <= cycle) begin
        evict_t item;
        item = evict_flight.pop_front();
        evict_valid <= 1'b1;
        evict_tile <= item.tile;
        evict_data <= item.data;
        evict_mask <= item.mask;
        evict_last <= item.last;
      end
    end
  end

  initial begin
    ctl_cmd_done = 1'b0;
    ctl_idle = 1'b0;
    evict_valid = 1'b0;
    evict_last = 1'b0;
    evict_mask = '0;
    evict_tile = '0;
    evict_data = '0;
  end

  always begin
    begin
      @(posedge clk);
      ctl_cmd_done <= 1'b0;
      if (rst_n && cmd_valid_q) begin
        commands_seen++;
        if (bist_en)
          bist_while_busy++;
        busy = 1'b1;
        if (cmd_q == CMD_FLUSH) begin
          flushes_seen++;
          for (int line = 0; line < dirty_lines; line++)
            for (int transfer = 0; transfer < 8; transfer++) begin
              evict_t item;
              item.tile = TILE_W'(tile_base + line);
              item.data = {4{8'(transfer), 24'(tile_base + line)}};
              item.mask = 4'(line + transfer) | 4'b0001;
              item.last = transfer == 7;
              item.due = 0;
              evict_queue.push_back(item);
            end
          dirty_lines = 0;
          while ((evict_queue.size() != 0 || evict_flight.size() != 0) && rst_n)
            @(posedge clk);
        end else begin
          invalidates_seen++;
          repeat (3) @(posedge clk);
        end
        @(posedge clk);
        ctl_cmd_done <= rst_n;
        busy = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    ctl_idle <= rst_n && queue.size() == 0 && !in_valid_q && !busy && !cmd_valid_q;
  end

  // banks under BIST, with the partition's port registers
  always @(posedge clk) begin
    op_en <= bist_en;
    op_ce <= bist_ce;
    op_we <= bist_we;
    op_addr <= bist_addr;
    op_wdata <= bist_wdata;
    op_cmp <= bist_cmp;
    op_exp <= bist_exp;
    op_clr <= bist_clr;
    read_check <= 1'b0;
    if (!rst_n) begin
      bist_fail <= '0;
      op_en <= 1'b0;
      op_ce <= 1'b0;
      op_clr <= 1'b0;
    end else begin
      if (op_clr)
        bist_fail <= '0;
      if (op_en && op_ce) begin
        bist_ops++;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (op_we) begin
            banks[bank][op_addr] = {32{op_wdata}};
            if (bank == stuck_bank)
              banks[bank][op_addr][stuck_bit] = stuck_value;
          end else begin
            read_word[bank] <= banks[bank][op_addr];
          end
        end
        read_check <= !op_we && op_cmp;
        read_exp <= op_exp;
      end
      if (read_check)
        for (int bank = 0; bank < BANKS; bank++)
          if (read_word[bank] != {32{read_exp}})
            bist_fail[bank] <= 1'b1;
    end
  end

  // the stand-in has no fill path
  always @(posedge clk) begin
    if (rst_n && fill_valid)
      $error("fill beat sent to a partition that asked for none: %h", fill_data[7:0]);
  end

endmodule
