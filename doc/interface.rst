Dhahran-DIT interface
=====================

The tile ``dit_tile`` takes samples of 32 BF16 feature vectors on one stream and
returns their packed pairwise dot products on another. In the backward pass it
takes the gradient of each packed vector and returns the gradient of the
features. Four 256-bit valid/ready streams carry the data on the core clock, and
an AXI4-Lite slave on the AXI clock carries control, status and counters. This
document gives what you see at the ports and registers. The internal schedule
that sets the exact cycle counts is in the Dhahran-DIT specification, section
Schedule and cycle counts.

Ports
-----

The budget is the external delay that the neighbour takes of the clock period
(``set_input_delay`` or ``set_output_delay``, maximum). The minimum external
delay is 0 on every budgeted port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 8 12 18

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
   * - clk
     - in
     - 1
     - north
     - core_clk, scan_clk
     - clock
   * - rst_n
     - in
     - 1
     - north
     - asynchronous
     - none
   * - axi_clk
     - in
     - 1
     - north
     - axi_clk
     - clock
   * - axi_aresetn
     - in
     - 1
     - north
     - asynchronous
     - none
   * - emb_in_valid, emb_in_data, emb_in_last
     - in
     - 1, 256, 1
     - west
     - core_clk
     - 445 ps
   * - emb_in_ready
     - out
     - 1
     - west
     - core_clk
     - 445 ps
   * - grad_in_valid, grad_in_data, grad_in_last
     - in
     - 1, 256, 1
     - west
     - core_clk
     - 445 ps
   * - grad_in_ready
     - out
     - 1
     - west
     - core_clk
     - 445 ps
   * - pack_out_valid, pack_out_data, pack_out_last
     - out
     - 1, 256, 1
     - east
     - core_clk
     - 500 ps
   * - pack_out_ready
     - in
     - 1
     - east
     - core_clk
     - 500 ps
   * - grad_out_valid, grad_out_data, grad_out_last
     - out
     - 1, 256, 1
     - east
     - core_clk
     - 555 ps
   * - grad_out_ready
     - in
     - 1
     - east
     - core_clk
     - 555 ps
   * - s_axi_awaddr, s_axi_awvalid
     - in
     - 12, 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_awready
     - out
     - 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid
     - in
     - 32, 4, 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_wready
     - out
     - 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_bresp, s_axi_bvalid
     - out
     - 2, 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_bready
     - in
     - 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_araddr, s_axi_arvalid
     - in
     - 12, 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_arready
     - out
     - 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid
     - out
     - 32, 2, 1
     - north
     - axi_clk
     - 1,100 ps
   * - s_axi_rready
     - in
     - 1
     - north
     - axi_clk
     - 1,100 ps
   * - scan_en, test_mode
     - in
     - 1, 1
     - south
     - scan_clk
     - shift mode only
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - south
     - scan_clk
     - shift mode only

The parameter ``PE_ROWS`` is 3. It sets the order of the gradient output and
the ID register. The tile has two modes, set by case analysis on the test
ports:

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk on clk (1.111 ns), axi_clk on axi_clk (2.222 ns)
   * - shift
     - 1
     - 1
     - scan_clk on clk (10 ns), AXI domain clocked from clk

axi_clk is clk divided by two. Every rising edge of axi_clk coincides with a
rising edge of clk (waveform ``{0 1.111}``), so the two domains are synchronous
and every path between them is timed. scan_out is tied low in the RTL and is
connected to the chains by the flow.

Stream formats
--------------

