Runs
====

Each row is one run of the flow at the A0 period (1041.6 ps), from a clean build
folder unless noted. Setup is the worst slack at SS and hold the worst at FF,
both with 5% OCV, 10% on the memories, 30 and 8 ps of uncertainty, scan flops and
clock gates in. Before the clock tree, clocks are ideal and wires estimated from
placement; after routing, parasitics are extracted. Every figure rests on the
memories' typical-only views and is an estimate. Area is cells, taps and macros.

====================================  =====  ============  ===========  ========  =========  =========  ==========  ========================================
Run                                   Level  Stage         WNS (ps)     TNS (ps)  Hold (ps)  Overflow   DRC         Area (um2)
====================================  =====  ============  ===========  ========  =========  =========  ==========  ========================================
first synthesis                       slice  synthesis     +5 (est.)                                                10,218, 31,058 cells
trial route, RTL before commit        slice  detail route                                               2,150       :doc:`slice-ram-pin-access`
first layout                          slice  placement     +24.81       0         -0.26                             11,138 (52%), 33,108 cells
first layout                          slice  clock tree    +9.75        0         +5.55                             11,213 (52%)
first layout                          slice  detail route                                    0          0
first layout                          slice  final         +12.13       0         +10.12                0           11,256 (52%), 34,143 cells
port buffers                          slice  detail route                                               14          :doc:`slice-port-buffers`
port buffers, 1.08 um halo            slice  placement     +49.45       0         -0.94                             11,175 (52%), 33,570 cells
port buffers, 1.08 um halo            slice  clock tree    +30.27       0         +5.66                             11,231 (52%)
port buffers, 1.08 um halo            slice  final         +25.68       0         +9.88      0          0           11,320 (52%), 34,326 cells
first synthesis                       top    synthesis     -184 (est.)                                              16,840 own cells
first layout                          top    placement     +36.44       0         -10.58                            1039.7 x 146.07 um
first layout                          top    clock tree    +2.59        0         +5.51                             2,788 hold buffers
first layout                          top    global route                                    180% peak              failed, :doc:`top-first-layout`
slice as a timing view                top    synthesis     -80 est.                                                 2,902 own, 16,905 own cells
own floorplan                         top    placement     +111.81      0         -11.08                            1040.5 x 146.07 um, :doc:`top-floorplan`
own floorplan                         top    clock tree                                                             hold repair stopped (RSZ-0060)
aclk delay                            top    clock tree    +74.59       0         +7.53                             1,775 hold buffers
aclk delay                            top    final         +30.65       0         -20.56 SS  0          30          :doc:`top-clock-tree`
clock wire estimate                   top    final         +51.47       0         +8.41      0          30
abstract cut back                     top    final         +75.00       0         +8.11      0          0           :doc:`top-slice-edge-pins`
all ports buffered                    top    final         +24.13       0         +6.84      0          0           4,408 hold cells
delay cells, hold at tree             top    placement     +89.63       0         +0.47                             3,511 own, 18,542 own cells
delay cells, hold at tree             top    clock tree    +58.27       0         +10.02                            1,266 hold cells
delay cells, hold at tree             top    final         +55.11       0         +7.35      0          0           3,677 own, 20,334 own cells
slice with port buffers               top    synthesis     0 est.                                                   16,826 own cells
slice with port buffers               top    placement     +86.58       0         +0.82                             3,498 own, 18,495 own cells
slice with port buffers               top    clock tree    +78.22       0         +10.03                            1,506 hold cells
slice with port buffers               top    final         +72.68       0         +4.85      0          0           3,703 own, 20,608 own cells
hold margin 15 ps at tree             top    clock tree    +78.22       0         +15.00                            2,159 hold cells
hold margin 15 ps at tree             top    final         +72.49       0         +10.74     0          0           3,748 own, 21,293 own cells
same, sign-off timing                 top    final         +79.67       0         +10.96                            slack PASS, electrical FAIL
6:1 outline                           slice  placement     +33.04       0         -0.09                             11,180 (52%), 33,727 cells
6:1 outline                           slice  clock tree    +22.77       0         +7.52                             296 hold buffers
6:1 outline                           slice  detail route                                    0          6 router    :doc:`slice-outline`
M5 closed over RAM pin gaps           slice  final         +32.43       0         +10.32     0          0           11,312 (52.6%), 34,517 cells
same, whole sign-off                  slice  final         +47.36       0         +10.12                0           IR and record FAIL, 144.61 x 149.31 um
6:1 outline                           top    placement     +97.05       0         +1.45                             952.67 x 159.30 um, 18,344 own cells
6:1 outline                           top    clock tree                                                             hold repair stopped at 10% of cells
hold cells up to 15%                  top    final         +67.14       0         +3.36      0          177 router  supply pins past the die edge
supply pins cut at the edge           top    final         +67.14       0         +3.36      0          0           sign-off hold -0.85 ps
hold on extracted wires               top    final         +67.15       0         +12.89     0          0           244 hold cells after routing
M7 straps every 5.4 um                top    final         +64.30       0         +13.32     0          0           21,469 own cells, :doc:`top-outline`
====================================  =====  ============  ===========  ========  =========  =========  ==========  ========================================

