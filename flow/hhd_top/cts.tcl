# The slices' clock pins are sinks of the trunk along the south strip, and the
# tree balances them with their insertion delay from the slice's timing view, so
# the slices' own flops meet the top's. A tight skew limit keeps the six pins
# within about 15 ps of each other, which slice-to-slice paths see directly.
set clock_root BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_slew 75
set clock_skew 20

# The router takes the long trunk wires to M6 and M7 with double spacing. With
# the M5 estimate the tree read 150 ps later at the ends than the extracted first
# routed top, which put the aclk delay 118 ps late. This estimate came within
# 10 ps of the extracted arrivals at the ends and at the slice pins.
set_wire_rc -clock -resistance 0.0125 -capacitance 0.110

# Hold repair takes the kit's delay cells, which the general bar on weak cells
# leaves out. With buffers alone it put two to three thousand cells at the top.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

set setup_margin 10
# Hold is closed here, where the clock estimate follows extraction. The margin
# covers what routing changes, since the route step pads only gross misses, and
# the 5 ps by which sign-off read hold at FF below the flow's own extraction.
set hold_margin 15
# Four fifths of the top's hold cells sit on scan shift paths, where a chain
# steps between flops behind a clock gate and flops ahead of it, and at the
# lockup latches where aclk hands over to clk. With the die at 6:1 the ends are
# narrower and taller, and the tree's spread at FF took the repair just past a
# tenth of the top's cells, so the top allows 15%. The slices keep their 10%.
set hold_buffer_percent 15