Every stream beat is 256 bits wide and holds sixteen little-endian BF16 lanes.
Lane *i* is bits 16\ *i*\ +15 : 16\ *i*, and the element with the lowest index
is in lane 0. ``_last`` marks the final beat of a sample. In the table, *b*/8 is integer
division. A sample has 32
features X[0..31] of 128 elements each. Feature 0 is the dense output of the
bottom MLP.

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 14

   * - stream
     - beats
     - beat *b* carries
     - _last on
   * - embedding in
     - 256
     - X[*b*/8][16(*b* mod 8) .. 16(*b* mod 8)+15]
     - beat 255
   * - packed out
     - 39
     - *b* < 8: X[0][16\ *b* .. 16\ *b*\ +15], exactly as ingested.
       *b* >= 8: entries 16(*b*-8) .. 16(*b*-8)+15 of the triangle list
     - beat 38
   * - gradient in
     - 39
     - *b* < 8: g0[16\ *b* .. 16\ *b*\ +15].
       *b* >= 8: entries 16(*b*-8) .. 16(*b*-8)+15 of the triangle list of G
     - beat 38
   * - gradient out
     - 256
     - *b* = 8 PE_ROWS *R* + rows(*R*) *q* + *k* for
       *k* < rows(*R*) = min(PE_ROWS, 32 - PE_ROWS *R*):
       E[PE_ROWS *R* + *k*][16\ *q* .. 16\ *q*\ +15].
       At PE_ROWS 3 this is
       *b* = 24\ *R* + 3\ *q* + *k* for *R* < 10, *k* < 3, and
       *b* = 240 + 2\ *q* + *k* for *R* = 10, *k* < 2:
       E[3\ *R*\ +\ *k*][16\ *q* .. 16\ *q*\ +15].
       At PE_ROWS 4 it is *b* = 32\ *R* + 4\ *q* + *k*
     - beat 255

The triangle list holds the 496 strictly upper-triangle entries (*a* < *b*) of a
32 x 32 matrix in row-major order: (0,1), (0,2) .. (0,31), (1,2) .. (30,31).
Entry (*a*, *b*) has list index *k* = 31\ *a* - *a*\ (*a*-1)/2 + (*b* - *a* - 1),
and it travels in beat 8 + *k*/16, lane *k* mod 16. In the packed output the
entries are D[*a*][*b*] rounded to BF16. In the gradient input they are the
gradients G[*a*][*b*] of those entries.

.. list-table:: Positions in the packed layout
   :header-rows: 1

   * - entry
     - index *k*
     - beat
     - lane
   * - (0,1)
     - 0
     - 8
     - 0
   * - (0,16)
     - 15
     - 8
     - 15
   * - (0,17)
     - 16
     - 9
     - 0
   * - (0,31)
     - 30
     - 9
     - 14
   * - (1,2)
     - 31
     - 9
     - 15
   * - (1,3)
     - 32
     - 10
     - 0
   * - (2,3)
     - 61
     - 11
     - 13
   * - (15,16)
     - 360
     - 30
     - 8
   * - (30,31)
     - 495
     - 38
     - 15

Row 1 of the triangle thus begins in the last lane of beat 9, and rows do not
align with beats.

At PE_ROWS 3 the gradient output is sent by row blocks of three features,
*R* = 0 to 10,
and within a row block by 16-element chunks *q* = 0 to 7, one beat per feature
of the row block. Row block 10 holds features 30 and 31 only, so a sample is
10 x 24 + 16 = 256 beats. Beat 0 carries E[0][0..15], beat 1 carries
E[1][0..15], beat 3 carries E[0][16..31], beat 24 carries E[3][0..15], beat 37
carries E[4][64..79], beat 240 carries E[30][0..15] and beat 255 carries
E[31][112..127].

Computation
-----------

The forward result for each sample is

   D[*a*][*b*] = sum over *e* = 0..127 of X[*a*][*e*] x X[*b*][*e*], for *a* < *b*,

accumulated in FP32 in the order of *e* and rounded to BF16.

For the backward pass the gradient input defines a symmetric matrix S with
S[*a*][*b*] = S[*b*][*a*] = G[*a*][*b*] for *a* < *b* and S[*a*][*a*] = 0. The
embedding gradient E[*f*][*e*] (*f* = 0..31, *e* = 0..127) is the FP32
accumulation, from +0, of these terms in this order:

#. for *f* = 0 only, the dense term 1.0 x g0[*e*] (BF16 1.0 is 0x3F80, so the
   term is g0[*e*] after flushing a subnormal g0[*e*] to zero),
#. for *j* = 0..31, the term S[*f*][*j*] x X[*j*][*e*].

