speed-4: one make signoff of all three releases, and release 2.0
==================================================================

This is the build of record of release 2.0. ``make signoff`` ran once on a
fresh clone of b965be6, with build/ empty at the start and no file of the
clone changed by hand. It built release 1.0 and its views, own checks and
sign-off run, compared release 1.0 with route-6, built and signed off release
1.1 on release 1.0's database, and built and signed off release 2.0 in
build/dit_tile_1g beside them, each flow at the thread counts that it pins
(detailed route at 8 threads for release 1.0, 6 for release 2.0, on 15
cores). The ``--release`` runs of the three levels followed on the same
build, each with its own ``--out``.

The build of record
-------------------

The clone was made at 01:53 UTC and ``make signoff`` ended at 05:06 with exit
status 0 (3 h 12 min wall clock, at most 14.9 GB resident in one process)::

   own-checks: passed
   SIGNOFF PASS dit_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff_verdict: PASS dit_tile reads SIGNOFF PASS
   release_unchanged: PASS, release 1.0 in build/dit_tile equals route-6
   check-views: passed
   eco-checks: passed
   SIGNOFF PASS dit_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff_verdict: PASS dit_tile_eco reads SIGNOFF PASS
   check-views: passed
   eco-signoff: passed
   r2-checks: passed
   SIGNOFF PASS dit_tile_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff_verdict: PASS dit_tile_1g reads SIGNOFF PASS
   check-views: passed
   r2-signoff: passed
   signoff: passed

Release 2.0's stages took 34 s (synthesis), 65 s (power grid with the
spares), 160 s (placement), 450 s (clock tree), 72 s (shift repair), 330 s
(global route with the scan-hop hold), 1,853 s (detailed route), 564 s
(repair, no swap and no delay cell) and 194 s (finish); release 1.0's
detailed route took 1,398 s. The records rewrote runs/signoff.csv with the
content that it had: the figures of all three levels are those of route-6,
eco-5 and speed-3.

Release 1.0 came out equal to route-6 (``make release-1-0-unchanged``, inside
``make signoff``, design review finding S1): 1_synth.v, 6_final.v and
6_final.def byte for byte, and 6_final.gds with its dates zeroed. Its
failing cases ran after it and were caught: one byte of the DEF, one byte of
the GDS's library name, a missing netlist and a short digest line.

Release 1.1 came out equal to eco-5: its synthesized netlist, patch
(7_4_patch.odb), routed database (6_4_route.odb), repaired database
(6_5_eco_shift.odb), 6_final.v, 6_final.def and scan_chains.txt byte for
byte, and 6_final.gds in all of its 14,241,828 records but the 111 that
carry dates (scripts/compare_gds.py against eco-5's build).

Release 2.0 came out byte for byte equal to speed-3's development build:
1_synth.v, 5_place.odb, 6_1_cts.odb, 6_3_grt.odb, 6_5_eco_shift.odb,
6_final.odb, 6_final.v, 6_final.def and scan_chains.txt, and 6_final.gds in
all of its 14,308,494 records but the 95 that carry dates (scripts/compare_gds.py).
Every figure of speed-3 therefore stands for this build; the sign-off
figures below are this build's.

The release runs
----------------

On the same build, with the clone at b965be6 and its signoff/pending (the
one row eco_held_nets, whose key names no sign-off check)::

   --release, dit_tile_1g:  SIGNOFF PASS dit_tile_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, dit_tile:     SIGNOFF PASS dit_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, dit_tile_eco: SIGNOFF PASS dit_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``--release`` run compares its figures with runs/signoff.csv (record,
passed in all three).

.. image:: speed-3.png
   :width: 600

The layout is speed-3's, byte for byte; its picture is speed-3's.

The release commit on this build
--------------------------------

The commits after b965be6 change release 2.0's flow in one place: the route
of the repair's delay cells (release2/route.tcl, installed by release2/copy.sh
as eco/route.tcl, speed-5), which this build's repair did not reach, since
it added no delay cell. With the clone brought to a64d3e3, which holds every
flow change of the release commit, ``make r2-gds`` on this build reran the
copy (1 s) and the repair (593 s), found every other stage up to date, and
wrote the same repaired and final databases::

   0_copy: done in 1 s
   1_synth: up to date
   ...
   6_4_route: up to date
   7_6_repair: done in 593 s
   6_5_finish: up to date
   6_6_gds: up to date

