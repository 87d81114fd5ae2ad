# CORE CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

# MODE
# Scan shift: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hhd_slice.budgets.sdc]
