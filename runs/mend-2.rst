mend-2: one make signoff of releases 1.0 and 2.2
================================================

This is the build of record of release 2.2. ``make signoff`` ran once on a
fresh clone of b976a83, with build/ empty at the start and no file of the
clone changed by hand. It built release 1.0's floorplan, then release 1.0
with its views, own checks and sign-off run, compared release 1.0 with
route-6 and loaded its views back, and beside it built release 2.2 in
build/dit_tile_1g_r22 from release 1.0's floorplan, with its views, own
checks, sign-off run and view check. Both sign-off runs had ``--record``,
which wrote the runs/signoff.csv of this commit. Another development build
shared the machine while it ran.

The build of record
-------------------

The clone was made at 22:44 UTC and ``make signoff`` ended at 02:05 with exit
status 0 (3 h 20 min wall clock, 12,020 s)::

   own-checks: passed
   SIGNOFF PASS dit_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff_verdict: PASS dit_tile reads SIGNOFF PASS
   release_unchanged: PASS, release 1.0 in build/dit_tile equals route-6
   check-views: passed
   check-views-fails: passed, every damaged input was rejected
   r2-checks: passed
   SIGNOFF PASS dit_tile_1g_r22: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff_verdict: PASS dit_tile_1g_r22 reads SIGNOFF PASS
   check-views: passed
   check-views-fails: passed, every damaged input was rejected
   r2-signoff: passed
   signoff: passed

Release 2.2's sign-off figures equal mend-1's: setup +10.4 ps at func SS,
hold +8.2 ps at func FF, 88.01 mW, 67,538 placed cells (``figures:
... setup_slack_ns=0.010403 hold_slack_ns=0.008218 ...``).

Release 2.2's netlists and DEF (1_synth.v, 6_final.v, 6_final.def) are byte
for byte those of mend-1, the development build of cabc5b5, so mend-1's
figures, picture and the partial sign-off run of grad_abort_early hold for
this layout. Release 1.0's are route-6's (``make release-1-0-unchanged``
inside the run, and its failing cases).

Release 2.2's stages took 47 s (synthesis), 81 s (power grid with the
spares), 233 s (placement), 933 s (clock tree), 157 s (shift repair), 649 s
(global route), 3,379 s (detailed route), 2,733 s (repair, four swaps and its
route) and 443 s (finish), longer than mend-1's because release 1.0's flow
and a development sign-off run shared the machine.

What was not run
----------------

- The ``--release`` runs of both levels on this build, which compare the
  figures with runs/signoff.csv, were not run.
- The bench of this commit has three abort tests; grad_abort_early
  (release22/4_bench.patch, 006024c) came later and was checked on mend-1's
  identical database by a partial sign-off run (runs/mend-1).
