// The two users of a slice's thresholds, checked for a cycle that follows a reset cycle.
module threshold_reset
  import hhd_pkg::*;
(
  input logic                                       clk,
  input logic                                       rst_n,

  // CROSSING
  input logic                                       cross_valid,
  input logic                                       cross_region,
  input logic [ROWS*COUNT_BITS-1:0]                 cross_values,
  input logic [TAG_BITS-1:0]                        cross_indexes,
  input logic [63:0]                                cross_key,
  input logic [COUNT_BITS-1:0]                      threshold_a,
  input logic [COUNT_BITS-1:0]                      threshold_b,
  input logic [ENTRY_BITS:0]                        fill_a,
  input logic [ENTRY_BITS:0]                        fill_b,
  input logic                                       allocate,
  input logic                                       discard,

  // QUERY ENGINE
  input logic [2:0]                                 slice_id,
  input logic [NODES_PER_SLICE*8-1:0]               keeps,
  input logic                                       query_valid,
  input logic [2:0]                                 query_op,
  input logic [4:0]                                 query_node,
  input logic [ENTRY_BITS-1:0]                      query_entry,
  input logic                                       query_bank,
  input logic [31:0]                                query_source,
  input logic [31:0]                                query_destination,
  input logic [COUNT_BITS-1:0]                      query_estimate,
  input logic [COUNT_BITS-1:0]                      query_count,
  input logic [ROWS*64-1:0]                         seeds_a,
  input logic [ROWS*64-1:0]                         seeds_b,
  input logic [NODES_PER_SLICE*COUNT_BITS-1:0]      thresholds_a,
  input logic [NODES_PER_SLICE*COUNT_BITS-1:0]      thresholds_b,
  input logic [2*NODES_PER_SLICE*(ENTRY_BITS+1)-1:0] fills,
  input logic [63:0]                                entry_key,
  input logic [NODES_PER_SLICE*ROWS*COUNT_BITS-1:0] counter_values
);

  hhd_crossing crossing (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (cross_valid),
    .region        (cross_region),
    .count_values  (cross_values),
    .count_indexes (cross_indexes),
    .key           (cross_key),
    .threshold_a   (threshold_a),
    .threshold_b   (threshold_b),
    .fill_a        (fill_a),
    .fill_b        (fill_b),
    .allocate      (allocate),
    .discard       (discard),
    .head_valid    (),
    .head_region   (),
    .head_key      (),
    .head_estimate (),
    .dropped       ()
  );

  hhd_query_engine query (
    .clk                (clk),
    .rst_n              (rst_n),
    .slice_id           (slice_id),
    .keeps              (keeps),
    .query_valid        (query_valid),
    .query_op           (query_op),
    .query_node         (query_node),
    .query_entry        (query_entry),
    .query_bank         (query_bank),
    .query_source       (query_source),
    .query_destination  (query_destination),
    .query_estimate     (query_estimate),
    .query_count        (query_count),
    .seeds_a            (seeds_a),
    .seeds_b            (seeds_b),
    .thresholds_a       (thresholds_a),
    .thresholds_b       (thresholds_b),
    .fills              (fills),
    .entry_access       (),
    .entry_write        (),
    .entry_address      (),
    .entry_data         (),
    .entry_key          (entry_key),
    .counter_read       (),
    .counter_bank       (),
    .counter_indexes    (),
    .counter_values     (counter_values),
    .region_clear       (),
    .bank_clear         (),
    .clear_bank         (),
    .answer_valid       (),
    .answer_source      (),
    .answer_destination (),
    .answer_estimate    (),
    .answer_threshold   (),
    .answer_found       ()
  );

  // The crossing compares with a threshold only for a candidate, and the query engine passes
  // the threshold it took one cycle earlier on only with a valid answer. Neither may happen in
  // the cycle after a reset cycle, the only cycle in which mutant 7 changes a threshold.
  // The bad-input run checks the first reset cycle itself, in which both may still happen.
  logic reset_before = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
  end

`ifdef SAME_CYCLE
  logic checked;
  assign checked = !rst_n;
`else
  logic checked;
  assign checked = reset_before;
`endif

  always_comb begin
    if (checked) begin
      no_candidate: assert (!crossing.candidate);
      no_answer: assert (!query.answer_valid);
    end
  end

endmodule