The rows above "6:1 outline" belong to the first outline (slice 158.65 x
136.08 um, die 1040.47 x 146.07 um) and are kept for their history. At the
6:1 outline the slice is 144.612 x 149.310 um and the die 952.668 x 159.300 um.

The slice's final database meets setup at SS (+32.43 ps) and hold at FF
(+10.32 ps) by the flow's own extraction, with no SLVT (1,782 LVT and 32,735
RVT cells). Its whole sign-off run of 07:06 (commit 173cfc4) read +47.4 ps of
setup and +10.1 ps of hold and passed DRC, LVS, electrical and the function
checks, and failed IR on its first run with the top's feed points and the
record of the old figures (:doc:`slice-outline`).

The top's own cells meet setup at SS (+64.30 ps) and hold at FF (+13.32 ps) on
the final database by the flow's extraction, against the slices' timing views.
Hold cells take 2,245 at the clock tree and 244 after routing, most of them on
scan shift paths (:doc:`top-outline`). Flat timing of the whole block, with the
slice's netlist and parasitics in all six places, meets setup by 45.8 ps at SS
and hold by 10.0 ps at FF in both modes (``make flat-timing``, commit
7b6a24f's script on the layouts of commit c1b9633).

ECO runs
--------

These rows are ECO runs at the steppings' clocks, by the layout tool's
extraction after routing, with counts of cells against A0.

==========================================  =====  ======  ===========  =========  =========  =========================================
Run                                         Level  Period  WNS (ps)     Hold (ps)  SLVT       Changes against A0
==========================================  =====  ======  ===========  =========  =========  =========================================
B0, rounds end at a round without a move    slice  1000    +19.9        +10.3      17         56 swapped, :doc:`../eco/README`
B0                                          top    1000    +22.7        +13.3      0          none
C0 trial, two rounds aiming 20 ps           slice  909.09  +15.4, +18.5 +10.3      472        1,158 swapped, 183 resized, 4 moved
C0, one round aiming 25 ps                  slice  909.09  +17.9        +10.3      507        1,248 swapped, 186 resized, 4 moved
C0, one round aiming 15 ps                  top    909.09  +13.4        +13.3      104        182 swapped, 35 resized, 3 moved
==========================================  =====  ======  ===========  =========  =========  =========================================

The C0 rounds start from -71.0 ps (slice) and -68.2 ps (top) at 909.09 ps, and
:doc:`c0-eco` gives the plan and the figures.

D0 runs
-------

These rows are D0, the full-layer revision at 909.09 ps, by the layout tool's own
estimate and extraction; the sign-off rows read sign-off's parasitics.

=========================================  =====  ============  ===========  ========  =========  =========================================
Run                                        Level  Stage         WNS (ps)     TNS (ps)  Hold (ps)  Notes
=========================================  =====  ============  ===========  ========  =========  =========================================
first D0 layout, 20 spare groups           slice  placement     -71.94       -2,493    +3.10      spare reach 29.7 um, :doc:`d0-spares`
first D0 layout                            slice  clock tree    +0.85        0         +8.39      298 hold cells
first D0 layout                            slice  final         +15.28       0         +8.30      0 router violations
same, whole sign-off                       slice  final         +29.22       0         +7.72      record missing, all else PASS
25 spare groups, chains by leaf arrival    slice  placement     -43.96       -1,284    -1.60      11,237 um2 (52%), reach 24.6 um
25 spare groups, chains by leaf arrival    slice  clock tree    +12.43       0         +5.41      shift-only hold cells 32, :doc:`d0-scan`
25 spare groups, chains by leaf arrival    slice  final         +15.69       0         +9.69      35,321 cells with 275 spare
same, whole sign-off, recorded             slice  final         +20.00       0         +9.90      SIGNOFF PASS, :doc:`d0-signoff`
first D0 top, trunk copy to a short wire   top    final         +33.66       0         +11.60     aclk 185 ps late, 368 ps slew, :doc:`d0-clocks`
trunk copied to its last long wire         top    final         +23.33       0         +14.75     crossing FF -11.3 ps
last copy at its original's wire           top    final         +24.83       0         +15.02     crossing SS +12.7, FF +12.4 ps
aclk trim on sign-off's parasitics         top    final                                           crossing SS 6.2, FF 7.1 ps at worst
=========================================  =====  ============  ===========  ========  =========  =========================================

D1 runs
-------

These rows are D1, the metal-only ECO on D0's released top, by the layout tool's
extraction; the sign-off row reads sign-off's parasitics.

=========================================  =====  ============  ===========  ========  =========  =========================================
Run                                        Level  Stage         WNS (ps)     TNS (ps)  Hold (ps)  Notes
=========================================  =====  ============  ===========  ========  =========  =========================================
other nets under dont_touch, all rerouted  top    final         +24.8        0         +15.0      a neighbour's M5 patch trimmed, restored
other nets under dont_touch, gained kept   top    final         +24.8        0         +14.9      a neighbour's jog moved; V4 cut spacing
other nets held as fixed shapes            top    final         +24.8        0         +14.9      35 changed nets alone differ from D0
same, whole sign-off, recorded             top    final         +35.60       0         +13.84     SIGNOFF PASS, twelve masks
changed nets held to M2 to M4              top    final         +24.8        0         +15.0      seven masks
same, whole sign-off, recorded             top    final         +35.60       0         +13.84     SIGNOFF PASS, :doc:`d1-eco`
=========================================  =====  ============  ===========  ========  =========  =========================================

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
- :doc:`slice-outline`: the slice at the 6:1 outline, the M4 spacing markers'
  cause, the input slew and the slice's sign-off.
- :doc:`top-outline`: the top at the 6:1 outline, its hold repair, the strap
  pitch for IR and its sign-off.
- :doc:`b0-signoff`: the B0 levels' first whole sign-off runs.
- :doc:`top-mutants`: the top's surviving mutants, the tests that catch two of
  them and the proofs for the other three.
- :doc:`clean-rebuild`: every signed-off layout rebuilt byte for byte from a
  clean checkout.
- :doc:`header-latency`: the header-to-counter-write latency check.
- :doc:`bench-time`: the bench's run time and CI's.
- :doc:`drc-draws`: sign-off's DRC on further window draws of both levels.
- :doc:`release-1.0`: release 1.0, four release runs from one clean checkout.
- :doc:`c0-eco`: the C0 timing ECO at 909.09 ps, its plan from B0's paths, the
  bench fault below a 1 ns period and its fix.
- :doc:`release-1.1`: release 1.1, six release runs from one clean checkout, and
  the first attempt that failed.
- :doc:`d0-spares`: D0's spare-cell lattices and their reach.
- :doc:`d0-scan`: D0's scan order by gate and by leaf arrival, and the hold cells
  on shift paths against A0.
- :doc:`d0-clocks`: D0's clock-path transition and the aclk tree that tracks clk,
  in four runs.
- :doc:`d0-signoff`: D0's sign-off runs at both levels against A0.
- :doc:`release-1.2`: release 1.2, eight release runs of A0, B0, C0 and D0 from
  one clean checkout.
- :doc:`d1-eco`: D1's metal-only ECO on D0's top, the nets and masks it changes,
  and its sign-off against D0.
- :doc:`release-1.3`: release 1.3, nine release runs of A0, B0, C0, D0 and D1
  from one clean checkout, and the first attempt that was stopped.

``slice_placed.png`` shows the placed slice without its supply straps, and
``top_placed.png`` the placed top with its six slices. ``top_routed.png`` is A0's
routed top and ``top_d0_routed.png`` D0's, both drawn from their GDS.
``top_d1_west_end.png`` shows the west end of D1's top with the rewired nets
highlighted and every other net hidden (``make d1-picture``).

