eco-3: release 1.1 as a functional ECO on release 1.0's database
================================================================

Release 1.1 adds PACK_STALL_CYCLES, GRAD_STALL_CYCLES and VERSION (plan
section "Release 1.1: per-stream stall counters, as a functional ECO") as a
patch on release 1.0's final database. This run built the patch stages of
eco/eco.mk on route-6's build and routed the patch. The patch stages work,
and the patch routes with 0 violations once the release route's broken wires
are joined. Timing of the new logic is not closed (setup -19.8 ps, hold
-1.1 ps in func mode at SS on the last form of the patch), so release 1.1 has
no final database and is not signed off.

.. image:: eco-3.png

The routed patch (build/dit_tile_eco/6_4_route.odb, final form): the new
cells are drawn in magenta, among the counters and the AXI registers north of
the array, between the bank columns.

The base
--------

``make gds`` on a clean clone of 0012b03, whose flow, constraints and RTL
equal those of route-6 (5a7a98b), rebuilt release 1.0 in 70 minutes.
1_synth.v, 6_final.v, 6_final.def and scan_chains.txt are byte for byte
route-6's, so the base has route-6's cells, wires and slack. The GDS files
differ in their bytes and were not compared further.

Changed registers
-----------------

``make eco-cones`` reads both synthesized netlists with the cells' functions,
flattens them, keeps only the register states and the ports as names and
proves each register's next state in one step (eco/cones.tcl, 162 s). The
three numbered memory read registers are paired in the order of their numbers.
Release 1.0 against itself proves every point. Release 1.1 against 1.0:

.. list-table::
   :header-rows: 1

   * - registers
     - count
   * - new: counter_values[224] to [287] (PACK and GRAD), u_counters.count_event[7] and [8]
     - 66
   * - changed: s_axi_rdata[0] to [31], s_axi_rresp[1], s_axi_bresp[1]
     - 34
   * - proven equal to release 1.0
     - 18,399 less the 34

The response registers are among the changed ones, as review finding E1
expects, and ``make eco-patch-fails`` shows the patch step refusing a changed
register that its terms do not cover.

The patch
---------

eco/patch.tcl, on route-6's 6_final.odb with its 474,698 fill cells removed,
in its final form:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - new flops, as SDFHx1 scan flops
     - 66
   * - copied cone cells of the new registers (eco/extract_cones.py)
     - 194
   * - read and response term cells (eco/patch_terms.sv, synthesized)
     - 121
   * - OR and AND gates ahead of the 34 changed D pins
     - 34
   * - fan-out buffer on a base net, and slew and setup repair on new nets
     - 1, and 29 (buffers, with 4 cells resized)
   * - cells added in all, against the goal of 450
     - 445
   * - base cells moved or removed
     - 0
   * - largest legalization move of a new cell
     - 17.4 um
   * - clock leaves that took new flops, sinks before and after
     - 10 leaves, from 3 to 17 on clknet_leaf_136_clk_regs and up to 20 on three others
   * - scan chains
     - 13 of 1,154 flops and 3 of 1,153, 45 scan pins rewired
   * - nets to route
     - 582, of which 137 base nets with wires

``signoff run --only lock,frozen,goals`` on the patched database passed lock,
placement, pins, pin_order, outline and, with the 66 new flops under
[frozen] except, the clock tree; the goals read cells_added 415,
cells_removed 0, cells_moved 0 and nets_rerouted 133 before the buffers were
added.

The patch went through three forms, each judged on its extracted route:

.. list-table::
   :header-rows: 1

   * - form
     - func setup (SS)
     - func hold
     - slew misses
     - change that followed
   * - first: no repair, every new cell at the mean of the pins it reaches
     - -278.7 ps
     - -41.2 ps
     - 42, up to 472 ps
     - a buffer for a base net's new loads, slew repair on nets among new
       cells, new flops spliced at the anchor's QN ahead of its hop buffers
   * - second: event flops and their gates at the STALL_CYCLES term
     - -222.1 ps
     - -35.3 ps
     - 6, up to 324 ps
     - only the gates at the term, wide nets such as the core reset left out
       of the placement mean, setup repair on nets among new cells
   * - third: the second with the event flops beside the counters
     - -86.8 ps
     - -1.1 ps
     - not counted
     - setup repair on nets among new cells
   * - final: the third with setup repair (8 buffers, 4 cells resized)
     - -19.8 ps
     - -1.1 ps
     - not counted
     - open

The first form's slews came from the read terms' decode nets, which drove up
to 32 gates unbuffered, and from a scan hop. In the second, the core reset's
thousands of pins pulled the copied counters toward the die's middle, so the
event flop's QN drove 24.4 fF at a 238 ps slew. In the third and the final form,
the worst path is a copied counter's 16-gate carry chain (final form:
counter_values[259]_reg to counter_values[286]_reg, -19.8 ps, and -18.8 ps
into counter_values[255]_reg), and the worst hold a scan hop into
u_operand_steer chunk[73]_reg/SI that the cut points moved (-1.1 ps). The
axi_clk paths through the read terms meet setup with 435 ps and hold with
17 ps to spare.

DRT-1231
--------

