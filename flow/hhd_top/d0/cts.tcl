# CLOCK TREE
# The constraints hold every clock path to 90 ps at SS. A0's trunk stretched up to
# 330 um between cells along the strip and reached 118 to 151 ps at SS after
# extraction, so D0 aims lower and keeps the trunk's cells at most 100 um apart.
set clock_slew 65
set cts_options {-distance_between_buffers 100}

# AXI CLOCK
# aclk follows a replica of clk's trunk (flow/hhd_top/aclk_replica.tcl) in place
# of A0's buffer chain.
set aclk_tree replica

# SCAN ORDER
# Inside each gate's run of a chain the tree's leaves follow each other from the
# latest clock to the earliest (flow/restitch.tcl).
set scan_by_arrival 1
