Tavua-HHD specification
=======================

Tavua-HHD finds two-dimensional hierarchical heavy hitters in the header stream
of a DDoS-scrubbing ASIC. Every core clock cycle it can take one IPv4 header
(source, destination and length) from the parser. It adds the length to
count-min counters at 24 prefix-pair nodes, and at the end of each window it
reports up to 16 heavy prefix pairs with their discounted byte counts to the
mitigation engine. There is no backpressure on the header input, so the block
sustains one header per cycle: 960 Mpps in revision A0, 1.0 Gpps in B0 and
1.1 Gpps in C0.

The block is built in ASAP7 as a top level, ``hhd_top``, with six placements of
one hardened partition, ``hhd_slice``. Revision A0 is closed at 960 MHz. B0 is a
timing ECO on the routed A0 database that reaches 1.0 GHz with the same logic,
and C0 a further timing ECO on the routed B0 database that reaches 1.1 GHz.
D0 is a full-layer revision that closes at 1.1 GHz as built and is prepared for
metal-only revisions (Revision D0).

Ports, registers and the order of requests that meet on one resource are
specified in Tavua-HHD interface. Here we give the behaviour behind them, the
floorplan and the clocking.

Names
-----

The following names are fixed, because the sign-off limits and the constraints
use them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - Top level
     - ``hhd_top``
     - AXI block and header input at the west end, reporter at the east end
   * - Partition
     - ``hhd_slice``
     - one master, placed as ``u_slice_0`` (west) to ``u_slice_5`` (east)
   * - Core clock
     - ``clk``
     - 1041.6 ps in A0, 1000 ps in B0, 909.09 ps in C0 and D0
   * - AXI clock
     - ``aclk``
     - twice the core period, from the same source, rising on every other
       ``clk`` rising edge
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 10 ns with ``scan_en`` high
   * - Core reset
     - ``rst_n``
     - active low, synchronous to ``clk``
   * - AXI reset
     - ``aresetn``
     - active low, synchronous to ``aclk``

No clock is asynchronous to another, so the design has no synchronizers. Every
register has a synchronous reset, because the ASAP7 scan flops have no
asynchronous one. The slice sees only ``clk``.

Lattice
-------

Prefix levels are coded 0 to 4 for /0, /8, /16, /24 and /32. A node is a level
pair (s, d) of a source level and a destination level. The key of a header at a
node is its source masked to s and its destination masked to d, taken as one
64-bit value with the source in bits 63:32.

The 24 non-root nodes are numbered in walk order, most specific first: by
descending s + d, then by descending s. Node i is placed in slice i div 4 as
local node i mod 4. The root (0, 0) is node 24 and is a single counter at the
west end of the top.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 25 25

   * - Node
     - Slice
     - Local
     - s
     - d
     - Source prefix
     - Destination prefix
   * - 0
     - 0
     - 0
     - 4
     - 4
     - /32
     - /32
   * - 1
     - 0
     - 1
     - 4
     - 3
     - /32
     - /24
   * - 2
     - 0
     - 2
     - 3
     - 4
     - /24
     - /32
   * - 3
     - 0
     - 3
     - 4
     - 2
     - /32
     - /16
   * - 4
     - 1
     - 0
     - 3
     - 3
     - /24
     - /24
   * - 5
     - 1
     - 1
     - 2
     - 4
     - /16
     - /32
   * - 6
     - 1
     - 2
     - 4
     - 1
     - /32
     - /8
   * - 7
     - 1
     - 3
     - 3
     - 2
     - /24
     - /16
   * - 8
     - 2
     - 0
     - 2
     - 3
     - /16
     - /24
   * - 9
     - 2
     - 1
     - 1
     - 4
     - /8
     - /32
   * - 10
     - 2
     - 2
     - 4
     - 0
     - /32
     - /0
   * - 11
     - 2
     - 3
     - 3
     - 1
     - /24
     - /8
   * - 12
     - 3
     - 0
     - 2
     - 2
     - /16
     - /16
   * - 13
     - 3
     - 1
     - 1
     - 3
     - /8
     - /24
   * - 14
     - 3
     - 2
     - 0
     - 4
     - /0
     - /32
   * - 15
     - 3
     - 3
     - 3
     - 0
     - /24
     - /0
   * - 16
     - 4
     - 0
     - 2
     - 1
     - /16
     - /8
   * - 17
     - 4
     - 1
     - 1
     - 2
     - /8
     - /16
   * - 18
     - 4
     - 2
     - 0
     - 3
     - /0
     - /24
   * - 19
     - 4
     - 3
     - 2
     - 0
     - /16
     - /0
   * - 20
     - 5
     - 0
     - 1
     - 1
     - /8
     - /8
   * - 21
     - 5
     - 1
     - 0
     - 2
     - /0
     - /16
   * - 22
     - 5
     - 2
     - 1
     - 0
     - /8
     - /0
   * - 23
     - 5
     - 3
     - 0
     - 1
     - /0
     - /8
   * - 24
     - west end
     - 
     - 0
     - 0
     - /0
     - /0

The node table, the prefix masks, the hash and every constant named here are
defined once in the package ``hhd_pkg``. A slice learns its position from the
3-bit ``slice_id`` input, which the top ties to 0 to 5. The slice captures
``slice_id`` in flops while its reset is asserted and decodes its nodes from
those flops, so one master serves all six places without a parameter and the
tie inputs are kept off the hash path.

Counting
--------

Each node keeps ``ROWS`` count-min rows. ``ROWS`` is 2, a package constant. A
row of a node is a lane with two counter RAMs, bank A and bank B, so a slice
holds 16 counter RAMs and one candidate RAM, and the block 102 macros. Another
row count would change the macro count, the floorplan and the outline, and is
not part of this specification.

A counter RAM (``hhd_counter_ram`` around ``fakeregfile_128x64``) has 128 words
of two 32-bit counters. Half 0 is bits 31:0 and half 1 is bits 63:32. Writes
go through the bit mask, so one counter changes and its neighbour keeps its
value.

Row r hashes a key with its own 64-bit seed::

   x     = key ^ seed[r]
   s     = x ^ rotl(x, 19) ^ rotl(x, 46)
   y     = s ^ (~rotl(s, 1) & rotl(s, 2))
   index = y[63:56] ^ y[55:48] ^ ... ^ y[7:0]

Index bit 7 selects the half, and bits 6:0 are the word address. The chi step
makes the index nonlinear in the key for a fixed seed. A plain XOR of key and
seed followed by a linear fold would only permute the outputs. The two
rotations are 3 and 6 modulo 8, so every key bit reaches all eight index bits
after the fold. Without them each key bit reached only three index bits, and
keys that differ in a few low bits (hosts of one /24) collided in a row about
eight times as often as uniform hashing would give.

The bank that counts is the window parity carried with the header. Every bank
keeps its own copy of the seeds and thresholds, loaded when the bank becomes
active. Headers therefore hash with the active bank's seeds, and the walk of a
window re-reads its counters with the seeds that the window was counted with.

Pipeline
~~~~~~~~

Edges are counted from the edge at which the top's input register captures a
header (edge 0). For slice k:

#. Edge k + 1. The slice's header register captures ``hdr_in_*``. The same
   register drives ``hdr_out_*``, so a header moves one slice per cycle.
