# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![placement by unit](runs/placement_units.png)

The sign-off command passes on the routed design (`SIGNOFF PASS`, run records 15 and 16), and every target of the requirements is met on the routed design with extracted parasitics. `make signoff` from a clean clone rebuilt the same design and passed with every own check, and the release run passed (run record 16). This is release 1.0. Half-load power meets its limit of 60% by 0.03 points only. The RTL changed after the freeze for the clock gating, with the power reports as the reason (run records 14 and 15).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles | 44 (83 at `NUM_TX` = 6) | bench runs; `make sim-gap` |
| bit-exact output against the model | every run | every run passes on RTL, synthesised and final netlists | sign-off run of run record 15 (bench, gatesim) |
| line and branch coverage | 90% | 100% and 100% with three exclusions, each with its reason in signoff/vsync.toml | run record 15 |
| mutants caught | 85% (control 70%) | 90% (control 85%) in the whole runs, 93.3% in the release run, which sets mutant 33 aside; the survivors are proved equivalent by `make mutant-proofs` | run records 15 and 16; `make mutant-proofs` |
| placed cells | about 31,000 | 47,962 (42,196 logic cells) | run record 15 |
| outline | frozen die | 2,610.24 x 657.72 um (1,716,807 um2), goal met | run record 15 |
| setup, slow corner, extracted | no violation | +0.060 ns | run record 15 |
| hold, all corners, extracted | no violation | +0.022 ns | run record 15 |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean | run record 15 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | run record 15 |
| port-register skew | 500 ps with macros | 0.402 ns | run record 15 |
| clock insertion delay, skew, slew | (figures) | 3.59 ns, 0.80 ns, 125 ps | run record 15 |
| IR drop | at most 3% per rail | 0.07% | run record 15 |
| idle power | at most 15% of full load | 9.5% (3.363 of 35.398 mW) | run record 15, `make power-reports` |
| half-load power | at most 60% of full load | 59.97% (21.228 of 35.398 mW) | run record 15, `make power-reports` |
| flops behind clock gates | at least 90% | 94.45% (3,098 of 3,280) | run record 15, `make gated-share` |
| hand-off views | checked | LEF, pin and test-top checks pass (17.5 ps slow, 15.9 ps typical, 11.8 ps fast, tolerance 25 ps) | `make check-views` on the views of run 16 |
| standard-cell area | | 668,987 um2 | run record 15 |
| `make signoff` from a clean clone | SIGNOFF PASS and every own check | passed, results equal to run 16 (8 of 8) | run record 16, `make compare-builds` |
| release run | SIGNOFF PASS with `--release` | 31 passed | run record 16 |

The figures come from the design of run 16, built by the flow of commit ffecac2 (`make final`) and judged by the whole sign-off run of run record 15 (figures in runs/signoff.csv). Run 17, `make signoff` in a clean clone of commit ebd26ce, rebuilt it with an equal netlist, DEF, extraction, GDS and views, and gave the same figures (run record 16). The design files have not changed since commit ffecac2.

## Status

Closed: specification and interface (doc/), design review with the review of the clock-gating change (G1 to G8), reference model and vectors, RTL, testbench, constraints, synthesis, floorplan, grid, scan, clock tree with its own balancing, routing, ECO, GDS, hand-off views with their checks, power reports by unit and clock-gate level, integration notes, `make signoff` from a clean clone (SIGNOFF PASS, four-state, scan shift through all eight chains, gated share and both power ratios pass), and the release run (`signoff run --release`, SIGNOFF PASS). signoff/pending is empty.

Open and weaknesses:

- Half-load power is 59.97% of full load, 0.03 points inside the limit, against an aim of about 57%. What remains is power that runs for every subcarrier at both loads (run record 15). Gating the sequencer's counters was tried and dropped.
- The port-register skew is 0.402 ns, just over the aim of 0.40 ns (limit 0.5 ns).
- `make fourstate` simulates the RTL, not the final netlist.
- Scan capture is not timed and no test patterns exist.
- The sign-off command still counts mutants 11, 27 and 33 (90% caught) and control mutants 99, 105 and 107 (85%) of its draw as survivors. The release run sets mutant 33 aside by its own rule (93.3%). Each of the six is proved equivalent to the RTL by `make mutant-proofs` (Yosys, base case and induction, six of six proved), and `make mutant-proofs-bad` shows each proof rejecting a mutant that changes the ports. `make ci` runs the proofs.
- The project's power simulation runs the final netlist from a zero start only.

## RTL freeze

The RTL is frozen from the commit that declares it here, with the outline of the specification's section "RTL freeze": die 2,610.24 x 657.72 um (1,716,807 um2), core 2,600.64 x 650.16 um. An RTL change from here on needs a reason from a report, a review or a failing test.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants, then the flow through global placement with its own checks, the early sign-off run and the floorplan check, four-state, the mutant proofs and the gated share |
| `make vectors` | regenerates tests/cases from the reference model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make sim-gap` | the workload at `NUM_TX` 2 and 6, outside the sign-off bench |
| `make place` | synthesis, floorplan, power grid, global and detailed placement into build/flow |
| `make final` | on from placement: scan stitching, clock tree, global and detailed routing, the ECO repair on the extracted routes, fill, final database and GDS |
| `make views` | hand-off views of the final database in build/flow/views: abstract LEF, a Liberty timing model and the SPEF of each corner (each corner in an OpenROAD session of its own), netlist, GDS and constraints, and the three power reports in build/power/final/reports |
| `make compare-builds COMPARE_FLOW_DIR=...` | the final results of this build against another build's, such as a clean clone's |
| `make check-views`, `make pin-map`, `make clock-arrival` | the views read as the integrator reads them, and the pin map and clock insertion delays of the integration notes |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run (recording its figures in runs/signoff.csv), then the own checks: four-state, scan shift through every chain of the final netlist, gated share, the power ratios and the three power reports |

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
| runs/ | run table, run records and the placement and clock-tree pictures |
