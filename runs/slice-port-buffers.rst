Port buffers and the rows beside the RAMs
=========================================

Sign-off of the first routed slice failed one electrical item:

::

    port_buffers: 106 ports meet logic with no buffer or pad between: ans_in_estimate[0], ...

Placement now buffers every port before the timing-driven placement (457 input
and 453 output buffers). The next route was left with 14 violations at the pin
columns of node 1's and node 2's RAMs, on M4 and M5 next to the RAMs' supply bars.

Two attempts made it worse, and one cured it:

==================================================  ==========  =================
Change, on top of the port buffers                  Violations  Setup at CTS (ps)
==================================================  ==========  =================
none                                                14          +33.70
north lane 0.96 um below the die edge               26          +19.72
M4 closed over each RAM but for its pin column      7,232       not looked at
rows stop 1.08 um from each RAM (was 0.54 um)       0           +30.27
==================================================  ==========  =================

Closing M4 over the RAM's open margin took away the room that the router needs to
step onto the pins. Moving the cells back from the RAMs gives it that room on M2
and M3. The wider halo costs about 0.5 um of lane logic on each side of a bank;
utilization stays at 52%.
