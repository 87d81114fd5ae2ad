// Candidate RAM, fill counts per region and node, and allocation of queued candidates.
module hhd_candidate_table
  import hhd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 rst_n,

  // QUEUE HEADS
  input  logic [NODES_PER_SLICE-1:0]            head_valid,
  input  logic [NODES_PER_SLICE-1:0]            head_region,
  input  logic [NODES_PER_SLICE*64-1:0]         head_keys,
  input  logic [NODES_PER_SLICE*COUNT_BITS-1:0] head_estimates,
  output logic [NODES_PER_SLICE-1:0]            allocate,
  output logic [NODES_PER_SLICE-1:0]            discard,

  // QUERY ACCESS
  input  logic                                 query_access,
  input  logic                                 query_write,
  input  logic [7:0]                           query_address,
  input  logic [127:0]                         query_data,
  output logic [127:0]                         read_data,

  // REGION CLEAR
  input  logic                                 clear_valid,
  input  logic                                 clear_region,

  output logic [2*NODES_PER_SLICE*(ENTRY_BITS+1)-1:0] fills,   // region, then node
  output logic                                 inserted,
  output logic                                 dropped_full
);

  localparam int FILL_BITS = ENTRY_BITS + 1;

  logic [FILL_BITS-1:0] fill [2][NODES_PER_SLICE];

  for (genvar g = 0; g < 2; g++) begin : g_region
    for (genvar n = 0; n < NODES_PER_SLICE; n++) begin : g_node
      assign fills[(g*NODES_PER_SLICE + n)*FILL_BITS +: FILL_BITS] = fill[g][n];
    end
  end

  // ARBITRATION
  // Queries own the port in their cycle, because answers have a fixed latency.
  logic [1:0]                 pointer;
  logic [NODES_PER_SLICE-1:0] grant;
  logic [1:0]                 chosen;

  always_comb begin
    grant = '0;
    chosen = pointer;
    for (int i = NODES_PER_SLICE; i >= 1; i--) begin
      if (head_valid[2'(pointer + 2'(i))] && !query_access) begin
        grant = '0;
        grant[2'(pointer + 2'(i))] = 1'b1;
        chosen = 2'(pointer + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (|grant) begin
      pointer <= chosen;
    end
  end

  // CHOSEN CANDIDATE
  logic                  chosen_region;
  logic [63:0]           chosen_key;
  logic [COUNT_BITS-1:0] chosen_estimate;
  logic [FILL_BITS-1:0]  chosen_fill;
  logic                  chosen_full;

  assign chosen_region   = head_region[chosen];
  assign chosen_key      = head_keys[chosen*64 +: 64];
  assign chosen_estimate = head_estimates[chosen*COUNT_BITS +: COUNT_BITS];
  assign chosen_fill     = fill[chosen_region][chosen];
  assign chosen_full     = chosen_fill[ENTRY_BITS];

  assign allocate = grant & {NODES_PER_SLICE{!chosen_full}};
  assign discard  = grant & {NODES_PER_SLICE{chosen_full}};
  assign inserted = |allocate;
  assign dropped_full = |discard;

  // FILL COUNTS
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int n = 0; n < NODES_PER_SLICE; n++) begin
        if (!rst_n || (clear_valid && clear_region == 1'(g))) begin
          fill[g][n] <= '0;
        end else if (allocate[n] && chosen_region == 1'(g)) begin
          fill[g][n] <= fill[g][n] + 1'b1;
        end
      end
    end
  end

  // RAM PORT
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;

  assign ram_enable  = query_access || inserted;
  assign ram_write   = query_access ? query_write : 1'b1;
  assign ram_address = query_access ? query_address : {chosen_region, chosen, chosen_fill[ENTRY_BITS-1:0]};
  assign ram_data    = query_access ? query_data : {chosen_key, chosen_estimate, {COUNT_BITS{1'b0}}};

  hhd_candidate_ram u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (read_data)
  );

endmodule
