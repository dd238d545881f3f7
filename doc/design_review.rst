Dhahran-DIT design review
=========================

The plan was reviewed before design work began, in independent passes that read
only the requirements and the plan. Each pass looked for one kind of failure
across the whole design: ordinary operation, then limits, errors and mode
changes, then budgets. Cases were worked by hand and nothing was run. Every
fault below was shown with a concrete failing case, and its fix is now part of
the specification. Rows R1 to R10 come from that review. A second review of the
plan found the four faults S1 to S4. The cases of both reviews describe the
plan as reviewed, with four PE rows. Row V1 was found in verification.

The covering runs are testbench runs (``+test=`` name). The run stalls is made
with seeds 3 and 6. A row is closed when its covering run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With keep_features on and each gradient returned as soon as its packed
       output ends, forward and backward jobs alternate. Every interval is then
       9,216 + 16,448 = 25,664 cycles, read against 9,600 and 18,000. An exact
       check against 9,216 also fails, because each interval holds the gap
       between jobs.
     - high
     - The workload has a forward phase and a backward phase, and each figure
       is taken within its own phase. The model computes every interval with
       its gaps and the testbench compares exactly.
     - workload
   * - R2
     - Four held samples, gradients back to back, embeddings flowing. Band 0
       of the next gradient can be written only about 33 cycles after the
       previous job's last read of the gradient matrix, so at idle "band 0
       written" is false and a ready forward job runs first. The backward
       interval grows to 25,664 cycles.
     - medium
     - A backward job is eligible once its gradient has begun to arrive. The
       unpacker takes the next dense beats and band 0 early, and the array
       waits for band 0.
     - workload (its backward phase offers the four gradients back to back
       while two embeddings wait for a slot)
   * - R3
     - At PE_ROWS 5 (10 PEs) forward takes 7,936 cycles against 7,680, and
       backward 14,400 against 14,400 with no room for the gap. At PE_ROWS 6
       (12 PEs) forward takes 6,912 against 6,400 and backward 12,352 against
       12,000.
     - medium
     - PE_ROWS is 3 (6 PEs), and 4 also meets the limits. A larger array
       needs a new mapping whose counts the model checks first.
     - model count at PE_ROWS 3 and 4 against 8/P, workload (pe_count)
   * - R4
     - A dense gradient element of +infinity is the column operand of the
       dense step. Rows 1 to 3 multiply it by a row operand of 0 and become
       NaN, although their true sums are finite.
     - medium
     - An accumulate enable travels with the row operand and is low for every
       row but row 0 in the dense step.
     - special
   * - R5
     - emb_in_ready comes from a register with a synchronous reset. rst_n
       falls 0.3 ns after edge *k*, and at edge *k*\ +1 the source sees valid
       and ready while ingest resets, so the beat is lost. Output valids and
       AXI readies fail the same way.
     - high
     - Every ready and valid output is the AND of its boundary register and
       its domain's synchronizer output.
     - core_reset, axi_reset, reset_length
   * - R6
     - An ICGx1 driving the 25 fF macro clock pin gives about 220 ps of slew
       at the typical corner against 60 ps. The tree builder skips a net with
       one sink, and the gate's unbalanced delay adds to the 50 ps of hold
       that every macro input needs.
     - high
     - An ICGx8DC-class gate (or a gate and a clock buffer) beside each clock
       pin, its delay balanced into the tree, and room for hold buffers at the
       channel mouths.
     - route-3 (three rows, extracted): clock-pin slew at TT at most
       27.2 ps against 60 in both modes, the macros included; hold met at
       every corner in both modes (worst +0.3 ps, a scan input), with the
       macro gates clocked 92 to 142 ps early at SS, which left 169 macro
       inputs under 10 ps of hold before repair against 1,368 under 25 ps
       with the tree builder's timing. Estimate: the SRAMs have only a
       typical view.
   * - R7
     - The kit's model of fakeram_256x128 ORs each write into the old word.
       Bits written as 0 into a fresh memory stay unknown, and when sample 4
       reuses slot 0 a read returns old OR new.
     - high
     - The project models both macros itself, with an overwriting write, and
       uses these models in every simulation.
     - workload (every slot reused with different data)
   * - R8
     - With framing by beat count, a core reset alone after embedding beat 99
       makes the tile take source beat 100 as beat 0. Every later sample is
       then 156 beats of one source sample and 100 of the next, for good. The
       gradient stream and a single slipped beat behave alike.
     - high
     - ``_last`` frames the input streams. An early or missing ``_last``
       discards the sample and realigns, and a discarded gradient releases
       held samples.
     - core_reset, framing
   * - R9
     - keep_features is off and samples S1 to S4 are queued. A write of keep
       on, meant for training sample T1, is taken by S2 to S4 at their forward
       starts. The gradient of T1 then pairs with S2, and four held inference
       samples can deadlock a host that waits for two training outputs.
     - high
     - The bit is the one that the sample's first beat took at the port, and
       it is latched into the slot with that beat. A later write or an AXI
       reset does not change a filling or queued slot.
     - keep
   * - R10
     - Band 0 arrives, the backward job starts, and grad_in then stalls for
       3,000 cycles. After row block 0 (2,112 cycles) row block 1 reads
       sub-blocks that still hold the previous sample's values.
     - medium
     - One written bit per band. A row block starts only after the bands that
       hold its rows are written.
     - gradstall
   * - S1
     - After a core reset alone, a gradient source that was not reset returns
       the complete, correctly framed gradient of a sample that the reset
       lost. It would be paired with a new sample.
     - high
     - core_reset_seen (reset value 1) keeps emb_in_ready low and drains every
       gradient as an orphan until software clears it.
     - core_reset
   * - S2
     - rst_n has no timing budget. An asynchronous assertion reaches the ready
       and valid outputs at any time, including inside the neighbours' setup
       window.
     - high
     - The synchronizers (plain flops) synchronize assertion as well as
       release, and the port gates and internal resets come from their
       registered output. The outputs then change only just after a clock
       edge and are timed. The minimum reset length covers the synchronizer.
     - reset_length, static timing of the port paths
   * - S3
     - A missing gradient ``_last`` discards two gradients but releases only
       one held sample, so every later gradient pairs with the wrong sample.
     - high
     - For *n* discarded beats, H and then the oldest held samples that have
       no gradient yet are released, max(1, floor(*n*/39)) in all.
     - framing
   * - S4
     - A gradient can fail framing after its backward job has already sent
       part of its output.
     - high
     - The first output beat of a backward job waits until its gradient's
       last beat is taken with a correct ``_last``. On a framing error the job
       is aborted and its results are dropped.
     - framing, gradstall
   * - V1
     - A gradient arrives with ``_last`` on its first beat while held sample A
       waits for its gradient. That beat pairs the gradient with A and fails
       it in the same cycle. The release freed the sample paired before A, if
       it was still held or computing, rather than A. A stayed held, so the
       next gradient, which belongs to a later sample, paired with A.
     - high
     - The release frees the sample paired in that cycle, and the unpacker
       waits one cycle before it takes the next first beat, so that the slot
       ring has settled.
     - framing

