# The top routes to M7, which alone crosses the slices.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# Hold repair takes the kit's delay cells, which the general bar on weak cells
# leaves out. With buffers alone it put two to three thousand cells at the top.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

set setup_margin 5
# The global-route estimate reads hold on the clock trunks up to 35 ps worse than
# extraction of the routed top, where the same tree met hold by 4 ps without any
# repair at this step. Padding to it put 2,000 needless hold cells on the top and
# cost 40 ps of setup, so only misses beyond 30 ps are repaired here.
set hold_margin -30
set route_iterations 64

# Sign-off's extraction read hold at FF about 4 ps below the flow's on the routed
# top, and the AXI input ports, timed against the short aclk tree, came out 1 ps
# short. Hold is therefore repaired to 8 ps on the extracted routed wires.
set routed_hold_margin 8
