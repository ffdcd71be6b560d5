// We take APB commands on the core side of the toggle handshake and run them
// against the partitions. Every command first closes the fragment port and
// waits until the FIFO, the distributor, the links and the partitions are
// empty, while the kill port stays open so that fragments already taken get
// their masks. Flush then waits for every write response, and surface also
// invalidates and loads the new surface. BIST closes the kill port as well,
// flushes, runs March C-, invalidates and reopens both ports.
module rop_core_ctrl
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_rst_n,

  input  logic cmd_toggle,
  input  logic [3:1] cmd_code,
  output logic ack_toggle,
  input  logic err_echo,
  output logic err_toggle,
  input  logic [AXI_ADDR_W-1:7] apb_surface_base,
  input  logic [11:0] apb_surface_pitch,
  input  logic [2:0] apb_tile_xshift,
  input  logic [2:0] apb_tile_yshift,

  output logic [AXI_ADDR_W-1:7] surface_base,
  output logic [11:0] surface_pitch,
  output logic [2:0] tile_xshift,
  output logic [2:0] tile_yshift,
  output logic [15:0] bist_cycles,

  output logic frag_open,
  output logic kill_open,
  input  logic frag_idle,
  input  logic distributor_idle,
  input  logic hazard_empty,
  input  logic axi_error,

  output logic [3:0] ctl_rst_n,
  output logic [3:0] ctl_cmd_valid,
  output logic [3:0][1:0] ctl_cmd,
  input  logic [3:0] ctl_cmd_done,
  input  logic [3:0] ctl_idle,

  output logic mbist_start,
  input  logic mbist_done
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FLUSH,
    SETTLE,
    MARCH,
    INVALIDATE,
    APPLY,
    FINISH
  } state_t;

  // The drain must see everything empty for a few cycles in a row, because a
  // beat leaving a partition queue returns its credit before the partition's
  // idle flag falls.
  localparam int QUIET_CYCLES = 4;

  logic handshake_rst_n;
  logic cmd_level;
  logic cmd_seen;
  logic owned;
  logic err_level;
  logic err_pending;

  state_t state;
  logic started;
  logic [3:1] code;
  logic [$clog2(QUIET_CYCLES):0] quiet;
  logic [3:0] done_seen;
  logic [3:0] cmd_done_q;
  logic [3:0] idle_q;
  logic send;
  logic [1:0] send_code;
  logic [15:0] cycles;
  logic all_quiet;
  logic all_done;

  // Either reset clears this side of the handshake, so neither can make an
  // edge. A command that was running then finishes without an answer.
  assign handshake_rst_n = rst_n && apb_rst_n;

  rop_sync u_cmd_sync (
    .clk     (clk),
    .rst_n   (handshake_rst_n),
    .data_in (cmd_toggle),
    .data_out(cmd_level)
  );

  rop_sync u_echo_sync (
    .clk     (clk),
    .rst_n   (handshake_rst_n),
    .data_in (err_echo),
    .data_out(err_level)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cmd_seen <= 1'b0;
      owned <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (state == IDLE && cmd_level != cmd_seen) begin
        cmd_seen <= cmd_level;
        owned <= 1'b1;
      end else if (state == FINISH) begin
        ack_toggle <= cmd_seen;
        owned <= 1'b0;
      end
    end
  end

  // error events, one toggle per round trip
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      err_pending <= 1'b0;
      err_toggle <= 1'b0;
    end else if (err_pending && err_level == err_toggle) begin
      err_pending <= axi_error;
      err_toggle <= !err_toggle;
    end else if (axi_error) begin
      err_pending <= 1'b1;
    end
  end

  // partition port registers
  // One copy per partition, placed by that partition's pins so that each
  // drives one short link. The copies are alike by design; keep tells
  // synthesis not to merge them.
  for (genvar p = 0; p < 4; p++) begin : g_part
    (* keep *) logic rst_n_p;
    (* keep *) logic cmd_valid_p;
    (* keep *) logic [1:0] cmd_p;

    always_ff @(posedge clk) begin
      rst_n_p <= rst_n;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        cmd_valid_p <= 1'b0;
      else
        cmd_valid_p <= send;
    end

    always_ff @(posedge clk) begin
      cmd_p <= send_code;
    end

    assign ctl_rst_n[p] = rst_n_p;
    assign ctl_cmd_valid[p] = cmd_valid_p;
    assign ctl_cmd[p] = cmd_p;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done_q <= '0;
      idle_q <= '0;
    end else begin
      cmd_done_q <= ctl_cmd_done;
      idle_q <= ctl_idle;
    end
  end

  assign send = (state == FLUSH || state == INVALIDATE) && !started;
  assign send_code = (state == FLUSH) ? CMD_FLUSH : CMD_INVALIDATE;

  // drain and command completion
  assign all_quiet = quiet == ($clog2(QUIET_CYCLES)+1)'(QUIET_CYCLES);
  assign all_done = (done_seen | cmd_done_q) == 4'hf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (state != DRAIN || !frag_idle || !distributor_idle || idle_q != 4'hf) begin
      quiet <= '0;
    end else if (!all_quiet) begin
      quiet <= quiet + 1'b1;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      started <= 1'b0;
      code <= '0;
      done_seen <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_level != cmd_seen && handshake_rst_n) begin
            state <= DRAIN;
            code <= cmd_code;
          end
        end
        DRAIN: begin
          if (all_quiet && code[1])
            state <= INVALIDATE;
          else if (all_quiet)
            state <= FLUSH;
        end
        FLUSH: begin
          if (started && all_done)
            state <= SETTLE;
        end
        SETTLE: begin
          if (hazard_empty && code[3])
            state <= MARCH;
          else if (hazard_empty && code[2])
            state <= INVALIDATE;
          else if (hazard_empty)
            state <= FINISH;
        end
        MARCH: begin
          if (started && mbist_done)
            state <= INVALIDATE;
        end
        INVALIDATE: begin
          if (started && all_done && code[2])
            state <= APPLY;
          else if (started && all_done)
            state <= FINISH;
        end
        APPLY: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (send || state == IDLE)
        done_seen <= '0;
      else
        done_seen <= done_seen | cmd_done_q;

      if (state == FLUSH || state == INVALIDATE)
        started <= !started || !all_done;
      else if (state == MARCH)
        started <= !started || !mbist_done;
      else
        started <= 1'b0;
    end
  end

  assign mbist_start = state == MARCH && !started;

  // ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_open <= 1'b0;
      kill_open <= 1'b0;
    end else begin
      frag_open <= state == IDLE && !(cmd_level != cmd_seen && handshake_rst_n);
      kill_open <= !(code[3] && (state == FLUSH || state == SETTLE || state == MARCH || state == INVALIDATE))
                   && !(code[3] && state == DRAIN && all_quiet);
    end
  end

  // Surface values are held still by the APB side while the command is busy.
  // They are not taken when the APB side was reset during the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surface_base <= '0;
      surface_pitch <= '0;
      tile_xshift <= '0;
      tile_yshift <= '0;
    end else if (state == APPLY && owned && handshake_rst_n) begin
      surface_base <= apb_surface_base;
      surface_pitch <= apb_surface_pitch;
      tile_xshift <= apb_tile_xshift;
      tile_yshift <= apb_tile_yshift;
    end
  end

  // BIST length, from the cycle the core starts the command to its end
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycles <= '0;
    else if (state == IDLE)
      cycles <= 16'd1;
    else if (cycles != '1)
      cycles <= cycles + 1'b1;
  end

  // rst_n leaves the count alone, because the APB side may take it after the
  // reset has fallen.
  always_ff @(posedge clk) begin
    if (state == FINISH && code[3])
      bist_cycles <= cycles;
  end

endmodule
