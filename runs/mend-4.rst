mend-4: one make signoff of releases 1.0 and 2.2 with the repair's route decision mended
=========================================================================================

``make signoff`` ran once on a fresh clone of ee9a21c, with build/ empty at
the start and no file of the clone changed by hand; the locked files lay
beside the clone, so sign-off's lock check ran inside the run. The commit
mends the route decision of the post-route repair (eco/repair.sh: grep reads
the repair lists itself and its status decides), adds the route check
eco/routed.tcl to the repair stage, and adds ``make check-repair-routes``
with its failing case and a second [[fault]] in
signoff/dit_tile_1g_r22.toml. A CI rehearsal of the same commit shared the
machine for its first 15 minutes (14 steps passed in 900 s), and a partial
sign-off run of the faults check for 8 minutes after it.

``make signoff`` ended with exit status 0 after 15,861 s (4 h 24 min)::

   signoff_verdict: PASS dit_tile reads SIGNOFF PASS
   signoff_verdict: PASS dit_tile_1g_r22 reads SIGNOFF PASS
   signoff: passed

.. image:: mend-4.png
   :alt: release 2.2 as built in mend-4

The picture is release 2.2's final database from this run (``make
r22-picture`` in the clone afterwards); it is byte for byte mend-1's picture,
which draws cells, not wires.

Release 1.0: signed off, equal to route-6
-----------------------------------------

::

   own-checks: passed
   PASS  lock         3 of 3 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS dit_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   release_unchanged: PASS, release 1.0 in build/dit_tile equals route-6
   check-views-fails: passed, every damaged input was rejected

Coverage 99.553% of lines and 99.339% of branches, mutants 30 of 30 and 16
of 20 in control logic, setup +24.9 ps at func SS, as route-6. The record
wrote no new figure for dit_tile.

Release 2.2: signed off
-----------------------

::

   check_repair_routes: PASS 2 cases
   check-repair-routes-fails: passed, the unrouted nets were caught
   r2-checks: passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS dit_tile_1g_r22: 30 passed; not applicable: antenna, rebuilt, levels, record
   check-views: passed
   check-views-fails: passed, every damaged input was rejected

The repair stage, from build/dit_tile_1g_r22/7_6_repair.log::

   eco_repair: func SS, 4 cells swapped to a faster flavour
   eco_repair: func FF eco_hold_013084 HB1xp67_ASAP7_75t_L in front of u_pack_stage.entry_data[506]_reg/SI, hold from 2.5 to 15.0 ps, setup there 846.7 ps
   eco_repair: func FF, 1 delay cells, 2 nets to route
   eco_route: 31 breaks joined on 30 nets
   eco_route: 0 violations after detailed routing
   eco_routed: PASS 2 listed nets routed, from 7 lists
   eco_repair.sh: passed

The faults check planted both faults: with the old route decision
(tests/faults/repair_route_race.patch) "the command exited with 2 and
printed 'has no route in 6_5_eco_shift.odb'", and with buffer_busy <= 2'b11
taken out the keep run failed at "pack_out: sample 2 beat 4". Routing reads
0 of 68,773 signal nets open and 0 violations; setup +10.4 ps at func SS
(emb_in_data[76] into emb_beat[76]_reg), hold +8.2 ps at func FF, IR drop
1.43%, 88.01 mW (estimate), 67,538 placed cells, coverage 99.567% of lines
and 99.357% of branches, mutants 30 of 30 and 15 of 20, gatesim 24 of 24.

The record wrote release 2.2's 18 figures to runs/signoff.csv, and the file
came out equal to the committed one, which holds mend-2's: every figure that
sign-off records for release 2.2 (wire length 600,293.8 um, cell area,
setup, hold, power, cell counts) equals mend-2's. No digest of mend-1's or
mend-2's netlists was kept, so byte equality with them is not shown.

The layout is very likely mend-1's and mend-2's. This run's routed database
before the repair, 6_4_route.odb, is byte for byte mend-3's (sha256), so
detailed route did not differ between mend-3 and this run; mend-3's wire
length of 600,262 um was sign-off's count with the delay cell's two nets
unrouted. With them routed, this run reads mend-2's 600,294 um. mend-1's
record gives its repair as four swaps and no delay cell, yet its figures
after the repair (setup +10.4 ps, worst hold +8.5 ps at shift FF, 67,538
cells) are this run's with the delay cell, and without it func FF hold would
have read +2.5 ps. mend-2's record names the repair's route as part of its
repair stage.

Release 2.2's stages took 58 s (synthesis), 112 s (power grid with the
spares), 331 s (placement), 866 s (clock tree), 134 s (shift repair), 728 s
(global route), 4,995 s (detailed route), 3,711 s (repair, four swaps, one
delay cell and its route) and 390 s (finish), with release 1.0's flow
sharing the machine.

What was not run
----------------

- The ``--release`` runs of either level.
- Releases 1.1 and 2.0, whose repair uses the same script, were not run
  again; they were signed off at their release commits and run at ae0d52d.