The first review also checked the following and found them sound: the bank
addressing and read bandwidth, the band sizes of the packer and its 31 triangle
beats, the 64 words of the gradient matrix and their band dependencies, the
gradient arithmetic, the drain and reorder rates, the cycle arithmetic at 8
PEs, the read cycle at the slow corner (about 490 ps of about 1,030 ps,
estimate), the outline and bank row width, the pin counts per edge, the channel
tracks, and the macro IR drop (about 10 mV, estimate, under the 3% limit).

The runs stalls and axi cover no single row. They check flow control on all
four streams under random stalls and the register rules of the Dhahran-DIT
interface document.

Release 1.1
-----------

The plan of release 1.1, the per-stream stall counters and VERSION as a
functional ECO on release 1.0's routed database, was reviewed in the same way
against the release 1.0 sources. It found the five faults E1 to E5. The
covering items are make targets, sign-off checks of the dit_tile_eco
configuration and the run records eco-3, eco-4 and eco-5. Every item named
below ran on release 1.1's final database in eco-4 and again in eco-5, one
``make signoff`` of both releases from a fresh clone, with the result given in
the row; of the two items that only eco-5 names, ``make eco-route-changes``
ran on eco-5's final databases and ``make eco-keepout-trial`` on eco-4's
patch, which eco-5's equals. E5 is closed for the clock and open for the holding of untouched
nets, after three methods (signoff/pending, eco_held_nets).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A patch that rebuilds only the event, counter and read-data registers
       leaves s_axi_rresp[1] and s_axi_bresp[1] on the 1.0 decode, so a read
       of 0x02C returns the count with SLVERR.
     - high
     - The changed registers are found by proving every register's next
       state against release 1.0 (eco/cones.tcl). It finds 66 new registers
       and 34 changed ones, the two response registers among them, and the
       patch step refuses any changed register that its terms do not cover.
     - stall_counters (RTL and gate simulation), ``make eco-cones``,
       ``make eco-patch-fails``, sign-off equiv and gatesim: all passed in
       eco-4
   * - E2
     - The chains are consecutive pieces of one serpentine. Splicing the new
       flops into all 16 adds hops of about 150 um across clock leaves, and
       chain balance fails.
     - high
     - The new flops follow a counter flop of their own clock leaf in the
       serpentine, and the 15 cut points move along it, to 13 chains of 1,154
       flops and 3 of 1,153.
     - ``make eco-checks`` (chain tracer, balance, scan shift simulation of
       all 16 chains), shift hold at FF: passed in eco-4, shift hold
       +4.2 ps at FF
   * - E3
     - Resynthesis reads the ready ports, so a copied gate joins the port net
       ahead of its input buffer and a long branch is added to grad_out_ready,
       the tile's worst setup path.
     - high
     - Port leaves of the copied cones are taken behind the input and hold
       buffers, and the stall gates are placed at the base's STALL_CYCLES
       term, which reads the same nets. The event flops go beside the
       counters, whose carry chains they start.
     - sign-off electrical (port buffers), ``make eco-leaves`` (setup of the
       grad_out_ready and pack_out_ready paths before and after): in eco-4,
       grad_out_ready from +24.9 to +5.2 ps and pack_out_ready from
       +112.0 to +100.0 ps. The tap still loads the port's input buffer
       (6.6 fF), which the repair answered with SLVT swaps on the port paths
   * - E4
     - Replacing the s_axi_rdata cones removes base cells, which frozen
       placement reports, and drops the repair of the tile's tightest hold
       path into s_axi_rdata[0].
     - medium
     - The patch is additive: the read terms are ORed and the error masks
       ANDed ahead of the changed registers' D pins, and no base cell is
       removed or moved.
     - sign-off frozen (placement, no except for removed cells), goals
       cells_removed and cells_moved, func hold at FF: in eco-4, frozen
       passed, 0 cells removed and 0 moved, func hold +5.2 ps at FF
   * - E5
     - About 66 new sinks on the counters' leaves make them later and slower,
       and an incremental route moves neighbouring wires and clock trunks.
     - medium
     - No leaf takes more sinks than the largest leaf of the release 1.0 tree
       (20), the new and changed nets are routed among the existing wires
       once the release route's broken wires are joined, and the leaf
       latencies are compared before and after.
     - ``make eco-leaves``, sign-off clocks (clock-pin slew), goal
       nets_rerouted: in eco-4, at most 20 sinks on a leaf, leaf latency
       +2.6 to +17.3 ps and leaf slew at most 46.9 ps at SS, sign-off clocks
       passed; nets_rerouted 673 of 67,573 against the goal of 700, which counts
       untouched nets that the router moved. ``make eco-route-changes`` in
       eco-5: 87 nets that no route list names have other metal, 78 of them
       with a removed wire on M2 to M4 over a new cell and 8 beside a new
       wire. Holding every untouched net exactly stays open: special wires
       and obstructions (eco-3) and a placement clear of the wires
       (``make eco-keepout-trial``, eco-5: 85 to 167 ps more setup to win
       back) missed.

