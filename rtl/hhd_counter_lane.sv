// One count-min row of one node: hash, both counter banks, forward and saturating add.
module hhd_counter_lane
  import hhd_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,

  // HEADER STAGE
  input  logic                  count_valid,
  input  logic                  count_window,
  input  logic [63:0]           count_key,
  input  logic [63:0]           count_seed,
  input  logic [LEN_BITS-1:0]   count_length,     // one stage after count_key

  // CLEAR
  input  logic [1:0]            clear,
  input  logic [WORD_BITS-1:0]  clear_address_a,
  input  logic [WORD_BITS-1:0]  clear_address_b,

  // QUERY READ
  input  logic                  query_read,
  input  logic                  query_bank,
  input  logic [INDEX_BITS-1:0] query_index,
  output logic [COUNT_BITS-1:0] query_value,      // one stage after query_read

  // COUNTER AFTER THE ADD
  output logic [INDEX_BITS-1:0] count_index,
  output logic [COUNT_BITS-1:0] count_value
);

  // HASH AND READ ADDRESS
  logic [INDEX_BITS-1:0] hash;
  logic [1:0]            count_read;

  assign hash = hash_index(count_key, count_seed);

  assign count_read[0] = count_valid && !count_window;
  assign count_read[1] = count_valid && count_window;

  // ADD STAGE REGISTERS
  logic                 update_valid;
  logic                 update_bank;
  logic                 update_half;
  logic [WORD_BITS-1:0] update_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= count_window;
    update_half <= hash[INDEX_BITS-1];
    update_word <= hash[WORD_BITS-1:0];
  end

  // FORWARD REGISTER
  logic                 forward_valid;
  logic                 forward_bank;
  logic [WORD_BITS-1:0] forward_word;
  logic [63:0]          forward_data;
  logic                 forward_hit;

  // The compare uses flops only, so the select settles long before the read data.
  assign forward_hit = forward_valid && forward_bank == update_bank && forward_word == update_word;

  // BASE VALUE
  logic [63:0]           read_data [2];
  logic [4:0]            pick;
  logic [COUNT_BITS-1:0] forward_half;
  logic [COUNT_BITS-1:0] forward_other;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] other;

  assign forward_half  = update_half ? forward_data[63:32] : forward_data[31:0];
  assign forward_other = update_half ? forward_data[31:0] : forward_data[63:32];

  assign pick[0] = !forward_hit && !update_bank && !update_half;
  assign pick[1] = !forward_hit && !update_bank && update_half;
  assign pick[2] = !forward_hit && update_bank && !update_half;
  assign pick[3] = !forward_hit && update_bank && update_half;
  assign pick[4] = forward_hit;

  // One AND-OR level selects bank, half and forward together.
  assign base = ({COUNT_BITS{pick[0]}} & read_data[0][31:0])
              | ({COUNT_BITS{pick[1]}} & read_data[0][63:32])
              | ({COUNT_BITS{pick[2]}} & read_data[1][31:0])
              | ({COUNT_BITS{pick[3]}} & read_data[1][63:32])
              | ({COUNT_BITS{pick[4]}} & forward_half);

  assign other = ({COUNT_BITS{pick[0]}} & read_data[0][63:32])
               | ({COUNT_BITS{pick[1]}} & read_data[0][31:0])
               | ({COUNT_BITS{pick[2]}} & read_data[1][63:32])
               | ({COUNT_BITS{pick[3]}} & read_data[1][31:0])
               | ({COUNT_BITS{pick[4]}} & forward_other);

  // SATURATING ADD
  logic [COUNT_BITS:0]   sum;
  logic [COUNT_BITS-1:0] updated;

  assign sum = {1'b0, base} + {{(COUNT_BITS + 1 - LEN_BITS){1'b0}}, count_length};
  assign updated = sum[COUNT_BITS-1:0] | {COUNT_BITS{sum[COUNT_BITS]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    forward_bank <= update_bank;
    forward_word <= update_word;
    forward_data <= update_half ? {updated, other} : {other, updated};
    count_index  <= {update_half, update_word};
    count_value  <= updated;
  end

  // BANKS
  logic [1:0]           read_enable;
  logic [WORD_BITS-1:0] read_address [2];
  logic [1:0]           write_enable;
  logic [WORD_BITS-1:0] write_address [2];
  logic [63:0]          write_data [2];
  logic [63:0]          write_mask [2];
  logic [63:0]          half_mask;

  assign half_mask = update_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [COUNT_BITS-1:0] write_value;

    // Counting has the read port whenever its header uses this bank.
    assign read_enable[b]  = count_read[b] || (query_read && query_bank == 1'(b));
    assign read_address[b] = count_read[b] ? hash[WORD_BITS-1:0] : query_index[WORD_BITS-1:0];

    // Both halves carry the new count and the mask picks one; a clear writes zero to both.
    assign write_enable[b]  = clear[b] || (update_valid && update_bank == 1'(b));
    assign write_address[b] = clear[b] ? (b == 0 ? clear_address_a : clear_address_b) : update_word;
    assign write_value      = updated & {COUNT_BITS{!clear[b]}};
    assign write_data[b]    = {write_value, write_value};
    assign write_mask[b]    = clear[b] ? {64{1'b1}} : half_mask;

    hhd_counter_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  // QUERY VALUE
  logic query_pending;
  logic query_bank_seen;
  logic query_half_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pending <= 1'b0;
    end else begin
      query_pending <= query_read;
    end
  end

  always_ff @(posedge clk) begin
    query_bank_seen <= query_bank;
    query_half_seen <= query_index[INDEX_BITS-1];
  end

  assign query_value = query_half_seen ? read_data[query_bank_seen][63:32] : read_data[query_bank_seen][31:0];

  // READ-WRITE CHECKS
  logic [1:0] read_conflict;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_conflict[b] <= read_enable[b] && write_enable[b] && read_address[b] == write_address[b];
    end
  end

  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(update_valid && !forward_hit && read_conflict[update_bank]));
      assert (!(query_pending && read_conflict[query_bank_seen]));
      assert (!(update_valid && clear[update_bank]));
    end
  end

endmodule
