// AXI4-Lite register block and head of the configuration bus requests.
module hhd_axi_regs
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,          // core reset port
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE SIDE, CLK REGISTERS
  input  logic        core_reset_n,   // west end reset register
  input  logic        answer_valid,   // READ_DATA at the west end, one clk cycle
  input  logic [3:0]  answer_tag,
  input  logic [31:0] answer_data,
  input  logic        answer_error,
  input  logic        reload_needed,
  input  logic        sweep_done,
  input  logic        running,
  input  logic [31:0] headers,
  input  logic [31:0] windows,
  input  logic [3:0]  status,

  // CONFIGURATION REQUEST, ACLK REGISTERS
  output logic        shared_edge,
  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_tag,
  output logic        request_last    // last live write of a reload
);

  localparam int REGISTERS = 30;

  // RESETS
  // The block stays in reset one aclk cycle after aresetn rises, so that the phase bit has
  // seen the toggle start before the first request.
  logic aresetn_seen;
  logic axi_reset;

  always_ff @(posedge aclk) begin
    aresetn_seen <= aresetn;
  end

  assign axi_reset = !aresetn || !aresetn_seen;

  // PHASE
  hhd_clk_phase u_phase (
    .clk         (clk),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .shared_edge (shared_edge)
  );

  // HELD CORE EVENTS
  // Each is held in a clk register until a shared edge has passed, so that aclk sees a
  // one-cycle event on either phase.
  logic        core_reset_held;
  logic        answer_held;
  logic [3:0]  answer_held_tag;
  logic [31:0] answer_held_data;
  logic        answer_held_error;

  always_ff @(posedge clk) begin
    core_reset_held <= !rst_n || (core_reset_held && !shared_edge);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      answer_held <= 1'b0;
    end else if (answer_valid) begin
      answer_held <= 1'b1;
    end else if (shared_edge) begin
      answer_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      answer_held_tag <= answer_tag;
      answer_held_data <= answer_data;
      answer_held_error <= answer_error;
    end
  end

  // SLAVE
  logic [9:0]  address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_access;
  logic        write_error;
  logic        read_access;
  logic        read_first;
  logic        read_ready;
  logic        read_error;
  logic [31:0] read_data;
  logic        quiet;
  logic        accept;
  logic        reload_start;
  logic        reload_active;

  assign accept = !core_reset_held && running && !reload_active && !reload_start;

  hhd_axi_slave u_slave (
    .aclk          (aclk),
    .reset         (axi_reset),
    .accept        (accept),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .address       (address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_access  (write_access),
    .write_error   (write_error),
    .read_access   (read_access),
    .read_first    (read_first),
    .read_ready    (read_ready),
    .read_error    (read_error),
    .read_data     (read_data),
    .quiet         (quiet)
  );

  // RELOAD
  logic       reload_live;
  logic [4:0] reload_index;
  logic       reload_last;

  hhd_reload u_reload (
    .aclk            (aclk),
    .reset           (axi_reset),
    .core_reset_seen (core_reset_held),
    .reload_needed   (reload_needed),
    .sweep_done      (sweep_done),
    .idle            (quiet && !request_valid),
    .start           (reload_start),
    .active          (reload_active),
    .live            (reload_live),
    .index           (reload_index),
    .last            (reload_last)
  );

  // REGISTER FILE
  // Index 0 is WINDOW_LENGTH, 1 to 4 the seed words and 5 to 29 the thresholds.
  function automatic logic [9:0] address_of(input logic [4:0] index);
    logic [9:0] word;
    if (index == 5'd0) begin
      word = REG_WINDOW_LENGTH;
    end else if (index < 5'd5) begin
      word = REG_SEED0_LO + 10'(index) - 10'd1;
    end else begin
      word = REG_THRESHOLD + 10'(index) - 10'd5;
    end
    return word;
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    logic [31:0] value;
    case (index)
      0: value = WINDOW_LENGTH_RESET;
      1: value = SEED0_RESET[31:0];
      2: value = SEED0_RESET[63:32];
      3: value = SEED1_RESET[31:0];
      4: value = SEED1_RESET[63:32];
      default: value = THRESHOLD_RESET;
    endcase
    return value;
  endfunction

  logic        setting_hit;
  logic [4:0]  setting_index;
  logic [4:0]  select_index;
  logic [31:0] settings [REGISTERS];
  logic [31:0] selected;
  logic [31:0] strobe_mask;
  logic [31:0] merged;

  always_comb begin
    setting_hit = 1'b0;
    setting_index = '0;
    if (address == REG_WINDOW_LENGTH) begin
      setting_hit = 1'b1;
    end else if (address >= REG_SEED0_LO && address <= REG_SEED1_HI) begin
      setting_hit = 1'b1;
      setting_index = 5'(address - REG_SEED0_LO) + 5'd1;
    end else if (address >= REG_THRESHOLD && address < REG_THRESHOLD + 10'(NODES + 1)) begin
      setting_hit = 1'b1;
      setting_index = 5'(address - REG_THRESHOLD) + 5'd5;
    end
  end

  assign select_index = reload_active ? reload_index : setting_index;

  always_comb begin
    selected = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      if (select_index == 5'(i)) begin
        selected = settings[i];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[b*8 +: 8] = {8{write_strobe[b]}};
  end

  assign merged = (selected & ~strobe_mask) | (write_data & strobe_mask);
  assign write_error = !setting_hit || (setting_index == 5'd0 && merged < 32'(MIN_WINDOW));

  // Each register has its own clock gate, open for a write to it and during reset.
  for (genvar i = 0; i < REGISTERS; i++) begin : g_setting
    logic        load;
    logic        register_clock;
    logic [31:0] value;

    assign load = axi_reset || (write_access && !write_error && setting_index == 5'(i));

    hhd_clock_gate u_gate (
      .clk       (aclk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (register_clock)
    );

    always_ff @(posedge register_clock) begin
      if (axi_reset) begin
        value <= reset_value(i);
      end else begin
        value <= merged;
      end
    end

    assign settings[i] = value;
  end

  // LOCAL READS
  // 0x000 to 0x1FF are read here, 0x200 to 0x3FF go round the row, the rest is an error.
  logic        remote;
  logic        local_error;
  logic [31:0] local_data;

  assign remote = address[9:7] == 3'b001;

  always_comb begin
    local_error = 1'b0;
    local_data = '0;
    if (address == REG_ID) begin
      local_data = ID_VALUE;
    end else if (setting_hit) begin
      local_data = selected;
    end else if (address == REG_HEADERS) begin
      local_data = headers;
    end else if (address == REG_WINDOWS) begin
      local_data = windows;
    end else if (address == REG_STATUS) begin
      local_data = 32'(status);
    end else begin
      local_error = 1'b1;
    end
  end

  // REMOTE READS
  // The tag survives an AXI reset, so an answer to a read cut off by it can't match the
  // next read. A core reset empties the row and clears the tag.
  logic [3:0] read_tag;
  logic       read_issue;
  logic       answer_match;

  assign read_issue = read_first && remote && !core_reset_held;
  assign answer_match = answer_held && answer_held_tag == read_tag;

  always_ff @(posedge aclk) begin
    if (core_reset_held) begin
      read_tag <= '0;
    end else if (read_issue) begin
      read_tag <= read_tag + 1'b1;
    end
  end

  assign read_ready = read_access && (!remote || core_reset_held || (!read_first && answer_match));
  assign read_error = remote ? (core_reset_held || answer_held_error) : local_error;
  assign read_data = remote ? (core_reset_held ? '0 : answer_held_data) : local_data;

  // CONFIGURATION REQUEST
  // A request is held for exactly one aclk cycle, and the west end takes it on the shared
  // edge that ends it.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= (reload_active && !core_reset_held) || (write_access && !write_error) || read_issue;
    end
  end

  always_ff @(posedge aclk) begin
    if (reload_active) begin
      request_op <= reload_live ? CFG_WRITE_LIVE : CFG_WRITE;
      request_address <= address_of(reload_index);
      request_data <= selected;
      request_tag <= '0;
      request_last <= reload_live && reload_last;
    end else if (read_issue) begin
      request_op <= CFG_READ;
      request_address <= address;
      request_data <= '0;
      request_tag <= read_tag + 1'b1;
      request_last <= 1'b0;
    end else if (write_access) begin
      request_op <= CFG_WRITE;
      request_address <= address;
      request_data <= merged;
      request_tag <= '0;
      request_last <= 1'b0;
    end
  end

  // ONE BUS REQUEST PER TRANSFER
  always_ff @(posedge aclk) begin
    if (!axi_reset) begin
      one_request: assert (!(write_access && read_issue) && !(reload_active && (write_access || read_access)));
    end
  end

endmodule
