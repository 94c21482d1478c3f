# Vernonia-SYNC

Vernonia-SYNC is the synchronisation engine of a multistatic OFDM radar node. It takes the FFT engine's 512 subcarriers per symbol at one per cycle, divides each by the known transmitted value, correlates the quotients across the comb and across symbols, tracks the timing and carrier errors of each foreign transmitter with a fixed-gain Kalman filter, reports when each tracker has locked, and streams the previous symbol out with those errors removed. It is one flat block in IHP SG13G2 at 120 MHz, with four 512x32 SRAMs and two tracked transmitters (`NUM_TX` = 2).

![placement by unit; the black squares are the spare-cell islands](runs/placement_units.png)

The design in this tree is release 2.0 with four faults of its RTL mended (run record 24): gain and lock-rule writes performed in the cycle of a symbol's last beat are now held, an activation in a transmitter's own tracker slot leaves all four states at zero, an event raised in the cycle that ends with a `cfg_clk` edge is no longer lost to a clear at its own edge, and a long dropped symbol uses up one map only. It is laid out again at release 2.0's outline of 2,474.40 x 623.70 um with its 1,312 spare cells, and `make signoff` on it (run 30) gives `SIGNOFF PASS` and passes every own check, with half-load power at 56.33% and idle at 2.56% of full load. Run 32 repeated it in a clean clone with equal results (`make compare-builds`, 8 of 8), and the whole sign-off run with `--release` on commit dc32fcd gives `SIGNOFF PASS vsync: 31 passed` with the record check 18 of 18. It is not a release: the last release is 2.0.

## Releases

| release | commit | run records | headline figures | rebuild |
|---|---|---|---|---|
| 1.0 | 0199b1e | 15, 16 | SIGNOFF PASS 30; setup +0.060 ns, hold +0.022 ns; full load 35.398 mW, half load 59.97%, idle 9.5% | `git checkout 0199b1e && make signoff` |
| 1.1 | 43eb52f (design and flow of commit 2be983e) | 17, 18 | SIGNOFF PASS 30; setup +0.088 ns, hold +0.011 ns; full load 27.892 mW, half load 56.93%, idle 5.7%; port-register skew 0.419 ns | `git checkout 43eb52f && make signoff` |
| 1.2, first build | 6d94293 (ECO 1 of commit 38491b0 on release 1.1) | 19 | SIGNOFF PASS 30 (vsync) and 31 (vsync_eco1); ECO 1: 994 cells added, 173 removed, none moved or resized; setup +0.093 ns, hold +0.021 ns; full load 27.965 mW, half load 57.04% (aim 57% missed), idle 5.9%; port-register skew 0.415 ns; superseded by the build below | `git checkout 6d94293 && make signoff` (ends at `make eco1-targets`, half load 57.04%) |
| 1.2 | a14e7fd (ECO 1 of commit d50bce9 on release 1.1) | 19, 20 | SIGNOFF PASS 30 (vsync) and 31 (vsync_eco1); ECO 1: 1,032 cells added, 175 removed, none moved or resized; setup +0.093 ns, hold +0.031 ns; full load 27.931 mW, half load 56.98%, idle 5.8%; port-register skew 0.413 ns | `git checkout a14e7fd && make signoff` |
| 2.0 | a40ebd7 (design, flow and views of commit c38f3eb) | 21, 22 | SIGNOFF PASS 31; logic area 418,061 um2 (-22.3%), die 1,543,283 um2, 1,312 spare cells; setup +0.134 ns, hold +0.028 ns; full load 24.326 mW, half load 56.43%, idle 2.71%; port-register skew 0.388 ns | `git checkout a40ebd7 && make signoff` |

Each release was signed off against the limits of its time, held in its own commit's signoff/ folder, and is rebuilt from its own commit. Release 1.2's ECO scripts, patch and sign-off configuration of `vsync_eco1` exist only there. Release 2.0's RTL holds the four faults of run record 24.

## Targets and results

The figures of the repaired RTL are those of run 30, `make signoff` on commit 718b5f8 in the main build folder, judged by the sign-off command (`SIGNOFF PASS vsync: 30 passed`, figures in runs/signoff.csv) and by the project's own checks, which all passed (run record 24). Run 32, `make signoff` in a clean clone of commit 5e12937, which has the same design, flow and views, gave `SIGNOFF PASS`, passed every own check with the same power figures, and `make compare-builds` found its netlist, DEF, extraction, GDS, abstract and Liberty models equal to run 30's. Release 2.0's figures are those of run 26 (run record 22), whose whole sign-off run with `--release` gave `SIGNOFF PASS vsync: 31 passed`, and whose repeat in a clean clone (run 27) gave equal results.

