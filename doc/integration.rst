Dhahran-DIT integration notes
=============================

Dhahran-DIT (``dit_tile``) is a flat hard block on ASAP7 for 900 MHz at the SS
corner (0.63 V, 100 C). Each compute die carries 64 of them. The block has four
256-bit valid/ready streams on the core clock and an AXI4-Lite slave on a
synchronous half-rate clock. The port list, stream formats and registers are
in the Dhahran-DIT interface document. These notes give what you need to place,
connect and bring up the tile.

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
paired with a new one. An embedding or
gradient source that was not reset may be in mid-sample when streaming resumes.
The tile discards that partial sample as a framing error and realigns on
``_last``, so at most one sample is lost on each input stream.

Power-up sequence
-----------------

Both resets are applied at power-up (step 1 below), so core_reset_seen is 1
and CTRL is 0 afterwards.

#. Start clk and axi_clk, hold rst_n and axi_aresetn low for at least their
   minimum length, and release them.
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

Pins and port budgets
---------------------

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

Pins are on M4 to M7. Every stream port is registered at the boundary. The
budget is the part of the clock
period that your side of the port may use, as input or output delay, in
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
   * - clk, axi_clk, rst_n, axi_aresetn
     -
     - none

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load. Setup
uncertainty is 33 ps and hold uncertainty 8 ps on every clock.

Power
-----

The tile has its own M8 and M9 mesh, and the M9 straps are its supply pins.
You connect the die grid to these straps. M8 and M9 carry no signals inside
the tile.

The static IR drop inside the tile is held to 3% per rail, measured from its
M9 supply pins with 6 mW per 256x128 macro and 5 mW per 64x256 macro at full
activity (53 mW of macro power). This 3% is the tile's share only. The drop in
the die grid down to the tile's pins adds to it, so the die budget must hold
both.

Keep-out
--------

The tile reserves a 20 x 20 um area for the die's thermal and process monitor.
Its lower-left corner is at 30% of the tile width from the west edge and 10 um
above the south edge. The tile places no cells there and has no wires on M1 to
M5 there, power included. Tile wires on M6 and above may cross it. With the
outline fixed at RTL freeze (255.690 x 170.370 um), the keep-out runs from
(76.707, 10.0) to (96.707, 30.0) um in the tile's coordinates.

Scan
----

The tile has full scan in 16 balanced chains. Chain *i* runs from scan_in[*i*]
to scan_out[*i*]. In shift mode you drive test_mode = 1 and scan_en = 1 and
clock the tile on clk at 100 MHz (10 ns). test_mode bypasses the reset
synchronizers and selects clk for the AXI domain. In functional mode both
test_mode and scan_en must be 0. The clock gates take scan_en as their test
enable, and the reset synchronizers are not in the chains. The chain lengths
are known after stitching.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of the tile
   * - LEF
     - abstract for placement and routing
   * - Liberty
     - timing model of the tile
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the functional and shift modes

The Makefile produces these views with ``make handoff`` once the layout is
signed off. They have not been built yet.
