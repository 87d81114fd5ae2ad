# The target density sits a little above the block's utilization so that the
# placer leaves the lane logic between the banks as packed as the middle band.
set placement_density 0.62
# Port buffers stay at the pins, facing the neighbours across the channels.
set buffers_at_pins 1
