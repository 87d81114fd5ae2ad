Router faults at the counter RAM pins
=====================================

The first detailed route of the slice left 2,150 violations after its last
round, and the router reported that the count no longer fell.

::

    [WARNING DRT-9910] 2150 violations are left after 7 rounds; this layout does not close.
      946 Metal Spacing M4, 406 EOL spacing M4, 297 EOL keep-out M4, 208 corner spacing M4, 144 shorts M4

Nearly all markers stood on the pin edges of some counter RAMs, between a signal
wire and the RAM's own M4 supply bars (for example at x = 8.42 um, the pin edge
of node 0's bank A). The RAM pins are 24 nm squares on M4 with the supply bars
48 nm inside the edge. Only the RAMs whose pin column lay within about 8 nm of an
M5 track showed markers: the router dropped vias onto those pins next to the bars.
Putting every RAM on the M5 track grid made it worse (every RAM showed markers,
6,114 in all), which confirmed the cause.

The floorplan now places each RAM with ``-exact`` so that its pins lie on M4
tracks and its pin column lies half-way between two M5 tracks, with a phase for
each orientation.

==============================  ===========  ==================
Placement of the pin column     Violations   Rounds
==============================  ===========  ==================
as snapped by the macro placer  2,150        7, no longer falls
centred on an M5 track          6,114        23
half-way between M5 tracks      3            13
same, committed RTL             0            9
==============================  ===========  ==================

The first three rows were routed on a copy of the slice RTL taken just before its
first commit. The three markers left there were at one pin of a north-lane RAM next
to the die's north edge. They did not come back on the committed RTL, but nothing
in the floorplan rules them out.
