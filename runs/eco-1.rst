eco-1: repair on the routed database, three tries
=================================================

The ECO stage was meant to mend the last misses of a routed tile in place:
repair on extracted parasitics, legalize only the new cells, destroy the wires
of the changed nets, reroute them inside an incremental global route, and
check connectivity before the database is passed on. It was tried twice on
route-3's routed database (``FLOW_BUILD_DIR`` of its own, scripts of commit
223129e's predecessors) and once in route-4's flow. No try left a clean
database, so the repair stays in the script for a real miss only, its check
fails the stage on a bad result, and the fixes live in the earlier stages.

Why route-2's try rerouted the tile
-----------------------------------

Route-2's try extracted parasitics in the same session as the repair.
Extraction re-encodes every wire in memory (the same fault cost route-3 its
3 nm jogs, see route-3), so the router read a tile of damaged wires and
reported broken connectivity on 8,137 nets. The stage now extracts in a
session of its own, writes SPEF, and the repair session reads that SPEF into
an untouched database.

The three tries
---------------

.. list-table::
   :header-rows: 1

   * - try
     - database
     - repair
     - nets routed again
     - router
   * - 1
     - route-3, 6_4_route
     - 8 slew buffers, 1 hold buffer
     - 18
     - stopped with DRT-1231 on an untouched scan flop's SE pin; once its
       net was routed again, 179 violations after 40 iterations (85 shorts,
       48 end-of-line keep-out, 20 spacing), all in the channel between banks
       6 and 7 at the pair-select cells
   * - 2
     - route-3, 6_4_route
     - the same
     - 456 (every signal net on the touched cells and within 2 um of a new
       one)
     - DRT-1231 on the same pin, then 1,130 violations (499 shorts, 388
       end-of-line keep-out)
   * - 3
     - route-4, 6_4_route
     - 1 hold buffer (func hold +2.2 ps against a 3 ps margin)
     - 7
     - DRT-1231 twice, on SE pins of two other untouched flops (nets net7400
       and net7364); after the third attempt 6 violations (3 shorts, 3
       end-of-line keep-out), each between a rerouted scan-enable net and a
       neighbour on M3

::

   [ERROR DRT-1231] Pin u_grad_out.g_group_write\[0\].g_row\[1\].g_entry\[2\].entry\[15\]_reg/SE does not have access point
   eco: route attempt 1 stopped at ..., its net net7400 is routed again
   [ERROR DRT-1231] Pin u_packer.g_buffer1_row\[1\].g_entry\[5\].entry\[1\]_reg/SE does not have access point
   eco: route attempt 2 stopped at ..., its net net7364 is routed again
   eco: 6 violations after detailed routing
   eco: func mode, 67247 nets checked, 0 without wires
   eco: FAIL the detailed route left 6 violations, see build/dit_tile/6_5_eco_func.drc.rpt

Cause
-----

The detailed router keeps the existing wires but rips up whole worker regions
around a change. A scan-enable net that it rips up there has pins whose access
points the incremental run does not offer (DRT-1231), and once such a net is
routed again among fixed neighbours in the densest part of the tile it cannot
be made clean. Widening the set of rerouted nets (try 2) made it worse. The
incremental route on this tile therefore cannot keep the existing wires.

What the stage does now
-----------------------

- Each mode extracts, repairs and checks in sessions of its own, and no
  session that extracts writes the database.
- The repair runs only for a real miss (negative hold, or a slew or
  capacitance miss). It retries the router up to three times on DRT-1231,
  rerouting the named pin's net each time.
- The check fails the stage on any net with two pins or more and no wires, and
  on any violation that the router leaves. It was seen to fail on try 3.
- The fixes are in the earlier stages: global route keeps 35% of the slew
  limit in reserve (route-4), and the shift mode drops the hold check at the
  AXI read-data D pins, which scan_en at 1 leaves unobserved (route-4).

Not done: the check covers wire presence and the router's own violations, not
a full open-circuit trace; the sign-off tool's routing and lvs checks judge
that.
