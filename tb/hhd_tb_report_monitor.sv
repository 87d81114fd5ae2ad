module hhd_tb_report_monitor
  import hhd_pkg::*;
(
  input  logic        rst_n,
  input  logic        enable,

  input  logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [31:0] rpt_src,
  input  logic [31:0] rpt_dst,
  input  logic [2:0]  rpt_src_level,
  input  logic [2:0]  rpt_dst_level,
  input  logic [31:0] rpt_count,
  input  logic        rpt_last,
  input  logic        rpt_empty,
  input  logic        rpt_overflow,
  input  logic        rpt_overrun,
  input  logic        rpt_saturated,

  output int          errors
);

  int unsigned edge_number;
  bit          reset_before;             // rst_n was sampled low at the last edge
  bit          holding;                  // valid and not ready at the last edge
  logic [106:0] held;

  wire [106:0] record = {rpt_src, rpt_dst, rpt_src_level, rpt_dst_level, rpt_count,
                         rpt_last, rpt_empty, rpt_overflow, rpt_overrun, rpt_saturated};

  initial begin
    errors = 0;
    edge_number = 0;
    reset_before = 1'b1;
    holding = 1'b0;
  end

  task automatic complain(input string text);
    errors++;
    $display("BENCH FAIL report monitor, clk edge %0d (%0.1f ns): %s", edge_number, $realtime, text);
  endtask

  // Called by the bench's clock process just ahead of each clk rising edge.
  task automatic sample();
    edge_number++;
    if (enable) begin
      check();
    end
    reset_before = rst_n !== 1'b1;
    holding = rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    held = record;
  endtask

  task automatic check();
    if ($isunknown(rpt_valid)) begin
      complain("rpt_valid is unknown");
      return;
    end

    // no record in a core reset
    if (reset_before && rpt_valid) begin
      complain("rpt_valid is high after an edge that sampled rst_n low");
      return;
    end

    // held until taken
    if (holding && !reset_before) begin
      if (!rpt_valid) begin
        complain("rpt_valid fell before rpt_ready");
      end else if (record !== held) begin
        complain($sformatf("record changed under rpt_valid: %h then %h", held, record));
      end
    end

    // well formed
    if (rpt_valid) begin
      if ($isunknown(record)) begin
        complain($sformatf("record has unknown bits: %h", record));
      end else begin
        if (node_of_levels(rpt_src_level, rpt_dst_level) == 5'd25)
          complain($sformatf("levels (%0d,%0d) are not a node", rpt_src_level, rpt_dst_level));
        if ((rpt_src & ~prefix_mask(rpt_src_level)) != 0 || (rpt_dst & ~prefix_mask(rpt_dst_level)) != 0)
          complain($sformatf("key %h %h is not masked to levels (%0d,%0d)",
                             rpt_src, rpt_dst, rpt_src_level, rpt_dst_level));
        if ((rpt_empty || rpt_overflow || rpt_overrun) && !rpt_last)
          complain("empty, overflow or overrun flag on a record that is not the last");
        if (rpt_empty && (rpt_overflow || rpt_count != 0 || rpt_src != 0 || rpt_dst != 0 ||
                          rpt_src_level != 0 || rpt_dst_level != 0))
          complain("empty record is not a zero placeholder");
      end
    end
  endtask

endmodule
