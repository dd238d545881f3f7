freeze-2: release 2.1, the change rebuilt from freeze-1's paths
===============================================================

The second form of release 2.1's metal-only change (release21/changes.txt at
b6e96d1, routed by the scripts of this record's commit) takes up the faults that freeze-1's sign-off
run found and halves the setup miss, but the freeze still reaches the counters
169 to 272 ps too late at SS, and the nets that the change draws from the AXI
block 90 to 135 um south break the slew limit. Release 2.1 is not signed off.

.. image:: freeze-2.png

The tile after the change (``make r21-picture`` on
build/dit_tile_1g_eco/6_final.odb): the 26 spares used and the wires of the 61
change nets in magenta, from the AXI block and the counters at the top of the
central channel down to clusters c35, c34, c36, c24, c23, c25 and c13 below
the banks.

What changed from freeze-1
--------------------------

.. list-table::
   :header-rows: 1

   * - fault in freeze-1
     - change in freeze-2
   * - the freeze flop's QN (x1) drove the chain hop 90 um north, eight gates
       through one INVx1 and the read term, 222.9 ps
     - QN drives only an INVx2 (the positive freeze for every gate) and a
       BUFx2 (the chain hop and the read term), both in its cluster c35
   * - counter gates of three kinds, two of them on the inverted freeze
     - every gate takes the positive freeze: an AO22 with each pair on one
       signal, or a NOR2 with an inverter that drives the wire back up; two
       gates in each of c35, c34, c36 and c24
   * - cells_added read 5, the spare TIEHIs, whose outputs release 2.0 left
       on no net
     - no spare TIEHI is used; an AO22 pair or an AOI21 pair takes one signal
       on both pins
   * - hold at FF -11.2 ps from s_axi_wdata[2]
     - the next state moves to cluster c13, 135 um from the pin
   * - the freeze flop's clock pin at 74.5 ps of slew (TT), 90 um below its
       leaf
     - the AXI leaf is routed wide (``wide`` in the change list): three times
       the minimum width and twice the spacing on M4 and M5. Twice the
       width on M2 to M5 left the router with spacing and rect-only markers at
       ctrl_keep_features_reg's clock pin, and twice the width on M4 and M5
       broke the deck's rule against even multiples of the minimum width in a
       layer's cross direction (``fail rule/M4.W.3: 2 of 'M4 vertical width may
       not be an even integer multiple of its minimum width' at (130.12,
       100.48)``)
   * - two corner-spacing markers on M2 at sign-off against held wires
     - held wires on M2 to M5 are lengthened by the corner spacing (0.02 um)
       at both ends, except pads, short stubs and wires within 0.5 um of a
       change net's pin, and release21/route_check.tcl runs the router's rule
       check (drt::check_drc) on the spliced database, against the real
       neighbours. Lengthening every held shape left the router with 28
       markers that it could not clear; lengthening near the pins left one
       corner marker at _37837_'s load. The check still finds three markers
       at change nets' pins beside held wires, where the router saw none
       against the obstructions (below)

The route took 4 minutes with 974,320 held shapes in a window from 16.8 um
up, and its rule check on the spliced database found three markers on change
nets::

   route: 68138 other nets removed, 974320 of their shapes held as obstructions (17 s)
   route: 1 nets routed at triple width and double spacing on M4 and M5 (17 s)
   route: 0 violations after detailed routing against the held wires (231 s)
   route: 61 change nets spliced into 8_2_route.odb (234 s)
   route_check: 3 markers on change nets, 16 in the window
   M2 130.9455 146.2050
   M2 127.7055 165.4110
   M3 124.9110 166.2105

The three are corner-spacing markers between a change net and a held net at
a pin that the change net took over (freeze_pack_stall_n at _70270_, net7394
and _37835_ at loads they had in release 2.0), the same places as freeze-1's
two sign-off markers. A second pass that lengthened every held shape near
them on all sides shorted the pruned wires of _00369_ and _37837_ (6 router
markers), and one that kept the change nets off a 0.08 um square at each left
the two M2 pins without access (2 spacing markers); neither was kept. The
other 13 markers in the window are release 2.0's own.

``make r21-compare-def`` first failed on the new rule, which only the ECO's
DEF declares (``FAIL statement NONDEFAULTRULES: only in the ECO``); the
comparison now passes a rule that only the ECO declares when change nets
alone use it, and read::

   compare_def: rule freeze_wide added, used by change nets only
   compare_def: PASS 68138 unchanged nets, 543760 components, 1182 pins and 2 special nets equal; 61 changed nets listed (9 s)

Timing
------

Func mode at SS on the flow's extraction (8_3_finish), release 2.0 against
the two forms:

.. list-table::
   :header-rows: 1

   * - path
     - release 2.0
     - freeze-1
     - freeze-2
   * - freeze flop into the counters
     - none
     - -354.4 to -596.0 ps
     - -169.0 (counter 4) to -272.4 ps (counter 3)
   * - event registers into their counters
     - +30.8 to +75.6 ps
     - -93.6 to -178.4 ps
     - -60.3 (emb_framing_event_q) to -198.5 ps (orphan_event_q)
   * - s_axi_rdata[2]_reg/D
     - +429.5 ps
     - +39.7 ps
     - +12.7 ps
   * - func SS, all paths; total
     - +30.5 ps
     - -596.0 ps; 52.2 ns
     - -272.4 ps; 10.9 ns
   * - func FF hold
     - +7.6 ps
     - -11.2 ps
     - +6.5 ps

