# MARGINS
set_clock_uncertainty -setup 30 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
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
set core_inputs [get_ports {hdr_* rst_n rpt_ready scan_in* scan_en}]
set core_outputs [get_ports {rpt_valid rpt_src* rpt_dst* rpt_count* rpt_last rpt_empty rpt_overflow rpt_overrun rpt_saturated scan_out*}]
set axi_inputs [get_ports {aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_inputs $axi_inputs [get_ports {clk aclk}]]
set_load 4 [concat $core_outputs $axi_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# HEADER INPUT, WEST
# The parser is adjacent and takes 40% of the period.
set_input_delay {*}$core_outside -max [expr {0.4 * $period}] [get_ports {hdr_* rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {hdr_* rst_n}]

# REPORT STREAM, EAST
# The mitigation engine is at the far end of the die and takes half the period.
set_input_delay {*}$core_outside -max [expr {0.5 * $period}] [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max [expr {0.5 * $period}] [get_ports rpt_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports rpt_* -filter "direction == output"]

# AXI4-LITE, NORTH
set_input_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN
# The scan ports take the header's share, like every port without one of its own.
set_input_delay {*}$core_outside -max [expr {0.4 * $period}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Where the flow leaves scan_en free, it changes only with the clock at the shift
# period, so its setup is relaxed to ten cycles. Hold is still checked.
if {[info exists ::scan_free] && $::scan_free} {
  set_multicycle_path -setup -end 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}
