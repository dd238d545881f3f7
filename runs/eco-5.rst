eco-5: one make signoff of release 1.0 and 1.1, and the untouched nets
=======================================================================

eco-4 signed release 1.1 off on a build that took several commands, because
the repair stage changed while it ran. This run builds both releases with one
``make signoff`` from a fresh clone of 137669c, with build/ empty at the
start, and no file of the clone changed by hand. It then counts the nets that
the ECO's route changed without a route list naming them (review finding E5),
and tries a third way of holding them: placing the new cells clear of the
release route's wires.

The build of record
-------------------

The clone was made at 16:02 UTC and ``make signoff`` ended at 19:03 with exit
status 0 (3 h 1 min wall clock on 15 cores, at most 15.0 GB resident), at the
thread counts that the flow pins. It ran, in order, release 1.0's
flow to GDS (detailed route 1,864 s), its views, own checks,
``signoff run signoff/dit_tile.toml --record`` and check-views, then
release 1.1's copy, synthesis, cones, patch (73 s), route (775 s), repair
(1,357 s), finish and GDS, its views, own checks, eco-leaves,
``signoff run signoff/dit_tile_eco.toml --record`` and check-views::

   SIGNOFF PASS dit_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-views: passed
   SIGNOFF PASS dit_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-checks: passed
   eco-signoff: passed
   signoff: passed

The records rewrote runs/signoff.csv with the content it had. The
release runs followed on the same build, after the clone was brought to
ac9d76b (which adds only the two make targets below, outside ``make
signoff``) and given this commit's signoff/pending (one row of the project's
own, eco_held_nets, whose key names no sign-off check), each with its own
``--out``:

::

   --release, dit_tile:     SIGNOFF PASS dit_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, dit_tile_eco: SIGNOFF PASS dit_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 came out equal to eco-4's base, which was route-6's byte for
byte: 1_synth.v, 6_final.v, 6_final.def and scan_chains.txt byte for byte,
and 6_final.gds in all of its 14,152,125 records but the 95 that carry the
library's and the structures' dates (BGNLIB and BGNSTR). The record by record
comparison is scripts/compare_gds.py, and rerun on this build's and eco-4's
6_final.gds it reads "PASS 14152125 records equal but for the dates of 95 of
95 BGNLIB and BGNSTR records". runs/route-6.sha256 keeps this build's
digests of the three files and of the GDS with its dates zeroed.

Release 1.1 came out equal to eco-4 as well: its synthesized netlist, cones,
patch (7_4_patch.odb), routed database (6_4_route.odb), repaired database
(6_5_eco_shift.odb), 6_final.v, 6_final.def and scan_chains.txt are byte
for byte eco-4's. Every figure of eco-4 therefore stands for this build, and
the figures that sign-off printed are the same:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst setup (func SS)
     - +24.9 ps
     - +5.2 ps (grad_out_ready port path)
   * - worst hold
     - +3.7 ps (func FF)
     - +1.3 ps (shift TT)
   * - synthesized cells
     - 53,932
     - 54,233
   * - cell area
     - 12,358 um2
     - 12,418 um2
   * - wire length
     - 5.9161e+05 um
     - 5.9706e+05 um
   * - power on the workload (estimate)
     - 78.53 mW
     - 78.63 mW
   * - goals
     - 4 of 4 passed
     - 8 of 8 passed
   * - own checks
     - passed (scan shift of 16 chains in 97 s, SLVT 0.05%)
     - passed (scan shift of 16 chains in 99 s, SLVT 0.08%)
   * - port paths (eco-leaves)
     - grad_out_ready +24.88 ps, pack_out_ready +111.99 ps
     - grad_out_ready +5.16 ps, pack_out_ready +99.98 ps

.. image:: eco-5.png
   :width: 600

The ECO'd tile from build/dit_tile_eco/6_final.odb, fill left out, new cells
in magenta.

Nets that the route changed
---------------------------

``make eco-route-changes`` (eco/route_changes.py) compares the wiring of every
signal net of release 1.1's final database with release 1.0's, shape by shape,
and sorts each net that changed but that neither the patch's route list
(eco_nets.txt, 582 nets) nor the repair's lists named:

.. list-table::
   :header-rows: 1

   * - kind
     - nets
   * - listed (patch and repair)
     - 587
   * - same metal
     - 38
   * - over new cell
     - 78
   * - near new wire
     - 8
   * - other
     - 1

