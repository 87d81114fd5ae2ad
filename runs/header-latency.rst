Header to counter write
=======================

The requirements ask that a header reach every slice's counter writes within 9
cycles. ``make header-latency`` simulates the top's RTL in the four-state
simulator: after reset, the reload and the window timer's start, it offers one
header, takes the edge on which the top's input register captures it as edge 0,
and finds each slice's first counter write of one 32-bit half (a clear writes
both halves). It fails when slice 5 writes after edge 9 or any slice writes
nothing.

On the RTL frozen at commit 370104a, unchanged since::

  slice 0: first counter write on edge 3
  slice 1: first counter write on edge 4
  slice 2: first counter write on edge 5
  slice 3: first counter write on edge 6
  slice 4: first counter write on edge 7
  slice 5: first counter write on edge 8
  header latency: PASS (slice 5 on edge 8, limit 9)

This is the specification's pipeline (slice k writes on edge k + 3). On a scratch
copy of the RTL with two more registers in front of slice 5 the check reported
``slice 5: first counter write on edge 10`` and ``header latency: FAIL``. The
check runs on the RTL only, since it names the RAM instances by their RTL
hierarchy; the layouts keep the same registers, as equivalence shows.
