Tavua-HHD interface
===================

The block takes one IPv4 header per ``clk`` cycle at its west edge, sends heavy
prefix pairs as records at its east edge, and is configured over an AXI4-Lite
slave on ``aclk``. Inside, six copies of ``hhd_slice`` pass every bus from
register to register. This document gives what is seen at the ports of
``hhd_top`` and ``hhd_slice`` and in the registers. The behaviour behind them,
with the lattice and the discounted-count rule, is in Tavua-HHD specification.

All signals are sampled on the rising edge of their clock. A valid/ready
transfer takes place on an edge where both are high, and the sender holds valid
and its data until then.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1041.6 ps (A0), 1000 ps (B0) or 909.09 ps (C0)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, at least 16 cycles
   * - ``aclk``
     - in
     - 1
     - 
     - AXI clock, twice the ``clk`` period, rising with every other ``clk``
       rising edge
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI reset, active low, at least 2 cycles
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is present
   * - ``hdr_src``
     - in
     - 32
     - ``clk``
     - IPv4 source address
   * - ``hdr_dst``
     - in
     - 32
     - ``clk``
     - IPv4 destination address
   * - ``hdr_len``
     - in
     - 14
     - ``clk``
     - length in bytes, 0 to 16,383
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a record is present
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the mitigation engine takes the record
   * - ``rpt_src``
     - out
     - 32
     - ``clk``
     - source prefix, bits below the prefix length zero
   * - ``rpt_dst``
     - out
     - 32
     - ``clk``
     - destination prefix, bits below the prefix length zero
   * - ``rpt_src_level``
     - out
     - 3
     - ``clk``
     - source level, 0 to 4 for /0, /8, /16, /24, /32
   * - ``rpt_dst_level``
     - out
     - 3
     - ``clk``
     - destination level, coded the same way
   * - ``rpt_count``
     - out
     - 32
     - ``clk``
     - discounted byte count, clamped to 0 and to the pair's estimate
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - final record of a window
   * - ``rpt_empty``
     - out
     - 1
     - ``clk``
     - final record only: no heavy pair, the record is a placeholder
   * - ``rpt_overflow``
     - out
     - 1
     - ``clk``
     - final record only: more than 16 pairs qualified
   * - ``rpt_overrun``
     - out
     - 1
     - ``clk``
     - final record only: the walk was cut short or never started
   * - ``rpt_saturated``
     - out
     - 1
     - ``clk``
     - a term of this count was 2^32 - 1, or (on the final record) of any
       record of the window
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``aclk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - byte address, bits 1:0 ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``aclk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``aclk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``aclk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - byte address, bits 1:0 ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``aclk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs, tied low in the RTL

The AXI port has no PROT signals. In ``func`` mode ``scan_en`` must be low.

Header input
------------

A header is taken on every ``clk`` edge where ``hdr_valid`` is high. There is
no ready signal, and the block never stalls the parser. ``hdr_src``,
``hdr_dst`` and ``hdr_len`` are ignored when ``hdr_valid`` is low. A header of
length 0 is counted with 0 bytes.

Headers are discarded, and appear in no count, during a core reset and until
the window timer starts. Otherwise a header is counted in the window in which
it was sampled.

Start of counting
~~~~~~~~~~~~~~~~~

Let E0 be the first ``clk`` edge at which ``rst_n`` is sampled high after a
core reset, with ``aresetn`` high since at least 4 ``aclk`` cycles before E0.
The window timer then starts so that a header sampled at edge E0 + 256 + c,
with c at least 0, is counted in window floor(c / L), for a constant window
length L. Headers sampled before edge E0 + 256 are discarded. START = 256 is a
fixed figure, and the block waits for it even when the sweep and the reload end
earlier.

