route-5: closure run from a fresh clone
=======================================

``make signoff`` on a fresh clone of commit ef551b5, with build/ empty, in
a folder of its own. Synthesis to detailed route ran as the Makefile runs it
(RTL of 5960386, flow of ef551b5). The ECO stage then measured func hold
of -1.6 ps and tried its repair, and its in-place reroute left 8 shorts, so
the stage failed and ``make signoff`` stopped there:

::

   eco: func mode, setup 28.3 ps, hold -1.6 ps, 0 slew and 0 capacitance misses
   eco: 1 cells added, 0 resized, 0 removed, 2 nets changed, 7 nets to route again
   eco: route attempt 1 stopped at u_packer.g_buffer1_row\[1\].g_entry\[5\].entry\[1\]_reg/SE, its net net7364 is routed again
   eco: route attempt 2 stopped at u_packer.g_buffer1_row\[2\].g_entry\[0\].entry\[2\]_reg/SE, its net net7401 is routed again
   eco: func mode, 8 router violations
   eco: FAIL the detailed route left 8 violations, see build/dit_tile/6_5_eco_func.drc.rpt
   6_5_eco_func: FAILED

The routed database of that clone (6_4_route) was then taken on by hand, in
a second clone of ab361c7 (same flow scripts): passed unchanged through both
ECO stages, finished by flow/finish.tcl, streamed by flow/gds.py, and signed
off with ``signoff run signoff/dit_tile.toml --record``. ``make views``,
``make own-checks`` and ``make check-views`` ran on the same build. The
release is this layout.

