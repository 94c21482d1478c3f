# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![placement by unit](runs/placement_units.png)

The sign-off command passes on the routed design of release 1.1 (`SIGNOFF PASS`, run record 18), and every target of the requirements is met on the routed design with extracted parasitics. Release 1.1 rebuilt the clock tree for the half-load ratio (run record 17): half load is 56.9% of full load, against the specification's limit of 60% and this release's aim of 57%, and full-load standard-cell power fell from 35.398 to 27.892 mW.

## Releases

| release | commit | run records | headline figures | rebuild |
|---|---|---|---|---|
| 1.0 | 0199b1e | 15, 16 | SIGNOFF PASS 30; setup +0.060 ns, hold +0.022 ns; full load 35.398 mW, half load 59.97%, idle 9.5% | `git checkout 0199b1e && make signoff` |
| 1.1 | 43eb52f (design and flow of commit 2be983e) | 17, 18 | SIGNOFF PASS 30; setup +0.088 ns, hold +0.011 ns; full load 27.892 mW, half load 56.93%, idle 5.7%; port-register skew 0.419 ns | `git checkout 43eb52f && make signoff` |

## Targets and results

| target | specification or release aim | measured | source |
|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles | 44 (83 at `NUM_TX` = 6) | bench runs; `make sim-gap` |
| bit-exact output against the model | every run | every run passes on RTL, synthesised and final netlists | run record 18 (bench, gatesim) |
| line and branch coverage | 90% | 100% and 100% with three exclusions, each with its reason in signoff/vsync.toml | run record 18 |
| mutants caught | 85% (control 70%) | 90% (27 of 30) and control 85% (17 of 20) in the whole run of run record 18, which set mutants 2, 17 and 23 aside by the command's rule; the survivors 11, 27, 32, 99, 105 and 107 are proved equivalent by `make mutant-proofs`. The draw can differ between runs. | run record 18 |
| placed cells | about 31,000 | 47,354 (42,314 logic cells) | run record 18 |
| outline | frozen die | 2,610.24 x 657.72 um (1,716,807 um2), goal met | run record 18 |
| setup, slow corner, extracted | no violation | +0.088 ns | run record 18 |
| hold, all corners, extracted | no violation | +0.011 ns | run record 18 |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean | run record 18 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | run record 18 |
| port-register skew | 500 ps with macros (aim 0.40 ns) | 0.419 ns, aim missed | run record 18 |
| clock insertion delay, skew, slew | (figures) | 2.36 ns, 0.70 ns, 104 ps | run record 18 |
| IR drop | at most 3% per rail | 0.07% | run record 18 |
| idle power | at most 15% of full load (aim 10%) | 5.7% (1.599 of 27.892 mW) | run record 18, `make power-reports` |
| half-load power | at most 60% of full load (aim 57%) | 56.93% (15.879 of 27.892 mW) | run record 18, `make power-reports` |
| full-load standard-cell power | not above 35.398 mW | 27.892 mW | run record 18, `make power-reports` |
| flops behind clock gates | at least 90% | 94.45% (3,098 of 3,280) | run record 18, `make gated-share` |
| hand-off views | checked | LEF, pin and test-top checks pass (2.4 ps slow, 2.6 ps typical, 1.7 ps fast, tolerance 25 ps) | `make check-views` on the views of run 18 |
| hand-off SDC | readable without the sign-off files, same slacks | `make check-handoff-sdc` PASS, 0.00 ps at both corners and modes; `check-handoff-sdc-bad` rejects three spoiled copies | run record 18 |
| standard-cell area | | 632,645 um2 | run record 18 |
| `make signoff` from a clean clone | SIGNOFF PASS and every own check, equal results | passed (exit code 0), results equal to run 18 (8 of 8) | run record 18, `make compare-builds` |
| release run | SIGNOFF PASS with `--release` | 31 passed, record 18 of 18 | run record 18 |

The figures come from the design of run 18, built by the flow of commit 2be983e (`make final`) and judged by the whole sign-off run of run record 18 (figures in runs/signoff.csv). Run 19, `make signoff` in a clean clone, rebuilt it with an equal netlist, DEF, extraction, GDS and views.

Closed in release 1.1: half load at most 57% (56.93%), idle at most 10% (5.7%), full-load power not above release 1.0's (27.892 mW), gated share (94.45%), the self-contained hand-off SDC with its check, scan-port timing in shift mode, and the release table. Open: the port-register skew aim of 0.40 ns (0.419 ns).

## Status

Closed: specification and interface (doc/), design review with the reviews of the clock-gating change (G1 to G8) and of the rebuilt clock tree (C1 to C13), reference model and vectors, RTL, testbench, constraints, synthesis, floorplan, grid, scan, clock tree with its rebuilt upper levels, sizing and own balancing, routing, ECO, GDS, hand-off views and self-contained hand-off SDC with their checks, scan-port timing in shift mode, power reports by unit and clock-gate level, integration notes, and the whole sign-off of release 1.1 with every own check.

Open and weaknesses:

- The port-register skew is 0.419 ns, inside the 0.5 ns limit, and misses the aim of 0.40 ns (0.402 ns in release 1.0). It is listed in signoff/pending.
- Hold margin is +0.011 ns at the fast corner, half that of release 1.0.
- Electromigration of the clock nets is not checked by the sign-off command or by the project (design review C1).
- `make fourstate` simulates the RTL, not the final netlist.
- Scan capture is not timed and no test patterns exist.
- The project's power simulation runs the final netlist from a zero start only.
- The breakdown lines of `make power-estimate` (unit gates, root nets, load-independent share) assume that no clock tree exists and read too low on the final database; its ratios are right, and `make power-reports` gives the breakdown.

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
| `make check-views`, `make pin-map`, `make clock-arrival`, `make scan-port-timing` | the views read as the integrator reads them, and the pin map, clock insertion delays and scan-port timing of the integration notes |
| `make handoff-sdc`, `make check-handoff-sdc` | the self-contained SDC of each mode and corner (part of `make views`), and its check against the project's constraints |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run (recording its figures in runs/signoff.csv), then the own checks: the hand-off SDC check, four-state, scan shift through every chain of the final netlist, gated share, the power ratios and the three power reports |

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