Release 2.0
-----------

The plan of release 2.0, release 1.1's RTL built again for 1 GHz at the slow
corner as a drop-in for the same die, was reviewed against release 1.0's flow,
constraints and run records and the draft limits of dit_tile_1g. It found the
five faults S1 to S5. The covering items are make targets, sign-off checks of
the dit_tile_1g configuration and the run records speed-1 to speed-5 and
gates-1. Every figure below comes from speed-4, one ``make signoff`` of all
three releases from a fresh clone, whose release 2.0 databases are byte for
byte those of speed-3, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every stage script reads flow/settings.tcl and the func SDC at fixed
       paths, with release 1.0's periods, and design_name is also the GDS top
       cell, so release 2.0 could take its own settings only by editing
       release 1.0's files.
     - high
     - release2/copy.sh builds build/dit_tile_1g from copies of release
       1.0's stage scripts and release 1.1's repair scripts, unchanged, and
       installs 2.0's settings (release2/settings.tcl, which reads release
       1.0's as flow/settings_1_0.tcl) and 2.0's func SDC under the names that
       the scripts read. The stages run in that folder; the top cell stays
       dit_tile.
     - sign-off sdc on dit_tile_1g at 1.0 and 2.0 ns (speed-3, speed-4,
       and ``--early`` on the placed database), ``make
       release-1-0-unchanged`` with its failing cases (gates-1), and inside
       speed-4's ``make signoff``, where release 1.0 came out equal to
       route-6's netlists, DEF and GDS
   * - S2
     - A dont_touch spare flop stops the tree builder (ODB-0370), and a spare
       scan flop fails the chain coverage.
     - high
     - release2/spares.tcl places 65 clusters before global placement, fixed
       on a 24 x 21.6 um grid. The combinational spares and their tie cells
       are dont_touch; the spare flops are non-scan DFFHQNx1 on the core
       clock, left free, so the chain checks, which count SDFH flops, leave
       them out.
     - clock tree stage of speed-1 to speed-4 (65 spare flops clocked),
       ``make r2-checks`` (16 chains of 1,154 flops, 36 floorplan items),
       sign-off equiv, rtl, gatesim, frozen and grid on dit_tile_1g, all
       passed in speed-3 (grid failed in speed-2 until the spares' supplies
       were tied)
   * - S3
     - The ready-port predictions mixed bases and took placement optimism,
       so a port judged safe at placement could miss after the tree.
     - high
     - Both ready ports get a registered-ready stage from the start
       (dit_stream_out, release2/1_timing.patch): each port loads five flops
       at its pins. Classes are judged after the tree with propagated clocks.
     - ``make r2-classes`` at placement, after the tree and on the
       final extraction (speed-1 and speed-3, again in speed-4): pack_out_ready +239.4, +181.3 and
       +201.6 ps, grad_out_ready +184.4, +114.7 and +133.5 ps; sign-off slack
       passed at +30.5 ps
   * - S4
     - Release 1.0's engineering-change stage would be 2.0's only post-route
       repair, and its hold-buffer fallback never routed clean.
     - high
     - 2.0's post-route repair is release 1.1's eco/repair.sh, copied
       unchanged. Global route repairs shift-mode hold of the 2,117 scan hops
       between clock leaves to 20 ps (release2/grt_scan.tcl). The delay
       cells are routed by release 1.1's route, run by 2.0's
       release2/route.tcl, which clears the wires of a net whose pin had no
       access point (DRT-1231) and runs the route again.
     - the repair stage of speed-2 to speed-4 (nothing to mend) and hold in
       both modes at FF, TT and SS at sign-off (worst +7.6 ps);
       ``make r2-repair-trial`` (speed-5): with the hold target raised to
       16 ps, 1,916 delay cells routed with 0 violations in the second
       attempt, after the first stopped with DRT-1231 on a scan-enable pin,
       and every mode and corner met timing on the routed extraction
   * - S5
     - The locked pending list lets a released level read SIGNOFF OPEN, which
       exits 0, and make signoff counted it as passed.
     - medium
     - make signoff passes dit_tile and dit_tile_eco only on SIGNOFF PASS
       (``make signoff-verdict``); release 2.0 may read OPEN.
     - the gate on a copy whose dit_tile read OPEN (gates-1), and
       speed-4's ``make signoff``, whose gate read SIGNOFF PASS for both

