# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![placement by unit](runs/placement_units.png)

The main branch holds the design of release 1.2 with ECO 1's lock detection (registers `LOCK_LIMIT`, `LOCK_CTRL` and `LOCK_STATUS`, event `LOCK`) in its RTL, testbench and vectors, and moves towards release 2.0, a derivative with the logic area recovered, spare cells and a smaller outline. Release 1.2 carried ECO 1 into the routed database of release 1.1 as a functional ECO. Its patch, ECO scripts and sign-off configuration are no longer in main and are rebuilt from the release commit. The figures below are those of release 1.2 until release 2.0 is signed off.

![cells added and removed by ECO 1](runs/eco1_changes.png)

## Releases

| release | commit | run records | headline figures | rebuild |
|---|---|---|---|---|
| 1.0 | 0199b1e | 15, 16 | SIGNOFF PASS 30; setup +0.060 ns, hold +0.022 ns; full load 35.398 mW, half load 59.97%, idle 9.5% | `git checkout 0199b1e && make signoff` |
| 1.1 | 43eb52f (design and flow of commit 2be983e) | 17, 18 | SIGNOFF PASS 30; setup +0.088 ns, hold +0.011 ns; full load 27.892 mW, half load 56.93%, idle 5.7%; port-register skew 0.419 ns | `git checkout 43eb52f && make signoff` |
| 1.2, first build | 6d94293 (ECO 1 of commit 38491b0 on release 1.1) | 19 | SIGNOFF PASS 30 (vsync) and 31 (vsync_eco1); ECO 1: 994 cells added, 173 removed, none moved or resized; setup +0.093 ns, hold +0.021 ns; full load 27.965 mW, half load 57.04% (aim 57% missed), idle 5.9%; port-register skew 0.415 ns; superseded by the build below | `git checkout 6d94293 && make signoff` (ends at `make eco1-targets`, half load 57.04%) |
| 1.2 | a14e7fd (ECO 1 of commit d50bce9 on release 1.1) | 19, 20 | SIGNOFF PASS 30 (vsync) and 31 (vsync_eco1); ECO 1: 1,032 cells added, 175 removed, none moved or resized; setup +0.093 ns, hold +0.031 ns; full load 27.931 mW, half load 56.98%, idle 5.8%; port-register skew 0.413 ns | `git checkout a14e7fd && make signoff` |

Each release was signed off against the limits of its time, held in its own commit's signoff/ folder, and is rebuilt from its own commit. Release 1.2's ECO scripts, patch and sign-off configuration of `vsync_eco1` exist only there.

## Targets and results

The figures are those of release 1.2, ECO 1's final database of run 22, built by `make signoff` from commit d50bce9 and judged by the whole sign-off run of `vsync_eco1` (figures in runs/signoff.csv), with release 1.1's in the same run for comparison. Run 23, `make signoff` in a clean clone, gave equal results at both levels.

| target | specification or release aim | release 1.1 (run 22) | release 1.2 (run 22) | source |
|---|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles | 44 | 44 | bench runs |
| bit-exact output against the model | every run | 8 runs on RTL, synthesised and final netlists | 11 runs (8 and `lock`, `lock_modes`, `lock_events`) on RTL, synthesised and final netlists | sign-off bench and gatesim |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage, three exclusions with reasons |
| mutants caught | 85% (control 70%) | 90% (control 85%) | 90%, 27 of 30 (control 85%, 17 of 20); survivors 0, 12, 29 (control 101, 109, 111); `make mutant-proofs-eco1` of commit a14e7fd proves 0, 12, 29, 109, 111 and leaves 101 unproved by induction | run record 20 |
| placed cells | about 31,000 | 47,354 | 48,211 (42,466 logic cells) | sign-off size and placement |
| outline, pins, macros, grid | frozen | unchanged | unchanged ([frozen] ports, pins, pin order, outline; macros and grid checks) | sign-off frozen |
| unchanged cells moved or resized | none | | 0 moved, 0 resized; 1,032 added, 175 removed, 2,259 nets rerouted | sign-off frozen figures |
| setup, slow corner, extracted | no violation | +0.088 ns | +0.093 ns | sign-off slack |
| hold, all corners, extracted | no violation | +0.011 ns | +0.031 ns | sign-off slack |
| timing exceptions | no new one | 4 | 4 | sign-off exceptions |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean | clean | sign-off |
| port-register skew | 0.5 ns (aim 0.40 ns) | 0.419 ns | 0.413 ns, aim missed | sign-off clocks |
| clock insertion delay, skew, slew | (figures) | 2.36 ns, 0.70 ns, 104 ps | 2.36 ns, 0.91 ns, 126 ps | sign-off clocks |
| IR drop | at most 3% per rail | 0.07% | 0.07% | sign-off ir |
| idle power | at most 15% (aim 10%) of full load | 5.7% | 5.8% (1.619 of 27.931 mW) | `make power-reports` |
| half-load power | at most 60% (aim 57%) of full load | 56.93% | 56.98% (15.914 of 27.931 mW) | `make power-reports`, `make eco1-targets` |
| full-load standard-cell power | ECO 1 at most 0.1 mW above 27.892 mW | 27.892 mW | 27.931 mW (+0.039 mW) | `make power-reports`, `make eco1-targets` |
| flops behind clock gates | at least 90% | 94.45% | 94.45% (of 3,334) | `make gated-share` |
| scan | every flop on a chain | 3,280 of 3,280 | 3,334 of 3,334 | `make scan-shift` |
| hand-off SDC | same slacks, slow, typical and fast | 0.00 ps | 0.00 ps at all six files | `make check-handoff-sdc` |
| hand-off views | checked | pass | LEF, pins and test top pass | `make check-views FLOW_DIR=build/eco` |
| standard-cell area | | 632,645 um2 | 643,673 um2 | sign-off |
| `make signoff` from a clean clone | equal results | equal (8 of 8) | equal (8 of 8) | `make compare-builds` |
| release run | SIGNOFF PASS with `--release` | 31 passed, record 18 of 18 | 32 passed, record 18 of 18 (and vsync 31 passed) | `signoff run --release` on commit a14e7fd, run record 20 |

