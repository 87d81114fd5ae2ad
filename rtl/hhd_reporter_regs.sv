// Window length copy, reporter counters and answers to register reads at the east end.
module hhd_reporter_regs
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION TAIL
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic [3:0]  cfg_tag,
  input  logic        ans_rd_valid,
  input  logic [3:0]  ans_rd_tag,
  input  logic [31:0] ans_rd_data,
  output logic [31:0] window_length,

  // EVENTS
  input  logic        walk_done,
  input  logic        walk_overrun,
  input  logic        heavy_overflow,
  input  logic        record_sent,

  // READ DATA FOR THE QUERY BUS
  output logic        read_valid,
  output logic [3:0]  read_tag,
  output logic [31:0] read_data,
  output logic        read_error
);

  logic [31:0] walks;
  logic [31:0] walk_overruns;
  logic [31:0] heavy_overflows;
  logic [31:0] records;
  logic        read_request;
  logic        own_address;
  logic [31:0] own_data;
  logic        count_walk;
  logic        count_overrun;
  logic        count_overflow;
  logic        count_record;

  // WINDOW LENGTH
  // Only the pending copy is kept. The copy that a window runs with is the pending value at its
  // start, which the walk loads into its deadline count at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_length <= WINDOW_LENGTH_RESET;
    end else if (cfg_valid && cfg_op != CFG_READ && cfg_addr == REG_WINDOW_LENGTH) begin
      window_length <= cfg_data;
    end
  end

  // COUNTERS
  // Events are registered first, so that only the increment is left in the counters' cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_walk <= 1'b0;
      count_overrun <= 1'b0;
      count_overflow <= 1'b0;
      count_record <= 1'b0;
    end else begin
      count_walk <= walk_done;
      count_overrun <= walk_overrun;
      count_overflow <= heavy_overflow;
      count_record <= record_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walks <= '0;
      walk_overruns <= '0;
      heavy_overflows <= '0;
      records <= '0;
    end else begin
      if (count_walk && walks != '1) begin
        walks <= walks + 1'b1;
      end
      if (count_overrun && walk_overruns != '1) begin
        walk_overruns <= walk_overruns + 1'b1;
      end
      if (count_overflow && heavy_overflows != '1) begin
        heavy_overflows <= heavy_overflows + 1'b1;
      end
      if (count_record && records != '1) begin
        records <= records + 1'b1;
      end
    end
  end

  // REGISTER READS
  // Every read that reaches the east end turns into one read data query. A slice's answer comes
  // with the read itself, and an address that nobody owns is answered with an error.
  assign read_request = cfg_valid && cfg_op == CFG_READ;
  assign own_address = cfg_addr[9:2] == REG_WALKS[9:2];

  always_comb begin
    case (cfg_addr[1:0])
      2'd0: own_data = walks;
      2'd1: own_data = walk_overruns;
      2'd2: own_data = heavy_overflows;
      default: own_data = records;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_tag <= cfg_tag;
      read_error <= !ans_rd_valid && !own_address;
      if (ans_rd_valid) begin
        read_data <= ans_rd_data;
      end else if (own_address) begin
        read_data <= own_data;
      end else begin
        read_data <= '0;
      end
    end
  end

  // CHECKS
  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2) && ans_rd_valid) begin
      assert (read_request && ans_rd_tag == cfg_tag);
    end
  end

endmodule
