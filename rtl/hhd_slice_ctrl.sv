// Slice position, node masks, bank copies of seeds and thresholds, and the clear engines.
module hhd_slice_ctrl
  import hhd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [2:0]                           slice_id,
  output logic [2:0]                           slice_id_seen,
  output logic [NODES_PER_SLICE*8-1:0]         keeps,

  // CONFIGURATION AND HEADER REGISTERS
  input  logic                                 cfg_valid,
  input  logic [1:0]                           cfg_op,
  input  logic [9:0]                           cfg_addr,
  input  logic [31:0]                          cfg_data,
  input  logic                                 window,
  input  logic                                 window_next,     // header bus input

  output logic [ROWS*64-1:0]                   count_seeds,     // for the header in the register
  output logic [ROWS*64-1:0]                   seeds_a,
  output logic [ROWS*64-1:0]                   seeds_b,
  output logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_a,
  output logic [NODES_PER_SLICE*COUNT_BITS-1:0] thresholds_b,

  // CLEAR ENGINES
  input  logic                                 clear_start,
  input  logic                                 clear_bank,
  output logic [1:0]                           clear,
  output logic [WORD_BITS-1:0]                 clear_address_a,
  output logic [WORD_BITS-1:0]                 clear_address_b,
  output logic                                 sweeping
);

  // POSITION AND MASKS
  // slice_id is a tie at the top, so it is taken only during reset and kept off every
  // functional path.
  function automatic logic [3:0] level_keep(input logic [2:0] level);
    return {level >= 3'd1, level >= 3'd2, level >= 3'd3, level >= 3'd4};
  endfunction

  function automatic logic [7:0] byte_keep(input logic [4:0] node);
    logic [7:0] keep;
    keep = 8'd0;
    for (int i = 0; i < NODES; i++) begin
      if (node == 5'(i)) begin
        keep = {level_keep(NODE_SRC_LEVEL[i]), level_keep(NODE_DST_LEVEL[i])};
      end
    end
    return keep;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_id_seen <= slice_id;
      for (int n = 0; n < NODES_PER_SLICE; n++) begin
        keeps[n*8 +: 8] <= byte_keep({slice_id_seen, 2'(n)});
      end
    end
  end

  // CONFIGURATION WRITES
  // Writes act one cycle after the bus register takes them, and so do window boundaries, so
  // a write in the same bus cycle as the first header of a window reaches the pending copy
  // only.
  logic       write;
  logic       live;
  logic       window_seen;
  logic       boundary;
  logic       boundary_next;
  logic [7:0] threshold_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_seen <= 1'b0;
    end else begin
      window_seen <= window;
    end
  end

  assign write = cfg_valid && (cfg_op == CFG_WRITE || cfg_op == CFG_WRITE_LIVE);
  assign live = cfg_op == CFG_WRITE_LIVE;
  assign boundary = window != window_seen;
  assign boundary_next = window_next != window;
  assign threshold_word = REG_THRESHOLD[9:2] + 8'(slice_id_seen);

  for (genvar w = 0; w < ROWS * 2; w++) begin : g_seed_word
    localparam logic [63:0] SEED_RESET = (w / 2 == 0) ? SEED0_RESET : SEED1_RESET;
    localparam logic [31:0] WORD_RESET = SEED_RESET[(w % 2)*32 +: 32];
    logic        hit;
    logic [31:0] pending;
    logic [31:0] pending_next;
    logic [31:0] bank [2];
    logic [31:0] active;

    assign hit = write && cfg_addr == REG_SEED0_LO + 10'(w);
    assign pending_next = hit ? cfg_data : pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= WORD_RESET;
        bank[0] <= WORD_RESET;
        bank[1] <= WORD_RESET;
        active  <= WORD_RESET;
      end else begin
        pending <= pending_next;
        for (int b = 0; b < 2; b++) begin
          if (hit && live) begin
            bank[b] <= cfg_data;
          end else if (boundary && window == 1'(b)) begin
            bank[b] <= pending;
          end
        end
        if (boundary_next || (hit && live)) begin
          active <= pending_next;
        end
      end
    end

    // The copy of the counting bank is loaded as the first header of a window enters the
    // register, so the hash path starts at a flop.
    assign count_seeds[w*32 +: 32] = active;
    assign seeds_a[w*32 +: 32] = bank[0];
    assign seeds_b[w*32 +: 32] = bank[1];
  end

  for (genvar n = 0; n < NODES_PER_SLICE; n++) begin : g_threshold
    logic                  hit;
    logic [COUNT_BITS-1:0] pending;
    logic [COUNT_BITS-1:0] bank [2];

    assign hit = write && cfg_addr[9:2] == threshold_word && cfg_addr[1:0] == 2'(n);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= THRESHOLD_RESET;
        bank[0] <= THRESHOLD_RESET;
        bank[1] <= THRESHOLD_RESET;
      end else begin
        if (hit) begin
          pending <= cfg_data;
        end
        for (int b = 0; b < 2; b++) begin
          if (hit && live) begin
            bank[b] <= cfg_data;
          end else if (boundary && window == 1'(b)) begin
            bank[b] <= pending;
          end
        end
      end
    end

    assign thresholds_a[n*COUNT_BITS +: COUNT_BITS] = bank[0];
    assign thresholds_b[n*COUNT_BITS +: COUNT_BITS] = bank[1];
  end

  // CLEAR ENGINES
  // Reset leaves both engines running from word 0, which is the sweep.
  logic [WORD_BITS-1:0] clear_address [2];

  for (genvar b = 0; b < 2; b++) begin : g_clear
    always_ff @(posedge clk) begin
      if (!rst_n || (clear_start && clear_bank == 1'(b))) begin
        clear[b] <= 1'b1;
        clear_address[b] <= '0;
      end else if (clear[b]) begin
        clear_address[b] <= clear_address[b] + 1'b1;
        if (&clear_address[b]) begin
          clear[b] <= 1'b0;
        end
      end
    end
  end

  assign clear_address_a = clear_address[0];
  assign clear_address_b = clear_address[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
    end else if (clear[0] && &clear_address[0]) begin
      sweeping <= 1'b0;
    end
  end

endmodule