The term for *j* = *f* is 0 x X[*f*][*e*]. It is accumulated like every other
term, so E[*f*][*e*] is NaN when X[*f*][*e*] is infinity or NaN. Rows
*f* = 1..31 have no dense term at all, so an infinite or NaN g0 never reaches
them. E is rounded to BF16 for the gradient output.

Numerics
--------

BF16 has a sign, an 8-bit exponent with bias 127 and a 7-bit fraction. FP32 is
IEEE 754 binary32. The rules below are exact and the testbench compares every
bit.

**Operands.** A BF16 operand with exponent 0 (zero or subnormal) is taken as a
zero of the same sign. Exponent 255 with fraction 0 is infinity, and exponent
255 with a non-zero fraction is NaN.

**Products.** Two BF16 operands *a* and *b*, with signs *sa* and *sb*, give an
FP32 product by the first rule that applies:

.. list-table::
   :header-rows: 1

   * - operands
     - product
   * - either is NaN, or one is infinity and the other zero
     - NaN
   * - either is infinity
     - infinity, sign *sa* xor *sb*
   * - either is zero
     - zero, sign *sa* xor *sb*
   * - both finite and non-zero
     - the exact product. The 8-bit significands (hidden bit included) give
       16 bits, which fit in FP32, so it is never rounded. A product of at
       least 2^128 gives infinity, and one below 2^-126 gives zero, each with
       sign *sa* xor *sb*

**Addition.** Each accumulation step is one FP32 addition with IEEE 754 round
to nearest, ties to even. Operands are never subnormal, because every
producer flushes. These rules also apply:

- An exact zero sum of two non-zero operands of opposite sign is +0. The sum
  (+0) + (+0) is +0, (-0) + (-0) is -0 and (+0) + (-0) is +0.
- A result whose magnitude is below 2^-126 is flushed to zero of the result's
  sign. Such results are always exact before the flush.
- Overflow after rounding gives infinity of the result's sign.
- Infinity plus infinity of the other sign gives NaN, and any NaN input gives
  NaN.
- Every NaN produced is the canonical quiet NaN 0x7FC00000.

**Accumulation.** Every output starts at +0 and adds its terms one at a time in
the stated order, rounding after each addition. A step whose accumulate enable
is low for a row leaves that row's accumulator unchanged.

**Rounding to BF16.** A NaN gives 0x7FC0. Any other FP32 value keeps bits 31:16
and adds 1 to them if bits 15:0 are above 0x8000, or equal to 0x8000 with bit 16
set. The carry may propagate into the exponent, and a carry into exponent 255
gives infinity. A signed zero stays a signed zero.

.. list-table:: Rounding examples
   :header-rows: 1

   * - FP32
     - BF16
     - reason
   * - 0x3F808000
     - 0x3F80
     - tie, bit 16 clear
   * - 0x3F818000
     - 0x3F82
     - tie, bit 16 set
   * - 0x3F808001
     - 0x3F81
     - above the tie
   * - 0x7F7F8000
     - 0x7F80
     - tie rounds up into infinity
   * - 0x80000000
     - 0x8000
     - negative zero kept
   * - 0x7FC00000
     - 0x7FC0
     - NaN

Flow control
------------

A beat is transferred on a clk edge at which valid and ready are both high.
Every stream port is registered at the boundary with a two-entry skid buffer,
and both ready and valid come from registers. Your source and sink may stall at
any time. The tile's ready does not depend on valid, and its valid does not
depend on ready. An output holds valid, data and ``_last`` stable until the
beat is taken.

emb_in_ready is low while core_reset_seen is 1, during a core reset, and
while no slot is free, no sample is filling and the skid buffer is full. After
the last free slot is taken, the skid buffer may take up to two beats of the
next sample, and they wait there until a slot frees. grad_in_ready is low
during a core reset and while the skid buffer is full because the unpacker
cannot take the next beat. The unpacker takes
the dense beats of the next gradient once the running backward job has finished
row block 0, and its first band once the current gradient's last band is in the
gradient matrix. The packer and gradient output lose no data when their sink
stalls, because a block starts only when its output unit has room for its
results.

Sample order and pairing
------------------------

