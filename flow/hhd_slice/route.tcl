# The slice routes on M2 to M6. The clock stays on M4 and up, where the wires
# are wider.
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set setup_margin 5
set hold_margin 5
set route_iterations 64
