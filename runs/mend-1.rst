mend-1: release 2.2, a new 1 GHz layout with the gradient-output mend
======================================================================

Release 2.2 is release 2.1's RTL with the gradient-output mend
(release22/1_mend.patch), laid out anew at 1 GHz by release 2.0's flow in
build/dit_tile_1g_r22 (release22/copy.sh), with the monitor keep-out open to
the south edge and release 1.0's pins (release22/3_flow.patch). This run is a
development build of commit cabc5b5 (checks of 40d48cd), started with build/
empty on a new machine, beside release 1.0's own flow. Its sign-off run,
without ``--record``, passed every check but record, which has no row for
this level until a ``make signoff`` records one (mend-2).

.. image:: mend-1.png

The tile after routing (``make r22-picture``). The keep-out, in red, now
reaches the south edge: no cell or M1 to M5 wire lies between it and the
edge.

The three faults
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - change
   * - a failed gradient cuts off the previous sample's gradient output
     - dit_grad_out dropped every queued block, drain stage and reorder group
       whose tag equalled job_tag, the tag of the newest backward job that had
       started a block. When the aborted job had started none, that was the
       previous job's tag, and the tag repeats every second job, so a third
       job's abort cleared the first job's waiting group
     - an abort drops results only when the newest backward job has started a
       block (job_has_block, cleared when a backward job starts), and then
       job_tag steps back, so the next job takes the freed tag and never that
       of an output still waiting at the sink
   * - the keep-out cannot be wired from the abstract
     - the floorplan blocked only the 20 x 20 um keep-out, so cells, rails
       and wires filled the strip between it and the south edge
     - the placement blockage and the M1 to M5 obstructions run from the
       south edge to the keep-out's top, the rows are split there, and the
       floorplan and abstract checks hold the channel
   * - capture hold at the 32 read-data flops is untimed
     - the shift SDC dropped the hold check at ``s_axi_rdata*_reg/D``
     - the exception is gone, so the shift repair and sign-off time these D
       paths under test clocking

Release 1.0's pin placer puts three north-edge pins (axi_aresetn, axi_clk,
rst_n) elsewhere for the 2.2 netlist, which frozen would reject, so 2.2's
floorplan copies every pin shape from release 1.0's floorplan database
(``floorplan: 1180 ports take their pins from ../dit_tile/2_floorplan.odb``).
frozen then reads 0 changes of ports, pins, pin order and outline.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup at SS (ps)
     - hold (ps)
   * - synthesis
     - 51
     - not timed
     - not timed
   * - placement
     - 221
     - +11.2 (estimate)
     - not timed
   * - clock tree and repair
     - 577
     - -67.1 before repair, +20.5 after
     - -70.5 before, +10.0 after
   * - shift hold repair
     - 89
     - +3,439.7 (shift)
     - -82.5 before (1,046 hold buffers), +11.8 after
   * - global route and repair
     - 496
     - -11.3 before, +10.2 after
     - +12.7 (FF)
   * - detailed route
     - 2,513
     - 0 violations
     -
   * - post-route repair (4 swaps, and very likely the one delay cell of runs/mend-4)
     - 1,874
     - +10.4
     - +8.5 (shift, FF)
   * - finish
     - 304
     - +10.5
     - +8.6 (FF)

Sign-off
--------

