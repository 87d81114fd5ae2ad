// Measures how many clk edges a header takes from the top's input register to each slice's counter writes.
`timescale 1ps/1ps
module header_latency_tb;

  localparam int CORE_HALF = 521;       // ps, half of the 1041.6 ps core period
  localparam int CORE_RESET = 16;       // clk cycles, shortest rst_n
  localparam int SETTLE = 3000;         // clk cycles for the reload and the window timer
  localparam int LIMIT = 9;             // edges from capture to slice 5's write, from the requirements
  localparam int WAIT = 40;             // clk cycles watched after the header

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic hdr_valid;
  logic [31:0] hdr_src;
  logic [31:0] hdr_dst;
  logic [13:0] hdr_len;

  hhd_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .hdr_valid(hdr_valid), .hdr_src(hdr_src), .hdr_dst(hdr_dst), .hdr_len(hdr_len),
    .rpt_valid(), .rpt_ready(1'b1), .rpt_src(), .rpt_dst(), .rpt_src_level(), .rpt_dst_level(),
    .rpt_count(), .rpt_last(), .rpt_empty(), .rpt_overflow(), .rpt_overrun(), .rpt_saturated(),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(), .s_axi_bready(1'b1), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_araddr(12'd0),
    .s_axi_rvalid(), .s_axi_rready(1'b1), .s_axi_rdata(), .s_axi_rresp(),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out()
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CORE_HALF) clk = 1'b1;
      aclk = ~aclk;
      #(CORE_HALF) clk = 1'b0;
    end
  end

  // COUNTER WRITES
  // A counter add writes one 32-bit half of a word; a clear writes both halves,
  // so only single-half writes are taken as the header's.
  int first_write [6];
  time capture_time;
  int missing;

  function automatic bit single_half(logic [63:0] mask);
    return mask == {32'd0, 32'hffff_ffff} || mask == {32'hffff_ffff, 32'd0};
  endfunction

  // Edges are counted by time from the capture edge, since the RAM clocks come
  // through clock gates in the same time step as clk.
  task automatic note_write(int slice);
    if (capture_time > 0 && $time >= capture_time && first_write[slice] < 0) begin
      first_write[slice] = int'(($time - capture_time) / (2 * CORE_HALF));
    end
  endtask

`define WATCH_SLICE(S) \
  for (genvar n = 0; n < 4; n++) begin : g_node_``S \
    for (genvar r = 0; r < 2; r++) begin : g_row_``S \
      for (genvar b = 0; b < 2; b++) begin : g_bank_``S \
        always @(posedge dut.u_slice_``S.g_node[n].u_node.g_row[r].u_lane.g_bank[b].u_ram.u_macro.wclk) begin \
          if (dut.u_slice_``S.g_node[n].u_node.g_row[r].u_lane.g_bank[b].u_ram.u_macro.wen_in === 1'b1 && \
              single_half(dut.u_slice_``S.g_node[n].u_node.g_row[r].u_lane.g_bank[b].u_ram.u_macro.wmask_in)) begin \
            note_write(S); \
          end \
        end \
      end \
    end \
  end

  `WATCH_SLICE(0)
  `WATCH_SLICE(1)
  `WATCH_SLICE(2)
  `WATCH_SLICE(3)
  `WATCH_SLICE(4)
  `WATCH_SLICE(5)

  // STIMULUS
  // One header after the reload and the window timer have started. It is driven
  // after a falling edge, so the top's input register captures it on the next
  // rising edge, which counts as edge 0.
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    hdr_valid = 1'b0;
    hdr_src = 32'd0;
    hdr_dst = 32'd0;
    hdr_len = 14'd0;
    capture_time = 0;
    foreach (first_write[slice]) first_write[slice] = -1;

    for (int cycle = 1; cycle <= CORE_RESET; cycle++) begin
      @(negedge clk);
      if (cycle == 4) aresetn = 1'b1;
    end
    rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);

    hdr_valid = 1'b1;
    hdr_src = 32'h0a01_0105;
    hdr_dst = 32'h1402_0207;
    hdr_len = 14'd1500;
    capture_time = $time + CORE_HALF;
    @(negedge clk);
    hdr_valid = 1'b0;
    repeat (WAIT) @(negedge clk);

    // RESULT
    missing = 0;
    foreach (first_write[slice]) begin
      if (first_write[slice] < 0) begin
        missing++;
        $display("FAIL header latency: slice %0d wrote no counter within %0d cycles", slice, WAIT);
      end else begin
        $display("slice %0d: first counter write on edge %0d", slice, first_write[slice]);
      end
    end
    if (first_write[5] < 0 || first_write[5] > LIMIT) begin
      $error("FAIL header latency: slice 5 writes on edge %0d, limit %0d", first_write[5], LIMIT);
      $display("header latency: FAIL");
    end else if (missing > 0) begin
      $display("header latency: FAIL");
    end else begin
      $display("header latency: PASS (slice 5 on edge %0d, limit %0d)", first_write[5], LIMIT);
    end
    $finish;
  end

endmodule
