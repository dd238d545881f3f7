speed-2: release 2.0's first complete build
==========================================

The release 2.0 build folder of commit 15ddec9 was taken through every stage
(``make r2-gds``) and signed off (``make r2-signoff`` with ``-j 8`` and
without ``--record``), in several make commands on one folder. Placement and
the clock tree equal speed-1's. The routed tile meets timing in every mode
and corner at 1 GHz, and sign-off passed 27 checks and failed three: grid and
ir, because the spare cells' supply pins were on no net, and record, because
the run was not recorded.

::

   synth: cells 55067 (55058 standard, 9 macros)
   spares: 65 clusters, 715 cells (65 flops), 11 cells a cluster
   place (162 s): 66642 placed instances (59759 cells, 6874 taps, 9 macros), setup +23.6 ps (ideal clocks)
   cts: after repair, setup 28.2 ps, total 0.0 ps, hold 7.7 ps
   shift: after repair, setup 3485.5 ps, hold 14.9 ps
   grt: after repair, setup 12.1 ps, total 0.0 ps, hold 9.9 ps; 0 overflow
   grt_scan: 16347 scan hops within a clock leaf, 2117 between leaves or from a port
   grt_scan: before repair, shift hold 14.4 ps, margin 20 ps; 434 hold buffers
   route (1,786 s, 6 threads): 0 violations after detailed routing
   eco_repair: func SS, setup 30.5 ps, hold 18.1 ps, 0 slew and 0 capacitance misses
   eco_repair: func FF, setup 211.6 ps, hold 7.6 ps; shift FF, hold 7.9 ps
   finish: 66938 cells of 12507.8 um2, utilization 59.79%

Scan-hop hold at global route
-----------------------------

The first form of release2/grt_scan.tcl repaired shift-mode hold of every
scan hop to 20 ps and inserted 10,680 hold buffers, one for almost every hop
within 20 ps; that build was stopped. A hop within one clock leaf keeps its
skew through routing, so the stage now repairs only the 2,117 hops that cross
leaves or start at a port, with the D pins and the 16,347 hops within a leaf
taken out of the repair in that session. It took 434 buffers.

Post-route repair
-----------------

The routed database needed no repair. release 1.1's eco/repair.sh, copied
unchanged, timed setup at SS and hold at FF, TT and SS in both modes, one
mode and corner a session, found nothing under its targets (5 ps setup, 3 ps
hold), swapped no cell and added no delay cell, so it routed nothing. To run
its delay-cell route on 2.0's layout all the same, a trial in a scratch copy
raised the hold target to 25 ps (in that copy's settings alone). It swapped
14 cells to RVT at 12 ps and, at 25 ps, placed 3,092 delay cells, whose
6,184 nets eco/route.tcl routed among the existing wires. The trial is not
part of the flow; its route result is given in speed-3. (The first form of
this record gave 2,049 cells and 4,098 nets, a count that left sessions out,
corrected from the trial's log for speed-5.)

Sign-off
--------

::

   FAIL  grid         6 of 7 items passed
           fail pins: 1300 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_c00_0_TIELOx1_ASAP7_75t_L/VDD, ...
   ERROR ir           0 of 1 items passed
           error run: the current of spare_c00_0_TIELOx1_ASAP7_75t_L, ... and 647 more cannot be counted, since their supply pins are on no supply net
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dit_tile_1g: run once with --record, and commit it
   SIGNOFF FAIL dit_tile_1g (not signed off): 27 passed; failed: grid, ir, record; not applicable: antenna, rebuilt, levels, faults

global_connect passes over a dont_touch cell, so the 650 combinational spares
and tie cells, which spares.tcl made dont_touch at once, kept their supply
pins open; the 65 spare flops, left free, were tied by later stages. The
stage now ties the supplies before it sets dont_touch and stops if a spare's
supply pin is left open (speed-3).

Every other check passed, among them slack, clocks, electrical, frozen (pins,
pin order and outline of release 1.0), equiv and rtl with the spares
present, gatesim, drc, lvs, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - speed-2
   * - setup, worst (func SS)
     - +30.5 ps
   * - setup, func TT and FF; shift SS
     - +163.0 ps, +211.6 ps; +3,520.1 ps
   * - hold, func FF, TT, SS
     - +7.6 ps, +10.5 ps, +18.1 ps
   * - hold, shift FF, TT, SS
     - +7.9 ps, +11.2 ps, +19.5 ps
   * - clock-pin slew (TT)
     - 38.2 ps
   * - port skew
     - 33.7 ps (limit 50 ps)
   * - mean clock arrival, core_clk and axi_clk, SS
     - 423.2 ps, 426.5 ps
   * - placed cells, utilization
     - 66,938, 59.79%
   * - SLVT share of logic cells
     - 0.05% (32 cells)
   * - power on the workload
     - 88.05 mW (estimate)

The own checks (``make r2-checks``) passed: the scan shift simulation
flushed 16 chains of 1,154 flops, the chain tracer and floorplan checks
passed 36 items, clock gating 8, the Vt mix read 0.05% against the plan's
10%, and the four-state run passed. The views loaded back (``make
check-views`` in the build folder) with every setup and hold figure equal to
sign-off's to 0.1 ps; the first attempt stopped because
scripts/check_views.py looked for the configuration under the build folder,
and it now takes the project's root from CHECK_VIEWS_ROOT.
