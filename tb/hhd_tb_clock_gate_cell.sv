module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Latch open while CLK is low, as the cell's Liberty states. Sign-off builds its own model
  // of kit cells, so only the bench's own scripts use this one.
  logic open_enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_enable;

endmodule