Worst paths by class
--------------------

``make r2-classes`` at SS on this build's databases: at placement with ideal
clocks, after the clock tree with propagated clocks, and on the final
extraction.

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - final
   * - pack_out_ready (registered-ready stage)
     - +239.4 ps
     - +181.3 ps
     - +201.6 ps
   * - grad_out_ready (registered-ready stage)
     - +184.4 ps
     - +114.7 ps
     - +133.5 ps
   * - accumulator loop
     - +100.6 ps
     - +77.7 ps
     - +71.4 ps
   * - emb_in
     - +237.9 ps
     - +98.1 ps
     - +33.9 ps
   * - grad_in
     - +244.0 ps
     - +64.5 ps
     - +52.6 ps
   * - emb_in_ready
     - +214.9 ps
     - +199.5 ps
     - +230.0 ps
   * - grad_in_ready
     - +177.8 ps
     - +168.7 ps
     - +203.9 ps
   * - outputs (every port)
     - +67.0 ps
     - +49.6 ps
     - +57.9 ps
   * - packer select
     - +389.2 ps
     - +317.2 ps
     - +300.2 ps
   * - AXI4-Lite
     - +431.3 ps
     - +378.9 ps
     - +370.9 ps
   * - SRAM read cycle
     - +441.9 ps
     - +514.6 ps
     - +509.6 ps

No class other than the ports missed after the tree, so no RTL change beyond
the registered-ready stages was made, and no useful skew or SLVT swap.

Sign-off figures of release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - speed-4
   * - setup, func SS, TT, FF
     - +30.5 ps, +162.4 ps, +211.6 ps
   * - setup, shift SS, TT, FF
     - +3,520.1 ps, +3,648.3 ps, +3,721.5 ps
   * - hold, func FF, TT, SS
     - +7.6 ps, +11.1 ps, +18.1 ps
   * - hold, shift FF, TT, SS
     - +7.9 ps, +11.2 ps, +19.5 ps
   * - clock-pin slew (TT)
     - 38.2 ps
   * - port skew (limit 50 ps)
     - 33.7 ps
   * - mean clock arrival at SS, core_clk and axi_clk
     - 423.2 ps, 426.5 ps
   * - IR drop, power
     - 1.36% (9.5 mV) at 88.05 mW (estimate)
   * - leakage at SS (``make r2-leakage``)
     - 2.319 mW, against 2.309 mW for release 1.1 on this build
   * - SLVT share
     - 0.05% (32 cells)
   * - spare cells
     - 65 clusters of 11 cells on a 24 x 21.6 um grid over the
       standard-cell area, fixed before placement, from spare_c00 at
       (12.7, 11.9) um; 585 logic cells (65 of them flops) and 130 tie
       cells; each cluster's place is in the power grid stage's log
   * - DRC, LVS, routing
     - passed; 0 router violations
   * - coverage, mutants
     - 99.56% lines, 99.35% branches; 100% and 80%
   * - bench, back to back at 6 PEs
     - 12,304 forward and 22,624 backward cycles per sample
   * - placed cells, utilization
     - 66,938, 59.79%

The own checks (``make r2-checks``) passed: the scan shift simulation
flushed 16 chains of 1,154 flops, the floorplan and chain checks, clock
gating, the Vt mix at 0.05% against 10%, and the four-state run. The views
agree with sign-off in both modes at SS, TT and FF (check-views).

Not run here: ``make signoff`` failing on a copy with a pending row under
dit_tile was shown by the gate on a copy's sign-off run (gates-1), not by a
whole ``make signoff``.
