// Behavioural model of the 256x128 single-port RAM macro, with the pins of its LEF.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // The output holds while the macro is not enabled and is unknown after a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 128'bx;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Each clock edge must come with an access, because the macro draws its clock power on
  // every edge. The scan shift opens every clock gate, so it leaves the check out.
`ifndef SCAN_MODE
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      $error("%m: clock edge while the macro is idle");
    end
  end
`endif

endmodule
