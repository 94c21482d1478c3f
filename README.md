# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![routed layout](runs/layout.png)

The sign-off command passes on the routed design (`SIGNOFF PASS`, run record 12). The block still misses one target that the command does not measure: standard-cell power at half load is 63.4% of full load against at most 60% (idle is 14.0% against 15%). That miss stands in signoff/pending with its cause. The RTL is frozen (see "RTL freeze").

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles | 44 (83 at `NUM_TX` = 6) | bench runs `workload`, `halfload`, `align`; `make sim-gap` |
| bit-exact output against the model | every run | 8 of 8 runs pass, on RTL and on the synthesised and final netlists | sign-off run of run record 12 (bench, gatesim) |
| line and branch coverage | 90% | 99.8% and 98.9% before exclusions; 100% and 100% with four exclusions, each with its reason in signoff/vsync.toml | run record 12; `signoff run --only coverage` at commit 40c58bd |
| mutants caught | 85% (control 70%) | 93.3% (control 85.0%) | run record 12 |
| placed cells | about 31,000 | 47,809 (`NUM_TX` = 2, the count nearest the plan; 42,149 logic cells) | run record 12 |
| outline | 4:1 at 53% starting utilisation | die 2,610.24 x 657.72 um, core 2,600.64 x 650.16 um; 54.4% at global placement, 58.6% routed | specification, "Size and floorplan"; `make ci` (floorplan check) at commit 075f83a; run record 12 |
| setup, slow corner, extracted | no violation | +0.131 ns (WNS), TNS 0 in mode `func`; +10.24 ns in mode `shift` | run record 12 |
| hold, all corners, extracted | no violation | +0.036 ns (fast), +0.107 ns (typical), +0.207 ns (slow), in both modes | run record 12 |
| global-route overflow | none | 0 | run record 11, run 11 |
| DRC (kit deck) and router violations | none | 0 and 0 | run record 12 |
| LVS, equivalence, crossings | clean | clean | run record 12 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | run record 12 |
| port-register skew | 3% of the period or 500 ps with macros | 0.498 ns | run record 12 |
| clock insertion delay and skew | (figures) | 3.67 ns and 0.80 ns | run record 12 |
| IR drop | at most 3% per rail | 0.19% | run record 12 |
| idle power | at most 15% of full load | 14.0% (5.221 of 37.338 mW) | run record 12, `make power-estimate` |
| half-load power | at most 60% of full load | **63.4%** (23.655 of 37.338 mW), missed | run record 12, `make power-estimate` |
| flops behind clock gates | at least 90% | 94.45% (3,098 of 3,280) | run record 12, `make gated-share` |
| scan shift through every chain | all eight chains | 8 of 8 chains, 3,280 of 3,280 flops | run record 12, `make scan-shift` |
| no control output unknown after reset | four-state run | passes | run record 12, `make fourstate` |
| cell area | | 671,415 um2 | run record 12 |

Where a row names no other source, its figure comes from the design of run 11, built by the flow of commit 8ba9043 (`make final`), judged by the whole sign-off run of run record 12 and by the own checks listed there. The recorded figures are in runs/signoff.csv. A clean clone's `make final` rebuilt the same final database, byte for byte (run record 12). Since that run the sign-off configuration gained the frozen outline as goals and four coverage exclusions with their reasons; partial runs of goals (with placement and bench) and of coverage pass with them, and no whole run has been made with them.

## Status

Closed: specification and interface (doc/), design review table, bit-exact reference model and vector generator, the RTL at full size, the self-checking testbench (eight runs), constraints for the functional and scan shift modes, synthesis, floorplan, power grid, scan chains, clock trees, routing, an ECO stage on the extracted routes, fill and GDS, and a whole sign-off run that passes. Each of the project's own checks was seen to fail once on a spoiled input (`make scan-shift-bad`, `fourstate-bad`, `gated-share-bad`, `power-estimate-bad`, `check-floorplan-bad`, `ci-checks-bad`); the first four were run again on the frozen RTL and the final design of run 11 at commit f297b28, and each rejected its spoiled input.

Open, in signoff/pending:

- Half-load power, 63.4% of full load against 60%. The clock network takes 10.8 of the 23.7 mW at half load (run record 12), because the trunk ahead of every gate and the buffers below the unit gates toggle whatever the load. A tree of smaller clock buffers changed the ratio by under 1% and raised idle past 15% (run record 13), so it was dropped. The next step is finer gating of the registers that still clock at half load, an RTL change with these reports as its reason.
- The locked planned size (62,000 cells) is twice the specification's estimate of about 31,000 cells; the design is sized to the specification.

Weaknesses that are listed rather than fixed:

- The port-register skew, 0.498 ns, is within 2 ps of its limit of 500 ps.
- Mutant survivors 11, 27, 98, 104 and 106 were judged unobservable by reading the RTL, not by proof.
- The branch at symbol_seq.sv:360 (a disable that takes effect in a pause after the next map was pre-read) has no test: the generator rejects the case, because the flush then starts when the write's crossing delay ends, which the specification leaves open. It is excluded from coverage with that reason.
- The exact write-one-to-clear and event collision is not checked by the vectors.
- The project's power simulation runs the final netlist from a zero start only; the sign-off gate-level runs cover random starts.
- The hand-off views (`make views`) are built but not yet checked at a chip level, and their Liberty models are written with the inputs' transition set to zero in place of the constraints' driving cell.

## RTL freeze

The RTL is frozen from the commit that declares it here, with the outline of the specification's section "RTL freeze": die 2,610.24 x 657.72 um (1,716,807 um2), core 2,600.64 x 650.16 um. An RTL change from here on needs a reason from a report, a review or a failing test.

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
| `make final` | on from placement: scan stitching, clock tree, global and detailed routing, the ECO repair on the extracted routes, fill, final database and GDS |
| `make views` | hand-off views of the final database in build/flow/views: abstract LEF, a Liberty timing model and the SPEF of each corner (each corner in an OpenROAD session of its own), netlist, GDS and constraints |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks on the final netlist: four-state, scan shift, gated share and the power ratios |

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
