# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, reports when each tracker has locked, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![placement by unit; the black squares are the spare-cell islands](runs/placement_units.png)

The main branch holds the candidate for release 2.0, an area-recovered derivative of release 1.2: the lock detection of ECO 1 is in its RTL, its logic area is 21.6% below release 1.2's, it carries 1,312 spare cells for metal-only changes, and its die is 2,474.40 x 623.70 um (1,543,283 um2, 10.1% below releases 1.x). The whole sign-off run with `--release` gives `SIGNOFF PASS` on it (run record 21), and `make signoff` repeated in a clean clone gives equal results. Release 2.0 is not released yet: half-load power is 59.23% of full load, inside the specification's 60% but above the release's aim of 57% (signoff/pending, run record 21).

## Releases

| release | commit | run records | headline figures | rebuild |
|---|---|---|---|---|
| 1.0 | 0199b1e | 15, 16 | SIGNOFF PASS 30; setup +0.060 ns, hold +0.022 ns; full load 35.398 mW, half load 59.97%, idle 9.5% | `git checkout 0199b1e && make signoff` |
| 1.1 | 43eb52f (design and flow of commit 2be983e) | 17, 18 | SIGNOFF PASS 30; setup +0.088 ns, hold +0.011 ns; full load 27.892 mW, half load 56.93%, idle 5.7%; port-register skew 0.419 ns | `git checkout 43eb52f && make signoff` |
| 1.2, first build | 6d94293 (ECO 1 of commit 38491b0 on release 1.1) | 19 | SIGNOFF PASS 30 (vsync) and 31 (vsync_eco1); ECO 1: 994 cells added, 173 removed, none moved or resized; setup +0.093 ns, hold +0.021 ns; full load 27.965 mW, half load 57.04% (aim 57% missed), idle 5.9%; port-register skew 0.415 ns; superseded by the build below | `git checkout 6d94293 && make signoff` (ends at `make eco1-targets`, half load 57.04%) |
| 1.2 | a14e7fd (ECO 1 of commit d50bce9 on release 1.1) | 19, 20 | SIGNOFF PASS 30 (vsync) and 31 (vsync_eco1); ECO 1: 1,032 cells added, 175 removed, none moved or resized; setup +0.093 ns, hold +0.031 ns; full load 27.931 mW, half load 56.98%, idle 5.8%; port-register skew 0.413 ns | `git checkout a14e7fd && make signoff` |

Release 2.0 has no release commit yet (see above). Each release was signed off against the limits of its time, held in its own commit's signoff/ folder, and is rebuilt from its own commit. Release 1.2's ECO scripts, patch and sign-off configuration of `vsync_eco1` exist only there.

## Targets and results

The figures are those of run 24, `make signoff` on commit e5c8a8d in the main build folder, judged by the sign-off command (figures in runs/signoff.csv) and by the project's own checks, and run 25, the same in a clean clone, gave equal results (`make compare-builds`, 8 of 8). The whole sign-off run with `--release` on commit 53fdd70, after the views of run 24 were committed, gave `SIGNOFF PASS vsync: 31 passed` with the record check 18 of 18. Release 1.2's figures are those of run 22 (run record 20).