If ``aresetn`` is first sampled low before the west end has taken the reload's
last live write, the reload starts again when the AXI reset ends. The timer
then starts at edge E0 + 256 or 74 ``clk`` edges after A0, whichever is later,
where A0 is the first ``aclk`` edge at which ``aresetn`` is sampled high, and
the header sampled on the start edge is the first counted. ``STATUS`` bit 3
shows the start. An AXI reset first sampled after that does not restart the
reload or move the start, and the defaults go to the core as ordinary writes.

The timer start is not a window boundary. A configuration write that reaches
the core between the reload's last live write and the start, such as a default
sent after an AXI reset, is in force from window 1.

Window n has parity n mod 2 and lasts as many cycles as the ``WINDOW_LENGTH``
in force at its start. A write to a configuration register takes effect at the
first window boundary after it reaches the place that uses it. At the ports,
a write whose handshake is on ``aclk`` edge W is in force in the window whose
first header is sampled on ``clk`` edge B if W is at most B - 5, and from the
next window otherwise. The figure is the same at every place, for the
thresholds, the seeds and ``WINDOW_LENGTH``, which sets both the window's
length and the reporter's deadline in it.

Record stream
-------------

Records use ``rpt_valid`` and ``rpt_ready``. Once ``rpt_valid`` is high, the
record and its flags are held unchanged until the edge where ``rpt_ready`` is
high. ``rpt_valid`` never waits for ``rpt_ready``. Records leave at most one
every other cycle. Every handshake is counted in ``RECORDS``.

The records of a window follow the walk of that window. They come in the order
in which the pairs joined the heavy set, which is walk order with the root
last, and ``rpt_last`` is high on the window's final record. Windows are
reported in order. The final record carries the flags of the window:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Set on the final record when
   * - ``rpt_empty``
     - no pair qualified, so the final record is a placeholder with key,
       levels and count 0
   * - ``rpt_overflow``
     - more than 16 pairs qualified, and those after the 16th were dropped
   * - ``rpt_overrun``
     - the walk was cut short by the clear deadline or never started
   * - ``rpt_saturated``
     - any record of the window has it set

``rpt_saturated`` is also set on any record whose estimate, or any term of its
discounted count, was 2^32 - 1. A window whose walk was cut short reports the
pairs that joined before the deadline, and its final record has
``rpt_overrun`` set.

A walk that never starts (the port was still busy with earlier records at the
deadline) leaves its window owed one record, with ``rpt_last``, ``rpt_empty``
and ``rpt_overrun`` high and key, levels and count 0. Owed records are sent in
window order, before the records of any later window. They are kept in a counter
with a limit of 255 in A0 to D0 and of 15 from D1 on. A lost window is owed
while the count is below the limit, and also at the limit when an owed record
leaves in the same cycle, so that the count then stays at the limit. For this
rule, a window is lost on edge B + L - 187, with B and L as in Tavua-HHD
specification, section Deadline and clear, and an owed record leaves on the edge
at which ``rpt_valid`` is raised for it (``runs/owed-edge.rst``). A window lost
at the limit otherwise is counted only in ``WALK_OVERRUNS``. Every window
therefore ends in exactly one final record, unless the owed count was at its
limit.

The next walk waits for the owed records, so the limit bounds that wait: 30
cycles at 15 owed records against 510 at 255. How many records a stall of the
port leaves owed depends on where in a window it ends, because a walk that
waits past its deadline is lost as well.

A core reset reaches the east end through the row, one register per slice, so
the stream sees it seven cycles late. If ``rst_n`` is first sampled low on edge
E, ``rpt_valid`` is low after edge E + 7 and stays low while the reporter's reset
lasts, which is at least nine cycles for a reset of the minimum length. A record
offered before edge E + 7 can still be taken. The owed count is cleared by the
reset. An AXI reset does not affect the stream.

After power-up, ``rpt_*`` hold an unknown state until edge E + 8 of the first
reset, and ``rpt_valid`` can be high up to edge E + 7. The records offered then
belong to no window. The mitigation engine must ignore records until edge E + 8,
or be held in reset until then.

