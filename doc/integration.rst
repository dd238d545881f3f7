Dhahran-DIT integration notes
=============================

Dhahran-DIT (``dit_tile``) is a flat hard block on ASAP7 for 900 MHz at the SS
corner (0.63 V, 100 C). Each compute die carries 64 of them. The block has four
256-bit valid/ready streams on the core clock and an AXI4-Lite slave on a
synchronous half-rate clock. The port list, stream formats and registers are
in the Dhahran-DIT interface document. These notes give what you need to place,
connect and bring up the tile. Figures marked route-6 come from the last
complete layout run and its sign-off run, which ended SIGNOFF PASS, so the tile
is signed off in that layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - core_clk
     - clk
     - 1.111 ns (900 MHz)
     - func
   * - axi_clk
     - axi_clk
     - 2.222 ns (450 MHz), waveform {0 1.111}
     - func
   * - scan_clk
     - clk
     - 10 ns (100 MHz)
     - shift

The die's clock unit derives axi_clk from clk by dividing it by two, with every
rising edge of axi_clk aligned to a rising edge of clk. The tile treats the two
clocks as synchronous and has no synchronizer between them, so you must deliver
them aligned at its pins. Skew between them at the pins comes out of the margin
of the paths between the domains.

Inside the tile the AXI clock tree is shorter than the core tree, so the flow
delays it with buffers in front of the test clock mux, and both clocks reach
their registers at about the same time. The insertion delay below is the mean
clock arrival at the registers, measured in route-6's sign-off run. The
port-register skew is the largest distance of a port register's clock from
that mean.

.. list-table:: Insertion delay, route-6, func mode
   :header-rows: 1

   * - corner
     - core_clk
     - axi_clk
     - port-register skew, core_clk
     - port-register skew, axi_clk
   * - SS
     - 428.9 ps
     - 452.6 ps
     - 30.3 ps
     - 1.2 ps
   * - TT
     - 322.1 ps
     - 334.1 ps
     - 25.0 ps
     - 1.1 ps
   * - FF
     - 262.6 ps
     - 263.7 ps
     - 24.7 ps
     - 1.1 ps

In shift mode (test_mode = 1) the tile clocks its AXI domain from clk through
its own test clock mux, and axi_clk is not used. The whole tile then shifts on
scan_clk.

Resets
------

rst_n resets the core domain and axi_aresetn the AXI domain. Both are active
low. You may assert them asynchronously and release them at any time, because
each passes through a two-flop synchronizer in its own domain. The clocks must
run while a reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - rst_n
     - 8 clk cycles
   * - axi_aresetn
     - 8 axi_clk cycles (16 clk cycles)

The minimum lengths cover both synchronizer stages with margin. The
Dhahran-DIT interface document, section Resets, gives the synchronizer timing
and the effect of each reset in full.

Either reset may be asserted alone. An AXI reset returns CTRL to 0, so no new
job starts until software writes CTRL again. A running job completes and the
streams carry on.

A core reset empties the tile and sets STATUS.core_reset_seen (bit 16 at
offset 0x008). While it is set the tile refuses embeddings and drains every
gradient beat without effect. After a core reset, software must:

#. make the gradient source drop the samples that it held before the reset,
#. clear core_reset_seen by writing 0x0001_0000 to STATUS.

CTRL keeps its value through a core reset. Without step 1 a source that was
not reset could return the complete gradient of a lost sample, which would be
paired with a new one. An embedding or gradient source that was not reset may
be in mid-sample when streaming resumes. The tile discards that partial sample
as a framing error and realigns on ``_last``, so at most one sample is lost on
each input stream.

Power-up sequence
-----------------

Both resets are applied at power-up (step 1 below), so core_reset_seen is 1
and CTRL is 0 afterwards.

#. Hold test_mode and scan_en at 0, start clk and axi_clk, hold rst_n and
   axi_aresetn low for at least their minimum length, and release them.
#. Read ID (offset 0x000). It reads 0xD17E_0203 (2 PE columns, PE_ROWS 3).
#. Clear core_reset_seen by writing 0x0001_0000 to STATUS.
#. Write CTRL with keep_features set if the first samples are for training
   (their features are then held for the backward pass), and enable set. The
   value is 0x3 for training and 0x1 for inference.
#. Start the embedding stream.

