eco-4: release 1.1 repaired, finished and signed off
====================================================

eco-3 left the routed patch of release 1.1 with setup and hold misses. This
run adds the repair stage (eco/repair.sh and eco/repair.tcl), finishes the
ECO'd tile, writes its GDS and views, runs its own checks and signs it off
with signoff/dit_tile_eco.toml.

The build of record is a fresh clone in a folder of its own, with build/
empty at the start. It was built by these commands, in order:

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - result
   * - ``make gds``
     - 8429605
     - release 1.0 rebuilt; 1_synth.v, 6_final.v, 6_final.def and
       scan_chains.txt byte for byte route-6's
   * - ``make signoff``
     - a4b5484, moved to e42e584 and 7f6f70b between its stages
     - release 1.0's views, own checks,
       ``signoff run signoff/dit_tile.toml --record`` (SIGNOFF PASS) and
       check-views; release 1.1's copy, synthesis, cones, patch and route.
       Stopped by hand in the repair stage, whose script had changed.
   * - ``make eco-signoff``
     - 7f6f70b
     - repair (third form), finish, GDS; stopped by hand in the views, since
       the same form had failed sign-off on the working build
   * - ``make eco-signoff``
     - 4624cc6
     - repair (final form), finish, GDS, views, own checks, eco-leaves,
       ``signoff run signoff/dit_tile_eco.toml --record`` (SIGNOFF PASS);
       check-views failed on its own report check (below)
   * - ``make check-views check-views-fails`` for release 1.1
     - 4624cc6 with the corrected scripts/check_views.py copied in
     - passed
   * - ``signoff run ... --release`` for both configurations
     - the same
     - below

Release 1.0's files are the same at every one of these commits, and every
stage is stamped by the content of its inputs, so no release 1.0 stage ran
twice and every release 1.1 stage before the repair ran once. Apart from
scripts/check_views.py, which the release commit carries, no file of the
build was changed by hand.

::

   SIGNOFF PASS dit_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dit_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   --release, dit_tile:     SIGNOFF PASS dit_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, dit_tile_eco: SIGNOFF PASS dit_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. image:: eco-4.png
   :width: 600

The ECO'd tile from build/dit_tile_eco/6_final.odb, fill left out. The
patch's new cells are drawn in magenta among the counters and the AXI
registers north of the array; at this scale the picture equals eco-3's, since
the repair added three delay cells and moved nothing.

Timing before the repair
------------------------

eco-3 timed the routed patch at SS alone. At every corner, on the same
extraction, it reads setup -19.8 ps (func SS, the copied counters' carry
chains into counter_values[286] and [255]) and hold -13.5 ps (func and shift
FF, the scan hop into u_operand_steer.g_lane[2].g_used.g_buffer[1].chunk[73]_reg/SI
that the cut points moved). The tap of the stall terms on the ready ports
also costs the base's ready port path: the stall gates' inputs add 6.6 fF to
the grad_out_ready input buffer input6510, and the path into
grad_out_data[124]_reg falls from +28.3 ps to -1.7 ps. Review finding E3
foresaw a branch on the port net; taken behind the buffer, the branch still
loads the buffer.

The repair stage
----------------

The repair never moves a cell and never removes one. It swaps cells to a
threshold flavour twin, which has the footprint and pins of the cell it
replaces, so that no wire changes, and where a swap cannot mend hold it puts
one of the kit's delay cells in front of the failing pin. The delay cells are
placed in free sites with every other cell locked, the two nets that each one
splits lose their wires, and eco/route.tcl routes them as it routed the patch,
with the release route's breaks joined.

It went through four forms:

.. list-table::
   :header-rows: 1

   * - form
     - sessions
     - result
   * - first (a4b5484)
     - one session a mode, SS and FF loaded, then TT added
     - meets timing on its own extraction, but sign-off read hold at shift TT
       -4.1 ps on s_axi_awaddr[4] to s_axi_bresp[1]_reg/D, where the session
       read +5.7 ps
   * - second (e42e584)
     - one mode and corner a session, setup and hold together at func SS
     - hold at SS first put a delay cell on the chunk[73] hop, and FF then
       stacked a second one in front of the first
   * - third (7f6f70b)
     - setup alone at func SS, then hold at FF, TT and SS in func and shift
       mode, each corner alone; a pin behind a delay cell of the stage takes
       a larger one rather than a second
     - every mode and corner met on the stage's own extraction, but sign-off
       read the same -4.1 ps at shift TT
   * - final (4624cc6)
     - the third, with the views read and the modes constrained as sign-off
       does
     - below; sign-off agrees