AXI4-Lite slave
---------------

The slave handles one transfer at a time, read or write. It takes a write when
both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and raises
``s_axi_awready`` and ``s_axi_wready`` together. A write waits only once both
valids are high, and a read offered before that is taken first. When a write
and a read wait at once, the write is taken first. A new transfer is not
accepted before the previous one's response handshake.

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low:

* while ``aresetn`` is asserted,
* after a core reset, from ``clk`` edge E + 3 until the window timer starts,
  where E is the first edge at which ``rst_n`` is sampled low,
* after an AXI reset, while the block sends the defaults to the core, up to
  the edge given in Leaving an AXI reset.

A transfer taken up to edge E + 2 completes normally. A write taken then stays
in the register file and reaches the core with the reload, so it is in force in
window 0. A remote read taken then is answered with SLVERR and data 0 within
two ``aclk`` cycles of its address handshake. A transfer that waits through the
reset is taken on the second or third ``clk`` edge after the timer start.

A response (``s_axi_bvalid`` or ``s_axi_rvalid``) follows every accepted
transfer within 32 ``aclk`` cycles, not counting cycles in which the master
holds ``s_axi_bready`` or ``s_axi_rready`` low.

Writes
~~~~~~

Write strobes are honoured byte by byte. A write to a RW register updates the
register file at once, so a later read returns the new value, and is sent to
the core, where it takes effect at the next window boundary. A write to
``WINDOW_LENGTH`` whose merged value (old bytes where the strobe is low) is
below 4096 is answered with SLVERR and changes nothing. A write to a read-only
register or an unmapped address is answered with SLVERR and changes nothing.
From D1 on, a write to 0x020 or 0x024 is answered with OKAY, reaches no register
and sends nothing to the core.

Reads
~~~~~

Addresses 0x000 to 0x1FF are read in the AXI block. 0x100 to 0x108 are ``clk``
registers read as synchronous paths. Addresses 0x200 to 0x3FF are read round
the row and take about 20 ``clk`` cycles more. A read of a RW register returns
the register file's value, which can differ from the value in force until the
next window boundary. An unmapped address gives SLVERR with data 0. From D1 on,
0x020 and 0x024 read as zero with OKAY.

A remote read that is outstanding when a core reset starts is answered at once
with SLVERR and data 0. A read outstanding when ``aresetn`` is asserted is
abandoned, and its late answer is dropped.

Leaving an AXI reset
~~~~~~~~~~~~~~~~~~~~

Let A0 be the first ``aclk`` edge at which ``aresetn`` is sampled high. If the
window timer runs (``STATUS`` bit 3) from the first edge of the AXI reset and
``rst_n`` stays high up to edge A0 + 33, the block sends its defaults and opens
the port on fixed edges:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``aclk`` edge
     - Event
   * - A0
     - The register file takes its defaults.
   * - A0 + 2 to A0 + 31
     - The 30 defaults leave the AXI block, one per edge, as op 0 writes in
       the order ``WINDOW_LENGTH``, ``SEED0_LO`` to ``SEED1_HI``,
       ``THRESHOLD_0`` to ``THRESHOLD_24``. Slice 0 samples default i (0 to
       29) on ``cfg_in`` on ``clk`` edge A0 + 7 + 2i, counted in ``clk``
       edges from A0.
   * - A0 + 32
     - Every ready output is still low. A valid sampled on this edge, or held
       since an earlier one, raises the matching ready outputs after it.
   * - A0 + 33
     - The port accepts its first transfer.

A master that offers a transfer from A0 on therefore has it taken on edge
A0 + 33, neither earlier nor later, and the first write can't overtake a
default. In every other case, such as an AXI reset that meets a core reset or
the reload, the ready outputs still stay low through edge A0 + 32, and the
port then opens as after a core reset.

Register map
------------

