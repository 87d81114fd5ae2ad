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
  input  logic              pair_compatible,
  input  logic [3:0]        pair_src_pick,
  input  logic [3:0]        pair_dst_pick,
  input  logic              bound_contained,
  input  logic [2:0]        bound_src_level,
  input  logic [2:0]        bound_dst_level,
  input  logic [31:0]       member_estimate,
  output logic [3:0]        pair_first,
  output logic [3:0]        pair_second,
  output logic [3:0]        bound_src_pick,
  output logic [3:0]        bound_dst_pick,
  output logic [HEAVY-1:0]  bound_others,
  output logic [3:0]        member_index,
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
  logic                  compatible;
  logic [4:0]            outstanding;
  logic                  term_valid;
  logic                  term_negative;
  logic [31:0]           term;
  logic [SUM_BITS-1:0]   sum;
  logic                  reaches;
  logic                  bound_added;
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

  assign is_root = cand_node == 5'(ROOT_NODE);
  assign idle = state == IDLE;
  assign retire = state == RETIRE && (is_root || write_grant);
  assign cand_pop = retire;
  assign join_set = retire && reaches;
  assign write_request = state == RETIRE && !is_root;
  assign bound_request = state == PAIR_REQUEST;
  assign member_index = lowest_index(subtract_rest);
  assign pair_first = lowest_index(first_rest);
  assign pair_second = lowest_index(second_rest);
  assign bound_others = cover_members & ~lowest_bit(first_rest) & ~lowest_bit(second_rest);
  assign first_next = first_rest & ~lowest_bit(first_rest);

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
            state <= PAIR_CHECK;
          end else if (first_next == '0) begin
            state <= SETTLE;
          end
        end
        PAIR_CHECK: begin
          if (compatible && !bound_contained) begin
            state <= PAIR_REQUEST;
          end else begin
            state <= PAIR_SELECT;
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
          compatible <= pair_compatible;
          bound_src_pick <= pair_src_pick;
          bound_dst_pick <= pair_dst_pick;
        end else begin
          first_rest <= first_next;
          second_rest <= first_next & ~lowest_bit(first_next);
        end
      end
      PAIR_CHECK: begin
        bound_node <= node_of_levels(bound_src_level, bound_dst_level);
        if (!compatible || bound_contained) begin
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
      end else if (sum[SUM_BITS-2:32] != '0) begin
        count <= '1;
      end else begin
        count <= sum[31:0];
      end
    end
    if (state == DECIDE) begin
      reaches <= count >= cand_threshold;
    end
  end

  // CHECKS
  // Without an added lower bound the count can't exceed the estimate. A lower bound's estimate
  // carries its own node's noise, so with one added the count is only held below 2^32.
  always_ff @(posedge clk) begin
    if (state == REDUCE) begin
      bound_added <= 1'b0;
    end else if (bound_answer) begin
      bound_added <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (state == RETIRE && !bound_added) begin
        assert (count <= cand_estimate);
      end
      assert (!(bound_answer && outstanding == '0));
      assert (!(term_valid && state == REDUCE));
    end
  end

endmodule
