// We run March C- on all sixteen banks at once, one operation per cycle:
// up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. Each operation
// goes through a central register and then a register per partition, and the
// collars compare the read data and keep a sticky fail flag per bank. After
// the last operation we wait for the pipeline to empty and take the flags.
module rop_mbist_ctrl
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic done,
  output logic [4*BANKS-1:0] result,

  output logic [3:0] bist_en,
  output logic [3:0] bist_ce,
  output logic [3:0] bist_we,
  output logic [3:0][BANK_ADDR_W-1:0] bist_addr,
  output logic [3:0] bist_wdata,
  output logic [3:0] bist_cmp,
  output logic [3:0] bist_exp,
  output logic [3:0] bist_clr,
  input  logic [3:0][BANKS-1:0] bist_fail
);

  // Operations reach the flags about nine cycles after they leave here, so
  // 32 cycles of wait leave room for a deeper collar.
  localparam int SETTLE_CYCLES = 32;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    SETTLE
  } state_t;

  state_t state;
  logic [2:0] element;
  logic [BANK_ADDR_W-1:0] address;
  logic second;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;

  logic paired;
  logic descending;
  logic polarity;
  logic op_write;
  logic op_data;
  logic element_end;

  logic en_q;
  logic ce_q;
  logic we_q;
  logic [BANK_ADDR_W-1:0] addr_q;
  logic data_q;
  logic clr_q;
  logic [3:0][BANKS-1:0] fail_q;

  // current operation
  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign polarity = element == 3'd2 || element == 3'd4;
  assign op_write = element == 3'd0 || second;
  assign op_data = second ? !polarity : polarity;
  assign element_end = (!paired || second) && address == (descending ? '0 : '1);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      settle_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= CLEAR;
          element <= '0;
          address <= '0;
          second <= 1'b0;
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
              if (element == 3'd5)
                state <= SETTLE;
            end else begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end
          end
          settle_count <= '0;
        end
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == '1) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // broadcast pipeline
  // A central register, then one register per partition, placed by that
  // partition's pins so that each drives one short link. The copies are
  // alike by design; keep tells synthesis not to merge them. The write data
  // and the expected read data are the same bit, so each partition has one
  // register for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      ce_q <= 1'b0;
      clr_q <= 1'b0;
    end else begin
      en_q <= state != IDLE;
      ce_q <= state == MARCH;
      clr_q <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= op_write;
    addr_q <= address;
    data_q <= op_data;
  end

  for (genvar p = 0; p < 4; p++) begin : g_part
    (* keep *) logic en_p;
    (* keep *) logic ce_p;
    (* keep *) logic clr_p;
    (* keep *) logic we_p;
    (* keep *) logic [BANK_ADDR_W-1:0] addr_p;
    (* keep *) logic data_p;
    (* keep *) logic cmp_p;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        en_p <= 1'b0;
        ce_p <= 1'b0;
        clr_p <= 1'b0;
      end else begin
        en_p <= en_q;
        ce_p <= ce_q;
        clr_p <= clr_q;
      end
    end

    always_ff @(posedge clk) begin
      we_p <= we_q;
      addr_p <= addr_q;
      data_p <= data_q;
      cmp_p <= !we_q;
    end

    assign bist_en[p] = en_p;
    assign bist_ce[p] = ce_p;
    assign bist_clr[p] = clr_p;
    assign bist_we[p] = we_p;
    assign bist_addr[p] = addr_p;
    assign bist_wdata[p] = data_p;
    assign bist_cmp[p] = cmp_p;
    assign bist_exp[p] = data_p;
  end

  // fail flags
  always_ff @(posedge clk) begin
    fail_q <= bist_fail;
  end

  // rst_n leaves the result alone, because the APB side may take it after
  // the reset has fallen.
  always_ff @(posedge clk) begin
    if (state == SETTLE && settle_count == '1)
      result <= fail_q;
  end

endmodule