keep_features is taken per sample, from CTRL at the edge that transfers the
sample's first beat. Write it before the first beat of the samples that it
should apply to. enable is sampled at the start of each job, and the tile
ingests samples while it is 0 but computes nothing.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - embedding in, gradient in
     - 518
   * - east
     - packed out, gradient out
     - 518
   * - north
     - AXI4-Lite, and clk, rst_n, axi_clk, axi_aresetn at the centre
     - 110
   * - south
     - scan_en, test_mode, scan_in[15:0], scan_out[15:0]
     - 34

The pin placer puts the pins of an interface close to the logic behind it
rather than spreading them along the edge, so in route-6 the 518 pins of the
west edge, and those of the east edge, lie within about 39 um around the
middle of the edge. Signal pins are on M4 and M6 on the west and east edges
and on M5 on the north and south edges. M8 and M9 carry power only.

The table below is generated by ``scripts/pin_table.tcl`` from the route-6
database. It gives the span of each port's pin centres along its edge, which
is y on the west and east edges and x on the north and south edges, in the
tile's coordinates with the origin at the lower-left corner of the die
(255.690 x 170.370 um). The abstract LEF of the hand-off views gives the
position of every bit.

.. Generated by scripts/pin_table.tcl from 6_final.odb.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - edge
     - layers
     - from (um)
     - to (um)
   * - grad_in_data
     - input
     - 256
     - west
     - M4, M6
     - 66.012
     - 85.116
   * - grad_in_valid
     - input
     - 1
     - west
     - M6
     - 79.184
     - 79.184
   * - grad_in_ready
     - output
     - 1
     - west
     - M6
     - 81.488
     - 81.488
   * - grad_in_last
     - input
     - 1
     - west
     - M6
     - 84.816
     - 84.816
   * - emb_in_data
     - input
     - 256
     - west
     - M4, M6
     - 85.200
     - 104.508
   * - emb_in_last
     - input
     - 1
     - west
     - M4
     - 104.220
     - 104.220
   * - emb_in_ready
     - output
     - 1
     - west
     - M4
     - 104.316
     - 104.316
   * - emb_in_valid
     - input
     - 1
     - west
     - M4
     - 104.412
     - 104.412
   * - s_axi_rdata
     - output
     - 32
     - north
     - M5
     - 124.188
     - 131.388
   * - s_axi_wdata
     - input
     - 32
     - north
     - M5
     - 124.284
     - 135.324
   * - s_axi_araddr
     - input
     - 12
     - north
     - M5
     - 124.476
     - 135.708
   * - s_axi_awready
     - output
     - 1
     - north
     - M5
     - 124.764
     - 124.764
   * - s_axi_arvalid
     - input
     - 1
     - north
     - M5
     - 124.860
     - 124.860
   * - s_axi_bvalid
     - output
     - 1
     - north
     - M5
     - 125.340
     - 125.340
   * - s_axi_bresp
     - output
     - 2
     - north
     - M5
     - 125.436
     - 129.948
   * - s_axi_awaddr
     - input
     - 12
     - north
     - M5
     - 125.532
     - 135.516
   * - s_axi_arready
     - output
     - 1
     - north
     - M5
     - 125.724
     - 125.724
   * - s_axi_wvalid
     - input
     - 1
     - north
     - M5
     - 126.012
     - 126.012
   * - s_axi_rresp
     - output
     - 2
     - north
     - M5
     - 126.300
     - 131.484
   * - s_axi_bready
     - input
     - 1
     - north
     - M5
     - 127.068
     - 127.068
   * - s_axi_wstrb
     - input
     - 4
     - north
     - M5
     - 127.164
     - 132.828
   * - axi_clk
     - input
     - 1
     - north
     - M5
     - 127.836
     - 127.836
   * - clk
     - input
     - 1
     - north
     - M5
     - 127.932
     - 127.932
   * - rst_n
     - input
     - 1
     - north
     - M5
     - 128.028
     - 128.028
   * - s_axi_rvalid
     - output
     - 1
     - north
     - M5
     - 129.468
     - 129.468
   * - s_axi_awvalid
     - input
     - 1
     - north
     - M5
     - 129.660
     - 129.660
   * - s_axi_wready
     - output
     - 1
     - north
     - M5
     - 129.756
     - 129.756
   * - s_axi_rready
     - input
     - 1
     - north
     - M5
     - 131.004
     - 131.004
   * - axi_aresetn
     - input
     - 1
     - north
     - M5
     - 131.580
     - 131.580
   * - grad_out_data
     - output
     - 256
     - east
     - M4, M6
     - 65.820
     - 85.116
   * - grad_out_valid
     - output
     - 1
     - east
     - M4
     - 65.916
     - 65.916
   * - grad_out_ready
     - input
     - 1
     - east
     - M4
     - 66.012
     - 66.012
   * - grad_out_last
     - output
     - 1
     - east
     - M4
     - 66.108
     - 66.108
   * - pack_out_data
     - output
     - 256
     - east
     - M4, M6
     - 85.200
     - 104.316
   * - pack_out_last
     - output
     - 1
     - east
     - M6
     - 85.456
     - 85.456
   * - pack_out_ready
     - input
     - 1
     - east
     - M6
     - 88.784
     - 88.784
   * - pack_out_valid
     - output
     - 1
     - east
     - M6
     - 91.088
     - 91.088
   * - scan_in
     - input
     - 16
     - south
     - M5
     - 116.796
     - 118.236
   * - scan_out
     - output
     - 16
     - south
     - M5
     - 127.068
     - 128.604
   * - test_mode
     - input
     - 1
     - south
     - M5
     - 127.836
     - 127.836
   * - scan_en
     - input
     - 1
     - south
     - M5
     - 128.700
     - 128.700

