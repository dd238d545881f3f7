# Dhahran-DIT

Dhahran-DIT is the pairwise dot-interaction tile of a recommendation training
accelerator. In the forward pass it takes a sample of 32 BF16 embedding
vectors of 128 elements, forms the 496 pairwise dot products on a 3 x 2 array
of BF16 multipliers with FP32 accumulators, and sends them rounded to BF16
behind the dense vector. In the backward pass it takes the gradient of that
packed vector and returns the gradient of every embedding. Four samples stay
in eight 256x128 SRAM banks for the backward pass, and a 64x256 SRAM holds the
symmetric gradient matrix. The tile is built flat on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C). It is one flat netlist with no partition
inside, so every path is timed flat on the tile's own extraction and no flat
timing across a hierarchy is needed at this level.

![routed tile](runs/route-5.png)

**Release 1.0. The tile is not signed off.** Its sign-off run reads SIGNOFF
OPEN: 27 checks pass and one hold path misses by 1.6 ps at FF (below). The
figures come from run route-5: a fresh clone of commit ef551b5 built the RTL
of commit 5960386 through detailed routing with `make signoff`, whose ECO stage
then failed (runs/route-5). That routed database was finished and signed off
with the scripts of commit ab361c7, which equal ef551b5's flow, by
`signoff run signoff/dit_tile.toml --record` (runs/signoff.csv). Figures that
rest on the SRAMs' single typical view are estimates. The release run,
`signoff run signoff/dit_tile.toml --release` on the same build, reads SIGNOFF
FAIL with 28 checks passed and only slack failed, because under the release
bars the open hold item fails. Release 1.0 is commit 8003142. The cycle limits scale
as 8 / PE count, so at 6 PEs they are 12,800 and 24,000 cycles.

| target | limit | measured | run |
|---|---|---|---|
| setup in every mode and corner | 1.111 ns at SS, no negative slack | +24.9 ps worst (func SS, port path grad_out_ready); shift +3.54 ns | route-5 |
| hold in every mode and corner | no negative slack | **-1.6 ps** at FF in func and shift, one endpoint (a scan hop); +2.7 ps at TT, +7.8 ps at SS | route-5 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 over; worst slew 271.3 ps (limit 320), capacitance 15.99 fF (limit 23.04) at SS | route-5 |
| forward sample, back to back | 9,600 cycles at 8 PEs (12,800 at 6) | 12,304 at 6 PEs | route-5 sign-off bench |
| backward sample, back to back | 18,000 cycles at 8 PEs (24,000 at 6) | 22,624 at 6 PEs | route-5 sign-off bench |
| outline | 43,561 to 43,563 um2, 1.5:1, 52% starting utilization | 255.690 x 170.370 um, 43,562 um2, 52.01%; 59.44% routed | route-5 |
| placed instances | about 50,000 (estimate) | 64,330 at placement (57,447 cells, 6,874 taps, 9 macros); 65,273 cells after routing | route-5 |
| clock-pin slew | 60 ps at TT | 34.7 ps | route-5 |
| port skew | 55.6 ps (core_clk) | 30.3 ps at SS | route-5 |
| IR drop | 3% per rail | 1.77% VDD, 1.02% VSS at 78.53 mW on the workload (estimate) | route-5 |
| routing, DRC, LVS | clean | 0 overflow, 0 router violations, DRC and LVS passed | route-5 |
| equivalence, gate-level simulation | final netlist equal to RTL; bench passes | equiv, rtl and gatesim (22 of 22) passed | route-5 |
| coverage | 90% of lines and branches | 99.55% lines, 99.34% branches | route-5 |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 80%; survivors listed below | route-5 |
| scan | 16 balanced chains, flushed | 16 chains of 1,149 to 1,150 flops, all flushed | route-5 own checks |
| four-state reset | no control output unknown after reset | passed, 48,811 checks over 3,767 cycles | route-5 own checks |
| hand-off views | loaded back, timing within a few ps of sign-off | func setup and hold within 1.3 ps at SS, TT and FF, shift setup equal; **shift hold 8.5 to 14.0 ps higher than sign-off (check fails)** | route-5 check-views |

## What is closed and what is open

Closed, each on route-5 unless named:
- The specification, interface, rebanking note and integration notes (doc/),
  the reference model, and the RTL at three PE rows, frozen at 8d34852 with
  one change after freeze (the gradient matrix column select, proven equal by
  `make equiv-freeze`).
- Sign-off: every check but slack passed, among them electrical (closed by a
  35% slew reserve at global route, runs/route-4), equiv, rtl and gatesim
  (after the restitch fault of route-4 was fixed), drc, lvs, routing, clocks,
  IR drop, power, crossings, structure, coverage, mutants and the die-area
  goal.
