# Dhahran-DIT

Dhahran-DIT is the pairwise dot-interaction tile of a recommendation training
accelerator. In the forward pass it takes a sample of 32 BF16 embedding
vectors of 128 elements, forms the 496 pairwise dot products on a 4 x 2 array
of BF16 multipliers with FP32 accumulators, and sends them rounded to BF16
behind the dense vector. In the backward pass it takes the gradient of that
packed vector and returns the gradient of every embedding. Four samples stay
in eight 256x128 SRAM banks for the backward pass, and a 64x256 SRAM holds the
symmetric gradient matrix. The tile is built flat on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C).

![placed tile](runs/place-1.png)

The design is **not signed off**. The figures below come from commit
`ed27510`; the run named in each row made it.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS | +80.4 ps worst setup slack, ideal clocks, placement parasitics | place-1 |
| forward sample, back to back | at most 9,600 cycles at 8 PEs | 9,232 | bench workload |
| backward sample, back to back | at most 18,000 cycles at 8 PEs | 16,480 | bench workload |
| placed instances | about 50,000 (estimate) | 65,749 cells, 7,153 taps, 9 macros | place-1 |
| outline | 1.5:1, 52% starting utilization | 262.494 x 174.960 um, 51.98% | place-1 |
| SLVT share | at most 28% of instances | 0% | place-1 |
| scan | 16 balanced chains | 16 chains of 1,277 to 1,278 flops | place-1 |
| setup and hold in every mode, both corners | no negative slack | not run | |
| IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model and its
generated cases, the full-size RTL, the self-checking testbench (twelve runs,
all passing), the constraints for the func and shift modes, and the flow from
RTL through detailed placement on the designed floorplan.

Open:
- PE_ROWS stays 4 in this netlist although three rows come nearer to the
  planned 50,000 instances (about 54,400 cells against 61,725, runs/synth-2);
  the move to three rows is the next RTL change.
- Clock tree, routing, GDS and the full sign-off run have not been made.
- RTL is not frozen; coverage is not yet in CI.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, checks the generated cases against the model, runs
`signoff run signoff/dit_tile.toml --only lock,design,bench,mutants`, takes the
flow through placement with the floorplan and constraint checks, and runs
`signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs all twelve runs |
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