| target | specification or release aim | release 2.0 (run 26) | repaired RTL (run 30) | source |
|---|---|---|---|---|
| throughput | 1 subcarrier per cycle | 1.000 | 1.000 | bench run `workload` |
| correction latency | at most 12 cycles | 11 | 11 | every bench run |
| tracker updates after the last beat | at most 128 cycles (110 at `NUM_TX` 6) | 50 (101 at 6) | 50 (101 at 6) | bench runs, `make sim-gap` |
| bit-exact output against the model | every run | 12 runs (and `lock_resets`) on RTL, synthesised and final netlists | the same, and the runs of `make sim-repair-runs` on the RTL | sign-off bench and gatesim |
| line and branch coverage | 90% | 99.86%, 99.60% | 99.86%, 99.80% (the map reader's pre-read arm for a stream that starts during a pre-read is reached only by `make sim-preread`) | sign-off coverage, three exclusions with reasons |
| mutants caught | 85% (control 70%) | 93.3% (control 90%) | 93.3% (control 90%); survivors 0, 16 and 108 proved by `make mutant-proofs`, 97 unproved | sign-off mutants, formal/ |
| logic area at synthesis | at least 10% (aim 15%) below release 1.2's 538,062 um2 | 418,061 um2 (-22.3%) | 420,923 um2 (-21.8%), 32,343 cells | `make synth`, specification "Size and floorplan" |
| placed cells | about 31,000 | 38,600 (with 1,312 spare cells) | 38,625 (with 1,312 spare cells) | sign-off size and placement |
| die | at most 1,660,000 um2, 4:1 at 53% | 1,543,283 um2 (2,474.40 x 623.70 um) | the same outline | sign-off goals |
| spare cells | 64 flops, 8 gates, 600 gates, 400 buffers | all, in 8 islands, unconnected | the same | `make check-spares` |
| setup, slow corner, extracted | no violation | +0.134 ns | +0.114 ns | sign-off slack |
| hold, all corners, extracted | no violation | +0.028 ns | +0.030 ns | sign-off slack |
| timing exceptions | no new one | 4 | 4 | sign-off exceptions |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean | clean (the `rtl` comparison leaves 17 product registers of the input stage to random runs) | sign-off |
| port-register skew | 0.5 ns (aim 0.40 ns) | 0.388 ns | 0.474 ns, aim missed (`u_csr.response_data[24]`) | sign-off clocks |
| clock insertion delay, skew, slew | (figures) | 2.82 ns, 0.92 ns, 81 ps | 2.56 ns, 1.03 ns, 107 ps | sign-off clocks |
| IR drop | at most 3% per rail | 0.060% | 0.0565% | sign-off ir |
| full-load standard-cell power | at most release 1.2's 27.931 mW | 24.326 mW | 24.452 mW | `make power-reports`, `make power-targets` |
| half-load power | at most 60% (aim 57%) of full load | 56.43% (13.727 mW) | 56.33% (13.774 mW) | `make power-targets` |
| idle power | at most 15% (aim 10%) of full load | 2.71% (0.659 mW) | 2.56% (0.627 mW) | `make power-targets` |
| flops behind clock gates | at least 90% | 98.65% of 2,897 (spare flops apart) | 98.66% of 2,906 | `make gated-share` |
| scan | every flop on a chain, chains within 10% of their mean | 2,897 of 2,897; 362 or 363 flops on each of 8 chains | 2,906 of 2,906; 363 or 364 flops on each of 8 chains | `make scan-shift`, scan stage report |
| hand-off SDC | same slacks, slow, typical and fast | 0.00 ps at all six files | 0.00 ps at all six files | `make check-handoff-sdc` |
| hand-off views | checked | LEF, pins and test top pass (within 5.3 ps of flat timing) | pass (within 2.2 ps) | `make check-views` |
| standard-cell area | | 527,818 um2 | 529,028 um2 | sign-off |
| `make signoff` from a clean clone | equal results | equal (8 of 8, run 27) | equal (8 of 8, run 32) | `make compare-builds` |

## Status

Closed for release 2.0 (run record 22): ECO 1 in the sources, the area recovery, the outline, spare cells with their check, scan chains of equal length, the half-load aim, the whole sign-off, the reset runs of design review L1, D1 to D4 and D6, the gap clock's bound and the hand-off views.

Closed since: the four RTL faults with a run each (`make sim-repair-runs`, which fails on release 2.0's RTL and on each spoiled copy of `make sim-repair-runs-bad`), the layout of the repaired RTL at the frozen outline and its whole sign-off (run 30), with the views of run 30 committed in views/, survivor 108 of the new draw proved, and the reference model's timing of register writes, which now puts a write in the register from H + 4 and only the engine's view of `ENABLE` at H + 5 (run `last_beat_writes`, run record 26).

ECO 2, the saturation count `SAT_COUNT` at 0x024, is a metal-only change on the layout that these sources build (specification, sections "Saturation count" and "ECO 2"; interface; design review E1 to E10; run records 23 and 25). `make eco2` applies its patch (eco/eco2.patch) to a copy of the sources and carries it into the final database of `make final` on spare cells alone, `make eco2-views` writes its hand-off views (committed in views/eco2) and `make eco2-signoff` runs the sign-off command on signoff/vsync_eco2.toml with every own check of the ECO; `make signoff` ends with it, and `make ci` runs the patched model and bench (`eco2-ci`). Run 33, `make eco2-signoff` on commit 64e8ae3 on the layout of run 30, passed every own check and 30 checks of the command, with setup at +0.122 ns, hold at +0.034 ns and full load 0.068 mW above the base layout, and failed one, `equiv`: the command proves the saturation count in its renamed spare flops, the saturation flag, `SAT_COUNT` and the response register, with no `[[retimed]]` entry, but leaves the 17 product registers of the input multiplier `u_input_stage.sum_q[12]` to `[28]` undecided. The synthesis of the patched RTL, which the check must use after a functional change, builds the adder tree of those registers in another order than the base layout's synthesis, and the check's SAT sweep finds no common points between the two trees. That item is listed in signoff/pending as a `tool:` row, and `make eco2-cone-proofs` stands in: it proves each of the 17 registers in ECO 2's final netlist equal to the base layout's, and in the patched RTL equal to the base RTL. That the two syntheses of the same RTL agree is not proved, so the equivalence of ECO 2 as the command defines it is not met. With the row the command gives `SIGNOFF OPEN vsync_eco2: 31 passed; open: equiv` (run 34). Release 2.1 is not made, and ECO 2 is not signed off.

Open and weaknesses:

- The port-register skew of run 30 is 0.474 ns, within the limit of 0.5 ns but above the release aim of 0.40 ns that release 2.0 met with 0.388 ns. The worst register is the register file's response register, whose branch near the clock root got two delay cells from the balancing on placement estimates, while the extracted trunk of the other registers came out faster (run record 24). No attempt has been made to change it.
- Mutation survivor 97 (`u_map_reader.read` stuck at 1) has no test and no complete proof. It changes only a repeated SRAM read, which no port shows. A pair of map readers that share one memory model (`make mutant-properties-open`, outside CI) proves that both read the same address and leaves the rest undecided after 1,500 s. Survivor 111 of release 2.0's draw is proved in five parts joined by an argument written in formal/mutant_properties.txt, not by one machine-checked proof. The unproved survivors of earlier draws (`gap_hold` bit 0 inverted, `select_3` and `clear_all` never reset) stay undecided.
- `make mutant-proofs-bad` times out in the idle check of `gap-clock-stuck-bad`: after 900 s on the repaired RTL and on release 2.0's, and after 1,800 s on the repaired RTL in a run of its own. Its other seven rejected mutants are rejected.
- The sign-off `rtl` comparison of the final netlist with the RTL leaves the next states of the input stage's product registers `u_input_stage.sum_q[12]` to `[28]` to 20,000 random cycles, so it is not a full proof there. The equivalence with the synthesised netlist is proved in full.
- ECO 2 (run record 25): its `equiv` item stands in signoff/pending as a `tool:` row, as above. Mutation survivors 26 (`u_input_stage.sum_q[26]` stuck at 1 in the saturation flag's all-ones test with the rounding carry) and 95 of the control draw (`incoming & ~held` stuck at 1 in the read of `SAT_COUNT`) have no test and no proof; both were in run 31's draw too. Its `rtl` comparison also leaves `u_correlator.drift_imaginary_term[14]` to random cycles. The stage has not been built twice from one commit, so its repeatability is not shown (run 31 did not reproduce run 29 on release 2.0). The list of nets with little slack names registers with brackets in a form that the patch stage does not match, so their output nets are not kept free of new loads; for this plan a spare buffer would sit as far away as the loads.
- Every clock gate is proved by `make gate-proofs`. The proofs of the map reader's pipeline gate and of the loader's port gate assume `test_mode` low.
- Sign-off coverage misses the map reader's pre-read arm for a stream that starts during a pre-read. The run `preread` (`make sim-preread`, in CI and `make signoff`) reaches it, but the sign-off bench holds at most 12 runs.
- The D2 case of a write and a read both accepted at e3 of a core reset is not run, since the bench's master has one transfer outstanding at a time.
- The `cfg_clk` registers arrive 0.48 ns later than the `clk` registers at the slow corner in run 30 (0.71 ns in release 2.0), because the clock stage balances the two on placement estimates and the `clk` tree comes out faster once extracted. Every path between the two clocks meets timing.
- Electromigration of the clock nets is not checked by the sign-off command or by the project (design review C1).
- `make fourstate` simulates the RTL, not the final netlist. Scan capture is not timed and no test patterns exist. The project's power simulation runs the final netlist from a zero start only.

## RTL freeze

The RTL of release 2.0 is frozen from commit 293c27a, with the outline of the specification's section "RTL freeze": die 2,474.40 x 623.70 um (1,543,283 um2), core 2,464.80 x 616.14 um. An RTL change from here on needs a reason from a report, a review or a failing test. The clock gates of commit aad070c came after the freeze, with the power reports of run record 21 as their reason, and the repair of commit b3b2cf6, with the failing runs of run record 24 as its reason. Both left the outline unchanged. The RTL of releases 1.x was frozen earlier with the outline 2,610.24 x 657.72 um.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, SymbiYosys with its solvers, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, lock, design, bench, coverage and mutants, then the flow through global placement with its own checks, the early sign-off run and the floorplan check, four-state, the mutant and gate proofs, the RTL properties, the held writes and requests against resets, the pre-read run, the repair runs, the gated share, and ECO 2's patched model and bench with its spoiled copies (`eco2-ci`) |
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
| `make signoff` | the flow to GDS, the hand-off views, the whole sign-off run of signoff/vsync.toml (recording its figures in runs/signoff.csv), then the own checks: the hand-off SDC and view checks, four-state, the held writes and requests against resets, the repair runs, scan shift through every chain of the final netlist, gated share, the spare cells, the power ratios, the three power reports and the release's power targets, and then `make eco2-signoff` |
| `make check-spares`, `make power-targets`, `make sim-lock-cfg-resets` | each own check alone; each has a `-bad` target that must fail on a spoiled input |
| `make properties` | properties of the RTL proved with SymbiYosys (in CI) |
| `make mutant-proofs`, `make mutant-proofs-open` | the equivalence proofs of the mutation survivors (formal/mutants.txt, in CI), and those whose proof over the whole design is still open (formal/mutants_open.txt, outside CI) |
| `make gate-proofs`, `make sim-reset-requests`, `make sim-preread` | the proofs of the new clock gates (formal/gates.txt, formal/load_gates.txt), the runs of held writes and requests against resets (design review D1 to D4 and D6), and the run of a pass that starts during a pre-read; the first two have a `-bad` target that must fail on spoiled inputs |
| `make sim-repair-runs`, `make sim-repair-runs-bad` | the runs of the four repaired rules (held writes at the last beat, an activation in its own slot at `NUM_TX` of 2 and 6, events against a clear at a `cfg_clk` edge, maps during a long dropped symbol) and the run `last_beat_writes` (gain and lock writes on either side of the last one in force at a last beat), and each of the four on the RTL with its rule undone, which must fail |
| `make sim-bad` | runs on vectors from spoiled copies of the reference model, which must fail, among them `last_beat_writes` on vectors from a model that holds a write only from H + 5 |
| `make eco2`, `make eco2-views`, `make eco2-signoff` | ECO 2 on the final database (build/eco), its hand-off views, and its sign-off run of signoff/vsync_eco2.toml with its own checks: the hand-off SDC and views, the patched bench, four-state, scan shift, gated share, spare cells, power and the ECO's power targets (`make eco2-targets`) |
| `make eco2-cone-proofs`, `make eco2-cone-proofs-bad` | the own proof that stands in for the registers that the command's equivalence check of ECO 2 leaves undecided, and its run on spoiled inputs, which must fail |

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
| views/ | committed abstract and Liberty models of run 30, and those of ECO 2 (run 33) in views/eco2 |
| runs/ | run table, run records and the placement and clock-tree pictures |
