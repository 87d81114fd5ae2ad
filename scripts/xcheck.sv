// Holds a level's control outputs to known values after reset, from an unknown start.
`timescale 1ps/1ps
module xcheck_tb;

  localparam int CORE_HALF = 521;       // ps, half of the 1041.6 ps core period
  localparam int CORE_RESET = 16;       // clk cycles, shortest rst_n
  localparam int AXI_RESET = 2;         // aclk cycles, shortest aresetn
  localparam int WATCHED = 1000;        // clk cycles checked after reset

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

`ifdef SLICE

  // SLICE
  // Every input other than the clock and the reset chain is held low.
  localparam int CONTROLS = 6;
  localparam string NAMES [CONTROLS] = '{"hdr_out_valid", "cfg_out_valid", "ans_out_valid", "ans_out_rd_valid",
                                         "qry_out_valid", "rst_out_n"};
  wire [CONTROLS-1:0] controls;

  hhd_slice dut (
    .clk(clk), .scan_en(1'b0), .scan_in(8'd0), .scan_out(), .slice_id(3'd0),
    .rst_in_n(rst_n), .rst_out_n(controls[5]),
    .hdr_in_valid(1'b0), .hdr_in_src(32'd0), .hdr_in_dst(32'd0), .hdr_in_len(14'd0), .hdr_in_window(1'b0),
    .hdr_out_valid(controls[0]), .hdr_out_src(), .hdr_out_dst(), .hdr_out_len(), .hdr_out_window(),
    .cfg_in_valid(1'b0), .cfg_in_op(2'd0), .cfg_in_addr(10'd0), .cfg_in_data(32'd0), .cfg_in_tag(4'd0),
    .cfg_out_valid(controls[1]), .cfg_out_op(), .cfg_out_addr(), .cfg_out_data(), .cfg_out_tag(),
    .ans_in_valid(1'b0), .ans_in_src(32'd0), .ans_in_dst(32'd0), .ans_in_estimate(32'd0),
    .ans_in_threshold(32'd0), .ans_in_found(1'b0), .ans_in_rd_valid(1'b0), .ans_in_rd_tag(4'd0),
    .ans_in_rd_data(32'd0),
    .ans_out_valid(controls[2]), .ans_out_src(), .ans_out_dst(), .ans_out_estimate(), .ans_out_threshold(),
    .ans_out_found(), .ans_out_rd_valid(controls[3]), .ans_out_rd_tag(), .ans_out_rd_data(),
    .qry_in_valid(1'b0), .qry_in_op(3'd0), .qry_in_node(5'd0), .qry_in_entry(5'd0), .qry_in_bank(1'b0),
    .qry_in_src(32'd0), .qry_in_dst(32'd0), .qry_in_estimate(32'd0), .qry_in_count(32'd0), .qry_in_tag(4'd0),
    .qry_in_error(1'b0),
    .qry_out_valid(controls[4]), .qry_out_op(), .qry_out_node(), .qry_out_entry(), .qry_out_bank(),
    .qry_out_src(), .qry_out_dst(), .qry_out_estimate(), .qry_out_count(), .qry_out_tag(), .qry_out_error()
  );

`else

  // TOP
  // Every input other than clocks and resets is held low, rpt_ready too.
  localparam int CONTROLS = 11;
  localparam string NAMES [CONTROLS] = '{"rpt_valid", "rpt_last", "rpt_empty", "rpt_overflow", "rpt_overrun",
                                         "rpt_saturated", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                         "s_axi_arready", "s_axi_rvalid"};
  wire [CONTROLS-1:0] controls;

  hhd_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .hdr_valid(1'b0), .hdr_src(32'd0), .hdr_dst(32'd0), .hdr_len(14'd0),
    .rpt_valid(controls[0]), .rpt_ready(1'b0), .rpt_src(), .rpt_dst(), .rpt_src_level(), .rpt_dst_level(),
    .rpt_count(), .rpt_last(controls[1]), .rpt_empty(controls[2]), .rpt_overflow(controls[3]),
    .rpt_overrun(controls[4]), .rpt_saturated(controls[5]),
    .s_axi_awvalid(1'b0), .s_axi_awready(controls[6]), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(controls[7]), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(controls[8]), .s_axi_bready(1'b0), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(controls[9]), .s_axi_araddr(12'd0),
    .s_axi_rvalid(controls[10]), .s_axi_rready(1'b0), .s_axi_rdata(), .s_axi_rresp(),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out()
  );

`endif

  // CLOCKS
  // aclk rises on every other rising edge of clk.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CORE_HALF) clk = 1'b1;
      aclk = ~aclk;
      #(CORE_HALF) clk = 1'b0;
    end
  end

  // RESETS
  // Both resets are asserted together from the start and each is released on a
  // falling clock edge after its shortest length.
  int unknown [CONTROLS];
  int watched;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
    end

    for (int cycle = 1; cycle <= CORE_RESET; cycle++) begin
      @(negedge clk);
      if (cycle == 2 * AXI_RESET) begin
        aresetn = 1'b1;
      end
    end
    rst_n = 1'b1;

    // WATCH
    // Outputs are sampled at the falling edge, after every register has settled.
    for (watched = 0; watched < WATCHED; watched++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown[index]++;
          if (unknown[index] == 1) begin
            $display("FAIL xcheck: %s is %b in cycle %0d after reset", NAMES[index], controls[index], watched);
          end
        end
      end
    end

    // RESULT
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s: %0d of %0d cycles unknown", NAMES[index], unknown[index], WATCHED);
      if (unknown[index] != 0) begin
        $error("FAIL xcheck: %s unknown after reset", NAMES[index]);
      end
    end
    $display("xcheck: %s", unknown.sum() == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
