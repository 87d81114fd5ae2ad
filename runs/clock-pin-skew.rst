Skew between the clock pins
===========================

Both SDC sets create ``clk`` and ``aclk`` at their own ports with coincident
rising edges, so sign-off times the transfers between the two clocks as if the
chip delivered both edges at the same instant. A skew between the pins moves
these register-to-register paths one for one, and no port budget or hand-off
Liberty shows them. We measured how much skew of each sign each revision's
signed-off timing tolerates, for the Clocks section of Integration notes.

What was run
------------

On 2026-12-27, with the checkout at commit c2c8568 (release 1.3's design
files), every layout was rebuilt in an empty build folder and its DEFs and
netlists matched ``runs/release-1.3.sha256`` (20 of 20). Sign-off's timing
group then ran on each top, one configuration at a time, into a folder of its
own (``signoff run signoff/hhd_top*.toml --only timing --out ...``, verdict
PARTIAL as for any ``--only`` run). Each gave the figures of its signed-off
run:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Timed endpoints
   * - ``hhd_top``
     - +68.8
     - +10.3
     - 30,080
   * - ``hhd_top-b0``
     - +27.2
     - +10.3
     - 30,080
   * - ``hhd_top-c0``
     - +19.2
     - +10.3
     - 30,080
   * - ``hhd_top-d0``
     - +35.6
     - +13.8
     - 30,108
   * - ``hhd_top-d1``
     - +35.6
     - +13.8
     - 30,108

For each configuration, mode (``func``, ``shift``) and corner (SS, FF) we then
opened one OpenROAD session on sign-off's own inputs: the libraries and
database named in its timing script, its extracted SPEF of that corner, read
before and after the committed SDC as sign-off reads it, propagated clocks,
on-chip variation and clock-gating checks. In each session
``find_timing_paths -from [get_clocks A] -to [get_clocks B]`` listed the worst
path to every endpoint, for both directions and both delay types. The worst
slack over the whole design in these sessions equals sign-off's (for example
+10.29 ps hold at FF in A0). The session script was not committed. TT was not
looked at.

Paths from ports (``scan_in`` and ``aresetn``) are left out, because their
budgets count from the chip's own clock. What remains ends at 102 inputs on
the ``aclk`` side and 221 on the ``clk`` side in every revision, plus the scan
inputs of eight west-end flops fed from ``aclk`` lockup latches.

Results
-------

Worst slack in ps, ``func`` mode. ``shift`` mode gives the same hold slack on
the data paths, and 4.5 ns or more on the scan paths, because its period is
10 ns and the lockup latches hold the data half a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Rev.
     - ``clk`` to ``aclk`` setup SS
     - ``clk`` to ``aclk`` hold SS / FF
     - ``aclk`` to ``clk`` setup SS
     - ``aclk`` to ``clk`` hold SS / FF
     - latch to scan input hold SS / FF
   * - A0
     - 388.9
     - 54.2 / 55.9
     - 289.4
     - 147.7 / 20.1
     - 143.1 / 15.6
   * - B0
     - 347.3
     - 54.2 / 55.9
     - 247.8
     - 147.7 / 20.1
     - 143.1 / 15.6
   * - C0
     - 257.0
     - 54.1 / 55.9
     - 156.9
     - 147.7 / 20.1
     - 143.1 / 15.6
   * - D0
     - 108.9
     - 93.3 / 41.7
     - 240.6
     - 90.4 / 29.7
     - 108.4 / 29.5
   * - D1
     - 108.7
     - 93.3 / 41.6
     - 240.2
     - 90.9 / 30.0
     - 108.4 / 29.5

The worst paths, A0 (B0 and C0 have the same endpoints):

::

   clk to aclk hold  SS  54.2  u_axi.core_reset_held -> u_axi.request_valid/D
   aclk to clk hold  FF  20.1  u_axi.request_address[3] -> u_west.cfg_out_addr[3]/D
   latch to SI hold  FF  15.6  scan_4_lockup_aclk -> u_west.u_root.answer_estimate[30]/SI
   aclk to clk setup SS 289.4  u_axi.request_op[1] -> u_west.u_root.g_threshold[1].value[22]/D
   clk to aclk setup SS 388.9  u_west.sweep_done -> u_axi.u_slave.s_axi_arready/D

and D0 (D1 alike):

::

   clk to aclk hold  FF  41.7  u_west.windows[5] -> u_axi.u_slave.s_axi_rdata[5]/D
   aclk to clk hold  FF  29.7  u_axi.request_data[27] -> u_west.cfg_out_data[27]/D
   latch to SI hold  FF  29.5  scan_0_lockup_aclk -> u_west.u_timer.remaining[6]/SI
   clk to aclk setup SS 108.9  u_axi.answer_held_tag[2] -> u_axi.u_slave.s_axi_rdata[25]/D

A late ``aclk`` costs hold on the transfers from ``clk`` and setup on those to
``clk``, and a late ``clk`` costs the reverse. The tolerated skew is the smaller of
the two slacks that it works against:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rev.
     - ``aclk`` late, at most (ps)
     - ``clk`` late, at most (ps)
     - ``clk`` late, data paths only (ps)
   * - A0
     - 54.2
     - 15.6
     - 20.1
   * - B0
     - 54.2
     - 15.6
     - 20.1
   * - C0
     - 54.1
     - 15.6
     - 20.1
   * - D0
     - 41.7
     - 29.5
     - 29.7
   * - D1
     - 41.6
     - 29.5
     - 30.0

Hold decides every figure. The scan inputs are timed in ``func`` mode although
``scan_en`` is low there, so the data-path column is what the function needs,
and the first late-``clk`` column is what sign-off's checks would still pass.

What this leaves out
--------------------

The figures take the same skew at SS and FF and add it to sign-off's slack
without a new timing run with the skew applied. No chip-level run has used
them.