#. Edge k + 1 to k + 2. Every node masks the pair and every lane hashes the key
   into an index. The index drives the active bank's read address directly, and
   a flop keeps a copy.
#. Edge k + 2. The RAM samples the address. Read data follows 218 ps later
   (240 ps with the 10% derate that the typical-only model needs).
#. Edge k + 2 to k + 3. The lane selects the bank, forwards the previous
   packet's written word if it hit the same bank and word, selects the half,
   adds the length and drives the write port with the mask of that half.
#. Edge k + 3. The counter is written. Slice 5 writes at edge 8, one cycle
   inside the nine cycles that keep window boundaries aligned with the
   neighbouring flow meter.

The add saturates at 2^32 - 1. A header with ``hdr_valid`` low changes no
counter.

The forward register holds each written word whole, both the new half and the
other half as it was read. A packet one cycle behind that hits the same bank
and word takes the forward whichever half it adds to, because its RAM read is
sampled on the edge of the earlier write. Bank is part of the compare, because
two packets one cycle apart can belong to different windows. A packet two or
more cycles behind reads the RAM after the write and needs no forward. The
design never uses read data from an edge that also writes the word.

Candidates
----------

After the add, every node takes the minimum of its rows' new counter values as
the key's estimate. A key enters the insert queue when its estimate is at or
above the node's threshold (the active bank's copy) and it is not already a
candidate of the current window. The key does not need to cross the threshold
on its own packet, because other keys that share its counters can lift its
minimum.

Membership is decided by tags in flops, one per entry of the current window,
holding the entry's counter index in every row (16 bits). A key matches when
its indices equal a tag in every row. Two keys with equal indices in every row
have equal estimates and share one entry, which keeps the key that was
inserted first. The key is also compared with the inserts that are queued and
with the insert decided one cycle earlier, which is not yet in the queue, so
that back-to-back packets of one key create one entry. An assertion checks at
allocation that the key is not already held.

The candidate RAM (``hhd_candidate_ram`` around ``fakeram_256x128``) holds
entries of 128 bits: the masked key pair (64), the estimate at insertion (32)
and the discounted count (32). The address is the window parity in bit 7, the
local node in bits 6:5 and the entry in bits 4:0, so every node has 32 entries
per window. Entries of a region are allocated in order from 0, and a fill count
per region and node replaces per-entry valid bits. A region is emptied in one
cycle by clearing its fill counts. The RAM has no write mask, so a field update
writes the whole entry back from a held copy.

Every node has an insert queue of two entries, so that one packet that
qualifies at all four nodes loses nothing. The candidate RAM has a single port,
and the reporter's queries use it first. The four queues are then served in
turn. A candidate that finds its node's queue full is dropped and counted in
``SLICE_s_DROP_QUEUE``. The region is checked when the entry is allocated, so an
insert for a full region holds its queue place until then and is counted in
``SLICE_s_DROP_FULL`` at that point. ``SLICE_s_INSERTS`` counts the entries
allocated, so every candidate is counted in one of the three.

Every insert of a window that is not dropped is written to the RAM within
DRAIN cycles (24) of the slice's last counter write of that window. The
reporter's queries leave the port free in that time, so the queue depth and
the insert pipeline together must fit in it.

Windows
-------

The window timer is at the west end. A window is L cycles long, where L is the
live value of ``WINDOW_LENGTH``, at least 4096. Window n has parity n mod 2, and
the parity is carried with every header as ``hdr_*_window``, valid or not. The
window boundary therefore follows the header stream through the row, and a
header is counted in the window in which it reached the top's input register.

During window w + 1 the idle bank holds window w. The reporter walks it, and
then it is cleared, 128 cycles with every lane in parallel, before it counts
window w + 2.

Configuration written over AXI takes effect at the next window boundary. At the
edge where a register first sees the new parity, the bank copies (in the
slices and at the west end) and the live copies (window length at the west end
and at the reporter) take the pending value held before that edge. A write that
arrives on the same edge goes into the pending copy only and takes effect one
boundary later. The configuration and header buses move one slice per cycle in
step, so every place sees writes and boundaries in the same order.

Headers are discarded at the west input until the window timer starts, and the
first cycle of window 0 is the first counted cycle. The exact start after a
core reset is given under Resets.

Report walk
-----------

The reporter at the east end sees the parity change on slice 5's
``hdr_out_window`` in cycle T. It waits DRAIN = 24 cycles, so that the last
writes and inserts of the old window have landed, and then walks the old
window's bank. If the previous window's records are still streaming, the walk
waits for them, because a record can't be withdrawn once ``rpt_valid`` is
asserted.

The walk visits nodes 0 to 23 in order and then the root. For each node it
reads the entries with READ_ENTRY queries, and may stop at the first entry that
is not found, because entries are allocated in order. The owning slice answers
with the key and the estimate re-read from the idle bank, and with the node's
threshold for that window. For the root, the estimate is the exact root count
of the window.

Discounted count
~~~~~~~~~~~~~~~~

A pair q is a descendant of p when q's levels are both at least p's, q is not
p, and q's key masked to p's levels equals p's key. The heavy set H holds the
pairs reported so far in this window. For a candidate p:

* G(p) is the set of members of H that are descendants of p with no other
  member of H between them and p.
* For two members q1 and q2 of G(p), the greatest lower bound glb(q1, q2) exists
  when their source prefixes are nested and their destination prefixes are
  nested. It is the pair of the longer source prefix and the longer destination
  prefix.
* The discounted count is the estimate of p, minus the estimate of each member
  of G(p), plus the estimate of glb(q1, q2) for each unordered pair of members
  whose lower bound exists and is contained in no third member of G(p).

Without the third-member condition, three overlapping members add one lower
bound back too often. With h1 at (4,2), h2 at (3,3) and h3 at (2,4) under p at
(2,2), all sharing one flow, glb(h1, h3) lies inside h2 and is not added.

The estimate of a lower bound is fetched from its node with an ESTIMATE query.
The sum is signed and at least 40 bits wide. It is clamped to the range from 0
to the pair's own estimate before the threshold compare, the write-back and the
record. The lower limit is needed because a descendant's estimate can exceed
its parent's through count-min noise. The upper limit is needed because a lower
bound's estimate carries its own node's noise, so adding it back can lift the
sum above the estimate. Since the estimate is at most 2^32 - 1, the count
always fits in 32 bits.

A pair whose discounted count is at or above its node's threshold joins the
heavy set. The set holds 16 pairs in flops with key, levels, estimate and
discounted count. A pair that qualifies when the set is full is dropped, takes
no part in later pairs' G(p), and sets the overflow flag. The discounted count
is written back to the candidate entry with a WRITE_BACK query. The root is
treated last, with the same rule.

Walk length
~~~~~~~~~~~

The walk keeps at most two READ_ENTRY queries in flight, and the discount takes
one candidate at a time. A query granted in cycle g to the owner at position k
is in the reporter's answer register in cycle g + 19 - 2k, and the root's in
cycle g + 21. A candidate with no member of H below it takes D = 9 cycles of
discount work, its WRITE_BACK grant included. The reads then set the pace:

