# The top routes to M7, which alone crosses the slices.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set setup_margin 5
set hold_margin 5
set route_iterations 64
