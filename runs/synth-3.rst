synth-3: three PE rows
======================

Commit afbea33 builds the tile with PE_ROWS = 3, following the count in
synth-2. ``make synth`` gives 53,992 cells, 7,733 fewer than the 61,725 of
four rows, of which the array accounts for 7,325.

::

   synth: cells 53992 (53983 standard, 9 macros)
   synth: area 21712.2 um2 with macros, sequential 5365.1 um2
   synth: SLVT 0.0% of standard cells

.. list-table::
   :header-rows: 1

   * - PE_ROWS
     - synthesized cells
     - placed cells
     - forward cycles per sample (limit)
     - backward cycles per sample (limit)
   * - 4
     - 61,725
     - 65,749 (place-1)
     - 9,232 (9,600)
     - 16,480 (18,000)
   * - 3
     - 53,992
     - 57,503 (place-2)
     - 12,304 (12,800)
     - 22,624 (24,000)

Three rows come nearer to the planned 50,000 placed instances, so they are
the build. The remaining excess over the plan's estimate lies in the data
buffers that the plan fixes (band, dense and reorder buffers), which are
already clock-gated by write group.

The bench passes all eleven runs at three rows and prints
``FIGURE forward_cycles 12304``, ``FIGURE backward_cycles 22624`` and
``FIGURE pe_count 6``, equal to the reference model.
