freeze-1: release 2.1 as a metal-only change of release 2.0
============================================================

Release 2.1 adds CTRL bit 2, freeze_counters, and VERSION 0x0102 (plan
section "Release 2.1: counter freeze, as a metal-only ECO of release 2.0") as
a change of wires and vias on release 2.0's final database. This run built the
change list, routed it with every other net held and signed the result off as
dit_tile_1g_eco. The function is right and the layout is clean, but the
freeze reaches the counters 350 to 600 ps too late at 1 GHz, so release 2.1 is
not signed off.

.. image:: freeze-1.png

The tile after the change, drawn by ``make r21-picture`` from the route that
kept the wires of the nets that gain a pin (below): the 31 spare cells used
and the wires of the 65 change nets are drawn in magenta. The
counters and the AXI registers sit at the top of the channel between the
fourth and fifth bank columns, and every spare that the change could reach on
M1 to M5 lies below the banks, 70 to 110 um away.

The base
--------

The change was made on the dev build of release 2.0, whose 1_synth.v,
6_final.v and 6_final.def are byte for byte speed-4's (``make
release-2-0-unchanged``). Release 2.0's slack on the paths that the change
touches, at func SS on speed-4's sign-off extraction:

.. list-table::
   :header-rows: 1

   * - path
     - release 2.0
   * - each counter's event into its 32-bit ripple (eight event registers)
     - +30.8 ps (grad_stall_reg) to +75.6 ps (grad_framing_event_q_reg)
   * - counter_values into counter_values, the carry
     - +30.5 ps (counter 3) to +54.2 ps
   * - s_axi_rdata[2]_reg/D
     - +429.5 ps
   * - CTRL write into ctrl_enable_reg/D
     - +451.1 ps

The counters' event register drives the head of a 16-gate ripple of OR3
cells, so the event and anything gated onto it has 30 to 75 ps to spare.

The change list
---------------

release21/changes.txt names each spare used and every pin moved, with the
reason, and ``make r21-change`` applies it to release 2.0's final database
(release21/apply.py). The nets were found in release 2.0's final netlist:

* the CTRL write condition with strobe 0 is _49796_ (active low), the net
  that both CTRL fields take; the AXI reset is _24376_ (active high); the read
  accept is _37835_ (active low); the CTRL read select is built from the four
  address terms of CTRL's read OR5 (net7395, net7394, _37837_, _37841_);
* busy_event and array_busy were merged by synthesis into
  u_counters.array_busy_reg, as finding M4 expected, and every event register
  has QN only, so each counter gets event_n OR freeze on its inverted event;
* each counter's gating point is the set of its event's loads whose fan-out
  reaches that counter's D pins alone, found by tracing the netlist; the
  STATUS loads (the three flags' D logic and place6836's path to
  s_axi_rdata[20]) and the scan loads stay on the old nets;
* VERSION's minor bit 0 load (_53411_/A) moves to u_minor_bit1_tielo's net
  and bit 1's (_53410_/A) to u_minor_bit0_tiehi's.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - spares used
     - 31 in clusters c23, c24, c25, c34, c35 and c36: 1 DFFHQNx1, 6 AO22x1,
       6 NOR2x1, 2 NAND2x1, 1 AOI21x1, 1 AOI22x1, 4 INVx1, 4 INVx2, 1 BUFx2, 5
       TIEHIx1
   * - pins moved
     - 127
   * - nets of the change
     - 65: 31 new, 22 that gain a pin (12 of them also lose one), 12 that only
       lose pins
   * - freeze flop
     - spare_c35_10_DFFHQNx1, clock moved from clknet_leaf_309_clk_regs to
       clknet_2_2__leaf_axi_clock, scan mux spare_c35_9_AO22x1 with
       spare_c35_2_INVx1 on scan_en, spliced between s_axi_rdata[21]_reg and
       ctrl_keep_features_reg on that leaf (chain 15, now 1,155 flops)
   * - s_axi_wdata[2]
     - port buffer spare_c35_4_BUFx2

