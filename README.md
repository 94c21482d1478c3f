# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![placed layout](runs/layout.png)

The block is **not signed off**. The RTL, the testbench and the flow through placement are complete, and the function checks pass. The clock tree, routing, the whole sign-off run and the power ratios are still open (see "Status").

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | bench run `workload`, commit FILLCOMMIT |
| correction latency | at most 12 cycles | 11 | every bench run, commit FILLCOMMIT |
| tracker updates after the last beat | at most 128 cycles | 44 (83 at `NUM_TX` = 6) | bench runs `workload`, `align`; `make sim-gap` |
| bit-exact output against the model | all runs | 8 of 8 runs pass | `signoff run --only bench`, commit FILLCOMMIT |
| line and branch coverage | 90% | 99.8% and 98.9% | `signoff run --only coverage`, commit FILLCOMMIT |
| mutants caught | 85% (control 70%) | 93.3% (control 85.0%) | `signoff run --only mutants`, commit FILLCOMMIT |
| setup at the slow corner, placed | WNS at least -0.42 ns before routing | FILLWNS | run record FILLRUN |
| placed cells | about 31,000 | FILLCELLS | run record FILLRUN |
| core outline | 4:1 at 53% | 2,600.64 x 650.16 um, FILLUTIL | `make ci-flow` |
| setup and hold at both corners, routed | no violation | not yet run | |
| IR drop | at most 3% per rail | not yet run | |
| idle and half-load power | at most 15% and 60% of full load | not yet run | |
| flops behind clock gates | at least 90% | FILLGATED | FILLGATEDSRC |

## Status

Closed: specification and interface (doc/), design review table, bit-exact reference model and vector generator, the complete RTL at full size, the self-checking testbench (eight runs, 2 s of simulation together), constraints for the functional and scan shift modes, synthesis, floorplan, power grid, scan flop replacement and placement with timing repair.

Open, and listed in signoff/pending while they are missed: scan stitching, clock tree, routing, fill and GDS, the whole sign-off run (timing at both corners with parasitics, electrical, crossings, equivalence, gate-level simulation, layout, DRC, LVS, IR drop, power), the power ratios and the hand-off views.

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