Closed in release 1.2: the lock detection as a functional ECO on the routed design with its own sign-off and [frozen] table, its power targets (full load within 0.1 mW of release 1.1, half load at most 57% and idle at most 10% of full load), the typical-corner hand-off SDC, and the naming of release 1.1's worst hold path (run record 19). Open: the port-register skew aim of 0.40 ns (0.413 ns, signoff/pending).

## Status

Closed: specification and interface (doc/), design review with the reviews of the clock-gating change (G1 to G8), the rebuilt clock tree (C1 to C13) and lock detection (L1 to L12), reference model and vectors, RTL, testbench, constraints, synthesis, floorplan, grid, scan, clock tree, routing, ECO repair, GDS, hand-off views and self-contained hand-off SDC at three corners with their checks, scan-port timing in shift mode, power reports by unit and clock-gate level, integration notes of release 1.2, the whole sign-off of release 1.1, and ECO 1 with its whole sign-off.

Open and weaknesses:

- Half load meets the aim of 57% by 0.02 point (56.98%). ECO 1 still adds 0.020 mW in idle, in three ungated `cfg_clk` flops and in clock nets of release 1.1 that its route stage rerouted (run record 20).
- The port-register skew is 0.413 ns, inside the 0.5 ns limit, and misses the aim of 0.40 ns. It is listed in signoff/pending.
- The clock skew that sign-off reports is 0.91 ns on release 1.2 against 0.70 ns on release 1.1. 49 of the 54 new flops went into scan chain 0 (500 flops).
- Survivor 101 (`gap_hold` bit 0 inverted) and the `clear_all` survivor of release 1.1 are not proved: induction over the whole design at depth 4 leaves 1,018 bits unproved. In main they stand in formal/mutants_open.txt (`make mutant-proofs-open`, outside CI) and in signoff/pending. By reading of the RTL, survivor 101 changes only power, and it has no better test. The cancel race of the lock detection (design review L2) is not modelled or tested.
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
| `make ci` | the test command that CI runs (536 s from a clean clone of commit 1fcf071 with an empty `HOME`): lock, design, bench, coverage and mutants, then the flow through global placement with its own checks, the early sign-off run and the floorplan check, four-state, the mutant proofs and the gated share |
| `make vectors` | regenerates tests/cases from the reference model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make sim-gap` | the workload at `NUM_TX` 2 and 6, outside the sign-off bench |
| `make place` | synthesis, floorplan, power grid, global and detailed placement into build/flow |
| `make final` | on from placement: scan stitching, clock tree, global and detailed routing, the ECO repair on the extracted routes, fill, final database and GDS |
| `make views` | hand-off views of the final database in build/flow/views: abstract LEF, a Liberty timing model and the SPEF of each corner (each corner in an OpenROAD session of its own), netlist, GDS and constraints, and the three power reports in build/power/final/reports |
| `make compare-builds COMPARE_FLOW_DIR=...` | the final results of this build against another build's, such as a clean clone's |
| `make check-views`, `make pin-map`, `make clock-arrival`, `make scan-port-timing` | the views read as the integrator reads them, and the pin map, clock insertion delays and scan-port timing of the integration notes |
| `make handoff-sdc`, `make check-handoff-sdc` | the self-contained SDC of each mode and corner (part of `make views`), and its check against the project's constraints |
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run of signoff/vsync.toml (recording its figures in runs/signoff.csv), then the own checks: the hand-off SDC check, four-state, scan shift through every chain of the final netlist, gated share, the power ratios and the three power reports |
| `make mutant-proofs`, `make mutant-proofs-open` | the equivalence proofs of the mutation survivors (formal/mutants.txt, in CI), and those whose proof over the whole design is still open (formal/mutants_open.txt, outside CI) |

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
| views/ | committed abstract and Liberty models of release 1.1 |
| runs/ | run table, run records and the placement and clock-tree pictures |
