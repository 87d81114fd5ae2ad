// Report records of a window from the heavy set, then placeholders for lost windows.
module hhd_record_out
  import hhd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              report_start,
  input  logic              report_overrun,
  input  logic              report_overflow,
  input  logic              walk_lost,
  output logic              report_busy,
  output logic              reading,
  output logic              record_sent,

  // HEAVY SET
  input  logic [HEAVY-1:0]  member_valid,
  input  logic [HEAVY-1:0]  member_saturated,
  output logic [3:0]        member_index,
  input  logic [31:0]       member_src,
  input  logic [31:0]       member_dst,
  input  logic [2:0]        member_src_level,
  input  logic [2:0]        member_dst_level,
  input  logic [31:0]       member_count,

  // RECORD PORT
  output logic              rpt_valid,
  input  logic              rpt_ready,
  output logic [31:0]       rpt_src,
  output logic [31:0]       rpt_dst,
  output logic [2:0]        rpt_src_level,
  output logic [2:0]        rpt_dst_level,
  output logic [31:0]       rpt_count,
  output logic              rpt_last,
  output logic              rpt_empty,
  output logic              rpt_overflow,
  output logic              rpt_overrun,
  output logic              rpt_saturated
);

  logic       active;
  logic [7:0] owed;              // windows lost while the port was stalled
  logic       flag_overrun;
  logic       flag_overflow;
  logic       load;
  logic       empty;
  logic       last;
  logic       any_saturated;
  logic       offer_member;
  logic       offer_owed;
  logic       owe;

  // NEXT RECORD
  // A record is loaded only into an empty record register, so rpt_ready reaches nothing but
  // rpt_valid. This leaves one idle cycle after each handshake.
  assign empty = !member_valid[0];
  assign last = empty || member_index == 4'(HEAVY - 1) || !member_valid[member_index + 1'b1];
  assign any_saturated = |(member_valid & member_saturated);
  assign offer_member = active;
  assign offer_owed = !active && owed != '0;
  assign owe = walk_lost && owed != '1;
  assign load = !rpt_valid;
  assign report_busy = active || owed != '0 || rpt_valid;
  assign reading = active;
  assign record_sent = rpt_valid && rpt_ready;

  // REPORT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      member_index <= '0;
      flag_overrun <= 1'b0;
      flag_overflow <= 1'b0;
    end else if (report_start) begin
      active <= 1'b1;
      member_index <= '0;
      flag_overrun <= report_overrun;
      flag_overflow <= report_overflow;
    end else if (load && offer_member) begin
      active <= !last;
      member_index <= member_index + 1'b1;
    end
  end

  // A loss at saturation with an owed record leaving in the same cycle keeps the count at 255.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (load && offer_owed) begin
      owed <= owed - {7'd0, !walk_lost};
    end else if (owe) begin
      owed <= owed + 1'b1;
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_empty <= 1'b0;
      rpt_overflow <= 1'b0;
      rpt_overrun <= 1'b0;
      rpt_saturated <= 1'b0;
    end else if (rpt_valid) begin
      rpt_valid <= !rpt_ready;
    end else begin
      rpt_valid <= offer_member || offer_owed;
      rpt_last <= offer_owed || (offer_member && last);
      rpt_empty <= offer_owed || (offer_member && empty);
      rpt_overflow <= offer_member && last && flag_overflow;
      rpt_overrun <= offer_owed || (offer_member && last && flag_overrun);
      rpt_saturated <= offer_member && (member_saturated[member_index] || last) && any_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (offer_member && !empty) begin
        rpt_src <= member_src;
        rpt_dst <= member_dst;
        rpt_src_level <= member_src_level;
        rpt_dst_level <= member_dst_level;
        rpt_count <= member_count;
      end else begin
        rpt_src <= '0;
        rpt_dst <= '0;
        rpt_src_level <= '0;
        rpt_dst_level <= '0;
        rpt_count <= '0;
      end
    end
  end

  // CHECKS
  // The checks also need the reset register high SLICES + 2 edges earlier. After power-up the
  // reset chain holds random values for that long, and one of them can look like a finished
  // reset before the reset has reached this unit.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, SLICES + 2)) begin
      assert (!(report_start && (active || owed != '0)));
    end
  end

endmodule
