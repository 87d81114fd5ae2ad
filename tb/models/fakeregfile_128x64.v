// Behavioural model of the 128x64 two-port register file macro, with the pins of its LEF.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output     [63:0] rdata_out
);
  timeunit 1ns;
  timeprecision 1ps;

  reg [63:0] mem [0:127];
  reg [63:0] read_word;
  reg [6:0]  read_address;
  reg [6:0]  write_address;
  realtime   read_time;
  realtime   write_time;
  reg        written;

  initial begin
    read_time = 0;
    write_time = 1;
    written = 1'b0;
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_address <= waddr_in;
      write_time <= $realtime;
      written <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_address <= raddr_in;
      read_time <= $realtime;
    end
  end

  // Each clock edge must come with its port's enable, because the macro draws its clock power
  // on every edge. The scan shift opens every clock gate, so it leaves the check out.
`ifndef SCAN_MODE
  always @(posedge wclk) begin
    if (wen_in === 1'b0) begin
      $error("%m: write clock edge while the write port is idle");
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b0) begin
      $error("%m: read clock edge while the read port is idle");
    end
  end
`endif

  // A word read on the edge that writes it gives X, whichever half is written.
  // Edges are told apart by $realtime in the model's own unit, so that no period rounds two into one.
  assign rdata_out = (written && read_time == write_time && read_address == write_address) ? 64'bx : read_word;

endmodule
