// Window timer and the west end's copies of WINDOW_LENGTH.
module hhd_window_timer
  import hhd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,          // core reset port, for the checks only
  input  logic        scan_en,
  input  logic        run,            // window 0 begins with the header taken at the next edge
  input  logic        length_write,   // configuration write leaving the west end
  input  logic        length_live,
  input  logic [31:0] length_data,
  output logic        window,         // parity of the header in the input register
  output logic        window_begin,   // the next edge starts a window
  output logic        boundary,       // the next edge changes the parity
  output logic        counting
);

  logic        start;
  logic [31:0] length_pending;
  logic [31:0] length_current;
  logic [31:0] remaining;             // edges left in the window after the current one

  assign start = run && !counting;
  assign boundary = counting && remaining == '0;
  assign window_begin = start || boundary;

  // LENGTH COPIES
  // The pending copy becomes current on the edge that carries the new parity, as in every
  // slice. A write on that same edge stays pending.
  logic pending_clock;
  logic current_clock;

  hhd_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (reset || length_write),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  hhd_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (reset || (length_write && length_live) || boundary),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      length_pending <= WINDOW_LENGTH_RESET;
    end else begin
      length_pending <= length_data;
    end
  end

  always_ff @(posedge current_clock) begin
    if (reset) begin
      length_current <= WINDOW_LENGTH_RESET;
    end else if (length_write && length_live) begin
      length_current <= length_data;
    end else begin
      length_current <= length_pending;
    end
  end

  // TIMER
  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      remaining <= '0;
      window <= 1'b0;
    end else if (start) begin
      counting <= 1'b1;
      remaining <= length_current - 1'b1;
    end else if (boundary) begin
      remaining <= length_pending - 1'b1;
      window <= !window;
    end else if (counting) begin
      remaining <= remaining - 1'b1;
    end
  end

  // WINDOW LENGTH FLOOR
  // The checks also need the core reset port released, because the reset register starts at a
  // random value after power-up.
  always_ff @(posedge clk) begin
    if (!reset && rst_n && start) begin
      first_window_length: assert (length_current >= 32'(MIN_WINDOW));
    end
    if (!reset && rst_n && boundary) begin
      window_length: assert (length_pending >= 32'(MIN_WINDOW));
    end
  end

endmodule