Port budgets
------------

Every stream port is registered at the boundary. The budget is the part of the
clock period that your side of the port may use, as input or output delay, in
functional mode. The minimum external delay is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget
   * - embedding in
     - core_clk
     - 445 ps of 1,111 ps
   * - gradient in
     - core_clk
     - 445 ps of 1,111 ps
   * - packed out
     - core_clk
     - 500 ps of 1,111 ps
   * - gradient out
     - core_clk
     - 555 ps of 1,111 ps
   * - AXI4-Lite
     - axi_clk
     - 1,100 ps of 2,222 ps
   * - scan_in, scan_out (idle)
     - core_clk
     - 333 ps of 1,111 ps
   * - clk, axi_clk, rst_n, axi_aresetn, scan_en, test_mode
     -
     - none

scan_en and test_mode are held at 0 in functional mode. rst_n and axi_aresetn
are bounded instead to one core cycle from the pin to the synchronizer. In
shift mode every port other than clk and test_mode has 3,000 ps of the 10 ns
scan_clk period.

A budget counts from the clock as it arrives at the tile's registers, not at
the clk pin. Its reference is the register whose clock arrival is nearest the
mean insertion delay (section Clocks). Your side of the port must therefore be
clocked with the same insertion delay, or the difference comes out of the
budget.

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load. Setup
uncertainty is 33 ps and hold uncertainty 8 ps on every clock. The budgets are
set in constraints/dit_tile.func.sdc and constraints/dit_tile.shift.sdc, with
the drive, load and derates in constraints/dit_tile.boundary.sdc, and the
sign-off holds them against the ``[[timing.port]]`` entries of
signoff/dit_tile.limits.toml and signoff/dit_tile.toml.

Power
-----

The tile has its own M8 and M9 mesh, and the M9 straps are its supply pins.
You connect the die grid to these straps. M8 and M9 carry no signals inside
the tile. The supply pins of route-6 below are generated by
``scripts/pin_table.tcl`` with the signal pins.

.. Generated by scripts/pin_table.tcl from 6_final.odb.

.. list-table::
   :header-rows: 1

   * - supply
     - layers
     - straps
     - width (um)
     - first strap (um)
     - last strap (um)
   * - VSS
     - M9
     - 12
     - 1.600
     - x = 6.480
     - x = 244.080
   * - VDD
     - M9
     - 12
     - 1.600
     - x = 8.880
     - x = 246.480

The static IR drop inside the tile is held to 3% per rail, measured from its
M9 supply pins with 6 mW per 256x128 macro and 5 mW per 64x256 macro at full
activity (53 mW of macro power). This 3% is the tile's share only. The drop in
the die grid down to the tile's pins adds to it, so the die budget must hold
both.

.. list-table:: Power and static IR drop, route-6 sign-off
   :header-rows: 1

   * - item
     - figure
   * - power on the workload run, func mode, TT
     - 78.53 mW (estimate)
   * - of which the macros
     - 55.57 mW (estimate)
   * - of which the clock network, registers and logic
     - 9.01 mW, 8.06 mW and 5.90 mW
   * - static IR drop on VDD
     - 1.77%, 12.37 mV (estimate)
   * - static IR drop on VSS
     - 1.02%, 7.17 mV (estimate)

