# Dhahran-DIT

Dhahran-DIT is the pairwise dot-interaction tile of a recommendation training
accelerator. In the forward pass it takes a sample of 32 BF16 embedding
vectors of 128 elements, forms the 496 pairwise dot products on a 3 x 2 array
of BF16 multipliers with FP32 accumulators, and sends them rounded to BF16
behind the dense vector. In the backward pass it takes the gradient of that
packed vector and returns the gradient of every embedding. Four samples stay
in eight 256x128 SRAM banks for the backward pass, and a 64x256 SRAM holds the
symmetric gradient matrix. The tile is built flat on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C). Release 2.0 built the same tile again for
1 GHz as the die's faster bin, and release 2.2 is a new 1 GHz layout with
three faults mended. It is one flat netlist with no partition
inside, so every path is timed flat on the tile's own extraction and no flat
timing across a hierarchy is needed at this level.

`make signoff` builds and signs off two releases: release 1.0 (dit_tile,
900 MHz), the die's reference outline and pins, and release 2.2
(dit_tile_1g_r22, 1 GHz), the tile to take for both bins. One `make
signoff` from a fresh clone of ee9a21c, this tree's code (run mend-4),
signed off both: SIGNOFF PASS for dit_tile (29 checks passed) and
dit_tile_1g_r22 (30), with the faults check, the own checks and check-views
passed. Release 1.1 was
signed off at its release commit 4f2fb12 (run eco-5) and release 2.0 at
d317a43 (run speed-4); release 2.1 is not signed off. The scripts of all
three, the ECO and metal-change scripts (eco/, release21/ bar its copy script
and patches) included, stay in the tree, outside `make signoff` and CI, and
run at commit ae0d52d.

Releases 1.0, 1.1 and 2.0, and release 2.1's trial builds, carry three faults
that release 2.2 mends:

- A gradient that fails framing while an earlier gradient's output still
  waits at its sink can cut that output short (its last beats never leave)
  and shift a later sample's output into its place (the interface document,
  section Framing). Every build of dit_grad_out before 2.2 has it, at PE_ROWS 3 and 4.
- The monitor keep-out cannot be wired from the abstract, because M1 to M5 are
  closed between the keep-out and the south edge (integration notes, section
  Keep-out).
- The shift SDC drops the hold check at the D pins of the 32 AXI read-data
  registers, which were then timed under test clocking in no mode. On release
  1.0's final database with 2.2's shift SDC and the flow's extraction, the
  worst such hold is +0.6 ps at SS (`make r22-capture-hold`, mend-1), so it
  is met there but was never signed off. Releases 1.1 and 2.0 were not
  measured.

![routed tile](runs/route-6.png)