- The own checks of `make own-checks`: scan shift simulation, four-state run,
  freeze equivalence, Vt mix, clocks with the chain tracer (which now follows
  buffers and inverters), clock gating of all nine macros and the array and
  buffer groups, the floorplan checks, the scan-flop function behind the
  shift-mode hold exception, and the SBY proofs. Each was seen to fail on its
  damaged input. On route-5 `make own-checks` passed: 36 floorplan and chain checks
  (chains of 1,149 and 1,150 flops), 8 clock-gating checks (all nine macros
  behind their gates, 15,183 of 18,399 registers on gated clocks), and the
  rest as listed.
- The hand-off views, built by `make views` and loaded back by
  `make check-views` (not committed, so that each comes from the layout beside
  it).
- The tile is flat, so no flat timing across a hierarchy is needed: every path
  is timed on the one netlist with its own extraction.

Open (signoff/pending and here):
- slack: hold -1.6 ps at FF in func and shift on one scan hop between clock
  leaves of bank pairs 3 and 2. A hold buffer on the routed database would
  fix it, but the ECO stage's in-place reroute left router violations in all
  four real tries (179, 1,130, 6 and 8, runs/eco-1 and runs/route-5), so the
  repair stays in the earlier stages and this miss is open.
- `make signoff` from a fresh clone therefore stops at the ECO stage; the
  release layout was finished by hand from that clone's routed database.
- Mutants 98 and 109 (the PE array clock enable) still survive the sign-off
  count: the bound enable check runs in `make bench` only, because sign-off
  refuses a bench that reaches inside the design. Mutants 102 and 105 change
  no output, proven by `make prove-mutants`, and stay listed.
- The global-route estimate still reads slew up to 1.48 times low on nets
  that run beside a bus, since it has no coupling; the 35% reserve covers it.
- `make check-views` fails on shift hold: the views' shift timing reads 8.5
  to 14.0 ps more hold slack than sign-off (func agrees within 1.3 ps, shift
  setup exactly). With scan_en held at 1, OpenSTA and the kit's conditional
  ICG arcs pass no clock edge through the gates, so registers behind them go
  untimed in the view run, while sign-off times them. The handed-off shift
  SDC is therefore optimistic for hold; time shift with scan_en free.
- The handed-off SDC keeps `-reference_pin` on the port budgets rather than
  resolved numbers, which would lose 54 to 60 ps of common clock path credit.
- The placed count (64,330) is above the planned 50,000; the specification
  gives it by unit.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, checks the generated cases against the model, runs
`signoff run signoff/dit_tile.toml --only lock,design,bench,coverage,mutants`,
takes the flow through placement with the floorplan and constraint checks,
and runs `signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs all eleven runs, with the bound PE array clock-enable check |
| `make model` | the model's self-test and the check of tests/cases |
| `make unit` | the processing-element unit test |
| `make place` | synthesis, floorplan, scan, power grid and placement into build/dit_tile/ |
| `make gds` | the whole flow: clock tree, shift-mode repair, global and detailed route, ECO stage, fill and GDS |
| `make views` | the hand-off views into build/dit_tile/views/: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, plain SDC per mode |
| `make own-checks` | the project's own checks, each with its failing case (below) |
| `make signoff` | `make gds`, `make views`, the own checks, `signoff run signoff/dit_tile.toml --record`, then `make check-views` |
| `make ci-flow` | `make place` plus the floorplan, constraint and withdrawn-macro checks |

One `make signoff` from a fresh clone rebuilds every result from the
committed files. It takes about two hours on 15 cores, and on the release layout it stops
at the ECO stage (see above).

The own checks are the scan shift simulation of the final netlist, the
four-state reset simulation of the RTL, the equivalence of the RTL changed
after freeze, the Vt mix, the clock checks with the chain tracer, the clock
gating of every bank and array enable, the floorplan checks, the scan-flop
function behind the shift-mode hold exception, and the SBY proofs of the two
sequencer mutants. Each has a target that shows it failing on a damaged
input.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
Yosys with read_slang, SBY with Z3, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, rebanking note, design review table, integration notes |
| rtl/ | the tile's SystemVerilog, one module per file |
| tb/ | the top-level testbench, its bound checks, and the project's own SRAM and cell models |
| formal/ | SBY proofs for the sequencer mutants |
| model/ | the Python reference model and the case generator |
| tests/ | generated cases (tests/cases), the four-state and scan shift benches, and the processing-element unit test |
| constraints/ | SDC for the func and shift modes |
| flow/ | one Tcl script per flow stage, the hand-off views, and the settings by stage |
| scripts/ | CI steps, the bench runner and the project's own checks |
| signoff/ | the sign-off configuration and the specification's locked limits |
| runs/ | the run table and a record of each run that decided something |
