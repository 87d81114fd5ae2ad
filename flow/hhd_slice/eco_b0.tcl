# A0 met its clock by about 25 ps. The rounds aim 20 ps past the B0 clock, so that
# the slice keeps a like reserve in its six placements, where its ports meet their
# neighbours rather than their budgets.
set setup_margin 20
set hold_margin 5
set hold_buffer_percent 2
set eco_rounds {
  {vt_swap}
  {vt_swap size}
  {vt_swap size buffer}
}
set repair_options {}