**Release 1.0. The tile is signed off.** One `make signoff` from a fresh
clone of commit 5a7a98b, with build/ empty, ran the whole flow, the hand-off
views, the own checks and `signoff run signoff/dit_tile.toml --record` in run
route-6, and the sign-off run reads SIGNOFF PASS (28 checks passed, none
open, signoff/pending empty). runs/signoff.csv comes from that run. The
release run, `signoff run signoff/dit_tile.toml --release` on the same build,
is given below the table. Release 1.0 is commit 88c55a6 ("Release 1.0, signed
off"); its RTL and flow are those of 5a7a98b, and the commits between them
change only documents and run records. The earlier
release commit 8003142 (route-5, not signed off) is superseded. Figures that
rest on the SRAMs' single typical view are estimates. The cycle limits scale
as 8 / PE count, so at 6 PEs they are 12,800 and 24,000 cycles.

**Release 1.1. The ECO'd tile is signed off.** It adds PACK_STALL_CYCLES
(0x02C), GRAD_STALL_CYCLES (0x030) and VERSION (0x034) as a functional ECO on
release 1.0's final database (eco/, runs/eco-3, runs/eco-4, runs/eco-5): 448
cells added and none moved or removed, so the rest of the layout is release
1.0's. One `make signoff` from a fresh clone of commit 137669c, with build/
empty, rebuilt release 1.0 (byte for byte route-6's netlists and DEF) and
built, checked and signed off both releases in run eco-5, in 3 h 1 min:
`signoff run signoff/dit_tile.toml --record` and `signoff run
signoff/dit_tile_eco.toml --record` read SIGNOFF PASS (28 and 29 checks
passed), and the own checks and check-views of both passed. The release runs
of both configurations (`--release`) on that build read SIGNOFF PASS
(dit_tile 29 passed, dit_tile_eco 30, the comparison with runs/signoff.csv among them). runs/signoff.csv
comes from that build's records of both. eco-5's databases are byte for byte
those of eco-4, whose build took several commands. Release 1.1 is commit
4f2fb12 ("Release 1.1, signed off"); 137669c differs from it only in the
README. The commits after 137669c add two make targets outside `make signoff`
(eco-route-changes and eco-keepout-trial), one row of signoff/pending whose
key names no sign-off check (eco_held_nets, below), and documents; the
figures below come from eco-5 at 137669c.

![ECO'd tile](runs/eco-5.png)

Release 1.1's figures, from eco-5 (one `make signoff` of commit 137669c, on
release 1.0's database rebuilt equal to route-6's; every figure equal to
eco-4's), where they differ from release 1.0's:

| target | limit | measured, release 1.1 | run |
|---|---|---|---|
| setup in every mode and corner | 1.111 ns at SS, no negative slack | +5.2 ps worst (func SS, port path grad_out_ready; +24.9 ps in 1.0); shift +3.51 ns | eco-5 |
| hold in every mode and corner | no negative slack | +1.3 ps worst (shift TT); func +5.2 ps at FF, +13.9 ps at TT, +15.8 ps at SS | eco-5 |
| ECO goals | cells added at most 450, none removed or moved, nets rerouted at most 700 | 448 added, 0 removed, 0 moved, 10 resized; 673 of 67,573 nets rerouted | eco-5 |
| untouched nets held (review finding E5) | every net that no route list names keeps its wiring | open: 87 such nets have other metal (78 with a removed wire over a new cell, 8 beside a new wire, 1 with 6 nm less wire end); signoff/pending, eco_held_nets | eco-5, make eco-route-changes |
| clock leaves | no leaf over release 1.0's largest (20 sinks) | 10 leaves took new flops, at most 20 sinks, latency +2.6 to +17.3 ps, slew up to 46.9 ps at SS | eco-5 |
| clock-pin slew | 60 ps at TT | 41.1 ps | eco-5 |
| placed cells, utilization | | 65,721 cells, 59.58% | eco-5 |
| scan | 16 balanced chains, flushed | 13 chains of 1,154 flops and 3 of 1,153, all flushed | eco-5 own checks |
| equivalence, gate-level simulation, bench | final netlist equal to the patched RTL; bench passes | equiv, rtl and gatesim passed; 16 bench items with stall_counters | eco-5 |
| coverage, mutants | as release 1.0 | 99.55% lines, 99.34% branches; 100% and 80%, same survivors | eco-5 |
| IR drop, power | 3% per rail | 1.77% at 78.63 mW (estimate) | eco-5 |
| hand-off views | loaded back, timing agrees with sign-off | every setup and hold figure equal to sign-off's to 0.1 ps (bar 1 ps) | eco-5 build, check-views |

The figures in the table below are release 1.0's, from route-6 (commit
5a7a98b).

| target | limit | measured | run |
|---|---|---|---|
| setup in every mode and corner | 1.111 ns at SS, no negative slack | +24.9 ps worst (func SS, port path grad_out_ready); shift +3.54 ns | route-6 |
| hold in every mode and corner | no negative slack | +3.7 ps worst (func FF); shift +4.0 ps at FF; +6.8 ps and +9.5 ps in func at TT and SS | route-6 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 over; worst slew 271.3 ps (limit 320), capacitance 15.99 fF (limit 23.04) at SS | route-6 |
| forward sample, back to back | 9,600 cycles at 8 PEs (12,800 at 6) | 12,304 at 6 PEs | route-6 sign-off bench |
| backward sample, back to back | 18,000 cycles at 8 PEs (24,000 at 6) | 22,624 at 6 PEs | route-6 sign-off bench |
| outline | 43,561 to 43,563 um2, 1.5:1, 52% starting utilization | 255.690 x 170.370 um, 43,562 um2, 52.01%; 59.44% routed | route-6 |
| placed instances | about 50,000 (estimate) | 64,330 at placement (57,447 cells, 6,874 taps, 9 macros); 65,273 cells after routing | route-6 |
| clock-pin slew | 60 ps at TT | 34.7 ps | route-6 |
| port skew | 55.6 ps (core_clk) | 30.3 ps at SS | route-6 |
| IR drop | 3% per rail | 1.77% VDD, 1.02% VSS at 78.53 mW on the workload (estimate) | route-6 |
| routing, DRC, LVS | clean | 0 overflow, 0 router violations, 0 opens and shorts, DRC and LVS passed | route-6 |
| equivalence, gate-level simulation | final netlist equal to RTL; bench passes | equiv, rtl and gatesim (22 of 22) passed | route-6 |
| coverage | 90% of lines and branches | 99.55% lines, 99.34% branches | route-6 |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 80%; survivors listed below | route-6 |
| scan | 16 balanced chains, flushed | 16 chains of 1,149 to 1,150 flops, all flushed | route-6 own checks |
| four-state reset | no control output unknown after reset | passed, 48,811 checks over 3,767 cycles | route-6 own checks |
| hand-off views | loaded back, timing agrees with sign-off | every view loaded; with one SDC per mode and corner, every setup and hold figure equals sign-off's to 0.001 ps (bar 1 ps) | route-6 build, check-views |

The release run, `signoff run signoff/dit_tile.toml --release` on route-6's
build, reads SIGNOFF PASS with 29 checks passed, among them the comparison
of its figures with runs/signoff.csv.

**Release 2.0, the 1 GHz speed grade. The tile is signed off.** It is a
new implementation of release 1.1's RTL, function and register map (VERSION
reads 0x0101) at 1.0 ns core and 2.0 ns AXI clocks, signed off as the level
dit_tile_1g (signoff/dit_tile_1g.toml, with the specification's locked
limits), and a drop-in for the same die: the outline, top cell (dit_tile),
ports, pin shapes and order and macros are release 1.0's, which sign-off's
frozen check holds against release 1.0's final database. It is built in
build/dit_tile_1g from copies of release 1.0's stage scripts and release
1.1's repair scripts, unchanged, with 2.0's settings and SDC installed under
the names that they read (release2/). The RTL is rtl/ with release 1.1's
patch and 2.0's timing patch (release2/1_timing.patch), which gives both ready
ports a registered-ready stage and VERSION's 16 bits their own tie cells; the
bench is release 1.1's, locked, at the new periods, and reads 12,304 forward
and 22,624 backward cycles per sample at 6 PEs as before. The tile carries 65
clusters of spare cells for metal-only changes. One `make signoff` from a
fresh clone of commit b965be6, with build/ empty, built and signed off all
three releases in run speed-4, in 3 h 12 min: `signoff run` with `--record`
reads SIGNOFF PASS for dit_tile (28 checks passed), dit_tile_eco (29) and
dit_tile_1g (29), the own checks and check-views of all three passed, and
release 1.0 came out equal to route-6 (`make release-1-0-unchanged`, inside
that `make signoff`). The release runs of the three levels (`--release`) on
that build read SIGNOFF PASS (dit_tile 29 passed, dit_tile_eco 30,
dit_tile_1g 30, the comparison with runs/signoff.csv among them).
runs/signoff.csv comes from that build's records. Release 2.0's databases
are byte for byte those of speed-3, a development build, and release 1.1's
those of eco-5. Release 2.0 is commit d317a43 ("Release 2.0, signed off"); it
differs from b965be6 in release 2.0's route of the repair's delay cells
(release2/route.tcl, speed-5), which speed-4's repair did not reach because
it added no delay cell, in the trial target `make r2-repair-trial`, and in
documents. With a64d3e3, which holds every flow change of the release
commit, `make r2-gds` on speed-4's build reran only the copy and the repair
and found every later stage up to date (speed-4).

The timing change in the RTL: at 1 GHz, each ready input port would have fed
the enables of its 257 output data registers and the stall and sample-done
terms of the counters, and after the clock tree grad_out_ready read +20.3 ps
and pack_out_ready +27.8 ps on the placement estimate without the change
(speed-1), with release 1.0 losing 8 ps more from there to sign-off. The pins
cannot move, so each output port's skid buffer becomes a two-entry output
stage (dit_stream_out): the ready port loads only its occupancy, read pointer
and two event flops at the pins, the data registers are written from a
registered write pointer, and the port takes the entry at the read pointer
through a mux after the flops. The event flops feed the counters on the same
edge as release 1.1's event register did, so every count and every cycle per
sample is unchanged. With it both ports keep over 100 ps after the tree.

![release 2.0 tile](runs/speed-3.png)

Release 2.0's figures, from speed-4 (one `make signoff` of commit b965be6;
release commit d317a43),
whose release 2.0 databases are byte for byte those of speed-3 (commit
48cbf7f), where the figures were first read; the picture is speed-3's:

| target | limit | measured, release 2.0 | run |
|---|---|---|---|
| setup in every mode and corner | 1.000 ns at SS, no negative slack | +30.5 ps worst (func SS, a 32-bit counter's carry, counter_values[96] to [127]; next emb_in_valid into its skid buffer, +33.9 ps); func TT +162.4 ps, FF +211.6 ps; shift SS +3.52 ns | speed-4 |
| hold in every mode and corner | no negative slack | func +7.6 ps at FF (scan_in[7] into a scan input), +11.1 ps at TT, +18.1 ps at SS; shift +7.9, +11.2 and +19.5 ps | speed-4 |
| ready ports (design review, finding S3) | no negative slack | pack_out_ready +239.4 ps placed, +181.3 ps after the tree, +201.6 ps on the final extraction; grad_out_ready +184.4, +114.7, +133.5 ps (make r2-classes) | speed-4 |
| port budgets | 400, 450, 500 ps (core), 990 ps (AXI) | met; worst port path emb_in_valid into the embedding skid buffer, +33.9 ps | speed-4 |
| forward, backward sample, back to back | 9,600 and 18,000 cycles at 8 PEs | 12,304 and 22,624 at 6 PEs (9,232 and 16,480 at 8 PEs in the PE_ROWS 4 build, synth-3), as release 1.1 | speed-4 sign-off bench |
| SLVT share | 28% of logic cells (plan: 10%) | 0.05% (32 of 66,938 logic cells) | speed-4, make r2-checks |
| leakage at SS | reported against release 1.1 | 2.319 mW against 2.309 mW (+0.4%), `make r2-leakage` on the final databases of both releases | speed-4 |
| clock-pin slew | 60 ps at TT | 38.2 ps | speed-4 |
| port skew | 50 ps (5% of the period) | 33.7 ps | speed-4 |
| insertion delay at SS | given to the die | core_clk 423.2 ps, axi_clk 426.5 ps (428.9 and 452.6 ps in 1.0) (integration notes) | speed-4 |
| IR drop | 3% per rail, SRAMs at 6.7 and 5.6 mW | 1.36% worst (9.5 mV) at 88.05 mW on the workload (estimate) | speed-4 |
| outline, pins, pin order, ports | release 1.0's | equal to release 1.0's final database (sign-off frozen) | speed-4 |
| placed cells, utilization | | 66,938 cells, 59.79% | speed-4 |
| spare cells | about 1% of logic cells, clustered on a grid | 65 clusters: 585 spare logic cells (1.0% of the 59,759 cells at placement), 65 of them flops, and 130 tie cells | speed-4 |
| scan | 16 balanced chains, flushed | 16 chains of 1,154 flops, all flushed | speed-4, make r2-checks |
| routing, DRC, LVS | clean | 0 overflow, 0 router violations, DRC and LVS passed | speed-4 |
| equivalence, gate-level simulation | final netlist equal to RTL with the spares present | equiv, rtl and gatesim passed | speed-4 |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.56% lines, 99.35% branches; 100% and 80%, the survivors of release 1.1, none in new RTL | speed-4 |
| hand-off views | timing agrees with sign-off within 1 ps | every view loaded; every setup and hold figure equal to sign-off's to 0.1 ps in both modes at SS, TT and FF, and every damaged input rejected | speed-4 build, check-views |

**Release 2.1, the counter freeze. Not signed off.** It adds CTRL bit 2,
freeze_counters, which stops the nine counters (0x010 to 0x030) while it is 1
and leaves STATUS as it was, and sets VERSION to 0x0102, as a metal-only
change of release 2.0's final database: the same cells in the same places,
spares, tie cells and fill included, with only wires and vias on M1 to M5
changed. Its sign-off level is dit_tile_1g_eco
(signoff/dit_tile_1g_eco.toml), with release 2.0's locked limits. The RTL is
release 2.0's with release21/1_freeze.patch, synthesized as the equivalence
reference in build/dit_tile_1g_eco; the bench is release 2.0's with
release21/2_bench.patch. The layout change is the committed list
release21/changes.txt (each spare used, each pin moved and why), applied to
release 2.0's final database by `make r21-change` (release21/apply.py, which
cuts the branch of each pin that leaves a net) and routed by `make r21-route`
(release21/route.py), which holds every other net's wires as obstructions in
a scratch session and splices the change's wiring back. The change is
proved equal to the 2.1 RTL and passes DRC and LVS, but it cannot meet 1 GHz: no spare cell of release 2.0 lies
within 70 um of the counters and the AXI block, so the freeze reaches the
counters up to 272 ps late and the AXI nets that the change draws south break
the slew limit (runs/freeze-1, runs/freeze-2). No cell is resized for it, as
the plan requires; the misses stand in signoff/pending.

![release 2.1 tile, change in magenta](runs/freeze-2.png)

Release 2.1's figures, from freeze-2 (change list of b6e96d1, routed by the
scripts of f4dd587, on the dev build of release 2.0, whose netlists and
DEF equal speed-4's):