Every earlier try (runs/eco-1) stopped with DRT-1231 on the SE pin of an
untouched scan flop. The cause was found on route-6's 6_4_route.odb, and a
detailed route of that database with no change at all stops the same way::

   [ERROR DRT-1231] Pin u_packer.g_buffer1_row\[1\].g_entry\[5\].entry\[1\]_reg/SE does not have access point

The release route leaves wires broken at the boundaries of its 0th-iteration
workers (every 7 GCells, 3,990 nm from the die origin). Where such a break
lies on the 1 um M2 bar of an SDFHx1 SE pin a few nm short of the pin's access
point, the rerun's 0th iteration, on the same worker grid, gives the wire end
to the worker beyond the boundary. That worker adds the pin to the net's
terminals, finds no access point inside its box and stops. On route-6's
database 14 wire ends lie on such a boundary and on a pin of their net, four
of them on SE pins with the access point 3 to 9 nm beyond (net7187, net7207,
net7364, net7401). Route-4's two such pins are the two that eco-1's third try
named. Destroying the named net only moves the stop to the next such pin.
Joining the two segments at each break, which leaves every shape where it is,
let the 0th iteration of the unchanged tile finish with 0 violations. Pin
access, the unique-instance classes, guides, neighbours and fill play no
part: the rerun computes the same 6,982 access points as the release route.

A second trap: drt::check_drc keeps the design that it read, and a later
detailed_route in the same session routes that design. flow/eco_route.tcl
therefore checked and routed in sessions of its own.

Routing the patch with the rest held
------------------------------------

The held-net route (flow/eco_route.tcl of commit f973771, removed since)
held every unlisted net as special wires in a scratch
session, so that no worker takes it up and no break reaches a worker's net
list, routed the listed nets globally and in detail, copied their wires into
an untouched copy of the input and checked that no other net's wiring
changed. On a test case of 66 flops, their gates and 10 hold buffers (98 nets, then 136
with the held nets that a rule check named) it routed with 0 violations, and
only the listed nets changed.

On the patch itself it did not close. Its wrapper added to the list each
held net that a failing attempt named:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets listed
     - result
   * - 1
     - 544
     - 12 rule markers on cells of listed nets before routing, 8 held nets named
   * - 2
     - 552
     - 1 router violation left after 40 iterations (a short on M2), 1 held net named
   * - 3
     - 553
     - 1 router violation left, 1 held net named
   * - 4
     - 554
     - 0 router violations, but the rule check of the copied wires found 49
       markers (corner spacing and end-of-line) between routed nets and 42 held ones
   * - 5
     - 596
     - 0 router violations, 61 markers with 53 held nets

The markers grow as nets are released, so the method does not converge on
this patch. The cause was found on the test case afterwards: with the held
nets as special wires, neither the router nor its rule check sees corner
spacing against them. Held as routing obstructions instead, the test case went
from 20 markers to 1, and its 136 nets then routed with 0 violations and 0
markers, and passed sign-off's routing check (0 opens among 67,238 nets). That
version was not finished on the patch itself: on the 574 nets of the final
patch its rule check before routing named 58 held nets under new cells, and
the session ended before they were routed. The rule check also reports
markers on one net alone and between two untouched nets, which sign-off's DRC
passed in route-6, so it sets those aside.

Route of the patch with the breaks joined
-----------------------------------------

eco/route.tcl joins, on every net of the patched database, two collinear
two-point segments of one layer that meet on a worker boundary, which keeps
every shape where it is: 43 breaks on 39 nets. A global route and a detailed
route of the tile then route the nets without wires among the existing ones.
On the second form of the patch the 0th iteration ended with 0 violations.
The third and the final form were routed by ``make eco-route`` itself, in 989
and 969 s; the final one::

   eco_route: 43 breaks joined on 39 nets
   [INFO DRT-0199]   Number of violations = 1281.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: 0 violations after detailed routing

No DRT-1231 was raised. How many untouched nets the router changed on the way
was not counted; sign-off's nets_rerouted gives it once release 1.1 reaches
sign-off.

Timing after the route
----------------------

The figures in the table above come from release 1.0's own extraction
(flow/extract.tcl, through flow/eco.tcl's extract step in the ECO's build
folder) and OpenSTA at SS in func mode, with the patched database as the ECO
stage reads it, before that stage's repair.

Release 1.0's repair stage swaps cells for hold and otherwise inserts buffers
and reroutes in place, and it repairs no setup, so the setup of the new logic
must be met in the patch itself.

What stays open
---------------

- Timing of the new logic (setup -19.8 ps on the copied counters' carry
  chains, hold -1.1 ps on a moved scan hop), and with it the ECO's repair, fill,
  GDS, views, own checks and sign-off (dit_tile_eco).
- Holding every untouched net exactly: the held-net route did not converge
  on the patch, and the route with the breaks joined lets the router touch
  other nets.
- The plan's fallback, release 1.1 built by the full flow from the patched
  RTL, was not run.
- The ECO stage's hold-buffer fallback of release 1.0 still reroutes in
  place. It was not switched to another method, because neither has yet
  closed this patch, and release 1.0's scripts stay frozen. Joining the
  breaks, as eco/route.tcl does, is the likely fix for it too, and was not
  tried there.
