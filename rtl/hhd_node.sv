// One lattice node of the slice: prefix masks, its count-min rows and its crossing logic.
module hhd_node
  import hhd_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,
  input  logic [7:0]                 keep,             // source bytes 3..0, destination bytes 3..0

  // HEADER STAGE
  input  logic                       count_valid,
  input  logic                       count_window,
  input  logic [31:0]                count_source,
  input  logic [31:0]                count_destination,
  input  logic [ROWS*64-1:0]         count_seeds,
  input  logic [LEN_BITS-1:0]        count_length,

  // CLEAR
  input  logic [1:0]                 clear,
  input  logic [WORD_BITS-1:0]       clear_address_a,
  input  logic [WORD_BITS-1:0]       clear_address_b,

  // QUERY READ
  input  logic                       query_read,
  input  logic                       query_bank,
  input  logic [TAG_BITS-1:0]        query_indexes,
  output logic [ROWS*COUNT_BITS-1:0] query_values,

  // CROSSING
  input  logic                       cross_valid,
  input  logic                       cross_region,
  input  logic [31:0]                cross_source,
  input  logic [31:0]                cross_destination,
  input  logic [COUNT_BITS-1:0]      threshold_a,
  input  logic [COUNT_BITS-1:0]      threshold_b,
  input  logic [ENTRY_BITS:0]        fill_a,
  input  logic [ENTRY_BITS:0]        fill_b,
  input  logic                       allocate,
  input  logic                       discard,
  output logic                       head_valid,
  output logic                       head_region,
  output logic [63:0]                head_key,
  output logic [COUNT_BITS-1:0]      head_estimate,
  output logic                       dropped
);

  // PREFIX MASKS
  logic [31:0] source_mask;
  logic [31:0] destination_mask;
  logic [63:0] count_key;
  logic [63:0] cross_key;

  assign source_mask      = {{8{keep[7]}}, {8{keep[6]}}, {8{keep[5]}}, {8{keep[4]}}};
  assign destination_mask = {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
  assign count_key = {count_source & source_mask, count_destination & destination_mask};
  assign cross_key = {cross_source & source_mask, cross_destination & destination_mask};

  // ROWS
  logic [ROWS*COUNT_BITS-1:0] count_values;
  logic [TAG_BITS-1:0]        count_indexes;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    hhd_counter_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst_n           (rst_n),
      .count_valid     (count_valid),
      .count_window    (count_window),
      .count_key       (count_key),
      .count_seed      (count_seeds[r*64 +: 64]),
      .count_length    (count_length),
      .clear           (clear),
      .clear_address_a (clear_address_a),
      .clear_address_b (clear_address_b),
      .query_read      (query_read),
      .query_bank      (query_bank),
      .query_index     (query_indexes[r*INDEX_BITS +: INDEX_BITS]),
      .query_value     (query_values[r*COUNT_BITS +: COUNT_BITS]),
      .count_index     (count_indexes[r*INDEX_BITS +: INDEX_BITS]),
      .count_value     (count_values[r*COUNT_BITS +: COUNT_BITS])
    );
  end

  // CROSSING
  hhd_crossing u_crossing (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (cross_valid),
    .region        (cross_region),
    .count_values  (count_values),
    .count_indexes (count_indexes),
    .key           (cross_key),
    .threshold_a   (threshold_a),
    .threshold_b   (threshold_b),
    .fill_a        (fill_a),
    .fill_b        (fill_b),
    .allocate      (allocate),
    .discard       (discard),
    .head_valid    (head_valid),
    .head_region   (head_region),
    .head_key      (head_key),
    .head_estimate (head_estimate),
    .dropped       (dropped)
  );

endmodule