``make r22-signoff SIGNOFF_FLAGS=`` (views, ``make r22-checks``, sign-off
without ``--record``, check-views)::

    PASS  frozen       4 of 4 items passed, 358 s
    PASS  slack        36 of 36 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 1230 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1506 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dit_tile_1g_r22 (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (speed-4)
     - release 2.2 (mend-1)
   * - setup, func SS
     - +30.5 ps
     - +10.4 ps (emb_in_data[76] into emb_beat[76]_reg)
   * - setup, func TT and FF
     - +162.4, +211.6 ps
     - +165.9, +206.5 ps
   * - hold, func
     - +7.6 ps at FF
     - +8.2 ps at FF (scan_in[7] into a scan input)
   * - hold, shift
     - +7.9 ps at FF
     - +8.5 ps at FF; read-data D pins +12.2 ps at SS (counter_values[135]_reg
       into s_axi_rdata[7]_reg/D)
   * - clock insertion at SS (mean register arrival)
     - core_clk 423.2 ps, axi_clk 426.5 ps
     - core_clk 395.0 ps, axi_clk 404.9 ps
   * - port skew at SS
     - 33.7 ps
     - 30.9 ps
   * - clock-pin slew at TT
     - 38.2 ps
     - 26.1 ps
   * - worst slew at SS
     -
     - 298.4 ps (limit 320), 0 pins over
   * - IR drop, power (estimates)
     - 1.36% at 88.05 mW
     - 1.43% at 88.01 mW
   * - placed cells, utilization
     - 66,938, 59.79%
     - 67,538, 59.93%
   * - coverage
     - 99.56% lines, 99.35% branches
     - 99.57% lines, 99.20% branches
   * - mutants
     - 30 of 30, 16 of 20
     - 30 of 30, 15 of 20

The own checks of ``make r22-checks`` passed: 16 chains flushed by the shift
simulation, the floorplan check with the channel (36 passed), clock gating,
Vt mix (SLVT 0.13% of logic cells) and the four-state run. check-views and
check-views-fails passed, the latter with the new case of an abstract that
covers the channel on M4.

Capture hold
------------

``make r22-capture-hold`` times the 32 read-data D pins with 2.2's shift SDC
and the flow's extraction, one corner at a time:

.. list-table::
   :header-rows: 1

   * - database
     - SS
     - TT
     - FF
   * - release 1.0 (equal to route-6)
     - +0.6 ps
     - +3.6 ps
     - +4.2 ps
   * - release 2.2
     - +12.2 ps
     - +14.6 ps
     - +16.5 ps

With release 1.0's shift SDC the script stops with ``capture_hold: FAIL no
hold check at s_axi_rdata[0]_reg/D``. Releases 1.1 and 2.0 were not built
here, so their figure was not measured.

Abort tests
-----------

The three tests of release22/2_bench.patch run in the sign-off bench at
PE_ROWS 3 (in the framing run) and by ``make r22-bench-rows`` at PE_ROWS 4,
and pass. ``make r22-bench-fails`` runs them on release 2.1's sources with
2.2's bench::

    bench_rows: FAIL grad_abort_stall at PE_ROWS 3
    bench_rows: PASS grad_abort_burst at PE_ROWS 3
    bench_rows: FAIL grad_abort_chain at PE_ROWS 3
    bench_rows: FAIL grad_abort_stall at PE_ROWS 4
    bench_rows: FAIL grad_abort_burst at PE_ROWS 4
    bench_rows: FAIL grad_abort_chain at PE_ROWS 4
    r22-bench-fails: passed, every case fails without the mend

On 2.1 the failures read ``stopped after 255 of 256 beats`` (stall),
``253 of 256`` (burst, PE_ROWS 4) and ``254`` and ``252 of 256`` (chain),
then ``BACKWARD_SAMPLES: register 014 reads 00000000, expected 00000001``
and the next sample's beats out of place. The burst case is given for
PE_ROWS 4 only and passes on 2.1 at PE_ROWS 3.

Other checks seen to fail once:

- The floorplan check with the channel, on release 1.0's placed database:
  ``FAIL keepout_cells: 428 cells in the keep-out`` and ``FAIL
  keepout_supply_shapes: 1080 supply shapes on M1 to M5 in the keep-out``,
  besides the missing blockages.
- ``make r22-unchanged`` on a copy with a line added to dit_counters:
  ``r22-unchanged: FAILED, the patch must change only dit_grad_out and
  dit_regs``.

Fourth abort test
-----------------

release22/4_bench.patch (commit 006024c) adds grad_abort_early: the second
gradient ends early while its backward job runs its second block, with the
first gradient's last group waiting at a stalled sink, so the drop meets two
descriptor-queue entries of the first job (tag 1) and keeps them. It passes
at PE_ROWS 3 and 4, and also on release 2.1's sources, which drop the same
results in this case. On the same database, ``signoff run
signoff/dit_tile_1g_r22.toml --only lock,design,bench,coverage,mutants,gatesim``
with the new bench passed every check it ran: bench 16 of 16, gatesim 24 of
24, branch coverage 99.36% (618 of 622; 99.20% before), lines 99.57%,
mutants 30 of 30 and 15 of 20 with the same survivors. The kept entries are
stale (the first job's results have drained, and only its last group waits),
so a change that drops every queue entry whatever its tag still passes this
test; a change that drops every busy group fails it (254 of 256 beats).

What is weak or unchecked
-------------------------

- Setup at func SS is +10.4 ps, 20 ps less than release 2.0's, on the
  emb_in_data port path into the embedding beat register.
- A new control mutant survives: 108, ``~rst_n`` taken out of
  u_operand_steer's matrix_lane_enable, which leaves the matrix lanes unloaded
  during reset. Neither the bench nor the four-state run (run by hand on the
  mutated copy) catches it, since every backward step loads the lanes before
  the array reads them. That it changes no output is reasoned, not proven.
  The other survivors are release 2.0's (98, 102, 105, 109).
- Sign-off coverage of cabc5b5's bench leaves one new branch of the mend
  uncovered: no test aborts a job while a descriptor-queue entry belongs to
  another job (dit_grad_out, the else of the queue-drop loop). The fourth
  test below covers it.
- The burst test cannot choose whether B is aborted while running or released
  while held; it reproduces the fault's figures on 2.1. The stall tests cover one stall
  beat each (253 and 252 at PE_ROWS 3, 253 and 250 at PE_ROWS 4), not every
  beat of the stall windows in which the fault cuts an output short.
- The capture-hold figures of ``make r22-capture-hold`` use the flow's single
  extraction; sign-off's own is the one that signs off 2.2.
