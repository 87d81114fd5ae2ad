// Candidate counters of the slice and their register reads.
module hhd_slice_stats
  import hhd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 slice_id,

  input  logic                       inserted,
  input  logic                       dropped_full,
  input  logic [NODES_PER_SLICE-1:0] dropped_queue,

  // REGISTER READ
  input  logic                       cfg_valid,
  input  logic [1:0]                 cfg_op,
  input  logic [9:0]                 cfg_addr,
  output logic                       read_hit,
  output logic [31:0]                read_data
);

  // COUNTERS
  logic [31:0] inserts;
  logic [31:0] drops_full;
  logic [31:0] drops_queue;
  logic [2:0]  queue_drops;
  logic [32:0] inserts_next;
  logic [32:0] drops_full_next;
  logic [32:0] drops_queue_next;

  always_comb begin
    queue_drops = '0;
    for (int n = 0; n < NODES_PER_SLICE; n++) begin
      queue_drops = queue_drops + 3'(dropped_queue[n]);
    end
  end

  assign inserts_next     = {1'b0, inserts} + 33'(inserted);
  assign drops_full_next  = {1'b0, drops_full} + 33'(dropped_full);
  assign drops_queue_next = {1'b0, drops_queue} + 33'(queue_drops);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserts     <= '0;
      drops_full  <= '0;
      drops_queue <= '0;
    end else begin
      inserts     <= inserts_next[31:0] | {32{inserts_next[32]}};
      drops_full  <= drops_full_next[31:0] | {32{drops_full_next[32]}};
      drops_queue <= drops_queue_next[31:0] | {32{drops_queue_next[32]}};
    end
  end

  // REGISTER READ
  // Decoded at the bus input so that the answer leaves together with the read.
  assign read_hit = cfg_valid && cfg_op == CFG_READ
                 && cfg_addr[9:3] == REG_SLICE_BASE[9:3] + 7'(slice_id)
                 && cfg_addr[2:0] < 3'd3;

  always_comb begin
    case (cfg_addr[1:0])
      2'd0:    read_data = inserts;
      2'd1:    read_data = drops_full;
      default: read_data = drops_queue;
    endcase
  end

endmodule
