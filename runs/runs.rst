Runs
====

Every run that decided something, in order. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the func mode. A figure that rests on the SRAMs'
single typical view is an estimate. runs/signoff.csv is generated: the
sign-off tool writes it with ``signoff run --record``. Its rows of dit_tile
and dit_tile_1g_r22 come from mend-4, one ``make signoff`` of releases 1.0
and 2.2, which wrote them equal to mend-2's, and those of dit_tile_eco and dit_tile_1g from speed-4, which
equal eco-5's and speed-3's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`synth-1`
     - d4e5d2f
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 24,845 (cells and macros)
   * - :doc:`synth-2`
     - 8dfc52c
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 22,908 (cells and macros)
   * - :doc:`place-1`
     - ed27510
     - detailed placement
     - +80.4 (ideal clocks)
     - 0
     - +24.1 (ideal clocks)
     - not routed
     - not routed
     - 10,383 cells, 12,792 macros, core 44,986
   * - :doc:`synth-3`
     - afbea33
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 21,712 (cells and macros)
   * - :doc:`place-2`
     - cbfd178
     - detailed placement
     - +86.6 (ideal clocks)
     - 0
     - +23.6 (ideal clocks)
     - not routed
     - not routed
     - 9,388 cells and taps, 12,792 macros, core 42,655
   * - :doc:`route-1`
     - 9e7db20 (RTL of 1627d3e, four PE rows)
     - GDS and full sign-off
     - +14.2 (extracted)
     - 0
     - -36.4 (shift, FF)
     - 0
     - 0 (51,235 stock markers)
     - 15,210 cells, 12,792 macros, core 44,986
   * - :doc:`route-2`
     - 9e7db20 (RTL of 1627d3e, four PE rows)
     - GDS and full sign-off
     - +16.4 (extracted)
     - 0
     - +10.6 (shift, FF)
     - 0
     - 0 (52,342 stock markers)
     - 16,065 cells, 12,792 macros, core 44,986
   * - :doc:`route-3`
     - fd90201 (RTL of 8d34852, three PE rows)
     - GDS and full sign-off
     - +9.6 (extracted)
     - 0
     - +0.3 (func, SS)
     - 0
     - 0 (46,936 stock markers, 94 of 468 windows)
     - 12,258 cells, 12,792 macros, core 42,646
   * - :doc:`eco-1`
     - 223129e (route-3's and route-4's databases)
     - ECO repair on the routed database
     - not changed
     - not changed
     - not changed
     - not changed
     - 179, 1,130 and 6 router violations left; repair kept for real misses only
     - not changed
   * - :doc:`route-4`
     - 223129e (RTL of 5960386)
     - GDS and full sign-off (failed: restitch cut two registers)
     - +29.2 (extracted)
     - 0
     - +2.2 (func, FF)
     - 0
     - 0 (46,661 stock markers, 94 of 468 windows)
     - 12,370 cells, 12,792 macros, core 42,646
   * - :doc:`route-5`
     - ef551b5 (fresh clone; finished with ab361c7's scripts)
     - GDS and full sign-off (SIGNOFF OPEN, 27 passed)
     - +24.9 (extracted)
     - 0
     - -1.6 (func and shift, FF, one endpoint)
     - 0
     - 0 (46,635 stock markers, 94 of 468 windows)
     - 12,358 cells, 12,792 macros, core 42,646
   * - :doc:`eco-2`
     - 396eec8 and 41ee580, on route-5's routed database
     - ECO by threshold swaps, GDS and full sign-off (only the stale pending row failed)
     - +24.9 (extracted)
     - 0
     - +3.7 (func, FF)
     - 0
     - 0 (46,635 stock markers, 94 of 468 windows)
     - 12,358 cells, 12,792 macros, core 42,646
   * - :doc:`route-6`
     - 5a7a98b (fresh clone, build/ empty, one ``make signoff``)
     - GDS, views, own checks and full sign-off (SIGNOFF PASS, 28 passed)
     - +24.9 (extracted)
     - 0
     - +3.7 (func, FF)
     - 0
     - 0 (46,635 stock markers, 94 of 468 windows)
     - 12,358 cells, 12,792 macros, core 42,646
   * - :doc:`eco-3`
     - 0012b03 and later, on route-6's database (base rebuilt equal from a clean clone)
     - release 1.1 patch placed, clocked, stitched and routed (0 router violations); repair, fill and sign-off not run
     - -19.8 (extracted, before repair)
     - not counted
     - -1.1 (func, SS)
     - 0
     - not run
     - 445 new cells, no base cell moved
   * - :doc:`eco-4`
     - 8429605 to 4624cc6 (fresh clone, build/ empty; make gds, make signoff, make eco-signoff)
     - release 1.1 repaired, finished and signed off (SIGNOFF PASS, 29 passed), own checks and views
     - +5.2 (extracted)
     - 0
     - +1.3 (shift, TT)
     - 0
     - 0 (47,046 stock markers)
     - 12,418 cells, 12,792 macros, core 42,646; 448 cells added, none moved
   * - :doc:`eco-5`
     - 137669c (fresh clone, build/ empty, one ``make signoff``)
     - release 1.0 and 1.1 rebuilt and signed off (SIGNOFF PASS, 28 and 29 passed), own checks and views; databases byte for byte eco-4's
     - +5.2 (extracted)
     - 0
     - +1.3 (shift, TT)
     - 0
     - 0 (47,046 stock markers)
     - 12,418 cells, 12,792 macros, core 42,646; 448 cells added, none moved
   * - :doc:`gates-1`
     - ca9747e and 15ddec9, on eco-5's build and a scratch copy of it
     - the sign-off verdict gate and the release 1.0 comparison, each seen to fail on a bad input
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - :doc:`speed-1`
     - 3f05bf3 (release 2.0 at 1 GHz, with and without the timing patch)
     - release 2.0 through the clock tree, path classes on the placement estimate
     - +28.2 (placement estimate, after the tree)
     - 0
     - +7.7 (placement estimate)
     - not routed
     - not run
     - 59,759 placed cells, 715 of them spares
   * - :doc:`speed-2`
     - 15ddec9 (several make commands on one build folder)
     - release 2.0 routed, finished and signed off; SIGNOFF FAIL on grid and ir (spares' supply pins open) and record
     - +30.5 (extracted)
     - 0
     - +7.6 (func, FF)
     - 0
     - 0 (46,672 stock markers)
     - 12,508 cells, 12,792 macros, core 42,646
   * - :doc:`speed-3`
     - 48cbf7f (speed-2's folder rebuilt from the power grid)
     - release 2.0 signed off on a development build (SIGNOFF PASS, 29 passed), own checks and views
     - +30.5 (extracted)
     - 0
     - +7.6 (func, FF)
     - 0
     - 0 (46,670 stock markers)
     - 12,508 cells, 12,792 macros, core 42,646
   * - :doc:`speed-4`
     - b965be6 (fresh clone, one make signoff)
     - releases 1.0, 1.1 and 2.0 built and signed off together (SIGNOFF PASS for all three), ``--release`` of each
     - +30.5 (extracted)
     - 0
     - +7.6 (func, FF)
     - 0
     - 0 (46,670 stock markers)
     - 12,508 cells, 12,792 macros, core 42,646
   * - :doc:`speed-5`
     - a64d3e3 (speed-3's routed database, hold target 16 ps)
     - post-route repair trial: 1,916 delay cells routed, every mode and corner timed
     - +30.5 (extracted)
     - 0
     - +14.9 (func, FF)
     - not read
     - 0 router violations
     - not finished
   * - :doc:`freeze-1`
     - 778f12d (release 2.0's dev build, equal to speed-4)
     - release 2.1, first form: change list applied and routed against the held nets, sign-off without the function checks (FAIL)
     - -596.0 (extracted)
     - -52,190
     - -11.4 (func, FF)
     - 0
     - 0 router violations; 2 corner-spacing markers at sign-off
     - 12,508 cells, as release 2.0
   * - :doc:`freeze-2`
     - f4dd587 (change list of b6e96d1, release 2.0's dev build)
     - release 2.1, second form: whole sign-off run (FAIL: 26 passed, open routing, slack, electrical; record without a row), own checks, views
     - -272.4 (extracted)
     - -10,860
     - +6.5 (func, FF)
     - 0
     - 0 router violations; DRC passed; 3 corner-spacing markers at sign-off
     - 12,508 cells, as release 2.0
   * - :doc:`freeze-3`
     - b6e96d1 (fresh clone, one make signoff)
     - four releases: stopped by a full disk after 2 h 21 min; 1.0 and 2.0 SIGNOFF PASS, 2.0 equal to speed-4
     - +30.5 (2.0, extracted)
     - 0
     - +7.6 (2.0, func, FF)
     - 0
     - 0 (2.0)
     - as speed-4
   * - :doc:`mend-1`
     - cabc5b5 (release 2.2's dev build, build/ empty; checks of 40d48cd)
     - release 2.2: GDS, views, own checks and full sign-off without --record (29 passed, record without a row)
     - +10.4 (extracted)
     - 0
     - +8.2 (func, FF)
     - 0
     - 0 (46,172 stock markers, 94 of 468 windows)
     - 12,565 cells, 12,792 macros, core 42,646
   * - :doc:`mend-2`
     - b976a83 (fresh clone, one make signoff)
     - releases 1.0 and 2.2: SIGNOFF PASS for both (28 and 29 passed), own checks and views; 1.0 equal to route-6, 2.2 equal to mend-1
     - +10.4 (2.2, extracted)
     - 0
     - +8.2 (2.2, func, FF)
     - 0
     - 0 (2.2)
     - as mend-1
   * - :doc:`mend-3`
     - c98450f (fresh clone, one make signoff)
     - releases 1.0 and 2.2 with the first-block fault planted: 1.0 SIGNOFF PASS (28 passed, faults among them), equal to route-6; 2.2 SIGNOFF FAIL (26 passed; routing, lvs and parasitics fail on two nets that the post-route delay cell left open, since eco/repair.sh's route decision raced)
     - +10.4 (2.2, extracted)
     - 0
     - +2.7 (2.2, func, FF, with the two nets open)
     - 0
     - 0 violations; 2 open nets (2.2)
     - as mend-1, and one delay cell
   * - :doc:`mend-4`
     - ee9a21c (fresh clone, one make signoff)
     - releases 1.0 and 2.2 with the repair's route decision mended: SIGNOFF PASS for both (29 and 30 passed, lock and faults among them), own checks and views; 1.0 equal to route-6; 2.2's delay cell routed, every recorded figure equal to mend-2's
     - +10.4 (2.2, extracted)
     - 0
     - +8.2 (2.2, func, FF)
     - 0
     - 0 (2.2)
     - as mend-1
