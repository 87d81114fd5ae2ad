// Reporter queries at this slice: entry reads, estimates, write-backs and clears.
module hhd_query_engine
  import hhd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [2:0]                           slice_id,
  input  logic [NODES_PER_SLICE*8-1:0]         keeps,

  // QUERY REGISTER
  input  logic                                 query_valid,
  input  logic [2:0]                           query_op,
  input  logic [4:0]                           query_node,
  input  logic [ENTRY_BITS-1:0]                query_entry,
  input  logic                                 query_bank,
  input  logic [31:0]                          query_source,
  input  logic [31:0]                          query_destination,
  input  logic [COUNT_BITS-1:0]                query_estimate,
  input  logic [COUNT_BITS-1:0]                query_count,

  // WINDOW STATE
  input  logic [ROWS*64-1:0]                   seeds_a,
  input  logic [ROWS*64-1:0]                   seeds_b,
  input  logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_a,
  input  logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_b,
  input  logic [2*NODES_PER_SLICE*(ENTRY_BITS+1)-1:0] fills,

  // CANDIDATE RAM
  output logic                                 entry_access,
  output logic                                 entry_write,
  output logic [7:0]                           entry_address,
  output logic [127:0]                         entry_data,
  input  logic [63:0]                          entry_key,

  // COUNTER READS
  output logic [NODES_PER_SLICE-1:0]           counter_read,
  output logic                                 counter_bank,
  output logic [TAG_BITS-1:0]                  counter_indexes,
  input  logic [NODES_PER_SLICE*ROWS*COUNT_BITS-1:0] counter_values,

  // CLEAR
  output logic                                 region_clear,
  output logic                                 bank_clear,
  output logic                                 clear_bank,

  // ANSWER
  output logic                                 answer_valid,
  output logic [31:0]                          answer_source,
  output logic [31:0]                          answer_destination,
  output logic [COUNT_BITS-1:0]                answer_estimate,
  output logic [COUNT_BITS-1:0]                answer_threshold,
  output logic                                 answer_found
);

  localparam int FILL_BITS = ENTRY_BITS + 1;

  // DECODE
  logic                 own;
  logic                 read_entry;
  logic                 estimate;
  logic                 write_back;
  logic                 clear;
  logic [1:0]           local_node;
  logic [FILL_BITS-1:0] entry_fill;
  logic [7:0]           keep;
  logic [63:0]          masked_key;

  assign own        = query_valid && query_node[4:2] == slice_id;
  assign read_entry = own && query_op == QRY_READ_ENTRY;
  assign estimate   = own && query_op == QRY_ESTIMATE;
  assign write_back = own && query_op == QRY_WRITE_BACK;
  assign clear      = query_valid && query_op == QRY_CLEAR;
  assign local_node = query_node[1:0];

  assign entry_fill = fills[({query_bank, local_node})*FILL_BITS +: FILL_BITS];
  assign keep = keeps[local_node*8 +: 8];
  assign masked_key = {query_source & {{8{keep[7]}}, {8{keep[6]}}, {8{keep[5]}}, {8{keep[4]}}},
                       query_destination & {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}}};

  // Query accesses to the candidate RAM start in this cycle.
  assign entry_access  = read_entry || write_back;
  assign entry_write   = write_back;
  assign entry_address = {query_bank, local_node, query_entry};
  assign entry_data    = {query_source, query_destination, query_estimate, query_count};

  assign region_clear = clear;

  // PIPELINE
  // Stage 1 has the entry from the RAM, stage 2 hashes, stage 3 drives the counter read
  // address, stage 4 has the counters, and stage 5 takes the minimum for the answer register.
  logic [5:1]            stage_valid;
  logic                  stage_read_entry;
  logic                  stage_bank [1:4];
  logic [1:0]            stage_node [1:4];
  logic                  stage_found [1:5];
  logic [63:0]           stage_key [1:5];
  logic [2:1]            stage_clear;
  logic                  stage_clear_bank [1:2];
  logic [63:0]           key;
  logic [TAG_BITS-1:0]   indexes;
  logic [ROWS*COUNT_BITS-1:0] values;
  logic [ROWS*COUNT_BITS-1:0] stage_values;
  logic [COUNT_BITS-1:0] stage_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_clear <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], read_entry || estimate};
      stage_clear <= {stage_clear[1], clear};
    end
  end

  // An entry that is not valid answers with a zero key and estimate.
  assign key = stage_found[1] ? (stage_read_entry ? entry_key : stage_key[1]) : 64'd0;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      indexes[r*INDEX_BITS +: INDEX_BITS] = hash_index(stage_key[2], stage_bank[2] ? seeds_b[r*64 +: 64] : seeds_a[r*64 +: 64]);
    end
  end

  assign values = counter_values[stage_node[4]*ROWS*COUNT_BITS +: ROWS*COUNT_BITS];

  always_ff @(posedge clk) begin
    stage_read_entry    <= read_entry;
    stage_bank[1]       <= query_bank;
    stage_node[1]       <= local_node;
    stage_found[1]      <= estimate || entry_fill > FILL_BITS'(query_entry);
    stage_key[1]        <= masked_key;
    stage_clear_bank[1] <= query_bank;
    stage_clear_bank[2] <= stage_clear_bank[1];

    stage_bank[2]  <= stage_bank[1];
    stage_node[2]  <= stage_node[1];
    stage_found[2] <= stage_found[1];
    stage_key[2]   <= key;

    stage_bank[3]  <= stage_bank[2];
    stage_node[3]  <= stage_node[2];
    stage_found[3] <= stage_found[2];
    stage_key[3]   <= stage_key[2];
    counter_indexes <= indexes;

    stage_bank[4]  <= stage_bank[3];
    stage_node[4]  <= stage_node[3];
    stage_found[4] <= stage_found[3];
    stage_key[4]   <= stage_key[3];

    stage_found[5] <= stage_found[4];
    stage_key[5]   <= stage_key[4];
    stage_values   <= values;
    stage_threshold <= stage_bank[4] ? thresholds_b[stage_node[4]*COUNT_BITS +: COUNT_BITS]
                                     : thresholds_a[stage_node[4]*COUNT_BITS +: COUNT_BITS];
  end

  // COUNTER READ
  always_comb begin
    for (int n = 0; n < NODES_PER_SLICE; n++) begin
      counter_read[n] = stage_valid[3] && stage_node[3] == 2'(n);
    end
  end

  assign counter_bank = stage_bank[3];

  // The clear engines take the command three cycles after this slice's query register, so
  // the first clear write comes after the counter reads of every query ahead of it.
  assign bank_clear = stage_clear[2];
  assign clear_bank = stage_clear_bank[2];

  // ANSWER
  logic [COUNT_BITS-1:0] minimum;

  always_comb begin
    minimum = stage_values[COUNT_BITS-1:0];
    for (int r = 1; r < ROWS; r++) begin
      if (stage_values[r*COUNT_BITS +: COUNT_BITS] < minimum) begin
        minimum = stage_values[r*COUNT_BITS +: COUNT_BITS];
      end
    end
  end

  assign answer_valid       = stage_valid[5];
  assign answer_source      = stage_key[5][63:32];
  assign answer_destination = stage_key[5][31:0];
  assign answer_estimate    = minimum & {COUNT_BITS{stage_found[5]}};
  assign answer_threshold   = stage_threshold;
  assign answer_found       = stage_found[5];

endmodule
