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

  reg [63:0] mem [0:127];
  reg [63:0] read_word;
  reg [6:0]  read_address;
  reg [6:0]  write_address;
  time       read_time;
  time       write_time;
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
      write_time <= $time;
      written <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_address <= raddr_in;
      read_time <= $time;
    end
  end

  // A word read on the edge that writes it gives X, whichever half is written.
  assign rdata_out = (written && read_time == write_time && read_address == write_address) ? 64'bx : read_word;

endmodule