Packed outputs leave in the order in which their samples completed ingest.
Each sample's ``keep_features`` bit is taken from CTRL at the clk edge on which
its first embedding beat is transferred. A sample with the bit set is held
in its slot after its forward pass until its backward pass, and otherwise its
slot is freed. The tile holds at most four samples in all (filling, ready,
computing or held).

A gradient belongs to the oldest held sample that has no gradient yet. This is
decided when the gradient's first beat reaches the unpacker, which happens once
every earlier grad_in beat has been taken by it. If no held sample lacks a
gradient then, or core_reset_seen is 1, the gradient is an orphan and is taken
at once, even if a sample becomes held while the beat waited behind earlier
beats. Gradient outputs
leave in the order of their gradients. The first beat of a sample's gradient
output is not sent until the final beat of its gradient input has been
transferred with a correct ``_last``.

The beats of an orphan gradient are taken and dropped up to and
including its ``_last`` beat, ORPHAN_GRADIENTS is incremented, orphan_gradient
is set, and no output is produced.

The tile starts a job only while CTRL.enable is 1, and it samples enable only
at the start of each job. Clearing enable lets a running job finish and stops
the next one from starting. Ingest and the unpacker take beats whatever the
value of enable.

Framing
-------

The input streams are framed by ``_last`` alone. After every framing error the
next beat is taken as beat 0 of a new sample or gradient.

.. list-table:: Embedding stream
   :header-rows: 1
   :widths: 25 60

   * - case
     - outcome
   * - ``_last`` on beat *k* < 255
     - The sample is closed and discarded and its slot is freed.
       EMB_FRAMING_ERRORS is incremented and emb_framing_error is set.
   * - beat 255 without ``_last``
     - The sample is discarded together with every following beat up to and
       including the next beat with ``_last``. The slot is freed.
       EMB_FRAMING_ERRORS is incremented once and emb_framing_error is set.

.. list-table:: Gradient stream (gradient paired with held sample H)
   :header-rows: 1
   :widths: 25 60

   * - case
     - outcome
   * - ``_last`` on beat *k* < 38
     - The gradient is discarded and H is released (freed). A running backward
       job of H is aborted and sends no beat. GRAD_FRAMING_ERRORS is
       incremented and grad_framing_error is set.
   * - beat 38 without ``_last``
     - The gradient is discarded with every following beat up to and including
       the next beat with ``_last``. With *n* the total number of discarded
       beats (39 plus those up to and including that ``_last``), H and then
       the oldest held samples that have no gradient yet are released,
       max(1, floor(*n*/39)) in all, never more than are held.
       GRAD_FRAMING_ERRORS is incremented once and grad_framing_error is
       set.

For example, if the ``_last`` of gradient 1 is lost and gradient 2 is correct,
78 beats are discarded and two held samples are released, so gradient 3 pairs
with the sample it belongs to. A backward job whose gradient fails framing is
aborted even if it has finished computing, and none of its output is sent.
The output of an earlier gradient is not affected. It leaves whole and in
order, however long its sink stalls and however many later gradients fail
meanwhile.

AXI4-Lite
---------

The slave has 32-bit data and a 12-bit byte address. Address bits 1:0 are
ignored. Responses are OKAY (0) and SLVERR (2).

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - channel
     - behaviour
   * - write
     - awready and wready rise together when awvalid and wvalid are both high
       and no write response is pending. bvalid follows on the next axi_clk
       cycle and is held until bready.
   * - read
     - arready rises when arvalid is high and no read response is pending.
       rvalid and rdata follow on the next cycle and are held until rready.
   * - strobes
     - A byte lane whose wstrb bit is 0 is not written. The CTRL fields are in
       byte 0, the STATUS clear bits in byte 2 and the COUNTER_CLEAR bit in
       byte 0.

