route-2: rerun with the fixes of route-1 (four PE rows)
=======================================================

The same RTL (commit 1627d3e, PE_ROWS = 4) and the stage scripts of commit
9e7db20 as they now stand: delay-chain nets renamed, hold margins of 25 ps
after the tree and 30 ps after global route, and shift-mode hold repair on
the D pins as well. ``make signoff`` ran from a fresh synthesis.

.. image:: route-2.png
   :width: 600

Drawn without fill. The layout keeps the placed shape of place-1.

::

   cts: hold margin 25: pass 1 22,712 hold buffers -> -26.3 ps (RSZ-0064), pass 2 1,529 -> +25.0
   grt (838 s): 0 overflow, wirelength 807,475 um; after repair setup +14.0 ps (slow), TNS 0, hold +27.5 ps (fast)
   route (1730 s, 8 threads): 0 violations after detailed routing

.. list-table::
   :header-rows: 1

   * - item
     - route-1
     - route-2
   * - setup, func, SS / TT / FF
     - +14.2 / +141.1 / +195.3 ps
     - +16.4 / +147.1 / +202.1 ps
   * - hold, func, SS / TT / FF
     - -20.2 / -16.7 / -13.6 ps
     - +32.9 / +22.3 / +13.0 ps
   * - hold, shift, SS / TT / FF
     - -33.7 / -25.2 / -36.4 ps
     - +29.7 / +17.4 / +10.6 ps
   * - clock slew at TT, latency, skew, port skew
     - 38.8 ps, 0.421 ns, 0.146 ns, 96.5 ps
     - 48.1 ps, 0.431 ns, 0.123 ns, 39.0 ps
   * - DRC markers beyond the stock classes, router violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area, utilization
     - 87,486, 15,210 um2, 62.71 %
     - 95,860, 16,065 um2, 64.61 %
   * - power on the workload, IR drop
     - not run
     - 83.2 mW (55.6 mW in the macros), 1.14 % (8.0 mV)

``signoff run signoff/dit_tile.toml``: SIGNOFF FAIL, 26 checks passed, among
them gatesim, equiv, rtl, crossings, slack, clocks, parasitics, ir, drc and
lvs. Three failed:

- structure: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, 32 inputs
  are unread (the AXI address bits 1:0 and unused write data bits), and 16
  ``scan_out`` nets have two drivers because scan stitching leaves the
  synthesized tie buffer on the net it moves to the chain tail.
- electrical: 10 pins over the 0.32 ns slew limit at SS in both modes, the
  worst at 0.3253 ns (``place6849/A``).
- record: runs/signoff.csv has no row.

The raised margin at the tree cost 24,241 hold buffers against 1,159 in
route-1, most of them on scan inputs. Putting the margin at global route
instead, ordering the chains against the tree, and the slew and tie-buffer
fixes are the next flow changes. The timing figures rest on the SRAMs' single
typical view and are estimates. Three PE rows have not been routed yet.
