# The top is timed here against the C0 slice views, and flat timing reads the paths
# across the slice edges. One round takes every move at once, threshold swaps first,
# and aims 15 ps past the clock, 5 ps more than B0 for the rewired nets.
set setup_margin 15
set hold_margin 5
set hold_buffer_percent 2
set eco_rounds {
  {vt_swap size buffer}
}
set repair_options {}
