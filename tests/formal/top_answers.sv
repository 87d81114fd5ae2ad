`include "mutant_19.svh"

// Answer slots of the report walk against the answers that come back round the row.
module top_answers (
  input logic        clk,
  input logic        rst_n,
  input logic        aclk,
  input logic        aresetn,
  input logic        hdr_valid,
  input logic [31:0] hdr_src,
  input logic [31:0] hdr_dst,
  input logic [13:0] hdr_len,
  input logic        rpt_ready,
  input logic        s_axi_awvalid,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bready,
  input logic        s_axi_arvalid,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_rready
);

  hhd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .hdr_valid     (hdr_valid),
    .hdr_src       (hdr_src),
    .hdr_dst       (hdr_dst),
    .hdr_len       (hdr_len),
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
    .rpt_saturated (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // CORE RESET
  // The specification's minimum core reset is 16 cycles, and power-up starts with one.
  localparam int MIN_RESET = 16;

  logic [4:0] cycle = '0;
  logic [4:0] low_cycles = '0;          // low cycles just before this one, held at 16

  always_ff @(posedge clk) begin
    if (cycle != 5'd16) begin
      cycle <= cycle + 1'b1;
    end
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 5'd16) begin
      low_cycles <= low_cycles + 1'b1;
    end
  end

  always_comb begin
    if (cycle < 5'd16) begin
      reset_first: assume (!rst_n);
    end
    if (rst_n && low_cycles != '0) begin
      reset_length: assume (low_cycles >= 5'(MIN_RESET));
    end
  end

  // DISCOUNT CONTRACT
  // The discount is cut away. It asks for a lower bound only at a node of the table, because
  // both bound levels are 0 to 4 (the reporter proof) and every such pair is a node (the node
  // table proof).
  always_comb begin
    bound_at_node: assume (!dut.u_reporter.bound_request || dut.u_reporter.bound_node <= 5'(hhd_pkg::ROOT_NODE));
  end

  // CHECKS
  // They start after the first 16 cycles, when the reset has reached every unit of the row.
  // Before that the reset chain itself holds power-up values.
  logic started;

  assign started = cycle == 5'd16;

  // ANSWERS IN FLIGHT
  // Every register that carries an answering query or its answer towards the reporter, placed
  // at the number of cycles until the answer reaches the walk's answer input. While the whole
  // row is out of reset the walk's answer slots must be exactly these.
  localparam int SLOTS = 22;

  function automatic logic [SLOTS-1:0] due(input logic valid, input int cycles);
    return valid ? SLOTS'(1) << cycles : '0;
  endfunction

  // A query on the bus at position here (slice here's query register, 6 for the reporter's)
  function automatic logic [SLOTS-1:0] query_due(input logic valid, input logic [2:0] op,
                                                 input logic [4:0] node, input int here);
    int owner;
    owner = int'(node[4:2]);
    if (!valid) begin
      return '0;
    end else if (node == 5'(hhd_pkg::ROOT_NODE) && op == hhd_pkg::QRY_ESTIMATE) begin
      return due(1'b1, 14 + here);
    end else if (owner <= 5 && owner <= here
                 && (op == hhd_pkg::QRY_READ_ENTRY || op == hhd_pkg::QRY_ESTIMATE)) begin
      return due(1'b1, here - owner + 7 + 5 - owner);
    end
    return '0;
  endfunction

`define SLICE_IN_FLIGHT(J) \
    query_due(dut.u_slice_``J.qry_out_valid, dut.u_slice_``J.qry_out_op, dut.u_slice_``J.qry_out_node, J) \
    | due(dut.u_slice_``J.u_query.stage_valid[1], 11 - J) \
    | due(dut.u_slice_``J.u_query.stage_valid[2], 10 - J) \
    | due(dut.u_slice_``J.u_query.stage_valid[3], 9 - J) \
    | due(dut.u_slice_``J.u_query.stage_valid[4], 8 - J) \
    | due(dut.u_slice_``J.u_query.stage_valid[5], 7 - J) \
    | due(dut.u_slice_``J.ans_out_valid, 6 - J)

  logic [SLOTS-1:0] in_flight;

  always_comb begin
    in_flight = query_due(dut.u_reporter.qry_valid, dut.u_reporter.qry_op, dut.u_reporter.qry_node, 6)
              | `SLICE_IN_FLIGHT(5) | `SLICE_IN_FLIGHT(4) | `SLICE_IN_FLIGHT(3)
              | `SLICE_IN_FLIGHT(2) | `SLICE_IN_FLIGHT(1) | `SLICE_IN_FLIGHT(0)
              | query_due(dut.u_west.query_valid, dut.u_west.query_op, dut.u_west.query_node, -1)
              | due(dut.u_west.ans_out_valid, 7)
              | due(dut.u_reporter.ans_valid_q, 0);
    for (int s = 0; s < 5; s++) begin
      in_flight |= due(dut.u_west.u_root.estimate_stage[s], 12 - s);
    end
  end

  // RESET CHAIN
  // The chain holds the last eight values of rst_n, west end first. A low run that ends inside
  // it would be shorter than the minimum reset, so a rise in the chain has only lows behind it.
  logic [7:0] chain;
  logic       row_up;

  assign chain = {dut.u_reporter.rst_n, dut.u_slice_5.rst_n, dut.u_slice_4.rst_n, dut.u_slice_3.rst_n,
                  dut.u_slice_2.rst_n, dut.u_slice_1.rst_n, dut.u_slice_0.rst_n, dut.u_west.rst_out_n};
  assign row_up = &chain;

  // After its first reset cycle the reporter issues nothing, and every unit west of it is
  // already in reset, so nothing is in flight.
  logic reporter_low_before = 1'b0;

  always_ff @(posedge clk) begin
    reporter_low_before <= !dut.u_reporter.rst_n;
  end

  logic [7:0] low_part;
  logic       rises_clear;

  always_comb begin
    low_part = low_cycles >= 5'd8 ? 8'hFF : (8'd1 << low_cycles) - 8'd1;
    rises_clear = 1'b1;
    for (int i = 0; i < 7; i++) begin
      if (chain[i] && !chain[i + 1] && (chain >> (i + 1)) != '0) begin
        rises_clear = 1'b0;
      end
    end
  end

  always_comb begin
    count_range: assert (cycle <= 5'd16 && low_cycles <= 5'd16);
    if (!started) begin
      count_first: assert (low_cycles == cycle);
    end
    if (started) begin
      chain_low: assert ((chain & low_part) == '0);
      chain_high: assert (low_cycles >= 5'd8 || chain[low_cycles[2:0]]);
      chain_rise: assert (rises_clear);
    end
  end

`define WALK dut.u_reporter.u_walk
  always_comb begin
    if (started) begin
      slice_ids: assert (dut.u_slice_0.slice_id_seen == 3'd0 && dut.u_slice_1.slice_id_seen == 3'd1
                         && dut.u_slice_2.slice_id_seen == 3'd2 && dut.u_slice_3.slice_id_seen == 3'd3
                         && dut.u_slice_4.slice_id_seen == 3'd4 && dut.u_slice_5.slice_id_seen == 3'd5);
      read_node_known: assert (!`WALK.walking || `WALK.read_node <= 5'(hhd_pkg::ROOT_NODE + 1));
    end
    if (started && row_up) begin
      slots_in_flight: assert (`WALK.slot_busy == in_flight);
    end
    if (started && dut.u_reporter.rst_n) begin
      flight_in_slots: assert ((in_flight & ~`WALK.slot_busy) == '0);
    end
    if (started && !dut.u_reporter.rst_n && reporter_low_before) begin
      reset_quiet: assert (in_flight == '0);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_comb begin
      if (started && `WALK.slot_busy[i] && !`WALK.slot_bound[i]) begin
        slot_node_known: assert (`WALK.slot_node[i] <= 5'(hhd_pkg::ROOT_NODE));
      end
    end
  end

  always_comb begin
    if (started) begin
`ifdef WRONG_PUSH
      same_push: assert (`WALK.cand_push == `CAND_PUSH_WRONG);
`else
      same_push: assert (`WALK.cand_push == `CAND_PUSH_MUTANT);
`endif
    end
    if (started && dut.u_reporter.rst_n) begin
      answer_in_slot: assert (`WALK.ans_valid == `WALK.slot_busy[0]);
    end
  end

endmodule
