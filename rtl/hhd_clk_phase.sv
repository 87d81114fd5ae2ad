// Marks the clk cycles that end on a shared clk and aclk edge.
module hhd_clk_phase (
  input  logic clk,
  input  logic aclk,
  input  logic aresetn,
  output logic shared_edge    // the clk edge that ends this cycle is also an aclk edge
);

  // ACLK TOGGLE
  logic aclk_toggle;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aclk_toggle <= 1'b0;
    end else begin
      aclk_toggle <= !aclk_toggle;
    end
  end

  // PHASE BIT
  // The toggle differs from its clk copy only in the cycle right after a shared edge, so
  // the next cycle ends on one. The bit alternates on its own and is set again by every
  // change of the toggle, which keeps it right while aresetn holds the toggle still.
  // It carries no reset because a reset on either clock could put it out of step.
  logic toggle_seen;

  always_ff @(posedge clk) begin
    toggle_seen <= aclk_toggle;
    shared_edge <= (aclk_toggle != toggle_seen) || !shared_edge;
  end

endmodule