Addresses are byte addresses of 32-bit registers. RW registers are reset by
``aresetn`` only, so that they survive a core reset and are reloaded from the
register file. Every other register is reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 17 24 7 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - by revision
     - block identity and revision (see Revision ID)
   * - 0x008
     - ``WINDOW_LENGTH``
     - RW
     - 0x0010_0000
     - window length in ``clk`` cycles, at least 4096
   * - 0x010
     - ``SEED0_LO``
     - RW
     - 0x9E37_79B9
     - row 0 seed, bits 31:0
   * - 0x014
     - ``SEED0_HI``
     - RW
     - 0x7F4A_7C15
     - row 0 seed, bits 63:32
   * - 0x018
     - ``SEED1_LO``
     - RW
     - 0x85EB_CA6B
     - row 1 seed, bits 31:0
   * - 0x01C
     - ``SEED1_HI``
     - RW
     - 0xC2B2_AE35
     - row 1 seed, bits 63:32
   * - 0x020
     - ``SEED2_LO``
     - RAZ/WI from D1
     - 0
     - row 2 seed of a three-row derivative, bits 31:0; unmapped in A0 to D0
   * - 0x024
     - ``SEED2_HI``
     - RAZ/WI from D1
     - 0
     - row 2 seed, bits 63:32; unmapped in A0 to D0
   * - 0x040 + 4n
     - ``THRESHOLD_n``, n = 0 to 24
     - RW
     - 0x0010_0000
     - byte threshold of node n (24 is the root)
   * - 0x100
     - ``HEADERS``
     - RO
     - 0
     - headers counted since the core reset, wraps
   * - 0x104
     - ``WINDOWS``
     - RO
     - 0
     - windows started since the core reset, window 0 included, wraps
   * - 0x108
     - ``STATUS``
     - RO
     - 0x0000_0003
     - bit 0 busy, bit 1 reload needed, bit 2 window parity, bit 3 timer
       running, bits 31:4 read 0
   * - 0x200 + 0x20 s
     - ``SLICE_s_INSERTS``, s = 0 to 5
     - RO
     - 0
     - entries allocated by slice s, a dropped insert is counted only in
       ``SLICE_s_DROP_FULL`` or ``SLICE_s_DROP_QUEUE``
   * - 0x204 + 0x20 s
     - ``SLICE_s_DROP_FULL``
     - RO
     - 0
     - candidates dropped, node region full
   * - 0x208 + 0x20 s
     - ``SLICE_s_DROP_QUEUE``
     - RO
     - 0
     - candidates dropped, insert queue full
   * - 0x300
     - ``WALKS``
     - RO
     - 0
     - walks completed before their deadline
   * - 0x304
     - ``WALK_OVERRUNS``
     - RO
     - 0
     - walks cut short or never started
   * - 0x308
     - ``HEAVY_OVERFLOWS``
     - RO
     - 0
     - windows whose heavy set overflowed
   * - 0x30C
     - ``RECORDS``
     - RO
     - 0
     - record handshakes, owed records included

Every other address is unmapped. ``SEED2_LO`` and ``SEED2_HI`` answer OKAY from
D1 on, so that one driver can write and read three seed rows on this block and on
a three-row derivative. Their reads return 0, and their writes change nothing.
Count registers saturate at 2^32 - 1, except ``HEADERS`` and ``WINDOWS``.

``STATUS`` bit 0 is set from a core reset at least until the reload ends and
is clear once the window timer runs. Bit 1 is set from a core reset until the
last live write of the reload has been issued. The port takes no transfer
while bit 1 is set, so a read over the port sees it low, except a read taken
up to edge E + 2 of a core reset (AXI4-Lite slave). Bit 2 is the parity of
the header in the west end's input register.

A seed is written as two registers, and each takes effect at its own boundary.
Both halves should be written in one window to avoid a window that counts with
a mixed seed.

Revision ID
~~~~~~~~~~~