A CTRL write takes effect at the edge that accepts it, and section Requests
that meet gives when a clear written to STATUS or COUNTER_CLEAR acts. A read
issued after the
write's response returns the new value, in the core-domain registers too. A
read of any offset not listed below (0x038 and above) returns 0 with SLVERR,
and a write there returns SLVERR and has no effect. A write to a read-only
register returns OKAY and has no effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 22 10 8 52

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - constant
     - [31:16] 0xD17E, [15:8] PE columns (2), [7:0] PE_ROWS (3)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable, [1] keep_features, [2] freeze_counters, other bits read 0
   * - 0x008
     - STATUS
     - RO, W1C
     - see below
     - slot states, core_reset_seen, error flags, array_busy
   * - 0x00C
     - COUNTER_CLEAR
     - WO
     -
     - writing 1 to bit 0 sets every counter to 0, reads 0
   * - 0x010
     - FORWARD_SAMPLES
     - RO
     - 0
     - pack_out beats with pack_out_last sent
   * - 0x014
     - BACKWARD_SAMPLES
     - RO
     - 0
     - grad_out beats with grad_out_last sent
   * - 0x018
     - BUSY_CYCLES
     - RO
     - 0
     - core cycles with a job active. A job is active from the clk edge after
       the sequencer chooses it to the edge after its last step, which covers
       its 15 prefill cycles, its steps and any waits at block boundaries
       (12,303 of the 12,304 cycles of a forward sample back to back at
       6 PEs)
   * - 0x01C
     - STALL_CYCLES
     - RO
     - 0
     - core cycles in which pack_out_valid is high and pack_out_ready low,
       or grad_out_valid is high and grad_out_ready low (counted once)
   * - 0x020
     - EMB_FRAMING_ERRORS
     - RO
     - 0
     - embedding framing errors
   * - 0x024
     - GRAD_FRAMING_ERRORS
     - RO
     - 0
     - gradient framing errors
   * - 0x028
     - ORPHAN_GRADIENTS
     - RO
     - 0
     - orphan gradients drained
   * - 0x02C
     - PACK_STALL_CYCLES
     - RO
     - 0
     - core cycles in which pack_out_valid is high and pack_out_ready low
   * - 0x030
     - GRAD_STALL_CYCLES
     - RO
     - 0
     - core cycles in which grad_out_valid is high and grad_out_ready low
   * - 0x034
     - VERSION
     - RO
     - constant
     - [15:8] major version (1), [7:0] minor version (3), other bits 0
       (value 0x0000_0103)

PACK_STALL_CYCLES and GRAD_STALL_CYCLES split STALL_CYCLES by output stream.
A cycle in which both streams stall adds 1 to each of the three counters. The
counts over any interval of core cycles in which no counter wraps therefore
satisfy

   max(PACK_STALL_CYCLES, GRAD_STALL_CYCLES) <= STALL_CYCLES <=
   PACK_STALL_CYCLES + GRAD_STALL_CYCLES.

Each read samples one counter, so compare values that you read while the
counters are frozen (section Counter freeze).

The two stall counters and VERSION were added in release 1.1. Release 1.0
has no register at 0x02C to 0x034 and answers reads there with 0 and SLVERR,
and writes with SLVERR. A read of VERSION therefore tells the two releases
apart.

CTRL.freeze_counters was added in release 2.1, whose VERSION reads
0x0000_0102. Releases 1.1 and 2.0 read 0x0000_0101, ignore bit 2 of a CTRL
write and read it as 0. Release 2.2 reads 0x0000_0103. It has release 2.1's
registers, and its gradient output keeps an earlier gradient's output whole
when a later gradient fails framing (section Framing), which releases 1.0 to
2.1 do not.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 22 12 8 48

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 2:0
     - slot 0 state
     - RO
     - 0
     - 0 free, 1 filling, 2 ready, 3 forward, 4 held, 5 backward
   * - 5:3
     - slot 1 state
     - RO
     - 0
     - as slot 0
   * - 8:6
     - slot 2 state
     - RO
     - 0
     - as slot 0
   * - 11:9
     - slot 3 state
     - RO
     - 0
     - as slot 0
   * - 16
     - core_reset_seen
     - W1C
     - 1
     - set by every core reset, blocks embeddings and drains gradients
   * - 17
     - emb_framing_error
     - W1C
     - 0
     - an embedding framing error occurred
   * - 18
     - grad_framing_error
     - W1C
     - 0
     - a gradient framing error occurred
   * - 19
     - orphan_gradient
     - W1C
     - 0
     - an orphan gradient was drained
   * - 20
     - array_busy
     - RO
     - 0
     - a job is active, as defined in the BUSY_CYCLES row

