// Heavy pairs of a walk, their containment relations and the descendant compare.
module hhd_heavy_set
  import hhd_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,
  input  logic              clear,

  // CANDIDATE AT THE QUEUE HEAD
  input  logic [31:0]       cand_src,
  input  logic [31:0]       cand_dst,
  input  logic [2:0]        cand_src_level,
  input  logic [2:0]        cand_dst_level,
  input  logic [31:0]       cand_estimate,
  input  logic [31:0]       cand_count,
  input  logic              cand_saturated,
  input  logic              join_set,
  output logic [HEAVY-1:0]  valid,
  output logic              overflow,
  output logic [HEAVY-1:0]  saturated,
  output logic [HEAVY-1:0]  cover_set,        // descendants with no other descendant above them

  // LOWER BOUND PROBE
  // While probe is high the compare takes the probe pair in place of the candidate.
  input  logic              probe,
  input  logic [31:0]       probe_src,
  input  logic [31:0]       probe_dst,
  input  logic [2:0]        probe_src_level,
  input  logic [2:0]        probe_dst_level,
  output logic [HEAVY-1:0]  holders,          // members that contain the compared pair

  // READ PORTS
  input  logic [3:0]        key_index,
  input  logic [3:0]        value_index,
  output logic [31:0]       read_src,
  output logic [2:0]        read_src_level,
  output logic [31:0]       read_dst,
  output logic [2:0]        read_dst_level,
  output logic [31:0]       read_estimate,
  output logic [31:0]       read_count
);

  // MEMBERS
  logic [HEAVY-1:0] member_clk;
  logic [31:0]      member_src [HEAVY];
  logic [31:0]      member_dst [HEAVY];
  logic [2:0]       member_src_level [HEAVY];
  logic [2:0]       member_dst_level [HEAVY];
  logic [31:0]      member_estimate [HEAVY];
  logic [31:0]      member_count [HEAVY];

  // Relations to the earlier members, taken when a member joins: bit a of holds_src[m] is set
  // when member m's source prefix contains member a's, and of held_src[m] when member a's
  // contains member m's. Only bits below m are used.
  logic [HEAVY-1:0] holds_src [HEAVY];
  logic [HEAVY-1:0] holds_dst [HEAVY];
  logic [HEAVY-1:0] held_src [HEAVY];
  logic [HEAVY-1:0] held_dst [HEAVY];

  // Bit b of row a is set when member a's prefix on that side contains member b's.
  logic [HEAVY-1:0] contains_src [HEAVY];
  logic [HEAVY-1:0] contains_dst [HEAVY];

  // COMPARE RESULTS
  logic [HEAVY-1:0] cand_covers_src;      // candidate's prefix contains member's
  logic [HEAVY-1:0] cand_covers_dst;
  logic [HEAVY-1:0] member_covers_src;    // member's prefix contains candidate's
  logic [HEAVY-1:0] member_covers_dst;

  logic [HEAVY-1:0] free_slot;
  logic             full;

  // Bytes of the address fixed by a prefix level, most significant byte in bit 3.
  function automatic logic [3:0] fixed_bytes(input logic [2:0] level);
    logic [3:0] bytes;
    case (level)
      3'd0: bytes = 4'b0000;
      3'd1: bytes = 4'b1000;
      3'd2: bytes = 4'b1100;
      3'd3: bytes = 4'b1110;
      default: bytes = 4'b1111;
    endcase
    return bytes;
  endfunction

  function automatic logic [3:0] byte_match(input logic [31:0] a, input logic [31:0] b);
    logic [3:0] match;
    for (int i = 0; i < 4; i++) begin
      match[i] = a[8*i +: 8] == b[8*i +: 8];
    end
    return match;
  endfunction

  assign full = valid[HEAVY-1];
  assign free_slot = ~valid & {valid[HEAVY-2:0], 1'b1};

  // 16-WAY MASKED COMPARE
  // Two prefixes on one side are nested when they agree on the bytes that both fix.
  // The longer one then lies below the shorter one.
  logic [31:0] compare_src;
  logic [31:0] compare_dst;
  logic [2:0]  compare_src_level;
  logic [2:0]  compare_dst_level;

  assign compare_src = probe ? probe_src : cand_src;
  assign compare_dst = probe ? probe_dst : cand_dst;
  assign compare_src_level = probe ? probe_src_level : cand_src_level;
  assign compare_dst_level = probe ? probe_dst_level : cand_dst_level;

  always_ff @(posedge clk) begin
    for (int k = 0; k < HEAVY; k++) begin
      logic [3:0] cand_bytes_src;
      logic [3:0] cand_bytes_dst;
      logic [3:0] member_bytes_src;
      logic [3:0] member_bytes_dst;
      logic       nested_src;
      logic       nested_dst;
      cand_bytes_src = fixed_bytes(compare_src_level);
      cand_bytes_dst = fixed_bytes(compare_dst_level);
      member_bytes_src = fixed_bytes(member_src_level[k]);
      member_bytes_dst = fixed_bytes(member_dst_level[k]);
      nested_src = &(~(cand_bytes_src & member_bytes_src) | byte_match(compare_src, member_src[k]));
      nested_dst = &(~(cand_bytes_dst & member_bytes_dst) | byte_match(compare_dst, member_dst[k]));
      cand_covers_src[k] <= nested_src & ~|(cand_bytes_src & ~member_bytes_src);
      cand_covers_dst[k] <= nested_dst & ~|(cand_bytes_dst & ~member_bytes_dst);
      member_covers_src[k] <= nested_src & ~|(member_bytes_src & ~cand_bytes_src);
      member_covers_dst[k] <= nested_dst & ~|(member_bytes_dst & ~cand_bytes_dst);
    end
  end

  // DESCENDANT REDUCTION
  always_ff @(posedge clk) begin
    logic [HEAVY-1:0] descendant;
    logic [HEAVY-1:0] blocked;
    descendant = valid & cand_covers_src & cand_covers_dst;
    for (int h = 0; h < HEAVY; h++) begin
      blocked[h] = 1'b0;
      for (int g = 0; g < HEAVY; g++) begin
        blocked[h] = blocked[h] | (descendant[g] & contains_src[g][h] & contains_dst[g][h]);
      end
    end
    cover_set <= descendant & ~blocked;
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      overflow <= 1'b0;
    end else if (join_set) begin
      if (full) begin
        overflow <= 1'b1;
      end else begin
        valid <= valid | free_slot;
      end
    end
  end

  // JOIN
  // Each member is written once per walk, at its join, so every member has its own clock gate.
  for (genvar m = 0; m < HEAVY; m++) begin : g_member
    hhd_clock_gate u_gate (
      .clk       (clk),
      .enable    (join_set && free_slot[m]),
      .scan_en   (scan_en),
      .gated_clk (member_clk[m])
    );

    logic [31:0]      src_q;
    logic [31:0]      dst_q;
    logic [2:0]       src_level_q;
    logic [2:0]       dst_level_q;
    logic [31:0]      estimate_q;
    logic [31:0]      count_q;
    logic             saturated_q;
    logic [HEAVY-1:0] holds_src_q;
    logic [HEAVY-1:0] holds_dst_q;
    logic [HEAVY-1:0] held_src_q;
    logic [HEAVY-1:0] held_dst_q;

    always_ff @(posedge member_clk[m]) begin
      src_q <= cand_src;
      dst_q <= cand_dst;
      src_level_q <= cand_src_level;
      dst_level_q <= cand_dst_level;
      estimate_q <= cand_estimate;
      count_q <= cand_count;
      saturated_q <= cand_saturated;
      holds_src_q <= cand_covers_src;
      holds_dst_q <= cand_covers_dst;
      held_src_q <= member_covers_src;
      held_dst_q <= member_covers_dst;
    end

    assign member_src[m] = src_q;
    assign member_dst[m] = dst_q;
    assign member_src_level[m] = src_level_q;
    assign member_dst_level[m] = dst_level_q;
    assign member_estimate[m] = estimate_q;
    assign member_count[m] = count_q;
    assign saturated[m] = saturated_q;
    assign holds_src[m] = holds_src_q;
    assign holds_dst[m] = holds_dst_q;
    assign held_src[m] = held_src_q;
    assign held_dst[m] = held_dst_q;
  end

  // RELATION MATRICES
  for (genvar a = 0; a < HEAVY; a++) begin : g_row
    for (genvar b = 0; b < HEAVY; b++) begin : g_column
      if (a < b) begin : g_earlier
        assign contains_src[a][b] = held_src[b][a];
        assign contains_dst[a][b] = held_dst[b][a];
      end else if (a > b) begin : g_later
        assign contains_src[a][b] = holds_src[a][b];
        assign contains_dst[a][b] = holds_dst[a][b];
      end else begin : g_self
        assign contains_src[a][b] = 1'b0;
        assign contains_dst[a][b] = 1'b0;
      end
    end
  end

  assign holders = valid & member_covers_src & member_covers_dst;

  // READ PORTS
  assign read_src = member_src[key_index];
  assign read_src_level = member_src_level[key_index];
  assign read_dst = member_dst[key_index];
  assign read_dst_level = member_dst_level[key_index];
  assign read_estimate = member_estimate[value_index];
  assign read_count = member_count[value_index];

endmodule