The SRAMs' power is only what their Liberty and the limits state, so the power
and the IR drop are estimates. The activity comes from a run without cell
delays, which leaves glitch power out. The drop is computed with ideal
supplies at the 12 pin shapes of each net.

Keep-out
--------

The tile reserves a 20 x 20 um area for the die's thermal and process monitor.
Its lower-left corner is at 30% of the tile width from the west edge and 10 um
above the south edge. With the outline fixed at RTL freeze
(255.690 x 170.370 um), the keep-out runs from (76.707, 10.000) to
(96.707, 30.000) um in the tile's coordinates.

The keep-out is a hard placement blockage and an obstruction on M1 to M5, so
the tile places no cells there and has no wires on M1 to M5 there, power
included. Tile wires on M6 and above may cross it. In route-6 the VDD and VSS
straps cross it on M6 to M9 (four M6 straps and one strap each on M7, M8 and
M9 for each net).

From release 2.2 the keep-out is open to the south edge. A channel of the
keep-out's width, from (76.707, 0.000) to (96.707, 10.000) um, holds no cells
and no tile wires on M1 to M5, power included, so you route the monitor's
wires into the keep-out on M1 to M5 from outside the tile's south edge. No
pin of the tile lies in the channel (the scan pins on the south edge start at
x = 116.7 um). The abstract leaves the keep-out and the channel open on M1 to
M5 as one rectangle, from (76.707, 0.000) to (96.707, 30.000) um, and its
check fails a view that obstructs any part of it. M6 and M7 stay covered over
the whole tile, the keep-out included, because the tile's straps and wires
cross it there, and M8 and M9 carry power only. In releases 1.0 to 2.1 the
south strip holds cells and wires, so no monitor wire can reach the keep-out
from the abstract.

Scan
----

The tile has full scan in 16 balanced chains. Chain *i* runs from scan_in[*i*]
to scan_out[*i*]. In shift mode you drive test_mode = 1 and scan_en = 1 and
clock the tile on clk at 100 MHz (10 ns). test_mode bypasses the reset
synchronizers and selects clk for the AXI domain. In functional mode both
test_mode and scan_en must be 0. The clock gates take scan_en as their test
enable, and the reset synchronizers are not in the chains.

.. list-table:: Scan chains, route-6
   :header-rows: 1

   * - chains
     - ports
     - flops per chain
   * - 0 to 10
     - scan_in[0] to scan_in[10], scan_out[0] to scan_out[10]
     - 1,150
   * - 11 to 15
     - scan_in[11] to scan_in[15], scan_out[11] to scan_out[15]
     - 1,149

The chains hold 18,395 flops, and the four flops of the reset synchronizers
are left out. A full load takes 1,150 scan_clk cycles (11.5 us). Each flop
shifts from its QN output into the scan input of the next, so every stage
inverts the data. A chain of 1,150 flops therefore returns its input as
shifted in, and a chain of 1,149 returns it inverted.

The flow stitches the chains after placement and orders them again by clock
leaf once the clock tree is built. It writes each chain's length, first flop
and last flop to scan_chains.txt beside the final database. In route-6 the
project's scan shift simulation of the final netlist flushed all 16 chains.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into
build/dit_tile/views/, and ``make signoff`` builds them before the sign-off
run. The views are built, not committed, so each one always comes from the
layout beside it. ``make check-views`` loads each view back after the sign-off
run: the LEF and the Liberty models with a wrapper netlist in OpenROAD and
OpenSTA, and the netlist, SPEF and handed-off SDC in a timing run per mode and
corner, which must take the sign-off run's reference registers and agree with
its slack within 1 ps.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of the tile
   * - LEF
     - abstract for placement and routing
   * - Liberty
     - timing model of the func mode, one file each for SS, TT and FF
   * - netlist
     - final Verilog netlist, with and without supply pins
   * - SPEF
     - extracted parasitics, one file per corner
   * - SDC
     - constraints of the func and shift modes, one plain file per mode and
       corner that loads without the sign-off tool's helper; the port budgets
       keep their reference register (``-reference_pin``), because a resolved
       number loses the common clock path credit of 54 to 60 ps on port paths