The first form's cause was thought to be the SDC's port budgets, which count
from the register nearest the mean clock arrival: with several corners loaded
that register is chosen once for all of them, while sign-off loads one corner
at a time. Loading one corner a session is right, but it did not move the
figure. The cause was the view of the clock gates. Sign-off reads the
sequential Liberty without the clock gates' condition (ENA) + (!ENA * SE) and
keeps scan_en at 1 in shift mode, as the hand-off views do (flow/views_sdc.tcl).
The repair read the condition and freed scan_en, as release 1.0's engineering
change stage times shift mode. With scan_en at 1 and the condition read,
OpenSTA passes no clock edge through a gate, the gated registers drop out of
the mean arrival, and the port budgets count from another register: the
reference arrival at shift TT was 306.0 ps in the repair and 296.2 ps in
sign-off, which is the 9.9 ps between +5.8 and -4.1 ps. Read as sign-off
reads it, the routed patch shows -9.9 ps there before the repair.

The final form, on the build of record::

   setup, func SS:  setup -19.8 ps before; 17 cells to SLVT (8 new, 9 base); setup +5.2 ps
     new:  the carry chains into counter_values[286], [287] and [255]
     base: the grad_out_ready paths into grad_out_data[124] and u_gout_skid.skid_data[10], [215], [221], [223]
   hold, func FF:   hold -13.5 ps before
     eco_patch_s_axi_bresp[1]_reg, eco_terms_202_ to RVT: s_axi_bresp[1]_reg/D -0.6 -> +3.1 ps
     eco_hold_012200 HB2xp67 before u_operand_steer...chunk[73]_reg/SI: -13.5 -> +3.4 ps
     eco_hold_112201 HB1xp67 before g_slot[2].u_pair.bank_address[7]_reg/SI: +1.0 -> +10.7 ps
   hold, func TT:   +7.7 ps, nothing to do
   hold, func SS:   eco_hold_212202 HB1xp67 before counter_values[36]_reg/SI: +2.3 -> +28.5 ps
   hold, shift FF:  hold -1.6 ps before
     eco_terms_198_, input6528 to RVT: s_axi_bresp[1]_reg/D -1.6 -> +4.2 ps
     eco_68752_ to RVT: u_counters.count_event[7]_reg/D +2.9 -> +6.3 ps
   hold, shift TT and SS: +6.6 and +8.7 ps, nothing to do
   route of the 3 delay cells' 6 nets (eco/route.tcl): 0 breaks to join, 6 then 0 violations, 430 s
   check on the new extraction, one mode and corner a session:
     func   SS setup +5.2 ps hold +15.8 ps; TT hold +13.9 ps; FF hold +5.2 ps
     shift  SS hold +8.7 ps; TT hold +1.3 ps; FF hold +4.2 ps
   7_6_repair: done in 1474 s

Sign-off figures
----------------

