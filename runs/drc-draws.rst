DRC on more window draws
========================

Sign-off runs the kit's deck on a random draw of windows: 45 of the slice's 225
and 308 of the top's 1,536. To see more of each layout, the DRC check alone was
run again on the release build of commit 6aa6c8c with other draws
(``signoff run signoff/NAME.toml --only drc --seed N``, each with its own
``--out``), after the release runs had ended.

=====  ============  ==========  =========  ================  ============
Level  Draw          Windows     Verdict    Stock markers     Time
=====  ============  ==========  =========  ================  ============
slice  release run   45 of 225   PASS       18,637            in the run
slice  seed 2        45 of 225   PASS       19,886            691 s, -j 6
slice  seed 3        45 of 225   PASS       20,093            705 s, -j 6
slice  seed 4        45 of 225   PASS       18,754            670 s, -j 6
slice  seed 5        45 of 225   PASS       17,645            624 s, -j 6
slice  seed 6        45 of 225   PASS       18,346            548 s, -j 6
slice  seed 7        45 of 225   PASS       18,837            687 s, -j 6
top    release run   308 of 1536 PASS       166,432           in the run
top    seed 2        308 of 1536 PASS       164,900           2758 s, -j 8
top    seed 3        308 of 1536 PASS       166,228           2379 s, -j 9
=====  ============  ==========  =========  ================  ============

Every draw passed with no marker in a judged rule. The stock markers lie in the
rules that sign-off leaves out because stock blocks break them too. The draws
overlap, and together they still leave part of each layout unchecked, so a run
of the deck over the whole layout remains open.
