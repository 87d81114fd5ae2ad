# The slices' clock pins are sinks of the trunk along the south strip, and the
# tree balances them with their insertion delay from the slice's timing view, so
# the slices' own flops meet the top's. A tight skew limit keeps the six pins
# within about 15 ps of each other, which slice-to-slice paths see directly.
set clock_root BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_slew 75
set clock_skew 20

set setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
