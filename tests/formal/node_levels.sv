// Node lookup of the original and mutant 4 for every level pair of a heavy-set member.
module node_levels
  import hhd_pkg::*;
  import hhd_mutant_pkg::*;
(
  input logic       clk,
  input logic [2:0] src_level,
  input logic [2:0] dst_level
);

  // Heavy-set levels are read from the node table, so they lie in 0 to 4. The reporter
  // proof shows this for the levels that reach node_of_levels.
`ifndef ANY_LEVEL
  always_comb begin
    levels_from_table: assume (src_level <= 3'd4 && dst_level <= 3'd4);
  end
`endif

  always_comb begin
    same_node: assert (node_of_levels(src_level, dst_level) == node_of_levels_mutant(src_level, dst_level));
  end

  // Every pair of table levels is a node, which the top proof takes from here.
`ifndef ANY_LEVEL
  always_comb begin
    every_pair_is_node: assert (node_of_levels(src_level, dst_level) <= 5'(ROOT_NODE));
  end
`endif

endmodule
