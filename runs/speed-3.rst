speed-3: release 2.0 signed off on a development build
=====================================================

speed-2's build folder was rebuilt from its power grid with the spare cells'
supplies tied before they became dont_touch (commit 48cbf7f), by ``make
r2-gds`` and ``make r2-signoff`` with ``--record -j 8``. Every stage before
routing repeats speed-2's figures. ``signoff run signoff/dit_tile_1g.toml
--record`` reads SIGNOFF PASS, the own checks pass and the views agree with
sign-off. runs/signoff.csv's dit_tile_1g rows come from this run.

::

   spares: 65 clusters, 715 cells (65 flops), 11 cells a cluster
   place (162 s): 66642 placed instances (59759 cells, 6874 taps, 9 macros), setup +23.6 ps (ideal clocks)
   cts: after repair, setup 28.2 ps, total 0.0 ps, hold 7.7 ps
   grt_scan: 16347 scan hops within a clock leaf, 2117 between leaves or from a port; 434 hold buffers
   route (1,843 s, 6 threads): 0 violations after detailed routing
   repair (614 s): no swap and no delay cell in any mode or corner
   finish: 66938 cells of 12507.8 um2, utilization 59.79%
   SIGNOFF PASS dit_tile_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff_verdict: PASS dit_tile_1g reads SIGNOFF PASS

.. image:: speed-3.png
   :width: 600

Worst paths
-----------

The worst setup path at func SS is the carry of a 32-bit event counter
(counter_values[96] to [127]) at +30.5 ps, then emb_in_valid into the 258
data enables of the embedding skid buffer at +33.9 ps. The worst hold is
+7.6 ps at func FF, from scan_in[7] into the first flop of its chain.

From ``make r2-classes R2_STAGE=6_final`` (SS, the final extraction), beside
the same classes after the clock tree in speed-1:

.. list-table::
   :header-rows: 1

   * - class
     - after the tree (speed-1)
     - final (speed-3)
   * - pack_out_ready
     - +181.3 ps
     - +201.6 ps
   * - grad_out_ready
     - +114.7 ps
     - +133.5 ps
   * - accumulator loop
     - +77.7 ps
     - +71.4 ps
   * - emb_in
     - +98.1 ps
     - +33.9 ps
   * - grad_in
     - +64.5 ps
     - +52.6 ps
   * - outputs (every port)
     - +49.6 ps
     - +57.9 ps
   * - packer select
     - +317.2 ps
     - +300.2 ps
   * - AXI4-Lite
     - +378.9 ps
     - +370.9 ps
   * - SRAM read cycle
     - +514.6 ps
     - +509.6 ps

Both ready ports keep more than 100 ps at sign-off, against +5.2 ps for
grad_out_ready in release 1.1 at 900 MHz. The input ports lost most from the
tree to the end: emb_in_valid fans out to the skid buffer's data enables as
the ready ports did before their stage. No useful skew and no SLVT swap was
needed, so the SLVT share stays 0.05% (32 cells that the flow's timing repair
chose).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - speed-3
   * - setup, func SS, TT, FF
     - +30.5 ps, +162.4 ps, +211.6 ps
   * - setup, shift SS
     - +3,520.1 ps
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
   * - DRC, LVS, routing
     - passed; 0 router violations, 46,670 stock markers
   * - coverage, mutants
     - 99.56% lines, 99.35% branches; 100% and 80%
   * - placed cells, utilization
     - 66,938, 59.79%

The own checks (``make r2-checks``): the scan shift simulation flushed 16
chains of 1,154 flops, the floorplan and chain checks passed 36 items, clock
gating 8, the Vt mix read 0.05% against 10%, and the four-state run passed.

Trials of the repair's delay-cell route
---------------------------------------

The flow's repair had nothing to route, so release 1.1's delay-cell route was
tried on speed-2's routed database in a scratch copy with the hold target
raised (that copy's settings alone). At 12 ps, 14 swaps to RVT sufficed and
nothing was routed. At 25 ps the repair placed 3,092 delay cells (1,043 in
func mode at FF, 1,000 at TT, 1,000 in shift mode at FF and 49 at TT), and at
16 ps 1,916 (1,000 in func mode and 916 in shift mode, both at FF). A session
takes at most 1,000 endpoints. The first form of this record gave 2,049 and
916, counts that left sessions out; the trial logs were read again for
speed-5. Both routes stopped the same way:

::

   eco_route: 30 breaks joined on 27 nets
   [ERROR DRT-1231] Pin u_operand_steer.g_lane\[1\].g_used.g_buffer\[0\].chunk\[81\]_reg/SE does not have access point
   Error: route.tcl, 118 DRT-1231

The release route's breaks were joined, as in release 1.1, yet one
scan-enable pin still had no access point. The route of the repair is
therefore not shown with delay cells on 2.0's layout; it stays listed in the
README.

Not run here: one ``make signoff`` of all three releases from a fresh clone,
``--release`` of dit_tile_1g, and ``make release-1-0-unchanged`` inside such
a build.
