Floorplan of the top
====================

The first top layout spread the reporter into the strip under slices 4 and 5,
and global routing stopped with 388 nets that had to turn back west through the
strip (:doc:`top-first-layout`). We sized the ends again from the top's own cells
and kept the ends' logic out of the strip and the channels.

Sizes
-----

The slice abstract is 158.652 x 136.080 um. The height of the die stays at 541
rows (146.07 um). The ends are sized from the synthesized netlist of the top,
which has 16,905 cells of its own (2,902 um2) and 6,109 registers.

- Registers are given to a side by name (``u_reporter`` east, the rest west), and
  the remaining logic is shared in proportion to the register area. The split
  agrees with a synthesis that keeps the units apart (west 27%, east 73%).
- Every register grows to its scan twin (SDFHx1 over DFFHQNx1, 0.073 um2).
- Repair, taps and the clock tree add a tenth, and the ends are filled to 55%.
- A keep-out of 1.08 um (20 sites) beside each slice leaves the router room at the
  445 bus pins on each slice edge.

=====================================  ==================  ================
Quantity                               West end            East end
=====================================  ==================  ================
registers                              1,747               4,362
cells after the scan swap (um2)        957                 2,390
width, with the keep-out (um)          14.256              33.804
utilization, placed                    48.2%               52.0%
utilization, routed                    51.3%               53.9%
=====================================  ==================  ================

The die is 14.256 + 6 x 158.652 + 5 x 8.1 + 33.804 = 1040.472 um long, 7.12:1.
The slices stand at y = 9.936 um, so the strip is 9.94 um tall. Slice corners lie
on a 0.108 um grid, which holds the slices' M3 clock pins on M3 tracks, and
``slice_y`` is a multiple of the M4 pitch, so the bus pins lie on the top's M4
tracks. The die is longer than the 900 um of the plan because the slice came out
158.65 um wide instead of 134 um. The six slices alone are 951.9 um, 6.5 times the
height, so the 6:1 outline cannot be met at this slice width.

Strip and channels
------------------

- The rows in the five channels are removed with their taps, and the channels are
  hard placement blockages. Only the straight M4 bus wires and the M5 to M7 straps
  cross them, and no rail via stands on the M4 tracks of the buses.
- A soft blockage covers the strip, so the global placer keeps the ends' logic
  out while the clock tree, the scan_en buffers, repair and the ties may use it.
- Each slice gets its own TIELO and TIEHI for ``slice_id``, in place of the two
  tie cells that synthesis shared across the die.

Pins
----

Header, ``rst_n`` and ``scan_in`` ports stand at the heights of the slice 0 pins
that their registers drive, so each bit crosses the west end on one M4 track.
``scan_out`` faces slice 5's scan outputs, and the record stream is centred on the
bus band at six M4 tracks a pin. The 108 AXI pins are on M5 along the first
12.5 um of the north edge, two tracks apart and clear of the M5 straps. ``clk`` is
on M5 at the south edge, half-way between the clock pins of slices 0 and 5
(x = 513.3 um, 7 um west of the die's middle). ``scan_en`` enters the west edge
at the strip's height.

Supply
------

The ends and the strip have M1 and M2 rails tied to M5 and M6 straps at a
5.4 um pitch, as in the slice. M7 straps, 0.544 um wide with a pair every
10.8 um, cross the whole die, land on the slices' M6 supply pins through V6
arrays at a 0.078 um cut pitch, and are the block's supply pins. The chip's grid
comes down from M8 onto these straps, so the block is fed along its M7 pins and
the drop above M7 belongs to the chip. Static IR has not been analysed at the top
yet: the slices' timing views carry no power, and the figure waits for the
sign-off power run.

Result
------

=====================  ================  ================
Placement              First layout      This floorplan
=====================  ================  ================
WNS at SS (ps)         +36.44            +111.81
hold at FF, ideal      -10.58            -11.08
cells in the strip     3,734             480
global route           GRT-0116, 180%    no overflow
=====================  ================  ================

::

    west end: 957 um2 of cells after the scan swap, 14.19 um wide
    east end: 2390 um2 of cells after the scan swap, 33.80 um wide
    outline 1040.472 x 146.070 um (7.12:1), slices at y = 9.936, strip 9.94 um
    2525 row segments removed from the channels

The first run of this floorplan had the slices flush with the north edge
(y = 9.984 um). The slices' M5 straps end 23 nm past their outline, which put
them 17 nm outside the die, so the row moved down one M4 pitch. The figures in
the table are from that first run. Utilization in the table above counts cells
and taps over each end's full height.
