# CORE AND AXI CLOCKS
# D0 closes at C0's period in its own layout. aclk is divided from the core
# clock's source, so both are timed as one synchronous pair with coincident rising edges.
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
} else {
  set period 909.09
}
create_clock -name clk -period $period [get_ports clk]
set axi_period [expr {2 * $period}]
create_clock -name aclk -period $axi_period [get_ports aclk]

# CLOCK PATHS
# A tenth of the core period at SS, as the specification derives it.
set_max_transition -clock_path 90 [all_clocks]

# MODE
# Scan shift is off in functional timing. The flow leaves scan_en free (scan_free) so
# that the shift paths get hold repair in the same session.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] hhd_top.budgets.sdc]

# SCAN OUTPUTS
# Each chain ends on a lockup latch that launches on the falling edge, which
# leaves a tenth of the functional period inside the block. The tester samples
# scan_out only in shift mode, where the period is 10 ns, so its setup is not
# checked in functional timing. Hold still is.
set_false_path -setup -to [get_ports scan_out*]