| target | limit | measured, release 2.1 | run |
|---|---|---|---|
| timing | release 2.0's limits, every mode and corner | open: setup func SS -272.4 ps (freeze flop into counter 3's ripple; 88 endpoints, 10.86 ns in all; the sign-off run reads SIGNOFF FAIL, 26 passed, open routing, slack and electrical, and record without a row of its own); event registers into their counters -60.3 to -198.5 ps; TT and FF setup met; hold met in every mode and corner (func FF +6.5 ps) | freeze-2 |
| slew | 320 ps | open: 36 pins over at SS, worst 424.7 ps, on the AXI-block nets that the change extends 90 to 135 um south (the AXI reset, read accept, address decode and s_axi_rdata[21]'s output) | freeze-2 |
| frozen, from release 2.0's final database | ports, pins, pin order, outline and base layers kept; V5 to M9 held | passed | freeze-2 |
| goals | cells added, removed, moved, resized 0; nets rerouted at most 61 | 0, 0, 0, 0; 61 of 61 | freeze-2 |
| other nets | wiring kept exactly (DEF comparison, seen to fail once) | 68,138 nets unchanged; a moved via and a moved cell rejected | freeze-2, make r21-compare-def |
| equivalence, bench | final netlist equal to the 2.1 RTL; bench passes | equiv, rtl and gatesim (24 of 24) passed; 16 bench items pass with the freeze runs, 12,304 and 22,624 cycles per sample at 6 PEs; coverage 99.56% of lines, 99.35% of branches; mutants 30 of 30 and 16 of 20, survivors all in release 2.0's logic | freeze-2 |
| scan | 16 chains, one of 1,155 and the rest 1,154, flushed; shift hold at FF | chain 15 holds 1,155 flops through the freeze flop's scan mux, all 16 flushed; shift hold met | freeze-2, make r21-checks |
| spares | used and left by kind and cluster | 26 used in 7 clusters, 689 left (integration notes) | freeze-2 |
| VERSION | 0x0102 | minor bits 0 and 1 moved between their tie cells; equiv passed | freeze-2 |
| DRC, LVS, routing | clean | DRC and LVS passed; routing open: three corner-spacing markers on M2 and M3 at pins that change nets took over, beside held wires | freeze-2 |
| clocks, IR drop | clock-pin slew 60 ps at TT; 3% per rail | 49.9 ps; 1.36% at 88.06 mW (estimate) | freeze-2 |
| hand-off views | loaded back, timing agrees with sign-off | check-views and check-views-fails passed | freeze-2 build |

**Release 2.2, the gradient-output mend. The tile is signed off.** It is release 2.1's RTL and function (CTRL.freeze_counters, nine
counters, the registers of release 1.1) with the gradient-output mend, and
VERSION reads 0x0103 (release22/1_mend.patch). It is a new layout at 1 GHz,
not a change of release 2.0's masks, built by release 2.0's rules and stage
scripts in build/dit_tile_1g_r22 (release22/copy.sh, release22/release22.mk)
and signed off as the level dit_tile_1g_r22 (signoff/dit_tile_1g_r22.toml)
with release 2.0's locked limits. It is a drop-in for the same die: the
outline, top cell, ports, pins and pin order are release 1.0's, which its
floorplan copies from 1.0's floorplan database and sign-off's frozen check
holds against 1.0's final database. release22/3_flow.patch makes the other
two changes on the copied flow: the monitor keep-out is open to the south
edge (a channel of its width with no cells and no M1 to M5 wires, open in the
abstract and held by the floorplan and abstract checks), and the shift SDC
times hold at the 32 read-data D pins. The bench is 2.1's with
release22/2_bench.patch, 4_bench.patch and 5_bench.patch: four abort tests
(grad_abort_stall, grad_abort_burst and grad_abort_chain, the fault's three
cases, and grad_abort_early, an abort in the job's second block), run in the
framing run at PE_ROWS 3 and by `make r22-bench-rows` at PE_ROWS 4, and in the
keep run a hold of pack_out from a forward job's first packed beat past row
block 2's first block, which a job's first block that did not mark both band
buffers busy fails. `make r22-bench-fails` shows each of the fault's cases
failing on 2.1's sources.

![release 2.2 tile](runs/mend-4.png)

One `make signoff` from a fresh clone of commit ee9a21c, with build/ empty
and the locked files beside it, built and signed off releases 1.0 and 2.2
in run mend-4, in 4 h 24 min: `signoff run` with `--record` reads SIGNOFF
PASS for dit_tile (29 checks passed, lock among them) and dit_tile_1g_r22
(30), the faults check caught both planted faults of release 2.2 and the one
of release 1.0, the own checks and check-views of both passed, and release
1.0 came out equal to route-6. runs/signoff.csv comes from that run; it
wrote release 2.2's figures equal to mend-2's. Release 2.2's post-route
repair swaps four cells and puts one delay cell (eco_hold_013084) in front
of u_pack_stage.entry_data[506]_reg/SI, lifting that scan hop's hold at
func FF from +2.5 to +15.0 ps, and routes its two nets with 0 violations.
Every figure that sign-off records equals mend-2's (run at b976a83), whose
netlists and DEF were byte for byte those of mend-1 (a development build of
cabc5b5); no digest of those netlists was kept, so byte equality with this
run's is not shown. The commits after ee9a21c
change only documents and run records.

Release 2.2's figures, from mend-4 (equal to mend-1's and mend-2's where
both were read):

| target | limit | measured, release 2.2 | run |
|---|---|---|---|
| setup in every mode and corner | 1.000 ns at SS, no negative slack | +10.4 ps worst (func SS, emb_in_data[76] into the embedding beat register); func TT +165.9 ps, FF +206.5 ps; shift SS +3.47 ns | mend-4 |
| hold in every mode and corner | no negative slack | func +8.2 ps at FF (scan_in[7] into a scan input), +11.8 ps at TT, +17.8 ps at SS; shift +8.5 ps at FF | mend-4 |
| capture hold at the read-data D pins | timed and met | +12.2 ps at SS in sign-off's shift mode (counter_values[135] into s_axi_rdata[7]); +12.2, +14.6 and +16.5 ps at SS, TT and FF on the flow's extraction (`make r22-capture-hold`) | mend-1 |
| gradient output after an abort | every beat of an earlier gradient's output, in order | the three abort tests of the fault's cases pass at PE_ROWS 3 and 4 and fail on 2.1 where each case applies; a fourth (grad_abort_early, commit 006024c) passes on both | mend-1 |
| monitor keep-out | reachable by the die's wiring | open on M1 to M5 from (76.707, 0.000) to (96.707, 30.000) um in the abstract, with no cell, supply shape or wire there (check-views, floorplan check) | mend-1 |
| outline, pins, pin order, ports | release 1.0's | equal to release 1.0's final database (sign-off frozen) | mend-4 |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 26.1 ps, 30.9 ps | mend-4 |
| insertion delay at SS | given to the die | core_clk 395.0 ps, axi_clk 404.9 ps | mend-1 |
| slew, capacitance | Liberty and SDC limits | 0 over; worst slew 298.4 ps (limit 320) | mend-4 |
| IR drop | 3% per rail | 1.43% at 88.01 mW (estimate) | mend-4 |
| placed cells, utilization | | 67,538 cells, 59.93% | mend-4 |
| routing, DRC, LVS | clean | 0 of 68,773 nets open, 0 violations, DRC and LVS passed | mend-4 |
| equivalence, gate-level simulation, bench | final netlist equal to the 2.2 RTL; bench passes | equiv, rtl and gatesim (24 of 24) passed; 16 bench items, 12,304 and 22,624 cycles per sample at 6 PEs | mend-4 |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.57% lines, 99.36% branches with grad_abort_early (99.20% without); 100% and 75% (survivors 98, 102, 105, 108, 109) | mend-4 |
| scan | 16 balanced chains, flushed | 3 chains of 1,155 flops and 13 of 1,154 (18,467 scan flops), all flushed (`make r22-checks`) | mend-4 |
| hand-off views | loaded back, timing agrees with sign-off | check-views and check-views-fails passed | mend-4 build |

## What is closed and what is open

