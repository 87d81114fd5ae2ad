# CORE CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

# CLOCK PATHS
# The tree is the functional one, so it keeps the functional limit.
set_max_transition -clock_path 90 [all_clocks]

# MODE
# Scan shift: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hhd_slice.budgets.sdc]
