route-3: three PE rows to GDS and full sign-off, chains ordered against the tree
===============================================================================

The frozen RTL (commit 8d34852, PE_ROWS = 3) taken from a fresh synthesis
through the whole flow by ``make gds`` with the stage scripts of commit
fd90201, then ``signoff run signoff/dit_tile.toml --record``. The die is
the frozen outline, 255.690 x 170.370 um. The run decided three flow changes,
each from a measurement on the placed tile's clock tree:

- A probe of the tree of place-2's flow (no hold repair) found 17,819 of
  18,395 scan inputs and 1,368 of 1,370 macro inputs under 25 ps of hold. The
  scan order crossed between the register tree and the clock-gated branches,
  which part at the clock port, so the 5% derates applied to some 400 ps of
  clock path on each side; and every SRAM input needs 50 ps of hold against
  more than 500 ps of setup slack on both its inputs and its read data.
- So the tree stage now restitches the chains by clock leaf (2,092 leaves,
  2,089 hops between leaves) and takes each macro gate's clock 92 to 142 ps
  earlier at the slow corner. Before repair only 857 scan, 1,932 data and 169
  macro endpoints were under 10 ps of hold.
- A shift-stage margin of 30 ps, tried once, took 18,472 hold buffers (nearly
  one a scan input), so the margins are 10 ps at the tree and 15 ps in the
  shift stage and at global route.

::

   synth: 53,929 cells (53,920 standard, 9 macros)
   floorplan: die 255.690 x 170.370 um (frozen), utilization 52.00% of 42,646.3 um2
   place: 64,232 placed instances (57,349 cells, 6,874 taps, 9 macros), setup +100.1 ps (ideal clocks)
   cts: mean register arrival core_clk 398.8 ps, axi_clk 406.2 ps (slow)
   cts: hold margin 10: 2,523 hold buffers; setup +19.5 ps, hold +9.4 ps
   shift: hold margin 15: 1,161 hold buffers; hold +13.0 ps
   grt (271 s): 0 overflow, wirelength 729,516 um; 31 slew buffers, 269 hold buffers;
        setup +5.9 ps (slow), TNS 0, hold +14.9 ps (fast)
   route (1,692 s, 8 threads): 0 violations after detailed routing
   eco func: setup +10.6 ps, hold +1.4 ps, 6 slew misses (own extraction); not repaired
   eco shift: hold -2.1 ps (scan_in[7], own extraction); not repaired
   finish: 64,457 cells of 12,258.0 um2, utilization 59.21% of 42,646.3 um2

.. image:: route-3.png
   :width: 600

Drawn without fill: macros in blue, the keep-out in red, cells coloured by
unit.

First sign-off, and what it decided
-----------------------------------

The first ``signoff run --record`` on this layout failed drc (25,345 markers
in four classes that stock blocks do not break), lvs (155 M2 wire pieces
missing from the GDS) and routing (corner spacing on M2 to M5). The GDS stage
had logged 162 'Joining path' warnings on 3 nm M2 jogs. The cause was the new
ECO stage: it wrote its database after extraction, which rewrites the wires'
encoding, and the router's short jogs lost their extensions on the way to the
DEF. The stage now passes an unchanged database on as its input file, and
the GDS stage then logged no such warning. Timing, clocks, IR drop, power,
gatesim, equiv, rtl, crossings, structure, coverage and mutants of that run
do not depend on the wires' encoding in the DEF and passed:

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - setup, SS / TT / FF
     - +9.6 / +162.0 / +239.0 ps
     - +5,987 / +6,264 / +6,418 ps
   * - hold, SS / TT / FF
     - +0.3 / +6.7 / +3.3 ps
     - +3.3 / +6.0 / +3.3 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 27.2 ps
     - 27.2 ps
   * - port-register skew, core_clk, SS / TT / FF (limit 55.6 ps)
     - 34.1 / 41.0 / 44.9 ps
     - 36.1 / 40.9 / 44.9 ps (scan_clk, limit 500 ps)

IR drop 1.26% on VDD (8.84 mV) and 0.97% on VSS at 78.37 mW on the workload
at TT (estimate: the SRAMs' power is what Liberty and the limits state). The
worst hold paths are scan_in[7] into its first flop (+0.3 ps at SS) and one
scan shift at FF (+3.3 ps). Electrical: 6 pins on 3 nets over the 0.32 ns
slew limit at SS (worst _65209_/A2, 0.3431 ns), which the global-route
estimate had under the limit.

Sign-off after the ECO-stage fix
--------------------------------

The second ``signoff run signoff/dit_tile.toml --record``, on the layout
that the fixed ECO stage passed on unchanged, ended SIGNOFF FAIL with 26
checks passed; lvs passed its every item but was failed as a whole because
the pending file read at the run's start still held the lvs row of the first
run (removed since), and electrical stayed open (the same 6 slew pins). drc
passed on 94 of 468 windows with no marker beyond the 18 rule classes that
stock blocks break too (46,936 such markers, not judged), routing passed its
6 items, and LVS traced every wire and via of the database in the GDS. The
timing, clock, IR and power figures equal those of the first run above, and
``--record`` wrote them to runs/signoff.csv::

   figures: synth_cells=53920 die_area_um2=43562 core_area_um2=42646 cell_area_um2=12258
            wire_length_um=5.8698e+05 power_mw=78.37 setup_slack_ns=0.009573 hold_slack_ns=0.00034
            forward_cycles_at_8_pe=9228 backward_cycles_at_8_pe=16968
   SIGNOFF FAIL dit_tile (not signed off): 26 passed; failed: lvs; open: electrical

The project's own checks on the final layout: the scan shift simulation
flushed all 16 chains (and caught chain 5 opened); the Vt mix read 0.00%
SLVT (and caught an SLVT-heavy copy); the clock-tree part of check-clocks
passed in both modes, but its layout part failed chain_tail, chain_balance
and chain_coverage, because its chain tracer stops at the port and hold
buffers that the restitched chains start with; the four-state run did not
compile.

Not checked or not met: the four-state Icarus run does not compile at three
rows (Icarus rejects the variable index into the packed ``matrix_row`` array
in ``dit_operand_steer``); the ECO stage's repair is off, so the slew misses
stay. The timing figures rest on the SRAMs' single typical view and are
estimates.