* a node with all 32 entries takes 464 - 32k cycles, or 14.5 - k cycles per
  READ_ENTRY,
* a node with no entry takes 20 - 2k cycles, for the READ_ENTRY that finds
  nothing,
* the root takes 22 cycles plus its D.

With m members in G(p), D is 8 + 2m cycles, plus 2 for each pair of members
that has no lower bound, 4 for each pair whose lower bound lies in a third
member, and 5 for each lower bound fetched with ESTIMATE, whatever its owner.
After its last ESTIMATE the candidate also waits for that answer, 19 - 2k
cycles after the grant (21 for the root).

The walk starts DRAIN + 1 cycles after T at the earliest and must end by the
deadline cycle below, so it has L - 219 cycles. Its first READ_ENTRY is granted
one cycle after it starts. In simulation an empty walk took 392 cycles. With
every region full and all 16 members of H found at node 0, so that only the
root's candidate had members in G(p) and no lower bound was fetched, the walk
took 9,519 cycles, and it overruns in windows shorter than 9,738 cycles.

Larger covers and fetched lower bounds make a full walk longer. The count below
gives each candidate with members D - 9 cycles more than its node's read pace,
and, if it fetches a lower bound, 19 more for the answer to its last ESTIMATE.
In simulation, such a candidate at node 4 (16 members, no lower bound) added 271
cycles to its full node, as counted, and one at node 12 (16 members, 64 lower
bounds fetched) added 463, where the count gives 482. Two members on the same
level pair, or on level pairs of which one is finer in both levels, have no
lower bound. Counted with one candidate at every node but node 0 having all 16
members, spread evenly over the most level pairs below it of which none is finer
in both levels than another, and every pair of members on different level pairs
fetching its lower bound, a full walk takes at most 19,845 cycles, so windows of
20,064 cycles or more leave room for any walk. That bound was not simulated. The
runs and the count are in ``runs/walk-length.rst``.

Deadline and clear
~~~~~~~~~~~~~~~~~~

The idle bank must be clear before its next window starts, whatever the walk's
state. The deadline is the cycle T + L - CLEAR_LEAD - 2, that is T + L - 194,
with CLEAR_LEAD = 192 and L the reporter's live window length, which switches
at the same boundary T. The reporter's count stops four cycles short of the
lead, which covers its input register, the boundary, the grant and a register
read that may take the bus first, so that CLEAR is on the bus by T + L - 191.
The deadline thus follows the length of the window in which the walk runs, not
the window being reported. A walk that has not started by the deadline is lost,
and its window is owed a record (Record stream in Interface).

At the ports, T is the cycle that starts at edge B + 6, where B is the edge at
which the first header of window w + 1 is sampled, so the deadline is the cycle
that starts at edge B + L - 188. A walk that waits for the record port starts
only if the last record handshake is on edge B + L - 189 or earlier. The last
walk query is granted in cycle B + L - 189, and a walk that ends in the
deadline cycle itself is complete. The overrun or owed record of a walk that
was cut short or lost raises ``rpt_valid`` at edge B + L - 186 if the port is
free.

At the deadline the reporter stops issuing walk queries and sends CLEAR for the
bank behind the last query. A walk that ends earlier sends CLEAR when it ends.
A walk that was cut short or never started is an overrun. The reporter sends no
further query for a bank after its CLEAR.

CLEAR_LEAD is checked against the slowest place, slice 0:

* CLEAR is on slice 5's ``qry_in`` by cycle T + L - 191 and enters slice 0's
  query register at the edge that starts cycle T + L - 185.
* A slice finishes its 128 clear writes within 136 cycles of receiving CLEAR,
  so slice 0 is clear by T + L - 49.
* The first header of window w + 2 is written in slice 0 at the edge that
  starts cycle T + L - 3, five slices ahead of the reporter's view.

That leaves 46 cycles. A slice starts its clear writes only after the counter
reads of queries that entered it before the CLEAR, so no walk read meets a
clear write.

Records
~~~~~~~

After the walk, the heavy pairs stream out on ``rpt_*`` in the order they
joined the set, as valid/ready records of key, levels and discounted count.
``rpt_last`` marks the window's final record, which also carries the empty,
overflow, overrun and saturated flags. A window whose walk never started is
owed one final record flagged empty and overrun. Owed records go out in window
order, up to the limit given with the record format and flags in Tavua-HHD
interface, section Record stream.

Buses through the row
---------------------

The top can't route east-west across a slice, because the slices use M1 to M6
and the top's only other layer, M7, is vertical. Every east-west bus therefore
passes through the slices with one register per slice, and every slice output
is driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Bus
     - Flow
     - Slice ports
     - Carries
   * - header
     - east
     - ``hdr_in_*``, ``hdr_out_*``
     - valid, source, destination, length, window parity
   * - reset
     - east
     - ``rst_in_n``, ``rst_out_n``
     - the core reset, one cycle per slice
   * - configuration
     - east
     - ``cfg_in_*``, ``cfg_out_*``
     - register writes and register reads from the AXI block
   * - answer
     - east
     - ``ans_in_*``, ``ans_out_*``
     - query answers, and register-read answers on their own channel
   * - query
     - west
     - ``qry_in_*`` (east edge), ``qry_out_*`` (west edge)
     - reporter queries and clears, and read data on its way to the AXI block

The west end is position -1 on every bus. It drives slice 0's ``hdr_in``,
``rst_in_n``, ``cfg_in`` and ``ans_in`` and takes slice 0's ``qry_out``. The
reporter takes slice 5's outputs and drives its ``qry_in``.

Query timing
~~~~~~~~~~~~

A query that is in its owner's query register during cycle c has its answer in
the owner's answer register during cycle c + QLAT, with QLAT = 6. The owner of
the root is the west end. A query driven onto slice 5's ``qry_in`` in cycle t
for an owner at position k therefore appears on slice 5's ``ans_out`` in cycle
t + 1 + 2(5 - k) + 6, which is t + 7 for slice 5 and t + 19 for the root. The
reporter schedules its queries so that no two answers need one slot of the
answer bus. A slice that holds its own answer while ``ans_in_valid`` is high
has met a design error, and an assertion fires.

Register reads
~~~~~~~~~~~~~~

A register outside the AXI block is read round the row. The read leaves on the
configuration bus with a 4-bit tag. The owning slice puts its answer on its
read channel (``ans_out_rd_*``) in the cycle in which the read itself appears
on its ``cfg_out``, so the read and its answer reach the east end together.
The reporter turns every read into exactly one READ_DATA on the query bus,
carrying the slice's data, its own register, or an error for an address nobody
owns. The west end hands it to the AXI block, which drops an answer whose tag
is not the one it waits for.

Tags are cleared by the core reset only, which also flushes the row, so an
answer left over from before an AXI reset can never match a later read.

Between the clocks
~~~~~~~~~~~~~~~~~~

``aclk`` rises on every other ``clk`` rising edge. A ``clk``-domain phase bit
marks these shared edges. A strobe from the AXI block is acted on by the core
side only on a shared edge, so one AXI transfer makes exactly one bus request.
An event from the core side (read data, the end of the sweep, a core reset) is
held in a ``clk`` register until an ``aclk`` edge has taken it. Both directions
are timed as ordinary synchronous paths.

Resets
------

