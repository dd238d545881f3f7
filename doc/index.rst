Dhahran-DIT
===========

Dhahran-DIT (``dit_tile``) is the pairwise dot-interaction tile of the
recommendation training accelerator, built on ASAP7 for 900 MHz. The
specification gives the design, its schedule, floorplan and clocking. The
interface document defines everything seen at the ports and registers, and the
integration notes give what the chip team needs to place and bring up the
tile. The rebanking note compares the feature banks with the withdrawn plan of
one macro per slot.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   rebanking
   design_review
