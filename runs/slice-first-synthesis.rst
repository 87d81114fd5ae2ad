First synthesis of the slice and the top
========================================

The slice was synthesized from its first full RTL at the A0 period (1041.6 ps),
with LVT and RVT at SS and registers kept by name. The top followed once the
slice's views existed, with each slice as one cell of its slow view.

Cells by level
--------------

=========  ======  =========  ===========================  ==========================
Level      Cells   Registers  Area (um2, cells + macros)   Note
=========  ======  =========  ===========================  ==========================
hhd_slice  31,058  6,446      10,218 (4,319 + 5,899)       17 macros, 33 clock gates
hhd_top    16,840  6,109      3,000 of its own             six slices as cells
Total      203,188            about 64,300                 six slices and the top
=========  ======  =========  ===========================  ==========================

The slice placed at 33,570 cells and routed at 34,326 (taps and fill not
counted), so the block as placed is about 218,000 cells. The requirements
estimate 137,000 cells with ``ROWS`` = 2, so the block is about 1.5 times the
estimate at the planned row count.

Cells by unit
-------------

A second run kept every module's borders (``make slice-units``, ``make
top-units``), which adds about 5% to the count.

=====================  =========  ======  ========  ============
Unit (slice)           Instances  Cells   Per copy  Area (um2)
=====================  =========  ======  ========  ============
hhd_counter_lane       8          9,778   1,222     1,289
hhd_crossing           4          10,654  2,664     1,466
hhd_insert_queue       4          3,190   798       478
hhd_node (own logic)   4          512     128       45
hhd_slice_ctrl         1          3,591             492
hhd_query_engine       1          2,205             327
hhd_candidate_table    1          607               77
hhd_slice_stats        1          529               68
hhd_slice (own logic)  1          1,513             244
=====================  =========  ======  ========  ============

=====================  =====  ============
Unit (top)             Cells  Area (um2)
=====================  =====  ============
hhd_heavy_set          6,263  1,237
hhd_axi_regs           2,132  427
hhd_discount           1,840  246
hhd_walk               1,412  213
hhd_candidate_queue    1,100  156
hhd_reporter_regs      1,018  135
hhd_root_counter       912    131
hhd_west               812    116
hhd_window_timer       503    66
hhd_record_out         470    66
hhd_reporter (own)     446    74
hhd_axi_slave          308    44
hhd_reload, phase      55     7
=====================  =====  ============

What it set
-----------

- The slice outline follows from 4,439 um2 of cells, grown by a fifth for scan,
  repair and taps, and 5,899 um2 of macros at 52%: 158.65 x 136.08 um instead of
  the plan's 134 x 136 um. Each node column is 33.2 um wide with 16.3 um of lane
  logic between its banks.
- With six such slices, 8 um channels and ends of 13.8 um (west) and 33.9 um
  (east), the top is 1039.7 x 146.07 um, 7.1:1 instead of about 6:1.
- The crossing logic and the lanes make up 70% of the slice. The heavy set makes
  up 37% of the top's own cells.
