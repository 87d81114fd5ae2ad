# MARGINS
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories come with a typical view alone, so they get twice the derate.
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# DRIVERS AND LOADS
# Views for the top are written without drivers, because the abstract would
# otherwise count the clock port's driver into every arc.
set data_inputs [get_ports -quiet {hdr_in_* cfg_in_* ans_in_* qry_in_* rst_in_n slice_id* scan_in* scan_en}]
set data_outputs [get_ports -quiet {hdr_out_* cfg_out_* ans_out_* qry_out_* rst_out_n scan_out*}]
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Neighbouring slices share a period as 40% inside the sender, 20% for the channel
# and skew, and 40% inside the receiver, so 60% lies outside either slice. The
# sender's fastest clock-to-output is taken as 20 ps, or under a period of 1000 ps
# as 2% of it (the hold share that the port budgets allow), rounded down to 0.1 ps.
set external [expr {0.6 * $period}]
set earliest [expr {min(20.0, floor(0.2 * $period) / 10.0)}]

# HEADER AND RESET BUSES, EASTBOUND
set_input_delay {*}$outside -max $external [get_ports {hdr_in_* rst_in_n}]
set_input_delay {*}$outside -min $earliest [get_ports {hdr_in_* rst_in_n}]
set_output_delay {*}$outside -max $external [get_ports {hdr_out_* rst_out_n}]
set_output_delay {*}$outside -min -$earliest [get_ports {hdr_out_* rst_out_n}]

# CONFIGURATION AND ANSWER BUSES, EASTBOUND
set_input_delay {*}$outside -max $external [get_ports {cfg_in_* ans_in_*}]
set_input_delay {*}$outside -min $earliest [get_ports {cfg_in_* ans_in_*}]
set_output_delay {*}$outside -max $external [get_ports {cfg_out_* ans_out_*}]
set_output_delay {*}$outside -min -$earliest [get_ports {cfg_out_* ans_out_*}]

# QUERY BUS, WESTBOUND
set_input_delay {*}$outside -max $external [get_ports qry_in_*]
set_input_delay {*}$outside -min $earliest [get_ports qry_in_*]
set_output_delay {*}$outside -max $external [get_ports qry_out_*]
set_output_delay {*}$outside -min -$earliest [get_ports qry_out_*]

# SLICE POSITION
# slice_id is tied at the top and only loaded into flops during reset. It gets an
# ordinary input budget, so no exception hides a path from it.
set_input_delay {*}$outside -max $external [get_ports slice_id*]
set_input_delay {*}$outside -min $earliest [get_ports slice_id*]

# SCAN
# Each chain ends on a lockup latch, which launches on the falling edge. The latch
# and its wire to the edge take a fifth of the period after that edge, and the
# rest is the channel and the next slice's first flop, so 30% lies outside.
set_input_delay {*}$outside -max $external [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min $earliest [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min -$earliest [get_ports scan_out*]

# Where the flow leaves scan_en free, it changes only with the clock at the shift
# period, so its setup is relaxed to ten cycles. Hold is still checked.
if {[info exists ::scan_free] && $::scan_free} {
  set_multicycle_path -setup -end 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}
