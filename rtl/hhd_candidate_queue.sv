// Short queue of candidates read back by the walk, oldest entry at the head.
module hhd_candidate_queue
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [4:0]  push_node,
  input  logic [4:0]  push_entry,
  input  logic [31:0] push_src,
  input  logic [31:0] push_dst,
  input  logic [31:0] push_estimate,
  input  logic [31:0] push_threshold,
  input  logic        pop,
  output logic [2:0]  space,
  output logic        head_valid,
  output logic [4:0]  head_node,
  output logic [4:0]  head_entry,
  output logic [31:0] head_src,
  output logic [31:0] head_dst,
  output logic [2:0]  head_src_level,
  output logic [2:0]  head_dst_level,
  output logic [31:0] head_estimate,
  output logic [31:0] head_threshold
);

  localparam int DEPTH = 2;
  localparam int WIDTH = 5 + 5 + 3 + 3 + 32 + 32 + 32 + 32;

  logic [WIDTH-1:0] slot [DEPTH];
  logic [1:0]       used;
  logic [1:0]       write_index;
  logic [2:0]       src_level;
  logic [2:0]       dst_level;
  logic [WIDTH-1:0] incoming;

  // Keys are stored masked to their node's levels, so the compare never masks the candidate.
  always_comb begin
    src_level = '0;
    dst_level = '0;
    for (int n = 0; n <= NODES; n++) begin
      if (push_node == 5'(n)) begin
        src_level = NODE_SRC_LEVEL[n];
        dst_level = NODE_DST_LEVEL[n];
      end
    end
  end
  assign incoming = {push_node, push_entry, src_level, dst_level,
                     push_src & prefix_mask(src_level), push_dst & prefix_mask(dst_level),
                     push_estimate, push_threshold};

  assign write_index = used - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      used <= '0;
    end else begin
      used <= used + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 2'(i)) begin
        slot[i] <= incoming;
      end else if (pop && i < DEPTH - 1) begin
        slot[i] <= slot[(i + 1) % DEPTH];
      end
    end
  end

  assign space = 3'(DEPTH) - {1'b0, used};
  assign head_valid = used != '0;
  assign {head_node, head_entry, head_src_level, head_dst_level,
          head_src, head_dst, head_estimate, head_threshold} = slot[0];

  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(pop && used == '0));
      assert (!(push && !pop && used == 2'(DEPTH)));
    end
  end

endmodule
