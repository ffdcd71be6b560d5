// Collar around one destination bank: we put a flop on every macro input and
// on the read data, so the macro's own paths stay short in both modes. The
// BIST mux sits in front of the input flops and the March compare behind the
// read register, with the compare flags delayed to line up with the read data.

module rop_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic access,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wdata,
  input  logic bist_cmp,
  input  logic bist_exp,
  input  logic bist_clr,
  output logic fail
);

  logic chip_enable;
  logic write_enable;
  logic [7:0] macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;
  logic read_pending;
  logic read_clk;
  logic [2:0] compare_pipe;
  logic [2:0] expect_pipe;

  // macro input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
    end else if (bist_en) begin
      chip_enable <= bist_ce;
    end else begin
      chip_enable <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      write_enable <= bist_we;
      macro_address <= bist_addr;
      macro_write_data <= {32{bist_wdata}};
    end else begin
      write_enable <= write;
      macro_address <= address;
      macro_write_data <= write_data;
    end
  end

  rop_sram_256x32 u_sram (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (macro_address),
    .write_data  (macro_write_data),
    .read_data   (macro_read_data)
  );

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= chip_enable && !write_enable;
    end
  end

  rop_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // March compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pipe <= '0;
    end else begin
      compare_pipe <= {compare_pipe[1:0], bist_en && bist_ce && !bist_we && bist_cmp};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], bist_exp};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clr) begin
      fail <= 1'b0;
    end else if (compare_pipe[2] && read_data != {32{expect_pipe[2]}}) begin
      fail <= 1'b1;
    end
  end

endmodule
