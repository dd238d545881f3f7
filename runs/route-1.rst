route-1: first routed tile and first full sign-off run (four PE rows)
====================================================================

The RTL of commit 1627d3e (PE_ROWS = 4) taken through the whole flow by
``make signoff`` from a fresh synthesis: clock tree, shift-mode hold repair,
global route, detailed route on eight threads, fill and GDS. The stage
scripts are those of commit 9e7db20 with the earlier hold margins (15 ps
after the tree, 10 ps after global route). The run decided the flow's
structure; three PE rows have not been routed yet.

Clock tree
----------

The first tree hung the test clock mux's functional input on a deep branch
(775 ps at the slow corner) and left the AXI tree 350 ps short of the core
tree, which gave 1,550 scan-input hold misses and 36 AXI-to-core paths down to
-276 ps. Delay chains of BUFx4 on both inputs of the mux (14 and 9 stages)
brought the AXI clock to 430 ps against the core clock's 432 ps at the slow
corner.

::

   core_clk mean 431.7 slow / 263.1 fast, axi_clk 430.4 / 250.5
   before repair setup +18.4, hold -72.8; hold pass 1: 667 buffers -> -26.3 (RSZ-0064); pass 2: 492 buffers -> +15.0
   grt: 0 overflow; after repair setup +10.5 ps (slow), TNS 0, hold +10.0 ps (fast)
   route (1820 s, 8 threads): violations 14471 / 2086 / 1271 / 40 / 2 / 2 / 0 over iterations 0..6

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - global route overflow
     - 0 (M2 38%, M3 37%, M4 29%, M5 11%, M6 26%, M7 1% used)
   * - router violations, DRC
     - 0, 0 (51,235 markers of the classes that stock ASAP7 blocks also show)
   * - setup, func, extracted
     - +14.2 ps SS, +141.1 ps TT, +195.3 ps FF
   * - hold, func
     - -20.2 ps SS, -16.7 ps TT, -13.6 ps FF (4 endpoints, scan_in[4] to SI pins)
   * - hold, shift
     - -33.7 ps SS, -25.2 ps TT, -36.4 ps FF (6 to 7 endpoints)
   * - clock slew at TT, latency, skew, port skew
     - 38.8 ps, 0.421 ns, 0.146 ns, 96.5 ps (within each clock's window)
   * - placed cells, cell area, utilization
     - 87,486, 15,210.3 um2, 62.71 %
   * - wire length
     - 615,545 um

``signoff run signoff/dit_tile.toml`` gave SIGNOFF FAIL with 19 checks
passed. The failures and their causes:

- gatesim, equiv, rtl, structure, crossings, power and ir could not run: Yosys
  refused the final netlist, "Cannot add cell u_axi_clock_mux_u_mux_A1_delay_0
  because a signal with the same name was already created", because each
  delay-chain buffer and its output net shared a name. The chain's nets are
  now named with a ``_net`` suffix.
- parasitics: 23 of 89,322 nets, the same delay-chain nets, had no
  parasitics.
- slack: the hold misses above. The estimate after global route was 23 ps
  better than the extracted result, so the hold margins rose to 25 ps after
  the tree and 30 ps after global route, and the shift-mode repair now also
  covers the D pins that sign-off times in shift mode.
- record: runs/signoff.csv has no row yet.

Not checked: the figures of this run rest on the SRAMs' single typical view
and are estimates; IR drop and the power figure were not produced.
