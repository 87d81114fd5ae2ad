// Discounted count of the candidate at the queue head, one candidate at a time.
module hhd_discount
  import hhd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              abort,

  // QUEUE HEAD
  input  logic              cand_valid,
  input  logic [4:0]        cand_node,
  input  logic [31:0]       cand_estimate,
  input  logic [31:0]       cand_threshold,
  output logic              cand_pop,

  // HEAVY SET
  input  logic [HEAVY-1:0]  cover_set,
  input  logic [HEAVY-1:0]  holders,
  input  logic [31:0]       member_src,
  input  logic [31:0]       member_dst,
  input  logic [2:0]        member_src_level,
  input  logic [2:0]        member_dst_level,
  input  logic [31:0]       member_estimate,
  output logic [3:0]        key_index,
  output logic [3:0]        value_index,
  output logic              probe,
  output logic [31:0]       bound_src,
  output logic [31:0]       bound_dst,
  output logic [2:0]        bound_src_level,
  output logic [2:0]        bound_dst_level,
  output logic              join_set,
  output logic [31:0]       count,
  output logic              saturated,

  // QUERY BUS
  output logic              bound_request,
  output logic [4:0]        bound_node,
  input  logic              bound_grant,
  input  logic              bound_answer,
  input  logic [31:0]       bound_estimate,
  output logic              write_request,
  input  logic              write_grant,
  output logic              idle
);

  localparam int SUM_BITS = 40;

  typedef enum logic [3:0] {
    IDLE,
    COMPARE,
    REDUCE,
    SUBTRACT,
    PAIR_SELECT,
    PAIR_SECOND,
    PAIR_PROBE,
    PAIR_CHECK,
    PAIR_REQUEST,
    SETTLE,
    CLAMP,
    DECIDE,
    RETIRE
  } state_t;

  state_t                state;
  logic [HEAVY-1:0]      cover_members;
  logic [HEAVY-1:0]      subtract_rest;
  logic [HEAVY-1:0]      first_rest;     // members still to be taken as the first of a pair
  logic [HEAVY-1:0]      second_rest;
  logic [31:0]           first_src;
  logic [31:0]           first_dst;
  logic [2:0]            first_src_level;
  logic [2:0]            first_dst_level;
  logic                  nested_src;
  logic                  nested_dst;
  logic                  contained;
  logic [4:0]            outstanding;
  logic                  term_valid;
  logic                  term_negative;
  logic [31:0]           term;
  logic [SUM_BITS-1:0]   sum;
  logic                  reaches;
  logic                  is_root;
  logic                  retire;
  logic [HEAVY-1:0]      first_next;

  function automatic logic [HEAVY-1:0] lowest_bit(input logic [HEAVY-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  function automatic logic [3:0] lowest_index(input logic [HEAVY-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = HEAVY - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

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

  function automatic logic nested(input logic [31:0] a, input logic [2:0] a_level,
                                  input logic [31:0] b, input logic [2:0] b_level);
    logic [3:0] shared;
    logic [3:0] match;
    shared = fixed_bytes(a_level) & fixed_bytes(b_level);
    for (int i = 0; i < 4; i++) begin
      match[i] = a[8*i +: 8] == b[8*i +: 8];
    end
    return &(~shared | match);
  endfunction

  assign nested_src = nested(first_src, first_src_level, member_src, member_src_level);
  assign nested_dst = nested(first_dst, first_dst_level, member_dst, member_dst_level);

  assign is_root = cand_node == 5'(ROOT_NODE);
  assign idle = state == IDLE;
  assign retire = state == RETIRE && (is_root || write_grant);
  assign cand_pop = retire;
  assign join_set = retire && reaches;
  assign write_request = state == RETIRE && !is_root;
  assign bound_request = state == PAIR_REQUEST;
  assign value_index = lowest_index(subtract_rest);
  assign key_index = state == PAIR_SECOND ? lowest_index(second_rest) : lowest_index(first_rest);
  assign first_next = first_rest & ~lowest_bit(first_rest);
  assign contained = |(holders & cover_members & ~lowest_bit(first_rest) & ~lowest_bit(second_rest));

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cand_valid) begin
            state <= COMPARE;
          end
        end
        COMPARE: state <= REDUCE;
        REDUCE: state <= SUBTRACT;
        SUBTRACT: begin
          if (subtract_rest == '0) begin
            state <= PAIR_SELECT;
          end
        end
        PAIR_SELECT: begin
          if (second_rest != '0) begin
            state <= PAIR_SECOND;
          end else if (first_next == '0) begin
            state <= SETTLE;
          end
        end
        PAIR_SECOND: begin
          if (nested_src && nested_dst) begin
            state <= PAIR_PROBE;
          end else begin
            state <= PAIR_SELECT;
          end
        end
        PAIR_PROBE: state <= PAIR_CHECK;
        PAIR_CHECK: begin
          if (contained) begin
            state <= PAIR_SELECT;
          end else begin
            state <= PAIR_REQUEST;
          end
        end
        PAIR_REQUEST: begin
          if (bound_grant) begin
            state <= PAIR_SELECT;
          end
        end
        SETTLE: begin
          if (outstanding == '0 && !term_valid) begin
            state <= CLAMP;
          end
        end
        CLAMP: state <= DECIDE;
        DECIDE: state <= RETIRE;
        RETIRE: begin
          if (retire) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // MEMBER AND PAIR WALK
  // The lower bound of two members takes the longer prefix on each side. It is compared with the
  // whole heavy set to find a third member of the cover that contains it.
  always_ff @(posedge clk) begin
    case (state)
      REDUCE: begin
        cover_members <= cover_set;
        subtract_rest <= cover_set;
        first_rest <= cover_set;
        second_rest <= cover_set & ~lowest_bit(cover_set);
      end
      SUBTRACT: begin
        subtract_rest <= subtract_rest & ~lowest_bit(subtract_rest);
      end
      PAIR_SELECT: begin
        if (second_rest != '0) begin
          first_src <= member_src;
          first_dst <= member_dst;
          first_src_level <= member_src_level;
          first_dst_level <= member_dst_level;
        end else begin
          first_rest <= first_next;
          second_rest <= first_next & ~lowest_bit(first_next);
        end
      end
      PAIR_SECOND: begin
        if (first_src_level >= member_src_level) begin
          bound_src <= first_src;
          bound_src_level <= first_src_level;
        end else begin
          bound_src <= member_src;
          bound_src_level <= member_src_level;
        end
        if (first_dst_level >= member_dst_level) begin
          bound_dst <= first_dst;
          bound_dst_level <= first_dst_level;
        end else begin
          bound_dst <= member_dst;
          bound_dst_level <= member_dst_level;
        end
        if (!(nested_src && nested_dst)) begin
          second_rest <= second_rest & ~lowest_bit(second_rest);
        end
      end
      PAIR_CHECK: begin
        bound_node <= node_of_levels(bound_src_level, bound_dst_level);
        if (contained) begin
          second_rest <= second_rest & ~lowest_bit(second_rest);
        end
      end
      PAIR_REQUEST: begin
        if (bound_grant) begin
          second_rest <= second_rest & ~lowest_bit(second_rest);
        end
      end
      default: begin
      end
    endcase
  end

  // The probe select fans out to every compare, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe <= 1'b0;
    end else begin
      probe <= state == PAIR_SECOND && nested_src && nested_dst && !abort;
    end
  end

  // BOUND ANSWERS IN FLIGHT
  // Answers still in flight after an abort drain the count before the next walk can use it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(bound_request && bound_grant) - 5'(bound_answer);
    end
  end

  // ACCUMULATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= (state == SUBTRACT && subtract_rest != '0) || bound_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (bound_answer) begin
      term <= bound_estimate;
      term_negative <= 1'b0;
    end else begin
      term <= member_estimate;
      term_negative <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REDUCE) begin
      sum <= SUM_BITS'(cand_estimate);
      saturated <= cand_estimate == '1;
    end else if (term_valid) begin
      if (term_negative) begin
        sum <= sum - SUM_BITS'(term);
      end else begin
        sum <= sum + SUM_BITS'(term);
      end
      saturated <= saturated | (term == '1);
    end
  end

  // CLAMP AND THRESHOLD
  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      if (sum[SUM_BITS-1]) begin
        count <= '0;
      end else if (sum > SUM_BITS'(cand_estimate)) begin
        count <= cand_estimate;
      end else begin
        count <= sum[31:0];
      end
    end
    if (state == DECIDE) begin
      reaches <= count >= cand_threshold;
    end
  end

  // CHECKS
  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      if (state == RETIRE) begin
        assert (count <= cand_estimate);
      end
      assert (!(bound_answer && outstanding == '0));
      assert (!(term_valid && state == REDUCE));
    end
  end

endmodule
