`include "discount_states.svh"

// Levels that reach the reporter's node lookup, with the lookup of mutant 4 beside it.
module reporter_levels
  import hhd_pkg::*;
  import hhd_mutant_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        hdr_window,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic [3:0]  cfg_tag,
  input  logic        ans_valid,
  input  logic [31:0] ans_src,
  input  logic [31:0] ans_dst,
  input  logic [31:0] ans_estimate,
  input  logic [31:0] ans_threshold,
  input  logic        ans_found,
  input  logic        ans_rd_valid,
  input  logic [3:0]  ans_rd_tag,
  input  logic [31:0] ans_rd_data,
  input  logic        rpt_ready
);

  // Every other input is left free, which covers any answer, register access or window.
  hhd_reporter dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_in_n      (rst_in_n),
    .hdr_window    (hdr_window),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_tag       (cfg_tag),
    .ans_valid     (ans_valid),
    .ans_src       (ans_src),
    .ans_dst       (ans_dst),
    .ans_estimate  (ans_estimate),
    .ans_threshold (ans_threshold),
    .ans_found     (ans_found),
    .ans_rd_valid  (ans_rd_valid),
    .ans_rd_tag    (ans_rd_tag),
    .ans_rd_data   (ans_rd_data),
    .qry_valid     (),
    .qry_op        (),
    .qry_node      (),
    .qry_entry     (),
    .qry_bank      (),
    .qry_src       (),
    .qry_dst       (),
    .qry_estimate  (),
    .qry_count     (),
    .qry_tag       (),
    .qry_error     (),
    .rpt_valid     (),
    .rpt_ready     (rpt_ready),
    .rpt_src       (),
    .rpt_dst       (),
    .rpt_src_level (),
    .rpt_dst_level (),
    .rpt_count     (),
    .rpt_last      (),
    .rpt_empty     (),
    .rpt_overflow  (),
    .rpt_overrun   (),
    .rpt_saturated ()
  );

  // RESET
  // The checks start once the reset has reached the reporter's own register. Before that the
  // state is whatever power-up left.
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!dut.rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_in_n);
    end
  end

  // WALK
  // The walk grants a read only while the queue has room for every answer in flight, so it
  // never pushes into a full queue without a pop. The record stream reads the heavy set only
  // after the walk has ended, when the queue is empty and the discount idle, so the two never
  // share the heavy set's read port.
  logic [4:0] candidates_in_flight;

  always_comb begin
    candidates_in_flight = '0;
    for (int i = 0; i < 22; i++) begin
      candidates_in_flight += 5'(dut.u_walk.slot_busy[i] && !dut.u_walk.slot_bound[i]);
    end
  end

  always_comb begin
    if (reset_seen) begin
      slot_count: assert (5'(dut.u_walk.inflight) == candidates_in_flight);
      queue_credit: assert (4'(dut.u_queue.used) + 4'(dut.u_walk.inflight) <= 4'd2);
      idle_between_walks: assert (dut.u_walk.walking || (dut.u_queue.used == 2'd0
                                                          && dut.u_discount.state == `DISCOUNT_IDLE));
      report_after_walk: assert (!(dut.report_busy && dut.u_walk.walking));
      queue_room: assert (!(dut.cand_push && !dut.cand_pop && dut.u_queue.used == 2'd2));
      port_free: assert (!(dut.record_reading && dut.u_discount.state != `DISCOUNT_IDLE));
    end
  end

  // MEMBERS WRITTEN SINCE THE RESET
  // A model register beside the heavy set. Member registers have no reset, so a member counts
  // as written only after its first join since the last reset.
  logic [HEAVY-1:0] joined = '0;

  always_ff @(posedge clk) begin
    if (!dut.rst_n) begin
      joined <= '0;
    end else if (dut.u_heavy.join_set) begin
      joined <= joined | dut.u_heavy.free_slot;
    end
  end

  // INVARIANTS
  logic [3:0] state;
  logic       pairing;
  logic       levels_ok [2];

  assign state = dut.u_discount.state;
  assign pairing = state == `DISCOUNT_PAIR_PROBE || state == `DISCOUNT_PAIR_CHECK
                || state == `DISCOUNT_PAIR_REQUEST;
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [9:0]   node_entry;
    logic [2:0]   src_level;
    logic [2:0]   dst_level;
    logic [127:0] rest;

    assign {node_entry, src_level, dst_level, rest} = dut.u_queue.slot[i];
    assign levels_ok[i] = src_level <= 3'd4 && dst_level <= 3'd4;
  end

  logic [HEAVY-1:0] member_levels_ok;

  for (genvar m = 0; m < HEAVY; m++) begin : g_member
    assign member_levels_ok[m] = dut.u_heavy.member_src_level[m] <= 3'd4
                              && dut.u_heavy.member_dst_level[m] <= 3'd4;
  end

  always_comb begin
    if (reset_seen) begin
      queue_used: assert (dut.u_queue.used <= 2'd2);
      queue_levels_0: assert (dut.u_queue.used < 2'd1 || levels_ok[0]);
      queue_levels_1: assert (dut.u_queue.used < 2'd2 || levels_ok[1]);
      busy_has_head: assert (state == `DISCOUNT_IDLE || dut.u_queue.used != 2'd0);
      state_known: assert (state <= `DISCOUNT_RETIRE);
      valid_joined: assert ((dut.u_heavy.valid & ~joined) == '0);
      member_levels: assert ((joined & ~member_levels_ok) == '0);
      if (state == `DISCOUNT_REDUCE) begin
        cover_joined: assert ((dut.u_heavy.cover_set & ~joined) == '0);
      end
      if (state >= `DISCOUNT_SUBTRACT) begin
        first_joined: assert ((dut.u_discount.first_rest & ~joined) == '0);
        second_in_first: assert ((dut.u_discount.second_rest & ~dut.u_discount.first_rest) == '0);
      end
      if (state == `DISCOUNT_PAIR_SECOND) begin
        second_left: assert (dut.u_discount.second_rest != '0);
      end
      if (state == `DISCOUNT_PAIR_SECOND || pairing) begin
        first_levels: assert (dut.u_discount.first_src_level <= 3'd4 && dut.u_discount.first_dst_level <= 3'd4);
      end
      if (pairing) begin
        bound_levels: assert (dut.bound_src_level <= 3'd4 && dut.bound_dst_level <= 3'd4);
      end
      if (state == `DISCOUNT_PAIR_REQUEST) begin
        bound_at_node: assert (dut.bound_node <= 5'(ROOT_NODE));
      end
    end
  end

  // LOOKUP
  // bound_node is loaded in PAIR_CHECK only, so equal lookups there give equal designs.
  always_comb begin
    if (reset_seen && state == `DISCOUNT_PAIR_CHECK) begin
`ifdef WRONG_ENTRY
      same_node: assert (node_of_levels(dut.bound_src_level, dut.bound_dst_level)
                         == node_of_levels_wrong(dut.bound_src_level, dut.bound_dst_level));
`else
      same_node: assert (node_of_levels(dut.bound_src_level, dut.bound_dst_level)
                         == node_of_levels_mutant(dut.bound_src_level, dut.bound_dst_level));
`endif
    end
  end

endmodule