``ID`` is a constant. Bits 31:16 read 0x4844 ("HD") in every revision, and bits
15:0 name the revision.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Revision
     - ``ID``
     - Bits 15:0 come from
   * - A0
     - 0x4844_0A00
     - a constant in the read multiplexer
   * - B0
     - 0x4844_0A00
     - a constant in the read multiplexer, as A0
   * - C0
     - 0x4844_0A00
     - a constant in the read multiplexer, as A0
   * - D0
     - 0x4844_0D00
     - one pair of tie cells for each bit
   * - D1
     - 0x4844_0D01
     - D0's pairs, with bit 0's net moved to its TIEHI

B0 and C0 are timing ECOs that change no logic, so ``ID`` does not tell them
from A0.

From D0 on, each of bits 15:0 is driven by one cell of a pair, a TIEHI and a
TIELO placed side by side. A metal-only revision changes a bit by moving its net
from one cell of the pair to the other, which changes only V1 and M2, so it can
set bits 15:0 to any value. Bits 31:16 change only with a full-layer revision.

Slice ports
-----------

Every output of ``hhd_slice`` is driven straight from a flop. Each ``*_out_*``
is the registered copy of the matching ``*_in_*``, one cycle later, except where
the slice puts its own answer on the answer bus. The edge column gives the
side of the slice's outline.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 9 47

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``slice_id``
     - in
     - 3
     - south
     - position 0 to 5, tied at the top, captured while the slice's reset is
       asserted
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs
   * - ``rst_in_n``
     - in
     - 1
     - west
     - core reset chain
   * - ``rst_out_n``
     - out
     - 1
     - east
     - registered ``rst_in_n``, which is also the slice's own reset
   * - ``hdr_in_valid``
     - in
     - 1
     - west
     - header valid
   * - ``hdr_in_src``
     - in
     - 32
     - west
     - source address
   * - ``hdr_in_dst``
     - in
     - 32
     - west
     - destination address
   * - ``hdr_in_len``
     - in
     - 14
     - west
     - length in bytes
   * - ``hdr_in_window``
     - in
     - 1
     - west
     - window parity, driven every cycle, valid or not
   * - ``hdr_out_*``
     - out
     - 80
     - east
     - the slice's header register, five ports as above
   * - ``cfg_in_valid``
     - in
     - 1
     - west
     - configuration request valid
   * - ``cfg_in_op``
     - in
     - 2
     - west
     - 0 write, 1 live write, 2 read
   * - ``cfg_in_addr``
     - in
     - 10
     - west
     - register word address, AXI byte address bits 11:2
   * - ``cfg_in_data``
     - in
     - 32
     - west
     - write data
   * - ``cfg_in_tag``
     - in
     - 4
     - west
     - read tag
   * - ``cfg_out_*``
     - out
     - 49
     - east
     - registered copy, every request passed on
   * - ``ans_in_valid``
     - in
     - 1
     - west
     - query answer valid
   * - ``ans_in_src``
     - in
     - 32
     - west
     - key source of the answer
   * - ``ans_in_dst``
     - in
     - 32
     - west
     - key destination of the answer
   * - ``ans_in_estimate``
     - in
     - 32
     - west
     - count-min estimate
   * - ``ans_in_threshold``
     - in
     - 32
     - west
     - node threshold of the queried bank's window
   * - ``ans_in_found``
     - in
     - 1
     - west
     - the entry is valid (1 for ESTIMATE)
   * - ``ans_in_rd_valid``
     - in
     - 1
     - west
     - register read answer valid
   * - ``ans_in_rd_tag``
     - in
     - 4
     - west
     - tag of the read
   * - ``ans_in_rd_data``
     - in
     - 32
     - west
     - read data
   * - ``ans_out_*``
     - out
     - 167
     - east
     - registered copy, or this slice's own answer
   * - ``qry_in_valid``
     - in
     - 1
     - east
     - query valid
   * - ``qry_in_op``
     - in
     - 3
     - east
     - query operation, table below
   * - ``qry_in_node``
     - in
     - 5
     - east
     - node 0 to 24
   * - ``qry_in_entry``
     - in
     - 5
     - east
     - candidate entry
   * - ``qry_in_bank``
     - in
     - 1
     - east
     - bank, which is the parity of the window asked about
   * - ``qry_in_src``
     - in
     - 32
     - east
     - key source
   * - ``qry_in_dst``
     - in
     - 32
     - east
     - key destination
   * - ``qry_in_estimate``
     - in
     - 32
     - east
     - estimate to write back, or read data for READ_DATA
   * - ``qry_in_count``
     - in
     - 32
     - east
     - discounted count to write back
   * - ``qry_in_tag``
     - in
     - 4
     - east
     - read tag for READ_DATA
   * - ``qry_in_error``
     - in
     - 1
     - east
     - read error for READ_DATA
   * - ``qry_out_*``
     - out
     - 148
     - west
     - registered copy, every query passed on

