eco-3: release 1.1 as a functional ECO on release 1.0's database
================================================================

Release 1.1 adds PACK_STALL_CYCLES, GRAD_STALL_CYCLES and VERSION (plan
section "Release 1.1: per-stream stall counters, as a functional ECO") as a
patch on release 1.0's final database. This run built the patch stages of
eco/eco.mk on route-6's build and routed the patch. The patch stages work,
and the patch routes with 0 violations once the release route's broken wires
are joined. Timing of the new logic is not closed (setup -222.1 ps, hold
-35.3 ps in func mode at the ECO's first extraction), so release 1.1 has no
final database and is not signed off.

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

eco/patch.tcl, on route-6's 6_final.odb with its 474,698 fill cells removed:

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
   * - fan-out buffer on a base net, and repair buffers on new nets
     - 1 and 7
   * - base cells moved or removed
     - 0 (sign-off frozen: placement, pins, pin_order and outline pass)
   * - largest legalization move of a new cell
     - 12.9 um (the six cells at the STALL_CYCLES term)
   * - clock leaves that took new flops, sinks before and after
     - 7 leaves, e.g. clknet_leaf_136_clk_regs 3 to 20, clknet_leaf_142_clk_regs 9 to 20
   * - scan chains
     - 13 of 1,154 flops and 3 of 1,153, 45 scan pins rewired
   * - nets to route
     - 552, of which 129 base nets with wires

``signoff run --only lock,frozen,goals`` on the patched database passed lock,
placement, pins, pin_order, outline and, with the 66 new flops under
[frozen] except, the clock tree; the goals read cells_added 415,
cells_removed 0, cells_moved 0 and nets_rerouted 133 before the buffers were
added.

The first route of the patch showed the slew of the copied logic: after
extraction, func mode read setup -278.7 ps, hold -41.2 ps and 42 slew misses,
the worst 472 ps on the inputs of the read terms, whose decode nets drove up
to 32 gates, and 370 ps on a scan hop. The patch step now feeds a base net's
new loads through one buffer, repairs slew on the nets among new cells alone,
and splices new flops in at the anchor's QN ahead of the buffers of its old
hop.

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
this patch. The likely cause, not confirmed, is that the router treats the
held nets' special shapes as fixed obstacles without the end-of-line and
corner rules of regular wires, which apply again once the wires are copied
back. The same rule check also finds 413 markers among untouched base nets
that sign-off's DRC passed in route-6, so its markers are not a sign-off
verdict either; sign-off's drc and routing checks are.

Route of the patch with the breaks joined
-----------------------------------------

eco/route.tcl joins, on every net of the patched database, two collinear
two-point segments of one layer that meet on a worker boundary, which keeps
every shape where it is: 43 breaks on 39 nets. A global route and a detailed
route of the tile then route the nets without wires among the existing ones::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 3 violations.
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.

No DRT-1231 was raised, and the route took about 11 minutes on 8 threads. It
was run by hand on the patched database with the script's first version,
which differs from eco/route.tcl only in its messages and in the final check
that fails the stage on a violation. How
many untouched nets the router changed on the way was not counted before the
session ended; sign-off's nets_rerouted gives it once release 1.1 reaches
sign-off.

Timing after the route
----------------------

Release 1.0's repair stage (flow/eco.tcl), run in the ECO's build folder,
extracted the routed patch and read, in func mode at SS::

   eco: func mode, setup -222.1 ps, hold -35.3 ps, 6 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - miss
     - path
     - cause
   * - setup -222.1 ps
     - u_counters.count_event[7]_reg to counter_values[255]_reg, through the
       16-stage carry chain of the copied incrementer
     - the event flop stands at the STALL_CYCLES term, far from the counter
       cells, and its QN drives 24.4 fF at a 238 ps slew, so the clock to
       output takes 167 ps; the chain then takes about 1,070 ps
   * - hold -30.5 and -4.7 ps
     - pack_out_ready and grad_out_ready to the event flops' D pins
     - the stall gates read the nets behind the input buffers, as E3 asks,
       and the short path to the new flops has no delay cell
   * - hold -1.4 ps
     - a scan hop into u_operand_steer chunk[73]_reg/SI
     - a hop that the cut points moved
   * - slew 320.4 to 324.1 ps on 6 pins
     - the counters' copied carry gates and one scan input
     - within 1.3% of the 320 ps limit

The repair stage swaps cells for hold and otherwise inserts buffers and
reroutes in place, and it repairs no setup. The next step is in the patch:
time the new logic before routing, with the event flops beside the counters
and their gates at the STALL_CYCLES term, repair setup and hold on the nets
among new cells, and route again.

What stays open
---------------

- Timing of the new logic (setup -222.1 ps, hold -35.3 ps), and with it the
  ECO's repair, fill, GDS, views, own checks and sign-off (dit_tile_eco).
- Holding every untouched net exactly: the held-net route did not converge,
  and the route with the breaks joined lets the router touch other nets.
- The plan's fallback, release 1.1 built by the full flow from the patched
  RTL, was not run.
- The ECO stage's hold-buffer fallback of release 1.0 still reroutes in
  place. It was not switched to the held-net route, because that method did
  not close a route of this size, and release 1.0's scripts stay frozen.
  Joining the breaks, as eco/route.tcl does, is the likely fix for it too,
  and was not tried there.
