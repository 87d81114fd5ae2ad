// Window boundaries, walk order, answer slots and the head of the query bus.
module hhd_walk
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window,             // parity on slice 5's header output, registered
  input  logic [31:0] window_length,      // pending copy, which the next window runs with
  input  logic        report_busy,

  // ANSWERS
  input  logic        ans_valid,
  input  logic        ans_found,
  output logic        cand_push,
  output logic [4:0]  cand_node,
  output logic [4:0]  cand_entry,
  input  logic [2:0]  queue_space,
  input  logic        queue_empty,
  output logic        bound_answer,

  // DISCOUNT
  input  logic        discount_idle,
  input  logic        bound_request,
  input  logic [4:0]  bound_node,
  input  logic [31:0] bound_src,
  input  logic [31:0] bound_dst,
  output logic        bound_grant,
  input  logic        write_request,
  input  logic [4:0]  write_node,
  input  logic [4:0]  write_entry,
  input  logic [31:0] write_src,
  input  logic [31:0] write_dst,
  input  logic [31:0] write_estimate,
  input  logic [31:0] write_count,
  output logic        write_grant,

  // REGISTER READ DATA
  input  logic        read_valid,
  input  logic [3:0]  read_tag,
  input  logic [31:0] read_data,
  input  logic        read_error,

  // WALK EVENTS
  output logic        walk_start,
  output logic        walk_done,          // finished before the deadline
  output logic        walk_abort,         // cut short by the deadline
  output logic        walk_lost,          // never started
  output logic        report_start,

  // QUERY BUS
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
  output logic        qry_error
);

  // An answer reaches the answer input register 3 + QLAT + 2 * (5 - k) cycles after the cycle in
  // which its query is granted, for an owner at position k (the west end is -1).
  localparam int SLOTS = 3 + QLAT + 2 * SLICES + 1;
  localparam logic [4:0] NODES_DONE = 5'(ROOT_NODE + 1);
  localparam logic [4:0] LAST_ENTRY = 5'(ENTRIES - 1);

  function automatic logic [4:0] answer_delay(input logic [4:0] node);
    logic [4:0] delay;
    if (node == 5'(ROOT_NODE)) begin
      delay = 5'(3 + QLAT + 2 * SLICES);
    end else begin
      delay = 5'(3 + QLAT + 2 * (SLICES - 1)) - {1'b0, node[4:2], 1'b0};
    end
    return delay;
  endfunction

  // WINDOW STATE
  logic        window_seen;
  logic        boundary;
  logic        walk_due;
  logic        walking;
  logic        armed;
  logic [4:0]  drain_count;
  logic [15:0] deadline_high;
  logic [15:0] deadline_low;
  logic        deadline_borrow;
  logic        deadline;
  logic        walk_finish;
  logic        clear_pending;
  logic        cleared;
  logic        walk_bank;          // parity of the window being walked

  // READ ISSUE
  logic [4:0]  read_node;
  logic [4:0]  read_entry;
  logic [2:0]  inflight;
  logic        read_request;
  logic        node_end;

  // ANSWER SLOTS
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_bound;
  logic [4:0]       slot_node [SLOTS];
  logic [4:0]       slot_entry [SLOTS];
  logic [4:0]       read_delay;
  logic [4:0]       bound_delay;
  logic [SLOTS-1:0] read_slot;          // one-hot, the answer's slot at the grant
  logic [SLOTS-1:0] bound_slot;
  logic             read_slot_busy;
  logic             bound_slot_busy;
  logic             candidate_answer;

  // GRANTS
  logic        issue_open;
  logic        grant_read_data;
  logic        grant_clear;
  logic        grant_read;

  // BOUNDARY AND DEADLINE
  assign boundary = window != window_seen;
  assign deadline = armed && deadline_high == '0 && deadline_low == 16'(CLEAR_LEAD + 4) && !walk_finish;
  assign walk_finish = walking && read_node == NODES_DONE && inflight == '0 && queue_empty
                     && discount_idle;
  assign walk_start = walk_due && !walking && drain_count == '0 && !report_busy && !deadline;
  assign walk_done = walk_finish;
  assign walk_abort = deadline && walking;
  assign walk_lost = deadline && walk_due;
  assign report_start = walk_finish || walk_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_seen <= window;
      walk_due <= 1'b0;
      walking <= 1'b0;
      armed <= 1'b0;
      drain_count <= '0;
      clear_pending <= 1'b0;
      cleared <= 1'b0;
    end else begin
      window_seen <= window;

      if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end

      if (boundary) begin
        walk_due <= 1'b1;
        armed <= 1'b1;
        drain_count <= 5'(DRAIN - 1);
      end

      if (walk_start) begin
        walk_due <= 1'b0;
        walking <= 1'b1;
        cleared <= 1'b0;
      end

      if (walk_finish || deadline) begin
        walking <= 1'b0;
        walk_due <= 1'b0;
        armed <= 1'b0;
        clear_pending <= 1'b1;
      end

      if (grant_clear) begin
        clear_pending <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // The count runs down from the new window's length and stops four cycles short of the lead
  // (input register, boundary, grant and a register read that may take the bus first), so the
  // clear is on the query bus at least CLEAR_LEAD - 1 cycles before the window ends here.
  // The upper half takes the borrow a cycle late, to keep the carry chain short. It is then one
  // too high for a cycle while the lower half reads 0xFFFF, which never meets the compare.
  always_ff @(posedge clk) begin
    if (boundary) begin
      deadline_high <= window_length[31:16];
      deadline_low <= window_length[15:0];
      deadline_borrow <= 1'b0;
      walk_bank <= window_seen;
    end else if (armed) begin
      deadline_low <= deadline_low - 1'b1;
      deadline_borrow <= deadline_low == '0;
      deadline_high <= deadline_high - {15'd0, deadline_borrow};
    end
  end

  // READ ISSUE
  // Entries are read in order and ahead of the discount, as far as the queue has room. Reads
  // past a node's last entry come back with found clear and are dropped.
  assign read_request = walking && read_node != NODES_DONE && {1'b0, inflight} < {1'b0, queue_space};
  assign read_delay = answer_delay(read_node);
  assign bound_delay = answer_delay(bound_node);
  assign read_slot = SLOTS'(1) << read_delay;
  assign bound_slot = SLOTS'(1) << bound_delay;
  assign read_slot_busy = |(slot_busy & read_slot);
  assign bound_slot_busy = |(slot_busy & bound_slot);
  assign candidate_answer = slot_busy[0] && !slot_bound[0];
  assign node_end = candidate_answer && !ans_found && slot_node[0] == read_node && walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 3'(grant_read) - 3'(candidate_answer);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      read_node <= '0;
      read_entry <= '0;
    end else if (node_end) begin
      read_node <= read_node + 1'b1;
      read_entry <= '0;
    end else if (grant_read) begin
      if (read_node == 5'(ROOT_NODE)) begin
        read_node <= NODES_DONE;
      end else if (read_entry == LAST_ENTRY) begin
        read_node <= read_node + 1'b1;
        read_entry <= '0;
      end else begin
        read_entry <= read_entry + 1'b1;
      end
    end
  end

  assign cand_push = candidate_answer && ans_valid && ans_found && walking && !deadline;
  assign cand_node = slot_node[0];
  assign cand_entry = slot_entry[0];
  assign bound_answer = slot_busy[0] && slot_bound[0];

  // GRANTS
  // Register read data goes first, so that it waits at most one cycle. Walk queries stop at the
  // deadline, and the clear follows the last of them.
  assign issue_open = walking && !deadline;
  assign grant_read_data = read_valid;
  assign grant_clear = !read_valid && clear_pending;
  assign write_grant = !read_valid && !clear_pending && issue_open && write_request;
  assign bound_grant = !read_valid && !clear_pending && issue_open && !write_request
                     && bound_request && !bound_slot_busy;
  assign grant_read = !read_valid && !clear_pending && issue_open && !write_request && !bound_grant
                    && read_request && !read_slot_busy;

  // ANSWER SLOTS
  // Slots are selected by one-hot masks rather than by the delay as an index, so that no
  // index can pass the end of the 22 slots. Every delay is at least 5, so a grant's slot
  // never falls off the low end in the shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy | ({SLOTS{bound_grant}} & bound_slot) | ({SLOTS{grant_read}} & read_slot)) >> 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      slot_bound[i] <= slot_bound[i + 1];
      slot_node[i] <= slot_node[i + 1];
      slot_entry[i] <= slot_entry[i + 1];
      if (bound_grant && bound_slot[i + 1]) begin
        slot_bound[i] <= 1'b1;
      end
      if (grant_read && read_slot[i + 1]) begin
        slot_bound[i] <= 1'b0;
        slot_node[i] <= read_node;
        slot_entry[i] <= read_entry;
      end
    end
    slot_bound[SLOTS-1] <= 1'b0;
    slot_node[SLOTS-1] <= '0;
    slot_entry[SLOTS-1] <= '0;
  end

  // QUERY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qry_valid <= 1'b0;
      qry_op <= '0;
    end else begin
      qry_valid <= grant_read_data || grant_clear || write_grant || bound_grant || grant_read;
      qry_op <= ({3{grant_read_data}} & QRY_READ_DATA)
              | ({3{grant_clear}} & QRY_CLEAR)
              | ({3{write_grant}} & QRY_WRITE_BACK)
              | ({3{bound_grant}} & QRY_ESTIMATE)
              | ({3{grant_read && read_node != 5'(ROOT_NODE)}} & QRY_READ_ENTRY)
              | ({3{grant_read && read_node == 5'(ROOT_NODE)}} & QRY_ESTIMATE);
    end
  end

  always_ff @(posedge clk) begin
    qry_node <= ({5{write_grant}} & write_node)
              | ({5{bound_grant}} & bound_node)
              | ({5{grant_read}} & read_node);
    qry_entry <= ({5{write_grant}} & write_entry)
               | ({5{grant_read}} & read_entry);
    qry_bank <= (grant_clear || write_grant || bound_grant || grant_read) && walk_bank;
    qry_src <= ({32{write_grant}} & write_src)
             | ({32{bound_grant}} & bound_src);
    qry_dst <= ({32{write_grant}} & write_dst)
             | ({32{bound_grant}} & bound_dst);
    qry_estimate <= ({32{write_grant}} & write_estimate)
                  | ({32{grant_read_data}} & read_data);
    qry_count <= {32{write_grant}} & write_count;
    qry_tag <= {4{grant_read_data}} & read_tag;
    qry_error <= grant_read_data && read_error;
  end

  // CHECKS
  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(bound_grant && bound_slot_busy));
      assert (!(grant_read && read_slot_busy));
      assert (!(bound_grant && grant_read));
      assert (ans_valid == slot_busy[0]);
      assert (!(cleared && (write_grant || bound_grant || grant_read)));
      assert (!(grant_clear && walking));
      assert (!(boundary && armed));
      assert (!(walk_start && inflight != '0));
    end
  end

endmodule
