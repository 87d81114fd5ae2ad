# The slices' clock pins are sinks of the trunk along the south strip. Their own
# latency is in their timing views.
set clock_root BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_slew 75
set clock_skew 40

set setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
