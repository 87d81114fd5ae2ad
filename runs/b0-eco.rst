B0 timing ECO at 1000 ps
========================

We timed the routed A0 slice and top at the B0 clock (1000 ps) and ran the ECO
rounds of ``flow/eco.tcl`` on them. The A0 databases were those of the flow's
last full runs, with the slice's port buffers and the top's hold closed at the
tree.

Slice
-----

At 1000 ps the slice still met setup, by 1.2 ps at SS by the flow's extraction,
far under the 25 ps that A0 kept at its own clock. The worst paths are the
counter adds, from a lane's forward register through the add into a counter
RAM's write data:

::

   Startpoint: g_node[0].u_node.g_row[0].u_lane.update_word[1]$_DFF_P_
   Endpoint: g_node[0].u_node.g_row[0].u_lane.g_bank[0].u_ram.u_macro
    101.34  315.37 v ...update_word[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
     48.59  363.96 v _35120_/Y (XOR2x1_ASAP7_75t_R)
     ...
     71.69 1107.21 v _35568_/Y (AND2x2_ASAP7_75t_R)
           1110.36 v ...u_macro/wdata_in[28] (fakeregfile_128x64)
                1.17   slack (MET)

The first round allowed threshold swaps alone. Repair swapped 40 cells on these
paths (26 from RVT to LVT, 14 from LVT to SLVT) and the worst setup slack rose
to +20.4 ps, the round's aim. Hold at FF did not move (+9.9 ps), so no hold cell
was added. Nothing was added or moved, and the sizing and buffering rounds did
not run. The incremental session took the wires off the 145 nets at the swapped
cells, and the router put them back with no violation left.

Top
---

The top, timed against the B0 slice views, met setup by +30.9 ps at SS and hold
by +10.7 ps at FF, so its round 0 ended the sequence and B0 keeps the A0 top as
routed. Its GDS holds the B0 slice in all six places.

Results
-------

==========================================  ===========  ===========
Figure                                      A0 (at B0)   B0
==========================================  ===========  ===========
slice setup at SS, flow extraction (ps)     +1.2         +20.4
slice hold at FF, flow extraction (ps)      +9.9         +9.9
slice setup at SS, sign-off (ps)                         +24.8
slice hold at FF, sign-off (ps)                          +9.2
slice cells swapped, added, moved           0, 0, 0      40, 0, 0
slice SLVT cells                            0            14 (0.04%)
top setup at SS, flow extraction (ps)       +30.9        +30.9
top hold at FF, flow extraction (ps)        +10.7        +10.7
flat setup at SS, ``func`` (ps)                          +20.5
flat hold at FF, ``func`` and ``shift`` (ps)             +6.4
==========================================  ===========  ===========

The B0 slice netlist was proved equal to the RTL with ``scan_en`` held low. A
sign-off run of the B0 slice limited to ``frozen``, ``slack``, ``clocks`` and
``electrical`` passed: 40 cells resized, none added, removed or moved, 92 nets
rerouted, setup +24.8 ps and hold +9.2 ps over both modes and all three corners,
clock skew 16.3 ps and clock slew 44.9 ps at TT.

Not yet checked
---------------

- Whole sign-off runs of both B0 levels.
- Equivalence of the top's B0 netlist, which is the A0 top's netlist.
