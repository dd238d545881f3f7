route-6: SIGNOFF PASS from a fresh clone
========================================

``make signoff`` on a fresh clone of commit 5a7a98b, with build/ empty, in a
folder of its own, ran from synthesis to the hand-off views, the own checks,
``signoff run signoff/dit_tile.toml --record`` and ``make check-views``
without a stop. It is the first complete run whose sign-off reads SIGNOFF
PASS. runs/signoff.csv comes from this run's ``--record``.

::

   SIGNOFF PASS dit_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Up to detailed routing the run repeats route-5 exactly (same RTL, same flow
but for the views loaded, four threads and eight in detailed route). The RVT
views that every session now loads are barred from mapping and repair, and
every stage's figures equal route-5's:

::

   synth (44 s): 53,932 cells; floorplan: utilization 52.01% of 42,646.3 um2
   place (171 s): 64,330 placed instances (57,447 cells, 6,874 taps, 9 macros), setup +92.6 ps (ideal clocks)
   cts (481 s): after repair, setup 33.0 ps, hold 9.2 ps
   shift (87 s): after repair, setup 3456.8 ps, hold 14.0 ps
   grt (252 s): 0 overflow; after repair, setup 11.8 ps, hold 12.8 ps (fast)
   route (1,641 s, 8 threads): 0 violations after detailed routing

The ECO stage then found the scan hop of route-5 at -1.6 ps, swapped its two
wire buffers to RVT (runs/eco-2) and passed the database on without routing:

::

   eco: func mode, setup 28.3 ps, hold -1.6 ps, 0 slew and 0 capacitance misses
   eco: wire11896 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold at g_slot[2].u_pair.bank_address[7]_reg/SI from -1.6 to 0.8 ps, worst setup 28.3 ps
   eco: wire11897 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold at g_slot[2].u_pair.bank_address[7]_reg/SI from 0.8 to 4.0 ps, worst setup 28.3 ps
   eco: func mode, 67125 nets checked, 0 without wires
   eco: func mode, setup 28.3 ps, hold 3.7 ps, 0 slew and 0 capacitance misses
   eco: shift mode, no miss to repair
   finish (237 s): 65,273 cells of 12,358.3 um2, utilization 59.44%

.. image:: route-6.png
   :width: 600

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - setup, worst (func SS)
     - +24.9 ps
     - +24.9 ps (``grad_out_ready`` port path)
   * - setup, func TT and FF
     - +159.9 ps, +224.0 ps
     - +159.9 ps, +224.0 ps
   * - setup, shift SS
     - +3,542.0 ps
     - +3,542.0 ps
   * - hold, func SS, TT, FF
     - +9.5, +2.7, -1.6 ps
     - +9.5, +6.8, +3.7 ps
   * - hold, shift SS, TT, FF
     - +7.8, +2.7, -1.6 ps
     - +7.8, +10.2, +4.0 ps
   * - slew at SS, worst
     - 271.3 ps
     - 271.3 ps (limit 320)
   * - capacitance at SS, worst
     - 15.99 fF
     - 15.99 fF (limit 23.04)
   * - clock-pin slew at TT
     - 34.7 ps
     - 34.7 ps (limit 60)
   * - port skew, func SS core_clk
     - 30.3 ps
     - 30.3 ps (limit 55.6); shift scan_clk 54.5 ps (limit 500)
   * - IR drop (VDD, VSS)
     - 1.77%, 1.02%
     - 1.77%, 1.02% (limit 3%)
   * - power on the workload at TT (estimate)
     - 78.53 mW
     - 78.53 mW
   * - cells after routing, utilization
     - 65,273, 59.44%
     - 65,273, 59.44%
   * - routing, DRC, LVS
     - 0 violations, pass
     - 0 violations, 0 opens, 0 shorts; DRC passed (258 rules on 94 of 468 windows, 46,635 stock markers not judged); LVS passed
   * - equiv, rtl, gatesim
     - pass
     - pass (gatesim 22 of 22)
   * - bench forward, backward at 6 PEs
     - 12,304, 22,624
     - 12,304, 22,624 (9,228 and 16,968 scaled to 8 PEs, goals 9,600 and 18,000)
   * - coverage, lines and branches
     - 99.55%, 99.34%
     - 99.55%, 99.34%
   * - mutants, all and control
     - 100%, 80%
     - 100%, 80% (survivors 98, 102, 105, 109)

Sign-off's DRC draws 94 of the die's 468 windows. Two more draws on this
build, ``signoff run signoff/dit_tile.toml --only drc --seed 2`` and
``--seed 3``, each in a folder of its own, passed as well (48,484 and 44,130
stock markers not judged). Windows that none of the three draws took were
not checked.

Own checks and views
--------------------

``make own-checks`` passed in the same run: the scan shift simulation of the
final netlist flushed all 16 chains (122 s), the four-state run passed 48,811
checks over 3,767 cycles, the freeze equivalence, Vt mix, clocks with the
chain tracer, clock gating, floorplan, scan-mux and SBY checks passed, and
every failing case was caught.

``make views`` built every view, and ``make check-views`` loaded each back.
With the sequential views read without the clock gates' arc condition
(runs/eco-2), the view timing now agrees with sign-off within the 5 ps bar in
both modes:

::

   check_views: setup_slack_func_SS_ns        24.9 ps    26.2 ps    +1.3 ps
   check_views: hold_slack_func_FF_ns          3.7 ps     3.7 ps    +0.0 ps
   check_views: hold_slack_shift_SS_ns         7.8 ps    10.7 ps    +2.9 ps
   check_views: hold_slack_shift_TT_ns        10.2 ps    12.7 ps    +2.5 ps
   check_views: hold_slack_shift_FF_ns         4.0 ps     4.0 ps    +0.0 ps

The remaining shift difference comes from the port budgets. The handed-off
SDC serves every corner and so names one reference register for each budget,
the one nearest the mean clock arrival over SS, TT and FF, while sign-off
takes the register nearest the mean at each corner. For ``s_axi_wdata[0]`` at
SS, sign-off counts from ``u_operand_steer.g_lane[0].g_used.g_buffer[0].chunk[15]_reg/CLK``
(0.3964 ns) and the views from ``u_pack_skid.skid_data[136]_reg/CLK``
(0.4049 ns), so that port path reads +7.7 ps in sign-off and +16.3 ps in the
views. The views' worst shift hold at SS is then the internal hop from
``g_slot[2].u_pair.bank_write_data[88]_reg`` to ``counter_values[36]_reg/SI``
at +10.7 ps, which sign-off also reports at +10.7 ps.
