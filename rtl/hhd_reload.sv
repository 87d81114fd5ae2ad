// Sends every configuration register over the configuration bus, live or pending.
module hhd_reload (
  input  logic       aclk,
  input  logic       reset,            // AXI reset
  input  logic       core_reset_seen,  // a core reset began since the last aclk edge
  input  logic       reload_needed,    // core level, cleared by the last live write
  input  logic       sweep_done,
  input  logic       idle,             // no transfer and no request pending
  output logic       start,
  output logic       active,
  output logic       live,
  output logic [4:0] index,
  output logic       last
);

  localparam int REGISTERS = 30;

  // An AXI reset alone owes the core its defaults as ordinary writes. A reload covers
  // them too, so the debt is dropped after any complete pass.
  logic defaults_owed;
  logic start_live;
  logic start_defaults;

  assign start_live = reload_needed && sweep_done;
  assign start_defaults = !reload_needed && defaults_owed;
  assign start = !active && idle && !core_reset_seen && (start_live || start_defaults);
  assign last = index == 5'(REGISTERS - 1);

  always_ff @(posedge aclk) begin
    if (reset) begin
      active <= 1'b0;
      live <= 1'b0;
      index <= '0;
      defaults_owed <= 1'b1;
    end else if (core_reset_seen) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      live <= start_live;
      index <= '0;
    end else if (active) begin
      index <= index + 1'b1;
      if (last) begin
        active <= 1'b0;
        defaults_owed <= 1'b0;
      end
    end
  end

endmodule