The final netlist may hold a few RVT cells: the ECO stage mends the last hold
misses by swapping cells on the failing paths to their RVT twins, which have
the same footprint and pins. In route-6, 2 of the 65,273 logic cells are RVT
and 32 are SLVT (0.05%). Load the RVT Liberty and LEF of the kit with the LVT
and SLVT ones.

To time the shift mode in OpenSTA, read the kit's sequential Liberty without
the condition ``(ENA) + (!ENA * SE)`` on the clock gates' clock arcs. With
scan_en held at 1 by the shift SDC, OpenSTA passes no clock edge through a
gate under that condition and leaves every register behind it untimed, which
reads hold up to 14 ps better than it is. ``make check-views`` reads such
copies (scripts/check_views_timing.tcl), as the sign-off timing does.

The register whose clock arrives nearest the mean differs from corner to
corner, so each SDC names the reference register that the sign-off timing
takes at its own corner (dit_tile_func_SS.sdc at SS, for example). Time every
corner with its own file. This closes the gap of a single SDC for all corners,
which counted the budget of s_axi_wdata[0] at SS from a clock 8.5 ps later
than sign-off and read its input hold 8.5 ps better. On the route-6 build
every port delay of the views counts from the same register as in sign-off,
and the worst setup and hold slacks of the views equal sign-off's in both
modes at SS, TT and FF, to the 0.001 ps that both record.

Hold inside the tile is the smallest margin that the views carry: the worst
func hold at FF is +3.7 ps in route-6. Time the tile's internal paths again in
the die's flat timing, with its netlist and SPEF, before the die's clock tree
is taken as final.

The figures of these notes come from route-6, whose sign-off run ended
SIGNOFF PASS, so the views of that layout may be handed off. The views of a
layout that is not signed off are for planning only.

Release 2.0, the 1 GHz speed grade
----------------------------------

Release 2.0 is the same tile for the die's faster bin: 1.0 GHz at the SS
corner. It is a drop-in for releases 1.0 and 1.1. The outline, the top cell
name (dit_tile), the ports, the pin shapes and their order, the macros, the
function, the register map and the cycles per sample are theirs, and VERSION
still reads 0x0101, since it gives the register map's revision. What changes
for you is the clock, the port budgets and the clock insertion delay.

.. list-table:: Clocks and port budgets, release 2.0
   :header-rows: 1

   * - item
     - release 2.0
     - release 1.0 and 1.1
   * - core_clk (clk)
     - 1.000 ns
     - 1.111 ns
   * - axi_clk, divided by two, aligned
     - 2.000 ns, waveform {0 1.0}
     - 2.222 ns
   * - embedding in, gradient in
     - 400 ps
     - 445 ps
   * - packed out
     - 450 ps
     - 500 ps
   * - gradient out
     - 500 ps
     - 555 ps
   * - AXI4-Lite
     - 990 ps
     - 1,100 ps
   * - scan_in, scan_out (idle in func)
     - 300 ps
     - 333 ps

Each budget keeps its fraction of the period. Uncertainty stays at 33 ps for
setup and 8 ps for hold, and shift mode keeps scan_clk at 10 ns with 3,000 ps
on every port. The SDC is release2/dit_tile.func.sdc, installed as
constraints/dit_tile.func.sdc in build/dit_tile_1g. The shift SDC and the
boundary file are release 1.0's.

The die balances its tree to the tile's insertion delay, so take 2.0's
figures below for the faster bin. They are the mean clock arrival at the
registers at SS from sign-off, and the port-register skew is the largest
distance of a port register's clock from that mean.

.. list-table:: Insertion delay at SS, func mode
   :header-rows: 1

   * - release
     - core_clk
     - axi_clk
     - port-register skew
   * - 1.0 (route-6)
     - 428.9 ps
     - 452.6 ps
     - 30.3 ps
   * - 2.0 (speed-3; speed-4 equal)
     - 423.2 ps
     - 426.5 ps
     - 33.7 ps

Both output streams behave at the port exactly as before. Inside, each ready
port now loads five flops beside its pins, and the output data comes from a
two-entry stage through a mux after its registers.

For the static drop, each feature bank is taken at 6.7 mW and the gradient
matrix at 5.6 mW at full activity at 1 GHz.

