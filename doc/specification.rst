Dhahran-DIT specification
=========================

Design
------

Dhahran-DIT (``dit_tile``) is the pairwise dot-interaction tile of the
recommendation training accelerator. Each compute die carries 64 of them. The
tile is built flat as one level on ASAP7 for 900 MHz at the SS corner (0.63 V,
100 C). It holds nine SRAM macros, and run route-6 placed it at 64,330
instances against about 50,000 planned (section Floorplan gives them by unit).
Being flat, it has no partitions inside it: every path of the tile, port to
register included, is timed on the one flat netlist with its own extracted
parasitics. No block boundary with an abstracted timing view exists inside the
tile, so no flat timing across a hierarchy is needed at this level. Chip
integration times the tile from its hand-off views.

A sample is 32 feature vectors of 128 BF16 elements (65,536 bits), and feature
0 is the dense output of the bottom MLP. The tile stores four samples at a
time, so that the backward pass can reuse the features without a second
transfer.

In the forward pass the tile takes a sample on the embedding stream, forms the
dot products of every pair of distinct features, and sends feature 0 followed
by the 496 upper-triangle products rounded to BF16. In the backward pass it
takes the gradient of that packed vector, mirrors the triangle into a symmetric
32 x 32 matrix S, and computes the embedding gradient E = S X from the stored
features X, with the dense gradient added into row 0. E leaves on a fourth
stream. Every product of two BF16 operands is exact in FP32, and the products
are accumulated in FP32 in a fixed order.

The stream formats, numerics, registers and reset behaviour are defined in the
Dhahran-DIT interface document. This document gives how the tile is built and
why.

Units
-----

Each unit is one module in its own file. The processing element is built
first, because its accumulator loop decides whether 1.111 ns holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - module
     - function
   * - dit_tile
     - top level and port registers
   * - dit_pe, dit_bf16_mul, dit_fp32_add
     - processing element, BF16 multiplier, two-stage FP32 adder
   * - dit_pe_array
     - PE_ROWS x 2 array and its drain chain
   * - dit_operand_steer
     - read select, read register, lane buffers, array edge registers
   * - dit_bank_pair
     - two bank wrappers with their address, write data and pair select
   * - dit_sequencer
     - slot ring, job selection, block loops, addresses
   * - dit_ingest
     - embedding stream into the banks
   * - dit_packer, dit_bf16_round
     - rounding, band buffer, feature-0 re-read, packed output funnel
   * - dit_grad_unpack
     - dense buffer, band buffer, gradient matrix writes
   * - dit_grad_out
     - 3 x 16 reorder groups and gradient output stream
   * - dit_axil_slave, dit_regs, dit_counters
     - AXI4-Lite slave, registers, counters and status
   * - dit_stream_skid
     - two-entry boundary skid buffer
   * - dit_sram_256x128, dit_sram_64x256, dit_clock_gate, dit_clock_mux,
       dit_reset_sync
     - wrappers of the macros, clock gates, test clock mux and reset
       synchronizers

Operand pipeline
----------------

Slot *s* uses banks 2\ *s* and 2\ *s*\ +1. Embedding beat *b* is written to
address *b* of both banks in the same cycle, lanes 0 to 7 to bank 2\ *s* and
lanes 8 to 15 to bank 2\ *s*\ +1. A bank read therefore returns one 128-bit
chunk, eight elements of one feature.

The path from the bank address to the array has exactly four register stages.
No stage may be added, because the cycle counts rest on this latency.