The route
---------

``make r21-route`` (release21/route.py) reads the changed database in a
scratch session, removes every net outside the change list and holds its
wires and vias as obstructions on M1 to M5 within a window around the change
nets' pins (99.1 to 170.4 um by 45.1 to 170.4 um), blocks those layers outside
it, routes the change nets on M2 to M5 and splices their wiring back into the
changed database. A net that only loses pins keeps the wire that the change
step pruned back to its remaining pins. A net that gains a pin is routed
whole, because the router leaves a new pin of an already routed net open: the
first form of the route kept those wires, and sign-off's lvs found 18 such
nets open (``_03849_ (spare_c35_9_AO22x1_ASAP7_75t_L/A2 on M1 at 135.774
76.878 um does not reach _51463_/A)`` and 17 more).

::

   route: 22 nets that gain a pin unrouted for a whole route (2 s)
   route: window (99.1, 45.1) to (170.4, 170.4) um (2 s)
   route: 68139 other nets removed, 685650 of their shapes held as obstructions (15 s)
   route: 0 violations after detailed routing against the held wires (179 s)
   route: 65 change nets spliced into 8_2_route.odb (182 s)

The route took 3 minutes and 10.8 GB at 8 threads. ``make r21-compare-def``
then found every net outside the change list unchanged in the final DEF::

   compare_def: PASS 68139 unchanged nets, 543760 components, 1182 pins and 2 special nets equal; 65 changed nets listed (11 s)

and ``make r21-compare-def-fails`` showed it rejecting one via of an unchanged
net moved by one M2 pitch and one cell moved by one site, naming each.

Timing
------

Release 2.1's figures on the flow's own extraction (8_3_finish), against
release 2.0's:

.. list-table::
   :header-rows: 1

   * - path
     - release 2.0
     - release 2.1
   * - freeze flop into the counters (axi_clk to core_clk, 1 ns)
     - none
     - -354.4 ps (counter 6) to -596.0 ps (counter 1)
   * - event registers into their counters
     - +30.8 to +75.6 ps
     - -93.6 ps (forward_sample_done) to -178.4 ps (grad_stall)
   * - s_axi_rdata[2]_reg/D
     - +429.5 ps
     - +39.7 ps
   * - CTRL write into ctrl_enable_reg/D
     - +451.1 ps
     - +379.4 ps
   * - s_axi_wdata[2] into the freeze flop, hold at FF
     - none
     - -11.2 ps
   * - func SS, all paths
     - +30.5 ps
     - -596.0 ps, 52.2 ns in all
   * - func FF hold
     - +7.6 ps
     - -11.2 ps

The worst path is the freeze itself::

   453.0  453.0   clock network delay (propagated)
   222.9  675.8 ^ spare_c35_10_DFFHQNx1_ASAP7_75t_L/QN (DFFHQNx1_ASAP7_75t_L)
   179.9  855.8 v spare_c24_2_INVx1_ASAP7_75t_L/Y (INVx1_ASAP7_75t_L)
   148.2 1004.0 v spare_c36_9_AO22x1_ASAP7_75t_L/Y (AO22x1_ASAP7_75t_L)
   117.6 1121.6 v _70367_/Y (OR5x1_ASAP7_75t_L)
   ...   (15 more ripple stages)
          -525.1   slack (VIOLATED)

(the form of the route that kept the gaining nets' wires; the form that
routes them whole reads -596.0 ps on the same path).
The freeze launches on axi_clk, 55 ps after the counters' clock, its QN drives
the chain hop to ctrl_keep_features_reg 90 um north as well as the gates, one
INVx1 fans the freeze out to eight gates in four clusters, and each gate
drives 70 um back up to the head of a ripple that already had only 30 to 75
ps to spare. The event paths lose 140 to 250 ps to the same round trip.

Cause
-----

