# CORE AND AXI CLOCKS
set period 10000
create_clock -name clk -period $period [get_ports clk]
set axi_period $period
create_clock -name aclk -period $axi_period [get_ports aclk]

# CLOCK PATHS
# The trees are the functional ones, so they keep the functional limit.
set_max_transition -clock_path 90 [all_clocks]

# MODE
# Scan shift: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hhd_top.budgets.sdc]
