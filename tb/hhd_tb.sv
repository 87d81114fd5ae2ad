module hhd_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import hhd_pkg::*;

  localparam int START = 256;              // first counted edge after E0
  localparam int MIN_CORE_RESET = 16;      // clk cycles
  localparam int MIN_AXI_RESET = 2;        // aclk cycles
  localparam int RING = 1024;
  localparam int MAX_EDGES = 400000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [4:0] LAST = 5'h10;
  localparam logic [4:0] EMPTY = 5'h08;
  localparam logic [4:0] OVERFLOW = 5'h04;
  localparam logic [4:0] OVERRUN = 5'h02;
  localparam logic [4:0] SATURATED = 5'h01;

  localparam int PENDING = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // byte addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_WINDOW_LENGTH = 12'h008;
  localparam logic [11:0] A_SEED0_LO = 12'h010;
  localparam logic [11:0] A_SEED0_HI = 12'h014;
  localparam logic [11:0] A_SEED1_LO = 12'h018;
  localparam logic [11:0] A_SEED1_HI = 12'h01C;
  localparam logic [11:0] A_THRESHOLD = 12'h040;
  localparam logic [11:0] A_HEADERS = 12'h100;
  localparam logic [11:0] A_WINDOWS = 12'h104;
  localparam logic [11:0] A_STATUS = 12'h108;
  localparam logic [11:0] A_SLICE = 12'h200;
  localparam logic [11:0] A_WALKS = 12'h300;
  localparam logic [11:0] A_WALK_OVERRUNS = 12'h304;
  localparam logic [11:0] A_HEAVY_OVERFLOWS = 12'h308;
  localparam logic [11:0] A_RECORDS = 12'h30C;

  // seeds that make two chosen keys share every counter at node 0
  localparam logic [63:0] TEST_SEED0 = 64'h3C6E_F372_FE94_F82B;
  localparam logic [63:0] TEST_SEED1 = 64'hA54F_F53A_5F1D_36F1;

  typedef struct packed {
    logic [15:0] window;
    logic [31:0] src;
    logic [31:0] dst;
    logic [2:0]  src_level;
    logic [2:0]  dst_level;
    logic [31:0] count;
    logic [4:0]  flags;
    logic [31:0] earliest;                 // first edge at which it may be taken
  } record_t;

  // CLOCKS AND RESETS
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  real  period_ns;
  int unsigned edge_count;

  // DUT PORTS
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        hdr_valid;
  logic [31:0] hdr_src;
  logic [31:0] hdr_dst;
  logic [13:0] hdr_len;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_src;
  logic [31:0] rpt_dst;
  logic [2:0]  rpt_src_level;
  logic [2:0]  rpt_dst_level;
  logic [31:0] rpt_count;
  logic        rpt_last;
  logic        rpt_empty;
  logic        rpt_overflow;
  logic        rpt_overrun;
  logic        rpt_saturated;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  hhd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_src(hdr_src),
    .hdr_dst(hdr_dst),
    .hdr_len(hdr_len),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_src(rpt_src),
    .rpt_dst(rpt_dst),
    .rpt_src_level(rpt_src_level),
    .rpt_dst_level(rpt_dst_level),
    .rpt_count(rpt_count),
    .rpt_last(rpt_last),
    .rpt_empty(rpt_empty),
    .rpt_overflow(rpt_overflow),
    .rpt_overrun(rpt_overrun),
    .rpt_saturated(rpt_saturated),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // MONITORS
  logic monitors_on;
  int   axi_monitor_errors;
  int   axi_monitor_openings;
  int   report_monitor_errors;

  hhd_tb_axi_monitor u_axi_monitor (
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .enable(monitors_on),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .errors(axi_monitor_errors),
    .openings(axi_monitor_openings)
  );

  hhd_tb_report_monitor u_report_monitor (
    .rst_n(rst_n),
    .enable(monitors_on),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_src(rpt_src),
    .rpt_dst(rpt_dst),
    .rpt_src_level(rpt_src_level),
    .rpt_dst_level(rpt_dst_level),
    .rpt_count(rpt_count),
    .rpt_last(rpt_last),
    .rpt_empty(rpt_empty),
    .rpt_overflow(rpt_overflow),
    .rpt_overrun(rpt_overrun),
    .rpt_saturated(rpt_saturated),
    .errors(report_monitor_errors)
  );

  // ERRORS
  int errors;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at clk edge %0d (%0.1f ns): %s", edge_count, $realtime, text);
  endtask

  task automatic finish_run();
    int total;
    total = errors + axi_monitor_errors + report_monitor_errors;
    $display("bench: %0d clk edges, %0d bench errors, %0d AXI monitor errors, %0d report monitor errors",
             edge_count, errors, axi_monitor_errors, report_monitor_errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  task automatic check_limits();
    if (errors + axi_monitor_errors + report_monitor_errors >= 12) begin
      finish_run();
    end
    if (edge_count >= MAX_EDGES) begin
      fail($sformatf("watchdog: %0d clk edges", MAX_EDGES));
      finish_run();
    end
  endtask

  // RANDOM NUMBERS
  // A private generator keeps a run's stimulus the same in every simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // CLOCK GENERATION
  // aclk rises on odd clk edges. Stimulus changes at clk falling edges. The bench's own
  // observers sample in the clock process itself, before it raises clk, so they see the
  // values that the rising edge takes without a time step of their own.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    edge_count = 0;
    period_ns = 1.0416;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      u_axi_monitor.sample();
      u_report_monitor.sample();
      probe_edge();
      check_limits();
      edge_count = edge_count + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic next_negedge();
    @(negedge clk);
  endtask

  // Returns at the falling edge before clk edge number `target`.
  task automatic goto_edge(input int unsigned target);
    if (edge_count + 1 > target) begin
      fail($sformatf("bench is late for clk edge %0d", target));
      return;
    end
    while (edge_count + 1 < target) begin
      @(negedge clk);
    end
  endtask

  // The same, but a target already passed is no fault.
  task automatic wait_edge(input int unsigned target);
    while (edge_count + 1 < target) begin
      @(negedge clk);
    end
  endtask

  // Returns at the falling edge before an aclk rising edge.
  task automatic axi_slot();
    do begin
      @(negedge clk);
    end while (edge_count % 2 != 0);
  endtask

  // CORE RESET TRACKING
  int unsigned rst_low_run;
  int unsigned reset_first_low;            // first edge of the last core reset
  int unsigned e0;                         // first edge with rst_n high after it
  int unsigned start_edge;                 // e0 + START
  int unsigned core_resets;
  bit          counting;                   // the bench knows which headers count

  // HEADER SCHEDULE
  int unsigned schedule_edge [$];
  logic [31:0] schedule_src [$];
  logic [31:0] schedule_dst [$];
  logic [13:0] schedule_len [$];
  int unsigned headers_counted;
  int unsigned headers_at [0:RING-1];

  task automatic add_header(input int unsigned at_edge, input logic [31:0] src, input logic [31:0] dst,
                            input logic [13:0] len);
    if (at_edge <= edge_count + 1) begin
      fail($sformatf("bench scheduled a header for clk edge %0d too late", at_edge));
      return;
    end
    if (schedule_edge.size() != 0 && schedule_edge[$] >= at_edge) begin
      fail($sformatf("header schedule out of order at clk edge %0d", at_edge));
      return;
    end
    schedule_edge.push_back(at_edge);
    schedule_src.push_back(src);
    schedule_dst.push_back(dst);
    schedule_len.push_back(len);
  endtask

  task automatic drop_schedule();
    schedule_edge.delete();
    schedule_src.delete();
    schedule_dst.delete();
    schedule_len.delete();
  endtask

  function automatic int unsigned headers_scheduled();
    return schedule_edge.size();
  endfunction

  always @(negedge clk) begin
    if (schedule_edge.size() != 0 && schedule_edge[0] <= edge_count) begin
      fail($sformatf("header for clk edge %0d was never driven", schedule_edge[0]));
      schedule_edge.delete();
      schedule_src.delete();
      schedule_dst.delete();
      schedule_len.delete();
    end
    if (schedule_edge.size() != 0 && schedule_edge[0] == edge_count + 1) begin
      hdr_valid = 1'b1;
      hdr_src = schedule_src.pop_front();
      hdr_dst = schedule_dst.pop_front();
      hdr_len = schedule_len.pop_front();
      void'(schedule_edge.pop_front());
    end else begin
      hdr_valid = 1'b0;
      hdr_src = random_word();
      hdr_dst = random_word();
      hdr_len = 14'(random_word());
    end
  end

  // RECORD SCOREBOARD
  record_t     expected_records [$];
  bit          record_checking;
  int unsigned tail_window;                // records of this window on are not awaited
  int unsigned report_window;              // window of the next record taken
  int unsigned records_taken;              // since the last core reset
  int unsigned records_at [0:RING-1];
  int unsigned last_record_edge;
  int          ready_mode;                 // 0 always ready, 1 random, 2 held low

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rpt_ready = 1'b1;
      READY_RANDOM: rpt_ready = random_below(4) != 0;
      default: rpt_ready = 1'b0;
    endcase
  end

  function automatic string record_text(input logic [31:0] src, input logic [31:0] dst, input logic [2:0] sl,
                                         input logic [2:0] dl, input logic [31:0] count, input logic [4:0] flags);
    return $sformatf("%h %h (%0d,%0d) count %h flags %h", src, dst, sl, dl, count, flags);
  endfunction

  task automatic take_record(input int unsigned at_edge);
    record_t expected;
    logic [4:0] flags;
    string seen;
    flags = {rpt_last, rpt_empty, rpt_overflow, rpt_overrun, rpt_saturated};
    seen = record_text(rpt_src, rpt_dst, rpt_src_level, rpt_dst_level, rpt_count, flags);
    records_taken++;
    last_record_edge = at_edge;
    if (record_checking) begin
      if (expected_records.size() == 0) begin
        if (report_window < tail_window) begin
          fail($sformatf("unexpected record of window %0d: %s", report_window, seen));
        end
      end else begin
        expected = expected_records.pop_front();
        if (expected.window != report_window) begin
          fail($sformatf("record %s closes window %0d, but window %0d was expected next",
                         seen, report_window, expected.window));
        end else if (rpt_src !== expected.src || rpt_dst !== expected.dst ||
                     rpt_src_level !== expected.src_level || rpt_dst_level !== expected.dst_level ||
                     rpt_count !== expected.count || flags !== expected.flags) begin
          fail($sformatf("window %0d record: expected %s, seen %s", report_window,
                         record_text(expected.src, expected.dst, expected.src_level, expected.dst_level,
                                     expected.count, expected.flags), seen));
        end else if (at_edge < expected.earliest) begin
          fail($sformatf("window %0d record %s taken at clk edge %0d, before the window could be walked (%0d)",
                         report_window, seen, at_edge, expected.earliest));
        end
      end
    end
    if (rpt_last === 1'b1) begin
      report_window++;
    end
  endtask

  task automatic expect_record(input int unsigned window, input logic [31:0] src, input logic [31:0] dst,
                               input int sl, input int dl, input logic [31:0] count, input logic [4:0] flags,
                               input int unsigned earliest);
    record_t entry;
    entry.window = 16'(window);
    entry.src = src;
    entry.dst = dst;
    entry.src_level = 3'(sl);
    entry.dst_level = 3'(dl);
    entry.count = count;
    entry.flags = flags;
    entry.earliest = earliest;
    expected_records.push_back(entry);
  endtask

  task automatic wait_records(input int unsigned limit_edge, input string what);
    while (expected_records.size() != 0 && edge_count < limit_edge) begin
      @(negedge clk);
    end
    if (expected_records.size() != 0) begin
      fail($sformatf("%s: %0d expected records missing, next one of window %0d: %s", what,
                     expected_records.size(), expected_records[0].window,
                     record_text(expected_records[0].src, expected_records[0].dst, expected_records[0].src_level,
                                 expected_records[0].dst_level, expected_records[0].count,
                                 expected_records[0].flags)));
      expected_records.delete();
    end
  endtask

  // AXI SIDE OF THE PROBE
  int unsigned axi_up;                     // aclk edges since aresetn was sampled high
  int unsigned ar_count;
  int unsigned r_count;
  int unsigned aw_count;
  int unsigned w_count;
  int unsigned b_count;
  int          read_state [0:RING-1];
  logic [31:0] read_data [0:RING-1];
  logic [1:0]  read_resp [0:RING-1];
  int unsigned read_ar_edge [0:RING-1];
  int unsigned read_r_edge [0:RING-1];
  int          write_state [0:RING-1];
  logic [1:0]  write_resp [0:RING-1];
  int unsigned write_edge [0:RING-1];
  int unsigned aw_edge_of [0:RING-1];
  int unsigned w_edge_of [0:RING-1];
  int          response_mode;              // 0 always ready, 1 random

  always @(negedge clk) begin
    if (edge_count % 2 == 0) begin
      s_axi_rready = response_mode == 0 || random_below(3) != 0;
      s_axi_bready = response_mode == 0 || random_below(3) != 0;
    end
  end

  task automatic probe_axi(input int unsigned at_edge);
    int unsigned issued;
    if (aresetn !== 1'b1) begin
      axi_up = 0;
      while (r_count < ar_count) begin
        read_state[r_count % RING] = LOST;
        r_count++;
      end
      issued = aw_count > w_count ? aw_count : w_count;
      aw_count = issued;
      w_count = issued;
      while (b_count < issued) begin
        write_state[b_count % RING] = LOST;
        b_count++;
      end
      return;
    end
    axi_up++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && r_count < ar_count) begin
      read_data[r_count % RING] = s_axi_rdata;
      read_resp[r_count % RING] = s_axi_rresp;
      read_r_edge[r_count % RING] = at_edge;
      read_state[r_count % RING] = DONE;
      r_count++;
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      read_ar_edge[ar_count % RING] = at_edge;
      read_state[ar_count % RING] = PENDING;
      ar_count++;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && b_count < aw_count && b_count < w_count) begin
      write_resp[b_count % RING] = s_axi_bresp;
      write_state[b_count % RING] = DONE;
      b_count++;
    end
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      aw_edge_of[aw_count % RING] = at_edge;
      aw_count++;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      w_edge_of[w_count % RING] = at_edge;
      w_count++;
    end
  endtask

  // PROBE
  task automatic probe_edge();
    int unsigned at_edge;
    at_edge = edge_count + 1;

    if (rst_n === 1'b0) begin
      if (rst_low_run == 0) begin
        reset_first_low = at_edge;
      end
      rst_low_run++;
      counting = 1'b0;
      headers_counted = 0;
      records_taken = 0;
      report_window = 0;
    end else if (rst_n === 1'b1 && rst_low_run != 0) begin
      rst_low_run = 0;
      e0 = at_edge;
      start_edge = at_edge + START;
      counting = 1'b1;
      core_resets++;
    end

    if (counting && hdr_valid && at_edge >= start_edge) begin
      headers_counted++;
    end
    headers_at[at_edge % RING] = headers_counted;

    if (monitors_on && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      take_record(at_edge);
    end
    records_at[at_edge % RING] = records_taken;

    if (at_edge % 2 == 1) begin
      probe_axi(at_edge);
    end
  endtask

  // AXI MASTER
  // Valids rise only at a slot after an aclk edge that sampled aresetn high, and fall with it.
  task automatic axi_slot_up();
    axi_slot();
    while (axi_up == 0 || aresetn !== 1'b1) begin
      axi_slot();
    end
  endtask

  task automatic axi_read_body(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit lost, output int unsigned ar_edge, output int unsigned r_edge);
    int unsigned id;
    lost = 1'b0;
    data = 32'd0;
    resp = 2'b00;
    ar_edge = 0;
    r_edge = 0;
    axi_slot_up();
    id = ar_count;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      axi_slot();
      if (ar_count != id) begin
        break;
      end
      if (aresetn !== 1'b1 || axi_up == 0) begin
        s_axi_arvalid = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_word());
    ar_edge = read_ar_edge[id % RING];
    while (read_state[id % RING] == PENDING) begin
      axi_slot();
    end
    if (read_state[id % RING] == LOST) begin
      lost = 1'b1;
      return;
    end
    data = read_data[id % RING];
    resp = read_resp[id % RING];
    r_edge = read_r_edge[id % RING];
  endtask

  // Back-to-back reads: the next AR is offered in the slot after the last one was taken.
  logic [11:0] burst_address [0:63];
  logic [31:0] burst_data [0:63];
  logic [1:0]  burst_resp [0:63];
  int unsigned burst_ar_edge [0:63];
  int unsigned burst_r_edge [0:63];
  int          burst_kind [0:63];
  logic [31:0] burst_low [0:63];
  logic [31:0] burst_high [0:63];
  int          burst_size;

  task automatic read_burst_body(input int count, output bit lost);
    int unsigned base;
    int issued;
    lost = 1'b0;
    issued = 0;
    axi_slot_up();
    base = ar_count;
    s_axi_araddr = burst_address[0];
    s_axi_arvalid = 1'b1;
    while (issued < count) begin
      axi_slot();
      if (aresetn !== 1'b1 || axi_up == 0) begin
        s_axi_arvalid = 1'b0;
        lost = 1'b1;
        return;
      end
      if (ar_count - base > issued) begin
        issued++;
        if (issued < count) begin
          s_axi_araddr = burst_address[issued];
        end else begin
          s_axi_arvalid = 1'b0;
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      while (read_state[(base + i) % RING] == PENDING) begin
        axi_slot();
      end
      if (read_state[(base + i) % RING] == LOST) begin
        lost = 1'b1;
        return;
      end
      burst_data[i] = read_data[(base + i) % RING];
      burst_resp[i] = read_resp[(base + i) % RING];
      burst_ar_edge[i] = read_ar_edge[(base + i) % RING];
      burst_r_edge[i] = read_r_edge[(base + i) % RING];
    end
  endtask

  task automatic axi_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay,
                           output logic [1:0] resp, output bit lost, output int unsigned taken_edge);
    int unsigned id;
    bit aw_done;
    bit w_done;
    int slot;
    lost = 1'b0;
    resp = 2'b00;
    taken_edge = 0;
    axi_slot_up();
    id = aw_count;
    if (w_count != id || b_count != id) begin
      fail("bench started a write with another one open");
    end
    aw_done = 1'b0;
    w_done = 1'b0;
    slot = 0;
    forever begin
      if (aw_count != id) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_count != id) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_done && w_done) begin
        break;
      end
      if (slot != 0 && (aresetn !== 1'b1 || axi_up == 0)) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        lost = 1'b1;
        return;
      end
      if (!aw_done && slot == aw_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && slot == w_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      axi_slot();
      slot++;
    end
    s_axi_awaddr = 12'(random_word());
    s_axi_wdata = random_word();
    s_axi_wstrb = 4'(random_word());
    taken_edge = aw_edge_of[id % RING] > w_edge_of[id % RING] ? aw_edge_of[id % RING] : w_edge_of[id % RING];
    while (b_count <= id && write_state[id % RING] != LOST) begin
      axi_slot();
      if (axi_up == 0 && b_count <= id) begin
        lost = 1'b1;
        return;
      end
    end
    if (write_state[id % RING] == LOST) begin
      lost = 1'b1;
      return;
    end
    resp = write_resp[id % RING];
  endtask

  // AXI REQUEST SERVERS
  // Tests hand their transfers to one process per direction, so that the master's code is
  // built once rather than at every call.
  int unsigned read_tickets = 0;
  int unsigned reads_served = 0;
  logic [11:0] read_request_address;
  int          read_request_burst;
  logic [31:0] read_result_data;
  logic [1:0]  read_result_resp;
  bit          read_result_lost;
  int unsigned read_result_ar;
  int unsigned read_result_r;
  int unsigned write_tickets = 0;
  int unsigned writes_served = 0;
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strobe;
  int          write_request_aw_delay;
  int          write_request_w_delay;
  bit          write_request_checked;
  logic [1:0]  write_result_resp;
  bit          write_result_lost;
  int unsigned write_result_edge;

  initial begin
    forever begin
      wait (read_tickets != reads_served);
      if (read_request_burst == 0) begin
        axi_read_body(read_request_address, read_result_data, read_result_resp, read_result_lost, read_result_ar,
                      read_result_r);
      end else begin
        read_burst_body(read_request_burst, read_result_lost);
      end
      reads_served++;
    end
  end

  initial begin
    forever begin
      wait (write_tickets != writes_served);
      if (write_request_checked) begin
        write_register_body(write_request_address, write_request_data, write_request_strobe, write_result_edge);
      end else begin
        axi_write_body(write_request_address, write_request_data, write_request_strobe, write_request_aw_delay,
                       write_request_w_delay, write_result_resp, write_result_lost, write_result_edge);
      end
      writes_served++;
    end
  end

  // A caller waits on the served count alone. A wait on its comparison with the caller's own
  // ticket gives the simulator one trigger for every call site, all evaluated in every step.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit lost, output int unsigned ar_edge, output int unsigned r_edge);
    int unsigned ticket;
    wait (read_tickets == reads_served);
    read_request_address = address;
    read_request_burst = 0;
    read_tickets++;
    ticket = read_tickets;
    while (reads_served != ticket) @(reads_served);
    data = read_result_data;
    resp = read_result_resp;
    lost = read_result_lost;
    ar_edge = read_result_ar;
    r_edge = read_result_r;
  endtask

  task automatic read_burst(input int count, output bit lost);
    int unsigned ticket;
    wait (read_tickets == reads_served);
    read_request_burst = count;
    read_tickets++;
    ticket = read_tickets;
    while (reads_served != ticket) @(reads_served);
    lost = read_result_lost;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay,
                           output logic [1:0] resp, output bit lost, output int unsigned taken_edge);
    int unsigned ticket;
    wait (write_tickets == writes_served);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_aw_delay = aw_delay;
    write_request_w_delay = w_delay;
    write_request_checked = 1'b0;
    write_tickets++;
    ticket = write_tickets;
    while (writes_served != ticket) @(writes_served);
    resp = write_result_resp;
    lost = write_result_lost;
    taken_edge = write_result_edge;
  endtask

  // REGISTER FILE MODEL
  logic [31:0] shadow [0:1023];

  function automatic bit writable(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word == REG_WINDOW_LENGTH || (word >= REG_SEED0_LO && word <= REG_SEED1_HI) ||
           (word >= REG_THRESHOLD && word <= REG_THRESHOLD + 10'(ROOT_NODE));
  endfunction

  task automatic shadow_defaults();
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = 32'd0;
    end
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_WINDOW_LENGTH] = WINDOW_LENGTH_RESET;
    shadow[REG_SEED0_LO] = SEED0_RESET[31:0];
    shadow[REG_SEED0_HI] = SEED0_RESET[63:32];
    shadow[REG_SEED1_LO] = SEED1_RESET[31:0];
    shadow[REG_SEED1_HI] = SEED1_RESET[63:32];
    for (int n = 0; n <= ROOT_NODE; n++) begin
      shadow[REG_THRESHOLD + n] = THRESHOLD_RESET;
    end
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return value;
  endfunction

  // A write whose answer the register map decides; returns the handshake edge.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output int unsigned taken_edge);
    int unsigned ticket;
    wait (write_tickets == writes_served);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_checked = 1'b1;
    write_tickets++;
    ticket = write_tickets;
    while (writes_served != ticket) @(writes_served);
    taken_edge = write_result_edge;
  endtask

  task automatic write_register_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     output int unsigned taken_edge);
    logic [31:0] value;
    logic [1:0] expected;
    logic [1:0] resp;
    bit lost;
    value = merge(shadow[address[11:2]], data, strobe);
    expected = writable(address) && !(address[11:2] == REG_WINDOW_LENGTH && value < MIN_WINDOW) ? OKAY : SLVERR;
    axi_write_body(address, data, strobe, random_below(3) == 0 ? random_below(3) : 0,
                   random_below(3) == 0 ? random_below(3) : 0, resp, lost, taken_edge);
    if (lost) begin
      fail($sformatf("write of %h to %h was lost", data, address));
      return;
    end
    if (resp !== expected) begin
      fail($sformatf("write of %h (strobes %b) to %h answered %b, expected %b", data, strobe, address, resp, expected));
    end
    if (expected == OKAY) begin
      shadow[address[11:2]] = value;
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    int unsigned taken_edge;
    write_register(address, data, 4'hF, taken_edge);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    axi_read(address, data, resp, lost, ar_edge, r_edge);
    if (lost) begin
      fail($sformatf("%s: read of %h was lost", what, address));
    end else if (resp !== OKAY || data !== expected) begin
      fail($sformatf("%s: read of %h gave %h/%b, expected %h/OKAY", what, address, data, resp, expected));
    end
  endtask

  task automatic read_error_check(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    axi_read(address, data, resp, lost, ar_edge, r_edge);
    if (lost) begin
      fail($sformatf("%s: read of %h was lost", what, address));
    end else if (resp !== SLVERR || data !== 32'd0) begin
      fail($sformatf("%s: read of %h gave %h/%b, expected 0/SLVERR", what, address, data, resp));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data, input string what);
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    axi_read(address, data, resp, lost, ar_edge, r_edge);
    if (lost || resp !== OKAY) begin
      fail($sformatf("%s: read of %h gave %b (lost %0d)", what, address, resp, lost));
    end
  endtask

  // HEADERS and RECORDS move while a read is in flight, so the value must lie between the
  // count some cycles before the AR and the count at the R.
  task automatic read_count_check(input logic [11:0] address, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    int unsigned low;
    int unsigned high;
    axi_read(address, data, resp, lost, ar_edge, r_edge);
    if (lost || resp !== OKAY) begin
      fail($sformatf("%s: read of %h gave %b (lost %0d)", what, address, resp, lost));
      return;
    end
    count_bounds(address, ar_edge, r_edge, low, high);
    if (data < low || data > high) begin
      fail($sformatf("%s: %h reads %0d, expected %0d to %0d", what, address, data, low, high));
    end
  endtask

  task automatic count_bounds(input logic [11:0] address, input int unsigned ar_edge, input int unsigned r_edge,
                              output int unsigned low, output int unsigned high);
    if (address == A_HEADERS) begin
      low = headers_at[(ar_edge - 16) % RING];
      high = headers_at[r_edge % RING];
    end else begin
      low = records_at[(ar_edge - 16) % RING];
      high = records_at[r_edge % RING];
    end
  endtask

  // RESETS
  task automatic drop_valids();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // Core reset with its first low sample at clk edge `first` for `length` edges.
  task automatic core_reset_at(input int unsigned first, input int length);
    goto_edge(first);
    rst_n = 1'b0;
    goto_edge(first + length);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Core reset of `length` cycles whose release edge E0 has the parity `phase` (1: an aclk edge).
  task automatic core_reset(input int length, input int phase);
    int unsigned first;
    first = edge_count + 2;
    if ((first + length) % 2 != phase) begin
      first++;
    end
    core_reset_at(first, length);
  endtask

  // AXI reset sampled low on `cycles` aclk edges from the odd edge `first`.
  task automatic axi_reset_at(input int unsigned first, input int cycles);
    goto_edge(first);
    aresetn = 1'b0;
    drop_valids();
    goto_edge(first + 2 * cycles);
    aresetn = 1'b1;
    shadow_defaults();
  endtask

  // Both resets from a random state, AXI reset released first.
  task automatic reset_both();
    int unsigned first;
    record_checking = 1'b0;
    expected_records.delete();
    first = edge_count + 2;
    if (first % 2 == 0) begin
      first++;
    end
    goto_edge(first);
    rst_n = 1'b0;
    aresetn = 1'b0;
    drop_valids();
    goto_edge(first + 2 * (MIN_AXI_RESET + random_below(3)));
    aresetn = 1'b1;
    shadow_defaults();
    goto_edge(first + MIN_CORE_RESET + 12 + random_below(4));
    rst_n = 1'b1;
  endtask

  // CONFIGURATION
  logic [31:0] live_length;                // as the bench expects it for window 0 after a restart
  logic [31:0] live_threshold [0:ROOT_NODE];
  logic [63:0] live_seed [0:1];

  task automatic program_config(input logic [31:0] length, input logic [31:0] threshold, input logic [63:0] seed0,
                         input logic [63:0] seed1);
    write_word(A_WINDOW_LENGTH, length);
    write_word(A_SEED0_LO, seed0[31:0]);
    write_word(A_SEED0_HI, seed0[63:32]);
    write_word(A_SEED1_LO, seed1[31:0]);
    write_word(A_SEED1_HI, seed1[63:32]);
    for (int n = 0; n <= ROOT_NODE; n++) begin
      write_word(A_THRESHOLD + 12'(4 * n), threshold);
    end
  endtask

  // Live copies after a reload of the register file as the bench holds it.
  task automatic take_live();
    live_length = shadow[REG_WINDOW_LENGTH];
    live_seed[0] = {shadow[REG_SEED0_HI], shadow[REG_SEED0_LO]};
    live_seed[1] = {shadow[REG_SEED1_HI], shadow[REG_SEED1_LO]};
    for (int n = 0; n <= ROOT_NODE; n++) begin
      live_threshold[n] = shadow[REG_THRESHOLD + n];
    end
  endtask

  // Core reset alone after programming; window 0 runs on the programmed values.
  task automatic restart(input int phase);
    record_checking = 1'b0;
    expected_records.delete();
    core_reset(MIN_CORE_RESET + random_below(5), phase);
    take_live();
    next_negedge();
    clear_expected_counts();
    record_checking = 1'b1;
  endtask

  function automatic int unsigned counted_edge(input int unsigned cycle);
    return start_edge + cycle;
  endfunction

  // TRAFFIC OF DISJOINT FLOWS
  // Flows differ in the top byte of both addresses, so they meet only at the root, and the
  // bench checks with the package's hash that no flow shares both rows of a node with others.
  logic [31:0] flow_src [0:15];
  logic [31:0] flow_dst [0:15];
  logic [31:0] flow_bytes [0:15];
  int          flow_count;
  int unsigned inserts_expected [0:SLICES-1];
  int unsigned full_drops_expected [0:SLICES-1];

  task automatic clear_expected_counts();
    for (int s = 0; s < SLICES; s++) begin
      inserts_expected[s] = 0;
      full_drops_expected[s] = 0;
    end
  endtask

  function automatic logic [31:0] flow_source(input int id);
    return {8'(8 + 7 * id), 8'(id * 37 + 1), 8'(id * 91 + 2), 8'(id * 53 + 3)};
  endfunction

  function automatic logic [31:0] flow_destination(input int id);
    return {8'(130 + 5 * id), 8'(id * 29 + 4), 8'(id * 71 + 5), 8'(id * 13 + 6)};
  endfunction

  task automatic begin_window();
    flow_count = 0;
  endtask

  // `packets` headers of `len` bytes every `gap` cycles from counted cycle `cycle`.
  task automatic add_flow(input logic [31:0] src, input logic [31:0] dst, input int unsigned cycle,
                          input int packets, input int len, input int gap);
    for (int p = 0; p < packets; p++) begin
      add_header(counted_edge(cycle + p * gap), src, dst, 14'(len));
    end
    flow_src[flow_count] = src;
    flow_dst[flow_count] = dst;
    flow_bytes[flow_count] = packets * len;
    flow_count++;
  endtask

  function automatic logic [15:0] node_tag(input logic [31:0] src, input logic [31:0] dst, input int node,
                                           input logic [63:0] seed0, input logic [63:0] seed1);
    logic [63:0] key;
    key = {src & prefix_mask(NODE_SRC_LEVEL[node]), dst & prefix_mask(NODE_DST_LEVEL[node])};
    return {hash_index(key, seed0), hash_index(key, seed1)};
  endfunction

  // Every flow must keep one row of every node to itself, so that its estimate is exact.
  logic [63:0] apart_seed [0:1];
  int unsigned apart_tickets = 0;
  int unsigned aparts_done = 0;

  initial begin
    forever begin
      wait (apart_tickets != aparts_done);
      check_flows_apart_body(apart_seed[0], apart_seed[1]);
      aparts_done++;
    end
  end

  task automatic check_flows_apart(input logic [63:0] seed0, input logic [63:0] seed1);
    apart_seed[0] = seed0;
    apart_seed[1] = seed1;
    apart_tickets++;
    wait (aparts_done == apart_tickets);
  endtask

  task automatic check_flows_apart_body(input logic [63:0] seed0, input logic [63:0] seed1);
    logic [15:0] tag_i;
    logic [15:0] tag_j;
    bit shared0;
    bit shared1;
    for (int i = 0; i < flow_count; i++) begin
      for (int j = 0; j < flow_count; j++) begin
        if (i != j && (flow_src[i][31:24] == flow_src[j][31:24] || flow_dst[i][31:24] == flow_dst[j][31:24])) begin
          fail($sformatf("bench flows %0d and %0d share a /8", i, j));
        end
      end
      for (int n = 0; n < NODES; n++) begin
        shared0 = 1'b0;
        shared1 = 1'b0;
        tag_i = node_tag(flow_src[i], flow_dst[i], n, seed0, seed1);
        for (int j = 0; j < flow_count; j++) begin
          if (j != i) begin
            tag_j = node_tag(flow_src[j], flow_dst[j], n, seed0, seed1);
            shared0 = shared0 || tag_i[15:8] == tag_j[15:8];
            shared1 = shared1 || tag_i[7:0] == tag_j[7:0];
          end
        end
        if (shared0 && shared1) begin
          fail($sformatf("bench flow %0d shares both rows of node %0d with other flows", i, n));
        end
      end
    end
  endtask

  // Records of a window of disjoint flows, listed in the order they cross their thresholds.
  // A flow at or above its /32 node's threshold is reported there with its own bytes, which
  // discounts every ancestor to zero, and the root keeps the bytes of the other flows.
  task automatic expect_flows(input int unsigned window, input int unsigned end_cycle, input logic [31:0] threshold,
                              input logic [63:0] seed0, input logic [63:0] seed1);
    logic [31:0] rest;
    int reported;
    int unsigned earliest;
    check_flows_apart(seed0, seed1);
    earliest = counted_edge(end_cycle) + DRAIN;
    rest = 0;
    reported = 0;
    for (int i = 0; i < flow_count; i++) begin
      if (flow_bytes[i] >= threshold) begin
        expect_record(window, flow_src[i], flow_dst[i], 4, 4, flow_bytes[i], 5'h00, earliest);
        reported++;
        for (int s = 0; s < SLICES; s++) begin
          inserts_expected[s] += NODES_PER_SLICE;
        end
      end else begin
        rest += flow_bytes[i];
      end
    end
    if (rest >= threshold) begin
      expect_record(window, 32'd0, 32'd0, 0, 0, rest, 5'h00, earliest);
      reported++;
    end
    if (reported == 0) begin
      expect_record(window, 32'd0, 32'd0, 0, 0, 32'd0, LAST | EMPTY, earliest);
    end else begin
      expected_records[$].flags = LAST;
    end
  endtask

  task automatic expect_owed(input int unsigned window, input int unsigned earliest);
    expect_record(window, 32'd0, 32'd0, 0, 0, 32'd0, LAST | EMPTY | OVERRUN, earliest);
  endtask

  task automatic check_inserts(input string what);
    for (int s = 0; s < SLICES; s++) begin
      read_check(A_SLICE + 12'(32 * s), inserts_expected[s], $sformatf("%s, SLICE_%0d_INSERTS", what, s));
    end
  endtask

  // All three counters of every slice, with no insert lost in a queue.
  task automatic check_slice_counts(input string what);
    for (int s = 0; s < SLICES; s++) begin
      read_check(A_SLICE + 12'(32 * s), inserts_expected[s], $sformatf("%s, SLICE_%0d_INSERTS", what, s));
      read_check(A_SLICE + 12'(32 * s + 4), full_drops_expected[s], $sformatf("%s, SLICE_%0d_DROP_FULL", what, s));
      read_check(A_SLICE + 12'(32 * s + 8), 32'd0, $sformatf("%s, SLICE_%0d_DROP_QUEUE", what, s));
    end
  endtask

  // Headers on every cycle around the counted start; HEADERS then gives the start edge.
  task automatic start_probe(input int unsigned from_edge, input int unsigned to_edge);
    for (int unsigned e = from_edge; e <= to_edge; e++) begin
      if (e > edge_count + 1) begin
        add_header(e, 32'h0A00_0001, 32'h0B00_0001, 14'd1);
      end
    end
  endtask

  function automatic int unsigned start_from_headers(input int unsigned to_edge, input logic [31:0] headers);
    return to_edge + 1 - headers;
  endfunction

  // CASE FILES
  string       case_folder;
  int unsigned round_trip;                 // remote read, AR to R, in clk cycles
  logic [31:0] case_length;
  logic [63:0] case_seed [0:1];
  logic [31:0] case_threshold [0:ROOT_NODE];
  int unsigned case_windows;
  int unsigned case_write_cycle [$];
  logic [11:0] case_write_address [$];
  logic [31:0] case_write_data [$];
  int unsigned case_headers;
  int unsigned case_last_cycle;
  int unsigned case_records;
  int unsigned case_overflows;
  int unsigned header_cycle [$];
  logic [31:0] header_src [$];
  logic [31:0] header_dst [$];
  logic [13:0] header_len [$];

  task automatic read_stimulus(input string name);
    int fd;
    string word;
    string line;
    int row;
    int node;
    int unsigned cycle;
    int count;
    logic [63:0] value;
    logic [31:0] src;
    logic [31:0] dst;
    logic [15:0] len;
    logic [11:0] address;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      finish_run();
    end
    case_windows = 0;
    case_headers = 0;
    case_last_cycle = 0;
    header_cycle.delete();
    header_src.delete();
    header_dst.delete();
    header_len.delete();
    case_write_cycle.delete();
    case_write_address.delete();
    case_write_data.delete();
    forever begin
      if ($fscanf(fd, "%s", word) != 1) begin
        fail($sformatf("%s ends without E", name));
        break;
      end
      if (word.substr(0, 0) == "#") begin
        void'($fgets(line, fd));
      end else if (word == "L") begin
        void'($fscanf(fd, "%h", value));
        case_length = value[31:0];
      end else if (word == "S") begin
        void'($fscanf(fd, "%d %h", row, value));
        case_seed[row] = value;
      end else if (word == "T") begin
        void'($fscanf(fd, "%d %h", node, value));
        case_threshold[node] = value[31:0];
      end else if (word == "H") begin
        void'($fgets(line, fd));
        count = 1;
        void'($sscanf(line, "%d %h %h %h %d", cycle, src, dst, len, count));
        for (int i = 0; i < count; i++) begin
          header_cycle.push_back(cycle + i);
          header_src.push_back(src);
          header_dst.push_back(dst);
          header_len.push_back(len[13:0]);
        end
        case_headers += count;
        case_last_cycle = cycle + count - 1;
      end else if (word == "W") begin
        void'($fscanf(fd, "%d %h %h", cycle, address, value));
        case_write_cycle.push_back(cycle);
        case_write_address.push_back(address);
        case_write_data.push_back(value[31:0]);
      end else if (word == "N") begin
        void'($fscanf(fd, "%d", case_windows));
      end else if (word == "E") begin
        break;
      end else begin
        fail($sformatf("%s: unknown line %s", name, word));
        break;
      end
    end
    $fclose(fd);
  endtask

  task automatic read_expectation(input string name);
    int fd;
    string word;
    string line;
    int window;
    logic [31:0] src;
    logic [31:0] dst;
    int sl;
    int dl;
    logic [31:0] count;
    logic [7:0] flags;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      finish_run();
    end
    case_records = 0;
    case_overflows = 0;
    forever begin
      if ($fscanf(fd, "%s", word) != 1) begin
        fail($sformatf("%s ends without E", name));
        break;
      end
      if (word.substr(0, 0) == "#") begin
        void'($fgets(line, fd));
      end else if (word == "R") begin
        void'($fscanf(fd, "%d %h %h %d %d %h %h", window, src, dst, sl, dl, count, flags));
        expect_record(window, src, dst, sl, dl, count, flags[4:0], 0);
        case_records++;
        if (flags[2]) begin
          case_overflows++;
        end
      end else if (word == "E") begin
        break;
      end else begin
        fail($sformatf("%s: unknown line %s", name, word));
        break;
      end
    end
    $fclose(fd);
  endtask

  // Window boundaries of a case, with WINDOW_LENGTH writes applied as the case format states.
  int unsigned case_window_end [0:255];

  task automatic case_boundaries();
    int unsigned length;
    int unsigned pending;
    int unsigned boundary;
    int unsigned next_write;
    length = case_length;
    pending = case_length;
    boundary = 0;
    next_write = 0;
    for (int w = 0; w < 256; w++) begin
      boundary += length;
      case_window_end[w] = boundary;
      while (next_write < case_write_cycle.size() && case_write_cycle[next_write] + 64 < boundary) begin
        if (case_write_address[next_write] == A_WINDOW_LENGTH && case_write_data[next_write] >= MIN_WINDOW) begin
          pending = case_write_data[next_write];
        end
        next_write++;
      end
      length = pending;
    end
  endtask

  bit case_writes_done;
  bit case_stop;

  task automatic case_writes();
    int unsigned taken_edge;
    case_writes_done = 1'b0;
    for (int i = 0; i < case_write_cycle.size(); i++) begin
      while (edge_count + 1 < counted_edge(case_write_cycle[i]) && !case_stop) begin
        @(negedge clk);
      end
      if (case_stop) begin
        break;
      end
      write_register(case_write_address[i], case_write_data[i], 4'hF, taken_edge);
      if (taken_edge > counted_edge(case_write_cycle[i] + 64)) begin
        fail($sformatf("case write %0d completed at counted cycle %0d, later than 64 cycles after %0d",
                       i, taken_edge - start_edge, case_write_cycle[i]));
      end
    end
    case_writes_done = 1'b1;
  endtask

  task automatic run_case(input string name, input bit workload);
    int unsigned end_edge;
    logic [31:0] headers;
    logic [31:0] value;
    realtime traffic_start;
    realtime traffic_end;
    real mpps;

    $display("bench: case %s", name);
    read_stimulus({case_folder, "/", name, ".stim"});
    reset_both();
    record_checking = 1'b0;
    expected_records.delete();
    ready_mode = workload ? READY_ALWAYS : READY_RANDOM;
    response_mode = workload ? 0 : 1;
    write_word(A_WINDOW_LENGTH, case_length);
    write_word(A_SEED0_LO, case_seed[0][31:0]);
    write_word(A_SEED0_HI, case_seed[0][63:32]);
    write_word(A_SEED1_LO, case_seed[1][31:0]);
    write_word(A_SEED1_HI, case_seed[1][63:32]);
    for (int n = 0; n <= ROOT_NODE; n++) begin
      write_word(A_THRESHOLD + 12'(4 * n), case_threshold[n]);
    end
    core_reset(MIN_CORE_RESET + random_below(8), random_below(2));
    next_negedge();
    read_expectation({case_folder, "/", name, ".expect"});
    case_boundaries();
    for (int i = 0; i < expected_records.size(); i++) begin
      expected_records[i].earliest = counted_edge(case_window_end[expected_records[i].window]) + DRAIN;
    end
    tail_window = case_windows - 1;
    record_checking = 1'b1;
    for (int i = 0; i < header_cycle.size(); i++) begin
      add_header(counted_edge(header_cycle[i]), header_src[i], header_dst[i], header_len[i]);
    end

    case_writes_done = 1'b0;
    case_stop = 1'b0;
    fork
      case_writes();
    join_none
    goto_edge(start_edge);
    traffic_start = $realtime;

    end_edge = counted_edge(case_window_end[case_windows - 1]);
    wait_records(end_edge + 4096, name);
    case_stop = 1'b1;
    while (!case_writes_done) begin
      @(negedge clk);
    end

    // counts after the last awaited record, before the next walk can end
    ready_mode = READY_LOW;
    goto_edge(edge_count + 4);
    if (edge_count + 200 < end_edge) begin
      read_check(A_WALKS, case_windows - 1, {name, ", WALKS"});
      read_check(A_WALK_OVERRUNS, 32'd0, {name, ", WALK_OVERRUNS"});
      read_check(A_HEAVY_OVERFLOWS, case_overflows, {name, ", HEAVY_OVERFLOWS"});
    end else begin
      $display("bench: %s ends too close to its last window for the walk counts", name);
    end
    read_value(A_RECORDS, value, {name, ", RECORDS"});
    if (value != records_taken) begin
      fail($sformatf("%s: RECORDS reads %0d, %0d records were taken", name, value, records_taken));
    end
    record_checking = 1'b0;

    if (workload) begin
      goto_edge(counted_edge(case_last_cycle + 1));
      traffic_end = $realtime;
      goto_edge(edge_count + 16);
      read_value(A_HEADERS, headers, {name, ", HEADERS"});
      if (headers != case_headers) begin
        fail($sformatf("%s: HEADERS reads %0d, the case has %0d headers", name, headers, case_headers));
      end
    end else begin
      read_count_check(A_HEADERS, {name, ", HEADERS"});
      drop_schedule();
    end

    if (workload) begin
      mpps = real'(headers) / ((traffic_end - traffic_start) / 1.0e3);
      $display("FIGURE cycles %0d", case_last_cycle + 1);
      $display("FIGURE traffic_start_ns %0.3f", traffic_start);
      $display("FIGURE traffic_end_ns %0.3f", traffic_end);
      $display("FIGURE throughput_mpps %0.2f", mpps);
    end
  endtask

  // MAIN
  string test;
  string cases;
  int seed;

  initial begin
    errors = 0;
    monitors_on = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    hdr_valid = 1'b0;
    hdr_src = 32'd0;
    hdr_dst = 32'd0;
    hdr_len = 14'd0;
    rpt_ready = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    rst_low_run = 0;
    reset_first_low = 0;
    e0 = 0;
    start_edge = 0;
    core_resets = 0;
    counting = 1'b0;
    headers_counted = 0;
    record_checking = 1'b0;
    tail_window = 0;
    report_window = 0;
    records_taken = 0;
    last_record_edge = 0;
    ready_mode = READY_ALWAYS;
    response_mode = 0;
    axi_up = 0;
    ar_count = 0;
    r_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    flow_count = 0;
    burst_size = 0;
    round_trip = 0;
    for (int i = 0; i < RING; i++) begin
      headers_at[i] = 0;
      records_at[i] = 0;
      read_state[i] = 0;
      write_state[i] = 0;
    end
    clear_expected_counts();
    shadow_defaults();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    cases = "";
    void'($value$plusargs("case=%s", cases));
    case_folder = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_folder));

    // the monitors judge nothing until the first reset has reached every register
    repeat (MIN_CORE_RESET + 4) @(negedge clk);
    monitors_on = 1'b1;

    case (test)
      "workload": run_case("workload", 1'b1);
      "replay": run_cases(cases);
      "registers": test_registers();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_mix": test_reset_mix();
      default: fail({"unknown test ", test});
    endcase

    repeat (8) @(negedge clk);
    finish_run();
  end

  task automatic run_cases(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        if (i > from) begin
          run_case(list.substr(from, i - 1), 1'b0);
        end
        from = i + 1;
      end
    end
  endtask

  // TESTS
  // Block running on programmed values: both resets, the registers, then a core reset alone.
  task automatic setup(input logic [31:0] length, input logic [31:0] threshold, input logic [63:0] seed0,
                       input logic [63:0] seed1, input int phase);
    reset_both();
    program_config(length, threshold, seed0, seed1);
    restart(phase);
  endtask

  function automatic int unsigned window_end(input int unsigned window);
    return counted_edge((window + 1) * live_length) + DRAIN;
  endfunction

  // Back-to-back reads, each checked against a range or an error.
  localparam int EXACT = 0;
  localparam int HEADER_COUNT = 1;
  localparam int RECORD_COUNT = 2;
  localparam int ERROR = 3;


  task automatic burst_add(input logic [11:0] address, input int kind, input logic [31:0] low, input logic [31:0] high);
    burst_address[burst_size] = address;
    burst_kind[burst_size] = kind;
    burst_low[burst_size] = low;
    burst_high[burst_size] = high;
    burst_size++;
  endtask

  task automatic burst_run(input string what);
    bit lost;
    int unsigned low;
    int unsigned high;
    read_burst(burst_size, lost);
    if (lost) begin
      fail($sformatf("%s: a read of the burst was lost", what));
      burst_size = 0;
      return;
    end
    for (int i = 0; i < burst_size; i++) begin
      if (burst_kind[i] == ERROR) begin
        if (burst_resp[i] !== SLVERR || burst_data[i] !== 32'd0) begin
          fail($sformatf("%s: read %0d of %h gave %h/%b, expected 0/SLVERR", what, i, burst_address[i],
                         burst_data[i], burst_resp[i]));
        end
        continue;
      end
      low = burst_low[i];
      high = burst_high[i];
      if (burst_kind[i] != EXACT) begin
        count_bounds(burst_kind[i] == HEADER_COUNT ? A_HEADERS : A_RECORDS, burst_ar_edge[i], burst_r_edge[i], low, high);
      end
      if (burst_resp[i] !== OKAY || burst_data[i] < low || burst_data[i] > high) begin
        fail($sformatf("%s: read %0d of %h gave %h/%b, expected %0d to %0d/OKAY", what, i, burst_address[i],
                       burst_data[i], burst_resp[i], low, high));
      end
    end
    burst_size = 0;
  endtask

  // Every remote register, the identity and the local counters, back to back.
  task automatic burst_all(input logic [31:0] walks_low, input logic [31:0] walks_high, input logic [31:0] status,
                           input string what);
    for (int s = 0; s < SLICES; s++) begin
      burst_add(A_SLICE + 12'(32 * s), EXACT, inserts_expected[s], inserts_expected[s]);
      burst_add(A_SLICE + 12'(32 * s + 4), EXACT, 0, 0);
      burst_add(A_SLICE + 12'(32 * s + 8), EXACT, 0, 0);
    end
    burst_add(A_WALKS, EXACT, walks_low, walks_high);
    burst_add(A_ID, EXACT, ID_VALUE, ID_VALUE);
    burst_add(A_WALK_OVERRUNS, EXACT, 0, 0);
    burst_add(A_HEADERS, HEADER_COUNT, 0, 0);
    burst_add(A_HEAVY_OVERFLOWS, EXACT, 0, 0);
    burst_add(A_STATUS, EXACT, status, status);
    burst_add(A_RECORDS, RECORD_COUNT, 0, 0);
    burst_add(12'h2C0, ERROR, 0, 0);
    burst_add(A_WINDOW_LENGTH, EXACT, shadow[REG_WINDOW_LENGTH], shadow[REG_WINDOW_LENGTH]);
    burst_add(12'h310, ERROR, 0, 0);
    burst_run(what);
  endtask

  // REGISTER MAP, ACCESS ORDER AND REMOTE READS
  task automatic test_registers();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old;
    logic [3:0] strobe;
    logic [1:0] resp;
    logic [31:0] read_back;
    logic [1:0] read_resp;
    bit lost;
    bit read_lost;
    int unsigned taken_edge;
    int unsigned ar_edge;
    int unsigned r_edge;
    logic [11:0] unmapped [0:18];
    logic [11:0] read_only [0:8];

    unmapped = '{12'h004, 12'h00C, 12'h020, 12'h024, 12'h03C, 12'h0A4, 12'h0FC, 12'h10C, 12'h1FC, 12'h20C,
                 12'h21C, 12'h2BC, 12'h2C0, 12'h2FC, 12'h310, 12'h3FC, 12'h400, 12'h7F0, 12'hFFC};
    read_only = '{A_ID, A_HEADERS, A_WINDOWS, A_STATUS, A_SLICE, A_SLICE + 12'h0A8, A_WALKS, A_HEAVY_OVERFLOWS,
                  A_RECORDS};

    reset_both();
    ready_mode = READY_RANDOM;
    response_mode = 1;

    // defaults, read as soon as the port opens
    read_check(A_ID, ID_VALUE, "ID");
    for (int i = 0; i < 1024; i++) begin
      if (writable(12'(4 * i))) begin
        read_check(12'(4 * i), shadow[i], "default");
      end
    end
    wait_edge(start_edge + 16);
    read_check(A_STATUS, 32'h8, "STATUS with the timer running in window 0");
    read_check(A_WINDOWS, 32'd1, "WINDOWS in window 0");
    read_check(A_HEADERS, 32'd0, "HEADERS without traffic");

    // unmapped and read-only addresses
    for (int i = 0; i < 19; i++) begin
      read_error_check(unmapped[i], "unmapped");
      write_register(unmapped[i], random_word(), 4'hF, taken_edge);
    end
    for (int i = 0; i < 9; i++) begin
      write_register(read_only[i], random_word(), 4'hF, taken_edge);
    end
    read_check(A_ID, ID_VALUE, "ID after writes to read-only registers");
    read_check(A_HEADERS, 32'd0, "HEADERS after writes to read-only registers");

    // byte strobes on every RW register, and the window length's lower bound
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 1024; i++) begin
        address = 12'(4 * i);
        if (writable(address)) begin
          strobe = round == 0 ? 4'hF : 4'(random_word());
          data = random_word();
          if (address == A_WINDOW_LENGTH && round == 0) begin
            data = 32'h0000_2000 + (random_word() & 32'h0FFF);
          end
          write_register(address + 12'(random_below(4)), data, strobe, taken_edge);
          read_check(address + 12'(random_below(4)), shadow[i], "RW register after a write");
        end
      end
    end
    write_register(A_WINDOW_LENGTH, 32'd4096, 4'hF, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'd4095, 4'hF, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'd0, 4'hF, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'h0000_00FF, 4'h1, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'h0000_0000, 4'h2, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'h0001_0000, 4'h4, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'h0000_0000, 4'h6, taken_edge);
    write_register(A_WINDOW_LENGTH, 32'h0000_0F00, 4'h2, taken_edge);
    read_check(A_WINDOW_LENGTH, shadow[REG_WINDOW_LENGTH], "WINDOW_LENGTH after writes below 4096");

    // a write and a read that wait at once: the write goes first
    for (int i = 0; i < 4; i++) begin
      address = A_THRESHOLD + 12'(4 * random_below(25));
      data = random_word();
      old = shadow[address[11:2]];
      fork
        axi_write(address, data, 4'hF, 0, 0, resp, lost, taken_edge);
        axi_read(address, read_back, read_resp, read_lost, ar_edge, r_edge);
      join
      if (lost || read_lost || resp !== OKAY) begin
        fail("write and read at once: a transfer was lost or refused");
      end else if (read_back !== data || ar_edge <= taken_edge) begin
        fail($sformatf("write and read at once: read %h (old %h, new %h), read taken at %0d, write at %0d",
                       read_back, old, data, ar_edge, taken_edge));
      end
      shadow[address[11:2]] = data;
    end

    // traffic on programmed values, reads without and with a walk, at both phases
    for (int phase = 0; phase < 2; phase++) begin
      program_config(32'd4096, 32'd2000, TEST_SEED0, TEST_SEED1);
      restart(phase);
      tail_window = 3;
      begin_window();
      add_flow(flow_source(1 + phase), flow_destination(1 + phase), 200, 4, 1000, 1);
      add_flow(flow_source(3 + phase), flow_destination(3 + phase), 400, 3, 1000, 3);
      expect_flows(0, 4096, 32'd2000, TEST_SEED0, TEST_SEED1);
      add_flow(flow_source(7 + phase), flow_destination(7 + phase), 4096 + 1500, 3, 1000, 1);
      add_header(counted_edge(4096 + 1600), flow_source(7 + phase), flow_destination(7 + phase), 14'd0);

      goto_edge(counted_edge(1000));
      burst_all(0, 0, 32'h8, "burst in window 0");

      // THRESHOLD_0 above the next window's flow: that flow is reported one level up instead
      goto_edge(counted_edge(2000));
      write_word(A_THRESHOLD, 32'd3500);
      read_check(A_THRESHOLD, 32'd3500, "THRESHOLD_0 written in window 0");

      goto_edge(counted_edge(4096 + 30));
      burst_all(0, 1, 32'hC, "burst during the walk of window 0");

      expect_record(1, flow_source(7 + phase), flow_destination(7 + phase) & prefix_mask(3), 4, 3, 32'd3000, 5'h00,
                    window_end(1));
      expect_record(1, flow_source(7 + phase) & prefix_mask(3), flow_destination(7 + phase), 3, 4, 32'd3000, LAST,
                    window_end(1));
      for (int s = 0; s < SLICES; s++) begin
        inserts_expected[s] += s == 0 ? 3 : 4;
      end
      goto_edge(counted_edge(4096 + 2000));
      check_inserts("after a window with THRESHOLD_0 raised");
      read_check(A_HEADERS, 32'd11, "HEADERS after two windows");
      read_check(A_WINDOWS, 32'd2, "WINDOWS in window 1");

      begin_window();
      expect_flows(2, 3 * 4096, 32'd2000, TEST_SEED0, TEST_SEED1);
      wait_records(counted_edge(4 * 4096), "registers");
      read_check(A_WALKS, 32'd3, "WALKS after three windows");
      read_check(A_RECORDS, records_taken, "RECORDS after three windows");
    end

    // Thresholds just above or just below one flow's bytes, at random per node, so that a write
    // that reaches the wrong node changes which nodes insert the flow.
    for (int n = 0; n <= ROOT_NODE; n++) begin
      write_word(A_THRESHOLD + 12'(4 * n), random_below(2) == 0 ? 32'd2500 : 32'd3500);
    end
    restart(1);
    record_checking = 1'b0;
    add_flow(flow_source(9), flow_destination(9), 100, 3, 1000, 1);
    for (int n = 0; n < NODES; n++) begin
      if (live_threshold[n] <= 32'd3000) begin
        inserts_expected[n / NODES_PER_SLICE]++;
      end
    end
    goto_edge(counted_edge(300));
    check_inserts("thresholds differing by node");

    exact_counts();
    fill_tables();
    cross_bank_forward(12, 1);
  endtask

  // EXACT COUNTS IN BOTH BANKS
  // Thresholds sit at a flow's bytes or one above, so a node inserts the flow only when both
  // rows counted every byte. The second header takes the forward and the third reads the RAM.
  // Each slice's last node has the other value of its slice, so that a threshold write that
  // reaches a neighbouring node also changes an insert.
  task automatic exact_counts();
    logic [31:0] value;
    int unsigned cycle;
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n <= ROOT_NODE; n++) begin
        value = (n % NODES_PER_SLICE == NODES_PER_SLICE - 1) == (round == 1) ? 32'd3000 : 32'd3001;
        write_word(A_THRESHOLD + 12'(4 * n), value);
      end
      restart(round);
      record_checking = 1'b0;
      for (int w = 0; w < 2; w++) begin
        cycle = w * live_length + 100;
        add_header(counted_edge(cycle), flow_source(24 + 2 * round + w), flow_destination(24 + 2 * round + w), 14'd1000);
        add_header(counted_edge(cycle + 1), flow_source(24 + 2 * round + w), flow_destination(24 + 2 * round + w), 14'd1000);
        add_header(counted_edge(cycle + 5), flow_source(24 + 2 * round + w), flow_destination(24 + 2 * round + w), 14'd1000);
        for (int n = 0; n < NODES; n++) begin
          if (live_threshold[n] == 32'd3000) begin
            inserts_expected[n / NODES_PER_SLICE]++;
          end
        end
        goto_edge(counted_edge(cycle + 300));
        check_slice_counts($sformatf("thresholds at the flow's bytes, round %0d, bank %0d", round, w));
      end
    end
  endtask

  // FORWARD ACROSS A WINDOW BOUNDARY
  // Key A ends window 0 one cycle before key B starts window 1, and both use one counter of the
  // tested row. Key C shares B's counter in the other row and lifts it, so that the tested row
  // decides B's estimate, and B reaches the threshold only if its add took A's bytes.
  function automatic logic [31:0] probe_source(input int i);
    return {8'(i), 8'(i >> 8), 8'(7 * i), 8'(13 * i + 1)};
  endfunction

  function automatic logic [31:0] probe_destination(input int i);
    return {8'(3 * i + 1), 8'((i >> 8) ^ 'h5A), 8'(11 * i), 8'(17 * i + 2)};
  endfunction

  task automatic cross_bank_forward(input int node, input int row);
    logic [15:0] tag_a;
    logic [15:0] tag_b;
    logic [15:0] tag_c;
    logic [7:0] row_a;
    logic [7:0] row_b;
    logic [7:0] row_c;
    logic [7:0] other_a;
    logic [7:0] other_b;
    logic [7:0] other_c;
    int b;
    int c;

    for (int n = 0; n <= ROOT_NODE; n++) begin
      write_word(A_THRESHOLD + 12'(4 * n), n == node ? 32'd4000 : 32'hFFFF_FFFF);
    end
    restart(1);
    record_checking = 1'b0;

    tag_a = node_tag(probe_source(1), probe_destination(1), node, live_seed[0], live_seed[1]);
    row_a = row == 0 ? tag_a[15:8] : tag_a[7:0];
    other_a = row == 0 ? tag_a[7:0] : tag_a[15:8];
    b = 2;
    forever begin
      tag_b = node_tag(probe_source(b), probe_destination(b), node, live_seed[0], live_seed[1]);
      row_b = row == 0 ? tag_b[15:8] : tag_b[7:0];
      other_b = row == 0 ? tag_b[7:0] : tag_b[15:8];
      if (row_b == row_a && other_b != other_a) begin
        break;
      end
      b++;
    end
    c = b + 1;
    forever begin
      tag_c = node_tag(probe_source(c), probe_destination(c), node, live_seed[0], live_seed[1]);
      row_c = row == 0 ? tag_c[15:8] : tag_c[7:0];
      other_c = row == 0 ? tag_c[7:0] : tag_c[15:8];
      if (other_c == other_b && row_c != row_b) begin
        break;
      end
      c++;
    end

    for (int p = 0; p < 5; p++) begin
      add_header(counted_edge(live_length - 33 + 8 * p), probe_source(1), probe_destination(1), 14'd1000);
    end
    add_header(counted_edge(live_length), probe_source(b), probe_destination(b), 14'd100);
    for (int p = 0; p < 6; p++) begin
      add_header(counted_edge(live_length + 20 + 8 * p), probe_source(c), probe_destination(c), 14'd1000);
    end
    add_header(counted_edge(live_length + 200), probe_source(b), probe_destination(b), 14'd100);
    inserts_expected[node / NODES_PER_SLICE] = 2;
    goto_edge(counted_edge(live_length + 400));
    check_slice_counts($sformatf("keys one cycle apart across a boundary at node %0d, row %0d", node, row));
  endtask

  // CANDIDATE TABLE FILLED AT EVERY NODE
  // One more key than a region holds, then every key again once its entry is written, so each
  // entry's tag must match its own key and no other. The next window takes the same keys on
  // consecutive cycles, where the queues overflow and every candidate must still be counted.
  localparam int FILL_KEYS = ENTRIES + 1;

  logic [31:0] fill_src [0:FILL_KEYS-1];
  logic [31:0] fill_dst [0:FILL_KEYS-1];
  logic [15:0] fill_tag [0:FILL_KEYS-1][0:NODES-1];

  // Keys with a tag of their own at every node, so that none shares another's entry.
  task automatic pick_fill_keys();
    int id;
    bit apart;
    id = 0;
    for (int k = 0; k < FILL_KEYS; k++) begin
      do begin
        fill_src[k] = flow_source(id);
        fill_dst[k] = flow_destination(id);
        id++;
        apart = 1'b1;
        for (int n = 0; n < NODES; n++) begin
          fill_tag[k][n] = node_tag(fill_src[k], fill_dst[k], n, live_seed[0], live_seed[1]);
          for (int j = 0; j < k; j++) begin
            apart = apart && fill_tag[j][n] != fill_tag[k][n];
          end
        end
      end while (!apart);
    end
  endtask

  task automatic fill_tables();
    logic [31:0] inserts;
    logic [31:0] full_drops;
    logic [31:0] queue_drops;
    int unsigned cycle;

    for (int n = 0; n <= ROOT_NODE; n++) begin
      write_word(A_THRESHOLD + 12'(4 * n), 32'd1000);
    end
    restart(0);
    record_checking = 1'b0;
    pick_fill_keys();
    cycle = 100;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < FILL_KEYS; k++) begin
        add_header(counted_edge(cycle), fill_src[k], fill_dst[k], pass == 0 ? 14'd1000 : 14'd1);
        cycle += 8;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      inserts_expected[s] = NODES_PER_SLICE * ENTRIES;
      full_drops_expected[s] = NODES_PER_SLICE * 2 * (FILL_KEYS - ENTRIES);
    end
    goto_edge(counted_edge(cycle + 100));
    check_slice_counts("regions filled and every key sent again");

    for (int k = 0; k < FILL_KEYS; k++) begin
      add_header(counted_edge(live_length + 100 + k), fill_src[k], fill_dst[k], 14'd1000);
    end
    goto_edge(counted_edge(live_length + 1000));
    for (int s = 0; s < SLICES; s++) begin
      read_value(A_SLICE + 12'(32 * s), inserts, "keys on consecutive cycles, INSERTS");
      read_value(A_SLICE + 12'(32 * s + 4), full_drops, "keys on consecutive cycles, DROP_FULL");
      read_value(A_SLICE + 12'(32 * s + 8), queue_drops, "keys on consecutive cycles, DROP_QUEUE");
      if (inserts - inserts_expected[s] + full_drops - full_drops_expected[s] + queue_drops !=
          NODES_PER_SLICE * FILL_KEYS || inserts - inserts_expected[s] < NODES_PER_SLICE) begin
        fail($sformatf("slice %0d after %0d keys on consecutive cycles: %0d more inserts, %0d more full drops, %0d queue drops",
                       s, FILL_KEYS, inserts - inserts_expected[s], full_drops - full_drops_expected[s], queue_drops));
      end
    end
  endtask

  // R6: REPORT PORT STALLED OVER WINDOWS, AND A SHORTENED WINDOW
  task automatic ready_at(input int unsigned cycle, input int mode);
    goto_edge(counted_edge(cycle));
    ready_mode = mode;
  endtask

  task automatic test_stall();
    localparam int unsigned L = 4096;
    logic [31:0] value;

    setup(L, 32'd2000, SEED0_RESET, SEED1_RESET, 0);
    ready_mode = READY_RANDOM;
    response_mode = 1;
    tail_window = 14;

    // one flow in each of windows 0 to 10
    for (int w = 0; w <= 10; w++) begin
      begin_window();
      add_flow(flow_source(10 + w), flow_destination(10 + w), w * L + 1000, 4, 1000, 1);
      if (w == 1 || w == 5 || w == 6) begin
        expect_owed(w, counted_edge(w == 1 ? L * 7 / 2 : L * 17 / 2));
      end else begin
        expect_flows(w, (w + 1) * L, 32'd2000, SEED0_RESET, SEED1_RESET);
      end
    end

    // window 11 is 2L long and window 12 is L again, with flows at the boundaries
    begin_window();
    add_flow(flow_source(21), flow_destination(21), 11 * L + 1000, 4, 1000, 1);
    add_flow(flow_source(22), flow_destination(22), 13 * L - 2, 2, 1500, 1);
    expect_flows(11, 13 * L, 32'd2000, SEED0_RESET, SEED1_RESET);
    begin_window();
    add_flow(flow_source(22), flow_destination(22), 13 * L, 2, 1500, 1);
    add_flow(flow_source(23), flow_destination(23), 14 * L - 2, 2, 1500, 1);
    expect_flows(12, 14 * L, 32'd2000, SEED0_RESET, SEED1_RESET);
    begin_window();
    add_flow(flow_source(23), flow_destination(23), 14 * L, 2, 1500, 1);
    add_flow(flow_source(21), flow_destination(21), 14 * L + 1000, 4, 1000, 1);
    expect_flows(13, 15 * L, 32'd2000, SEED0_RESET, SEED1_RESET);

    // two stalls: window 0's records are held past window 1's deadline, window 4's past 5 and 6
    ready_at(L, READY_LOW);
    ready_at(L * 7 / 2, READY_RANDOM);
    goto_edge(counted_edge(4 * L + 2000));
    read_check(A_WALK_OVERRUNS, 32'd1, "WALK_OVERRUNS after one lost window");
    read_check(A_WALKS, 32'd3, "WALKS after one lost window");
    ready_at(5 * L, READY_LOW);
    ready_at(L * 17 / 2, READY_RANDOM);

    goto_edge(counted_edge(10 * L + 2000));
    write_word(A_WINDOW_LENGTH, 2 * L);
    goto_edge(counted_edge(11 * L + 2000));
    write_word(A_WINDOW_LENGTH, L);

    // Window 14 is longer than 32,768 cycles, and the walk of window 13 waits in it for window
    // 12's records for longer than a short window would allow, so its deadline must count on.
    ready_at(14 * L, READY_LOW);
    goto_edge(counted_edge(14 * L + 2000));
    write_word(A_WINDOW_LENGTH, 9 * L);
    ready_at(15 * L + 6000, READY_RANDOM);

    wait_records(counted_edge(17 * L), "stall");
    ready_mode = READY_LOW;
    goto_edge(edge_count + 4);
    read_check(A_WALK_OVERRUNS, 32'd3, "WALK_OVERRUNS");
    read_check(A_WALKS, 32'd11, "WALKS");
    read_check(A_HEAVY_OVERFLOWS, 32'd0, "HEAVY_OVERFLOWS");
    read_value(A_RECORDS, value, "RECORDS");
    if (value != records_taken) begin
      fail($sformatf("RECORDS reads %0d, %0d records were taken", value, records_taken));
    end
  endtask

  // A key that shares both of K1's counters at node 0 under the given seeds, and none of its
  // nodes' counter pairs otherwise, found with the package's hash so that it follows the hash.
  task automatic find_partner(input logic [31:0] k1_src, input logic [31:0] k1_dst, input logic [63:0] seed0,
                              input logic [63:0] seed1, output logic [31:0] k2_src, output logic [31:0] k2_dst);
    logic [15:0] target;
    bit apart;
    target = node_tag(k1_src, k1_dst, 0, seed0, seed1);
    for (int unsigned i = 1; i < (1 << 22); i++) begin
      k2_src = {8'h5B, 24'(i * 32'd2654435761)};
      k2_dst = {8'h6C, 24'(i * 32'd40503)};
      if (hash_index({k2_src, k2_dst}, seed0) == target[15:8] &&
          node_tag(k2_src, k2_dst, 0, seed0, seed1) == target &&
          node_tag(k2_src, k2_dst, 0, SEED0_RESET, SEED1_RESET) != node_tag(k1_src, k1_dst, 0, SEED0_RESET, SEED1_RESET)) begin
        apart = 1'b1;
        for (int n = 1; n < NODES; n++) begin
          apart = apart && node_tag(k1_src, k1_dst, n, seed0, seed1) != node_tag(k2_src, k2_dst, n, seed0, seed1);
        end
        if (apart) begin
          return;
        end
      end
    end
    fail("no key shares both of K1's counters at node 0");
  endtask

  // R7, R8, R9: CORE RESETS AGAINST REMOTE READS, SHORT PULSES, A RESET IN MID-WINDOW
  task automatic measure_round_trip(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    axi_read(address, data, resp, lost, ar_edge, r_edge);
    if (lost || resp !== OKAY || data !== expected) begin
      fail($sformatf("round trip read of %h gave %h/%b, expected %h", address, data, resp, expected));
    end
    round_trip = r_edge - ar_edge;
    $display("bench: remote read round trip %0d clk cycles", round_trip);
  endtask

  // A flow that every node inserts, and a check of the start of counting.
  task automatic after_restart_traffic();
    begin_window();
    start_probe(e0 + START - 6, e0 + START + 3);
    add_flow(flow_source(1), flow_destination(1), 60, 3, 1000, 1);
    for (int s = 0; s < SLICES; s++) begin
      inserts_expected[s] = 4;
    end
  endtask

  task automatic cut_read_by_core_reset(input int unsigned offset, input int length, input bit in_spec);
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    int unsigned first;
    int unsigned id;
    logic [31:0] next_data;
    logic [1:0] next_resp;
    bit next_lost;
    int unsigned next_ar;
    int unsigned next_r;

    record_checking = 1'b0;
    expected_records.delete();
    id = ar_count;
    fork
      axi_read(A_SLICE + 12'(32 * 5), data, resp, lost, ar_edge, r_edge);
      begin
        while (ar_count == id) begin
          @(negedge clk);
        end
        first = read_ar_edge[id % RING] + offset;
        core_reset_at(first, length);
      end
    join
    if (lost) begin
      fail($sformatf("read cut by a core reset %0d cycles after its AR was lost", offset));
    end else if (r_edge < first) begin
      if (resp !== OKAY || data !== 32'd4) begin
        fail($sformatf("read answered before the reset gave %h/%b", data, resp));
      end
    end else if (!(resp === SLVERR && data === 32'd0) && !(resp === OKAY && data === 32'd4)) begin
      fail($sformatf("read cut by a core reset %0d cycles after its AR gave %h/%b", offset, data, resp));
    end else if (in_spec && resp !== SLVERR && first + 8 <= ar_edge + round_trip) begin
      fail($sformatf("read cut by a core reset %0d cycles after its AR was answered %h/OKAY", offset, data));
    end else if (resp === SLVERR && r_edge > first + 12) begin
      fail($sformatf("SLVERR for a cut read came %0d cycles after the reset", r_edge - first));
    end

    // the next read waits for the port and must not take the old answer
    if (in_spec) begin
      take_live();
      clear_expected_counts();
      record_checking = 1'b1;
      after_restart_traffic();
    end
    axi_read(A_SLICE + 12'(32 * 5), next_data, next_resp, next_lost, next_ar, next_r);
    if (!in_spec) begin
      if (next_lost || !(next_resp === OKAY && (next_data === 32'd0 || next_data === 32'd4))) begin
        fail($sformatf("read after a short core reset gave %h/%b", next_data, next_resp));
      end
      return;
    end
    if (next_lost || next_resp !== OKAY || next_data !== 32'd0) begin
      fail($sformatf("first read after a core reset gave %h/%b, expected 0/OKAY", next_data, next_resp));
    end
    if (next_ar > start_edge + 8) begin
      fail($sformatf("first read after a core reset was taken %0d cycles after E0", next_ar - e0));
    end
  endtask

  task automatic test_core_reset();
    localparam int unsigned L = 4096;
    logic [63:0] seed0;
    logic [63:0] seed1;
    logic [31:0] k1_src;
    logic [31:0] k1_dst;
    logic [31:0] k2_src;
    logic [31:0] k2_dst;
    logic [31:0] probe_src;
    logic [31:0] probe_dst;

    setup(L, 32'd2000, SEED0_RESET, SEED1_RESET, 0);
    ready_mode = READY_RANDOM;
    response_mode = 0;
    tail_window = 1;
    after_restart_traffic();
    goto_edge(counted_edge(100));
    read_check(A_HEADERS, 32'd7, "HEADERS from E0 + 256 on");
    measure_round_trip(A_SLICE + 12'(32 * 5), 32'd4);

    // a core reset of minimum length in each cycle of a remote read
    for (int unsigned k = 1; k <= round_trip + 2; k++) begin
      cut_read_by_core_reset(k, MIN_CORE_RESET, 1'b1);
      goto_edge(counted_edge(100));
      check_inserts($sformatf("after a core reset %0d cycles into a read", k));
      read_check(A_HEADERS, 32'd7, "HEADERS from E0 + 256 on");
    end

    // one- and two-cycle pulses on each phase, outside the specification: one answer per read,
    // then a reset of minimum length brings the block back
    for (int length = 1; length <= 2; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        cut_read_by_core_reset(round_trip / 2 + phase, length, 1'b0);
        read_check(A_ID, ID_VALUE, "ID after a short core reset");
        core_reset(MIN_CORE_RESET, phase);
        take_live();
        clear_expected_counts();
        record_checking = 1'b1;
        after_restart_traffic();
        goto_edge(counted_edge(100));
        check_inserts("after a short core reset and a full one");
        read_check(A_HEADERS, 32'd7, "HEADERS after a short core reset and a full one");
      end
    end

    // R9: new values programmed, then a core reset in mid-window during traffic
    add_flow(flow_source(2), flow_destination(2), 1000, 4, 1000, 1);
    expect_flows(0, L, 32'd2000, SEED0_RESET, SEED1_RESET);
    for (int c = 1; c < 200; c++) begin
      add_header(counted_edge(L + 2400 + 2 * c), flow_source(3), flow_destination(3), 14'(c));
    end
    wait_records(counted_edge(L + 2000), "R9 window before the reset");
    seed0 = TEST_SEED0;
    seed1 = TEST_SEED1;
    program_config(32'd5000, 32'd2500, seed0, seed1);
    goto_edge(counted_edge(L + 2500));
    record_checking = 1'b0;
    core_reset(MIN_CORE_RESET, 1);
    drop_schedule();
    take_live();
    clear_expected_counts();
    record_checking = 1'b1;
    tail_window = 3;

    // K1 and K2 share both counters of node 0 under the new seeds only, so window 0 reports
    // their sum under K1's key, and the probe flow shows where window 0 ends.
    k1_src = 32'h0A01_0203;
    k1_dst = 32'h1402_0304;
    find_partner(k1_src, k1_dst, seed0, seed1, k2_src, k2_dst);
    probe_src = flow_source(6);
    probe_dst = flow_destination(6);
    if (node_tag(k1_src, k1_dst, 0, seed0, seed1) != node_tag(k2_src, k2_dst, 0, seed0, seed1) ||
        node_tag(k1_src, k1_dst, 0, SEED0_RESET, SEED1_RESET) == node_tag(k2_src, k2_dst, 0, SEED0_RESET, SEED1_RESET)) begin
      fail("bench keys K1 and K2 do not meet at node 0 as intended");
    end
    for (int n = 1; n < NODES; n++) begin
      if (node_tag(k1_src, k1_dst, n, seed0, seed1) == node_tag(k2_src, k2_dst, n, seed0, seed1)) begin
        fail($sformatf("bench keys K1 and K2 meet at node %0d", n));
      end
    end
    begin_window();
    add_flow(probe_src, probe_dst, 0, 0, 0, 1);
    add_flow(k1_src, k1_dst, 0, 0, 0, 1);
    check_flows_apart(seed0, seed1);
    begin_window();
    add_flow(probe_src, probe_dst, 0, 0, 0, 1);
    add_flow(k2_src, k2_dst, 0, 0, 0, 1);
    check_flows_apart(seed0, seed1);

    begin_window();
    add_flow(k1_src, k1_dst, 100, 3, 1000, 1);
    add_flow(k2_src, k2_dst, 300, 3, 500, 1);
    add_flow(probe_src, probe_dst, 4998, 4, 1500, 1);
    expect_record(0, k1_src, k1_dst, 4, 4, 32'd4500, 5'h00, counted_edge(5000) + DRAIN);
    expect_record(0, probe_src, probe_dst, 4, 4, 32'd3000, LAST, counted_edge(5000) + DRAIN);
    expect_record(1, probe_src, probe_dst, 4, 4, 32'd3000, LAST, counted_edge(10000) + DRAIN);
    expect_record(2, 32'd0, 32'd0, 0, 0, 32'd0, LAST | EMPTY, counted_edge(15000) + DRAIN);
    for (int s = 0; s < SLICES; s++) begin
      inserts_expected[s] = 12;
    end
    goto_edge(counted_edge(7500));
    read_check(A_STATUS, 32'hC, "STATUS in window 1 of 5000 cycles");
    read_check(A_WINDOWS, 32'd2, "WINDOWS in window 1 of 5000 cycles");
    goto_edge(counted_edge(12500));
    read_check(A_STATUS, 32'h8, "STATUS in window 2 of 5000 cycles");
    check_inserts("after the first windows on new values");
    wait_records(counted_edge(20000), "R9");
    read_check(A_WALKS, 32'd3, "WALKS after R9");
  endtask

  // R7, SECOND REVIEW CASES 1 AND 3: AXI RESETS
  task automatic test_axi_reset();
    localparam int unsigned L = 4096;
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned ar_edge;
    int unsigned r_edge;
    int unsigned id;
    int unsigned first;
    int unsigned release_edge;
    int unsigned taken_edge;
    int unsigned headers;
    int unsigned started;
    int offsets [0:6];
    logic [31:0] inserts;
    int opened;

    setup(L, 32'd2000, SEED0_RESET, SEED1_RESET, 1);
    ready_mode = READY_RANDOM;
    response_mode = 1;
    tail_window = 1;
    after_restart_traffic();
    for (int c = 64; c < 4000; c += 64) begin
      add_header(counted_edge(c), flow_source(9), flow_destination(9), 14'd1);
    end
    goto_edge(counted_edge(100));
    measure_round_trip(A_SLICE + 12'(32 * 5), 32'd4);

    // a short AXI reset in each aclk cycle of a remote read; the next read must not take its answer
    opened = axi_monitor_openings;
    for (int j = 1; j <= round_trip / 2 + 1; j++) begin
      id = ar_count;
      fork
        axi_read(A_SLICE + 12'(32 * 5), data, resp, lost, ar_edge, r_edge);
        begin
          while (ar_count == id) begin
            @(negedge clk);
          end
          first = read_ar_edge[id % RING] + 2 * j;
          axi_reset_at(first, MIN_AXI_RESET);
        end
      join
      if (!lost && (r_edge >= first || resp !== OKAY || data !== 32'd4)) begin
        fail($sformatf("read cut by an AXI reset %0d aclk cycles after its AR gave %h/%b at %0d", j, data, resp, r_edge));
      end
      release_edge = first + 2 * MIN_AXI_RESET;
      if (j % 2 == 0) begin
        axi_read(A_SLICE + 12'(32 * 5 + 4), data, resp, lost, ar_edge, r_edge);
        if (lost || resp !== OKAY || data !== 32'd0) begin
          fail($sformatf("first read after an AXI reset gave %h/%b, expected 0/OKAY", data, resp));
        end
      end else begin
        axi_read(12'h2C0, data, resp, lost, ar_edge, r_edge);
        if (lost || resp !== SLVERR || data !== 32'd0) begin
          fail($sformatf("first read after an AXI reset gave %h/%b, expected 0/SLVERR", data, resp));
        end
      end
      if (ar_edge > release_edge + 80) begin
        fail($sformatf("first read after an AXI reset taken %0d cycles after its release", ar_edge - release_edge));
      end
      if (j % 4 == 1) begin
        read_check(A_WINDOW_LENGTH, WINDOW_LENGTH_RESET, "WINDOW_LENGTH after an AXI reset");
      end
    end

    // Every read after these resets is offered from the first aclk edge, so the monitor checks
    // the opening edge of each.
    $display("bench: %0d of %0d AXI resets in mid-read opened the port on the specified edge",
             axi_monitor_openings - opened, round_trip / 2 + 1);
    if (axi_monitor_openings - opened != round_trip / 2 + 1) begin
      fail("the AXI monitor did not check the opening edge after every AXI reset in mid-read");
    end
    goto_edge(counted_edge(4000));
    check_inserts("core counters across AXI resets");
    read_count_check(A_HEADERS, "HEADERS across AXI resets");

    // AXI reset alone in mid-traffic: window 0 keeps its values, window 1 runs on the defaults
    // except for a window length written in the first cycle the port allows
    program_config(L, 32'd2000, SEED0_RESET, SEED1_RESET);
    restart(0);
    tail_window = 2;
    begin_window();
    add_flow(flow_source(3), flow_destination(3), 500, 4, 1000, 1);
    add_flow(flow_source(4), flow_destination(4), 1900, 210, 10, 1);
    expect_flows(0, L, 32'd2000, SEED0_RESET, SEED1_RESET);
    begin_window();
    add_flow(flow_source(5), flow_destination(5), L + 500, 8, 16000, 1);
    expect_flows(1, 2 * L, THRESHOLD_RESET, SEED0_RESET, SEED1_RESET);
    goto_edge(counted_edge(2001) | 1);
    axi_reset_at(edge_count + 1, MIN_AXI_RESET);
    release_edge = edge_count + 1;
    write_register(A_WINDOW_LENGTH, L, 4'hF, taken_edge);
    if (taken_edge > release_edge + 80) begin
      fail($sformatf("first write after an AXI reset taken %0d cycles after its release", taken_edge - release_edge));
    end
    read_check(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD_0 after an AXI reset");
    read_check(A_SEED1_HI, SEED1_RESET[63:32], "SEED1_HI after an AXI reset");
    wait_records(counted_edge(3 * L), "AXI reset in mid-traffic");
    check_inserts("AXI reset in mid-traffic");

    // Second review case 1: an AXI reset about the end of the sweep and the reload. The reload's
    // 30 writes end about 200 cycles after E0, so a reset up to E0 + 180 falls inside it and the
    // block must start on the defaults, and one after the timer start leaves window 0 as programmed.
    offsets = '{140, 180, 196, 204, 214, 236, 262};
    for (int i = 0; i < 7; i++) begin
      program_config(L, 32'd2000, SEED0_RESET, SEED1_RESET);
      record_checking = 1'b0;
      expected_records.delete();
      core_reset(MIN_CORE_RESET, i % 2);
      counting = 1'b0;
      start_probe(e0 + 240, e0 + 560);
      for (int p = 0; p < 3; p++) begin
        add_header(e0 + 600 + p, flow_source(1), flow_destination(1), 14'd1000);
      end
      first = e0 + offsets[i];
      axi_reset_at(first | 1, MIN_AXI_RESET);
      read_check(A_ID, ID_VALUE, "ID after an AXI reset about the end of the reload");
      wait_edge(e0 + 700);
      read_value(A_HEADERS, data, "HEADERS after an AXI reset about the end of the reload");
      started = e0 + 561 - (data - 3);
      read_value(A_SLICE, inserts, "SLICE_0_INSERTS after an AXI reset about the end of the reload");
      read_check(A_STATUS, 32'h8, "STATUS after an AXI reset about the end of the reload");
      read_check(A_THRESHOLD, THRESHOLD_RESET, "THRESHOLD_0 after an AXI reset about the end of the reload");
      $display("bench: AXI reset at E0 + %0d: counting from E0 + %0d, %0d inserts", offsets[i], started - e0, inserts);
      if (started < e0 + START || started > e0 + 560) begin
        fail($sformatf("AXI reset at E0 + %0d: counting starts at E0 + %0d", offsets[i], started - e0));
      end
      if (offsets[i] <= 180 && inserts != 0) begin
        fail($sformatf("AXI reset at E0 + %0d, inside the reload: the programmed thresholds are live", offsets[i]));
      end
      if (offsets[i] > START && (inserts != 4 || started != e0 + START)) begin
        fail($sformatf("AXI reset at E0 + %0d, after the timer start: %0d inserts, counting from E0 + %0d",
                       offsets[i], inserts, started - e0));
      end
      if (inserts != 0 && inserts != 4) begin
        fail($sformatf("AXI reset at E0 + %0d: %0d inserts", offsets[i], inserts));
      end
      if (inserts == 4 && started != e0 + START) begin
        fail($sformatf("AXI reset at E0 + %0d: programmed values live, but counting from E0 + %0d",
                       offsets[i], started - e0));
      end
    end

    writes_about_boundaries();
  endtask

  // WRITES ABOUT A WINDOW BOUNDARY
  // Every transfer makes one bus request a fixed time after its handshake, so the last handshake
  // that still reaches a boundary lies the same distance before every boundary of one parity.
  // An odd window length puts successive boundaries on all four phases of the two clocks, and
  // the distance is found by bisection for each phase. Each window tells from THRESHOLD_0 and
  // one flow whether the write about its start came in time.
  task automatic writes_about_boundaries();
    localparam int unsigned L = 4097;
    localparam int PHASES = 4;
    int late [0:PHASES-1];                 // largest distance seen late
    int in_time [0:PHASES-1];              // smallest distance seen in time, or assumed
    logic [31:0] value [0:1];
    logic [31:0] inserts;
    logic [31:0] previous;
    logic [1:0] resp;
    bit lost;
    int unsigned offer_edge;
    int unsigned taken_edge;
    int unsigned latency;
    int unsigned boundary;
    int unsigned target;
    int distance;
    int phase;
    bit made;

    value = '{32'd2500, 32'd3500};
    program_config(L, 32'hFFFF_FFFF, SEED0_RESET, SEED1_RESET);
    write_word(A_THRESHOLD, value[1]);
    restart(1);
    record_checking = 1'b0;

    // handshake latency of a write offered at an idle slave
    goto_edge(counted_edge(100));
    axi_slot_up();
    offer_edge = edge_count + 1;
    axi_write(A_THRESHOLD + 12'h4, 32'hFFFF_FFFF, 4'hF, 0, 0, resp, lost, taken_edge);
    latency = taken_edge - offer_edge;

    for (int q = 0; q < PHASES; q++) begin
      late[q] = (counted_edge(q * L) + 1) % 2 - 2;
      in_time[q] = late[q] + 26;
    end
    previous = 0;
    for (int k = 1; k <= 4 * PHASES; k++) begin
      phase = k % PHASES;
      boundary = counted_edge(k * L);
      distance = late[phase] + 2 * ((in_time[phase] - late[phase]) / 4);
      if (distance == late[phase]) begin
        distance = late[phase] + 2;
      end
      target = boundary - distance;
      wait_edge(target - latency - 6);
      do begin
        axi_slot_up();
      end while (edge_count + 1 + latency < target);
      axi_write(A_THRESHOLD, value[(k + 1) % 2], 4'hF, 0, 0, resp, lost, taken_edge);
      if (lost || resp !== OKAY) begin
        fail("write about a boundary was lost or refused");
      end
      distance = int'(boundary) - int'(taken_edge);

      add_header(counted_edge(k * L + 500), flow_source(k), flow_destination(k), 14'd1000);
      add_header(counted_edge(k * L + 501), flow_source(k), flow_destination(k), 14'd1000);
      add_header(counted_edge(k * L + 502), flow_source(k), flow_destination(k), 14'd1000);
      goto_edge(counted_edge(k * L + 800));
      read_value(A_SLICE, inserts, "SLICE_0_INSERTS about a boundary");
      made = (inserts != previous) == (k % 2 == 1);
      previous = inserts;
      if (made && distance < in_time[phase]) begin
        in_time[phase] = distance;
      end else if (!made && distance > late[phase]) begin
        late[phase] = distance;
      end
    end

    for (int q = 0; q < PHASES; q++) begin
      $display("bench: boundary phase %0d: handshakes %0d or more edges ahead are in time, %0d are late",
               q, in_time[q], late[q]);
      if (in_time[q] - late[q] != 2) begin
        fail($sformatf("boundary phase %0d: write cut-over between %0d and %0d edges not settled", q, late[q], in_time[q]));
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (in_time[q] != in_time[q + 2]) begin
        fail($sformatf("writes reach boundaries of one parity from %0d and from %0d edges ahead", in_time[q], in_time[q + 2]));
      end
    end
  endtask

  // RESETS AT MINIMUM LENGTH AGAINST TRANSFERS, ALONE AND TOGETHER
  task automatic test_reset_mix();
    localparam int unsigned L = 4096;
    logic [31:0] data;
    logic [1:0] resp;
    bit lost;
    int unsigned taken_edge;
    int unsigned offer_edge;
    int unsigned latency;
    int unsigned first;
    int unsigned axi_first;
    int unsigned axi_last;
    int unsigned release_edge;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] live;
    int unsigned started;
    int unsigned ar_edge;
    int unsigned r_edge;
    int unsigned probe_scheduled;

    setup(L, 32'd2000, SEED0_RESET, SEED1_RESET, 0);
    ready_mode = READY_RANDOM;
    response_mode = 0;
    tail_window = 1;
    after_restart_traffic();
    goto_edge(counted_edge(100));

    // write latency from the first offer to the handshake
    axi_slot_up();
    offer_edge = edge_count + 1;
    axi_write(A_THRESHOLD + 12'h4, 32'd2000, 4'hF, 0, 0, resp, lost, taken_edge);
    latency = taken_edge - offer_edge;

    // a core reset in each cycle about a write to THRESHOLD_0
    for (int k = -4; k <= 6; k++) begin
      value = k % 2 == 0 ? 32'd4000 : 32'd2500;
      previous = shadow[REG_THRESHOLD];
      axi_slot_up();
      offer_edge = edge_count + 1;
      record_checking = 1'b0;
      expected_records.delete();
      fork
        write_register(A_THRESHOLD, value, 4'hF, taken_edge);
        core_reset_at(offer_edge + latency + k, MIN_CORE_RESET);
      join
      live = taken_edge < e0 ? value : previous;
      take_live();
      live_threshold[0] = live;
      clear_expected_counts();
      record_checking = 1'b1;
      after_restart_traffic();
      inserts_expected[0] = live <= 3000 ? 4 : 3;
      goto_edge(counted_edge(100));
      check_inserts($sformatf("core reset %0d cycles from a write's handshake", k));
      read_check(A_THRESHOLD, value, "THRESHOLD_0 after a core reset about its write");
    end

    // an AXI reset in each aclk cycle about a write to THRESHOLD_1
    for (int j = -2; j <= 2; j++) begin
      axi_slot_up();
      offer_edge = edge_count + 1;
      first = offer_edge + latency + 2 * j;
      if (int'(latency) + 2 * j < 0) begin
        first = offer_edge;
      end
      fork
        axi_write(A_THRESHOLD + 12'h4, 32'd1234, 4'hF, 0, 0, resp, lost, taken_edge);
        axi_reset_at(first, MIN_AXI_RESET);
      join
      release_edge = first + 2 * MIN_AXI_RESET;
      if (!lost && resp !== OKAY) begin
        fail("write answered about an AXI reset was refused");
      end
      value = !lost && taken_edge >= release_edge ? 32'd1234 : THRESHOLD_RESET;
      shadow[REG_THRESHOLD + 1] = value;
      axi_read(A_THRESHOLD + 12'h4, data, resp, lost, ar_edge, r_edge);
      if (lost || resp !== OKAY || data !== value) begin
        fail($sformatf("THRESHOLD_1 after an AXI reset %0d cycles from its write reads %h/%b, expected %h",
                       j, data, resp, value));
      end
      if (ar_edge > release_edge + 80) begin
        fail("first read after an AXI reset taken late");
      end
    end

    // both resets at minimum length, overlapping at random, from random traffic
    for (int round = 0; round < 4; round++) begin
      program_config(L, 32'd2000, SEED0_RESET, SEED1_RESET);
      restart(round % 2);
      tail_window = 1;
      for (int c = 0; c < 600; c++) begin
        add_header(counted_edge(300 + c), flow_source(5 + round % 3), flow_destination(5), 14'(random_word()));
      end
      goto_edge(counted_edge(300 + random_below(400)));
      record_checking = 1'b0;
      first = edge_count + 2;
      axi_first = (first + 2 * random_below(24) - 24) | 1;
      if (axi_first < edge_count + 2) begin
        axi_first = (edge_count + 3) | 1;
      end
      axi_last = axi_first + 2 * MIN_AXI_RESET - 2;
      fork
        begin
          core_reset_at(first, MIN_CORE_RESET);
          probe_scheduled = edge_count;
          drop_schedule();
          counting = 1'b0;
          start_probe(e0 + 240, e0 + 560);
          for (int p = 0; p < 3; p++) begin
            add_header(e0 + 600 + p, flow_source(1), flow_destination(1), 14'd1000);
          end
        end
        axi_reset_at(axi_first, MIN_AXI_RESET);
        axi_read(A_ID, data, resp, lost, ar_edge, r_edge);
      join
      if (!lost && (resp !== OKAY || data !== ID_VALUE)) begin
        fail($sformatf("ID read in flight at both resets gave %h/%b", data, resp));
      end
      read_check(A_ID, ID_VALUE, "first read after both resets");
      goto_edge(e0 + 700);
      read_value(A_HEADERS, data, "HEADERS after both resets");
      started = e0 + 561 - (data - 3);
      if (probe_scheduled + 1 > e0 + START - 6) begin
        fail("bench: both resets: the start probe was scheduled too late");
      end else if (axi_last + 10 <= e0 ? started != e0 + START : (started < e0 + START || started > e0 + 560)) begin
        fail($sformatf("both resets (AXI reset %0d cycles from the core reset): counting from E0 + %0d",
                       int'(axi_first) - int'(first), started - e0));
      end
      read_check(A_SLICE, 32'd0, "SLICE_0_INSERTS on the defaults after both resets");
      read_check(A_WINDOW_LENGTH, WINDOW_LENGTH_RESET, "WINDOW_LENGTH after both resets");
    end

    // core reset while records wait for the port, and during a walk
    for (int round = 0; round < 2; round++) begin
      program_config(L, 32'd2000, SEED0_RESET, SEED1_RESET);
      restart(round);
      tail_window = 1;
      begin_window();
      for (int f = 0; f < 5; f++) begin
        add_flow(flow_source(11 + f), flow_destination(11 + f), 100 + 50 * f, 3, 1000, 1);
      end
      ready_at(L, READY_LOW);
      goto_edge(counted_edge(round == 0 ? L + 1200 : L + DRAIN + 20));
      record_checking = 1'b0;
      core_reset(MIN_CORE_RESET, round);
      ready_mode = READY_RANDOM;
      take_live();
      clear_expected_counts();
      record_checking = 1'b1;
      tail_window = 1;
      begin_window();
      add_flow(flow_source(17), flow_destination(17), 300, 3, 1000, 1);
      expect_flows(0, L, 32'd2000, SEED0_RESET, SEED1_RESET);
      wait_records(counted_edge(2 * L), "after a core reset during a report");
      read_check(A_RECORDS, 32'd1, "RECORDS after a core reset during a report");
    end
  endtask
endmodule
