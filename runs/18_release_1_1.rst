Release 1.1: whole sign-off of the new clock tree
=================================================

The flow of commit 2be983e (the clock tree of run record 17 and the register-file change of commit 9c4a7f1) was built with ``make signoff`` at the flow's fixed 8 threads in the main build folder (run 18), from the scan stage on, since synthesis and placement were unchanged from the first build of the register-file change. The same command ran in a fresh clone of commit 2be983e with an empty build folder (run 19).

=============== ======= ======= =============== ======= =======
stage           run 18  run 19  stage           run 18  run 19
=============== ======= ======= =============== ======= =======
synthesis               118     tree            312     330
floorplan               8       global route    484     494
grid                    4       detailed route  1784    1789
global place            385     ECO             776     759
placement               82      final and GDS   75      83
scan                    59
=============== ======= ======= =============== ======= =======

(Seconds, both builds at once on 15 cores.) The views that the two builds wrote are equal byte for byte (abstract and the six Liberty models).

Both ``make signoff`` runs wrote their views and started the sign-off command, which would have failed its ``rebuilt`` check, because views/ still held the models of release 1.0. That run was stopped in both, the own checks ran on, the new models were committed (commit ee83a29, ``make views-commit``), and the whole sign-off run was started again by hand in the main checkout as ``make signoff`` runs it (``signoff run signoff/vsync.toml -j 8 --record --out build/signoff/vsync``). In the clone, the newer commit was pulled, which changes only views/, the hand-off SDC scripts and documents, and ``make signoff`` was run again: every flow stage reported its inputs unchanged.

Sign-off
--------

::

   PASS  slack        39 of 39 items passed
   PASS  clocks
   PASS  drc
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsync: 30 passed; not applicable: frozen, levels, faults, record

=================================== ============== ==============
figure                              release 1.0    release 1.1
=================================== ============== ==============
setup, slow corner, extracted, ns   +0.060         +0.088
hold, worst corner, extracted, ns   +0.022         +0.011
port-register skew, ns              0.402          0.419
clock latency / skew, ns            3.59 / 0.80    2.36 / 0.70
clock slew, ps                      125            104
IR drop                             0.07%          0.07%
placed cells (logic cells)          47,962         47,354
standard-cell area, um2             668,987        632,645
full load, standard cells, mW       35.398         27.892
half load, standard cells, mW       21.228         15.879
idle, standard cells, mW            3.363          1.599
half / full                         59.97%         56.93%
idle / full                         9.5%           5.7%
gated share                         94.45%         94.45%
=================================== ============== ==============

The worst setup path of release 1.0, the configuration write from ``u_axil_slave.request_write`` to the gain registers, is no longer among the paths that the slow-corner setup report lists; the worst is now a correlator product (``u_correlator.operand_current_i[7]`` to ``u_correlator.drift_iq[23]``, +0.088 ns). The mutation check caught 27 of 30 (90%, mutants 2, 17 and 23 set aside by the command's rule, survivors 11, 27 and 32) and 17 of 20 of the control draw (85%, survivors 99, 105 and 107). ``make mutant-proofs`` proves all six equivalent.

Own checks of ``make signoff`` on run 18: four-state PASS; scan shift PASS through all eight chains (3,280 of 3,280 flops); gated share PASS (94.45%); power ratios met (half 0.569, idle 0.057); the three power reports written. ``make check-handoff-sdc`` failed in that run: one file per mode, with one reference pin for both corners, differed from sign-off by up to 5.4 ps on port slacks against its 2.5 ps tolerance (982 differences). The files were split by corner (commit ad861dc), and the check then passed with 0.00 ps, and ``make check-handoff-sdc-bad`` rejected its three spoiled copies. ``make check-views`` passed at all three corners (2.6 ps at most, tolerance 25 ps), and ``make clock-arrival`` and ``make scan-port-timing`` gave the tables of the integration notes.

Power
-----

``make power-reports`` on the final database of run 18 with its extraction gives 27.892, 15.879 and 1.599 mW of standard-cell power at full load, half load and idle, 56.93% and 5.7% of full load, under the aims of 57% and 10% of this release. The tree-stage estimate of the same flow was 56.9% (run record 17). The margin under the 57% aim is 0.07 point, so it can move with a metal ECO; the specification's limit of 60% has 3 points.

Clean clone and release run
---------------------------

In the clone (run 19) ``make signoff`` ended with exit code 0: ``SIGNOFF PASS vsync: 30 passed``, the hand-off SDC check, four-state, scan shift (3,280 of 3,280 flops), gated share (94.45%) and both power ratios (0.569 and 0.057) passed, and the figures that its sign-off run recorded equal those of run 18. ``make compare-builds COMPARE_FLOW_DIR=/var/cache/clean18/build/flow`` compared the two builds:

::

   compare_builds: final/vsync.v          equal (5311304 and 5311304 bytes)
   compare_builds: final/vsync.def        equal (46907331 and 46907331 bytes)
   compare_builds: final/vsync.spef       equal (1737894 and 1737894 lines, *DATE left out)
   compare_builds: final/vsync.gds        equal (5053535 and 5053535 records, BGNLIB and BGNSTR dates left out)
   compare_builds: views/vsync.lef        equal (41389 and 41389 bytes)
   compare_builds: views/vsync_slow.lib   equal (169227 and 169227 bytes)
   compare_builds: views/vsync_typ.lib    equal (169225 and 169225 bytes)
   compare_builds: views/vsync_fast.lib   equal (169230 and 169230 bytes)
   compare_builds: PASS 8 results equal

``signoff run signoff/vsync.toml -j 8 --release`` on the design of run 18, after the whole run had recorded its figures, gave ``SIGNOFF PASS vsync: 31 passed`` with ``record`` 18 of 18. A first release run, started before the new figures were recorded, failed ``record`` only, because the figures of release 1.0 were still in runs/signoff.csv. At a release of this size the command leaves out the kit's extra DRC rules; the whole runs of both builds ran them and passed. The release run's mutation draw equalled the whole run's (27 of 30, control 17 of 20).

Not run
-------

The typical corner of the hand-off SDC is not written or checked. The hold of the ready outputs with the model alone and the comparison of the functional models' scan arcs with the scan-port table were not repeated on run 18. Electromigration of the clock nets is not checked. The capture cycle of scan is not timed and no test patterns exist.