| target | specification or release aim | release 1.2 (run 22) | release 2.0 (run 24) | source |
|---|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles (110 at `NUM_TX` 6) | 44 (83 at 6) | 50 (101 at 6) | bench runs, `make sim-gap` |
| bit-exact output against the model | every run | 11 runs on RTL, synthesised and final netlists | 12 runs (and `lock_resets`) on RTL, synthesised and final netlists | sign-off bench and gatesim |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage, three exclusions with reasons |
| mutants caught | 85% (control 70%) | 90% (control 85%) | 93.3% (control 80%); survivors 0, 13, 108, 110 proved by `make mutant-proofs`, 101 and 107 unproved | sign-off mutants, formal/ |
| logic area at synthesis | at least 10% (aim 15%) below release 1.2 | 538,062 um2, 42,485 cells | 422,009 um2 (-21.6%), 32,616 cells | `make synth`, specification "Size and floorplan" |
| placed cells | about 31,000 | 48,211 | 38,546 (with 1,312 spare cells) | sign-off size and placement |
| die | at most 1,660,000 um2, 4:1 at 53% | 1,716,807 um2 | 1,543,283 um2 (2,474.40 x 623.70 um) | sign-off goals |
| spare cells | 64 flops, 8 gates, 600 gates, 400 buffers | none | all, in 8 islands, unconnected | `make check-spares` |
| setup, slow corner, extracted | no violation | +0.093 ns | +0.189 ns | sign-off slack |
| hold, all corners, extracted | no violation | +0.031 ns | +0.048 ns | sign-off slack |
| timing exceptions | no new one | 4 | 4 | sign-off exceptions |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean | clean | sign-off |
| port-register skew | 0.5 ns (aim 0.40 ns) | 0.413 ns | 0.393 ns | sign-off clocks |
| clock insertion delay, skew, slew | (figures) | 2.36 ns, 0.91 ns, 126 ps | 2.56 ns, 0.81 ns, 85 ps | sign-off clocks |
| IR drop | at most 3% per rail | 0.07% | 0.072% | sign-off ir |
| full-load standard-cell power | at most release 1.2's 27.931 mW | 27.931 mW | 25.406 mW | `make power-reports`, `make power-targets` |
| half-load power | at most 60% (aim 57%) of full load | 56.98% | 59.23% (15.047 mW), aim missed | `make power-targets` |
| idle power | at most 15% (aim 10%) of full load | 5.8% | 6.9% (1.744 mW) | `make power-targets` |
| flops behind clock gates | at least 90% | 94.45% | 93.49% of 2,890 (spare flops apart) | `make gated-share` |
| scan | every flop on a chain, chains within 10% of their mean | 3,334 of 3,334; 123 to 500 flops | 2,890 of 2,890; 361 or 362 flops on each of 8 chains | `make scan-shift`, scan stage report |
| hand-off SDC | same slacks, slow, typical and fast | 0.00 ps | 0.00 ps at all six files | `make check-handoff-sdc` |
| hand-off views | checked | pass | LEF, pins and test top pass (within 2.9 ps of flat timing) | `make check-views` |
| standard-cell area | | 643,673 um2 | 524,599 um2 | sign-off |
| `make signoff` from a clean clone | equal results | equal (8 of 8) | equal (8 of 8) | `make compare-builds` |

`make signoff` of runs 24 and 25 began before `make power-targets`, `make sim-lock-cfg-resets` and `make check-views` were part of it. They were run afterwards on run 24: the first fails on half load as above, and the other two pass.

## Status

Closed for release 2.0: ECO 1 in the sources, the area recovery (21.6% against the target of 10% and the aim of 15%), the outline at the new ceiling, spare cells with their check, scan chains of equal length, the port-register skew aim, the whole sign-off, tests for design review L1 (`lock_resets`, `make sim-lock-cfg-resets`) and L2 (property `lock-cancel`), the fix of two faults they found (a held write lost at a configuration reset, the gap clock held open during one), the review of the derivative (D1 to D9), the integration notes and the hand-off views of run 24.

Open and weaknesses:

- Half-load power is 59.23% of full load against the release's aim of 57%. About 3.7 mW runs alike at both loads. A first attempt, clock gates on the sequencer's slow registers, reached 58.4% at the tree stage but missed setup by 0.99 ns and was not landed (run record 21, signoff/pending). Release 2.0 is therefore not released.
- Design review D1 to D4 needed no RTL change; their rules are now in the interface, and `make sim-reset-requests` (in CI and `make signoff`) runs a case for each, with held gain writes against both resets (D6). The D2 case of a write and a read both accepted at e3 is not run, since the bench's master has one transfer outstanding at a time.
- The bound of the gap clock with both resets free is undecided (900 s time-out), and no run places a held gain write against a reset (D6).
- Survivors 101 (`gap_hold` bit 0 inverted) and 107 (`select_3` never reset) and release 1.1's `clear_all` survivor have no test and no proof: induction over the whole design leaves bits unproved (`make mutant-proofs-open`).
- The `cfg_clk` registers arrive 0.41 ns later than the `clk` registers at the slow corner, though the clock stage balances them at placement estimates. Every path between the two clocks meets timing.
- Electromigration of the clock nets is not checked by the sign-off command or by the project (design review C1).
- `make fourstate` simulates the RTL, not the final netlist. Scan capture is not timed and no test patterns exist. The project's power simulation runs the final netlist from a zero start only.

## RTL freeze

The RTL of release 2.0 is frozen from commit 293c27a, with the outline of the specification's section "RTL freeze": die 2,474.40 x 623.70 um (1,543,283 um2), core 2,464.80 x 616.14 um. An RTL change from here on needs a reason from a report, a review or a failing test. The RTL of releases 1.x was frozen earlier with the outline 2,610.24 x 657.72 um.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, SymbiYosys with its solvers, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (489 s from a clean clone of commit e4f9a7c with an empty `HOME`): model tests, lock, design, bench, coverage and mutants, then the flow through global placement with its own checks, the early sign-off run and the floorplan check, four-state, the mutant proofs, the RTL properties, the held writes against a configuration reset and the gated share |
| `make vectors` | regenerates tests/cases from the reference model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make sim-gap` | the workload at `NUM_TX` 2 and 6, outside the sign-off bench |
| `make synth`, `make sizing`, `make area-units` | synthesis with its report and derived outline, the same at `NUM_TX` 2 to 6, and the logic area by unit with the hierarchy kept |
| `make place` | synthesis, floorplan, power grid, spare cells, global and detailed placement into build/flow |
| `make final` | on from placement: scan stitching, clock tree, global and detailed routing, the ECO repair on the extracted routes, fill, final database and GDS |
| `make views` | hand-off views of the final database in build/flow/views: abstract LEF, a Liberty timing model and the SPEF of each corner (each corner in an OpenROAD session of its own), netlist, GDS and constraints, and the three power reports in build/power/final/reports |
| `make compare-builds COMPARE_FLOW_DIR=...` | the final results of this build against another build's, such as a clean clone's |
| `make check-views`, `make pin-map`, `make clock-arrival`, `make scan-port-timing` | the views read as the integrator reads them, and the pin map, clock insertion delays and scan-port timing of the integration notes |
| `make handoff-sdc`, `make check-handoff-sdc` | the self-contained SDC of each mode and corner (part of `make views`), and its check against the project's constraints |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run of signoff/vsync.toml (recording its figures in runs/signoff.csv), then the own checks: the hand-off SDC and view checks, four-state, the held writes against a configuration reset, scan shift through every chain of the final netlist, gated share, the spare cells, the power ratios, the three power reports and the release's power targets |
| `make check-spares`, `make power-targets`, `make sim-lock-cfg-resets` | each own check alone; each has a `-bad` target that must fail on a spoiled input |
| `make properties`, `make properties-open` | properties of the RTL proved with SymbiYosys (in CI), and those still undecided |
| `make mutant-proofs`, `make mutant-proofs-open` | the equivalence proofs of the mutation survivors (formal/mutants.txt, in CI), and those whose proof over the whole design is still open (formal/mutants_open.txt, outside CI) |

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the vector generator |
| formal/ | mutant proofs and RTL properties |
| tb/, tests/ | testbench, its vectors (generated, with their generator) and model tests |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| views/ | committed abstract and Liberty models of run 24 |
| runs/ | run table, run records and the placement and clock-tree pictures |