Core reset
~~~~~~~~~~

A core reset clears all core state. The sequence is:

#. ``rst_n`` enters the west end's reset register, passes slices 0 to 5 on
   ``rst_in_n`` and ``rst_out_n`` one cycle each, and reaches the reporter,
   which registers it once more. The chain is 8 registers long.
#. When a slice's reset ends, it sweeps both banks of every counter RAM
   (128 cycles) and empties its candidate table.
#. The west end knows when the last sweep has ended. The core side then asks
   for a reload, and the AXI block re-sends every configuration register over
   the configuration bus as live writes, which load the pending, bank and live
   copies at once.
#. The west end waits until the last live write has passed slice 5, and starts
   the window timer at a fixed point, 256 cycles after the reset ends.

A "reload needed" level on the core side is set by the core reset and cleared
when the last live write has been issued. Whenever the AXI block leaves its own
reset with the level set, it starts the whole reload again. An AXI reset that
overlaps the end of the sweep or the reload can therefore delay counting but
never stop it.

The start is fixed so that the testbench and the reference model agree on the
first counted header. If ``rst_n`` is first sampled high at edge E0, and
``aresetn`` has been high for at least 4 ``aclk`` cycles before E0, the header
sampled at the top's ports at edge E0 + 256 + c (c at least 0) is counted in
window c div L. Headers sampled earlier are discarded. The budget behind
START = 256 is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - reset reaches slice 5 and its sweep ends
     - 6 + 128
   * - sweep end taken at an ``aclk`` edge
     - up to 2
   * - 30 live writes, one per ``aclk`` cycle
     - 60
   * - last write passes slice 5
     - 7
   * - total
     - about 203

START leaves about 50 cycles in hand, and the west end waits for it even when
sweep and reload finish earlier. If ``aresetn`` is first sampled low before the
west end has taken the last live write, the reload starts again when the AXI
reset ends, at A0, the first ``aclk`` edge with ``aresetn`` sampled high. The
timer then starts at edge E0 + 256 or 74 ``clk`` edges after A0, whichever is
later, which ``STATUS`` bit 3 shows. The restarted reload has the timing of the
defaults after an AXI reset, so the west end takes its last write 64 edges
after A0. It then waits SETTLE = 8 edges for that write to pass slice 5, and
the timer starts two edges later.

A remote read outstanding when a core reset starts is answered at once with
SLVERR. ``rpt_valid`` stays low during a core reset, and the owed-record count
is cleared by it.

AXI reset
~~~~~~~~~

An AXI reset alone returns the register file to its defaults and clears the
AXI block's transfer state. After it, the AXI block sends the defaults to the
core as ordinary writes, which take effect at the next window boundary. The
core keeps counting and reporting, and its counters and read tags keep their
values.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - A westward query meets the reset front head on and can jump a
       one-cycle reset. With 16 cycles the 8-register chain holds every core
       unit in reset together for 9 cycles, so nothing on any bus survives,
       and the AXI block sees the reset on 8 ``aclk`` edges.
   * - ``aresetn``
     - 2 ``aclk`` cycles
     - The ``clk``-side part of the AXI block samples ``aresetn`` only on
       shared edges, and sees it on two of them.

Shorter pulses are outside this specification. Both resets may be asserted in
any order and for any overlap. The AXI port accepts no transfer while
``aresetn`` is asserted or the defaults after an AXI reset are being sent, nor
after a core reset from ``clk`` edge E + 3 until the window timer starts, where
E is the first edge at which ``rst_n`` is sampled low. The decision to take a
transfer is registered on ``aclk``, so one can still be taken up to edge E + 2.
A write taken then stays in the register file and reaches the core with the
reload, so it is in force in window 0, and a remote read taken then is answered
with SLVERR and data 0.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - counters in every bank, candidate tables, windows, walk, heavy set,
       record stream, owed records, read tags, all count registers
     - the AXI register file (re-sent by the reload)
   * - ``aresetn``
     - the AXI register file (to its defaults) and the AXI transfer state
     - every core state, read tags, count registers

Errors and counts
-----------------

The block drops nothing silently:

* An insert dropped for a full region or a full queue is counted per slice.
* A walk cut short or never started is counted and flagged overrun.
* A window whose heavy set overflowed is counted and flagged.
* A count that rests on a saturated counter is flagged.

Count registers saturate at 2^32 - 1, except ``HEADERS`` and ``WINDOWS``, which
wrap. In a long window the root saturates after 262,160 maximum-length
headers.

An AXI access to an unmapped address, a write to a read-only register and a
write to ``WINDOW_LENGTH`` below 4096 are answered with SLVERR and change
nothing.

Floorplan
---------

The outline is long and narrow, about 6:1, because the flow cache and the
policer sit above and below the block. Headers enter at the west edge and
records leave at the east edge, so the long dimension is mostly wire, and
every east-west bus is registered in each slice.

The figures below were first estimated from the macro sizes and the cell
estimate. The outline in use, fixed at RTL freeze, is given under Outline at RTL
freeze at the end of this section. The estimates stay here because the plan's
reasoning behind them still holds.

Slice
~~~~~

A slice has four node columns and one candidate column.

* A lane is bank A (mirrored, pins east), about 11 um of lane logic, and bank B
  (pins west), so it is 8.36 + 11.0 + 8.36 = 27.72 um wide and 33.6 um tall.
* A node column has its row-0 lane at the north edge, its row-1 lane at the
  south edge, and its mask, hash and insert logic in a middle band of
  136.0 - 2 x 33.6 = 68.8 um.
* Neighbouring columns meet back to back, so every RAM pin faces lane logic.
* The candidate RAM (84 um tall, taller than the band) stands at the east side
  with its pins west, facing a 5 um channel that keeps them clear of column 3's
  bank B.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - counter RAMs, 16 x 8.36 x 33.6 um
     - 4,494 um2
   * - candidate RAM, 16.72 x 84.0 um
     - 1,404 um2
   * - macro area per slice
     - 5,899 um2
   * - cells after scan and repair (20,000 cells)
     - about 3,200 um2
   * - area at 52% utilization
     - 17,500 um2
   * - width, 4 x 27.72 + 5.0 + 16.72 + 1.4
     - 134.0 um
   * - height, column 135.2 plus 0.8
     - 136.0 um
   * - utilization at 134 x 136 um (18,224 um2)
     - 49.9%
   * - cell area left at 52%
     - 377 um2

The membership tags are the largest open item. They are 128 entries of 16 bits,
2,048 of the kit's smallest scan flop (0.3645 um2), or 747 um2 before their compare logic, about
twice the room left. Each micron of slice width gives 70.7 um2 of cell room at
52% and adds six microns to the die, so the flops alone need about 5 um more.
The first synthesis settles the width.

Buses enter and leave at the same heights on the west and east edges, in the
middle band, so that neighbouring slices connect straight across the channel.
Each edge carries 445 bus pins and 8 scan pins. The pins are on M6, which the
candidate RAM leaves free (its obstructions cover M1 to M4 only), so the
east-edge pins can sit behind it. At one pin per two M6 tracks (0.128 um), 453
pins take 58 um of the 68.8 um band. ``clk``, ``scan_en`` and ``slice_id`` enter
on the south edge.

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - west end
     - 16 um
   * - six slices
     - 6 x 134 = 804 um
   * - five channels between slices
     - 5 x 8 = 40 um (at most 12)
   * - east end
     - 36 um
   * - length
     - 896 um, rounded to 900 um
   * - height, slices 136 + south strip 6 + edge margins 4
     - 146 um
   * - aspect ratio
     - 6.2
   * - macros in the block
     - 102, 35,393 um2

