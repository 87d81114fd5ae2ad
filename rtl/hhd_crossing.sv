// Threshold crossing of one node: minimum over rows, membership tags and the insert queue.
module hhd_crossing
  import hhd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // COUNTERS AFTER THE ADD
  input  logic                       valid,
  input  logic                       region,          // window parity, every cycle
  input  logic [ROWS*COUNT_BITS-1:0] count_values,
  input  logic [TAG_BITS-1:0]        count_indexes,
  input  logic [63:0]                key,             // one stage after count_values

  // WINDOW STATE
  input  logic [COUNT_BITS-1:0]      threshold_a,
  input  logic [COUNT_BITS-1:0]      threshold_b,
  input  logic [ENTRY_BITS:0]        fill_a,
  input  logic [ENTRY_BITS:0]        fill_b,

  // ALLOCATION
  input  logic                       allocate,
  input  logic                       discard,
  output logic                       head_valid,
  output logic                       head_region,
  output logic [63:0]                head_key,
  output logic [COUNT_BITS-1:0]      head_estimate,
  output logic                       dropped
);

  // Tags of the current window's entries; an entry is valid below its region's fill count.
  logic [TAG_BITS-1:0] tags [ENTRIES];

  // MINIMUM AND MEMBERSHIP
  logic [COUNT_BITS-1:0] minimum;
  logic [ENTRY_BITS:0]   fill;
  logic                  table_hit;
  logic                  queue_hit;

  always_comb begin
    minimum = count_values[COUNT_BITS-1:0];
    for (int r = 1; r < ROWS; r++) begin
      if (count_values[r*COUNT_BITS +: COUNT_BITS] < minimum) begin
        minimum = count_values[r*COUNT_BITS +: COUNT_BITS];
      end
    end
  end

  assign fill = region ? fill_b : fill_a;

  always_comb begin
    table_hit = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if ((ENTRY_BITS + 1)'(e) < fill && tags[e] == count_indexes) begin
        table_hit = 1'b1;
      end
    end
  end

  // DECISION STAGE
  logic                  decide_valid;
  logic                  decide_region;
  logic [COUNT_BITS-1:0] decide_minimum;
  logic [TAG_BITS-1:0]   decide_tag;
  logic                  decide_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_region  <= region;
    decide_minimum <= minimum;
    decide_tag     <= count_indexes;
    decide_hit     <= table_hit || queue_hit;
  end

  // The previous decision is not yet in the queue when this one's membership was looked up,
  // so back-to-back packets of one key are compared here.
  logic                  last_valid;
  logic                  last_region;
  logic [TAG_BITS-1:0]   last_tag;
  logic                  recent;
  logic                  over;
  logic                  candidate;
  logic                  push;
  logic                  full;

  assign recent = last_valid && last_region == decide_region && last_tag == decide_tag;
  assign over = decide_minimum >= (decide_region ? threshold_b : threshold_a);
  assign candidate = decide_valid && over && !decide_hit && !recent;
  assign push = candidate && !full;
  assign dropped = candidate && full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    last_region <= decide_region;
    last_tag    <= decide_tag;
  end

  // INSERT QUEUE
  logic [TAG_BITS-1:0] head_tag;

  hhd_insert_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_region   (decide_region),
    .push_key      (key),
    .push_estimate (decide_minimum),
    .push_tag      (decide_tag),
    .pop           (allocate || discard),
    .full          (full),
    .head_valid    (head_valid),
    .head_region   (head_region),
    .head_key      (head_key),
    .head_estimate (head_estimate),
    .head_tag      (head_tag),
    .match_region  (region),
    .match_tag     (count_indexes),
    .holds         (queue_hit)
  );

  // TAG WRITE
  // An entry allocated for a window that has already ended here keeps no tag, because its
  // slot may be a valid entry of the current window.
  logic [ENTRY_BITS:0] head_entry;

  assign head_entry = head_region ? fill_b : fill_a;

  always_ff @(posedge clk) begin
    if (allocate && head_region == region) begin
      tags[head_entry[ENTRY_BITS-1:0]] <= head_tag;
    end
  end

  // MEMBERSHIP CHECKS
  function automatic logic table_holds(input logic [TAG_BITS-1:0] tag, input logic [ENTRY_BITS:0] count);
    logic found;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if ((ENTRY_BITS + 1)'(e) < count && tags[e] == tag) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(push && decide_region == region && table_holds(decide_tag, fill)));
      assert (!(allocate && head_region == region && table_holds(head_tag, head_entry)));
    end
  end

endmodule