Other STATUS bits read 0. Counters are 32 bits wide and wrap. Counters and
STATUS flags are core-domain registers and are reset by rst_n only. CTRL is an
AXI-domain register and is reset by axi_aresetn only.

Counter freeze
--------------

While CTRL.freeze_counters is 1, the nine counters (0x010 to 0x030) keep
their values. Events that occur while they are frozen are lost, and they are
not counted after the freeze ends. COUNTER_CLEAR and a core reset still set
the counters to 0. STATUS, its flags and array_busy are not affected, and
neither is any other part of the tile.

To read a consistent set of counters:

#. Write CTRL with bit 2 set and enable and keep_features at the values they
   have.
#. Wait for the write response. No counter changes after it.
#. Read the nine counters.
#. Write CTRL with bit 2 clear.

Every CTRL write with wstrb[0] set writes all three fields. A write that sets
bit 2 by accident therefore freezes the counters too, for example a write of
0xFFFF_FFFF or 0x7 from code that only means to set enable. Releases before
2.1 ignore bit 2, so such code shows no fault there. On release 2.1 the
counters then stay frozen until a write clears the bit, so write CTRL with
exactly the bits you intend.

**Cycle rule.** Each counter samples its event on a clk edge and changes on the
next edge. A CTRL write is accepted on an axi_clk edge, which is also a clk
edge (edge A below). The value written applies to every event sampled on edge
A or later, and the previous value to every event sampled before edge A:

- After a write of 1 accepted on edge A, the first event not counted is the
  one sampled on edge A. The event sampled on edge A-1 is still counted on
  edge A, the counter's last increment until the freeze ends.
- After a write of 0 accepted on edge A, the first event counted is the one
  sampled on edge A, and the counter changes for it on edge A+1. The event
  sampled on edge A-1 is not counted.

A freeze set on edge A and cleared on edge B therefore drops exactly the
events sampled on edges A to B-1. The table gives the event that each counter
samples on edge A.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - counter
     - event sampled on edge A
   * - FORWARD_SAMPLES
     - a pack_out beat with pack_out_last transferred on edge A
   * - BACKWARD_SAMPLES
     - a grad_out beat with grad_out_last transferred on edge A
   * - STALL_CYCLES, PACK_STALL_CYCLES, GRAD_STALL_CYCLES
     - a stall in the clk cycle that ends at edge A (valid high and ready low
       at edge A)
   * - BUSY_CYCLES
     - a job active in the clk cycle that ends at edge A, the cycle that
       array_busy in STATUS shows from edge A to edge A+1
   * - EMB_FRAMING_ERRORS, GRAD_FRAMING_ERRORS, ORPHAN_GRADIENTS
     - the error whose STATUS flag (emb_framing_error, grad_framing_error,
       orphan_gradient) is set on edge A+1. The counter changes on the edge at
       which the flag is set, or would be set if it is already 1.

For example, if pack_out_valid is high and pack_out_ready low on every edge
around a write of 1 accepted on edge A, STALL_CYCLES and PACK_STALL_CYCLES
count the stall cycle that ends at edge A-1 and then stop. A last packed beat
transferred on edge A-1 is counted, and one transferred on edge A is not.

Resets
------

rst_n resets the core domain and axi_aresetn the AXI domain. Both are active
low and asynchronous at the pin. Each passes through a two-flop synchronizer in
its own domain that synchronizes assertion as well as release, and every other
register resets synchronously from the synchronizer output. In shift mode
test_mode bypasses both synchronizers.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - rst_n
     - 8 clk cycles
   * - axi_aresetn
     - 8 axi_clk cycles (16 clk cycles)