Closed, each in route-6 unless named:
- The specification, interface, rebanking note and integration notes (doc/),
  the reference model, and the RTL at three PE rows, frozen at 8d34852 with
  one change after freeze (the gradient matrix column select, proven equal by
  `make equiv-freeze`).
- Sign-off: SIGNOFF PASS with every check passed, among them slack,
  electrical (closed by a 35% slew reserve at global route, runs/route-4),
  equiv, rtl and gatesim, drc, lvs, routing, clocks, IR drop, power,
  crossings, structure, coverage, mutants and the die-area goal.
- Hold: route-5's last miss (-1.6 ps at FF on a scan hop between clock leaves
  of bank pairs 3 and 2) is mended by the ECO stage, which swaps the two LVT
  wire buffers on the path to their RVT twins. The twins share footprint and
  pins, so no wire is routed again (runs/eco-2, runs/route-6).
- The own checks of `make own-checks`: scan shift simulation, four-state run,
  freeze equivalence, Vt mix, clocks with the chain tracer, clock gating of
  all nine macros and the array and buffer groups, the floorplan checks, the
  scan-flop function behind the shift-mode hold exception, and the SBY proofs.
  Each was seen to fail on its damaged input, and all passed in route-6.
- The hand-off views, built by `make views` and loaded back by
  `make check-views` in route-6 (not committed, so that each comes from the
  layout beside it). The view timing reads the sequential Liberty without the
  clock gates' arc condition, as sign-off does; with it, OpenSTA left the
  registers behind the gates untimed in shift mode.
- The tile is flat, so no flat timing across a hierarchy is needed: every path
  is timed on the one netlist with its own extraction.
- The handed-off SDC is one file per mode and corner, each naming the
  reference registers that sign-off takes at that corner, which closes the
  8.5 ps gap of a single SDC at s_axi_wdata[0]; check-views holds the views to
  sign-off within 1 ps (route-6 build).
- The Vt mix check counts placed logic cells, without fill and taps (SLVT
  0.05% of 65,273 in route-6), and rejects a copy at 28.5%.
- Release 1.1 (runs/eco-3, runs/eco-4): the RTL patch (eco/1_rtl.patch) and
  the test patch (eco/2_bench.patch, run stall_counters); on the patched copy
  all 12 runs pass, coverage and mutants as in release 1.0, the four-state
  run and the freeze equivalence pass, and only dit_counters, dit_regs and
  dit_tile differ from release 1.0. The register comparison finds 66 new and
  34 changed registers; the patch places its cells with no base cell moved or
  removed; the route joins the release route's broken wires, the cause of
  DRT-1231; the repair stage (eco/repair.sh) swaps 17 cells to SLVT for
  setup and 5 to RVT for hold and adds 3 delay cells, timing each mode and
  corner as sign-off does. Sign-off, the own checks on the ECO database and
  check-views all pass (eco-4). Review findings E1 to E4 are closed, and E5
  for the clock (doc/design_review.rst).
- Release 1.1's repair stage routes its delay cells by the route that routed
  the patch, with the breaks joined: 3 delay cells, 6 nets, 0 violations in
  eco-4, on a database with hold misses down to -13.5 ps.
- One `make signoff` from a fresh clone of 137669c, with build/ empty,
  rebuilds release 1.0 and the ECO and signs off both (SIGNOFF PASS for
  dit_tile and dit_tile_eco, own checks and check-views of both passed), in
  3 h 1 min (runs/eco-5). Its databases are byte for byte eco-4's.
- Release 2.0 (runs/speed-1 to speed-5): the build folder from copies of
  release 1.0's stage scripts with 2.0's settings and SDC (review finding
  S1), the spare cells with open outputs and free flops (S2), the
  registered-ready stages judged after the clock tree (S3), release 1.1's
  post-route repair, which found nothing to mend, the scan-hop hold at
  global route, and the repair's delay-cell route, which clears a net whose
  pin had no access point and routes again: 1,916 delay cells with 0
  violations in a trial with the hold target raised to 16 ps (S4, speed-5),
  and the verdict gate of `make signoff` (S5, gates-1).
  On the locked bench at 1.0 and 2.0 ns every run passes with release 1.1's
  cycle counts; coverage is 99.56% of lines and 99.35% of branches, and the
  mutant draw catches 30 of 30 and 16 of 20 in control logic, with no
  survivor in the RTL that 2.0 adds or changes.
- `make release-1-0-unchanged` and `make signoff-verdict`, each seen to fail
  on a bad input (gates-1).
- One `make signoff` from a fresh clone of b965be6, with build/ empty, builds
  all three releases and signs them off (SIGNOFF PASS for dit_tile,
  dit_tile_eco and dit_tile_1g; own checks and check-views of all three
  passed; release 1.0 equal to route-6 inside it), in 3 h 12 min, and the
  `--release` runs of the three levels on that build pass (runs/speed-4).
- Release 2.1's function and layout method (runs/freeze-1, runs/freeze-2):
  the RTL patch changes only dit_counters, dit_regs and dit_tile (`make
  r21-unchanged`); the change list applies to release 2.0's final database
  with no cell added, moved, removed or resized, and sign-off's equiv proves
  the changed netlist equal to the synthesized 2.1 RTL, which covers the
  freeze gating on the counters' pins alone (review finding M4) and the read
  term ANDed with the read accept (M3). The route holds every other net as
  obstructions, and 68,138 nets outside the change list keep their wiring
  exactly (`make r21-compare-def`, seen to fail on a moved via and a moved
  cell). The freeze flop is a scan flop in chain 15 (1,155 flops) through a
  spare AO22 and inverter, traced and flushed (`make r21-chains`, `make
  r21-scan-shift`, each seen to fail in `make r21-splice-test`), and shift
  hold is met (M1). frozen passes with the base layers and V5 to M9 held.
- Release 2.0 is held to speed-4 (`make release-2-0-unchanged`, seen to fail
  on one changed DEF byte and a missing netlist), and `make signoff` now takes
  only SIGNOFF PASS for release 2.0; `make release-2-0-gate-fails` shows the
  gate refusing a copy of 2.0's verdict log that reads OPEN.

