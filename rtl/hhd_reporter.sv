// Reporter at the east end of the row: report walk, heavy set and record stream.
module hhd_reporter
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in_n,
  input  logic        hdr_window,

  // CONFIGURATION TAIL
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic [3:0]  cfg_tag,

  // ANSWER TAIL
  input  logic        ans_valid,
  input  logic [31:0] ans_src,
  input  logic [31:0] ans_dst,
  input  logic [31:0] ans_estimate,
  input  logic [31:0] ans_threshold,
  input  logic        ans_found,
  input  logic        ans_rd_valid,
  input  logic [3:0]  ans_rd_tag,
  input  logic [31:0] ans_rd_data,

  // QUERY HEAD
  output logic        qry_valid,
  output logic [2:0]  qry_op,
  output logic [4:0]  qry_node,
  output logic [4:0]  qry_entry,
  output logic        qry_bank,
  output logic [31:0] qry_src,
  output logic [31:0] qry_dst,
  output logic [31:0] qry_estimate,
  output logic [31:0] qry_count,
  output logic [3:0]  qry_tag,
  output logic        qry_error,

  // RECORDS
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_src,
  output logic [31:0] rpt_dst,
  output logic [2:0]  rpt_src_level,
  output logic [2:0]  rpt_dst_level,
  output logic [31:0] rpt_count,
  output logic        rpt_last,
  output logic        rpt_empty,
  output logic        rpt_overflow,
  output logic        rpt_overrun,
  output logic        rpt_saturated
);

  // INPUT REGISTERS
  logic        rst_n;
  logic        window;
  logic        cfg_valid_q;
  logic [1:0]  cfg_op_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic [3:0]  cfg_tag_q;
  logic        ans_valid_q;
  logic [31:0] ans_src_q;
  logic [31:0] ans_dst_q;
  logic [31:0] ans_estimate_q;
  logic [31:0] ans_threshold_q;
  logic        ans_found_q;
  logic        ans_rd_valid_q;
  logic [3:0]  ans_rd_tag_q;
  logic [31:0] ans_rd_data_q;

  // QUEUE
  logic        cand_push;
  logic [4:0]  cand_node;
  logic [4:0]  cand_entry;
  logic        cand_pop;
  logic [2:0]  queue_space;
  logic        head_valid;
  logic [4:0]  head_node;
  logic [4:0]  head_entry;
  logic [31:0] head_src;
  logic [31:0] head_dst;
  logic [2:0]  head_src_level;
  logic [2:0]  head_dst_level;
  logic [31:0] head_estimate;
  logic [31:0] head_threshold;

  // WALK
  logic [31:0] window_length;
  logic        walk_start;
  logic        walk_done;
  logic        walk_abort;
  logic        walk_lost;
  logic        report_start;
  logic        report_busy;
  logic        read_valid;
  logic [3:0]  read_tag;
  logic [31:0] read_data;
  logic        read_error;

  // DISCOUNT
  logic             discount_idle;
  logic             bound_request;
  logic [4:0]       bound_node;
  logic             bound_grant;
  logic             bound_answer;
  logic             write_request;
  logic             write_grant;
  logic [HEAVY-1:0] cover_set;
  logic [HEAVY-1:0] holders;
  logic             probe;
  logic [31:0]      bound_src;
  logic [31:0]      bound_dst;
  logic [2:0]       bound_src_level;
  logic [2:0]       bound_dst_level;
  logic [3:0]       discount_key_index;
  logic [3:0]       discount_value_index;
  logic             join_set;
  logic [31:0]      cand_count;
  logic             cand_saturated;

  // HEAVY SET
  logic [HEAVY-1:0] member_valid;
  logic             overflow;
  logic [HEAVY-1:0] member_saturated;
  logic             record_reading;
  logic [3:0]       record_index;
  logic [3:0]       key_index;
  logic [3:0]       value_index;
  logic [31:0]      read_src;
  logic [2:0]       read_src_level;
  logic [31:0]      read_dst;
  logic [2:0]       read_dst_level;
  logic [31:0]      read_estimate;
  logic [31:0]      read_count;
  logic             record_sent;

  // The walk and the record stream never use the heavy set together.
  assign key_index = record_reading ? record_index : discount_key_index;
  assign value_index = record_reading ? record_index : discount_value_index;

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
    window <= hdr_window;
    cfg_op_q <= cfg_op;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cfg_tag_q <= cfg_tag;
    ans_src_q <= ans_src;
    ans_dst_q <= ans_dst;
    ans_estimate_q <= ans_estimate;
    ans_threshold_q <= ans_threshold;
    ans_found_q <= ans_found;
    ans_rd_tag_q <= ans_rd_tag;
    ans_rd_data_q <= ans_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      ans_valid_q <= 1'b0;
      ans_rd_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      ans_valid_q <= ans_valid;
      ans_rd_valid_q <= ans_rd_valid;
    end
  end

  hhd_reporter_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid_q),
    .cfg_op         (cfg_op_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_data       (cfg_data_q),
    .cfg_tag        (cfg_tag_q),
    .ans_rd_valid   (ans_rd_valid_q),
    .ans_rd_tag     (ans_rd_tag_q),
    .ans_rd_data    (ans_rd_data_q),
    .window_length  (window_length),
    .walk_done      (walk_done),
    .walk_overrun   (walk_abort || walk_lost),
    .heavy_overflow (report_start && overflow),
    .record_sent    (record_sent),
    .read_valid     (read_valid),
    .read_tag       (read_tag),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  hhd_walk u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .window         (window),
    .window_length  (window_length),
    .report_busy    (report_busy),
    .ans_valid      (ans_valid_q),
    .ans_found      (ans_found_q),
    .cand_push      (cand_push),
    .cand_node      (cand_node),
    .cand_entry     (cand_entry),
    .queue_space    (queue_space),
    .queue_empty    (!head_valid),
    .bound_answer   (bound_answer),
    .discount_idle  (discount_idle),
    .bound_request  (bound_request),
    .bound_node     (bound_node),
    .bound_src      (bound_src),
    .bound_dst      (bound_dst),
    .bound_grant    (bound_grant),
    .write_request  (write_request),
    .write_node     (head_node),
    .write_entry    (head_entry),
    .write_src      (head_src),
    .write_dst      (head_dst),
    .write_estimate (head_estimate),
    .write_count    (cand_count),
    .write_grant    (write_grant),
    .read_valid     (read_valid),
    .read_tag       (read_tag),
    .read_data      (read_data),
    .read_error     (read_error),
    .walk_start     (walk_start),
    .walk_done      (walk_done),
    .walk_abort     (walk_abort),
    .walk_lost      (walk_lost),
    .report_start   (report_start),
    .qry_valid      (qry_valid),
    .qry_op         (qry_op),
    .qry_node       (qry_node),
    .qry_entry      (qry_entry),
    .qry_bank       (qry_bank),
    .qry_src        (qry_src),
    .qry_dst        (qry_dst),
    .qry_estimate   (qry_estimate),
    .qry_count      (qry_count),
    .qry_tag        (qry_tag),
    .qry_error      (qry_error)
  );

  hhd_candidate_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (walk_abort),
    .push           (cand_push),
    .push_node      (cand_node),
    .push_entry     (cand_entry),
    .push_src       (ans_src_q),
    .push_dst       (ans_dst_q),
    .push_estimate  (ans_estimate_q),
    .push_threshold (ans_threshold_q),
    .pop            (cand_pop),
    .space          (queue_space),
    .head_valid     (head_valid),
    .head_node      (head_node),
    .head_entry     (head_entry),
    .head_src       (head_src),
    .head_dst       (head_dst),
    .head_src_level (head_src_level),
    .head_dst_level (head_dst_level),
    .head_estimate  (head_estimate),
    .head_threshold (head_threshold)
  );

  hhd_discount u_discount (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (walk_abort),
    .cand_valid      (head_valid),
    .cand_node       (head_node),
    .cand_estimate   (head_estimate),
    .cand_threshold  (head_threshold),
    .cand_pop        (cand_pop),
    .cover_set       (cover_set),
    .holders         (holders),
    .member_src      (read_src),
    .member_dst      (read_dst),
    .member_src_level (read_src_level),
    .member_dst_level (read_dst_level),
    .member_estimate (read_estimate),
    .key_index       (discount_key_index),
    .value_index     (discount_value_index),
    .probe           (probe),
    .bound_src       (bound_src),
    .bound_dst       (bound_dst),
    .bound_src_level (bound_src_level),
    .bound_dst_level (bound_dst_level),
    .join_set        (join_set),
    .count           (cand_count),
    .saturated       (cand_saturated),
    .bound_request   (bound_request),
    .bound_node      (bound_node),
    .bound_grant     (bound_grant),
    .bound_answer    (bound_answer),
    .bound_estimate  (ans_estimate_q),
    .write_request   (write_request),
    .write_grant     (write_grant),
    .idle            (discount_idle)
  );

  hhd_heavy_set u_heavy (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .clear           (walk_start),
    .cand_src        (head_src),
    .cand_dst        (head_dst),
    .cand_src_level  (head_src_level),
    .cand_dst_level  (head_dst_level),
    .cand_estimate   (head_estimate),
    .cand_count      (cand_count),
    .cand_saturated  (cand_saturated),
    .join_set        (join_set),
    .valid           (member_valid),
    .overflow        (overflow),
    .saturated       (member_saturated),
    .cover_set       (cover_set),
    .probe           (probe),
    .probe_src       (bound_src),
    .probe_dst       (bound_dst),
    .probe_src_level (bound_src_level),
    .probe_dst_level (bound_dst_level),
    .holders         (holders),
    .key_index       (key_index),
    .value_index     (value_index),
    .read_src        (read_src),
    .read_src_level  (read_src_level),
    .read_dst        (read_dst),
    .read_dst_level  (read_dst_level),
    .read_estimate   (read_estimate),
    .read_count      (read_count)
  );

  // The record stream also takes the reset input unregistered, so that rpt_valid is already low
  // in the first cycle of the reset.
  hhd_record_out u_records (
    .clk              (clk),
    .rst_n            (rst_n && rst_in_n),
    .report_start     (report_start),
    .report_overrun   (walk_abort),
    .report_overflow  (overflow),
    .walk_lost        (walk_lost),
    .report_busy      (report_busy),
    .reading          (record_reading),
    .record_sent      (record_sent),
    .member_valid     (member_valid),
    .member_saturated (member_saturated),
    .member_index     (record_index),
    .member_src       (read_src),
    .member_dst       (read_dst),
    .member_src_level (read_src_level),
    .member_dst_level (read_dst_level),
    .member_count     (read_count),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_src          (rpt_src),
    .rpt_dst          (rpt_dst),
    .rpt_src_level    (rpt_src_level),
    .rpt_dst_level    (rpt_dst_level),
    .rpt_count        (rpt_count),
    .rpt_last         (rpt_last),
    .rpt_empty        (rpt_empty),
    .rpt_overflow     (rpt_overflow),
    .rpt_overrun      (rpt_overrun),
    .rpt_saturated    (rpt_saturated)
  );

endmodule
