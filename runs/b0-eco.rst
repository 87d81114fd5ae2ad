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

================================================  ===========  ===========
Figure                                            A0 (at B0)   B0
================================================  ===========  ===========
slice setup at SS, flow extraction (ps)           +1.2         +20.4
slice hold at FF, flow extraction (ps)            +9.9         +9.9
slice setup at SS, sign-off (ps)                               +24.8
slice hold at FF, sign-off (ps)                                +9.2
slice cells swapped, added, moved                 0, 0, 0      40, 0, 0
slice SLVT cells                                  0            14 (0.04%)
top setup at SS, flow extraction (ps)             +30.9        +30.9
top hold at FF, flow extraction (ps)              +10.7        +10.7
flat setup at SS, ``func`` (ps)                                +20.5
flat hold at FF, ``func`` and ``shift`` (ps)                   +6.4
================================================  ===========  ===========

The B0 slice netlist was proved equal to the RTL with ``scan_en`` held low.

Sign-off
--------

No whole sign-off run of either B0 level was made, because the whole runs of
the A0 levels held the machine. The B0 configurations were run instead in
groups of checks, each with ``--only``, on the databases above.

=======  ====================================================  ==========================================
Level    Passed                                                Failed or not run
=======  ====================================================  ==========================================
slice    design, sdc, frozen, slack, clocks, electrical,       failed: mutants; not run: record
         placement, structure, grid, macros, routing, drc,
         lvs, equiv, lock, size, crossings, parasitics,
         corners, rtl, power, ir, coverage, bench, gatesim,
         constrained, exceptions
top      lock, design, sdc, frozen, structure, slack,          failed: electrical, equiv;
         clocks, placement, grid, macros, routing,             not run: bench, coverage, mutants,
         parasitics, corners, constrained, exceptions          gatesim, size, rtl, crossings, power, ir,
                                                               drc, lvs, levels, goals, faults, record
=======  ====================================================  ==========================================

On the slice the bench measured 1000 Mpps at the B0 clock, power was 78.9 mW and
the static drop 0.72% against its 1% share. The mutants check stopped before any
mutant ran: with no mutant on, run ``test=axi_reset,seed=24`` of the bench failed
on the RTL as the mutation tool reads it (``write cut-over between -2 and 24
edges not settled``), while the same bench passed in the bench check. That is a
matter of the bench, which the ECO does not touch, and it is still open. The
antenna, rebuilt, levels, goals and faults checks had nothing to judge on the
slice.

The slice's frozen check counted 40 cells resized, none added, removed or moved,
and 92 nets rerouted. Its timing gave setup +24.8 ps and hold +9.2 ps over both
modes and all three corners, clock skew 16.3 ps and clock slew 44.9 ps at TT.
The top's timing, through the B0 slice views, gave setup +38.1 ps and hold
+11.0 ps.

The top's failures come with the A0 top and are not changed by the ECO:

- electrical: ``hdr_in_len[7]`` and ``hdr_in_len[2]`` of slices 1 to 5 reach
  268.4 ps of slew at SS against the slice's limit of 251 ps, as in A0.
- equiv: the first run found the slices' ``scan_in`` pins differing from the
  synthesized netlist. The A0 configuration now lists them as inserted, and the
  B0 configuration has the same entry, but on the rebuilt top the check stops
  because ``u_slice_*/scan_in*`` matches no port of the final netlist.

The A0 top was rebuilt with the row's scan outputs renamed after the first B0
runs, and B0 was built again from it with the same round 0 and the same flat
timing. Structure (with the A0 allowances for the AXI response and address
bits), frozen and equiv were run again on it. The other top figures above are
from the B0 top before that rebuild.

The top's frozen check starts from the A0 routed layout, since a B0 top equal to
the A0 final layout cannot be compared with itself.

Not yet checked
---------------

- Whole sign-off runs of both B0 levels, and the record check.
- The top's checks listed as not run above, among them DRC and LVS of the B0
  top, whose GDS holds the B0 slice in all six places.
- The mutants check of the slice, until the bench run above passes.
