place-1: the full tile placed on the designed floorplan
=======================================================

Commit ed27510, ``make place`` from an empty build, four threads. The
outline, macro places, keep-out and pins come from ``flow/floorplan.tcl``
by query. Clocks are ideal and parasitics are estimated from placement, so
the slack below is a placement figure, not a sign-off one.

.. image:: place-1.png
   :width: 600

Banks (blue) stand in the north row as four facing pairs with the AXI gap
in the middle, the gradient matrix sits in the south-west corner, and the
keep-out (red) is free of cells. The unpacker (violet) gathers on the west
side by the input pins, the packer (red cells) and gradient output (brown)
on the east side by the output pins, and the steering (cyan) and the PE
array (green) in the centre under the banks, as the plan lays out the data
flow. Cells drawn grey are combinational gates, whose names do not carry
their unit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, core
     - 262.494 x 174.960 um, 260.334 x 172.800 um (1.5:1)
   * - utilization at the floorplan, after placement
     - 51.98 %, 56.36 %
   * - placed instances
     - 72,911 (65,749 cells, 7,153 taps, 9 macros)
   * - scan
     - 20,447 flops in 16 chains of 1,277 to 1,278, synchronizer stages left out
   * - worst setup slack, func, SS
     - +80.4 ps, TNS 0
   * - worst hold slack, func and shift
     - +24.1 ps and +8.5 ps
   * - SLVT share
     - 0 %

::

   floorplan: utilization 51.98% (cells and taps 10591.8 um2, macros 12791.9 um2, core 44985.7 um2)
   scan: stitched 20447 flops into 16 chains of 1277 to 1278, 4 synchronizer stages left out
   [INFO RSZ-0038] Inserted 423 buffers in 18 nets.
   place: 72911 placed instances (65749 cells, 7153 taps, 9 macros)
   place: utilization 56.36% of 44985.7 um2, SLVT 0.0% of instances
   place: worst setup slack 80.4 ps, total negative slack 0.0 ps

The worst path runs from the ``grad_out_ready`` port (555 ps budget) through
two buffers into about 256 output data registers of the gradient-out skid
buffer. An earlier RTL snapshot missed by 6.7 ps on the path from the core
reset synchronizer through the reset buffer tree to ``grad_out_valid``.

Not checked in this run: the clock tree, routing, extracted parasitics, the
fast corner, IR drop and DRC.