Spare cells and revision
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries 65 clusters of spare cells on a 24 x 21.6 um grid over
the standard-cell area, for metal-only changes. Each cluster holds a TIELO
that ties every spare input, a spare TIEHI, INVx1, INVx2, BUFx2, NAND2x1,
NOR2x1, AOI21x1, AOI22x1, AO22x1 (with an inverter a 2:1 mux, since the kit
has no MUX2 cell) and a non-scan DFFHQNx1 on the core clock with D tied low.
Their names begin with ``spare_``, the outputs are open, and the combinational
cells and tie cells are dont_touch. The spare flops stay outside the scan
chains.

VERSION's major and minor bits each come from a tie cell of their own,
``u_regs.u_version_ties.u_major_bit<n>_tiehi`` or ``_tielo`` and the same for
minor. A metal-only change sets a new revision by moving a bit's load to a
tie cell of the other value, for example a spare TIEHI or TIELO nearby.

Release 2.1, the counter freeze
-------------------------------

Release 2.1 is a metal-only change of release 2.0: its cells, spares, tie
cells and fill are release 2.0's, in the same places, and only wires and vias
on M1 to M5 differ, so that you can take its masks from V5 up and its base
layers from release 2.0. Its pins, pin order, outline and ports are release
2.0's. Release 2.1 is not signed off at 1 GHz (see the README), so treat its
figures as those of a trial.

The freeze flop (``spare_c35_10_DFFHQNx1_ASAP7_75t_L``) is clocked from the
AXI leaf ``clknet_2_2__leaf_axi_clock``, which now has 17 sinks and runs at
three times the minimum width on M4 and M5. At SS its earliest arrival rose
from 453.3 to 456.7 ps and its latest, now at the freeze flop, from 454.8 to
472.5 ps (runs/freeze-2). The flop sits in scan chain 15, which
now holds 1,155 flops; the other chains hold 1,154.

Spares used by release 2.1, by cluster:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - function
   * - c35
     - DFFHQNx1, INVx2, BUFx2, AO22x1, NOR2x1, INVx1, AOI21x1
     - freeze flop, its fan-out and chain buffer, two counter gates, read
       select
   * - c34, c36, c24
     - AO22x1, NOR2x1, INVx2 each
     - two counter gates each
   * - c13
     - AO22x1, INVx1, AOI22x1, NOR2x1, INVx2, BUFx2
     - scan mux, next state, s_axi_wdata[2]'s port buffer
   * - c23, c25
     - NOR2x1, AO22x1 each
     - CTRL read term into s_axi_rdata[2]

Spares left, of 65 clusters: 64 DFFHQNx1, 63 INVx1, 60 INVx2, 63 BUFx2, 65
NAND2x1, 58 NOR2x1, 64 AOI21x1, 64 AOI22x1, 58 AO22x1 and 65 TIEHIx1, with
every TIELO still tying its cluster. None of the 65 clusters lies in the
channel between the fourth and fifth bank columns (x 114.0 to 141.7 um above
85.2 um), which holds the AXI block and the counters; the nearest clusters to
that logic are c35, c34 and c36, 70 um below it. A later change to the AXI
block or the counters meets the same distance.

Release 2.2, the gradient-output mend
-------------------------------------

Release 2.2 is the tile to take for both bins. It is a new layout at 1 GHz of
release 2.1's function with the gradient-output mend, and VERSION reads
0x0000_0103. It is a drop-in for releases 1.0 to 2.1: the outline, top cell,
ports, pin shapes and order and macros are release 1.0's. Its clocks, port
budgets and SDC are release 2.0's, except that the shift SDC keeps the hold
checks at the read-data D pins, and a tile signed off at 1 GHz meets the
900 MHz bin's budgets too, since each budget is the same fraction of a longer
period. Its masks are new, so none of release 2.0's or 2.1's layers carry
over.

The die balances its tree to these figures from mend-1's sign-off run, the
mean clock arrival at the registers at SS:

.. list-table:: Insertion delay at SS, func mode, release 2.2
   :header-rows: 1

   * - clock
     - mean arrival
     - port-register skew
   * - core_clk
     - 395.0 ps
     - 30.9 ps
   * - axi_clk
     - 404.9 ps
     - 0.8 ps

The keep-out is open to the south edge (section Keep-out), so you route the
monitor's wires in on M1 to M5 through the channel from (76.707, 0.000) to
(96.707, 10.000) um. Scan has 16 chains, 3 of 1,155 flops and 13 of 1,154.
The tile carries release 2.0's 65 clusters of spare cells, placed again by
the same grid in the new layout, and VERSION's bits keep a tie cell each.