From ``signoff run signoff/dit_tile_eco.toml --record`` on the build of
record, beside route-6's ``signoff run signoff/dit_tile.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (release 1.0)
     - eco-4 (release 1.1)
   * - setup, worst (func SS)
     - +24.9 ps
     - +5.2 ps
   * - setup, func TT and FF
     - +159.9 ps, +224.0 ps
     - +147.2 ps, +211.6 ps
   * - setup, shift SS, TT, FF
     - +3,542.0 ps at SS
     - +3,513.8, +3,642.4, +3,717.2 ps
   * - hold, func SS, TT, FF
     - +9.5, +6.8, +3.7 ps
     - +15.8, +13.9, +5.2 ps
   * - hold, shift SS, TT, FF
     - +7.8, +10.2, +4.0 ps
     - +8.7, +1.3, +4.2 ps
   * - timed endpoints
     - 78,600
     - 78,864
   * - clock-pin slew at TT (limit 60 ps)
     - 34.7 ps
     - 41.1 ps
   * - clock skew
     - not compared
     - 94.5 ps
   * - port skew (shift scan_clk, limit 500 ps)
     - 54.5 ps
     - 54.5 ps
   * - placed cells (sign-off count)
     - 65,273
     - 65,721
   * - cell area, utilization
     - 12,358.3 um2, 59.44%
     - 12,417.6 um2, 59.58%
   * - synthesized cells
     - 53,932
     - 54,233
   * - wire length
     - 591,612 um
     - 597,055 um
   * - router violations, DRC, LVS, routing
     - 0, passed, passed, passed
     - 0, passed (0 violations, 47,046 stock markers), passed, passed
   * - IR drop
     - 1.77% VDD
     - 1.77% (12.4 mV)
   * - power on the workload (estimate, SRAMs' typical view)
     - 78.53 mW
     - 78.63 mW
   * - coverage, mutants
     - 99.55% / 99.34%, 100% and 80%
     - 99.55% / 99.34%, 100% and 80% (same survivors)
   * - cells added, removed, moved, resized
     - not applicable
     - 448, 0, 0, 10
   * - nets rerouted
     - not applicable
     - 673 of 67,573 signal nets (goal 700)

All eight goals passed: the four of release 1.0 and cells_added (448 of
450), cells_removed (0), cells_moved (0) and nets_rerouted (673 of 700).
The patch listed 582 nets to route and the repair 6 more, so the router
touched about 85 nets that neither listed. The resized cells are the 10 base
cells that the repair swapped (9 to SLVT on the grad_out_ready paths, the
input buffer of s_axi_awaddr[4] to RVT); the other swaps were on new cells.
Figures at TT and FF and of power rest on the SRAMs' single typical view and
are estimates.

Own checks and the ECO's figures
--------------------------------

``make eco-checks`` on the final database (build/checks_eco), all passed:

- scan shift simulation: every one of the 16 chains returned its pattern
  (96 s), with the new lengths;
- chain tracer and balance (check_floorplan, 36 passed): 13 chains of 1,154
  flops and 3 of 1,153;
- clock gating (8 passed), clocks in both modes, Vt mix (55 SLVT of 65,721
  logic cells, 0.08%; 7 RVT, the hold swaps of both releases);
- the four-state run and the freeze equivalence of the patched RTL;
- eco-unchanged (only dit_counters, dit_regs and dit_tile differ from
  release 1.0) and eco-patch-fails (the uncovered register refused).

``make eco-leaves``, release 1.0 against release 1.1, at SS on each build's
own extraction:

.. list-table::
   :header-rows: 1

   * - clock leaf
     - sinks
     - latest arrival (ps)
     - slew (ps)
   * - clknet_leaf_106_clk_regs
     - 9 to 17
     - 455.0 to 460.3
     - 16.4 to 21.7
   * - clknet_leaf_107_clk_regs
     - 12 to 14
     - 455.8 to 458.4
     - 17.9 to 19.4
   * - clknet_leaf_136_clk_regs
     - 3 to 17
     - 442.8 to 460.1
     - 14.3 to 46.9
   * - clknet_leaf_137_clk_regs
     - 12 to 18
     - 453.3 to 464.2
     - 17.3 to 30.1
   * - clknet_leaf_142_clk_regs
     - 9 to 12
     - 455.4 to 459.4
     - 15.2 to 17.3
   * - clknet_leaf_144_clk_regs
     - 11 to 14
     - 458.0 to 462.1
     - 17.1 to 19.6
   * - clknet_leaf_145_clk_regs
     - 12 to 18
     - 459.2 to 464.4
     - 18.0 to 21.8
   * - clknet_leaf_146_clk_regs
     - 11 to 20
     - 459.4 to 468.2
     - 17.7 to 27.2
   * - clknet_leaf_147_clk_regs
     - 12 to 20
     - 459.3 to 466.7
     - 17.5 to 24.1
   * - clknet_leaf_148_clk_regs
     - 13 to 20
     - 459.0 to 465.4
     - 17.8 to 23.2

No leaf has more sinks than the largest of release 1.0 (20). Port paths
(review finding E3): grad_out_ready's worst setup falls from +24.9 to
+5.2 ps and pack_out_ready's from +112.0 to +100.0 ps. The grad_out_ready
loss comes from the stall gates' load on the port's input buffer; the repair
won back what the SLVT swaps on its paths give, and the path is the tile's
worst.

``make check-views`` on release 1.1's views (BUILD=build/dit_tile_eco):
every view loaded back, every port budget names sign-off's reference
register, and all twelve setup and hold figures equal sign-off's to 0.1 ps
(bar 1 ps); ``make check-views-fails`` rejected every damaged input. Its
first run in ``make eco-signoff`` failed on its own report check:
scripts/check_views.py matched the report's database by file name, and
release 1.1's report lists two files named 6_final.odb, its own and its
[frozen] start. The check now takes the database that the report's
configuration names under [files], and was seen to reject release 1.1's
report against release 1.0's database and the reverse; it then passed on
the same build.

What stays open
---------------

- Holding every untouched net exactly (review finding E5, plan section
  "Release 1.1"): the router moved about 85 nets that the patch and the
  repair did not list. nets_rerouted stays within its goal (673 of 700), and
  the held-net route of eco-3 did not converge on the patch.
- One uninterrupted ``make signoff`` of the final commit from a fresh clone
  was not run: the build of record took ``make gds``, ``make signoff`` and
  ``make eco-signoff`` in that order, as given above. Every stage that they
  ran is stamped by content, so a single ``make signoff`` would run the same
  stages on the same inputs; that was not shown.
- grad_out_ready's setup margin is +5.2 ps, down from +24.9 ps in release
  1.0, and shift hold at TT +1.3 ps.
- Release 1.0's own engineering change stage (flow/eco.tcl) keeps its
  in-place hold-buffer fallback, since release 1.0's scripts stay frozen.
  Release 1.1's repair stage routes its delay cells with the joined breaks,
  shown here on a database with hold misses: 3 delay cells, 0 violations.
- The plan's full-flow fallback was not needed and not run.