Release 2.1
-----------

The plan of release 2.1, the counter freeze made as a metal-only change of
release 2.0's final database, was reviewed against release 2.0's netlist, clock
tree and scan chains and against release 1.1's ECO records. It found the four
faults M1 to M4. The covering items are tests of the 2.1 bench, make targets,
sign-off checks of the dit_tile_1g_eco configuration and the run records
freeze-1 and freeze-2. Release 2.1 is not signed off: the freeze misses setup
into the counters at 1 GHz, because no spare lies near them (freeze-2).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - In shift the AXI branch of the clock is about 100 ps behind the core
       registers. A plain spare flop captures D on every shift edge, from
       s_axi_wdata[2] through about three gates with no port buffer, so
       shift hold fails, and a functional flop outside the chains breaks full
       scan.
     - high
     - A spare AO22x1 and INVx1 form the freeze flop's scan mux on scan_en,
       the flop is spliced between s_axi_rdata[21]_reg and
       ctrl_keep_features_reg on their axi_clk leaf (chain 15, 1,155 flops),
       and a spare BUFx2 is s_axi_wdata[2]'s port buffer.
     - shift hold at FF met (sign-off slack, freeze-1 and freeze-2); ``make
       r21-chains`` and ``make r21-scan-shift`` (chain 15 of 1,155 flops
       traced through the scan mux and flushed), their failing case in ``make
       r21-splice-test``. Func hold from s_axi_wdata[2] at FF missed by 11.2
       ps in freeze-1 and is met in freeze-2, whose next state lies 135 um
       from the pin.
   * - M2
     - Holding the other nets as special wires hid corner-spacing errors in
       release 1.1, and each moved pin keeps its old net's wire, which held
       as it is would short to the new net.
     - high
     - release21/route.py holds every other net's wires and vias as
       obstructions on M1 to M5 in a scratch session, with the router's rule
       check against them. release21/apply.py cuts each net's branch to a pin
       that leaves it, back to its remaining pins. Every net that gains or
       loses a pin is in the change list's net list.
     - 0 router violations against the held wires, LVS of dit_tile_1g_eco,
       and ``make r21-compare-def`` (68,138 nets outside the change list
       unchanged) with ``make r21-compare-def-fails`` (freeze-2). Open:
       sign-off's routing check and the route's own rule check find three
       corner-spacing markers at pins that change nets took over, beside held
       wires, which the router did not see against the obstructions
       (freeze-2, signoff/pending)
   * - M3
     - An OR term into read data bit 2 built from CTRL's read select and the
       freeze bit alone acts while no read is accepted, so a response waiting
       on rready would change.
     - medium
     - The term is ANDed with the read accept (_37835_, active low, the net
       that loads the read data register).
     - the bench's freeze_axi test on the RTL, with its failing case on a
       copy that ORs the bit into a waiting response, and sign-off equiv at
       s_axi_rdata[2] (freeze-1, freeze-2)
   * - M4
     - The framing and orphan event registers drive both a counter and a
       sticky STATUS flag, and synthesis merged busy_event into array_busy,
       so gating a whole event net would stop the flags and array_busy while
       frozen.
     - medium
     - Only each counter's loads move to the gated net; the change list
       names them, found by tracing each event's fan-out to the counter's D
       pins alone. The STATUS loads stay on release 2.0's nets.
     - sign-off equiv (freeze-1, freeze-2) and the bench's freeze_status
       test, whose STATUS checks also pass on release 2.0's RTL
