// Directed run of the counter RAM model (fakeregfile_128x64) on its own: its collision check.
//
// The model is read in the way the sign-off bench reads it: behind a `timescale of 1ns/1ps
// (regfile_model.sv), with the bench's own unit and precision here. One clock drives both
// ports, each gated by its enable while the clock is low, as the slice's clock gates do.
//
// For each of 32 words, four edges in a row:
//   A  write the word (full mask) and read it on the same edge   the read gives X
//   B  read it                                                   the written data
//   C  write its upper half, no read                             -
//   D  read it, one edge after the write                         the merged word
// and a read of a word written on the edge before, at another address, is never X.
//
// Four-state simulation sees X as X. In two-state simulation (TWO_STATE), the model's X
// becomes some value: the same-edge read then has to differ from both the old and the
// written word.
//
// Plusarg: +period_ns=P (default 1.0416). Prints "regfile collision: PASS" or ends with
// $fatal after listing each miss.
module regfile_collision_tb;
  timeunit 1ns;
  timeprecision 100fs;

  real period_ns;
  logic clk = 1'b0;
  logic ren = 1'b0;
  logic wen = 1'b0;
  logic [6:0] raddr = '0;
  logic [6:0] waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata;
  logic ren_open = 1'b0;
  logic wen_open = 1'b0;
  int misses = 0;
  int checks = 0;

  // clock gates: the enable is taken while the clock is low
  always @(clk or ren or wen) begin
    if (!clk) begin
      ren_open <= ren;
      wen_open <= wen;
    end
  end

  fakeregfile_128x64 u_model (
    .rclk(clk & ren_open),
    .wclk(clk & wen_open),
    .ren_in(ren),
    .wen_in(wen),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rdata_out(rdata)
  );

  initial begin
    period_ns = 1.0416;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic logic [63:0] word(input int index, input int round);
    return {32'(index * 97 + round * 13 + 1), 32'(32'hA5A5_0000 ^ (index << 8) ^ round)};
  endfunction

  task automatic miss(input string text);
    misses++;
    $display("regfile collision: MISS at %0.4f ns (period %0.5f ns): %s", $realtime, period_ns, text);
  endtask

  // sets the ports while the clock is low, and returns after the next rising edge has settled
  task automatic step(input logic do_read, input logic [6:0] ra, input logic do_write, input logic [6:0] wa,
                      input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ren = do_read;
    raddr = ra;
    wen = do_write;
    waddr = wa;
    wdata = data;
    wmask = mask;
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic expect_x(input string text, input logic [63:0] old_word, input logic [63:0] new_word);
    checks++;
`ifdef TWO_STATE
    if (rdata == old_word || rdata == new_word) miss($sformatf("%s: read %h, not the model's X", text, rdata));
`else
    if (rdata !== 64'bx) miss($sformatf("%s: read %h, not X", text, rdata));
`endif
  endtask

  task automatic expect_word(input string text, input logic [63:0] value);
    checks++;
    if (rdata !== value) miss($sformatf("%s: read %h, expected %h", text, rdata, value));
  endtask

  initial begin
    logic [63:0] first;
    logic [63:0] merged;
    logic [63:0] upper;
    upper = {32'hFFFF_FFFF, 32'h0};
    // every word starts known
    for (int i = 0; i < 32; i++) begin
      step(1'b0, '0, 1'b1, 7'(i), word(i, 0), '1);
    end
    for (int i = 0; i < 32; i++) begin
      first = word(i, 1);
      merged = (first & ~upper) | (word(i, 2) & upper);
      step(1'b1, 7'(i), 1'b1, 7'(i), first, '1);
      expect_x($sformatf("word %0d read and written on one edge", i), word(i, 0), first);
      step(1'b1, 7'(i), 1'b0, '0, '0, '0);
      expect_word($sformatf("word %0d read one edge after the collision", i), first);
      step(1'b0, '0, 1'b1, 7'(i), word(i, 2), upper);
      step(1'b1, 7'(i), 1'b1, 7'(i + 32), word(i + 32, 3), '1);
      expect_word($sformatf("word %0d read one edge after its upper half was written", i), merged);
      step(1'b1, 7'(i + 32), 1'b0, '0, '0, '0);
      expect_word($sformatf("word %0d read one edge after the write at another address", i + 32),
                  word(i + 32, 3));
    end
    if (misses != 0) begin
      $fatal(1, "regfile collision: FAIL at period %0.5f ns, %0d of %0d checks missed", period_ns, misses, checks);
    end
    $display("regfile collision: PASS at period %0.5f ns, %0d checks", period_ns, checks);
    $finish;
  end

endmodule
