# CLOCK TREE
# The constraints hold every clock path to 90 ps at SS. A0's tree, built to 75 ps,
# came out at 81 ps at SS after extraction, so D0's aims lower.
set clock_slew 65

# SCAN ORDER
# Inside each gate's run of a chain the tree's leaves follow each other from the
# latest clock to the earliest (flow/restitch.tcl).
set scan_by_arrival 1
