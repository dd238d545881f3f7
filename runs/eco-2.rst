eco-2: hold mended by threshold swaps on the routed database
============================================================

Route-5 left one hold miss, -1.6 ps at FF in func and shift, on the scan hop
from ``g_slot[3].u_pair.bank_write_data[248]_reg`` to
``g_slot[2].u_pair.bank_address[7]_reg/SI``. Its data path holds the
launching flop and two LVT wire buffers (``wire11897``, ``wire11896``,
BUFx4f). Each of the four earlier ECO tries inserted a hold buffer and could
not route it clean in place (runs/eco-1, runs/route-5), so this run mends hold
without new cells: the repair step swaps combinational cells on the failing
paths to the slower threshold flavour of the same cell (SLVT to LVT, LVT to
RVT). ASAP7's twins share footprint and pins (the two LEF macros differ only
in their threshold layers), so every wire stays where it is and nothing is
routed again.

Set-up
------

Route-5's routed database (``6_4_route.odb`` of the fresh clone of ef551b5),
with the RVT LEF added to its library list, in a build folder of its own, run
through the ECO, finish and GDS steps of commits 396eec8 and 41ee580 by hand,
then ``signoff run signoff/dit_tile.toml`` on the result (pending list of
8003142 still in place).

The repair keeps a swap only where the failing path gains, the tile's worst
setup stays at or above 10 ps (or its slack before the ECO, if lower), and no
slew or capacitance miss appears:

::

   eco: func mode, setup 28.3 ps, hold -1.6 ps, 0 slew and 0 capacitance misses
   eco: wire11896 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold at g_slot[2].u_pair.bank_address[7]_reg/SI from -1.6 to 0.8 ps, worst setup 28.3 ps
   eco: wire11897 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold at g_slot[2].u_pair.bank_address[7]_reg/SI from 0.8 to 4.0 ps, worst setup 28.3 ps
   eco: func mode, 2 cells swapped to a slower threshold flavour
   eco: func mode, setup 28.3 ps, hold 3.7 ps, 0 slew and 0 capacitance misses
   eco: func mode, 67125 nets checked, 0 without wires
   eco: shift mode, setup 3542.0 ps, hold 4.0 ps, 0 slew and 0 capacitance misses
   eco: shift mode, no miss to repair

The repair session took 94 s, with no routing.

A fault found on the way
------------------------

The first finish on the swapped database stopped in filler placement:

::

   [ERROR DPL-0050] No fillers found for RVTN.

The filler placer fills beside a cell with fill of its own implant, and the
finish script offered only LVT and SLVT fill. It now offers fill of every
flavour whose views are loaded (commit 41ee580), and placed 474,698 fillers,
67 of them RVT beside the two swapped buffers.

Sign-off
--------

Every check passed. Slack failed only on the pending row, which no longer
had a miss under it (``nothing fails under the pending row
dit_tile:slack:hold/*: remove the row``), so the row was removed (commit
5a7a98b).

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - eco-2
   * - hold, func FF
     - -1.6 ps
     - +3.7 ps (``status_value[0]_reg`` to ``s_axi_rdata[0]_reg/D``)
   * - hold, shift FF
     - -1.6 ps
     - +4.0 ps
   * - hold, func TT and SS
     - +2.7 ps, +9.5 ps
     - +6.8 ps, +9.5 ps
   * - hold, shift TT and SS
     - +2.7 ps, +7.8 ps
     - +10.2 ps, +7.8 ps
   * - setup, func SS
     - +24.9 ps
     - +24.9 ps
   * - drc, lvs, routing, electrical, equiv, rtl, gatesim
     - pass
     - pass (drc on 94 of 468 windows, as sign-off draws them)
   * - cells, utilization
     - 65,273, 59.44%
     - 65,273, 59.44%

The scan shift simulation, the Vt mix (1,184 SLVT, 69 RVT among 546,854
instances with fill), the clock checks and the clock-gating check passed on
the same build.

What it decided
---------------

The ECO stage mends hold by threshold swaps before it inserts any cell, and
inserts and reroutes only where swaps fall short. Every session loads the RVT
views, the dont-use list bars RVT from mapping and repair, and the GDS merges
the RVT cells. The fresh-clone run route-6 takes this flow from an empty
build.
