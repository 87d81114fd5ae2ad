Top mutants
===========

The mutants check of the top draws 30 mutants over all modules and 20 more in
control logic. Before this work it caught 26 of 30 (86.7%, bar 85%) and 19 of 20
(95%, bar 70%). Five survived, and the same five came back in a repeat run
(``--only mutants -j 4``, 1085 s):

- 4: ``rtl/hhd_pkg.sv:101``, ``NODE_SRC_LEVEL[i] == src_level`` stuck at 1 in
  ``node_of_levels``, in the logic of ``u_reporter.u_discount.bound_node``
- 7: ``rtl/hhd_slice_ctrl.sv:134``, ``u_slice_0.rst_n`` stuck at 1 in the logic of
  ``u_slice_0.u_ctrl.g_threshold[0].bank``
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

Mutants 4, 7 and 19 are now proved equivalent with SymbiYosys, which reads the RTL
through Yosys. The sign-off check still runs its own one-minute proof and still
counts them as survivors. ``make mutant-proofs`` (``mk/proofs.mk``) writes the
mutated copies from the RTL into ``build/proofs/src`` with
``tests/formal/generate.py``, runs every proof in ``tests/formal``, and runs a
bad input beside each one. It fails unless every proof passes and every bad
input fails. The RTL is not changed.

The proofs share a few rules:

- Mutants 4 and 19 each change one combinational term. The proof shows that the
  original and the mutated term agree in every reachable state of the original,
  so the two designs take the same steps. Mutant 7 changes a register's reset
  behaviour, and its proof is a miter of two copies.
- The checks start once the first reset has reached the logic under proof. Before
  that the state is whatever power-up left, and neither the specification nor the
  bench gives outputs there.
- Macros and the clock gate cell are black boxes with free outputs, and
  ``scan_en`` is low. In the heavy set each member's clock gate becomes an enable
  on ``clk``, which is what the gate does with ``scan_en`` low.
- A unit that is cut away drives free values, which include every value the real
  unit can drive.
- The proofs run on smtbmc with Z3 (4.13.3). The top and the reporter hold
  40-bit discount sums and 64-bit keys, and the installed Yices (2.7.0) can pass a
  false property on sums that wide. The bad inputs of the reporter and the top
  fail only after 85 and 68 steps and run on abc bmc3, which uses no SMT solver.
  No run uses more than two processes.

**Mutant 4.** The draw's netlist shows the source compare of entry 1 (levels 4
and 3) stuck at 1, and only in the lookup that loads ``bound_node`` in
``hhd_discount.sv``. We proved:

- ``node_levels``, the function alone. For source and destination levels 0 to 4
  the mutant returns the same node as the original, and every such pair is a node
  from 0 to 24. The levels are assumed to be 0 to 4, which the next proof shows.
- ``reporter_levels``, ``hhd_reporter`` with every input free. In ``PAIR_CHECK``,
  the only state that loads ``bound_node``, both bound levels are 0 to 4 and the
  two lookups agree. In ``PAIR_REQUEST`` the node is 0 to 24. The invariants
  proved with it carry the levels from the node table through the queue into the
  heavy set. Every valid queue entry and every member joined since the reset
  has table levels, and the valid members and the discount's member sets are among
  those members. The walk's count of answers in flight equals its candidate
  slots, and queue entries and answers in flight never exceed the queue's two
  places, so no push meets a full queue. Between walks the queue is empty and the
  discount idle, so the record stream never shares the heavy set's read port
  with the discount. The walk's deadline, the prefix compares and the threshold
  decision are free.

The bad inputs fail as they should. Without the level assumption the function
proof fails at once (source level 5 to 7, destination level 3). Entry 14 (levels
0 and 4) with the same fault is not equivalent, and abc bmc3 finds the difference
in the reporter at step 85. SymbiYosys stops with an internal error when it
converts that witness on this model, so the run is made without a trace, and the
failed output of the log is ``same_node``. By reading only: ``bound_node`` is
assigned in ``PAIR_CHECK`` and nowhere else, so equal lookups there give equal
designs.

**Mutant 7.** The earlier reading of this mutant was wrong. In the draw's netlist
``rst_n`` is stuck at 1 only in the enable of bank 1's load from the pending copy
(node 0 of slice 0). Every reset value is still written, but that load comes later
in the always block. In a reset cycle in which the slice's window parity is 1 and
the seen parity 0, bank 1 therefore takes the pending value instead of the reset
value. That can only happen in the first cycle of a reset, because its first edge
clears both parities, and the second edge writes the reset value again. We
proved:

- ``slice_ctrl_miter``, ``hhd_slice_ctrl`` and its mutant on the same free inputs,
  for any ``slice_id``. After a first reset of two cycles every output and every
  register of the two copies agree in every cycle, except bank 1 of node 0 in the
  second cycle of a reset. Every reset at the slice is assumed to last two cycles
  or more, which the specification's minimum of 16 covers.
- ``threshold_reset``, ``hhd_crossing`` and ``hhd_query_engine`` with free
  inputs. In a cycle that follows a reset cycle the crossing has no candidate,
  which is its only use of a threshold, and the query engine gives no valid
  answer, which is the only use of the threshold it took a cycle earlier.