::

   synth: 53,932 cells; floorplan: utilization 52.01% of 42,646.3 um2
   place: 64,330 placed instances (57,447 cells, 6,874 taps, 9 macros), setup +92.6 ps (ideal clocks)
   cts: 2,960 hold buffers; shift: 1,171 hold buffers, hold +14.0 ps
   grt (299 s): 0 overflow; 262 slew buffers in 116 nets, 260 hold buffers; setup +11.8 ps, hold +12.8 ps (fast)
   route (1,718 s, 8 threads): 0 violations after detailed routing
   finish: 65,273 cells of 12,358.3 um2, utilization 59.44%; func setup +28.3 ps (slow), hold -1.6 ps (fast)
   SIGNOFF OPEN dit_tile (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: route-5.png
   :width: 600

Sign-off
--------

Every check passed but slack, whose two hold items at FF fail on one
endpoint, a scan hop between two clock leaves:

::

   fail hold/func/FF: -0.001573 ns (at least 0), g_slot[3].u_pair.bank_write_data[248]_reg/QN to g_slot[2].u_pair.bank_address[7]_reg/SI; 1 of 38724 endpoints miss
   fail hold/shift/FF: -0.001573 ns (at least 0), ... 1 of 38694 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-5
   * - setup, worst (func SS)
     - +9.6 ps
     - +24.9 ps
   * - hold, worst
     - +0.3 ps (func SS)
     - -1.6 ps (func and shift FF, one endpoint)
   * - slew at SS, worst
     - 343.1 ps, 6 pins over 320
     - 271.3 ps
   * - capacitance at SS, worst
     - 16.66 fF
     - 15.99 fF
   * - clock-pin slew at TT
     - 27.2 ps
     - 34.7 ps
   * - port skew, func SS core_clk
     - 34 to 45 ps
     - 30.3 ps (limit 55.6)
   * - IR drop (VDD, VSS)
     - 1.26%, 0.97%
     - 1.77%, 1.02%
   * - power on the workload
     - 78.37 mW
     - 78.53 mW
   * - placed cells after routing, utilization
     - 64,457, 59.21%
     - 65,273, 59.44%
   * - DRC, router violations
     - 0, 0
     - 0, 0 (46,635 stock markers not judged)
   * - equiv, rtl, gatesim
     - pass
     - pass
   * - bench forward, backward at 6 PEs
     - 12,304, 22,624
     - 12,304, 22,624

Worst paths by class
--------------------

From ``scripts/path_classes.tcl`` on the final database and its extraction
(the same as sign-off's), func mode. Paths through a macro are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - worst setup at SS
     - path
   * - SRAM read cycle, pair and sample select
     - +631.8 ps
     - bank 6 ``rd_out[102]`` to ``feat0_data[102]_reg``
   * - gradient matrix read
     - +799.0 ps
     - ``u_gmat`` ``rd_out[85]`` to ``g_matrix_row[1].entries[21]_reg``
   * - SRAM inputs
     - +592.0 ps
     - ``g_slot[0].u_pair.bank_we[0]_reg`` to bank 0 ``we_in``
   * - accumulator loop
     - +178.2 ps
     - ``g_row[2].g_col[0].u_pe.u_add.near_difference_q[20]_reg`` to ``sum[29]_reg``
   * - packer select
     - +399.4 ps
     - ``u_packer.read1_col_select[27]_reg`` to ``read2_rows[1][8]_reg``
   * - operand transpose wiring
     - +755.1 ps
     - ``in_row[38]_reg`` to ``u_pe_array.g_west[2].operand[22]_reg``
   * - AXI4-Lite
     - +486.6 ps
     - ``s_axi_araddr[10]`` to ``s_axi_rdata[7]_reg``
   * - ports
     - +24.9 ps
     - ``grad_out_ready`` to ``grad_out_data[124]_reg`` (the worst of the tile)

.. list-table:: Worst hold paths at FF
   :header-rows: 1

   * - slack
     - path
   * - -1.6 ps
     - ``g_slot[3].u_pair.bank_write_data[248]_reg`` to ``g_slot[2].u_pair.bank_address[7]_reg/SI`` (scan hop)
   * - +3.7 ps
     - ``status_value[0]_reg`` to ``s_axi_rdata[0]_reg/D`` (core to AXI read data)
   * - +5.4 ps
     - ``u_packer.g_staging[6].lane_high[2]_reg`` to ``u_pack_skid.skid_data[210]_reg/D``
   * - +6.3 ps
     - ``status_value[6]_reg`` to ``s_axi_rdata[6]_reg/D``

Cause of the one miss, and what is left
---------------------------------------

The hop crosses from a leaf of bank pair 3 to one of pair 2: the capture clock
arrives 55.5 ps after the launch clock at FF, and two BUFx4f on the way
give 31.3 ps. Global route left every hold path at +12.8 ps or more on its
estimate, and after detailed routing this one read -1.6 ps. A hold buffer on the routed database is the fix,
and the ECO stage inserted one, but its in-place reroute could not route it
clean, as in each try of runs/eco-1. The next run would keep a larger hold
margin at global route for scan hops between leaves, or order the chains so
that no hop crosses between bank pairs; neither fits in this session.

Own checks and views
--------------------

``make own-checks`` passed on this build: the scan shift simulation flushed
all 16 chains (175 s), the four-state run passed 48,811 checks, the freeze
equivalence, Vt mix, clocks (36 floorplan and chain checks, chains of 1,149 and
1,150 flops), clock gating (8 checks, 15,183 of 18,399 registers on gated
clocks, every macro behind its ICG), scan-mux and SBY checks passed, and each
failing case was caught.

``make views`` built every view. ``make check-views`` loaded the LEF and the
Liberty models back, found the SDC plain, and timed the netlist, SPEF and SDC
per mode and corner. Func agrees with sign-off within 1.3 ps and shift setup
exactly, but shift hold does not, so the check failed:

::

   check_views: hold_slack_shift_SS_ns         7.8 ps    16.3 ps    +8.5 ps  FAIL, over 5 ps
   check_views: hold_slack_shift_TT_ns         2.7 ps    16.7 ps   +14.0 ps  FAIL, over 5 ps
   check_views: hold_slack_shift_FF_ns        -1.6 ps    10.6 ps   +12.1 ps  FAIL, over 5 ps

With scan_en held at 1 by the shift SDC, OpenSTA on the kit's Liberty passes
no clock edge through the ICG cells, whose clock arcs are conditional, so the
registers behind the gates are not timed in the view run; sign-off times them
(on route-3 the same cause gave 3 ps). The handed-off shift SDC is therefore
optimistic for hold, and ``check-views-fails`` did not run after it. Not run
on this build: ``make ci`` (run on ab361c7 in a clean clone, passed in 13.5
minutes).
