// Shifts a pseudo-random pattern through every scan chain of a level's netlist.
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHECKED = 256;         // bits compared at each scan output
  localparam int PERIOD = 10;           // ns, shift clock

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs are left open, because a scan flop with SE high takes SI
  // whatever its D input holds.
`ifdef AXI_CLOCK
  `DUT dut (.clk(clk), .aclk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  `DUT dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // PATTERN
  int longest;
  logic [31:0] state [CHAINS];
  logic history [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1357_9BDF + 32'h0101_0101 * chain;
      errors[chain] = 0;
      compared[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD);

    // SHIFT
    // Edge number edge loads bit edge at the head of a chain. After that edge the
    // chain's last flop holds bit edge - LENGTH + 1, and the lockup latch passes
    // it to scan_out while the clock is low.
    for (int edge_count = 0; edge_count < longest + CHECKED; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
      end
      #(PERIOD / 2 - 1) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = edge_count - LENGTH[chain] + 1;
        if (sent >= 0 && compared[chain] < CHECKED) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][sent] ^ INVERTS[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("FAIL scan chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                       chain, sent, scan_out[chain], LENGTH[chain], history[chain][sent] ^ INVERTS[chain]);
            end
          end
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain],
               errors[chain]);
      if (errors[chain] != 0 || compared[chain] != CHECKED) begin
        $error("FAIL scan chain %0d", chain);
      end
    end
    $display("scan shift: %s", errors.sum() == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
