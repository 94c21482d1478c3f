# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![routed layout](runs/layout.png)

The block is **not signed off**. The RTL, the testbench, the flow to a routed database and GDS, and the function checks are complete. Setup and hold at the corners, the SRAM pin loads, the whole sign-off run and the power ratios on the routed design are still open (see "Status").

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles | 44 (83 at `NUM_TX` = 6) | bench runs `workload`, `halfload`, `align`; `make sim-gap` |
| bit-exact output against the model | every run | 8 of 8 runs pass | `signoff run --only bench` |
| line and branch coverage | 90% | 99.8% and 98.9% | `signoff run --only coverage` |
| mutants caught | 85% (control 70%) | 93.3% (control 85.0%) | `signoff run --only mutants` |
| placed cells | about 31,000 | 46,741 routed (`NUM_TX` = 2, the count nearest the plan) | run record 09 |
| core outline | 4:1 at 53% | 2,600.64 x 650.16 um, 54.0% at global placement | `make ci-flow` |
| setup at the slow corner, placed | WNS at least -0.42 ns before routing | -0.02 ns | runs/runs.csv, run `07_tx2_place` |
| placement, macros, grid, routing, antennas, structure | no violation | all pass | run record 09 |
| setup, routed, slow corner | no violation | -0.115 ns on 10 endpoints | run record 09 |
| hold, routed, all corners | no violation | -0.101 ns on 12 endpoints (fast) | run record 09 |
| slew and capacitance | Liberty limits | 6 SRAM pins over (93 fF against 64 fF) | run record 09 |
| port-register skew | 2% of the period or 300 ps | 0.37 ns, inside the 500 ps allowed with macros | run record 09 |
| IR drop | at most 3% per rail | not yet run | |
| idle power | at most 15% of full load | 4.0% (estimate at placement) | run record 06 |
| half-load power | at most 60% of full load | 54.8% (estimate at placement) | run record 06 |
| flops behind clock gates | at least 90% | 94.45% (3,096 of 3,278) | `make gated-share` on the synthesised and placed designs |
| scan shift through every chain | all eight chains | 3 of 8 chains shift | `make scan-shift` on the final netlist |

The bench, coverage and mutant figures come from the CI run of commit 795f7cb. The routed design is that of run 08 (the flow of commit 795f7cb), and its sign-off figures come from the partial sign-off runs of run record 09.

## Status

Closed: specification and interface (doc/), design review table, bit-exact reference model and vector generator, the complete RTL at full size, the self-checking testbench (eight runs, 2 s of simulation together), constraints for the functional and scan shift modes, synthesis, floorplan, power grid, scan replacement, clock tree, routing, fill and GDS, and the own checks for the four-state simulation and the gated-flop share.

Open, each listed in signoff/pending with its figure: setup (-0.115 ns, from the accumulator clear) and hold (-0.101 ns) after extraction, the SRAM pin loads, scan chains 0 to 4, which do not shift in the scan simulation of the final netlist, and every check of the whole sign-off run that has not been made yet (gate-level simulation, equivalence, crossings, the grid and IR drop, power, DRC and LVS). The power ratios were measured at placement only. The load-independent share of power is 22.0% of full load, most of it the map reads, against the plan's budget of about 20%. A gate-level run of the workload from a random start failed during reset in the power estimate and has not been analysed.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants, then the flow through global placement with its own checks, the early sign-off run and the floorplan check |
| `make vectors` | regenerates tests/cases from the reference model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make sim-gap` | the workload at `NUM_TX` 2 and 6, outside the sign-off bench |
| `make place` | synthesis, floorplan, power grid, global and detailed placement into build/flow |
| `make final` | on from placement: scan stitching, clock tree, global and detailed routing, fill, final database and GDS |
| `make signoff` | the whole sign-off run |

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the vector generator |
| tb/, tests/ | testbench, its vectors (generated, with their generator) and model tests |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and the layout picture |
