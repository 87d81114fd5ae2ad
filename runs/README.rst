Runs
====

Each row is one run of the flow at the A0 period (1041.6 ps), from a clean build
folder unless noted. Setup is the worst slack at SS and hold the worst at FF,
both with 5% OCV, 10% on the memories, 30 and 8 ps of uncertainty, scan flops and
clock gates in. Before the clock tree, clocks are ideal and wires estimated from
placement; after routing, parasitics are extracted. Every figure rests on the
memories' typical-only views and is an estimate. Area is cells, taps and macros.

=============================  =========  ===========  =========  ==========  ===========  ========  =========  ===================================
Run                            Level      Stage        WNS (ps)   TNS (ps)    Hold (ps)    Overflow  DRC        Area (um2)
=============================  =========  ===========  =========  ==========  ===========  ========  =========  ===================================
first synthesis                slice      synthesis    +5 (est.)                                                10,218, 31,058 cells
trial route, RTL before commit slice      detail route                                                2,150      :doc:`slice-ram-pin-access`
first layout                   slice      placement    +24.81     0           -0.26                             11,138 (52%), 33,108 cells
first layout                   slice      clock tree   +9.75      0           +5.55                             11,213 (52%)
first layout                   slice      detail route                                     0         0
first layout                   slice      final        +12.13     0           +10.12                  0          11,256 (52%), 34,143 cells
port buffers                   slice      detail route                                               14         :doc:`slice-port-buffers`
port buffers, 1.08 um halo     slice      placement    +49.45     0           -0.94                             11,175 (52%), 33,570 cells
port buffers, 1.08 um halo     slice      clock tree   +30.27     0           +5.66                             11,231 (52%)
port buffers, 1.08 um halo     slice      final        +25.68     0           +9.88       0            0          11,320 (52%), 34,326 cells
first synthesis                top        synthesis    -184 (est.)                                              16,840 own cells
first layout                   top        placement    +36.44     0           -10.58                            1039.7 x 146.07 um
first layout                   top        clock tree   +2.59      0           +5.51                             2,788 hold buffers
first layout                   top        global route                                     180% peak            failed, :doc:`top-first-layout`
slice as a timing view         top        synthesis    -80 est.                                                 2,902 own, 16,905 own cells
own floorplan                  top        placement    +111.81    0           -11.08                            1040.5 x 146.07 um, :doc:`top-floorplan`
own floorplan                  top        clock tree                                                            hold repair stopped (RSZ-0060)
aclk delay                     top        clock tree   +74.59     0           +7.53                             1,775 hold buffers
aclk delay                     top        final        +30.65     0           -20.56 SS    0         30         :doc:`top-clock-tree`
clock wire estimate            top        final        +51.47     0           +8.41        0         30
abstract cut back              top        final        +75.00     0           +8.11        0         0          :doc:`top-slice-edge-pins`
all ports buffered             top        final        +24.13     0           +6.84        0         0          4,408 hold cells
delay cells, hold at tree      top        placement    +89.63     0           +0.47                             3,511 own, 18,542 own cells
delay cells, hold at tree      top        clock tree   +58.27     0           +10.02                            1,266 hold cells
delay cells, hold at tree      top        final        +55.11     0           +7.35        0         0          3,677 own, 20,334 own cells
slice with port buffers        top        synthesis    0 est.                                                   16,826 own cells
slice with port buffers        top        placement    +86.58     0           +0.82                             3,498 own, 18,495 own cells
slice with port buffers        top        clock tree   +78.22     0           +10.03                            1,506 hold cells
slice with port buffers        top        final        +72.68     0           +4.85        0         0          3,703 own, 20,608 own cells
hold margin 15 ps at tree      top        clock tree   +78.22     0           +15.00                            2,159 hold cells
hold margin 15 ps at tree      top        final        +72.49     0           +10.74       0         0          3,748 own, 21,293 own cells
same, sign-off timing          top        final        +79.67     0           +10.96                            slack PASS, electrical FAIL
=============================  =========  ===========  =========  ==========  ===========  ========  =========  ===================================

The slice is 158.65 x 136.08 um. Its last routed database meets setup at SS
(+25.68 ps) and hold at FF (+9.88 ps) in ``func`` by the flow's own extraction. At
placement, with ideal clocks, setup is +49.45 ps at SS and +138.09 ps at FF, and
hold -0.94 ps at FF before repair. It uses no SLVT: 1,347 LVT and 32,979 RVT cells.
Hold repair added 534 buffers (1.6% of its cells).

A sign-off run of the first layout (routed at +12.13 ps) read +16.9 ps of setup,
+9.6 ps of hold, 52.1 ps of clock slew at TT, 0.64% of IR drop, no router
violations and DRC and LVS clean. It failed on 106 ports without a buffer, which
the flow now adds, on the eight lockup latches, which its configuration must
allow, and on checks outside the layout. On the last layout a sign-off run of the
slack, electrical and clock checks alone passed, with +33.1 ps of setup and
+9.2 ps of hold; its other checks were not run again.

The placed slice's netlist was proved equal to the RTL with ``scan_en`` held low
(``make ci-equivalence``).

The top is 1040.47 x 146.07 um. Its own cells (``own`` in the table, without the
slices, taps and fill) meet setup at SS (+72.49 ps) and hold at SS (+23.68 ps) and
FF (+10.74 ps) in ``func`` and ``shift`` on the routed database, by the flow's
own extraction against the slices' timing views. Sign-off's timing alone
(``--only slack,electrical``) passed slack with setup +79.67 ps and hold
+10.96 ps, timed through the slices' Liberty views, not flat. The
inputs ``hdr_in_len[7]`` and ``hdr_in_len[2]`` of slices 1 to 5 exceed the
slice's own slew limit at SS by up to 17.6 ps, which fails sign-off's electrical
check: those pins load the driving slice with 21 fF, and the top adds 0.9 fF of
wire. The
router leaves no violation, and the GDS holds the slice's layout in each of its
six places.

Records
-------

- :doc:`slice-first-synthesis`: cells by level and unit, and the outline they set.
- :doc:`slice-signoff-a0`: the first whole sign-off of the slice that passes.
- :doc:`slice-ram-pin-access`: router faults at the RAM pins and the track phase
  that cured them.
- :doc:`scan-enable-budget`: the scan enable in the flow's timing.
- :doc:`top-floorplan`: end widths from the top's own cells, the strip and the
  channels kept free of logic, and the pin plan.
- :doc:`top-clock-tree`: the trunk to the slices, the aclk delay, the clock wire
  estimate and where hold is closed.
- :doc:`top-slice-edge-pins`: router shorts at the slices' south pins and the
  abstract's blockages.
- :doc:`top-first-layout`: the top's clock skew and its failed global route.
- :doc:`slice-port-buffers`: port buffers and the rows' distance from the RAMs.
- :doc:`floorplan-check-failure`: the placement checks on bad inputs.
- :doc:`b0-eco`: the B0 timing ECO rounds at 1000 ps and their checks.
- :doc:`top-signoff-a0`: the top's whole sign-off runs, the faults they found and
  what stays open.

``slice_placed.png`` shows the placed slice without its supply straps, and
``top_placed.png`` the placed top with its six slices.
