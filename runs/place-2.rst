place-2: three PE rows placed
=============================

Commit cbfd178 (the RTL of afbea33), ``make ci-flow`` from an empty build,
four threads. Clocks are ideal and parasitics come from placement, so the
slack is a placement figure.

.. image:: place-2.png
   :width: 600

The layout keeps the plan's data flow: banks in the north row as four facing
pairs with the AXI gap in the middle, the gradient matrix in the south-west,
the unpacker (violet) by the west pins, the packer (red) and gradient output
(brown) by the east pins, and the steering (cyan) and the array (green) in the
centre. The keep-out (red square) holds no cell.

.. list-table::
   :header-rows: 1

   * - item
     - place-1 (four rows)
     - place-2 (three rows)
   * - die
     - 262.494 x 174.960 um
     - 255.744 x 170.370 um
   * - utilization at the floorplan, after placement
     - 51.98 %, 56.36 %
     - 52.00 %, 56.13 %
   * - placed instances
     - 72,911 (65,749 cells, 7,153 taps)
     - 64,386 (57,503 cells, 6,874 taps)
   * - scan
     - 16 chains of 1,277 to 1,278
     - 16 chains of 1,149 to 1,150
   * - worst setup slack, func, SS
     - +80.4 ps
     - +86.6 ps
   * - worst hold slack, func and shift
     - +24.1 ps, +8.5 ps
     - +23.6 ps, +8.7 ps

::

   floorplan: die 255.744 x 170.370 um, core 253.584 x 168.210 um, about 7476 taps
   floorplan: utilization 52.00% (cells and taps 9387.7 um2, macros 12791.9 um2, core 42655.4 um2)
   scan: stitched 18395 flops into 16 chains of 1149 to 1150, 4 synchronizer stages left out
   place: 64386 placed instances (57503 cells, 6874 taps, 9 macros)
   place: utilization 56.13% of 42655.4 um2, SLVT 0.0% of instances
   place: worst setup slack 86.6 ps, total negative slack 0.0 ps

The floorplan, constraint and withdrawn-macro checks of ``make ci-flow``
passed, and each of their damaged inputs was rejected. Not checked in this
run: the clock tree, routing, extracted parasitics, the fast corner, IR drop
and DRC.