.. list-table::
   :header-rows: 1
   :widths: 8 35 57

   * - edge
     - register
     - logic in the cycle before it
   * - 0
     - bank address register, per bank at its channel
     - the sequencer issues address, ce and the clock-gate enable
   * - 1
     - inside the macro
     - macro access
   * - 2
     - read register, 128 bits, one for the tile
     - macro output, pair select (2:1 at each pair's channel), sample select
       (4:1) and their wire
   * - 3
     - steering lane buffers
     - the word is routed to the lane of its feature (forward) or element
       block (backward)
   * - 4
     - array edge registers
     - one BF16 element per row lane and per column lane

The eight macros present 1,024 read bits. The pair select reduces them to four
128-bit buses at the channels, and the sample select picks one at the centre
of the bank row. In the forward pass each of the seven lanes (three row and
four column features) reads one chunk every 16 cycles, all from the same bank,
so the read port is less than half used. The read slot of a row lane without
a feature stays empty.

In the backward pass one chunk of feature *j* is read every step for the column
operands. The gradient matrix supplies the row operands, and one of its words
holds four rows of S for four steps. The rows of a row block can lie in two
such words (row block 1 holds features 3 to 5), and the sequencer then reads
two words every four steps instead of one. The word that holds the later rows
is read one cycle ahead of the other, in phase B of the step before or in the
last cycle of the previous block. The matrix read port has room for both
reads, because the unpacker holds its write in every cycle with a read.

Compute array
-------------

The array has PE_ROWS x 2 processing elements, with PE_ROWS = 3. Row operands
enter at the west edge and move east one PE a cycle. Column operands enter at
the north edge and move south. Each PE multiplies two BF16 operands exactly
into FP32 and adds the product into an FP32 accumulator. The adder is a
two-stage pipeline, so each PE works on two outputs in alternate cycles
(phases A and B of a step). The loop then closes in two cycles and the result
is exactly the sequential FP32 sum. An output block is 3 x 4, three rows
against four columns with two columns per PE column.

The features are taken three at a time in 11 row blocks. Row block *R* holds
rows(*R*) = min(3, 32 - 3\ *R*) features, 3\ *R* to 3\ *R* + rows(*R*) - 1, so
the last row block holds features 30 and 31 only. A PE row *i* >= rows(*R*) is
idle in that block. Its row operand is 0 (0x0000), its accumulate enable is
low, and the consumers ignore its drain results.

After the last step of a block each PE moves its two results into a drain
register and starts the next block in the next cycle. Results leave on a drain
chain at one per cycle, so the 12 results of a block need 12 cycles against the
64 or more that a block lasts. The array drains all 12 in every block, idle
rows included.

In the forward pass block (*R*, *C*) computes D[3\ *R*\ +\ *i*][4\ *C*\ +\ *j*]
over 128 element steps, with X[3\ *R*\ +\ *i*][*e*] as row operand and
X[4\ *C*\ +\ *j*][*e*] as column operand.

In the backward pass block (*R*, *Q*) computes E[3\ *R*\ +\ *i*][4\ *Q*\ +\ *j*]
over 32 steps *j'*, with S[3\ *R*\ +\ *i*][*j'*] as row operand and
X[*j'*][4\ *Q*\ +\ *j*] as column operand. Blocks of row block 0 have one more
step in front, the dense step, with 1.0 as the row operand of row 0 and g0 as
the column operand. An accumulate enable travels with the row operand and is
low for rows 1 and 2 in that step, so they keep their sums. Otherwise a dense
gradient of infinity times their row operand of 0 would make them NaN.

Output and gradient units
-------------------------

**Packer.** The packed output of a sample is the 8 beats of feature 0, read
again from the banks, followed by 31 beats of the triangle. The blocks of row
block *R* fill a band buffer of 3 rows x 32 entries (1,536 bits). Once they
are complete, the entries of rows 3\ *R* to 3\ *R* + rows(*R*) - 1 above the
diagonal are sent in packed order. Two band buffers alternate, and the first
keeps 4 rows (2,048 bits) because it also holds the 128 elements of feature 0
ahead of row block 0. The funnel that turns a band into beats is the wide
select of the packer and may be pipelined freely.

**Gradient unpacker.** The first 8 beats of a gradient go to the dense buffer
(2,048 bits). The remaining entries arrive band by band, where band *r* is
packed rows 4\ *r* to 4\ *r*\ +3. Each complete band is written to the gradient
matrix ``u_gmat`` as its 4 x 4 sub-blocks and their transposes, with zeros on
the diagonal, so every word is written once. Word 8\ *r*\ +\ *c* holds
sub-block (*r*, *c*) of S, entry (*i*, *j*) at bits 16(4\ *i*\ +\ *j*)+15 :
16(4\ *i*\ +\ *j*). Band *r* takes 15 - 2\ *r* words (8 - *r* sub-blocks and
7 - *r* transposes), 64 words in all.

Row block *R* of the backward pass needs only the bands that hold its rows,
bands 0 to floor((3\ *R* + rows(*R*) - 1) / 4), so compute starts after band 0
and the later bands are unpacked while it runs. The unpacker takes
the next sample's dense beats once the running job has finished row block 0,
and its band 0 once the current band 7 is written. It writes ``u_gmat`` for the
next sample only after the running job's last read of it, and the array's reads
always have priority over its writes.

**Gradient output.** A backward block finishes every 64 cycles (66 in row block
0). A reorder group holds 3 features x 16 elements, collects four blocks and
sends them as three beats, one per feature (two in the last row block). The
first beat of a sample is held back until its gradient's last beat has been
taken with a correct ``_last``. When a backward job is aborted, only the
blocks and groups of that job are dropped, and only if it has started a block.
Every block carries a one-bit job tag, and after such an abort the next job
takes the aborted job's tag again, so a group of an earlier job that still
waits at a stalled sink always has the other tag and is sent whole.

Slot ring and job selection
---------------------------

The four slots form a ring. A slot is free, filling, ready, forward, held or
backward (STATUS encodings 0 to 5).

#. Ingest takes the lowest-numbered free slot when it accepts the first beat of
   a sample, latches the keep bit that the beat took at the port (Dhahran-DIT
   interface document, section Sample order and pairing), and writes one beat
   per cycle. For a sample whose first beat waited in the skid buffer, the
   port edge is earlier than the edge on which ingest accepts the beat.
#. A sample that completes with ``_last`` on beat 255 becomes ready and joins
   the ready queue, oldest first.
#. When the last step of a forward job has been issued, the slot becomes held
   (keep bit 1, joining the held queue) or free (keep bit 0). This happens
   before the last packed beat leaves the tile.
#. When the last step of a backward job has been issued, the slot becomes free.

The sequencer starts a job when the array is idle, the gap after the previous
job has elapsed and CTRL.enable is 1. It takes, in this order of preference:

#. the backward job of the oldest held sample whose gradient has begun to
   arrive,
#. the forward job of the oldest ready sample.

Otherwise it checks again in the next cycle. A gradient has begun to arrive
from the clk edge after its first beat is transferred on grad_in, once no beat
of an earlier gradient still waits in the tile. Preferring a backward job whose
gradient has only begun to arrive, rather than one whose band 0 is written,
keeps a ready forward job from taking its turn during the band 0 writes. A
backward job starts row block *R* only once the bands of its own gradient that
the row block needs are written, and otherwise waits at the block boundary. It
never reads a word of the previous sample.

A gradient is paired with the oldest held sample that has no gradient yet,
when its first beat reaches the unpacker. The array never stalls inside a
block. Before each block the sequencer checks that the output unit for its
results has room, and waits at the block boundary otherwise.

Schedule and cycle counts
-------------------------

A step is two cycles, one for each phase.

**Forward.** Row blocks *R* = 0 to 10 each run the column blocks
*C* = floor((3\ *R* + 1) / 4) to 7, which are exactly the blocks that hold a
pair *a* < *b*. That is 8 + 7 + 7 + 6 + 5 + 4 + 4 + 3 + 2 + 1 + 1 = 48 blocks.
Each block runs 128 steps (256 cycles), so a sample takes 48 x 256 = 12,288
cycles. Only entries with *a* < *b* are sent.

**Backward.** Row blocks *R* = 0 to 10 each run element blocks *Q* = 0 to 31
(elements 4\ *Q* to 4\ *Q*\ +3), 352 blocks of 32 steps (64 cycles), or 22,528
cycles. The dense step adds one step to each of the 32 blocks of row block 0,
so a sample takes 352 x 64 + 32 x 2 = 22,592 cycles.

**Gaps.** The first step of a job enters the array exactly GAP_F = 16 cycles
after the last step of a forward job, or GAP_B = 32 cycles after the last step
of a backward job, if it is eligible then, and otherwise in the first cycle in
which it becomes eligible. If phase B of the last step enters at cycle *t*,
phase A of the next job's first step enters at *t* + 1 + gap. The gaps cover
the pipeline between jobs, and after a backward job the writes of the next
gradient's band 0 (15 words) behind the last read of the matrix. They are fixed
so that every interval can be predicted exactly.

Back to back and without stalls, a forward sample leaves every 12,288 + 16 =
12,304 cycles and a backward sample every 22,592 + 32 = 22,624 cycles. The
reference model computes each sample's interval, gaps included, and the
testbench compares every measured interval with it exactly.

.. list-table:: Throughput at 6 PEs (the build) and 8 PEs
   :header-rows: 1

   * - PEs
     - pass
     - array cycles
     - interval with gap
     - limit
     - margin
   * - 6
     - forward
     - 12,288
     - 12,304
     - 12,800
     - 496 cycles (3.9%)
   * - 6
     - backward
     - 22,592
     - 22,624
     - 24,000
     - 1,376 cycles (5.7%)
   * - 8
     - forward
     - 9,216
     - 9,232
     - 9,600
     - 368 cycles (3.8%)
   * - 8
     - backward
     - 16,448
     - 16,480
     - 18,000
     - 1,520 cycles (8.4%)

The throughput is measured by the testbench workload run in two phases. The
forward phase offers six samples back to back with keep_features 0 and
pack_out always ready. Once it is finished, the backward phase ingests four
samples with keep_features 1, runs their forward jobs, and then offers their
four gradients back to back with grad_out always ready and no embeddings. The
figure of each phase is the largest interval between the last output beats of
consecutive samples in that phase (5 forward and 3 backward intervals). When
forward and backward jobs alternate, each interval holds both passes, so the
figures are taken within a phase only.

**PE count.** The limits scale as 8/P for P processing elements. The block
schedule uses blocks of PE_ROWS rows and 4 columns. At 10 and 12 PEs the ragged
last row block wastes array time, and at 10 PEs the backward count equals its
limit and leaves no room for the gap.

.. list-table:: Array cycles against the scaled limits
   :header-rows: 1

   * - PEs
     - PE_ROWS
     - forward
     - forward limit
     - backward
     - backward limit
     - result
   * - 6
     - 3
     - 12,288
     - 12,800
     - 22,592
     - 24,000
     - meets
   * - 8
     - 4
     - 9,216
     - 9,600
     - 16,448
     - 18,000
     - meets
   * - 10
     - 5
     - 7,936
     - 7,680
     - 14,400
     - 14,400
     - misses
   * - 12
     - 6
     - 6,912
     - 6,400
     - 12,352
     - 12,000
     - misses

PE_ROWS is 3, and 4 is the only other count that this mapping allows. The RTL
builds with either. Three rows are chosen for size. The synthesized tile has
61,725 cells at four rows (synth-2 in the run records), and the array alone
has 28,111 cells at four rows and 20,786 at three (synth-1). Three rows (about
54,400 cells) therefore come nearer to the planned 50,000 placed instances,
and the scaled limits hold at 6 PEs. A larger array needs a new mapping whose
counts the model checks before it is chosen.

**Rebanking.** The plan before the current memory release used one 256x256
macro per slot. That shape is withdrawn, so each slot now uses two 256x128
macros, eight in all, plus one 64x256 for the gradient matrix. The pair select
sits in the same cycle as the sample select, so the operand latency stays at
four cycles and every cycle count above is unchanged.

.. list-table::
   :header-rows: 1

   * -
     - withdrawn plan
     - this design
   * - feature bank macros
     - 4 x 256x256, one per slot
     - 8 x 256x128, two per slot
   * - operand latency
     - 4 cycles
     - 4 cycles
   * - cycles per sample at 6 PEs
     - 12,288 forward, 22,592 backward
     - 12,288 forward, 22,592 backward

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - drives
   * - core_clk
     - clk
     - 1.111 ns
     - func
     - every datapath, bank and array register
   * - axi_clk
     - axi_clk
     - 2.222 ns, waveform {0 1.111}
     - func
     - AXI4-Lite slave and CTRL
   * - scan_clk
     - clk
     - 10 ns
     - shift
     - the whole tile

The die's clock unit divides the core clock by two and delivers axi_clk with
its rising edges aligned to every second rising edge of clk. The clocks are
synchronous, so every transfer between them is a timed path with no
synchronizer. Counters and status are read across this crossing, and the core
reads the CTRL fields across it directly. Uncertainty is 33 ps for setup and
8 ps for hold on every clock.

In shift mode the AXI domain takes clk through the test clock mux
(``dit_clock_mux``, selected by test_mode), so the whole tile shifts on
scan_clk. The modes are func (test_mode 0, scan_en 0) and shift (test_mode 1,
scan_en 1).

Each domain has its own active-low reset, asynchronous at the pin, and its own
two-flop synchronizer (``dit_reset_sync``). The synchronizer is made of plain
flops and synchronizes assertion as well as release, because rst_n has no
timing budget and an asynchronous assertion could reach the port outputs inside
a neighbour's setup window. Every other register resets synchronously from the
synchronizer output, because ASAP7 scan flops have no asynchronous reset. Each
ready and valid output is the AND of its boundary register and the
synchronizer output, so it changes only just after a clock edge and is timed.
test_mode bypasses both synchronizers. The minimum reset lengths and the
effect of each reset are given in the Dhahran-DIT interface document, section
Resets.

Counter freeze
--------------

Release 2.1 adds CTRL bit 2, freeze_counters, so that software can read the
nine counters as one consistent set. The bit is an axi_clk register in
``dit_regs`` beside enable and keep_features, written and reset as they are,
and ``dit_counters`` reads it directly. A counter increments on its event only
while the bit is 0, and COUNTER_CLEAR and the core reset keep priority over
it.

The bit gates the counter increments and not the event registers. The
framing, orphan and busy events also set the STATUS flags and array_busy, and
STATUS must behave as in release 2.0 while the counters are frozen. The
counters see the bit as it stood before each clk edge, as they see every
register, so a write applies from the events sampled on the edge that accepts
it. The Dhahran-DIT interface document, section Counter freeze, gives this
rule for each counter.

CTRL reads as {29'd0, freeze_counters, keep_features, enable}. The read data
register loads only on the edge that accepts a read, so a response that waits
for rready does not change when CTRL changes.

VERSION reads 0x0000_0103. Each VERSION bit has its own kit tie cell, and
minor bits 0 and 1 are TIEHI cells (``u_minor_bit0_tiehi``,
``u_minor_bit1_tiehi``). Release 2.1 read 0x0000_0102 and was built as a
metal-only change of release 2.0's layout. Release 2.2 is a new layout of
release 2.1's RTL with the gradient-output mend.

Test
----

The tile has full scan in 16 balanced chains on scan_in[15:0] and
scan_out[15:0]. The chains are stitched by location after global placement by
the project's own script, and scan_out is tied low in the RTL until then. Once
the clock tree is built, the same script orders the flops of the chains again
by clock leaf: the leaves follow a serpentine of their centres, and each leaf's
flops are stitched in a row. A shift between two flops on one leaf shares the
whole clock path, so the 5% derates cancel on it and it needs no hold buffer;
the chains keep their ports, count and balance. The reset synchronizers stay
out of the chains.

The clock gates are the kit's ICG cells in ``dit_clock_gate``, with scan_en as
test enable. There is one gate per bank (its access enable) and one per enable
of the array and the lane buffers, and one per write group of the large
buffers (each 16-bit entry of a band buffer or reorder group, each 32 bits of
the dense buffer). A gate in front of reset registers is also enabled while its
domain is in reset, so the synchronous reset reaches them. The large buffers
hold only data and have no reset, which removes a hold multiplexer and a reset
gate from every stored bit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size
     - wrapper and instance
   * - feature banks
     - fakeram_256x128
     - 8
     - 16.72 x 84 um
     - ``dit_sram_256x128``, u_bank_0 to u_bank_7, macro ``u_macro``
   * - gradient matrix
     - fakeram7_64x256
     - 1
     - 33.25 x 46.8 um
     - ``dit_sram_64x256``, u_gmat

Each wrapper holds an integrated clock gate on the macro clock, enabled by the
access enable, because the macro draws its internal power on every clock edge
whatever its chip enable says. The macro clock pin is 25 fF and the tree
builder skips a net with one sink, so the gate is an ICGx8DC-class cell (or a
gate and a clock buffer) placed beside the clock pin. This keeps the pin's slew
within 60 ps at the typical corner (estimate). Every macro input needs 50 ps of
hold at every corner (estimate), so the channel mouths keep room for hold
buffers. To reduce that need, the flow clocks the macros early: after the tree
is built, each macro gate takes its clock from the tree node about 120 ps
(slow corner) ahead of the one the tree builder gave it. Both the macro inputs
and the read data have over 500 ps of setup slack after the tree, so the early
clock costs no setup.

The withdrawn fakeram7_256x256 must not appear. The technology set-up leaves it
out of the macro list, and synthesis fails if any instance of that shape
remains. The fakeram7_64x256 has no simulation model in the kit, and the kit's
model of fakeram_256x128 ORs each write into the old word. The project
therefore models both macros itself (overwriting write, read data after the
clock edge) and uses these models in every simulation.

Floorplan
---------

The outline is a rectangle, 1.5:1 with the long side east-west, at 52%
starting utilization (cells, taps and macros over the core). It was fixed at
RTL freeze (section RTL freeze): the die is 255.690 x 170.370 um
(43,562 um2), the core inside a margin of four rows 253.530 x 168.210 um
(42,646 um2), and the floorplan script keeps this outline and stops if a
netlist no longer fills it to 52% within one point.

.. list-table:: Planned and measured sizes
   :header-rows: 1

   * - item
     - planned
     - route-6
   * - feature banks
     - 8 x 16.72 x 84 um, 11,236 um2
     - 11,236 um2
   * - gradient matrix
     - 33.25 x 46.8 um, 1,556 um2
     - 1,556 um2
   * - macros
     - about 12,800 um2
     - 12,792 um2
   * - standard cells
     - about 8,300 um2 (estimate)
     - 9,186 um2 synthesized, 9,387 um2 with taps at the floorplan
   * - placed instances
     - about 50,000 (estimate)
     - 64,330 (57,447 cells, 6,874 taps, 9 macros)
   * - core
     - (8,300 + 12,800) / 0.52, about 40,600 um2
     - 42,646 um2
   * - core sides
     - 1.5:1, about 247 x 165 um
     - 253.530 x 168.210 um
   * - bank pairs
     - 4 x (16.72 + 12 + 16.72) um, 181.8 x 84 um
     - 4 x (16.72 + 11.99 + 16.72) um, 181.7 x 84 um
   * - space under the row, less the gradient matrix and keep-out, before
       halos
     - 247 x (165 - 84) um, about 18,000 um2
     - 253.530 x 84.168 um, about 19,380 um2

The table below gives the instances by unit for the placed database (5_place)
and the final one (6_final) of route-6, and is generated by
``scripts/unit_counts.tcl``. Synthesis flattens the tile before mapping, so
34,938 logic cells carry no unit in their names. Each of them is counted with
the unit whose pins it drives most, so logic between two units is counted with
the receiving unit. A register named after a net between units is counted with
the unit that drives the net. The cells of the units do not change after
placement. The flow adds the port buffers and repair buffers before
placement, and the clock tree, hold buffers, further repair buffers and fill
after it.

.. Generated by scripts/unit_counts.tcl from 5_place.odb and 6_final.odb.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - 5_place
     - 6_final
   * - u_pe_array
     - dit_pe_array
     - 16,477
     - 16,477
   * - u_packer
     - dit_packer
     - 7,773
     - 7,773
   * - u_grad_unpack
     - dit_grad_unpack
     - 7,511
     - 7,511
   * - u_operand_steer
     - dit_operand_steer
     - 6,495
     - 6,495
   * - u_pair
     - dit_bank_pair
     - 2,673
     - 2,673
   * - u_gout_skid
     - dit_stream_skid
     - 2,601
     - 2,601
   * - u_pack_skid
     - dit_stream_skid
     - 2,306
     - 2,306
   * - u_grad_out
     - dit_grad_out
     - 2,215
     - 2,215
   * - u_emb_skid
     - dit_stream_skid
     - 1,823
     - 1,823
   * - u_grad_skid
     - dit_stream_skid
     - 1,814
     - 1,814
   * - u_counters
     - dit_counters
     - 964
     - 964
   * - u_sequencer
     - dit_sequencer
     - 852
     - 852
   * - u_regs
     - dit_regs
     - 346
     - 346
   * - u_ingest
     - dit_ingest
     - 34
     - 34
   * - top level
     -
     - 6
     - 6
   * - u_axi_reset_sync
     - dit_reset_sync
     - 5
     - 5
   * - u_core_reset_sync
     - dit_reset_sync
     - 3
     - 3
   * - u_axi_clock_mux
     - dit_clock_mux
     - 2
     - 2
   * - clock-tree buffers
     -
     - 0
     - 3,173
   * - hold buffers
     -
     - 0
     - 4,391
   * - port buffers
     -
     - 1,144
     - 1,144
   * - repair buffers
     -
     - 2,403
     - 2,665
   * - taps
     -
     - 6,874
     - 6,874
   * - fill
     -
     - 0
     - 474,698
   * - macros
     -
     - 9
     - 9
   * - total
     -
     - 64,330
     - 546,854

Macros are 58% of the area placed at route-6's floorplan (12,792 of
22,179 um2 with cells and taps), so the halos, channels and keep-out are
computed in the floorplan script by query from the macro and die sizes, never
from fixed coordinates. In route-6 the bank row leaves 71.8 um of the core
width for the middle gap of 27.75 um, the gaps between pairs and the ends.

::

               north: AXI4-Lite, clk, axi_clk, resets
    +----------------------------------------------------------------+
    | B0 >|<  B1  B2 >|<  B3 |  AXI  | B4 >|<  B5  B6 >|<  B7       |
    |    bank-side registers at each channel mouth                   |
  W |  ingest      read register, sample select, steering   packer   | E
    |  unpacker            PE array (3 x 2)              grad out    |
    | GMAT >            [keep-out]                                   |
    +----------------------------------------------------------------+
               south: scan ports

The eight feature banks stand in one row along the north edge as four facing
pairs, slot 0 to slot 3 from west to east. The west macro of each pair is
mirrored (MY), so that the pin edges of both macros face one channel of about 12 um.
The bank-side registers (address, write data, pair select) sit at the south
mouth of each channel. The gap in the middle of the row holds the AXI4-Lite
logic, its pins and the clock entry. Under the row, the read register and
steering lie in the centre with the array below them, ingest and the unpacker
to the west, and the packer and gradient output to the east, so data flows
from west to east. The gradient matrix sits in the south-west corner, mirrored
so that its pins face east.

The keep-out for the die's thermal and process monitor is 20 x 20 um. Its
lower-left corner is at 30% of the die width from the west edge and 10 um above
the south edge. It is a hard placement blockage and carries no wires on M1 to
M5, power included.

.. list-table:: Pins by edge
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
     - AXI4-Lite (106), clk, axi_clk, rst_n, axi_aresetn (centre)
     - 110
   * - south
     - scan_en, test_mode, scan_in, scan_out
     - 34

518 pins on a 165 um edge is an average pitch of 0.32 um, several times the
0.048 um pitch of M4. Signals route on M1 to M7, with pins on M4 to M7. M8 and
M9 carry power only.

**Power grid.** The grid has M1 and M2 rails, M5 and M6 straps over cells and
macros (the macro supply pins are on M4), and an M8 and M9 mesh whose M9
straps are the supply pins of the tile. The M5 straps stop at the keep-out.
Static IR drop must stay within 3% per rail, with 6 mW per 256x128 macro and
5 mW per 64x256 macro at full activity (53 mW of macro power in all). The design
review estimated the macro drop at about 10 mV (estimate), well inside 3%.

Timing of the read cycle
------------------------

The cycle into the read register (edge 1 to edge 2) is the bounded path of the
design, because no stage may be added to the operand path. It holds the macro
access, two mux levels and the wire from the farthest channel to the centre of
the bank row.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - clock period
     - 1,111 ps
   * - setup uncertainty
     - 33 ps
   * - available after uncertainty and read register setup
     - about 1,030 ps
   * - macro access, typical view
     - 218 ps, 240 ps with the 10% derate (estimate)
   * - pair select 2:1 and sample select 4:1
     - two mux levels
   * - wire
     - about 130 um
   * - path at the slow corner, recomputed in the design review
     - about 490 ps (estimate)

The path uses about half of the cycle. The figure rests on the single typical
view of the macros, so it stays an estimate even after sign-off.

Vt mix
------

LVT is the base threshold and is not restricted. SLVT cells are at most 28% of
the instances. RVT cells are barred from mapping and repair. Only the ECO stage
uses them, to mend a hold miss on the routed database by swapping a cell on
the failing path to its RVT twin of the same footprint (two wire buffers in
route-6).

RTL freeze
----------

The RTL is frozen at commit 8d34852, built with PE_ROWS = 3: a 3 x 2 array,
6 PEs. Synthesis gives 53,929 cells (53,920 standard cells and 9 macros,
9,182 um2 of standard cells); placement gives 64,232 instances (57,349
cells, 6,874 taps, 9 macros). At 52% starting utilization and 1.5:1 this RTL
gives a die of 255.690 x 170.370 um, 43,562 um2, which the floorplan script
now fixes. After freeze, an RTL change needs a reason from a report, a review
finding or a failing test, and the outline holds as long as the netlist still
fills it to 52% within one point.

.. list-table:: Changes after freeze
   :header-rows: 1

   * - module
     - change
     - reason
     - proof
   * - ``dit_operand_steer``
     - the 4:1 select of the gradient matrix column is written as one AND-OR
       per PE row, in place of a loop with a variable index into the packed
       ``matrix_row`` array
     - the four-state reset simulation failed to compile, because Icarus
       rejects that index
     - ``make equiv-freeze`` proves the module equal to its frozen source
       (7,077 equivalence points, all proven)
   * - ``dit_counters``, ``dit_regs``, ``dit_tile``
     - release 1.1: counters 7 (PACK_STALL_CYCLES) and 8 (GRAD_STALL_CYCLES)
       count the registered stall term of each output stream, and offsets
       0x02C to 0x034 are decoded, with VERSION (0x0000_0101) at 0x034
       (Dhahran-DIT interface document, section AXI4-Lite).
       dit_tile forms the two stall terms apart and takes output_stall as
       their OR, so STALL_CYCLES keeps its function. No other register, port
       or cycle count changes
     - STALL_CYCLES cannot tell which sink holds the tile back, and software
       needs VERSION to tell release 1.1 from 1.0
     - a functional ECO on the routed database of release 1.0 (route-6), so
       the frozen sources still build release 1.0. Synthesis of the patched
       sources adds exactly 66 flops (two event flops and two 32-bit
       counters), and every named flop of release 1.0 keeps its name. The
       four-state reset simulation passes on the patched sources
   * - ``dit_counters``, ``dit_regs``, ``dit_tile``
     - release 2.1: CTRL bit 2 (freeze_counters) holds the nine counters, and
       VERSION reads 0x0000_0102 (section Counter freeze). dit_tile carries
       the bit from dit_regs to dit_counters. No other register, port or
       cycle count changes, and a sample still takes 12,304 cycles forward
       and 22,624 backward at 6 PEs
     - software reads the counters one at a time, so a set read while
       traffic runs is not consistent
     - a metal-only change of release 2.0's final database, with release
       2.0's sources and 2.1's patch as the RTL. ``make r21-unchanged`` shows
       that only these three modules differ from release 2.0. Synthesis of
       the patched sources adds exactly one flop
       (``ctrl_freeze_counters_reg``), and the tie cells keep their count
   * - ``dit_grad_out``, ``dit_regs``
     - release 2.2: an aborted backward job drops results only if it has
       started a block, and then only its own (section Output and gradient
       units). VERSION reads 0x0000_0103
     - the drop followed the tag of the newest job that had started a block,
       which repeats every second job, so the abort of a later gradient could
       clear an earlier output that waited at a stalled sink
     - a new layout at 1 GHz (release22/), with release 2.1's sources and
       2.2's patch as the RTL. ``make r22-unchanged`` shows that only these
       two modules differ from release 2.1

Open points
-----------

- The outline is fixed, and the locked sign-off limits hold its area as a goal
  (43,561 to 43,563 um2).
- The cell area and the instance count exceed the planning estimates (section
  Floorplan). The PE array, packer, gradient unpacker and operand steering
  hold 38,256 of the 53,900 synthesized cells that remain after placement.
- Every figure that rests on the single typical view of the SRAMs (macro
  access, the read cycle, macro clock slew and hold, the macro IR drop) is an
  estimate, and sign-off cannot make it more than that.
- The slew and hold at the macro clock gates rest on the routed runs (route-4
  and route-6 passed sign-off's clocks and slack), with the SRAMs' typical
  view, so they remain estimates.
- The chains are 1,149 and 1,150 flops long (route-4 and route-6); the exact
  split follows the scan flop count of each synthesis.
