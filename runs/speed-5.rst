speed-5: release 2.0's post-route repair with delay cells routed
=================================================================

Release 2.0's repair stage is release 1.1's eco/repair.sh. In speed-2,
speed-3 and speed-4 it found nothing to mend, so its route of delay cells
never ran in the flow, and the trials of speed-3 that raised the hold target
stopped in detailed routing with DRT-1231 on a scan-enable pin without an
access point. This run shows that route on 2.0's layout (design review,
finding S4).

What changed
------------

Release 2.0 routes the repair's delay cells with its own release2/route.tcl,
which make installs as eco/route.tcl in build/dit_tile_1g, with release 1.1's
route beside it as eco/route_1_1.tcl, unchanged. Each attempt runs release
1.1's route in a session of its own: the release route's breaks joined, the
nets without wires routed among the existing ones. Where detailed routing
stops with DRT-1231 on a pin, the next attempt starts again from the
repaired database with that pin's net cleared of its wires as well, so that
it is routed with the delay cells' nets. A pin named twice, a stop of another
kind or a fourth stop fails the stage. The clearing session was seen to
fail on a pin name that is not in the database.

The trial is ``make r2-repair-trial`` (commit a64d3e3), not part of
``make signoff``: a scratch copy of speed-3's routed build folder
(build/dit_tile_1g_repair_trial, 6_4_route.odb equal to speed-4's) with
release 1.0's eco_hold_margin raised from 3 to 16 ps in that copy alone, and
eco/repair.sh run there as the flow runs it. The first run of the target had
its second route attempt ended by the machine's out-of-memory killer, while
speed-4's release build ran beside it (14.5 GB for the trial's router). The
route and the final timing of eco/repair.sh were then run again in the same
folder from the same repaired database, by the same commands, with the trial
made the first process that the killer takes.

Result
------

::

   eco_repair: func FF, 97 cells swapped to a slower flavour
   eco_repair: func FF, 1000 delay cells, 2000 nets to route
   eco_repair: shift FF, 916 delay cells, 1832 nets to route
   eco_route_2_0: attempt 1, release 1.1's route from 7_6_repair_hold_shift_SS.odb
   eco_route: 30 breaks joined on 27 nets
   [ERROR DRT-1231] Pin u_operand_steer.g_lane\[1\].g_used.g_buffer\[0\].chunk\[81\]_reg/SE does not have access point
   eco_route_2_0: wires of net8198 (62 pins) destroyed for u_operand_steer.g_lane\[1\].g_used.g_buffer\[0\].chunk\[81\]_reg/SE
   eco_route_2_0: attempt 2, release 1.1's route from 6_5_eco_shift.cleared.odb
   eco_route: 30 breaks joined on 27 nets
   eco_route: 0 violations after detailed routing
   eco_route_2_0: routed in attempt 2, 1 nets cleared beside the repair's
   eco_repair: func SS, setup 30.5 ps, hold 19.9 ps, 0 slew and 0 capacitance misses
   eco_repair: func TT, setup 163.1 ps, hold 20.7 ps, 0 slew and 0 capacitance misses
   eco_repair: func FF, setup 211.5 ps, hold 14.9 ps, 0 slew and 0 capacitance misses
   eco_repair: shift SS, setup 3520.3 ps, hold 19.9 ps, 0 slew and 0 capacitance misses
   eco_repair: shift TT, setup 3648.5 ps, hold 20.7 ps, 0 slew and 0 capacitance misses
   eco_repair: shift FF, setup 3721.7 ps, hold 14.9 ps, 0 slew and 0 capacitance misses
   eco_repair.sh: passed

The repair placed 1,916 delay cells (HB1xp67 and HB2xp67) and swapped 97
cells to RVT. Detailed routing of the 3,832 split nets and the cleared
scan-enable net went from 1,157 violations after the first pass to 127, 114,
3 and 0 (9 min 40 s at 6 threads, 14.5 GB at peak); the first attempt had
stopped 12 minutes in. Every mode and corner meets timing on the routed
database's own extraction: setup +30.5 ps at func SS as before the repair,
hold +14.9 ps at FF where it was +7.6 ps. Hold at FF stays under the raised
target of 16 ps, since a repair session takes at most 1,000 endpoints.

The picture marks each delay cell by a 1.5 um square (release2/trial_marks.tcl):
they gather on the scan hops of the operand steer, the gradient unpacker
and the output buffers, and in the columns beside the bank pairs.

.. image:: speed-5.png
   :width: 600

Not done here: the trial database was neither finished, signed off nor
streamed to GDS; it shows the repair's route and timing only. The flow's
own repair still adds no delay cell (speed-4).