The clocks must run during reset. The synchronizer output falls 2 or 3 cycles
of its domain after the reset pin falls, or one cycle later if the first flop
goes metastable, and it rises 2 or 3 cycles after the pin rises. The minimum
lengths cover both synchronizer stages and the one-cycle synchronous reset of
every pipeline register, gated or not, with margin. Clock gates in front of
reset registers are enabled while their domain is in reset, so the synchronous
reset reaches them. Registers that hold only data (band buffers, the dense
buffer, reorder groups, lane buffers) have no reset, and no output or decision
reads them before they are written.

Every ready and valid output (streams and AXI) is the AND of its boundary
register and its domain's synchronizer output. It is therefore low from the
edge after the synchronizer output falls until the logic behind it has left
reset, and it changes only just after a clock edge. No transfer completes on an
edge at which the logic behind the port is in reset.

**Core reset alone.** Every core register resets. All four slots become free,
the ready and held queues empty, every job in progress is dropped, and the
unpacker, packer, gradient output and skid buffers empty. Every counter reads 0,
the error flags clear, and core_reset_seen is set. pack_out_valid and
grad_out_valid fall just after the synchronizer output falls, and a beat that
was presented but not taken is lost.

While core_reset_seen is 1, emb_in_ready stays low, and every gradient beat is
taken and drained as an orphan (each gradient up to and including its ``_last``
beat counts once in ORPHAN_GRADIENTS and sets orphan_gradient). You clear
core_reset_seen by writing 1 to STATUS bit 16 once the gradient source has
dropped its old samples. Without this a source that was not reset could return
the complete gradient of a lost sample, and it would be paired with a new one.

After the clear, the tile takes embedding beats again and realigns on
``_last``. A source that was not reset may be in mid-sample. Its partial sample
ends with an early ``_last``, which is a framing error that discards it, so at
most one sample is lost on each input stream.

The AXI domain carries on through a core reset. CTRL keeps its value, and a
read of a core register returns its reset value. A write to STATUS or
COUNTER_CLEAR accepted while the core is in reset may be lost or may act just
after the reset ends, so write these registers once the core has left reset.
Power-up is a core reset, so
core_reset_seen is 1 after power-up and you must clear it before streaming.

**AXI reset alone.** The slave drops any transaction in progress without a
response, and its ready and valid outputs are low during the reset. CTRL
returns to 0 (enable 0, keep_features 0, freeze_counters 0). The core carries
on. A running job completes, filling and queued slots keep their latched keep
bit, and counters and flags keep their values. Frozen counters start counting
again. Because enable is 0, no new job starts until you write enable again.

**Both resets together** have both effects.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - requests
     - outcome
   * - ingest and the array on one slot
     - They never share a slot. Ingest writes a slot only while it is filling,
       and the array reads a slot only in the forward or backward state.
   * - unpacker and the array on the gradient matrix
     - Array reads have priority. The unpacker writes the next sample's words
       only after the running job's last read of the matrix, and a job starts
       a row block only after the bands of its own gradient that hold the row
       block's features are written.
   * - AXI read and write accepted on the same edge
     - Both are accepted independently. The read returns the value from
       before the write.
   * - CTRL write and keep_features sampling
     - A sample takes keep_features from CTRL at the clk edge that transfers
       its first beat. A write accepted on an earlier axi_clk edge applies to
       that sample, and a write accepted on that same edge applies only to
       later samples. A later write or an AXI reset does not change a slot
       that is already filling or queued.
   * - CTRL write and enable sampling
     - enable is sampled only at the start of a job, with the value that CTRL
       held before that edge. A running job is not affected by a later write.
   * - W1C or COUNTER_CLEAR write and an event in the same core cycle
     - The clear holds the counters, or the flag, at 0 on the two clk edges
       after the edge C that accepts the write. Events sampled on edges C and
       C+1 are therefore lost, and one sampled on edge C+2 counts. This holds
       for every counter and flag.
   * - CTRL write of freeze_counters and a counter event in the same core
       cycle
     - An event sampled on the clk edge that accepts the write follows the
       new value, and one sampled on the clk edge before follows the old value
       (section Counter freeze). A frozen event is lost.
   * - gradient arrival and the choice between two held samples
     - The gradient belongs to the oldest held sample without a gradient,
       decided when its first beat reaches the unpacker.
