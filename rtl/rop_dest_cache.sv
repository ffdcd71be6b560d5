// Destination cache: four banks of one pixel per word, the requests that
// share them, and the read data path into the blend. Blend reads and
// write-backs never meet, because reads only go out in read slots and the
// read-to-write latency is not a multiple of the slot period. Fill and evict
// line accesses only run with no blend in flight, so a fixed priority is enough.

module rop_dest_cache
  import rop_pkg::*;
#(
  parameter int DST_STAGES = 0,
  parameter int TAG_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  input  logic read_valid,
  input  logic [1:0] read_bank,
  input  logic [7:0] read_word,
  input  logic [31:0] read_color,
  input  logic [3:0] read_count,
  input  logic [3:0] read_mode,
  input  logic [TAG_W-1:0] read_tag,

  input  logic write_valid,
  input  logic [1:0] write_bank,
  input  logic [7:0] write_word,
  input  logic [31:0] write_data,

  input  logic line_access,
  input  logic line_write,
  input  logic [7:0] line_word,
  input  logic [127:0] line_wdata,
  output logic line_rdata_valid,
  output logic [127:0] line_rdata,

  output logic blend_valid,
  output logic [31:0] blend_dst,
  output logic [31:0] blend_src,
  output logic [3:0] blend_count,
  output logic [3:0] blend_mode,
  output logic [TAG_W-1:0] blend_tag,

  input  logic bist_en,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wdata,
  input  logic bist_cmp,
  input  logic bist_exp,
  input  logic bist_clr,
  output logic [BANKS-1:0] bist_fail
);

  typedef struct packed {
    logic [1:0] bank;
    logic [31:0] color;
    logic [3:0] count;
    logic [3:0] mode;
    logic [TAG_W-1:0] tag;
  } payload_t;

  logic [2:0] read_pipe;
  logic [2:0] line_pipe;
  payload_t issued;
  payload_t arrived;
  logic [31:0] bank_rdata [BANKS];
  logic [31:0] selected;

  // bank requests
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic access;
    logic write;
    logic [7:0] address;
    logic [31:0] wdata;
    logic [31:0] line_bank_wdata;

    assign line_bank_wdata = line_wdata[32*b +: 32];

    always_comb begin
      access = 1'b0;
      write = 1'b0;
      address = line_word;
      wdata = line_bank_wdata;
      if (write_valid && write_bank == 2'(b)) begin
        access = 1'b1;
        write = 1'b1;
        address = write_word;
        wdata = write_data;
      end else if (read_valid && read_bank == 2'(b)) begin
        access = 1'b1;
        address = read_word;
      end else if (line_access) begin
        access = 1'b1;
        write = line_write;
      end
    end

    rop_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_enable(scan_enable),
      .access     (access),
      .write      (write),
      .address    (address),
      .write_data (wdata),
      .read_data  (bank_rdata[b]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .bist_cmp   (bist_cmp),
      .bist_exp   (bist_exp),
      .bist_clr   (bist_clr),
      .fail       (bist_fail[b])
    );

    assign line_rdata[32*b +: 32] = bank_rdata[b];
  end

  // read latency, two cycles to the read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
      line_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_valid};
      line_pipe <= {line_pipe[1:0], line_access && !line_write};
    end
  end

  assign line_rdata_valid = line_pipe[2];

  // Reads are at least two cycles apart, so one payload register holds a
  // pixel from its issue until the next issue and a second one from then
  // until the blend has taken it.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      issued.bank <= read_bank;
      issued.color <= read_color;
      issued.count <= read_count;
      issued.mode <= read_mode;
      issued.tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      arrived <= issued;
    end
  end

  // bank mux
  assign selected = bank_rdata[arrived.bank];

  if (DST_STAGES == 0) begin : g_direct
    assign blend_valid = read_pipe[2];
    assign blend_dst = selected;
  end else begin : g_staged
    logic staged_valid;
    logic [31:0] staged_dst;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid <= 1'b0;
      end else begin
        staged_valid <= read_pipe[2];
      end
    end

    always_ff @(posedge clk) begin
      staged_dst <= selected;
    end

    assign blend_valid = staged_valid;
    assign blend_dst = staged_dst;
  end

  assign blend_src = arrived.color;
  assign blend_count = arrived.count;
  assign blend_mode = arrived.mode;
  assign blend_tag = arrived.tag;

endmodule
