// Lattice slice: four nodes of count-min counters, their candidates and the bus registers.
module hhd_slice
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // chains are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic [2:0]  slice_id,

  // RESET CHAIN
  input  logic        rst_in_n,
  output logic        rst_out_n,

  // HEADER BUS
  input  logic        hdr_in_valid,
  input  logic [31:0] hdr_in_src,
  input  logic [31:0] hdr_in_dst,
  input  logic [13:0] hdr_in_len,
  input  logic        hdr_in_window,
  output logic        hdr_out_valid,
  output logic [31:0] hdr_out_src,
  output logic [31:0] hdr_out_dst,
  output logic [13:0] hdr_out_len,
  output logic        hdr_out_window,

  // CONFIGURATION BUS
  input  logic        cfg_in_valid,
  input  logic [1:0]  cfg_in_op,
  input  logic [9:0]  cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  input  logic [3:0]  cfg_in_tag,
  output logic        cfg_out_valid,
  output logic [1:0]  cfg_out_op,
  output logic [9:0]  cfg_out_addr,
  output logic [31:0] cfg_out_data,
  output logic [3:0]  cfg_out_tag,

  // ANSWER BUS
  input  logic        ans_in_valid,
  input  logic [31:0] ans_in_src,
  input  logic [31:0] ans_in_dst,
  input  logic [31:0] ans_in_estimate,
  input  logic [31:0] ans_in_threshold,
  input  logic        ans_in_found,
  input  logic        ans_in_rd_valid,
  input  logic [3:0]  ans_in_rd_tag,
  input  logic [31:0] ans_in_rd_data,
  output logic        ans_out_valid,
  output logic [31:0] ans_out_src,
  output logic [31:0] ans_out_dst,
  output logic [31:0] ans_out_estimate,
  output logic [31:0] ans_out_threshold,
  output logic        ans_out_found,
  output logic        ans_out_rd_valid,
  output logic [3:0]  ans_out_rd_tag,
  output logic [31:0] ans_out_rd_data,

  // QUERY BUS
  input  logic        qry_in_valid,
  input  logic [2:0]  qry_in_op,
  input  logic [4:0]  qry_in_node,
  input  logic [4:0]  qry_in_entry,
  input  logic        qry_in_bank,
  input  logic [31:0] qry_in_src,
  input  logic [31:0] qry_in_dst,
  input  logic [31:0] qry_in_estimate,
  input  logic [31:0] qry_in_count,
  input  logic [3:0]  qry_in_tag,
  input  logic        qry_in_error,
  output logic        qry_out_valid,
  output logic [2:0]  qry_out_op,
  output logic [4:0]  qry_out_node,
  output logic [4:0]  qry_out_entry,
  output logic        qry_out_bank,
  output logic [31:0] qry_out_src,
  output logic [31:0] qry_out_dst,
  output logic [31:0] qry_out_estimate,
  output logic [31:0] qry_out_count,
  output logic [3:0]  qry_out_tag,
  output logic        qry_out_error
);

  assign scan_out = 8'd0;

  // RESET CHAIN
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  assign rst_out_n = rst_n;

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_out_valid  <= 1'b0;
      hdr_out_window <= 1'b0;
      cfg_out_valid  <= 1'b0;
      cfg_out_op     <= 2'd0;
      qry_out_valid  <= 1'b0;
      qry_out_op     <= 3'd0;
    end else begin
      hdr_out_valid  <= hdr_in_valid;
      hdr_out_window <= hdr_in_window;
      cfg_out_valid  <= cfg_in_valid;
      cfg_out_op     <= cfg_in_op;
      qry_out_valid  <= qry_in_valid;
      qry_out_op     <= qry_in_op;
    end
  end

  always_ff @(posedge clk) begin
    hdr_out_src      <= hdr_in_src;
    hdr_out_dst      <= hdr_in_dst;
    hdr_out_len      <= hdr_in_len;
    cfg_out_addr     <= cfg_in_addr;
    cfg_out_data     <= cfg_in_data;
    cfg_out_tag      <= cfg_in_tag;
    qry_out_node     <= qry_in_node;
    qry_out_entry    <= qry_in_entry;
    qry_out_bank     <= qry_in_bank;
    qry_out_src      <= qry_in_src;
    qry_out_dst      <= qry_in_dst;
    qry_out_estimate <= qry_in_estimate;
    qry_out_count    <= qry_in_count;
    qry_out_tag      <= qry_in_tag;
    qry_out_error    <= qry_in_error;
  end

  // CONTROL
  logic [2:0]                            slice_id_seen;
  logic [NODES_PER_SLICE*8-1:0]          keeps;
  logic [ROWS*64-1:0]                    count_seeds;
  logic [ROWS*64-1:0]                    seeds_a;
  logic [ROWS*64-1:0]                    seeds_b;
  logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_a;
  logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_b;
  logic                                  clear_start;
  logic                                  clear_bank;
  logic [1:0]                            clear;
  logic [WORD_BITS-1:0]                  clear_address_a;
  logic [WORD_BITS-1:0]                  clear_address_b;
  logic                                  sweeping;

  hhd_slice_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .slice_id_seen   (slice_id_seen),
    .keeps           (keeps),
    .cfg_valid       (cfg_out_valid),
    .cfg_op          (cfg_out_op),
    .cfg_addr        (cfg_out_addr),
    .cfg_data        (cfg_out_data),
    .window          (hdr_out_window),
    .window_next     (hdr_in_window),
    .count_seeds     (count_seeds),
    .seeds_a         (seeds_a),
    .seeds_b         (seeds_b),
    .thresholds_a    (thresholds_a),
    .thresholds_b    (thresholds_b),
    .clear_start     (clear_start),
    .clear_bank      (clear_bank),
    .clear           (clear),
    .clear_address_a (clear_address_a),
    .clear_address_b (clear_address_b),
    .sweeping        (sweeping)
  );

  // COUNTING PIPELINE
  // The header register is stage 1; counters are written at the end of stage 2, and the
  // crossing logic sees them in stage 3 and decides in stage 4.
  logic                count_valid;
  logic [LEN_BITS-1:0] update_length;
  logic [3:2]          stage_valid;
  logic [3:2]          stage_window;
  logic [63:0]         stage_key [2:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      count_valid <= hdr_in_valid && !sweeping;
      stage_valid <= {stage_valid[2], count_valid};
    end
  end

  always_ff @(posedge clk) begin
    update_length   <= hdr_out_len;
    stage_window[2] <= hdr_out_window;
    stage_window[3] <= stage_window[2];
    stage_key[2]    <= {hdr_out_src, hdr_out_dst};
    stage_key[3]    <= stage_key[2];
    stage_key[4]    <= stage_key[3];
  end

  // NODES
  localparam int FILL_BITS = ENTRY_BITS + 1;

  logic [2*NODES_PER_SLICE*FILL_BITS-1:0]         fills;
  logic [NODES_PER_SLICE-1:0]                     counter_read;
  logic                                           counter_bank;
  logic [TAG_BITS-1:0]                            counter_indexes;
  logic [NODES_PER_SLICE*ROWS*COUNT_BITS-1:0]     counter_values;
  logic [NODES_PER_SLICE-1:0]                     allocate;
  logic [NODES_PER_SLICE-1:0]                     discard;
  logic [NODES_PER_SLICE-1:0]                     head_valid;
  logic [NODES_PER_SLICE-1:0]                     head_region;
  logic [NODES_PER_SLICE*64-1:0]                  head_keys;
  logic [NODES_PER_SLICE*COUNT_BITS-1:0]          head_estimates;
  logic [NODES_PER_SLICE-1:0]                     dropped_queue;

  for (genvar n = 0; n < NODES_PER_SLICE; n++) begin : g_node
    hhd_node u_node (
      .clk               (clk),
      .scan_en           (scan_en),
      .rst_n             (rst_n),
      .keep              (keeps[n*8 +: 8]),
      .count_valid       (count_valid),
      .count_window      (hdr_out_window),
      .count_source      (hdr_out_src),
      .count_destination (hdr_out_dst),
      .count_seeds       (count_seeds),
      .count_length      (update_length),
      .clear             (clear),
      .clear_address_a   (clear_address_a),
      .clear_address_b   (clear_address_b),
      .query_read        (counter_read[n]),
      .query_bank        (counter_bank),
      .query_indexes     (counter_indexes),
      .query_values      (counter_values[n*ROWS*COUNT_BITS +: ROWS*COUNT_BITS]),
      .cross_valid       (stage_valid[3]),
      .cross_region      (stage_window[3]),
      .cross_source      (stage_key[4][63:32]),
      .cross_destination (stage_key[4][31:0]),
      .threshold_a       (thresholds_a[n*COUNT_BITS +: COUNT_BITS]),
      .threshold_b       (thresholds_b[n*COUNT_BITS +: COUNT_BITS]),
      .fill_a            (fills[n*FILL_BITS +: FILL_BITS]),
      .fill_b            (fills[(NODES_PER_SLICE + n)*FILL_BITS +: FILL_BITS]),
      .allocate          (allocate[n]),
      .discard           (discard[n]),
      .head_valid        (head_valid[n]),
      .head_region       (head_region[n]),
      .head_key          (head_keys[n*64 +: 64]),
      .head_estimate     (head_estimates[n*COUNT_BITS +: COUNT_BITS]),
      .dropped           (dropped_queue[n])
    );
  end

  // CANDIDATE TABLE
  logic         entry_access;
  logic         entry_write;
  logic [7:0]   entry_address;
  logic [127:0] entry_data;
  // Estimate and count of an entry are never read back: the estimate is re-read from the counters.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] entry_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         region_clear;
  logic         inserted;
  logic         dropped_full;

  hhd_candidate_table u_table (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_region    (head_region),
    .head_keys      (head_keys),
    .head_estimates (head_estimates),
    .allocate       (allocate),
    .discard        (discard),
    .query_access   (entry_access),
    .query_write    (entry_write),
    .query_address  (entry_address),
    .query_data     (entry_data),
    .read_data      (entry_read_data),
    .clear_valid    (region_clear),
    .clear_region   (qry_out_bank),
    .fills          (fills),
    .inserted       (inserted),
    .dropped_full   (dropped_full)
  );

  // QUERIES
  logic        answer_valid;
  logic [31:0] answer_source;
  logic [31:0] answer_destination;
  logic [31:0] answer_estimate;
  logic [31:0] answer_threshold;
  logic        answer_found;

  hhd_query_engine u_query (
    .clk                (clk),
    .rst_n              (rst_n),
    .slice_id           (slice_id_seen),
    .keeps              (keeps),
    .query_valid        (qry_out_valid),
    .query_op           (qry_out_op),
    .query_node         (qry_out_node),
    .query_entry        (qry_out_entry),
    .query_bank         (qry_out_bank),
    .query_source       (qry_out_src),
    .query_destination  (qry_out_dst),
    .query_estimate     (qry_out_estimate),
    .query_count        (qry_out_count),
    .seeds_a            (seeds_a),
    .seeds_b            (seeds_b),
    .thresholds_a       (thresholds_a),
    .thresholds_b       (thresholds_b),
    .fills              (fills),
    .entry_access       (entry_access),
    .entry_write        (entry_write),
    .entry_address      (entry_address),
    .entry_data         (entry_data),
    .entry_key          (entry_read_data[127:64]),
    .counter_read       (counter_read),
    .counter_bank       (counter_bank),
    .counter_indexes    (counter_indexes),
    .counter_values     (counter_values),
    .region_clear       (region_clear),
    .bank_clear         (clear_start),
    .clear_bank         (clear_bank),
    .answer_valid       (answer_valid),
    .answer_source      (answer_source),
    .answer_destination (answer_destination),
    .answer_estimate    (answer_estimate),
    .answer_threshold   (answer_threshold),
    .answer_found       (answer_found)
  );

  // STATISTICS
  logic        read_hit;
  logic [31:0] read_data;

  hhd_slice_stats u_stats (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id_seen),
    .inserted      (inserted),
    .dropped_full  (dropped_full),
    .dropped_queue (dropped_queue),
    .cfg_valid     (cfg_in_valid),
    .cfg_op        (cfg_in_op),
    .cfg_addr      (cfg_in_addr),
    .read_hit      (read_hit),
    .read_data     (read_data)
  );

  // ANSWER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_out_valid    <= 1'b0;
      ans_out_rd_valid <= 1'b0;
    end else begin
      ans_out_valid    <= answer_valid || ans_in_valid;
      ans_out_rd_valid <= read_hit || ans_in_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    ans_out_src       <= answer_valid ? answer_source : ans_in_src;
    ans_out_dst       <= answer_valid ? answer_destination : ans_in_dst;
    ans_out_estimate  <= answer_valid ? answer_estimate : ans_in_estimate;
    ans_out_threshold <= answer_valid ? answer_threshold : ans_in_threshold;
    ans_out_found     <= answer_valid ? answer_found : ans_in_found;
    ans_out_rd_tag    <= read_hit ? cfg_in_tag : ans_in_rd_tag;
    ans_out_rd_data   <= read_hit ? read_data : ans_in_rd_data;
  end

  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(answer_valid && ans_in_valid));
      assert (!(read_hit && ans_in_rd_valid));
    end
  end

endmodule
