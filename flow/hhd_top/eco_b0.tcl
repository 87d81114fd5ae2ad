# The top is timed here against the slices' views. Flat timing reads the paths
# across the slice edges, so the rounds aim 10 ps past the B0 clock.
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 2
set eco_rounds {
  {vt_swap}
  {vt_swap size}
  {vt_swap size buffer}
}
set repair_options {}
