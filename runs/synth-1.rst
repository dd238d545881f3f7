synth-1: first synthesis of the full tile
=========================================

The first synthesis of the whole RTL (commit d4e5d2f, ``make synth``, LVT at
the slow corner) gave 76,163 cells: 76,154 standard cells and the nine
macros, 24,845 um2 with macros, of which 6,278 um2 sequential. The plan
expects about 50,000 placed instances and 8,300 um2 of cells.

::

   synth: cells 76163 (76154 standard, 9 macros)
   synth: area 24845.3 um2 with macros, sequential 6278.1 um2
   synth: SLVT 0.0% of standard cells

Counting flops by the unit in their names showed where the excess lies. The
packer, the gradient unpacker and the gradient output held 12,100 of the
21,530 flops, almost all of them data storage (band buffers, the dense
buffer, reorder groups). ASAP7 has no flop with an enable, so each stored
bit also cost a hold multiplexer, and a reset gate where the storage was
reset.

Fix: storage that holds only data loses its reset, and a clock gate per
write group replaces the hold multiplexers (:doc:`synth-2`).

PE count
--------

The array is the part that PE_ROWS scales. Synthesised alone with the same
script, it has 28,111 cells at PE_ROWS = 4 and 20,786 at PE_ROWS = 3, so
three rows save 7,325 cells.
