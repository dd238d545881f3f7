mend-3: one make signoff of releases 1.0 and 2.2 with the first-block fault planted
====================================================================================

``make signoff`` ran once on a fresh clone of c98450f, with build/ empty at
the start and no file of the clone changed by hand. The commit adds the keep
run's hold of pack_out from a forward job's first packed beat
(release22/5_bench.patch for release 2.2, tests/bench/keep_hold.patch and
``make bench-hold`` for release 1.0) and a [[fault]] in both sign-off
configurations that plants tests/faults/packer_first_block_busy.patch. A CI
rehearsal of the same commit shared the machine for its first 20 minutes.

The clone had no locked files beside it, so sign-off's lock check read not
applicable inside the run. ``signoff run ... --only lock`` in the same clone
with the locked files beside it then passed for both levels (3 of 3 and 2 of
2 items), and CI's lock items passed in the rehearsal.

``make signoff`` ended with exit status 2 after 13,776 s (3 h 50 min)::

   signoff: FAILED: release-2.2 release-2.2-released

.. image:: mend-3.png
   :alt: release 2.2 as built in mend-3

The picture is release 2.2's final database from this run (``make
r22-picture`` in the clone afterwards); release 1.0's is route-6's.

Release 1.0: signed off, equal to route-6
-----------------------------------------

::

   own-checks: passed
   PASS  faults       1 of 1 items passed, 148 s
   SIGNOFF PASS dit_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   signoff_verdict: PASS dit_tile reads SIGNOFF PASS
   release_unchanged: PASS, release 1.0 in build/dit_tile equals route-6
   check-views-fails: passed, every damaged input was rejected

The faults item: with buffer_busy <= 2'b11 taken out of dit_packer, ``make
bench-hold`` "exited with 2 and printed 'pack_out: sample 2 beat'". Coverage
99.553% of lines and 99.339% of branches, mutants 30 of 30 and 16 of 20 in
control logic, gatesim 22 of 22, setup +24.9 ps at func SS and hold +3.7 ps,
all as route-6, since release 1.0's bench and layout are unchanged. The
record wrote no new figure for dit_tile.

Release 2.2: not signed off in this run
---------------------------------------

::

   r2-checks: passed
   PASS  bench        16 of 16 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 2400 s
   PASS  faults       1 of 1 items passed, 249 s
   FAIL  routing      5 of 6 items passed
           fail opens: 2 of 68773 signal nets open: _13251_ (u_packer.g_staging[6].lane_high[14]_reg/QN
           on M1 at 215.093 107.424 um does not reach _51804_/A), eco_hold_0_net13065 (eco_hold_013084/Y
           on M1 at 216.929 103.644 um does not reach u_pack_stage.entry_data[506]_reg/SI)
   FAIL  lvs          6 of 7 items passed (the same two nets open)
   FAIL  parasitics   0 of 3 items passed (the same two nets, at SS, TT and FF)
   SIGNOFF FAIL dit_tile_1g_r22 (not signed off): 26 passed; failed: routing, lvs, parasitics;
     not applicable: lock, antenna, rebuilt, levels, record
   signoff_verdict: FAIL dit_tile_1g_r22, sign-off reads SIGNOFF FAIL

The function checks pass with the new bench: the faults item reads "caught by
bench:run/test=keep: BENCH FAIL, after: ERROR cycle 32269: pack_out: sample 2
beat 4 (tag 3): 12 lanes wrong"; coverage 99.567% of lines and 99.357% of
branches; mutants 30 of 30 and 15 of 20 in control logic (survivors as
mend-1); gatesim 24 of 24.

Synthesis, placement, the clock tree, the shift repair and global route
reproduced mend-1's figures exactly (setup -67.1 ps before and +20.5 ps
after the clock tree repair, +10.2 ps after global route, hold +12.7 ps at
FF). Detailed route ran 4,940 s at its pinned six threads (mend-1 2,513 s,
mend-2 3,379 s); its database is byte for byte mend-4's (runs/mend-4), and
sign-off's wire length of 600,262 um, against mend-2's 600,294 um, is the
count with the delay cell's two nets unrouted. After the same four flavour
swaps as mend-1, the post-route repair read hold +2.5 ps at func FF on the
scan hop from u_packer.g_staging[6].lane_high[14]_reg/QN to
u_pack_stage.entry_data[506]_reg/SI and put one delay cell
(eco_hold_013084, HB1xp67) in front of the SI pin, which raised that hold to
+15.0 ps; mend-4 shows the same cell in what is very likely mend-1's and
mend-2's layout. Its two nets were never routed: the stage log has no line of
the delay-cell route (eco/route.tcl), although 7_6_repair_hold_func_FF.nets.txt
names both nets. eco/repair.sh decides whether to route with ``cat
7_6_repair_*.nets.txt | grep -q .`` under ``set -o pipefail``; when grep
exits before cat is done, cat ends on SIGPIPE (status 141), the test reads
false and the script copies the repaired database unrouted. Run ten times
on this build's files after the run, the test took the copy branch four
times. The delay cell's nets were left open so. Setup is as
mend-1's (+10.4 ps at func SS), and hold with the open nets reads +2.7 ps at
func FF.

runs/signoff.csv is not taken from this run: its record of dit_tile_1g_r22
came from a failing run, so the file keeps mend-2's rows.

What was not run
----------------

- The ``--release`` runs of either level.
- A route of the delay cell's two nets in this build. mend-4, at ee9a21c,
  mends eco/repair.sh and routes them.