The worst path::

   472.5  472.5   clock network delay (propagated)
    79.4  551.9 ^ spare_c35_10_DFFHQNx1_ASAP7_75t_L/QN (DFFHQNx1_ASAP7_75t_L)
    66.4  618.3 v spare_c35_3_INVx2_ASAP7_75t_L/Y (INVx2_ASAP7_75t_L)
   113.2  731.5 v spare_c36_9_AO22x1_ASAP7_75t_L/Y (AO22x1_ASAP7_75t_L)
    84.1  815.6 v _70180_/Y (AO21x1_ASAP7_75t_L)
    61.3  877.0 v _70182_/Y (OR4x1_ASAP7_75t_L)
   ...   (the rest of the STALL_CYCLES ripple)
          -272.4   slack (VIOLATED)

The freeze now leaves its cluster 146 ps after the clock rather than 403, but
the AXI clock still reaches the flop 75 ps after the counters' clock, at the
end of its 90 um branch. What is left is
the distance: each gate drives 70 um back up to the head of a ripple that had
30 to 75 ps to spare, and each event register, an SDFHx1 whose output cannot
be buffered near it, drives 70 um down to its gate. The event paths alone
miss by 60 to 198 ps, and no placement of the existing spares shortens them.

Sign-off
--------

``make signoff-verdict SIGNOFF_NAME=dit_tile_1g_eco`` on the final database,
every check, at 6 threads (build/signoff/dit_tile_1g_eco):

::

   PASS  frozen       13 of 13 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 381 s
   OPEN  electrical   9 of 13 items passed, 427 s
           fail slew/func/SS: 36 pins over; worst spare_c13_6_NOR2x1_ASAP7_75t_L/B 0.4247 ns (at most 0.32), spare_c25_6_NOR2x1_ASAP7_75t_L/B 0.4243 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst spare_c25_6_NOR2x1_ASAP7_75t_L/B 0.3237 ns (at most 0.32), ...
   OPEN  slack        35 of 36 items passed, 428 s
           fail setup/func/SS: -0.27238 ns (at least 0), spare_c35_10_DFFHQNx1_ASAP7_75t_L/QN to counter_values[127]_reg/D; 88 of 38867 endpoints miss, by 10.86 ns in all
   PASS  bench        16 of 16 items passed, 511 s
   PASS  clocks       13 of 13 items passed, 1092 s
   OPEN  routing      5 of 7 items passed, 1583 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _00320_ and freeze_pack_stall_n at 130.946 146.205 um, _37848_ and net7394 at 127.706 165.411 um
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _37835_ and net10428 at 124.911 166.211 um
   PASS  gatesim      24 of 24 items passed, 1603 s
   PASS  drc          3 of 3 items passed, 1850 s
   PASS  rtl          6 of 6 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 1999 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dit_tile_1g_eco: run once with --record, and commit it
   SIGNOFF FAIL dit_tile_1g_eco (not signed off): 26 passed; failed: record; open: routing, slack, electrical; not applicable: antenna, rebuilt, levels, faults

The other checks (lock, size, structure, crossings, design, placement, grid,
parasitics, corners, coverage, exceptions, constrained, sdc, power, macros,
ir) passed. The goals read cells_added, cells_removed, cells_moved and
cells_resized 0 and nets_rerouted 61 of 61, and 9,228 and 16,968 cycles per
sample at 8 PEs. frozen holds ports, pins, pin order, outline and base layers
to release 2.0's final database, and V5 to M9 unchanged. The clock slew is
49.9 ps (limit 60), the IR drop 1.36% at 88.06 mW (estimate), and DRC passed
with 0 violations on the deck's draw of 94 of the die's 468 windows. The
three open checks stand in signoff/pending. record errs because this run,
made on the development build without ``--record``, has no row of its own in
runs/signoff.csv; that row comes from one ``make signoff`` of a fresh clone
(``--record``), which has not been completed for release 2.1 (runs/freeze-3).

Own checks
----------

``make r21-checks`` on the final database: the shift simulation flushed all
16 chains, chain 15 with 1,155 flops through the freeze flop's scan mux; the
chain tracer passed its 37 checks with one spliced flop; the DEF comparison
passed and its failing cases failed; only dit_counters, dit_regs and
dit_tile differ from release 2.0's RTL; clock gating, the Vt mix (SLVT 0.05%)
and the four-state run passed. The clock leaves::

   leaf sinks earliest_ps latest_ps slew_ps (release 2.0 -> 2.1, SS, func)
   clknet_2_2__leaf_axi_clock 16 -> 17, 453.25 -> 456.74, 454.82 -> 472.54 (+17.72), 15.51 -> 54.31
   clknet_leaf_309_clk_regs 3 -> 2, 449.11 -> 451.89, 449.40 -> 451.92 (+2.52), 15.20 -> 12.65

The hand-off views were built by ``make r21-views`` and loaded back by
check-views in the build folder against this sign-off run: every view loaded,
the timing of the views agreed with sign-off's figures within the 1 ps bar,
and check-views-fails rejected every damaged input. These steps of ``make
r21-signoff`` were run one by one, not by that target in one call.

Cause and what is left
----------------------

The spares that the change can reach lie 70 to 135 um from the logic it must
touch (runs/freeze-1, section Cause), so both the setup into the counters and
the slew of the AXI nets that the change extends south are out of reach of a
metal-only change of release 2.0. A third form was not built: the event paths,
which no form can shorten, already miss by 60 to 198 ps.

What was not run
----------------

The ``--release`` run was not made, since the level is open. The third form
of the change was not built.
