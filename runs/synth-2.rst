synth-2: clock-gated data buffers
=================================

Commit 8dfc52c removes the reset from pure data storage in the packer, the
gradient unpacker and the gradient output, and replaces every hold
multiplexer there with a clock gate per write group (one per 16-bit entry of
a band buffer or reorder group, one per 32 bits of the dense buffer and
staging registers). The top-level bench passes all twelve runs before and
after with identical port traces.

.. list-table::
   :header-rows: 1

   * - module
     - cells before
     - cells after
   * - dit_packer
     - 13,155
     - 9,164
   * - dit_grad_unpack
     - 15,459
     - 8,418
   * - dit_grad_out
     - 6,139
     - 4,062
   * - whole tile
     - 74,174
     - 61,725

::

   synth: cells 61725 (61716 standard, 9 macros)
   synth: area 22908.2 um2 with macros, sequential 5963.5 um2
   synth: SLVT 0.0% of standard cells

With the array at 28,111 cells for PE_ROWS = 4 and 20,786 for PE_ROWS = 3
(:doc:`synth-1`), the tile is 61,725 cells at four rows and about 54,400 at
three. Three rows come nearer to the planned 50,000 instances, and the
scaled cycle limits hold there (12,304 of 12,800 forward, 22,624 of 24,000
backward, from the reference model). Four rows stay in the trial netlist
and in :doc:`place-1`; the move to three rows is the next RTL change.
