// We decode each APB access in its setup phase and answer it from flops in
// the access phase, so PREADY, PRDATA and PSLVERR come straight from flops.
// Commands cross to the core by toggling a level, and the core answers with
// its own toggle. Either reset clears both toggles and their synchronizers,
// and commands are refused while the core is in reset.
module rop_apb_regs
  import rop_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic core_rst_n,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic cmd_toggle,
  output logic [3:1] cmd_code,
  input  logic ack_toggle,
  input  logic err_toggle,
  output logic err_echo,
  input  logic [4*BANKS-1:0] bist_result,
  input  logic [15:0] bist_cycles,

  output logic [AXI_ADDR_W-1:7] surface_base,
  output logic [11:0] surface_pitch,
  output logic [2:0] tile_xshift,
  output logic [2:0] tile_yshift,

  output logic tst_bist_done,
  output logic tst_bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4B52_0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BASE_LO = 12'h00C;
  localparam logic [11:0] ADDR_BASE_HI = 12'h010;
  localparam logic [11:0] ADDR_PITCH = 12'h014;
  localparam logic [11:0] ADDR_TILE_MAP = 12'h018;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h020;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h024;

  logic handshake_rst_n;
  logic ack_level;
  logic ack_previous;
  logic err_level;
  logic busy;
  logic core_in_reset;
  logic command_done;
  logic error_event;
  logic bist_load;

  logic bist_done;
  logic bist_fail;
  logic axi_error;
  logic [4*BANKS-1:0] result_copy;
  logic [15:0] cycles_copy;

  logic answer;
  logic access;
  logic write;
  logic [31:0] read_data;
  logic [31:0] base_low;
  logic [31:0] base_high;
  logic refuse;
  logic command_bits;
  logic command_many;

  // handshake
  assign handshake_rst_n = rst_n && core_rst_n;

  rop_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk     (pclk),
    .rst_n   (handshake_rst_n),
    .data_in ({ack_toggle, err_toggle}),
    .data_out({ack_level, err_level})
  );

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      ack_previous <= 1'b0;
      err_echo <= 1'b0;
    end else begin
      ack_previous <= ack_level;
      err_echo <= err_level;
    end
  end

  assign busy = cmd_toggle != ack_previous || bist_load;
  // The core side leaves reset well before this side sees rst_n rise, and a
  // toggle sent while it is still held is taken when it comes out.
  assign core_in_reset = !core_rst_n;
  // rst_n falls at any phase of pclk and reaches each flop of a pair through
  // its own synchronous reset, so a pair can split and show an edge that the
  // core never made. Edges are ignored while the handshake reset is low.
  assign command_done = handshake_rst_n && ack_level != ack_previous;
  assign error_event = handshake_rst_n && err_level != err_echo;

  // APB phases
  // A transfer whose setup phase fell inside our reset is answered from its
  // access phase, one cycle later, instead of hanging.
  assign answer = apb_psel && !apb_pready;
  assign access = apb_psel && apb_penable && apb_pready;
  assign write = access && apb_pwrite && !apb_pslverr;

  assign base_low = {surface_base[31:7], 7'd0};
  assign base_high = {24'd0, surface_base[AXI_ADDR_W-1:32]};

  assign command_bits = apb_pwdata[3:0] != 4'd0;
  assign command_many = (apb_pwdata[3:0] & (apb_pwdata[3:0] - 4'd1)) != 4'd0;

  always_comb begin
    read_data = '0;
    refuse = 1'b0;
    case (apb_paddr)
      ADDR_ID: begin
        read_data = ID_VALUE;
        refuse = apb_pwrite;
      end
      ADDR_CMD: begin
        refuse = apb_pwrite && (command_many || (command_bits && (busy || core_in_reset)));
      end
      ADDR_STATUS: begin
        read_data[4:0] = {axi_error, bist_fail, bist_done, core_in_reset, busy};
      end
      ADDR_BASE_LO: begin
        read_data = base_low;
        refuse = apb_pwrite && busy;
      end
      ADDR_BASE_HI: begin
        read_data = base_high;
        refuse = apb_pwrite && busy;
      end
      ADDR_PITCH: begin
        read_data[11:0] = surface_pitch;
        refuse = apb_pwrite && busy;
      end
      ADDR_TILE_MAP: begin
        read_data[6:0] = {tile_yshift, 1'b0, tile_xshift};
        refuse = apb_pwrite && busy;
      end
      ADDR_BIST_RESULT: begin
        read_data[4*BANKS-1:0] = result_copy;
        refuse = apb_pwrite;
      end
      ADDR_BIST_CYCLES: begin
        read_data[15:0] = cycles_copy;
        refuse = apb_pwrite;
      end
      default: begin
        refuse = 1'b1;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= answer;
      if (answer) begin
        apb_pslverr <= refuse;
        apb_prdata <= apb_pwrite ? '0 : read_data;
      end
    end
  end

  // commands
  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      cmd_toggle <= 1'b0;
    end else if (write && apb_paddr == ADDR_CMD && command_bits) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cmd_code <= '0;
    end else if (write && apb_paddr == ADDR_CMD && command_bits) begin
      cmd_code <= apb_pwdata[3:1];
    end
  end

  // configuration
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      surface_base <= '0;
      surface_pitch <= '0;
      tile_xshift <= '0;
      tile_yshift <= '0;
    end else if (write) begin
      if (apb_paddr == ADDR_BASE_LO)
        surface_base[31:7] <= apb_pwdata[31:7];
      if (apb_paddr == ADDR_BASE_HI)
        surface_base[AXI_ADDR_W-1:32] <= apb_pwdata[7:0];
      if (apb_paddr == ADDR_PITCH)
        surface_pitch <= apb_pwdata[11:0];
      if (apb_paddr == ADDR_TILE_MAP) begin
        tile_xshift <= apb_pwdata[2:0];
        tile_yshift <= apb_pwdata[6:4];
      end
    end
  end

  // Status. One flop decides whether a finished run is reported, and the
  // copy follows a cycle later, because a handshake reset that falls as the
  // answer is taken reaches the status flops at different times. The core
  // keeps its results until its next run.
  always_ff @(posedge pclk) begin
    if (!rst_n)
      bist_load <= 1'b0;
    else
      bist_load <= command_done && cmd_code[3];
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      axi_error <= 1'b0;
      result_copy <= '0;
      cycles_copy <= '0;
    end else begin
      if (write && apb_paddr == ADDR_CMD && apb_pwdata[3]) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (bist_load) begin
        bist_done <= 1'b1;
        bist_fail <= bist_result != '0;
        result_copy <= bist_result;
        cycles_copy <= bist_cycles;
      end
      if (error_event)
        axi_error <= 1'b1;
      else if (write && apb_paddr == ADDR_STATUS && apb_pwdata[4])
        axi_error <= 1'b0;
    end
  end

  assign tst_bist_done = bist_done;
  assign tst_bist_fail = bist_fail;

endmodule
