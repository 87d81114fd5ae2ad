Slice at the 6:1 outline
========================

The top's sign-off of 05:11 (commit c282d3e) failed DRC on 50 M4.S.2 markers and
electrical on ten slice inputs, and the die was 7.12:1. All three were causes in
the slice, which was rebuilt at a new outline.

DRC markers
-----------

The markers have zero width and come in pairs 37 nm apart, at x = 124.464 and
124.501 um from the slice's west edge, on the pin rows of column 3's bank B in
both lanes (and the merged GDS shows the same at bank A, 108.24 um). Reading the
slice's own GDS there::

    40/0 hhd_slice  (116.277,0.048;124.464,0.072)     M4 pin wire, ends on the RAM pin
    40/0 VIA_VIA45  (124.501,0.036;124.547,0.060)     M4 of a supply via
    50/0 hhd_slice  (124.440,0;124.560,136.056)       M5 VDD strap over the pin column

A slice M5 strap ran over the RAM's pin column. The grid drops vias from every
strap onto the RAM's M4 supply bars, and the via's M4 stood 37 nm from the end of
each pin wire, under the deck's 40 nm. The router does not see it, because it
takes the via and the wire as one net's, and the slice's sign-off samples 45 of
its 224 DRC windows, none on this column. The floorplan now steps each RAM
towards its lane logic, a track at a time, until its pin column is 0.15 um clear
of every M5 strap, and the floorplan check fails on a strap over a pin column.
On the old slice the check reports four RAMs (banks A and B of column 3, both
lanes). The first route at the new outline then left six router violations where
the router ran wires along the M5 track over a RAM's 76 nm pin gap and dropped
vias into it. M5 is now blocked over each gap, and the route is clean.

The slice's supply shapes also stood up to 23 nm past its outline (rails and
their vias on the north edge), unchecked against the top's shapes. The edge rows
are now left empty, and the grid stage fails on any supply shape or pin past the
outline.

Input slew
----------

The placer had pulled each input port buffer towards its loads, up to 110 um
into the slice, so the neighbour's output drove 21 fF of wire. The buffers are now
moved to their pins after global placement. The longest input pin wire is
1.82 um (``ans_in_dst[12]``), and ``hdr_in_len[7]`` carries only its buffer's
0.59 fF. The 4 fF output load of the slice's constraints is derived in the
specification (Budgets) and covers the channel, the stub and the buffer.

Outline
-------

The height now solves the die's 6:1 ratio from the slice area at 52%
(specification, Outline): 144.612 x 149.310 um (21,592 um2) against
158.652 x 136.080 um. A repair of the chain trace was also needed: repair had
put a clock-style inverter (CKINVDCx20) on a scan path, which the floorplan
check's trace did not follow, so it reported a sound chain as broken.

Sign-off
--------

Whole run at 07:06 on commit 173cfc4 (``signoff run signoff/hhd_slice.toml -j 6``)::

  PASS  drc          3 of 3 items passed, 2256 s
  PASS  electrical   13 of 13 items passed, 377 s
  PASS  slack        36 of 36 items passed, 384 s
  PASS  mutants      2 of 2 items passed, 2736 s
  FAIL  ir           1 of 2 items passed, 2202 s
          fail drop/VSS: 1.1536 % (at most 1), 8.08 mV at g_node[0].u_node.g_row[0].u_lane.g_bank[0].u_ram.u_macro (4.268, 132.744)
  FAIL  record       17 of 18 items passed, 0 s
          fail wire_length_um: 3.1263e+05, recorded as 3.1935e+05 (within 6.39e+03)
  SIGNOFF FAIL hhd_slice (not signed off): 27 passed; failed: ir, record

The IR run was the first with the slice fed where the top's M7 straps land on
its M6 pins, and the column 0 RAMs stood up to 10 um from the nearest strap.
The top's M7 pitch went from 10.8 to 5.4 um, and an ``--only ir`` run at 08:25
read 0.67%. The record item compares with ``runs/signoff.csv``, which held the
old layout's figures; the next whole run writes it with ``--record``.

=====================================  ======================  ======================
Figure                                 Before (03:17, d497255)  After (07:06, 173cfc4)
=====================================  ======================  ======================
outline                                158.652 x 136.080 um    144.612 x 149.310 um
utilization                            52.4%                   52.6%
cells, placed and routed               34,326                  34,517
setup, SS / hold, FF                   +33.1 / +9.2 ps         +47.4 / +10.1 ps
clock skew / slew at TT                                        17.6 ps / 51.9 ps
static drop (limit 1%)                 0.69%, fed at all pins  0.67%, fed by the top's straps (08:25)
power on the workload                  76.4 mW                 76.1 mW
wire length                            319,350 um              312,632 um
M4.S.2 markers in the top's run        50                      0 in the slice's strap check
=====================================  ======================  ======================

Not checked: the sampled DRC does not cover every window. A full run of the
flow's DRC deck on the slice GDS was started as a diagnostic and had not ended
after 90 minutes; it is not counted.

Second whole run at 09:43 on commit 9d4ec13, with the top's M7 straps every
5.4 um and the slice GDS in use (``signoff run signoff/hhd_slice.toml -j 8
--record``)::

  PASS  slack        36 of 36 items passed, 219 s
  PASS  lvs          7 of 7 items passed, 248 s
  PASS  bench        14 of 14 items passed, 924 s
  PASS  ir           2 of 2 items passed, 1596 s
  PASS  gatesim      22 of 22 items passed, 1804 s
  PASS  mutants      2 of 2 items passed, 1904 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read +47.4 ps of setup, +10.1 ps of hold, 0.67% of static drop and 76.1 mW,
with 90% / 80% of the mutants caught and 99.4% / 99.3% line and branch
coverage. Its figures are in ``runs/signoff.csv``.
