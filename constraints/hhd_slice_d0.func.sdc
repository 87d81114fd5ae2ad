# CORE CLOCK
# D0 closes at C0's period in its own layout.
if {[info exists ::env(CLOCK_PERIOD)]} {
  set period $::env(CLOCK_PERIOD)
} else {
  set period 909.09
}
create_clock -name clk -period $period [get_ports clk]

# CLOCK PATHS
# A tenth of the period at SS, as the specification derives it.
set_max_transition -clock_path 90 [all_clocks]

# MODE
# Scan shift is off in functional timing. The flow leaves scan_en free (scan_free) so
# that the shift paths get hold repair in the same session.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] hhd_slice.budgets.sdc]
