route-4: slew margin at global route, and a restitch that cut two registers
===========================================================================

The RTL of commit 5960386 (the frozen RTL with the gradient matrix column
select rewritten, proven equal by ``make equiv-freeze``) taken from synthesis
to GDS with the stage scripts of commit 223129e, then
``signoff run signoff/dit_tile.toml --out build/signoff/preview``. The shift
SDC's hold exception at the AXI read-data D pins was added after the route,
so the ECO shift stage, finish and GDS were run again by hand with it. The
run decided two flow fixes and found one flow fault.

Electrical: the three nets of route-3
-------------------------------------

Route-3's six slew pins sat on three nets of the same kind:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - load
     - length
     - slew at SS, estimate / extracted
   * - ``_34937_``
     - ``_65205_`` AOI22x1 at (210.7, 96.7)
     - ``_65209_/A2`` OAI21x1 at (136.4, 96.9)
     - 97.5 um (M6 74.3, M7 11.8, M5 11.0)
     - 238.7 / 336.4 ps at the driver, 241.4 / 343.1 ps at the load
   * - ``_34964_``
     - ``_65237_`` AOI22x1 at (210.6, 95.9)
     - ``_65238_/C2`` OA222x2 at (136.9, 95.6)
     - 96.7 um (M6 73.8, M5 11.6, M7 11.3)
     - 233.4 / 335.7 ps, 235.9 / 342.3 ps
   * - ``_34974_``
     - ``_65249_`` AOI22x1 at (210.6, 95.0)
     - ``_65250_/C2`` OA222x2 at (137.4, 95.0)
     - 96.4 um (M6 73.2, M5 11.6, M7 11.5)
     - 233.6 / 335.7 ps, 236.2 / 342.0 ps

Each driver is the pair select of slot 3 (banks 6 and 7, read data bits 41,
36 and 34), placed in the channel between the two banks. Each load is the
sample select in the steering, in the middle gap. The router took each net
down to y = 84 um and west on M6 along the lower edge of the bank row, over
banks 6, 5 and 4, beside the rest of the read bus. The extracted wire
capacitance was 24.8 to 25.1 fF against 16.6 to 17.0 fF estimated, and two
neighbours on M6 alone coupled 8.3 fF each.

The layer figures that the repair uses are not wrong on average. A fit of
route-3's extracted capacitance over 6,897 nets longer than 20 um gives, per
um, M2 0.157, M3 0.168, M4 0.180, M5 0.158, M6 0.180 and M7 0.160 fF, within
15% of the platform's figures, and the resistance of the M6 segment (831 ohm
for 70 um) matched. The extracted-to-estimated slew ratio has a median of
0.97, but a tail: 1.31 at the 99th percentile and 1.50 at worst, for nets
estimated over 100 ps. The estimate has no coupling, and these nets run
beside a bus. So global route now repairs to 65% of the limit (a 35% slew
margin). In route-4 it buffered 116 nets (264 buffers, against 12 nets and
31 buffers at 10%), and sign-off found no slew miss:

::

   slew/func/SS 0 pins over; worst _65399_/C1 0.2722 ns (at most 0.32)
   capacitance/func/SS 0 pins over; worst _72084_/Y 16.5 fF (at most 23.04)
   slew/func/TT 0 pins over; worst ...u_icg/SE 0.2698 ns (at most 0.32)

The estimate and the extracted slew still do not agree on these nets, since
the estimate has no coupling. Over route-4's driver pins estimated above 100 ps
(4,024 pins), extracted over estimated slew is 0.97 at the median, 1.30 at the
99th percentile and 1.48 at worst, again on pair-select AOI22x1 outputs
(``_65398_``: 204.9 ps estimated, 268.6 ps extracted). The reserve, not the
estimate, keeps them under the limit: the worst estimate after repair was
206.0 ps, and the worst extracted slew 268.6 ps (the flow's dump, sign-off's
SPEF at SS).

The flow's own extraction also differed from sign-off's: the kit's LEF gives
the cuts no resistance, so the flow extracted with zero-ohm vias and read
route-3's worst hold 1.1 ps better than sign-off. flow/extract.tcl now sets
17.2, 11.8, 8.2 and 6.3 ohm per cut as the estimates do, and the ECO stage
read route-4's worst func hold as +2.2 ps, exactly sign-off's figure.

Shift hold at the AXI read data
-------------------------------

The ECO stage measured shift hold of -0.1 ps at SS, from
``status_value[6]_reg`` to ``s_axi_rdata[6]_reg/D``: in shift, the test
clock mux puts the AXI branch 107 ps behind the core registers. The ECO's
repair could not route clean (runs/eco-1, try 3). With scan_en held at 1 the
SDFH flops load SI (next state !SI), so the D pin is never captured in shift.
The shift SDC now drops the hold check at ``s_axi_rdata*_reg/D`` only, and
``make check-scan-mux`` proves from the kit's Liberty that every SDFH variant
ignores D with SE at 1 (and fails on a changed function). The other D paths
stay timed in shift.

Sign-off, and the fault it found
--------------------------------

::

   SIGNOFF FAIL dit_tile (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, rebuilt, record
   fail registers: 2 of 18408 registers' next states differ from the synthesised netlist: core_reset_seen_reg, u_operand_steer.column_lane[43]_reg

The netlist was wrong from the clock-tree stage on. At 5_place,
``wire7139``, a buffer that placement put on ``status_clear[0]_reg``'s output,
fed both ``core_reset_seen``'s set logic and, further on, scan_out. The
restitch walked back from each scan_out port through buffers to the old chain
tail, reached that shared buffer, and connected its input to the new tail
(``g_slot[1].u_pair.bank_address[4]_reg``). Gatesim then failed every run,
and the workload behind power and IR drop with it. The walk now stops at a
net with other loads, and the restitch stops with an error if any input other
than a scan input or an exclusive scan-out path changes its net. On route-4's
placed tile the old walk is caught by that guard
(``scan: the restitch moved 1 inputs off their nets: wire7142/A``) and the new
one passes. rebuilt failed on view entries that were not committed, and record
on the new shift exception.

The rest passed on this layout: slack (setup +29.2 ps and hold +2.2 ps at
worst, over both modes at SS, TT and FF), electrical, clocks (port skew
54.5 ps in shift against 500, 29.7 ps in func against 55.6; clock-pin slew
33.2 ps), drc, routing, lvs, structure, crossings, sdc, constrained,
exceptions, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - worst slew at SS
     - 343.1 ps (6 pins over)
     - 272.2 ps
   * - setup, func SS
     - +9.6 ps
     - +29.2 ps
   * - worst hold
     - +0.3 ps (func SS)
     - +2.2 ps (func FF)
   * - cells after routing
     - 64,457
     - 65,394
   * - utilization
     - 59.21%
     - 59.47%
   * - slew buffers at global route
     - 31
     - 264

.. image:: route-4.png
   :width: 600

Drawn without fill: macros in blue, the keep-out in red, cells coloured by
unit.
