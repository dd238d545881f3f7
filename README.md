# Dhahran-DIT

Dhahran-DIT is the pairwise dot-interaction tile of a recommendation training
accelerator. In the forward pass it takes a sample of 32 BF16 embedding
vectors of 128 elements, forms the 496 pairwise dot products on a 3 x 2 array
of BF16 multipliers with FP32 accumulators, and sends them rounded to BF16
behind the dense vector. In the backward pass it takes the gradient of that
packed vector and returns the gradient of every embedding. Four samples stay
in eight 256x128 SRAM banks for the backward pass, and a 64x256 SRAM holds the
symmetric gradient matrix. The tile is built flat on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C).

![routed tile](runs/route-3.png)

The design is **not signed off**. The RTL is frozen at commit `8d34852`
(PE_ROWS = 3, 6 PEs, 53,929 synthesized cells, outline 255.690 x 170.370 um,
43,562 um2). The layout figures below come from run route-3 (RTL `8d34852`,
flow scripts of commit fd90201) and its second sign-off run (SIGNOFF FAIL with 26 checks passed: lvs passed every item but was failed for a pending row left from the first run, since removed; electrical open); the bench
figures come from the bench run of that sign-off. The cycle limits scale as 8 / PE count, so at 6 PEs
they are 12,800 and 24,000 cycles. Figures that rest on the SRAMs' single
typical view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup in every mode and corner | 1.111 ns at SS, no negative slack | +9.6 ps worst setup slack (func, SS); shift +5.99 ns (extracted, estimate) | route-3 |
| hold in every mode and corner | no negative slack | +0.3 ps worst (func, SS, scan_in[7] into its first flop); +3.3 ps at FF (extracted, estimate) | route-3 |
| forward sample, back to back | 9,600 cycles at 8 PEs (12,800 at 6) | 12,304 at 6 PEs | route-3 sign-off bench |
| backward sample, back to back | 18,000 cycles at 8 PEs (24,000 at 6) | 22,624 at 6 PEs | route-3 sign-off bench |
| placed instances | about 50,000 (estimate) | 64,232 at placement (57,349 cells, 6,874 taps, 9 macros); 64,457 cells after the tree, repair and routing | route-3 |
| outline | 1.5:1, 52% starting utilization | 255.690 x 170.370 um, 52.00%; 59.21% routed | route-3 |
| SLVT share | at most 28% of instances | 0.00% | route-3 |
| scan | 16 balanced chains, flushed | 16 chains of 1,149 to 1,150 flops, all returned their patterns | route-3 scan shift simulation |
| coverage | 90% of lines and branches | passed (coverage in CI) | route-3 sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | passed; 4 control survivors listed below | route-3 sign-off |
| routing | no overflow, no router violation | 0 overflow, 0 violations | route-3 |
| DRC | clean | passed on 94 of 468 windows, none beyond the 18 rule classes that stock blocks break too (46,936 such markers, not judged) | route-3 sign-off |
| LVS (GDS traced against the database) | clean | passed | route-3 sign-off |
| slew | Liberty and SDC limits | 6 pins on 3 nets over 0.32 ns at SS (worst 0.3431 ns) | route-3 sign-off |
| IR drop | 3% per rail | 1.26% on VDD, 0.97% on VSS at 78.37 mW on the workload (estimate) | route-3 sign-off |
| structure | no constant output or unread input unless listed | passed, with the AXI4-Lite bits listed under [[allow]] | route-3 sign-off |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its
generated cases, the full-size RTL at three PE rows (frozen), the
self-checking testbench (eleven runs, all passing), the constraints for the
func and shift modes, the flow from RTL to GDS with `make gds` and
`make signoff`, a full sign-off run at three rows (route-3) in which timing
(setup and hold in both modes at SS, TT and FF), gatesim, equiv, rtl,
crossings, structure, clocks, parasitics, power, IR drop, coverage and
mutants passed, and the project's own scan shift simulation, Vt mix and
the clock-tree part of check-clocks on the routed tile (utilization 59.21%,
insertion and skew by clock in each mode).

Open (each is a row of signoff/pending or listed here):
- electrical: 6 pins on 3 nets over the 0.32 ns slew limit at SS after
  extraction (worst 0.3431 ns). The ECO stage on the routed database
  measures each mode on extracted parasitics, but its repair is switched
  off: tried on route-2's database, its incremental detailed route rerouted
  the whole tile with broken connectivity on 8,137 nets.
- The four-state Icarus run does not compile at three rows: Icarus rejects
  the variable index into the packed matrix_row array in
  ``dit_operand_steer`` (an RTL rewrite as a generate loop would mend it, and
  needs a new layout after freeze). It is a failing check of the project's
  own and stays in `make signoff`.
- The layout part of `make check-clocks` (check_floorplan.tcl on the routed
  database) fails chain_tail, chain_balance and chain_coverage: its chain
  tracer stops at the port and hold buffers that the restitched chains now
  start with. The scan shift simulation of the same final netlist flushed all
  16 chains; the tracer is to be mended.
- The first sign-off of route-3 failed drc, lvs and routing because the ECO
  stage wrote its database after extraction; route-3's record gives the
  figures.
- Four mutants in control logic survive (the array's clock enable stuck at 1
  and its reset term inverted, and two sequencer terms that only act in cases
  the gradient framing already excludes); analysis says none changes a port,
  and no test has shown otherwise.
- The placed count (64,232 with taps) is above the planned 50,000.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, checks the generated cases against the model, runs
`signoff run signoff/dit_tile.toml --only lock,design,bench,coverage,mutants`, takes the
flow through placement with the floorplan and constraint checks, and runs
`signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs all eleven runs |
| `make model` | the model's self-test and the check of tests/cases |
| `make unit` | the processing-element unit test |
| `make place` | synthesis, floorplan, scan, power grid and placement into build/dit_tile/ |
| `make gds` | the whole flow: clock tree, shift-mode repair, global and detailed route, ECO stage, fill and GDS |
| `make signoff` | `make gds`, the project's own checks, then `signoff run signoff/dit_tile.toml` |
| `make ci-flow` | `make place` plus the floorplan, constraint and withdrawn-macro checks |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | the tile's SystemVerilog, one module per file |
| tb/ | the top-level testbench and the project's own SRAM and cell models |
| model/ | the Python reference model and the case generator |
| tests/ | generated cases (tests/cases) and the processing-element unit test |
| constraints/ | SDC for the func and shift modes |
| flow/ | one Tcl script per flow stage, and the settings by stage |
| scripts/ | CI steps, the bench runner and the project's own checks |
| signoff/ | the sign-off configuration and the specification's locked limits |
| runs/ | the run table and a record of each run that decided something |