The top's own 16,600 cells, about 2,300 um2 at the slices' density, sit mostly
in the two ends (7,072 um2 between them), with repeaters and feeders in the
channels and the strip. The strip, about 6 um tall, runs under the slices along
the south edge and carries the ``clk`` trunk, ``scan_en`` and the ``slice_id``
ties.

Top pins are on these sides:

* West edge: ``hdr_*``, ``rst_n``, ``scan_en`` and ``scan_in``.
* East edge: ``rpt_*`` and ``scan_out``.
* North edge, over the west end: ``aclk``, ``aresetn`` and ``s_axi_*``, 108 pins
  on M5 and M7 within the first 16 um.
* South edge, centre: ``clk``.

Slices route on M1 to M6 and the top up to M7.


Outline
~~~~~~~

The RTL was frozen at commit 370104a. From here an RTL change needs a reason
from a report, a review or a failing test. The first layouts kept the estimate's
146 um height and gave a die of 1040.5 x 146.1 um (7.1:1), because the slice
holds about 31,000 cells at synthesis instead of 20,000. The requirements fix
the ratio at about 6:1 and leave the height to the flow cache and policer above
and below, so we derive the height from the corrected area and the ratio, and
hand it to chip integration as the block's fixed height.

The slice's floorplan script takes its area A from its synthesized cells, grown
by a fifth for scan, repair and taps, and its macros, at 52%. The die is six
slices, five channels of 8.1 um, a 1.08 um keep-out beside each end region and
the two end regions (about 6,700 um2 of cells at their own utilization, from
the top's first layouts) long, and a slice plus the 9.936 um south strip tall.
At a ratio r of 6, the slice height h solves

.. math::

   r\,(h + 9.936) = \frac{6A + 6700}{h} + 5 \times 8.1 + 2 \times 1.08

and is rounded to whole rows, with one empty row at the north and south edges
so that no rail or rail via stands past the outline. The width is A / h in an
even number of sites. The top's script then sets the die height to the slice
height plus the strip, rounded up to a row, sizes each end region from its share
of the top's cells, and widens the west end where the 108 AXI pins need more
of its north edge (review finding O1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Plan
     - First layouts
     - In use
   * - slice (width x height)
     - 134 x 136 um
     - 158.652 x 136.080 um
     - 144.612 x 149.310 um
   * - slice area (at most 22,000 um2)
     - 18,224 um2
     - 21,589 um2
     - 21,592 um2
   * - middle band
     - 68.8 um
     - 68.9 um
     - 82.1 um
   * - lane logic between a column's banks
     - 11 um
     - 16.1 um
     - 12.8 um
   * - west end width
     - 16 um
     - 14.256 um
     - 13.284 um (AXI pins)
   * - channels between slices
     - 8 um (at most 12)
     - 8.1 um
     - 8.1 um
   * - east end width
     - 36 um
     - 33.804 um
     - 31.104 um
   * - south strip height
     - about 6 um
     - 9.936 um
     - 9.984 um
   * - die (width x height)
     - 900 x 146 um
     - 1040.472 x 146.070 um
     - 952.668 x 159.300 um
   * - die area (at most 156,000 um2)
     - 131,400 um2
     - 151,982 um2
     - 151,760 um2
   * - aspect ratio
     - about 6:1
     - 7.12:1
     - 5.98:1

The figures in use come from the floorplan logs of the layout at commit
ea52db0 and later. The lane logic narrows by about 3 um against the first
layouts, at about 56% local density. The M5 straps of the slice grid land vias on
the RAMs' M4 supply bars wherever they cross a RAM, so each RAM steps towards
its lane logic, one track at a time, until its pin column stands 0.15 um clear
of every strap, and M5 is blocked over the 76 nm gap between a RAM's pins and
its M4 obstruction (run record ``slice-outline``).

Size and row count
~~~~~~~~~~~~~~~~~~

The block is counted as placed. The slice placed at 33,570 cells and the top's
own logic at 18,495, so the block is about 220,000 placed cells (about 227,000
as routed) against the estimate of 137,000. ``ROWS`` could be 1 to 3, and the
plan's rule would pick the value that comes nearest the estimate. One row would
remove four lanes and half of every tag per slice (an estimated 7,000 cells),
which still leaves the block near 185,000 cells. It would also halve the macro
count to 54 and leave a single count-min row, whose estimate is no longer a
minimum over independent hashes. ``ROWS`` = 1 is therefore rejected. The 102
macros and the count-min minimum over two rows take precedence over the cell
count, which the requirements give as an estimate (review finding O2).

Clocking
--------

``clk`` enters at the middle of the south edge. A balanced trunk along the
strip feeds the six slice ``clk`` pins with matched delay, because the
slice-to-slice paths see any difference directly, and feeds both ends.
``aclk`` clocks only the AXI block, and its tree is matched to the ``clk``
tree's arrival at the west end.

The counter RAMs' clock pins may be fed up to 75 ps ahead of the lane
registers. That meets the RAMs' 50 ps hold and the 8 ps hold uncertainty
without a delay chain on every input. The budget for hold buffers is 10% of a
slice's cells.

Clock gates (``hhd_clock_gate``, with the test enable on ``scan_en``) cover each
counter bank's RAM clocks and the configuration, heavy-set, queue and
idle-engine registers. A bank's clocks run only for its own traffic, walk reads
and clear.

Budgets
~~~~~~~

The counter add runs from the RAM read through the forward, the add and the
write. The hash runs from the slice's header register to the RAM's read
address. Both are fixed to one cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Term (ps)
     - A0, 1041.6
     - B0, 1000
     - C0, 909.09
   * - counter add, RAM read with derate
     - 240
     - 240
     - 240
   * - counter add, RAM setup
     - 50
     - 50
     - 50
   * - counter add, uncertainty
     - 30
     - 30
     - 30
   * - counter add, OCV and skew
     - 10
     - 10
     - 10
   * - counter add, left for logic and wire
     - 712
     - 670
     - 579
   * - counter add, margin over 500 of logic and wire
     - 212
     - 170
     - 79
   * - hash, early RAM clock
     - 75
     - 75
     - 75
   * - hash, RAM setup, uncertainty, OCV and skew
     - 90
     - 90
     - 90
   * - hash, left for logic and wire
     - 877
     - 835
     - 744
   * - hash, margin over 650 expected
     - 227
     - 185
     - 94

Port budgets follow fixed shares of the period.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Share
     - A0 (ps)
     - B0 (ps)
     - C0 (ps)
   * - slice output, flop to pin
     - 40%
     - 416.6
     - 400
     - 363.6
   * - channel and skew between slices
     - 20%
     - 208.3
     - 200
     - 181.8
   * - slice input, pin to flop
     - 40%
     - 416.6
     - 400
     - 363.6
   * - header input, outside the block
     - 40%
     - 416.6
     - 400
     - 363.6
   * - header input, port to input register
     - 60%
     - 625.0
     - 600
     - 545.5
   * - report ports, outside the block
     - 50%
     - 520.8
     - 500
     - 454.5
   * - AXI ports, outside the block (``aclk``)
     - 45%
     - 937.4
     - 900
     - 818.2

The slice's constraints therefore set 60% of the period (625.0 ps in A0) as
input and output delay on every bus port. The earliest delay on those ports is
20 ps, the fastest clock-to-output of a neighbouring slice, and 2% of the
period where that is less (18.1 ps in C0), the hold share that the slice's
sign-off allows.

Each slice port has a buffer of its own, held at the pin, so a slice output
drives only the channel and its neighbour's pin stub and port buffer. The load
that the slice's constraints set on every output is built up from the routed
slice as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - fF
   * - channel, 8.1 um of M4 at 0.189 fF/um
     - 1.53
   * - neighbour's pin stub, longest 1.82 um (``ans_in_dst[12]``)
     - 0.34
   * - neighbour's port buffer (BUFx3, slow corner)
     - 0.59
   * - sum
     - 2.46
   * - load set on each slice output
     - 4.0

The remaining 1.5 fF covers a larger port buffer chosen by repair and the vias
at both pins. Before the buffers were held at the pins, the placer had pulled
them up to 110 um into the slice, and each input pin carried 21 fF of wire.

A0 is closed with LVT and RVT cells and as little SLVT as it needs, aiming
under 10%. The limit of 35% is then headroom for B0.

Power and IR
------------

Slices have M5 and M6 straps with pins on M6, and the top joins them with M7
straps. The static drop limit of 3% per rail is shared between the levels,
because their drops add: 1% in the slice and 2% in the top. At the typical
supply of 0.70 V, that is 7 mV and 14 mV.

The RAM figures come from the requirements as a floor and from the macros'
Liberty, which charges 1.345 pJ on each rising and falling clock edge whatever
the enables do. A counter RAM with both clocks running every cycle draws
4 x 1.345 pJ per cycle, 5.16 mW at 960 MHz, 5.38 mW at 1.0 GHz and 5.92 mW at
1.1 GHz. Sign-off
takes the Liberty power at the workload's activity and raises no RAM below the
floor. The figures rest on a typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Per slice, one header per cycle (mW)
     - Floor
     - A0
     - B0
     - C0
   * - 8 active counter RAMs
     - 32
     - 41.3
     - 43.0
     - 47.3
   * - 8 idle counter RAMs, clocks gated
     - 8
     - 8
     - 8
     - 8
   * - candidate RAM
     - 3
     - 3
     - 3
     - 3
   * - total, counting
     - 43
     - 52.3
     - 54.0
     - 58.3
   * - total, during a clear (idle bank at the active floor)
     - 67
     - 76.3
     - 78.0
     - 82.3

Without the bank clock gates the idle RAMs would draw the full clock power, and
a slice's RAMs about 90 mW. The workload for power and IR includes a clear,
when every bank is busy.

Each level's static analysis is fed where the level above reaches it, not over
the whole length of its top-layer pins. The top is fed where an assumed chip
grid of horizontal M8 straps, in VDD and VSS pairs 21.6 um apart, crosses its M7
straps. A slice is fed where the top's M7 straps cross its M6 supply pins. The
top's M7 straps stand every 5.4 um, because at 10.8 um the RAMs of a slice's
first column were up to 10 um from a feed and the slice's drop reached 1.15% on
VSS. The feed points are generated from the top's grid by
``scripts/power_sources.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail drop at the workload's power
     - Share
     - A0
     - Run
   * - slice
     - 1%
     - 0.67%
     - whole run of 09:43
   * - top, slices at their own power
     - 2%
     - 1.13%
     - whole run of 10:20
   * - sum
     - 3%
     - 1.80%
     -

Scan
----

Each slice has eight chains. At the top, chain i runs from ``scan_in[i]`` on
the west edge through the west end, slices 0 to 5 and the east end to
``scan_out[i]`` on the east edge. A lockup latch sits at each slice output and
at each change of clock. In the RTL ``scan_out`` is tied low and ``scan_in`` is
unused, and the chains are stitched in the layout flow.

B0 timing ECO
-------------

B0 raises the clock from 960 MHz to 1.0 GHz, 41.6 ps per cycle, by timing ECO
rounds on the routed A0 database after netlist freeze. The rules are:

* Only sizing, Vt swaps and data-path buffers are used.
* The clock tree, flops, macros and scan chains stay as they are.
* At most 4% of any level's instances are added or moved.
* Each round is proved equivalent to the frozen netlist and signed off again,
  and its WNS, TNS and changed instances are recorded.
* The slice master serves six placements, so its ECO must close in all six
  contexts.
* SLVT stays within 35% of cells.

Vt swaps keep the footprint and move nothing, so they come first. The ID
register keeps its value, because B0 changes no logic.

The allowance follows from the routed A0 cell counts (taps and fill aside),
which replace the plan's estimates of 20,000 and 16,600.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Instances (routed A0)
     - 4% allowance
   * - ``hhd_slice``
     - 34,534
     - 1,381
   * - ``hhd_top`` own logic
     - 21,475
     - 859

C0 timing ECO
-------------

C0 raises the clock from 1.0 GHz to 1.1 GHz (909.09 ps, ``aclk`` 1818.18 ps) by
further timing ECO rounds on the routed B0 database, under the same rules. The
4% allowance above is shared by B0 and C0, since both count against A0. The
constraints are the A0 ones at the shorter period, so every port budget keeps
its share (tables above).

At 909.09 ps B0 misses by about 70 ps on the slice's counter adds and the top's
reporter sums and counters, on paths of about 800 ps that are almost all cell
delay and still mostly RVT. A swap from RVT to LVT, or from LVT to SLVT, makes a
stage about 15% faster without moving it, so swaps on the worst stages close
the gap, and sizing and buffers take what is left. The ID register keeps its
value, because C0 changes no logic.

Revision D0
-----------

A0 is taped out, and B0 and C0 are ECOs on its routed database. None of them
can take a change in metal alone, because the block has no spare cells and the
ID register's revision field is a constant folded into the read multiplexer. D0
is the next full-layer revision. It keeps A0's function, outline, pins, macros
and macro places, and adds what later metal-only revisions need: spare
cells, a revision field built from tie cells, and M2 as the lowest signal
layer. It also takes in what A0 taught us about the clock trees and the scan
order. D0 closes at C0's 909.09 ps as built, without an ECO, so every speed
grade can be cut from it. D1, a metal-only revision on D0, follows (Revision
D1).

A0, B0 and C0 stay as released. Their netlists and DEFs rebuild byte for byte,
and make compares their checksums with those of release 1.1. D0's RTL is the
frozen RTL with one patch, which make applies to a copy. D0 has constraints of
its own, and the stages whose behaviour changes (spare cells, scan order and
clock trees) take D0 settings that leave A0's run as it was (review finding D3).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - D0
   * - clocks
     - ``clk`` 909.09 ps, ``aclk`` 1818.18 ps, ``shift`` at 10 ns as before
   * - function
     - A0's, except the ``ID`` register's revision field (Revision ID)
   * - limits
     - each level's locked limits, with C0's period and throughput goals (at
       most 0.90909 ns, at least 1,100 Mpps)
   * - outline, pins, macros
     - A0's (die 952.668 x 159.300 um, slice 144.612 x 149.310 um, 102 macros
       in A0's places)
   * - cells
     - A0's design closed at 909.09 ps, plus the spare and ID cells, within
       each level's locked cell ceiling
   * - SLVT
     - at most 35% of cells, as little as closure needs
   * - signal layers
     - slice M2 to M6, top M2 to M7

Revision ID
~~~~~~~~~~~

The high half of ``ID`` is still the constant "HD". The low half comes from
``hhd_revision_id``, a wrapper of 16 bit cells inside the AXI register block
(``hhd_axi_regs``). A bit cell is a TIEHIx1 and a TIELOx1 side by side, and the
bit's net is on the cell that gives that bit of the package constant
``ID_VALUE``. Both cells of every pair are kept through synthesis, and the
pairs are placed beside the AXI block's read multiplexer.

A metal-only revision changes a bit by moving its net to the other cell of the
pair, which changes V1 and M2 only. Equivalence checking still sees every bit as
a constant. The value of each revision is given in Tavua-HHD interface, section
Revision ID.

Spare cells
~~~~~~~~~~~

Each level has groups of spare cells for metal-only changes. A group holds two
NAND2x1, two NOR2x1, two INVx2, one BUFx2, one AOI22x1, one AO22x1 and one
SDFHx1, all RVT, and a TIELOx1 that ties every input of the logic cells and the
flop's D. It takes about 4.5 um of one row (1.22 um2). The AO22x1 with one of
the inverters on its select serves as a 2:1 multiplexer, because the kit has no
MUX2 (review finding D4). The flop is clocked by the level's ungated ``clk`` and
sits in its region's scan chain.

The groups are placed at a regular pitch over the standard-cell area and fixed
before the design's cells are placed, so placement flows round them. A group
whose lattice point falls on a macro takes the free row space nearest to it.
The logic cells' outputs are left open. The spare flops keep the block full
scan and give a later change a flop with its clock in place.

The count follows from each level's geometry and a reach of about 25 um, the
largest distance from a design cell to the nearest group.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 10 20

   * - Level
     - Where
     - Groups
     - Cells
     - Largest distance, placed D0
   * - ``hhd_slice``
     - a lattice of four columns, one to each node column, by four rows over
       the lanes, and a column of nine east of the lanes
     - 25
     - 275
     - 24.6 um
   * - ``hhd_top``
     - a column of four in the west end, a column of five in the east end, and
       one in the strip below each of the five channels
     - 14
     - 154
     - 22.1 um outside the strip

East of the slice's lanes the candidate RAM leaves only a 4 um strip of port
registers, narrower than a group. A first lattice of five columns by four rows
(20 groups) pushed the groups beside the RAM into the channel west of it and
left those registers 29.7 um from a group, so that column has nine rows, close
enough in height to reach across the RAM's width (run record D0 spare cells).
The slice's 275 cells are 0.78% of its cells and the top's 154 are 0.82% of its
own. The top's logic lies in its two ends and at the channel heads. Between the
channel heads the strip holds only repeaters and the ``slice_id`` ties, so it
gets no groups, and a cell there can be up to 79 um from a group. The reach is
therefore held in the ends and at the channel heads, and the strip's cells are
reported apart (review finding D2).
Spare cells are reported apart from the design's cells and do not count against
the cell estimate.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

Both levels' D0 constraints set ``set_max_transition -clock_path 90`` (ps) on
every clock in both modes. We take the figure from the period first, as 10% of
909.09 ps (90.9 ps) rounded down to 90 ps.

The kit's sequential library (RVT, SS, 0.63 V, 100 C) indexes the clock pin's
transition from 5 to 320 ps, and the clock pins allow 320 ps, so the limit comes
from what a slow clock costs inside that range. The figures below are read from
the tables of the scan flop and the clock gate that the design uses, with the
data transition at 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Term (ps)
     - Table
     - Clock 20 ps
     - Clock 80 ps
     - Clock 160 ps
   * - SDFHx1 clock to QN, rising, 2.88 fF
     - ``cell_rise``, QN from CLK
     - 96.6
     - 114.1
     - 129.1
   * - SDFHx1 hold, D falling
     - ``hold_rising``, ``fall_constraint``
     - 2.9
     - 19.9
     - 32.8
   * - SDFHx1 setup, D rising
     - ``setup_rising``, ``rise_constraint``
     - 36.1
     - 21.2
     - 16.3
   * - ICGx1 setup, ENA rising
     - ``setup_rising``, ``rise_constraint``
     - 64.1
     - 72.5
     - 89.6

From 20 to 80 ps of clock transition the flop's clock to output grows by
17.5 ps and its hold by 17.0 ps, while its own setup falls by 14.9 ps. On a path
between flops at the same transition the launch and the capture therefore nearly
cancel, and the cost falls on hold at FF, on the enables of the clock gates and
on the trees' insertion delay, which the OCV derate scales. From 80 to 160 ps
the flop's clock to output grows by another 15.0 ps, its hold by 12.9 ps and the
gate's enable setup by 17.1 ps, so we hold every clock pin near the 80 ps
column.

The trees are built to meet the limit at SS. The hard cases are the gates in
front of the counter RAMs, each of which drives one RAM clock pin of 25 fF. Into
23.04 fF at an input transition of 80 ps the kit's ICGx1 gives a rising output
transition of 329 ps, ICGx4 89 ps and ICGx5 75 ps (``rise_transition`` of
GCLK), and the pin's own 25 fF and its wire add to that. Such a gate is made
stronger, or a buffer follows it, wherever its pin needs it.

The project's clock report reads the slew at every pin of each clock tree
(ports, buffers, gates, lockup latches and clock pins) on the routed layout, at
SS, TT and FF in both modes, and fails where one is over the limit.

``aclk`` tree
~~~~~~~~~~~~~

In A0 a chain of ten BUFx2 at the ``aclk`` root was grown until the mean
arrival of the ``aclk`` registers met that of the west end's ``clk`` registers
at SS (run record Clock tree of the top). The chain is all cell delay, while
``clk`` reaches the west end over about 500 um of trunk wire, so the two drift
apart at the other corners. At FF ``aclk`` arrived 33 ps ahead of ``clk``
(237.4 against 270.0 ps), and hold repair padded the transfers between the
clocks.

D0 builds ``aclk``'s path with the same share of wire and cells as ``clk``'s
path to the west end. From the ``aclk`` pin the path runs down the west end,
east along the south strip and back, through a copy of that part of the ``clk``
trunk (the same buffer cells at the same spacing, and so the same wire length),
up to the last stage whose copy still leaves ``aclk`` early at SS. Local
buffers of the kind that ``clk``'s tree uses in the west end then take the
rest, and feed the AXI block's own tree. Both clocks then move alike from
corner to corner.

The layout tool's estimate and extraction read the ``clk`` trunk up to 16 ps
away from sign-off's extraction, and not by the same amount for every tree, so
a balance struck on them misses by more than the limit. The routed top is
therefore trimmed as an ECO on sign-off's own parasitics of it: the last local
stage takes the size, or the stage count one more or one less, that gives the
smallest skew over every crossing pair at SS and FF, and only those stages are
placed and routed again (run record D0 clocks).

The target is the clock skew on every path from an ``aclk`` register to a
``clk`` register and from a ``clk`` register to an ``aclk`` register, at most
10 ps at SS and at FF. A mean over the west end is not enough, because it can
hide a group of ``clk`` registers that exchange data with the AXI block 15 ps
late (review finding D5). The clock report lists the worst skew of these paths
at each corner and fails above 10 ps.

Scan order
~~~~~~~~~~

* Chains keep A0's regions, eight bands at each level.
* Within a chain the flops are grouped by their clock gate (the net at the
  flop's clock pin). The groups follow each other in placement order, and so do
  the flops inside a group, so a chain leaves each gate's branch of the tree
  once.
* Once the tree is built, each gate's run of a chain is ordered again by the
  tree's leaves, from the latest clock arrival to the earliest, so that a shift
  step inside the run never reaches a later clock. Flops of one leaf keep their
  placement order.
* Lockup latches stand only where a chain changes clock or level.
* Spare flops join their region's chain on the ungated ``clk``.

In A0 the chains follow placement within each clock, whatever the gate, and
most of the top's hold cells (2,245 from the clock tree step and 244 from
routing) are on scan shift paths (see Runs). D0 must at least halve the
buffers and delay cells on shift-only paths at each level against A0, as counted
by ``make shift-hold``, which classes every such cell outside the clock trees by
what it feeds, whatever its name.

Lowest signal layer
~~~~~~~~~~~~~~~~~~~

D0 routes signals on M2 and above at both levels, as A0 already does. D1 must
leave every layer through M1 and V0 as D0 has it, and D1's GDS is compared with
D0's on those layers. Every cell pin in the kit is on M1, so an M1 wire from a
spare input or an ID bit to its tie cell would have to be cut in D1 (review
finding D1). Pins are therefore reached by V1 from M2, and a check on each
routed D0 DEF fails on any signal wire on M1.

Budgets at 909.09 ps
~~~~~~~~~~~~~~~~~~~~

D0 runs at C0's period, so its budgets are those of the C0 column under
Budgets. C0 met them by an ECO on B0's database, and D0 must meet them as
built.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Budget (ps)
     - Against
   * - counter add, logic and wire
     - 579
     - about 500 expected, a margin of about 47 ps after OCV on the read and
       the logic
   * - hash, logic and wire
     - 744
     - about 650 expected, about 682 with OCV
   * - slice output, channel, slice input
     - 363.6, 181.8, 363.6
     - 40%, 20% and 40% of the period
   * - header input, port to register
     - 545.5
     - 60% of the period
   * - report ports, outside the block
     - 454.5
     - 50% of the period
   * - AXI ports, outside the block
     - 818.2
     - 45% of the ``aclk`` period

Revision D1
-----------

D0's masks are cut, and its first users asked for two small changes. Both go
into D1, a revision that changes metal alone on D0's routed top. The slice is
D0's, file for file, and the top keeps every cell of D0 in its place.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Change
     - D0
     - D1
     - Built from
   * - ``ID``
     - 0x4844_0D00
     - 0x4844_0D01
     - bit 0's net moved to its pair's TIEHI
   * - 0x020 and 0x024 (``SEED2_LO``, ``SEED2_HI``)
     - unmapped: SLVERR, read data 0
     - read as zero, writes ignored, OKAY; no register and no request
     - eleven spare cells at the west end
   * - owed final records
     - up to 255
     - up to 15
     - three spare cells at the east end

The seed-row addresses answer OKAY so that one driver serves this block and a
three-row derivative, which writes and reads all three seed rows. The owed
limit bounds how long owed records hold back the next walk after a long stall
of the mitigation engine: at one record every other cycle, 255 owed records
delay it by up to 510 cycles, which at the shortest window can make that walk
overrun as well, and 15 by 30. The rule keeps D0's form with the new limit: a
lost window is owed while the count is below 15, and also at 15 when an owed
record leaves in the same cycle, so that the count then stays at 15 (review
finding E1). Interface gives both changes at the ports.

Rules of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- D1 starts from D0's final top (the trimmed layout) as released. Make compares
  the rebuilt D0 netlists and DEFs with release 1.2's checksums and stops on a
  difference, since the new masks must fit the wafers of the D0 that was cut
  (finding E2).
- No cell is added, removed, moved, resized or swapped in threshold voltage.
  Spare inputs leave their group's tie net for design nets, spare outputs drive
  the changed pins, and the ID bit's net moves to the other cell of its pair. An
  old driver whose loads all moved stays in place with its output open.
- Only the nets whose pins changed are routed again, on M2 to M4, which keeps
  the masks to order to seven (M2 to M4 and V1 to V4). A net that
  lost a pin is routed anew, and one that only gained pins keeps its wire and
  gets new branches. Every other net is held as fixed shapes meanwhile, so the
  clock trees, the clock-path slews and the ``aclk`` crossing skew carry over
  from D0. Vias into pins keep their M1 pads inside the pins.
- A comparison of D0's and D1's DEFs must name the rewired nets alone and no
  clock net, and an XOR of the merged shapes of each GDS layer must find no
  difference at or below M1 and V0. The layers that differ are the masks to
  order (finding E4).

Logic on the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL patch of D1 states each change as exactly the function that its spare
cells build, so that the proof of the netlist needs no argument about
unreachable states (finding E3).

- Seed row 2. The address register's inverted outputs of bits 9 to 1 go through
  four NAND2, two NOR2, an AOI22 used as a NAND2, a NOR2 with bit 3 and an
  inverter, which gives low exactly for word addresses 0x008 and 0x009. Two AO22
  used as AND2 gates then mask the error input of each response register's next
  state: the capture term in front of ``read_failed`` and the error input in
  front of ``write_failed``. The decode runs on ``aclk`` into registered
  responses, and the register writes and configuration requests keep D0's
  error term, so a write to these addresses still changes nothing.
- Owed limit. D0's count is eight flops, and its increment is gated by a net
  that tells a count below 255. That net's loads move to a NAND2 of two NOR2
  gates, which tells that the low four bits are not all ones. Since the count
  never passes 15, this is the limit of 15, and the RTL states the same test of
  the low four bits.

Verification
~~~~~~~~~~~~

D1's RTL is D0's patched RTL with a further patch, and the reference model and
the bench take patches of their own, all applied by make to copies. The bench
patch changes only the three expectations above and adds their tests. The bench
predicts the owed records and ``WALK_OVERRUNS`` from the timing of each stall,
as the reference model does, since the count that a stall leaves depends on
where it ends. A0 to D0 keep the unpatched bench. Sign-off's ``equiv`` (against
D1's RTL synthesized) and ``rtl`` prove D1's routed netlist, and its ``frozen``
check compares D1's layout with D0's.

Every budget and limit holds as for D0 at 909.09 ps. Neither change is expected
to bind: the decode has the ``aclk`` period, and the owed test is two gates in
front of the counter's enable. A new path that missed hold at FF would take a
spare buffer or a longer wire, never a cell swap.

