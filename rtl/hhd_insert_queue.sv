// Two-entry queue of one node's candidates waiting for a candidate RAM slot.
module hhd_insert_queue
  import hhd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic                  push_region,
  input  logic [63:0]           push_key,
  input  logic [COUNT_BITS-1:0] push_estimate,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic                  pop,
  output logic                  full,

  output logic                  head_valid,
  output logic                  head_region,
  output logic [63:0]           head_key,
  output logic [COUNT_BITS-1:0] head_estimate,
  output logic [TAG_BITS-1:0]   head_tag,

  // MEMBERSHIP
  input  logic                  match_region,
  input  logic [TAG_BITS-1:0]   match_tag,
  output logic                  holds
);

  localparam int WIDTH = 1 + 64 + COUNT_BITS + TAG_BITS;

  logic [1:0]       valid;
  logic [WIDTH-1:0] entry [2];
  logic [WIDTH-1:0] incoming;

  assign incoming = {push_region, push_key, push_estimate, push_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
    end else if (push && !pop) begin
      valid <= {valid[0], 1'b1};
    end else if (pop && !push) begin
      valid <= {1'b0, valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= valid[1] ? entry[1] : incoming;
      entry[1] <= incoming;
    end else if (push && !valid[0]) begin
      entry[0] <= incoming;
    end else if (push) begin
      entry[1] <= incoming;
    end
  end

  assign full = valid[1];
  assign head_valid = valid[0];
  assign {head_region, head_key, head_estimate, head_tag} = entry[0];

  always_comb begin
    holds = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (valid[i] && entry[i][WIDTH-1] == match_region && entry[i][TAG_BITS-1:0] == match_tag) begin
        holds = 1'b1;
      end
    end
  end

  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
      assert (!(push && valid[0] && entry[0][WIDTH-1] == push_region && entry[0][TAG_BITS-1:0] == push_tag));
      assert (!(push && valid[1] && entry[1][WIDTH-1] == push_region && entry[1][TAG_BITS-1:0] == push_tag));
    end
  end

endmodule