During the slice's own reset every ``*_out_valid`` and ``ans_out_rd_valid`` is
low. The west end sends no valid header before the window timer starts, and
the reporter sends no query before the first window has ended.

Configuration requests
~~~~~~~~~~~~~~~~~~~~~~

A slice takes the writes to ``SEED*`` and to the thresholds of its own four
nodes. Op 0 writes the pending copy, which the bank copy of the bank that
becomes active loads at the next boundary. Op 1 writes the pending copy and
both bank copies at once, and is used only by the reload.

A slice owns the read addresses of its three ``SLICE_s_*`` registers. For a read
(op 2) of one of them, it drives ``ans_out_rd_valid``, the request's tag and the
data in the cycle in which the read appears on its ``cfg_out``. The read and
its answer then travel east together.

Queries
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 56

   * - Op
     - Name
     - Fields used
     - Action at the owner of ``node``
   * - 1
     - READ_ENTRY
     - node, entry, bank
     - Read entry {bank, local node, entry}. Answer with the entry's key,
       ``found`` if the entry is valid, the minimum over rows of the key's
       counters in bank ``bank`` (read now), and the node's threshold for the
       window that bank ``bank`` counted.
   * - 2
     - ESTIMATE
     - node, bank, src, dst
     - Mask the key to the node's levels, hash it with bank ``bank``'s seeds
       and read bank ``bank``. Answer with the masked key, the estimate, the
       threshold and ``found`` = 1.
   * - 3
     - WRITE_BACK
     - node, entry, bank, src, dst, estimate, count
     - Write the whole entry. No answer.
   * - 4
     - CLEAR
     - bank
     - Every slice clears every lane's RAM of bank ``bank`` and empties region
       ``bank`` of its candidate table. The west end clears the root count of
       parity ``bank``. No answer.
   * - 5
     - READ_DATA
     - tag, estimate (read data), error
     - Passed on by every slice and taken by the west end.

Node 24, the root, is owned by the west end at position -1. For the root only
ESTIMATE is used, and it answers with the exact root count of window ``bank``
and the root threshold of that window.

Timing
~~~~~~

* Header. The slice's header register captures ``hdr_in_*``, and its counters
  are written two edges later.
* Query to answer. A query in the owner's query register during cycle c has its
  answer in the owner's answer register during cycle c + 6 (QLAT). A query on
  slice 5's ``qry_in`` in cycle t for an owner at position k is on slice 5's
  ``ans_out`` in cycle t + 1 + 2(5 - k) + 6.
* Clear. A slice makes its first clear write no earlier than the last counter
  read of any query that entered it before the CLEAR, and makes all 128 writes
  within 136 cycles of the CLEAR entering it.