The bad inputs fail as they should. A later reset of one cycle breaks the miter
at step 4, since bank 1 keeps the pending value after the reset. Checking the
first reset cycle itself breaks the second proof. By reading only:
``thresholds_b`` reaches nothing but the node crossings and the query engine
(``hhd_slice.sv``, ``hhd_node.sv``), and the answer register of
``hhd_slice.sv`` passes a threshold on only with a valid answer. The earlier
argument through the reload pass is not needed, and it was not proved.

**Mutant 19.** ``ans_valid_q`` feeds nothing but ``cand_push`` in the walk, so the
mutant is ``cand_push`` without ``ans_valid``. ``top_answers`` proves at
``hhd_top``, with the west end, all six slices and the reporter. The reporter's
window parity, register reads, candidate queue, discount, record stream, the
walk's deadline and each answer's found bit are cut away. We proved:

- ``cand_push`` equals the mutant's term in every cycle after the first 16.
- ``ans_valid == slot_busy[0]`` in every such cycle in which the reporter's reset
  register is high.
- While the whole row is out of reset, the walk's answer slots are exactly the
  answering queries and answers in flight, each placed at the number of cycles
  until its answer reaches the walk. While the reporter is out of reset, every one
  of them has its slot. From the second cycle of the reporter's reset nothing is
  in flight. The reset chain holds no low run that ends inside it, every slice has
  taken its id, and the read node and the node of every read slot are nodes.

The reset is assumed low for the first 16 cycles, and every later reset is
assumed to last 16 cycles or more (the specification's minimum). The discount,
being cut away, is assumed to ask for a lower bound only at a node from 0 to 24,
which the reporter proof of mutant 4 shows. The same term with ``ans_found`` at 1
is not equivalent, and the tool finds the difference at step 68, on the first
candidate answer of the first walk. By reading only: ``ans_valid_q`` has no load
besides ``cand_push`` and the walk's own assertion. A reset shorter than 16 cycles
was not examined, and the specification says a westward query can jump a
one-cycle reset.

The proofs first ran on Yices and now run on Z3. The Yices column comes from the
earlier sby files, run from a scratch copy beside other proof runs on the same
machine. The Z3 column is one run of ``make mutant-proofs`` alone. Runs marked
(bmc3) are on abc bmc3, where the reporter's bad input already was.

=====================  ============  ========  ============  ============
Proof                  Task          Expected  Yices         Z3
=====================  ============  ========  ============  ============
``node_levels``        prove         PASS      PASS, 1 s     PASS, 1 s
``node_levels``        any_level     FAIL      FAIL, 1 s     FAIL, 1 s
``reporter_levels``    prove         PASS      PASS, 3 s     PASS, 7 s
``reporter_levels``    wrong_entry   FAIL      FAIL, 65 s    FAIL, 87 s
                                               (bmc3)        (bmc3)
``slice_ctrl_miter``   prove         PASS      PASS, 24 s    PASS, 24 s
``slice_ctrl_miter``   short_reset   FAIL      FAIL, 20 s    FAIL, 3 s
``threshold_reset``    prove         PASS      PASS, 1 s     PASS, 2 s
``threshold_reset``    same_cycle    FAIL      FAIL, 1 s     FAIL, 1 s
``top_answers``        prove         PASS      PASS, 84 s    PASS, 62 s
``top_answers``        wrong_push    FAIL      FAIL, 256 s   FAIL, 54 s
                                                             (bmc3)
=====================  ============  ========  ============  ============

The runs on Z3 took 245 s in all (``make mutant-proofs``), against 454 s on Yices
at commit 8557494. The bad inputs fail at the same steps as before (0, 85, 4, 0
and 68), and the top proof still closes with nine steps of induction. The two
engines agree on every run, so the Yices verdicts were not wrong here, but they
are no longer relied on.

Z3 with its default state encoding was far too slow, so the SMT runs keep the
state in bit vectors (``smtbmc --stbv z3``). We also tried abc pdr, with Z3 for
the witness. The other settings gave these runs:

=============================  ======================  ==================  ===================
Run                            smtbmc z3               abc pdr             smtbmc --stbv z3
=============================  ======================  ==================  ===================
``reporter_levels`` prove      PASS, 427 s             stopped, 500 s      PASS, 7 s
``slice_ctrl_miter`` prove     PASS, 968 s             PASS, 62 s          PASS, 24 s
``top_answers`` prove          stopped, 1986 s         PASS, 350 s         PASS, 62 s
``reporter_levels``, BMC 90    stopped at step 4,      not run             stopped at step 45,
                               540 s                                       1061 s
``top_answers``, BMC 70        stopped at step 5,      not run             stopped at step 53,
                               973 s                                       1068 s
=============================  ======================  ==================  ===================

A stopped run had given no verdict when it was ended. Neither bad input on
smtbmc came near its failing step within 15 minutes, and ``skip 60`` did not help
the top's (step 63 at 1044 s), so both stay on abc bmc3. SymbiYosys can't convert
the top's bmc3 witness either, so that run also gives its verdict without a
trace. Note that no bad input of the top or the reporter runs on Z3 itself. What
shows that those two proofs can see a difference is the bmc3 run on the same
model.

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
