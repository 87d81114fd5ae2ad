Top mutants
===========

The mutants check of the top draws 30 mutants over all modules and 20 more in
control logic. Before this work it caught 26 of 30 (86.7%, bar 85%) and 19 of 20
(95%, bar 70%). Five survived, and the same five came back in a repeat run
(``--only mutants -j 4``, 1085 s):

- 4: ``rtl/hhd_pkg.sv:101``, ``NODE_SRC_LEVEL[i] == src_level`` stuck at 1 in
  ``node_of_levels``, in the logic of ``u_reporter.u_discount.bound_node``
- 7: ``rtl/hhd_slice_ctrl.sv:134``, reset of ``u_slice_0.u_ctrl.g_threshold[0]``
  removed (``rst_n`` stuck at 1)
- 19: ``rtl/hhd_reporter.sv:160``, ``u_reporter.ans_valid_q`` stuck at 1
- 20: ``rtl/hhd_clock_gate.sv:9``, the write clock gate of one counter RAM
  (``u_slice_3``, node 3, row 1, bank 0) enabled for ever
- 105 (control): ``rtl/hhd_axi_regs.sv:61``, ``u_axi.aresetn_seen`` stuck at 1

Killed
------

Mutant 20 changed nothing but the clock power of one idle bank, which the design
review requires to be zero outside walks and clears. The macro models in
``tb/models`` now raise an error on any clock edge at a port whose enable is low
(the counter RAM's read and write ports, and the candidate RAM). The check is left
out of the scan shift simulation, which opens every gate, by ``SCAN_MODE``. It was
seen to fail on a copy of the RTL with every write gate forced open, and the
mutants run now fails mutant 20 in its first bench run::

  %Error: fakeregfile_128x64.v:50: Assertion failed in hhd_tb.dut.u_slice_3.g_node[3]
  .u_node.g_row[1].u_lane.g_bank[0].u_ram.u_macro: write clock edge while the write port is idle

Mutant 105 removes the AXI block's extra reset cycle, so the block leaves an AXI
reset one ``aclk`` cycle earlier. The RTL keeps that cycle so that the phase bit
has seen ``aclk_toggle`` start before the first request. Traced through
``hhd_clk_phase.sv``, the phase bit is right from the ``clk`` edge after the
toggle starts, which is a full ``clk`` cycle before the mutant's first request can
be taken. What changes is timing only: the defaults, a restarted reload and the
opening of the port all come one ``aclk`` cycle earlier. The interface used to
keep the port closed "while the defaults are sent" without fixing the edge, so
no test could judge it.

We traced the exit from an AXI reset through ``hhd_axi_regs.sv``,
``hhd_reload.sv`` and ``hhd_axi_slave.sv`` and confirmed it in simulation. With A0
the first ``aclk`` edge that samples ``aresetn`` high, the block is still in reset
on A0, the reload pass starts on A0 + 1, its 30 default writes leave on A0 + 2 to
A0 + 31, ``accept`` rises after A0 + 31, the ready outputs rise after A0 + 32 and
the first handshake falls on A0 + 33. The interface (AXI4-Lite slave, Leaving an
AXI reset) now gives these edges for an AXI reset while the window timer runs,
and the bound "no ready before A0 + 33" for every AXI reset.

The AXI monitor checks both sides. No ready may be high on edges A0 + 1 to
A0 + 32 after any AXI reset (the old check stopped at A0 + 28). When the timer is
known to run and ``rst_n`` stays high, a transfer offered on A0 + 32 must be
taken on A0 + 33. The monitor infers the running timer from the resets alone
(256 ``clk`` edges after a core reset, pushed back 128 edges by an AXI reset before
that), so it reads no signal inside the design. The ``axi_reset`` run fails
unless all 13 resets of its mid-read loop had their opening edge checked.

On scratch copies of the RTL, the ``axi_reset`` run fails with the mutant (in
the bench's Verilator build) and with a copy that holds the block in reset one
cycle longer (in the four-state simulator)::

  mutant 105:  BENCH FAIL axi monitor, clk edge 1121 (1167.1 ns): the port is ready
               at aclk edge 32 after aresetn rose, before edge 33
  one later:   BENCH FAIL axi monitor, clk edge 1133 (1179.6 ns): a transfer offered
               on aclk edge 32 after aresetn rose was not taken on edge 33

The unmodified design passes all 11 bench runs (``--only bench -j 3``, 50 s of
runs, 183 s in all), and the mutants check now fails mutant 105 in its
``reset_mix`` run with the first of these lines.

Equivalent
----------

These three change no output under any input that the specification allows. The
proof engine could not decide them in its minute, so they still count as
survivors.

- **4.** The mutated term is entry 1 of the node table, levels (4,3). Stuck at 1,
  it makes ``node_of_levels`` return 1 for every pair whose destination level is
  3, unless a later entry matches. The later entries hold (3,3), (2,3), (1,3) and
  (0,3), so every source level from 0 to 4 still gets its own node, and (4,3) is
  node 1 either way. Only a source level of 5 to 7 would differ. The bound levels
  come from two heavy set members, whose levels are read from the same node
  table, so they are always 0 to 4.
- **7.** The reset of node 0's pending and bank thresholds in slice 0 is lost. A
  core reset always sets "reload needed" at the west end, and the window timer
  does not start until a complete reload pass has cleared it (``hhd_west.sv``,
  ``running``). Every pass sends all 30 registers in order as live writes, and a
  live write loads the pending copy and both bank copies (``hhd_slice_ctrl.sv``,
  ``g_threshold``). An AXI reset during the pass restarts it from index 0. So
  before any header is counted, any boundary, or any walk that reads the threshold,
  all three copies have been written, and their reset value is never read.
- **19.** ``cand_push`` in ``hhd_walk.sv`` is ``candidate_answer && ans_valid && ...``,
  and ``candidate_answer`` already needs ``slot_busy[0]``. A slot is reserved when
  its query is granted, and its answer arrives in exactly that slot. Only a core
  reset drops a query, and a reset of the minimum 16 cycles holds every unit in
  reset together for 9 cycles, which clears the reporter's slots and every bus, so
  ``ans_valid`` equals ``slot_busy[0]`` outside reset. The walk's own assertion
  (``ans_valid == slot_busy[0]``) holds in every bench run. A pulse shorter than
  the specification's minimum can drop a query whose slot survives, and the
  specification gives no outcome there, so no test can judge it.

Result
------

====================  =====================  =====================
Run                   all (bar 85%)          control (bar 70%)
====================  =====================  =====================
before                26 of 30, 86.7%        19 of 20, 95%
mutant 20 killed      27 of 30, 90%          19 of 20, 95%
mutant 105 killed     27 of 30, 90%          20 of 20, 100%
====================  =====================  =====================

The check took 948 s at ``-j 4`` after mutant 20, against 1085 s before, mostly
from the shorter bench, and 915 s at ``-j 3`` after mutant 105
(``--only mutants -j 3``). In that run one control mutant (98) was proved
equivalent and is counted as neither caught nor survived. Mutants 4, 7 and 19
survive as before.