- Release 2.2 (runs/mend-1): the mend of dit_grad_out and VERSION 0x0103
  change only dit_grad_out and dit_regs against release 2.1 (`make
  r22-unchanged`, seen to fail on a changed dit_counters). The three abort
  tests pass at PE_ROWS 3 in the sign-off bench and at PE_ROWS 4 (`make
  r22-bench-rows`), and fail on release 2.1's sources where each case
  applies (`make r22-bench-fails`). The keep-out channel is held by
  the floorplan check (seen to fail on release 1.0's placed database) and by
  the abstract check (seen to fail on an abstract that covers the channel on
  M4, in check-views-fails). The read-data D pins keep their hold checks in
  shift mode and meet them (+12.2 ps at SS), and `make r22-capture-hold`
  fails on release 1.0's shift SDC, which drops them. The layout keeps
  release 1.0's pins (frozen passed). One `make signoff` from a fresh clone
  of ee9a21c signs off releases 1.0 and 2.2 (runs/mend-4).
- A forward job's first block marks both band buffers busy, tested at the
  ports: the keep run holds pack_out from sample 2's first packed beat past
  row block 2's first block, in release 2.2's bench (release22/5_bench.patch,
  PE_ROWS 3 in sign-off and 4 in `make r22-bench-rows`) and in release 1.0's
  own run `make bench-hold` (PE_ROWS 3 and 4, in CI). With buffer_busy <=
  2'b11 taken out (tests/faults/packer_first_block_busy.patch), both fail
  from sample 2's packed beat 4 on; sign-off's faults check planted it and
  passed in both levels (mend-3, mend-4).
- The post-route repair routes every net that its delay cells split.
  eco/repair.sh lets grep read the repair lists itself and acts on its
  status (names found: route; none: copy; a list unreadable: fail), and the
  stage then fails on any listed net that its output database lacks or
  leaves without a wire (eco/routed.tcl). `make check-repair-routes` runs
  the script on three short lists and a 50,000-name one, with the repair and
  route sessions stubbed and the route check as in the flow; with the former
  decision `cat ... | grep -q .` under pipefail
  (tests/faults/repair_route_race.patch) the check fails on all 50,006 nets
  (`make check-repair-routes-fails`; on the patched script the test failed
  in each of 20 runs), and sign-off's faults check for dit_tile_1g_r22
  plants that patch and passed (mend-4). Both run in CI and in `make
  r22-checks`. On mend-3's database the route check
  reports both of its open nets. The patch checks of the copy scripts
  (eco/apply.sh, release2/, release21/, release22/copy.sh, tests/bench/run.sh)
  test find's captured output instead of piping it into grep -q; a patch
  applied at an offset still stops release2/copy.sh.
- CI builds releases 1.0 and 2.2 only; `make signoff` builds and signs off
  those two. Releases 1.1 and 2.0 were signed off at their release commits,
  4f2fb12 (run eco-5) and d317a43 (run speed-4). The scripts of releases 1.1,
  2.0 and 2.1, eco/ and release21/'s change scripts included, run at commit
  ae0d52d.

Open and known weaknesses:
- Releases 1.1 and 2.0 were signed off with the former route decision of
  eco/repair.sh, at their release commits; their builds were not run again
  with the mended script.
- `make check-repair-routes` stubs the repair and route sessions: it tests
  the script's decision and the route check on a small database, not
  eco/route.tcl's routing, which only a flow run exercises.
- Release 1.0's sign-off bench is the locked tb/, which holds pack_out at
  no forward job's start, so a first block that did not mark both band
  buffers busy passes it. The project's own run `make bench-hold` (release
  1.0's bench with tests/bench/keep_hold.patch, at PE_ROWS 3 and 4) fails on
  that fault, and sign-off's faults check plants it in both levels; the
  coverage and mutant figures of dit_tile do not count that run. The hold's
  length comes from the bench's block timing, and the run judges the packed
  beats, not the cycle at which the job stopped.
- The `--release` runs of dit_tile and dit_tile_1g_r22 on mend-4's build
  were not run.
- Release 2.2's setup at func SS is +10.4 ps, 20 ps less than release
  2.0's, on the emb_in_data port path into the embedding beat register.
- Control mutant 108 survives in release 2.2's draw: ``~rst_n`` taken out of
  u_operand_steer's matrix_lane_enable, so the matrix lanes are not loaded
  during reset. Neither the bench nor the four-state run catches it, since
  every backward step loads the lanes before the array reads them; that it
  changes no output is reasoned, not proven.
- grad_abort_early reaches dit_grad_out's queue-drop branch for entries of
  another job, but those entries are stale by then, so a queue drop that
  ignored the tag would still pass it. No timing lets an earlier job's blocks
  still drain once the aborted job has started one (runs/mend-1).
- The burst abort test cannot choose whether its second sample is aborted
  while running or released while held, and each stall test covers one stall
  beat, not every beat of the stall windows in which the fault cuts an output short.
- The capture hold of releases 1.1 and 2.0 was not measured; release 1.0
  reads +0.6 ps at SS with the flow's extraction, which no sign-off run timed.
- Release 2.1 misses release 2.0's limits by metal alone and is not signed
  off (signoff/pending): setup at func SS by up to 272.4 ps into the counters
  and slew on 36 pins at SS, because no spare cell lies within 70 um of the
  counters and the AXI block. release2/spares.tcl searched only the rows next
  to each grid point in its list, in which the rows cut by the banks stand
  side by side, so no cluster went into the channels between bank columns.
  Two forms were routed and timed (freeze-1, freeze-2); a third was not
  built, since the event registers' own round trip to the nearest spares
  already misses by 60 to 198 ps. The plan leaves such a path recorded and
  the release unsigned, with no cell resized.
- One `make signoff` of all four releases from a fresh clone (b6e96d1) was
  stopped after 2 h 21 min by a full disk (runs/freeze-3). Before it stopped,
  releases 1.0 and 2.0 read SIGNOFF PASS, release 1.0 equalled route-6 and
  release 2.0 speed-4; release 1.1's repair and release 2.1's checks could not
  write their files. The whole run, its time and its final gate were not
  completed.
- The release 2.0 gate was seen to fail on a copy of its verdict log with the
  last line changed to OPEN, not on a copy of the project whose dit_tile_1g
  sign-off run reads OPEN.
- The DEF comparison passes a non-default rule that only the ECO's DEF
  declares when change nets alone use it (the double-width rule of the AXI
  clock leaf); that allowance has no failing case of its own.
- The verdict gate of `make signoff` was seen to fail on a copy whose
  dit_tile read SIGNOFF OPEN with a pending row, by the gate on that copy's
  sign-off run (gates-1), not within a whole `make signoff`.
- Release 2.0's post-route repair finds nothing to mend in the flow, so its
  delay-cell route runs only in `make r2-repair-trial` (speed-5), a scratch
  copy with the hold target raised to 16 ps, and that trial database was not
  finished or signed off. The first run of the trial was ended by the
  machine's out-of-memory killer beside the release build; its route and
  final timing were run again in the same folder by the same commands.
- Release 2.0's tightest paths are a 32-bit counter's carry (+30.5 ps) and
  emb_in_valid into its skid buffer's 258 data enables (+33.9 ps), and its
  worst hold is +7.6 ps at FF on scan_in[7]'s first flop.
- Release 1.1 does not hold every untouched net exactly (review finding E5),
  listed in signoff/pending as eco_held_nets. `make eco-route-changes` finds
  87 nets that no route list names with other metal after the ECO (eco-5):
  78 with a removed wire on M2 to M4 over a new cell, 8 beside a new wire,
  and 1 whose joined worker break lost 6 nm of wire end; 38 more changed
  only in how a joined break is written. nets_rerouted is 673 against its
  goal of 700. Sign-off's 673 is the report's 674 without that last net,
  g_slot[2].u_pair.g_banks.u_bank_5.read_data[64], whose centre lines and
  vias are release 1.0's and whose lost 6 nm is only the default end
  extension of an M4 segment that the join replaced, and the two final DEFs
  compared by centre lines, vias and patches give exactly 673 changed nets.
  Three methods missed: holding the other nets as special wires
  did not converge, holding them as obstructions found 58 held nets under
  new cells (both eco-3), and placing the new cells clear of the release
  route's M2 and vias (`make eco-keepout-trial`, eco-5) left 85 to 167 ps
  more setup to win back before the patch's repair, which then stopped on a
  dont_touch net. The figures point to the patch's cells in free sites under
  the release route's wires as the limit.
- Release 1.1 has less margin than 1.0: grad_out_ready's setup is +5.2 ps
  (the stall gates load the port's input buffer) and shift hold at TT +1.3 ps.
- Release 1.0's own ECO stage (flow/eco.tcl) keeps its fallback, a hold
  buffer with an in-place reroute, which never routed clean in four tries
  (179, 1,130, 6 and 8 violations, runs/eco-1 and runs/route-5), since release
  1.0's scripts stay frozen. It runs only where threshold swaps fall short,
  and then its check stops the flow; release 1.1 uses eco/repair.sh instead.
- Mutants 98 and 109 (the PE array clock enable) survive the sign-off count:
  the bound enable check runs in `make bench` only, because sign-off refuses a
  bench that reaches inside the design. Mutants 102 and 105 change no output,
  proven by `make prove-mutants`, and stay listed.
- The worst hold margin is small (+3.7 ps at FF). A die's flat timing may read
  hold inside the tile a few ps worse than the tile alone, so the integration
  notes ask for the tile's paths to be timed again at the die.
- The global-route estimate still reads slew up to 1.48 times low on nets
  that run beside a bus, since it has no coupling; the 35% reserve covers it.
- The handed-off SDC keeps `-reference_pin` on the port budgets rather than
  resolved numbers, which would lose 54 to 60 ps of common clock path credit.
- Sign-off's DRC runs its 258 rules on 94 of the die's 468 windows, as the
  tool draws them. On route-6's build the sign-off draw and two more
  (`signoff run ... --only drc --seed 2` and `--seed 3`) passed; windows that
  none of the three draws took were not checked.
- The placed count (64,330) is above the planned 50,000; the specification
  gives it by unit.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, checks the generated cases against the model, runs
`signoff run signoff/dit_tile.toml --only lock,design,bench,coverage,mutants`,
takes release 1.0's flow through placement with the floorplan and constraint
checks and runs `signoff run --early` on the placed database. For release
2.2 it builds the build folder (`make r22-unchanged`), runs
`signoff run signoff/dit_tile_1g_r22.toml --only lock,design,bench`, takes
2.2's flow through placement with the floorplan and keep-out checks (`make
r22-check-placed`) and runs `signoff run --early` on that placed database.
Beside the early runs it runs release 1.0's bench with the keep run's hold at
PE_ROWS 3 and 4 (`make bench-hold`) and the post-route repair's route
decision with its failing case (`make check-repair-routes`, `make
check-repair-routes-fails`).

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs all eleven runs, with the bound PE array clock-enable check |
| `make model` | the model's self-test and the check of tests/cases |
| `make unit` | the processing-element unit test |
| `make bench-hold` | release 1.0's bench with tests/bench's patches (the keep run's hold of pack_out from a forward job's first packed beat) at PE_ROWS 3 and 4 (tests/bench/run.sh); sign-off's faults check plants tests/faults/packer_first_block_busy.patch and needs it to fail |
| `make check-repair-routes` | the route decision of the post-route repair (eco/repair.sh) and its route check (eco/routed.tcl) on three short repair lists and a 50,000-name one, and on empty lists, with the repair and route sessions stubbed (tests/repair_routes); sign-off's faults check for dit_tile_1g_r22 plants tests/faults/repair_route_race.patch and needs it to fail |
| `make check-repair-routes-fails` | the same run on a scratch copy of eco/repair.sh with tests/faults/repair_route_race.patch, which must fail the route check on all 50,006 listed nets |
| `make place` | synthesis, floorplan, scan, power grid and placement into build/dit_tile/ |
| `make gds` | the whole flow: clock tree, shift-mode repair, global and detailed route, ECO stage, fill and GDS |
| `make views` | the hand-off views into build/dit_tile/views/: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, plain SDC per mode and corner |
| `make own-checks` | the project's own checks, each with its failing case (below) |
| `make signoff` | builds release 1.0's floorplan, starts `make r22-signoff` for release 2.2 in the background (log in build/release22.log), then runs `make gds`, `make views`, the own checks, `signoff run signoff/dit_tile.toml --record`, `make release-1-0-unchanged` and `make check-views` for release 1.0; it fails unless both releases read SIGNOFF PASS (`make signoff-verdict`, log in build/signoff/NAME.verdict.log) |
| `make release-1-0-unchanged` | after a build, compares release 1.0's 1_synth.v, 6_final.v, 6_final.def and 6_final.gds (dates zeroed, scripts/compare_gds.py) with route-6's digests in runs/route-6.sha256 (design review, finding S1); `make release-1-0-unchanged-fails` shows it failing |
| `make ci-flow` | `make place` plus the floorplan, constraint and withdrawn-macro checks |
| `make r22-gds` | release 2.2: the build folder build/dit_tile_1g_r22 (release22/copy.sh) and every stage to the GDS by release 2.0's rules, after release 1.0's floorplan, whose pins it takes |
| `make r22-signoff` | release 2.2: views, `make r22-checks` (release 2.0's own checks on 2.2's folder), `signoff run signoff/dit_tile_1g_r22.toml --record`, which must read SIGNOFF PASS or OPEN, and `make check-views` in the build folder |
| `make r22-unchanged` | release 2.2: the modules that differ from release 2.1, which must be dit_grad_out and dit_regs alone |
| `make r22-bench-rows`, `make r22-bench-fails` | release 2.2: the four abort tests and the keep run at PE_ROWS 4 (release22/bench_rows.sh), and the three abort tests of the fault's cases at PE_ROWS 3 and 4 on release 2.1's sources, where each case of the fault must fail |
| `make r22-check-placed` | release 2.2: the floorplan, keep-out channel and pin checks on the placed database (CI) |
| `make r22-capture-hold` | release 2.2: hold at the 32 read-data D pins under 2.2's shift SDC on release 1.0's and 2.2's final databases at SS, TT and FF, and its failure on release 1.0's shift SDC |
| `make r22-picture` | the layout picture of release 2.2 |
| (releases 1.1 to 2.1) | the targets below build releases 1.1, 2.0 and 2.1 and stay in the tree; `make signoff` and CI run them at commit ae0d52d, not here |
| `make eco-cones` | release 1.1: the patched copy in build/eco, its synthesis, and the registers that changed against release 1.0 |
| `make eco-patch` | release 1.1: the patch on release 1.0's final database, placed, clocked and stitched |
| `make eco-route` | release 1.1: the patch routed among the existing wires, with the release route's broken wires joined |
| `make eco-repair` | release 1.1: flavour swaps and delay cells (eco/repair.sh), one mode and corner a session, the delay cells' route, and the check of every mode and corner |
| `make eco-signoff` | release 1.1: route, repair, fill, GDS, views, `make eco-checks`, `make eco-leaves`, `signoff run signoff/dit_tile_eco.toml --record`, which must read SIGNOFF PASS, and `make check-views` |
| `make eco-route-changes` | release 1.1: a report of the nets whose wiring the ECO changed without a route list naming them, by kind (not part of `make signoff`) |
| `make eco-keepout-trial` | release 1.1: the patch placed clear of the release route's M2 and vias, and clear of its vias alone, set beside the flow's patch (a trial, not part of `make signoff`) |
| `make r2-gds` | release 2.0: the build folder build/dit_tile_1g (release2/copy.sh), then every stage to the GDS, with the spare cells at the power grid, the scan-hop hold at global route and release 1.1's repair after routing, whose delay cells release2/route.tcl routes |
| `make r2-signoff` | release 2.0: views, `make r2-checks`, `signoff run signoff/dit_tile_1g.toml --record`, which must read SIGNOFF PASS or OPEN, and `make check-views` in the build folder |
| `make r2-checks` | release 2.0's own checks: scan shift simulation, chain tracer and floorplan, clock gating, Vt mix against 10%, the four-state run, and `make check-repair-routes` with its failing case |
| `make r2-classes` | release 2.0: worst setup path by class at SS on a stage's database (R2_STAGE=5_place, 6_1_cts or 6_final) |
| `make r2-leakage` | leakage at SS of release 2.0 against release 1.1 |
| `make r21-gds` | release 2.1: the build folder build/dit_tile_1g_eco (release21/copy.sh) and the synthesized 2.1 RTL, then the change list applied to release 2.0's final database (`make r21-change`), its route with every other net held (`make r21-route`), the final views and the GDS |
| `make r21-signoff` | release 2.1: views, `make r21-checks`, `signoff run signoff/dit_tile_1g_eco.toml --record`, which must read SIGNOFF PASS, and `make check-views` in the build folder |
| `make r21-checks` | release 2.1's own checks: shift simulation and chain tracer with the spliced freeze flop, the DEF comparison of the nets outside the change list with its failing cases, the patched modules, the two clock leaves before and after, clock gating, Vt mix and the four-state run |
| `make release-2-0-unchanged` | compares release 2.0's outputs with speed-4's digests (runs/speed-4.sha256); `make release-2-0-unchanged-fails` and `make release-2-0-gate-fails` show the comparison and the PASS-only gate failing |
| `make r21-picture` | the layout picture of release 2.1 with the used spares and the change's wires in magenta |
| `make r2-repair-trial` | release 2.0: the post-route repair on a scratch copy of the routed build folder with the hold target raised to 16 ps, so that its delay cells are routed and timed, with a picture (a trial, not part of `make signoff`) |

One `make signoff` from a fresh clone rebuilds every result from the
committed files. It took 4 h 24 min on 15 cores for releases 1.0 and 2.2 in
mend-4, with a CI rehearsal and a partial sign-off run sharing the machine for
its first 23 minutes (3 h 20 min in mend-2; 3 h 12 min for releases 1.0, 1.1
and 2.0 in speed-4, commit b965be6).

The own checks are the scan shift simulation of the final netlist, the
four-state reset simulation of the RTL, the equivalence of the RTL changed
after freeze, the Vt mix, the clock checks with the chain tracer, the clock
gating of every bank and array enable, the floorplan checks, the scan-flop
function behind the shift-mode hold exception, and the SBY proofs of the two
sequencer mutants. Each has a target that shows it failing on a damaged
input.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
Yosys with read_slang, SBY with Z3, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, rebanking note, design review table, integration notes |
| rtl/ | the tile's SystemVerilog, one module per file |
| tb/ | the top-level testbench, its bound checks, and the project's own SRAM and cell models |
| formal/ | SBY proofs for the sequencer mutants |
| model/ | the Python reference model and the case generator |
| tests/ | generated cases (tests/cases), the four-state and scan shift benches, the processing-element unit test, the bench patches of `make bench-hold` (tests/bench), the post-route repair's route test (tests/repair_routes) and the deliberate faults that sign-off plants (tests/faults) |
| constraints/ | SDC for the func and shift modes |
| flow/ | one Tcl script per flow stage, the hand-off views, and the settings by stage |
| scripts/ | CI steps, the bench runner and the project's own checks |
| signoff/ | the sign-off configurations of release 1.0 (dit_tile), release 1.1 (dit_tile_eco), release 2.0 (dit_tile_1g), release 2.1 (dit_tile_1g_eco) and release 2.2 (dit_tile_1g_r22), and the specification's locked limits |
| eco/ | release 1.1: the RTL and test patches, the patch terms and the ECO scripts |
| release2/ | release 2.0: the timing patch, settings, func SDC, the build folder's copy script, the spare-cell and scan-hop hold stages, and the make rules |
| release21/ | release 2.1: the RTL and bench patches, the change list, its apply, route and finish stages, the DEF comparison, the checks and the make rules |
| release22/ | release 2.2: the RTL, bench and flow patches, the build folder's copy script, the PE_ROWS bench script, the capture-hold check and the make rules |
| runs/ | the run table and a record of each run that decided something |