::

   signal nets 67606, new cells 448
   listed nets 587
   unlisted nets with other shapes 125
   listed nets plus unlisted nets with other metal 674

The 38 nets with the same metal are the breaks that eco/route.tcl joins: two
collinear segments become one, with the same area on every layer. One more
joined break kept its net's area but for 6 nm of wire end past the join, on
g_slot[2].u_pair.g_banks.u_bank_5.read_data[64] (M4, x 170.436 to 170.442
um); the report counts it under "other". Sign-off's nets_rerouted reads 673,
one fewer than the report's 674. The net it leaves out was found later, on
this run's two final DEFs: it is read_data[64] above, whose centre lines and
vias are release 1.0's, since the 6 nm is only the default end extension of
the M4 segment that the join replaced. Compared by centre lines, vias and
patches, the two DEFs differ in exactly 673 nets.

For the 78 nets under "over new cell", a wire that the route removed lies over
a new cell on M2 to M4, where that cell's pin access and its nets' first
wires run. The report shows that they coincide, not that the cell forced the
move; the 8 nets under "near new wire" lie within 0.1 um of a listed net's new
wire on their layer, where the router's repair took them up.

The patch places its cells in free sites, and the release route runs its M2
and M3 over free sites as over any other: of the 927,011 free sites of release
1.0 (fill counted as free), 397,789 lie under an M2 wire or a VIA12 or VIA23
of a signal net, and 116,338 under such a via (eco/keepout.py). Holding every untouched net exactly therefore needs either
new cells clear of those wires or routes for the nets above them.

Third method: new cells clear of the release route's wires
-----------------------------------------------------------

eco-3 tried two ways of holding the untouched nets during the route: as
special wires, which did not converge (49 to 61 spacing markers), and as
routing obstructions, which routed a 136-net test case clean but found 58
held nets under new cells on the patch before routing. The third way keeps
the new cells out from under the wires. ``make eco-keepout-trial`` runs
eco/patch.tcl unchanged, with hard placement blockages over the free sites
that eco/keepout.py lists during each of its legalizations
(eco/keepout_trial.tcl), once for sites under M2, VIA12 or VIA23 and once for
sites under the vias alone. It is judged at placement, as the patch's own
setup estimate before its repair:

.. list-table::
   :header-rows: 1

   * - placement
     - keep-out rectangles
     - largest legalization move
     - half-perimeter of the listed signal nets
     - worst setup before repair (func SS, placement estimate)
   * - as in the flow, no keep-out
     - none
     - 17.36 um
     - 6,758 um (572 nets)
     - -31.6 ps (counter_values[286])
   * - clear of VIA12 and VIA23
     - 59,398
     - 17.36 um
     - 7,511 um (569 nets)
     - -116.3 ps (counter_values[287])
   * - clear of M2, VIA12 and VIA23
     - 40,163
     - 18.47 um
     - 8,353 um (569 nets)
     - -198.4 ps (counter_values[287])

eco/keepout_compare.py sets each trial beside the flow's patch. Of the cells
whose pins reach the same nets in both, 208 stand elsewhere with the vias kept
out (3.73 um away on average, 40.07 um at most) and 182 with M2 and the vias
kept out (6.07 um on average, 19.66 um at most), and the listed nets'
half-perimeter, the flow's after its patch repair and the trials' without
one, grows by 11% and 24%. The worst path, into the copied counters' registers, then has 85
and 167 ps more setup to win back than in the flow's placement, whose patch
repair brought it to -1.0 ps and eco/repair.sh then closed. In both trial
placements the patch's setup repair stopped at its first move with ODB-0372
(a pin of a dont_touch net), so neither was repaired, routed or timed
further; that stop was not looked into. The trial ran on eco-4's build (its
base database, cones and patch, equal to this run's), with the scripts of the
commit that adds it.

Holding every untouched net exactly stays open after three methods, in
signoff/pending (eco_held_nets) and in the README: the best figure is this
run's, 87 untouched nets with other metal (673 nets rerouted of 67,573 by sign-off's count, goal 700), and
what limits it is that the new cells sit under the release route's wires.

What stays open
---------------

- Holding every untouched net exactly (review finding E5), as above.
- grad_out_ready's setup margin is +5.2 ps and shift hold at TT +1.3 ps, as in
  eco-4.
- Release 1.0's own engineering change stage (flow/eco.tcl) keeps its
  in-place hold-buffer fallback, since release 1.0's scripts stay frozen.
