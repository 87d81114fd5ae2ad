// West end of the row: header input, window timer, root node and the core side of reset.
module hhd_west
  import hhd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // HEADER PORT
  input  logic                  hdr_valid,
  input  logic [31:0]           hdr_src,
  input  logic [31:0]           hdr_dst,
  input  logic [LEN_BITS-1:0]   hdr_len,

  // SLICE 0
  output logic                  rst_out_n,
  output logic                  hdr_out_valid,
  output logic [31:0]           hdr_out_src,
  output logic [31:0]           hdr_out_dst,
  output logic [LEN_BITS-1:0]   hdr_out_len,
  output logic                  hdr_out_window,
  output logic                  cfg_out_valid,
  output logic [1:0]            cfg_out_op,
  output logic [9:0]            cfg_out_addr,
  output logic [31:0]           cfg_out_data,
  output logic [3:0]            cfg_out_tag,
  output logic                  ans_out_valid,
  output logic [31:0]           ans_out_src,
  output logic [31:0]           ans_out_dst,
  output logic [COUNT_BITS-1:0] ans_out_estimate,
  output logic [COUNT_BITS-1:0] ans_out_threshold,
  output logic                  ans_out_found,
  output logic                  ans_out_rd_valid,
  output logic [3:0]            ans_out_rd_tag,
  output logic [31:0]           ans_out_rd_data,
  input  logic                  qry_in_valid,
  input  logic [2:0]            qry_in_op,
  input  logic [4:0]            qry_in_node,
  input  logic                  qry_in_bank,
  input  logic [31:0]           qry_in_estimate,
  input  logic [3:0]            qry_in_tag,
  input  logic                  qry_in_error,

  // AXI BLOCK
  input  logic                  shared_edge,
  input  logic                  request_valid,
  input  logic [1:0]            request_op,
  input  logic [9:0]            request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_tag,
  input  logic                  request_last,
  output logic                  answer_valid,
  output logic [3:0]            answer_tag,
  output logic [31:0]           answer_data,
  output logic                  answer_error,
  output logic                  reload_needed,
  output logic                  sweep_done,
  output logic                  running,
  output logic [31:0]           headers,
  output logic [31:0]           windows,
  output logic [3:0]            status
);

  // The first counted header is taken START edges after the reset ends. Sweep and reload
  // normally finish well before, and the fixed figure makes the start exact.
  localparam int START = 256;
  localparam int SWEEP_END = SWEEP_CYCLES + 24;
  localparam int SETTLE = SLICES + 2;

  // RESET CHAIN HEAD
  logic reset;

  always_ff @(posedge clk) begin
    rst_out_n <= rst_n;
  end

  assign reset = !rst_out_n;

  // START SEQUENCE
  logic [7:0] start_count;            // edges since the reset ended, held at 255
  logic [3:0] settle_count;           // edges until the last live write has passed slice 5
  logic       take;
  logic       last_write;

  assign take = request_valid && shared_edge && sweep_done;
  assign last_write = take && request_op == CFG_WRITE_LIVE && request_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_count <= '0;
      sweep_done <= 1'b0;
      reload_needed <= 1'b1;
      settle_count <= '0;
      running <= 1'b0;
    end else begin
      if (start_count != 8'hFF) begin
        start_count <= start_count + 1'b1;
      end
      if (start_count == 8'(SWEEP_END)) begin
        sweep_done <= 1'b1;
      end
      if (last_write) begin
        reload_needed <= 1'b0;
        settle_count <= 4'(SETTLE);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      if (!reload_needed && settle_count == '0 && start_count >= 8'(START - 2)) begin
        running <= 1'b1;
      end
    end
  end

  // HEADER INPUT REGISTER
  // The discard gate is the only logic on the port path.
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_out_valid <= 1'b0;
    end else begin
      hdr_out_valid <= hdr_valid && running;
    end
  end

  always_ff @(posedge clk) begin
    hdr_out_src <= hdr_src;
    hdr_out_dst <= hdr_dst;
    hdr_out_len <= hdr_len;
  end

  // WINDOW TIMER
  logic window_begin;
  logic boundary;
  logic counting;
  logic length_write;
  logic threshold_write;
  logic write_live;

  assign write_live = request_op == CFG_WRITE_LIVE;
  assign length_write = take && request_op != CFG_READ && request_address == REG_WINDOW_LENGTH;
  assign threshold_write = take && request_op != CFG_READ && request_address == REG_THRESHOLD + 10'(ROOT_NODE);

  hhd_window_timer u_timer (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (running),
    .length_write (length_write),
    .length_live  (write_live),
    .length_data  (request_data),
    .window       (hdr_out_window),
    .window_begin (window_begin),
    .boundary     (boundary),
    .counting     (counting)
  );

  // CONFIGURATION BUS HEAD
  // A request leaves in step with the header taken on the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_out_op <= request_op;
      cfg_out_addr <= request_address;
      cfg_out_data <= request_data;
      cfg_out_tag <= request_tag;
    end
  end

  // QUERY BUS TAIL
  logic                  query_valid;
  logic [2:0]            query_op;
  logic [4:0]            query_node;
  logic                  query_bank;
  logic [31:0]           query_data;
  logic [3:0]            query_tag;
  logic                  query_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= qry_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_op <= qry_in_op;
    query_node <= qry_in_node;
    query_bank <= qry_in_bank;
    query_data <= qry_in_estimate;
    query_tag <= qry_in_tag;
    query_error <= qry_in_error;
  end

  assign answer_valid = query_valid && query_op == QRY_READ_DATA;
  assign answer_tag = query_tag;
  assign answer_data = query_data;
  assign answer_error = query_error;

  // ROOT NODE
  hhd_root_counter u_root (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .count_valid      (hdr_out_valid),
    .count_window     (hdr_out_window),
    .count_length     (hdr_out_len),
    .boundary         (boundary),
    .window           (hdr_out_window),
    .threshold_write  (threshold_write),
    .threshold_live   (write_live),
    .threshold_data   (request_data),
    .estimate         (query_valid && query_op == QRY_ESTIMATE && query_node == 5'(ROOT_NODE)),
    .clear            (query_valid && query_op == QRY_CLEAR),
    .bank             (query_bank),
    .answer_valid     (ans_out_valid),
    .answer_estimate  (ans_out_estimate),
    .answer_threshold (ans_out_threshold)
  );

  // The root key is masked to nothing, and register reads are never answered here.
  assign ans_out_src = '0;
  assign ans_out_dst = '0;
  assign ans_out_found = 1'b1;
  assign ans_out_rd_valid = 1'b0;
  assign ans_out_rd_tag = '0;
  assign ans_out_rd_data = '0;

  // COUNTERS AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      headers <= '0;
      windows <= '0;
    end else begin
      if (hdr_out_valid) begin
        headers <= headers + 1'b1;
      end
      if (window_begin) begin
        windows <= windows + 1'b1;
      end
    end
  end

  assign status = {running, hdr_out_window, reload_needed, !running};

  // CHECKS
  // The checks also need the core reset port released, because the reset register starts at a
  // random value after power-up.
  always_ff @(posedge clk) begin
    if (!reset && rst_n && hdr_out_valid) begin
      counted_after_start: assert (counting);
    end
    if (!reset && rst_n && cfg_out_valid) begin
      one_bus_request: assert (!take);
    end
  end

endmodule