* Reset. Each slice delays the reset by one register. The west end's register
  is position -1 and the reporter's is position 6.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests that can meet
     - Outcome
   * - one counter word
     - read-modify-writes from packets one cycle apart, same bank and word,
       either half
     - The later packet takes the earlier one's written word from the forward
       register, so every add sees all earlier adds. Packets two or more
       cycles apart read the RAM after the write.
   * - one counter word across a boundary
     - packets one cycle apart in different windows
     - Different banks, no forward, both counted in their own window.
   * - counter RAM of the idle bank
     - walk reads and the clear
     - The clear starts after the reads of queries ahead of it. The reporter
       sends no query of a bank after its CLEAR.
   * - candidate RAM port
     - queries (READ_ENTRY, WRITE_BACK) and inserts
     - Queries first, inserts wait in the queue. An insert that finds the queue
       full is dropped and counted.
   * - candidate membership
     - back-to-back packets of one key crossing the threshold
     - One entry. The key is compared with stored tags, with queued inserts
       and with the insert decided one cycle earlier.
   * - answer bus slot
     - answers of two owners
     - The reporter schedules queries so that this never happens. A slice that
       has its own answer while ``ans_in_valid`` is high flags a design error
       (assertion).
   * - answer read channel
     - answers of two register reads
     - Cannot meet, because a read's answer moves in step with the read and
       reads leave the AXI block at most one per ``aclk`` cycle.
   * - query bus
     - walk queries and READ_DATA
     - The reporter schedules both. READ_DATA may wait a few cycles for a free
       slot, within the 32-cycle response bound.
   * - configuration bus
     - AXI writes, AXI reads, reload writes and default writes
     - One request per ``aclk`` cycle, in the order the AXI block issues them.
   * - a configuration register and its user
     - an AXI write and the reporter's or a slice's use of the same value
     - The write takes effect at the first window boundary after it reaches
       the place, as Start of counting gives in port edges.
   * - a configuration register, two writes
     - two writes before one boundary
     - The last one is in force after the boundary.
   * - one register over AXI
     - a read and a write waiting at once
     - The write is taken first, and the read returns the new value.
   * - remote register read
     - an outstanding read and a core reset
     - SLVERR with data 0, at once.
   * - remote register read
     - an outstanding read and an AXI reset
     - The read is abandoned, and its answer is dropped by tag.
   * - ``WINDOW_LENGTH``
     - a write whose merged value is below 4096
     - SLVERR, no change.
   * - idle bank
     - the clear deadline and a running or waiting walk
     - The walk stops, CLEAR follows its last query, and the window is flagged
       overrun.
   * - record stream
     - a new walk and records not yet taken
     - The walk waits. A window whose walk never starts is owed one record.
   * - owed count at its limit
     - a lost window and an owed record leaving in the same cycle
     - The loss is owed and the count stays at the limit (15 from D1 on, 255
       before). A loss at the limit in any other cycle is counted only in
       ``WALK_OVERRUNS``.
   * - ``SEED2_LO``, ``SEED2_HI``
     - a write and a read of the same address
     - From D1 on, both answer OKAY in the order taken, and the read returns 0.
   * - window timer and header input
     - the first header of window 0 and the timer start
     - The header sampled at edge E0 + 256 is the first counted.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During ``rst_n`` and until the timer starts
     - During ``aresetn``
   * - ``hdr_*``
     - ignored
     - counted as usual
   * - ``rpt_*``
     - ``rpt_valid`` low from edge E + 7 (see Record stream), no record before window 0 ends
     - unaffected
   * - AXI ready outputs
     - low from edge E + 3 until the timer starts (see AXI4-Lite slave)
     - low, then low through ``aclk`` edge A0 + 32 (see Leaving an AXI reset)
   * - ``s_axi_rvalid``
     - SLVERR for an outstanding remote read
     - low
   * - ``s_axi_bvalid``
     - a write accepted before the reset completes normally
     - low

Each reset is tested alone and together with the other, at its minimum length,
in mid-traffic, from a random start state, in each cycle of a transfer between
the clocks, and with an access in the first cycle after it ends.
