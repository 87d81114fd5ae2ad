// Root node count per window parity, its thresholds and its query answers.
module hhd_root_counter
  import hhd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // HEADER REGISTER
  input  logic                  count_valid,
  input  logic                  count_window,
  input  logic [LEN_BITS-1:0]   count_length,
  input  logic                  boundary,        // the next edge starts a window
  input  logic                  window,

  // CONFIGURATION WRITES
  input  logic                  threshold_write,
  input  logic                  threshold_live,
  input  logic [COUNT_BITS-1:0] threshold_data,

  // QUERY REGISTER
  input  logic                  estimate,        // ESTIMATE of the root
  input  logic                  clear,
  input  logic                  bank,

  output logic                  answer_valid,
  output logic [COUNT_BITS-1:0] answer_estimate,
  output logic [COUNT_BITS-1:0] answer_threshold
);

  // ANSWER PIPELINE
  // The root sits one place west of slice 0, so its answer must leave QLAT cycles after the
  // query register. A CLEAR takes the same stages, which keeps it behind every ESTIMATE
  // that arrived before it.
  localparam int STAGES = QLAT - 1;

  logic [STAGES-1:0] estimate_stage;
  logic [STAGES-1:0] clear_stage;
  logic [STAGES-1:0] bank_stage;
  logic              estimate_out;
  logic              clear_out;
  logic              bank_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_stage <= '0;
      clear_stage <= '0;
    end else begin
      estimate_stage <= {estimate_stage[STAGES-2:0], estimate};
      clear_stage <= {clear_stage[STAGES-2:0], clear};
    end
  end

  always_ff @(posedge clk) begin
    bank_stage <= {bank_stage[STAGES-2:0], bank};
  end

  assign estimate_out = estimate_stage[STAGES-1];
  assign clear_out = clear_stage[STAGES-1];
  assign bank_out = bank_stage[STAGES-1];

  // COUNTS
  // A header adds on the edge after the input register. The clear comes long after the
  // last add of its window, and wins if a fault ever lets both meet.
  logic [COUNT_BITS-1:0] count [2];
  logic [COUNT_BITS-1:0] addend;
  logic [COUNT_BITS:0]   sum;
  logic [COUNT_BITS-1:0] saturated;

  assign addend = count[count_window];
  assign sum = {1'b0, addend} + {{(COUNT_BITS + 1 - LEN_BITS){1'b0}}, count_length};
  assign saturated = sum[COUNT_BITS] ? '1 : sum[COUNT_BITS-1:0];

  for (genvar b = 0; b < 2; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (reset || (clear_out && bank_out == 1'(b))) begin
        count[b] <= '0;
      end else if (count_valid && count_window == 1'(b)) begin
        count[b] <= saturated;
      end
    end
  end

  // THRESHOLDS
  // The pending copy goes to the bank of the window that starts, as the slices do.
  logic [COUNT_BITS-1:0] threshold_pending;
  logic [COUNT_BITS-1:0] threshold_bank [2];

  logic pending_clock;

  hhd_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (reset || threshold_write),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      threshold_pending <= THRESHOLD_RESET;
    end else begin
      threshold_pending <= threshold_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_threshold
    logic                  bank_clock;
    logic [COUNT_BITS-1:0] value;

    hhd_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (reset || (threshold_write && threshold_live) || (boundary && window != 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      if (reset) begin
        value <= THRESHOLD_RESET;
      end else if (threshold_write && threshold_live) begin
        value <= threshold_data;
      end else begin
        value <= threshold_pending;
      end
    end

    assign threshold_bank[b] = value;
  end

  // ANSWER REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= estimate_out;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_out) begin
      answer_estimate <= count[bank_out];
      answer_threshold <= threshold_bank[bank_out];
    end
  end

endmodule
