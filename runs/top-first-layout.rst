First placement and clock tree of the top
=========================================

The top was floorplanned with the six routed slices' abstracts in one row against
the north edge, 8 um channels, a west end of 13.8 um and an east end of 33.9 um
(1039.7 x 146.07 um). It placed with setup met.

=====================  ===========  ============  ==============
Stage                  WNS SS (ps)  TNS SS (ps)   Hold FF (ps)
=====================  ===========  ============  ==============
placement, ideal       +36.44       0             -10.58 (TNS -517)
clock tree, repaired   +2.59        0             +5.51
=====================  ===========  ============  ==============

The clock tree and global route then showed two faults.

- ``clk`` reached the top's registers between 343.6 and 555.4 ps, a skew of
  211.8 ps (reporter flop at 576.7 ps against ``u_slice_5/clk`` at 321.7 ps), and
  hold repair added 2,788 buffers, about 17% of the top's own cells against a
  budget of 10%. The worst hold end before repair was a scan input in the west
  end (``u_west.cfg_out_data[31]/SI``, -364 ps).
- Global routing stopped with congestion (GRT-0116). The placer had spread the
  reporter's cells into the strip under slices 4 and 5, and 388 nets from slice
  5's east pins had to turn back west through that strip, where 301 tracks
  cross. Demand reached 180% near (938, 10) um.

::

    [WARNING GRT-1285] 388 nets must cross the edge of the area from (0.0, 0.0) to (1004.9, 146.1) um,
    but at these settings the router counts 301 tracks across it, so the route can't finish.

The strip and the channels need placement blockages that leave room only for the
clock trunk, the scan_en tree and hold buffers, and the east end needs room for
the reporter at a lower utilization. The tree needs the slices' clock pins fed
ahead of the top's registers by the slices' own latency. These were not done in
this run and are unchecked.
