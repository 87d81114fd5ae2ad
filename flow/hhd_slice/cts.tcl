# The clock slew limit is 60 ps at the typical corner. The tree is built at the slow
# corner, where 75 ps keeps the typical slew below that.
set clock_root BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_slew 75
set clock_skew 40

set setup_margin 10
set hold_margin 5

# Hold buffers may take up to a tenth of the slice's cells.
set hold_buffer_percent 10
