Scan enable in the flow's timing
================================

The flow reads the functional constraints with ``scan_en`` free, so that shift
paths get hold repair. Its input budget of 60% of the period then applied to the
scan enable of all 6,446 slice flops, and placement spent its effort there.

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_node[0].u_node.g_row[1].u_lane.query_half_seen$_DFF_P_/SE
    worst slack max -8.81 (placed slice, trial run)

No mode needs that path at the functional period: in ``func`` the enable is held
low and in ``shift`` the clock runs at 10 ns. Where the flow frees the enable, its
setup is now a ten-cycle multicycle path with hold left at the same edge.

The first version counted the hold shift from the launch clock. At the top the
clk to aclk paths from ``scan_en`` then showed hold misses of 9 ns (``-8980.20``
at ``u_axi.read_tag[3]``), because the hold edge moved nine clk periods. The
multicycle path now counts in capture cycles (``-end``).

=================================  ===============  ==============
Run                                Slice WNS (ps)   Top hold (ps)
=================================  ===============  ==============
enable at 60% of the period        -8.81            
ten cycles, counted at the launch  +24.81           -8980.20
ten cycles, counted at the capture +24.81           -10.58
=================================  ===============  ==============

Sign-off reads the constraints without ``scan_free``, so none of this changes the
modes that are signed off.
