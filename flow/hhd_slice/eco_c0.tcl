# B0 holds about 20 ps at 1000 ps, so at 909.09 ps the counter adds miss by about
# 70 ps, on logic that is mostly RVT and LVT. One round takes every move at once,
# threshold swaps first. It aims 25 ps past the clock, since the rewired nets of
# resized cells came out about 5 ps slower than the repair expected, and the slice
# should keep the 20 ps that B0 keeps for its six placements.
set setup_margin 25
set hold_margin 5
set hold_buffer_percent 2
set eco_rounds {
  {vt_swap size buffer}
}
set repair_options {}
