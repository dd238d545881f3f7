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

![placed tile](runs/place-2.png)

The design is **not signed off**. The figures below come from commit
`cbfd178` (PE_ROWS = 3); the run named in each row made it. The cycle limits
scale as 8 / PE count, so at 6 PEs they are 12,800 and 24,000 cycles.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS | +86.6 ps worst setup slack, ideal clocks, placement parasitics | place-2 |
| forward sample, back to back | 9,600 cycles at 8 PEs (12,800 at 6) | 12,304 at 6 PEs | bench workload |
| backward sample, back to back | 18,000 cycles at 8 PEs (24,000 at 6) | 22,624 at 6 PEs | bench workload |
| placed instances | about 50,000 (estimate) | 57,503 cells, 6,874 taps, 9 macros | place-2 |
| outline | 1.5:1, 52% starting utilization | 255.744 x 170.370 um, 52.00% | place-2 |
| SLVT share | at most 28% of instances | 0% | place-2 |
| scan | 16 balanced chains | 16 chains of 1,149 to 1,150 flops | place-2 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | signoff --only coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 16 of 20 | signoff --only mutants |
| setup and hold in every mode, both corners | no negative slack | not run at three rows; at four rows +16.4 ps setup, +10.6 ps hold (estimate) | route-2 |
| routing, DRC, LVS | clean | not run at three rows; at four rows 0 overflow, 0 router violations, 0 DRC markers beyond the stock classes, LVS passed | route-2 |
| IR drop | 3% per rail | not run at three rows; at four rows 1.14% at 83.2 mW (estimate) | route-2 |
| slew, structure | Liberty limits, no constant output or unread input | at four rows 10 pins over the slew limit, 2 constant outputs, 32 unread inputs, 16 doubly driven scan outputs | route-2 |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its
generated cases, the full-size RTL at three PE rows, the self-checking
testbench (eleven runs, all passing), the constraints for the func and shift
modes, the flow from RTL through detailed placement on the designed
floorplan, and the project's own checks (scan shift simulation, four-state
run, Vt mix, clocks, floorplan).

Open:
- The clock tree, routing and GDS stages exist and have been run at four PE
  rows. The best run (route-2) ends SIGNOFF FAIL on structure, electrical
  and record, which signoff/pending lists; no full sign-off run exists at
  three rows.
- At four rows the clock tree and timing repair took the placed count from
  65,749 to 95,860 cells; with the raised hold margins the first hold pass
  alone added 22,712 buffers, most of them on scan inputs; the chains'
  order and the tree's skew need work before the count nears the planned
  50,000.
- Four mutants in control logic survive (the array's clock enable stuck at 1
  and its reset term inverted, and two sequencer terms that only act in cases
  the gradient framing already excludes); analysis says none changes a port,
  and no test has shown otherwise.
- Assertions in the packer and the gradient output can fire before reset
  when a simulation starts from random state; those in the sequencer and the
  unpacker are guarded.
- The RTL is not frozen.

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
