// Top level of the blend unit

module rop_top
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic frag_valid,
  output logic frag_ready,
  input  logic [FRAG_W-1:0] frag_data,

  input  logic kill_valid,
  output logic kill_ready,
  input  logic [KILL_W-1:0] kill_mask,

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

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic tst_mode,
  input  logic tst_scan_en,
  // the top's own chains, 16 to 19, are stitched in synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] tst_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] tst_scan_out,
  output logic tst_bist_done,
  output logic tst_bist_fail
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  // fragment path
  logic frag_open;
  logic kill_open;
  logic frag_head_valid;
  logic [FRAG_Y_LSB+Y_W-1:0] frag_head;
  logic kill_head_valid;
  logic [KILL_W-1:0] kill_head;
  logic pair_pop;
  logic frag_idle;
  logic distributor_idle;

  // partition links
  logic [3:0] in_valid;
  logic [3:0][LINK_W-1:0] in_data;
  logic [3:0] in_credit;
  logic [3:0] fill_req_valid;
  logic [3:0] fill_req_ready;
  logic [3:0][TILE_W-1:0] fill_req_tile;
  logic [3:0] fill_valid;
  logic [3:0] fill_ready;
  logic [AXI_DATA_W-1:0] fill_data;
  logic [3:0] evict_valid;
  logic [3:0] evict_ready;
  logic [3:0][TILE_W-1:0] evict_tile;
  logic [3:0][EVICT_W-1:0] evict_data;
  logic [3:0][3:0] evict_mask;
  logic [3:0] evict_last;
  logic [3:0] ctl_rst_n;
  logic [3:0] ctl_cmd_valid;
  logic [3:0][1:0] ctl_cmd;
  logic [3:0] ctl_cmd_done;
  logic [3:0] ctl_idle;
  logic [3:0] bist_en;
  logic [3:0] bist_ce;
  logic [3:0] bist_we;
  logic [3:0][BANK_ADDR_W-1:0] bist_addr;
  logic [3:0] bist_wdata;
  logic [3:0] bist_cmp;
  logic [3:0] bist_exp;
  logic [3:0] bist_clr;
  logic [3:0][BANKS-1:0] bist_fail;

  // control
  logic cmd_toggle;
  logic [3:1] cmd_code;
  logic ack_toggle;
  logic err_toggle;
  logic err_echo;
  logic [AXI_ADDR_W-1:7] apb_surface_base;
  logic [11:0] apb_surface_pitch;
  logic [2:0] apb_tile_xshift;
  logic [2:0] apb_tile_yshift;
  logic [AXI_ADDR_W-1:7] surface_base;
  logic [11:0] surface_pitch;
  logic [2:0] tile_xshift;
  logic [2:0] tile_yshift;
  logic hazard_empty;
  logic axi_error;
  logic mbist_start;
  logic mbist_done;
  logic [4*BANKS-1:0] bist_result;
  logic [15:0] bist_cycles;

  // reset synchronizers, one per reset and clock
  rop_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .tst_mode (tst_mode),
    .rst_out_n(core_rst_n)
  );

  rop_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .tst_mode (tst_mode),
    .rst_out_n(apb_rst_n)
  );

  rop_reset_sync u_core_reset_apb (
    .clk      (pclk),
    .rst_in_n (rst_n),
    .tst_mode (tst_mode),
    .rst_out_n(core_rst_apb_n)
  );

  rop_reset_sync u_apb_reset_core (
    .clk      (clk),
    .rst_in_n (presetn),
    .tst_mode (tst_mode),
    .rst_out_n(apb_rst_core_n)
  );

  // fragment and kill ports
  rop_frag_in u_frag_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_enable(tst_scan_en),
    .open       (frag_open),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data),
    .head_valid (frag_head_valid),
    .head_data  (frag_head),
    .pop        (pair_pop),
    .idle       (frag_idle)
  );

  rop_kill_in u_kill_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_enable(tst_scan_en),
    .open       (kill_open),
    .kill_valid (kill_valid),
    .kill_ready (kill_ready),
    .kill_mask  (kill_mask),
    .head_valid (kill_head_valid),
    .head_mask  (kill_head),
    .pop        (pair_pop)
  );

  rop_distributor u_distributor (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_enable(tst_scan_en),
    .tile_xshift(tile_xshift),
    .tile_yshift(tile_yshift),
    .frag_valid (frag_head_valid),
    .frag_data  (frag_head),
    .kill_valid (kill_head_valid),
    .kill_mask  (kill_head),
    .pop        (pair_pop),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .idle       (distributor_idle)
  );

  // AXI master
  rop_axi_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_enable   (tst_scan_en),
    .surface_base  (surface_base),
    .surface_pitch (surface_pitch),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_tile (fill_req_tile),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid),
    .evict_ready   (evict_ready),
    .evict_tile    (evict_tile),
    .evict_data    (evict_data),
    .evict_mask    (evict_mask),
    .evict_last    (evict_last),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .hazard_empty  (hazard_empty),
    .axi_error     (axi_error)
  );

  // registers and commands
  rop_apb_regs u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .core_rst_n   (core_rst_apb_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .cmd_toggle   (cmd_toggle),
    .cmd_code     (cmd_code),
    .ack_toggle   (ack_toggle),
    .err_toggle   (err_toggle),
    .err_echo     (err_echo),
    .bist_result  (bist_result),
    .bist_cycles  (bist_cycles),
    .surface_base (apb_surface_base),
    .surface_pitch(apb_surface_pitch),
    .tile_xshift  (apb_tile_xshift),
    .tile_yshift  (apb_tile_yshift),
    .tst_bist_done(tst_bist_done),
    .tst_bist_fail(tst_bist_fail)
  );

  rop_core_ctrl u_core_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_rst_n        (apb_rst_core_n),
    .cmd_toggle       (cmd_toggle),
    .cmd_code         (cmd_code),
    .ack_toggle       (ack_toggle),
    .err_echo         (err_echo),
    .err_toggle       (err_toggle),
    .apb_surface_base (apb_surface_base),
    .apb_surface_pitch(apb_surface_pitch),
    .apb_tile_xshift  (apb_tile_xshift),
    .apb_tile_yshift  (apb_tile_yshift),
    .surface_base     (surface_base),
    .surface_pitch    (surface_pitch),
    .tile_xshift      (tile_xshift),
    .tile_yshift      (tile_yshift),
    .bist_cycles      (bist_cycles),
    .frag_open        (frag_open),
    .kill_open        (kill_open),
    .frag_idle        (frag_idle),
    .distributor_idle (distributor_idle),
    .hazard_empty     (hazard_empty),
    .axi_error        (axi_error),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_cmd_valid    (ctl_cmd_valid),
    .ctl_cmd          (ctl_cmd),
    .ctl_cmd_done     (ctl_cmd_done),
    .ctl_idle         (ctl_idle),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done)
  );

  rop_mbist_ctrl u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start),
    .done      (mbist_done),
    .result    (bist_result),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail)
  );

  // partitions 0 to 3
  rop_part u_part_nw (
    .clk           (clk),
    .ctl_rst_n     (ctl_rst_n[0]),
    .in_valid      (in_valid[0]),
    .in_data       (in_data[0]),
    .in_credit     (in_credit[0]),
    .fill_req_valid(fill_req_valid[0]),
    .fill_req_ready(fill_req_ready[0]),
    .fill_req_tile (fill_req_tile[0]),
    .fill_valid    (fill_valid[0]),
    .fill_ready    (fill_ready[0]),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid[0]),
    .evict_ready   (evict_ready[0]),
    .evict_tile    (evict_tile[0]),
    .evict_data    (evict_data[0]),
    .evict_mask    (evict_mask[0]),
    .evict_last    (evict_last[0]),
    .ctl_cmd_valid (ctl_cmd_valid[0]),
    .ctl_cmd       (ctl_cmd[0]),
    .ctl_cmd_done  (ctl_cmd_done[0]),
    .ctl_idle      (ctl_idle[0]),
    .bist_en       (bist_en[0]),
    .bist_ce       (bist_ce[0]),
    .bist_we       (bist_we[0]),
    .bist_addr     (bist_addr[0]),
    .bist_wdata    (bist_wdata[0]),
    .bist_cmp      (bist_cmp[0]),
    .bist_exp      (bist_exp[0]),
    .bist_clr      (bist_clr[0]),
    .bist_fail     (bist_fail[0]),
    .scan_en       (tst_scan_en),
    .scan_in       (tst_scan_in[3:0]),
    .scan_out      (tst_scan_out[3:0])
  );

  rop_part u_part_ne (
    .clk           (clk),
    .ctl_rst_n     (ctl_rst_n[1]),
    .in_valid      (in_valid[1]),
    .in_data       (in_data[1]),
    .in_credit     (in_credit[1]),
    .fill_req_valid(fill_req_valid[1]),
    .fill_req_ready(fill_req_ready[1]),
    .fill_req_tile (fill_req_tile[1]),
    .fill_valid    (fill_valid[1]),
    .fill_ready    (fill_ready[1]),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid[1]),
    .evict_ready   (evict_ready[1]),
    .evict_tile    (evict_tile[1]),
    .evict_data    (evict_data[1]),
    .evict_mask    (evict_mask[1]),
    .evict_last    (evict_last[1]),
    .ctl_cmd_valid (ctl_cmd_valid[1]),
    .ctl_cmd       (ctl_cmd[1]),
    .ctl_cmd_done  (ctl_cmd_done[1]),
    .ctl_idle      (ctl_idle[1]),
    .bist_en       (bist_en[1]),
    .bist_ce       (bist_ce[1]),
    .bist_we       (bist_we[1]),
    .bist_addr     (bist_addr[1]),
    .bist_wdata    (bist_wdata[1]),
    .bist_cmp      (bist_cmp[1]),
    .bist_exp      (bist_exp[1]),
    .bist_clr      (bist_clr[1]),
    .bist_fail     (bist_fail[1]),
    .scan_en       (tst_scan_en),
    .scan_in       (tst_scan_in[7:4]),
    .scan_out      (tst_scan_out[7:4])
  );

  rop_part u_part_sw (
    .clk           (clk),
    .ctl_rst_n     (ctl_rst_n[2]),
    .in_valid      (in_valid[2]),
    .in_data       (in_data[2]),
    .in_credit     (in_credit[2]),
    .fill_req_valid(fill_req_valid[2]),
    .fill_req_ready(fill_req_ready[2]),
    .fill_req_tile (fill_req_tile[2]),
    .fill_valid    (fill_valid[2]),
    .fill_ready    (fill_ready[2]),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid[2]),
    .evict_ready   (evict_ready[2]),
    .evict_tile    (evict_tile[2]),
    .evict_data    (evict_data[2]),
    .evict_mask    (evict_mask[2]),
    .evict_last    (evict_last[2]),
    .ctl_cmd_valid (ctl_cmd_valid[2]),
    .ctl_cmd       (ctl_cmd[2]),
    .ctl_cmd_done  (ctl_cmd_done[2]),
    .ctl_idle      (ctl_idle[2]),
    .bist_en       (bist_en[2]),
    .bist_ce       (bist_ce[2]),
    .bist_we       (bist_we[2]),
    .bist_addr     (bist_addr[2]),
    .bist_wdata    (bist_wdata[2]),
    .bist_cmp      (bist_cmp[2]),
    .bist_exp      (bist_exp[2]),
    .bist_clr      (bist_clr[2]),
    .bist_fail     (bist_fail[2]),
    .scan_en       (tst_scan_en),
    .scan_in       (tst_scan_in[11:8]),
    .scan_out      (tst_scan_out[11:8])
  );

  rop_part u_part_se (
    .clk           (clk),
    .ctl_rst_n     (ctl_rst_n[3]),
    .in_valid      (in_valid[3]),
    .in_data       (in_data[3]),
    .in_credit     (in_credit[3]),
    .fill_req_valid(fill_req_valid[3]),
    .fill_req_ready(fill_req_ready[3]),
    .fill_req_tile (fill_req_tile[3]),
    .fill_valid    (fill_valid[3]),
    .fill_ready    (fill_ready[3]),
    .fill_data     (fill_data),
    .evict_valid   (evict_valid[3]),
    .evict_ready   (evict_ready[3]),
    .evict_tile    (evict_tile[3]),
    .evict_data    (evict_data[3]),
    .evict_mask    (evict_mask[3]),
    .evict_last    (evict_last[3]),
    .ctl_cmd_valid (ctl_cmd_valid[3]),
    .ctl_cmd       (ctl_cmd[3]),
    .ctl_cmd_done  (ctl_cmd_done[3]),
    .ctl_idle      (ctl_idle[3]),
    .bist_en       (bist_en[3]),
    .bist_ce       (bist_ce[3]),
    .bist_we       (bist_we[3]),
    .bist_addr     (bist_addr[3]),
    .bist_wdata    (bist_wdata[3]),
    .bist_cmp      (bist_cmp[3]),
    .bist_exp      (bist_exp[3]),
    .bist_clr      (bist_clr[3]),
    .bist_fail     (bist_fail[3]),
    .scan_en       (tst_scan_en),
    .scan_in       (tst_scan_in[15:12]),
    .scan_out      (tst_scan_out[15:12])
  );

  assign tst_scan_out[19:16] = '0;

endmodule
