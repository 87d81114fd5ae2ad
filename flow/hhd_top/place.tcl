set placement_density 0.60
set buffers_at_pins 0
