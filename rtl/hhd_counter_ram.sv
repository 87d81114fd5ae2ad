// Counter bank of 128 words of two 32-bit counters, with gated read and write clocks.
module hhd_counter_ram
  import hhd_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 read_enable,
  input  logic [WORD_BITS-1:0] read_address,
  output logic [63:0]          read_data,

  input  logic                 write_enable,
  input  logic [WORD_BITS-1:0] write_address,
  input  logic [63:0]          write_data,
  input  logic [63:0]          write_mask
);

  logic read_clk;
  logic write_clk;

  // The macro draws its clock power on every edge whatever the enables do,
  // so each port's clock runs only in cycles with an access.
  hhd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  hhd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
