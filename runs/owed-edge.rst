Owed records at the limit
=========================

Simulation run behind the edges of the owed limit in Tavua-HHD interface,
section Record stream.

What was run
------------

On 2026-12-27, with the checkout at commit 32bd24f, ``make d1-rtl`` gave D1's
RTL and bench. Both were copied to a scratch folder, with two-line models of
the tie cells that ``hhd_revision_id`` instantiates. The bench got one test and
one print in its clock process. The print gives the edge of each record
handshake, and of each edge at which the record unit's ``walk_lost``, ``owe``
or owed load (``load`` and ``offer_owed``) is high. Nothing in the RTL was
changed. The bench was built with Verilator as ``tb/run_bench.sh`` builds it.
The test and the print are not in the repository.

The test programs ``WINDOW_LENGTH`` 4096 and every threshold 2^32 - 1, restarts
the core, and drives no header, so that every window has an empty walk and one
final record. ``rpt_ready`` is held low from the start. Window 0's record waits
in the record register, windows 1 to 15 are lost and owed (the count reaches
the limit of 15), and window 16 is lost in window 17. B is the edge at which a
header at the first cycle of window 17 would be sampled, and L = 4096.
``rpt_ready`` is raised so that window 0's record leaves on one of five
successive edges, and the first owed record's handshake H comes two edges
later.

Results
-------

In every run ``walk_lost`` was high in the cycle before edge B + L - 187, so
window 16 is lost on that edge.

===========  ==================  =================================  =======
H            first owed record   count at edge B + L - 187          owed
             loaded (rpt_valid                                      records
             raised)                                                sent
===========  ==================  =================================  =======
B + L - 188  B + L - 189         14, another owed record loaded on  16
                                 that edge: stays 14
B + L - 187  B + L - 188         14 to 15                           16
B + L - 186  B + L - 187         15, the first owed record loaded   16
                                 on that edge: stays 15
B + L - 185  B + L - 186         15, no record loaded: window 16    15
                                 dropped
B + L - 184  B + L - 185         15, no record loaded: window 16    15
                                 dropped
===========  ==================  =================================  =======

Each run ended with BENCH PASS (the test checks no record).
