Checks on bad inputs
====================

Both placement checks were run once on inputs known to be wrong.

The floorplan check (``scripts/check_floorplan.tcl``) read a copy of the placed
slice in which node 1's south bank A was turned to R0 and the candidate RAM was
moved 3 um west. It failed with exit 1:

::

    FAIL: counter RAM g_node[1].u_node.g_row[1].u_lane.g_bank[0].u_ram.u_macro is R0, so its pins do not face its lane logic
    FAIL: g_node\[3\].u_node.g_row\[0\].u_lane.g_bank\[1\].u_ram.u_macro stands within 4.5 um of the candidate RAM's pins
    FAIL: g_node\[3\].u_node.g_row\[1\].u_lane.g_bank\[1\].u_ram.u_macro stands within 4.5 um of the candidate RAM's pins
    FAIL: cell _33429_ stands on g_node\[1\].u_node.g_row\[1\].u_lane.g_bank\[0\].u_ram.u_macro
    FAIL: cell _32696_ stands on u_table.u_ram.u_macro
    5 failures

The CI check (``flow/checks.tcl``) read the placed slice with a copy of the
constraints that lacked the output delay of ``hdr_out_*`` and had a delay limit to
a port that does not exist. It failed with exit 1:

::

    FAIL: constraint matches nothing: get_ports no_such_port
    FAIL: unconstrained endpoints or unclocked registers, see build/hhd_slice/3_place/check_setup.rpt
    Warning: There are 80 unconstrained endpoints.

On a trial placement of the slice the CI check also caught a real fault: the scan flops
that replace the synthesized flops had no supply connections until the scan stage
ran the global connections again.

Not tried: an illegal macro by overlap, and a floorplan check of a bad top.