No spare cluster lies where the change is needed. release2/spares.tcl looks
for a free run of sites in the row nearest each grid point and in the two rows
on either side of it in its list of rows; rows split by the banks appear in
that list as several rows at one height, so for the grid points in the
channels between bank columns it searched only other channels' rows and
placed nothing. Of the 65 clusters, none lies in the central channel between
u_bank_3 and u_bank_4 (x 114.0 to 141.7 um, y above 85.2 um), which holds the
AXI block and all nine counters. Every reachable spare is below the banks,
since M2 and M4, the horizontal layers under M6, are blocked over the banks
and M6 and above are held.

Even a spare next to the counters would leave the freeze with little: from
release 2.0's timing, the freeze must reach the head of each ripple within
about 100 to 130 ps of the AXI clock's arrival at its flop, against a flop's
clock-to-output and a gate of about 110 ps at SS.

Hold at FF misses on s_axi_wdata[2] into the freeze flop by 11.2 ps, because
the flop's clock takes a 90 um branch from the AXI leaf and arrives 54 ps
after the port's reference; shift hold is met, as finding M1 expected.

Sign-off
--------

``signoff run signoff/dit_tile_1g_eco.toml`` with every group but the
function checks, on the final database (build/signoff/r21_a1):

::

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       13 of 13 items passed, 246 s
   FAIL  electrical   11 of 13 items passed, 340 s
           fail slew/func/SS: 28 pins over; worst ctrl_keep_features_reg/SI 0.4126 ns (at most 0.32), spare_c34_5_NAND2x1_ASAP7_75t_L/B 0.4097 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 343 s
           fail setup/func/SS: -0.59599 ns (at least 0), spare_c35_10_DFFHQNx1_ASAP7_75t_L/QN to counter_values[63]_reg/D; 191 of 38867 endpoints miss, by 52.19 ns in all
           fail hold/func/FF: -0.011373 ns (at least 0), s_axi_wdata[2] to spare_c35_10_DFFHQNx1_ASAP7_75t_L/D; 1 of 38863 endpoints miss, by 0.01137 ns in all
   PASS  lvs          7 of 7 items passed, 363 s
   FAIL  routing      5 of 6 items passed, 938 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _00320_ and freeze_pack_stall_n at 130.946 146.205 um, _37848_ and net7394 at 127.706 165.411 um
   FAIL  clocks       11 of 13 items passed, 984 s
           fail slew/func/TT: 74.503 ps (at most 60), spare_c35_10_DFFHQNx1_ASAP7_75t_L/CLK; 1 of 18533 pins over
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  rtl          6 of 6 items passed, 1346 s
   FAIL  goals        6 of 9 items passed, 0 s
           fail cells_added: 5 (at most 0)
   SIGNOFF FAIL dit_tile_1g_eco (not signed off): 19 passed; failed: routing, slack, clocks, electrical, goals; ...

The other checks of the run (size, structure, crossings, placement, grid,
parasitics, corners, macros, power, ir, sdc, constrained, exceptions) passed.
equiv proves the final netlist equal to the synthesized 2.1 RTL, so the change
list is the RTL patch. frozen passed with base_layers and the layers from V5
up held, and cells_moved, cells_removed and cells_resized read 0. Besides the
timing, the run found four faults of the form, each taken up in the second
form (runs/freeze-2):

* cells_added reads 5, the spare TIEHIs that tied the OR gates' pins high:
  release 2.0 left their outputs on no net, and sign-off counts a cell that
  gains its first connection as added;
* two corner-spacing markers on M2 between a new wire and a held one, which
  the router did not see against the obstructions;
* the freeze flop's clock pin reads 74.5 ps of slew at TT, at the end of a
  90 um branch from its leaf;
* 28 pins over the slew limit, all on the freeze's fan-out and the chain hop
  that the flop's QN drove.

The goals check also reports the bench's cycle goals as not measured, since
this run left the function checks out.

What was not run
----------------

The function checks of dit_tile_1g_eco (bench, coverage, mutants, gatesim)
were left out of this run. The views, check-views and the --release run were
not run on this database. The second form of the change is recorded in
runs/freeze-2.
