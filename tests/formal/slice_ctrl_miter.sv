// Slice control and its mutant 7 copy side by side on the same inputs.
module slice_ctrl_miter
  import hhd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  slice_id,
  input logic        cfg_valid,
  input logic [1:0]  cfg_op,
  input logic [9:0]  cfg_addr,
  input logic [31:0] cfg_data,
  input logic        window,
  input logic        window_next,
  input logic        clear_start,
  input logic        clear_bank
);

  // RESET LENGTH
  // A core reset lasts at least 16 cycles at the top, and each slice sees the same pulse one
  // register later, so every reset here is at least two cycles long. The bad-input run lets
  // a later reset last one cycle.
`ifdef SHORT_RESET
  localparam int MIN_RESET = 1;
`else
  localparam int MIN_RESET = 2;
`endif

  logic [1:0] cycle = '0;
  logic [1:0] low_cycles = '0;          // low cycles just before this one, held at 2

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 1'b1;
    end
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 2'd2) begin
      low_cycles <= low_cycles + 1'b1;
    end
  end

  always_comb begin
    if (cycle < 2'd2) begin
      reset_first: assume (!rst_n);
    end
    if (rst_n && low_cycles != '0) begin
      reset_length: assume (low_cycles >= 2'(MIN_RESET));
    end
  end

  // COPIES
  logic [2:0]                           slice_id_seen [2];
  logic [NODES_PER_SLICE*8-1:0]         keeps [2];
  logic [ROWS*64-1:0]                   count_seeds [2];
  logic [ROWS*64-1:0]                   seeds_a [2];
  logic [ROWS*64-1:0]                   seeds_b [2];
  logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_a [2];
  logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_b [2];
  logic [1:0]                           clear [2];
  logic [WORD_BITS-1:0]                 clear_address_a [2];
  logic [WORD_BITS-1:0]                 clear_address_b [2];
  logic                                 sweeping [2];

  hhd_slice_ctrl original (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .slice_id_seen   (slice_id_seen[0]),
    .keeps           (keeps[0]),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .window          (window),
    .window_next     (window_next),
    .count_seeds     (count_seeds[0]),
    .seeds_a         (seeds_a[0]),
    .seeds_b         (seeds_b[0]),
    .thresholds_a    (thresholds_a[0]),
    .thresholds_b    (thresholds_b[0]),
    .clear_start     (clear_start),
    .clear_bank      (clear_bank),
    .clear           (clear[0]),
    .clear_address_a (clear_address_a[0]),
    .clear_address_b (clear_address_b[0]),
    .sweeping        (sweeping[0])
  );

  hhd_slice_ctrl_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .slice_id_seen   (slice_id_seen[1]),
    .keeps           (keeps[1]),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .window          (window),
    .window_next     (window_next),
    .count_seeds     (count_seeds[1]),
    .seeds_a         (seeds_a[1]),
    .seeds_b         (seeds_b[1]),
    .thresholds_a    (thresholds_a[1]),
    .thresholds_b    (thresholds_b[1]),
    .clear_start     (clear_start),
    .clear_bank      (clear_bank),
    .clear           (clear[1]),
    .clear_address_a (clear_address_a[1]),
    .clear_address_b (clear_address_b[1]),
    .sweeping        (sweeping[1])
  );

  // OUTPUTS
  // Every register of the unit has a reset, so the copies agree once the first reset is over.
  // The mutant loads bank 1 from the pending copy on the first edge of a reset, and the second
  // edge puts the reset value back, so the copies may differ in the second cycle of a reset.
  logic second_reset_cycle;

  assign second_reset_cycle = !rst_n && low_cycles == 2'd1;

  always_comb begin
    if (cycle == 2'd2) begin
      same_outputs: assert (slice_id_seen[0] == slice_id_seen[1] && keeps[0] == keeps[1]
                            && count_seeds[0] == count_seeds[1] && seeds_a[0] == seeds_a[1]
                            && seeds_b[0] == seeds_b[1] && thresholds_a[0] == thresholds_a[1]
                            && clear[0] == clear[1] && clear_address_a[0] == clear_address_a[1]
                            && clear_address_b[0] == clear_address_b[1] && sweeping[0] == sweeping[1]);
      same_thresholds: assert (thresholds_b[0] == thresholds_b[1] || second_reset_cycle);
    end
  end

  // STATE
  // The same registers in both copies, which makes the output checks inductive.
  always_comb begin
    if (cycle == 2'd2) begin
      same_window: assert (original.window_seen == mutant.window_seen);
      same_clear: assert (original.clear_address[0] == mutant.clear_address[0]
                          && original.clear_address[1] == mutant.clear_address[1]);
    end
  end

  for (genvar w = 0; w < ROWS * 2; w++) begin : g_seed_word
    always_comb begin
      if (cycle == 2'd2) begin
        same_seed: assert (original.g_seed_word[w].pending == mutant.g_seed_word[w].pending
                           && original.g_seed_word[w].bank[0] == mutant.g_seed_word[w].bank[0]
                           && original.g_seed_word[w].bank[1] == mutant.g_seed_word[w].bank[1]
                           && original.g_seed_word[w].active == mutant.g_seed_word[w].active);
      end
    end
  end

  for (genvar n = 0; n < NODES_PER_SLICE; n++) begin : g_threshold
    always_comb begin
      if (cycle == 2'd2) begin
        same_pending: assert (original.g_threshold[n].pending == mutant.g_threshold[n].pending
                              && original.g_threshold[n].bank[0] == mutant.g_threshold[n].bank[0]);
        same_bank: assert (original.g_threshold[n].bank[1] == mutant.g_threshold[n].bank[1]
                           || (n == 0 && second_reset_cycle));
      end
    end
  end

endmodule
