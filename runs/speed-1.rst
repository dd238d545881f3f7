speed-1: release 2.0 measured at 1 GHz after the clock tree
===========================================================

Release 2.0's build folder was synthesized, placed and clocked at 1.0 ns
(axi_clk 2.0 ns) with release 1.0's stage scripts and floorplan, before any
routing, to find where the 111 ps that the faster clock takes come from. Two
builds were made from commit 3f05bf3's sources:

- without the timing patch, release 1.1's RTL alone (build r2m0, stage scripts
  run by hand), to see the ready ports as the plan predicted them
- with the timing patch (registered-ready stages on pack_out_ready and
  grad_out_ready, VERSION from 16 tie cells) and 65 spare clusters
  (``make r2-cts R2_BUILD=build/r2s1``)

Path classes are read by ``make r2-classes`` (scripts/path_classes.tcl) at
the slow corner on the placement estimate, with ideal clocks after placement
and propagated clocks after the tree and its repair. They are not sign-off
figures.

::

   synth: cells 55067 (55058 standard, 9 macros)                 (r2m0: 54242)
   spares: 65 clusters, 715 cells (65 flops), 11 cells a cluster
   spares: 16 VERSION tie cells kept
   place: 66642 placed instances (59759 cells, 6874 taps, 9 macros)
   place: utilization 56.62% of 42646.3 um2, SLVT 0.0% of instances
   cts: before repair, setup 10.7 ps, hold -52.1 ps              (r2m0: -13.5 ps, -64.9 ps)
   cts: after repair, setup 28.2 ps, total 0.0 ps, hold 7.7 ps    (r2m0: 21.1 ps, 10.0 ps)

Worst setup by class
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - r2m0, placed
     - r2m0, clock tree
     - r2s1, placed
     - r2s1, clock tree
   * - pack_out_ready
     - +88.9 ps
     - +27.8 ps
     - +239.4 ps
     - +181.3 ps
   * - grad_out_ready
     - +76.2 ps
     - +20.3 ps
     - +184.4 ps
     - +114.7 ps
   * - accumulator loop
     - +118.7 ps
     - +100.8 ps
     - +100.6 ps
     - +77.7 ps
   * - emb_in
     - +223.8 ps
     - +85.9 ps
     - +237.9 ps
     - +98.1 ps
   * - grad_in
     - +240.1 ps
     - +113.4 ps
     - +244.0 ps
     - +64.5 ps
   * - packer select
     - +334.1 ps
     - +267.5 ps
     - +389.2 ps
     - +317.2 ps
   * - AXI4-Lite
     - +469.4 ps
     - +404.4 ps
     - +431.3 ps
     - +378.9 ps
   * - SRAM read cycle
     - +446.7 ps
     - +469.1 ps
     - +441.9 ps
     - +514.6 ps
   * - outputs (every port)
     - +101.8 ps
     - +115.4 ps
     - +67.0 ps
     - +49.6 ps

Without the stage, both ready ports lost about 60 ps from placement to the
tree, as the design review's finding S3 expected, and ended at +27.8 and
+20.3 ps on the placement estimate. Release 1.0's worst path read 8.1 ps less
at sign-off than after its tree (+33.0 against +24.9 ps, runs/route-6), so
grad_out_ready would have kept almost no margin.
With the stage each port loads five flops beside its pins, and both keep over
100 ps after the tree. The worst output is now the read-pointer mux of the
gradient output stage and scan_out[6], at +49.6 ps.

No class other than the ports misses by more than 5% of the period (50 ps)
after the tree. The tightest inner class is the accumulator loop at +77.7 ps,
so the RTL is not changed further and useful skew is not applied. The grad_in
class fell from +244.0 to +64.5 ps with the tree, more than in r2m0; the
cause was not looked into, and the class is read again at sign-off.

.. image:: speed-1.png
   :width: 600

Spare cells are the black dashes on a 24 x 21.6 um grid. Each cluster holds
a TIELO, a TIEHI, INVx1, INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, AOI22x1,
AO22x1 (a 2:1 mux with an inverter, since the kit has no MUX2) and a non-scan
DFFHQNx1 on the core clock. The 585 spare logic cells are 1.0% of the 59,759
placed cells.

Not checked here: routing, extraction and every sign-off check.
