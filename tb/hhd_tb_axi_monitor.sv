module hhd_tb_axi_monitor (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        enable,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output int          errors,
  output int          openings      // AXI resets whose opening edge was checked
);

  localparam int RESPONSE_BOUND = 32;   // aclk cycles with the master ready, from request to response
  localparam int OPENING = 33;          // aclk edges from the first with aresetn high to the first handshake
  localparam int RESET_GRACE = 5;       // clk edges before a core reset must close the port
  localparam int SWEEP = 128;           // clk edges after a core reset in which the port stays closed
  localparam int MIN_CORE_RESET = 16;
  localparam int START = 256;           // clk edges from a core reset to the timer start
  localparam int RELOAD_PASS = 128;     // clk edges after an AXI reset by which a reload it restarted has started the timer

  // CORE RESET HISTORY (clk edges)
  int unsigned edge_number;
  int unsigned low_run;
  int unsigned release_edge;
  bit          long_reset_done;
  int unsigned timer_from;              // edge from which the window timer is known to run

  // AXI HISTORY (aclk edges)
  bit          axi_reset_before;
  bit          r_waiting;
  logic [31:0] r_data_held;
  logic [1:0]  r_resp_held;
  bit          b_waiting;
  logic [1:0]  b_resp_held;
  bit          ar_waiting;
  logic [11:0] ar_address_held;
  bit          aw_waiting;
  logic [11:0] aw_address_held;
  bit          w_waiting;
  logic [31:0] w_data_held;
  logic [3:0]  w_strobe_held;

  // OUTSTANDING REQUESTS
  int unsigned read_open [$];
  int unsigned write_open [$];
  int unsigned aw_taken;
  int unsigned w_taken;
  int unsigned b_taken;
  int unsigned aw_edge [$];
  int unsigned w_edge [$];
  bit          read_late_told;
  bit          write_late_told;
  int unsigned read_age;
  int unsigned write_age;
  int unsigned axi_up;
  int unsigned axi_low_edge;
  bit          opening_armed;
  bit          opening_offered;

  initial begin
    errors = 0;
    edge_number = 0;
    low_run = 0;
    release_edge = 0;
    long_reset_done = 1'b0;
    timer_from = '1;
    axi_reset_before = 1'b1;
    r_waiting = 1'b0;
    b_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    read_late_told = 1'b0;
    write_late_told = 1'b0;
    read_age = 0;
    write_age = 0;
    axi_up = 0;
    axi_low_edge = 0;
    opening_armed = 1'b0;
    opening_offered = 1'b0;
    openings = 0;
  end

  task automatic complain(input string text);
    errors++;
    $display("BENCH FAIL axi monitor, clk edge %0d (%0.1f ns): %s", edge_number, $realtime, text);
  endtask

  // Called by the bench's clock process just ahead of each clk rising edge.
  task automatic sample();
    edge_number++;
    if (aclk == 1'b0) begin
      check_aclk_edge();
    end

    // core reset as the coming edge samples it
    if (rst_n === 1'b0) begin
      low_run++;
      timer_from = '1;
      opening_armed = 1'b0;
    end else begin
      if (low_run != 0) begin
        release_edge = edge_number;
        long_reset_done = low_run >= MIN_CORE_RESET;
        timer_from = edge_number + START;
        if (axi_low_edge + RELOAD_PASS > timer_from) begin
          timer_from = axi_low_edge + RELOAD_PASS;
        end
      end
      low_run = 0;
    end
  endtask

  task automatic check_aclk_edge();
    bit ar_fire;
    bit r_fire;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit core_closed;
    int unsigned writes_before;

    // READY AND VALID AFTER RESETS
    if (enable && axi_reset_before) begin
      if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
        complain("a ready is high in the cycle after aresetn was sampled low");
      if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0)
        complain("rvalid or bvalid is high in the cycle after aresetn was sampled low");
    end
    core_closed = low_run >= RESET_GRACE ||
                  (long_reset_done && low_run == 0 && edge_number - release_edge <= SWEEP);
    if (enable && core_closed && (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
      complain("the port is ready during a core reset or the sweep after it");
    if (enable && axi_up >= 1 && axi_up < OPENING &&
        (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
      complain($sformatf("the port is ready at aclk edge %0d after aresetn rose, before edge %0d", axi_up, OPENING));
    if (enable && !axi_reset_before &&
        $isunknown({s_axi_arready, s_axi_awready, s_axi_wready, s_axi_rvalid, s_axi_bvalid}))
      complain("a ready or response valid is unknown");

    // STABLE UNDER VALID AND NOT READY
    if (enable && r_waiting && aresetn === 1'b1) begin
      if (s_axi_rvalid !== 1'b1)
        complain("rvalid fell before rready");
      else if (s_axi_rdata !== r_data_held || s_axi_rresp !== r_resp_held)
        complain($sformatf("R changed under rvalid: %h/%0d then %h/%0d",
                           r_data_held, r_resp_held, s_axi_rdata, s_axi_rresp));
    end
    if (enable && b_waiting && aresetn === 1'b1) begin
      if (s_axi_bvalid !== 1'b1)
        complain("bvalid fell before bready");
      else if (s_axi_bresp !== b_resp_held)
        complain("bresp changed under bvalid");
    end
    if (enable && ar_waiting && aresetn === 1'b1 &&
        (s_axi_arvalid !== 1'b1 || s_axi_araddr !== ar_address_held))
      complain("the bench dropped or changed an AR before arready");
    if (enable && aw_waiting && aresetn === 1'b1 &&
        (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== aw_address_held))
      complain("the bench dropped or changed an AW before awready");
    if (enable && w_waiting && aresetn === 1'b1 &&
        (s_axi_wvalid !== 1'b1 || s_axi_wdata !== w_data_held || s_axi_wstrb !== w_strobe_held))
      complain("the bench dropped or changed a W before wready");
    if (enable && aresetn === 1'b0 && (s_axi_arvalid || s_axi_awvalid || s_axi_wvalid))
      complain("the bench drives a valid during aresetn");
    if (enable && s_axi_rvalid === 1'b1 && (s_axi_rresp === 2'b01 || s_axi_rresp === 2'b11 || $isunknown(s_axi_rresp)))
      complain($sformatf("rresp %b is neither OKAY nor SLVERR", s_axi_rresp));
    if (enable && s_axi_bvalid === 1'b1 && (s_axi_bresp === 2'b01 || s_axi_bresp === 2'b11 || $isunknown(s_axi_bresp)))
      complain($sformatf("bresp %b is neither OKAY nor SLVERR", s_axi_bresp));

    // HANDSHAKES AT THE COMING EDGE
    ar_fire = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_fire = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    aw_fire = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_fire = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_fire = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;

    if (aresetn !== 1'b1) begin
      // An AXI reset that meets the reload after a core reset restarts it and can delay the timer.
      axi_low_edge = edge_number;
      if (edge_number < timer_from && edge_number + RELOAD_PASS > timer_from) begin
        timer_from = edge_number + RELOAD_PASS;
      end
      opening_armed = 1'b0;
      opening_offered = 1'b0;
      read_open.delete();
      aw_edge.delete();
      w_edge.delete();
      aw_taken = 0;
      w_taken = 0;
      b_taken = 0;
      read_late_told = 1'b0;
      write_late_told = 1'b0;
      read_age = 0;
      write_age = 0;
      axi_up = 0;
      axi_reset_before = 1'b1;
      r_waiting = 1'b0;
      b_waiting = 1'b0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      return;
    end
    axi_reset_before = 1'b0;

    // OPENING EDGE
    // With the timer running and rst_n high, a valid held into edge OPENING - 1 is taken on
    // edge OPENING exactly.
    if (axi_up == 0) begin
      opening_armed = rst_n === 1'b1 && low_run == 0 && edge_number >= timer_from;
    end
    if (axi_up == OPENING - 1) begin
      opening_offered = opening_armed &&
                        (s_axi_arvalid === 1'b1 || (s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1));
    end
    if (axi_up == OPENING && opening_offered && opening_armed) begin
      if (ar_fire || (aw_fire && w_fire)) begin
        openings++;
      end else if (enable) begin
        complain($sformatf("a transfer offered on aclk edge %0d after aresetn rose was not taken on edge %0d",
                           OPENING - 1, OPENING));
      end
    end

    axi_up++;

    // one R for each AR, in order and in time
    if (r_fire) begin
      if (read_open.size() == 0) begin
        if (enable)
          complain("R without an outstanding AR");
      end else begin
        void'(read_open.pop_front());
        read_late_told = 1'b0;
        read_age = 0;
      end
    end
    if (read_open.size() != 0 && s_axi_rready === 1'b1) begin
      read_age++;
    end
    if (enable && read_open.size() != 0 && !read_late_told && read_age > RESPONSE_BOUND) begin
      complain($sformatf("no R within %0d aclk cycles of the AR at clk edge %0d", RESPONSE_BOUND, read_open[0]));
      read_late_told = 1'b1;
    end

    if (ar_fire) begin
      read_open.push_back(edge_number);
    end

    // one B for each completed AW and W
    if (b_fire) begin
      if (b_taken >= aw_taken || b_taken >= w_taken) begin
        if (enable)
          complain("B without a completed AW and W");
      end else begin
        b_taken++;
        void'(aw_edge.pop_front());
        void'(w_edge.pop_front());
        write_late_told = 1'b0;
        write_age = 0;
      end
    end
    if (aw_fire) begin
      aw_taken++;
      aw_edge.push_back(edge_number);
    end
    if (w_fire) begin
      w_taken++;
      w_edge.push_back(edge_number);
    end
    if (aw_edge.size() != 0 && w_edge.size() != 0 && s_axi_bready === 1'b1) begin
      write_age++;
    end
    if (enable && aw_edge.size() != 0 && w_edge.size() != 0 && !write_late_told && write_age > RESPONSE_BOUND) begin
      complain($sformatf("no B within %0d aclk cycles of a write", RESPONSE_BOUND));
      write_late_told = 1'b1;
    end

    // one transfer at a time
    writes_before = aw_taken - (aw_fire ? 1 : 0);
    if (w_taken - (w_fire ? 1 : 0) < writes_before) begin
      writes_before = w_taken - (w_fire ? 1 : 0);
    end
    if (enable && (ar_fire || aw_fire || w_fire) &&
        (read_open.size() > (ar_fire ? 1 : 0) || writes_before > b_taken))
      complain("a transfer was accepted before the previous one's response");

    r_waiting = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    r_data_held = s_axi_rdata;
    r_resp_held = s_axi_rresp;
    b_waiting = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    b_resp_held = s_axi_bresp;
    ar_waiting = s_axi_arvalid === 1'b1 && s_axi_arready !== 1'b1;
    ar_address_held = s_axi_araddr;
    aw_waiting = s_axi_awvalid === 1'b1 && s_axi_awready !== 1'b1;
    aw_address_held = s_axi_awaddr;
    w_waiting = s_axi_wvalid === 1'b1 && s_axi_wready !== 1'b1;
    w_data_held = s_axi_wdata;
    w_strobe_held = s_axi_wstrb;
  endtask

endmodule
