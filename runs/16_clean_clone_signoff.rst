Whole sign-off from a clean clone, and the release run
======================================================

``make signoff`` was run in a fresh clone of commit ebd26ce with an empty build folder, at the flow's fixed 8 threads and ``JOBS`` = 8 (run 17). It rebuilt the design from the RTL through synthesis, floorplan, grid, placement, scan, tree, routing, the ECO stage and fill, wrote the hand-off views, ran the sign-off command with ``--record``, and then the own checks on the final netlist and database. It took 2 hours, of which the flow took 1 hour and the sign-off command 39 minutes.

=============== ======= =============== =======
stage           seconds stage           seconds
=============== ======= =============== =======
synthesis       89      tree            257
floorplan       6       global route    430
grid            3       detailed route  1460
global place    246     ECO             943
placement       52      final and GDS   64
scan            36
=============== ======= =============== =======

The rebuild equals run 16, the design of record (run record 15). ``make compare-builds`` compared the two builds result by result:

::

   compare_builds: final/vsync.v          equal (5389086 and 5389086 bytes)
   compare_builds: final/vsync.def        equal (47139857 and 47139857 bytes)
   compare_builds: final/vsync.spef       equal (1760631 and 1760631 lines, *DATE left out)
   compare_builds: final/vsync.gds        equal (5086254 and 5086254 records, BGNLIB and BGNSTR dates left out)
   compare_builds: views/vsync.lef        equal (41389 and 41389 bytes)
   compare_builds: views/vsync_slow.lib   equal (169230 and 169230 bytes)
   compare_builds: views/vsync_typ.lib    equal (169229 and 169229 bytes)
   compare_builds: views/vsync_fast.lib   equal (169232 and 169232 bytes)
   compare_builds: PASS 8 results equal

The databases of every stage through the tree are equal byte for byte. Those from global route on differ in their bytes, while the DEF, netlist, extraction and GDS written from them are equal. The GDS and SPEF carry the time of writing, which the comparison leaves out. ``make compare-builds-bad`` shows a GDS coordinate moved by one unit found and a new SPEF date ignored.

Sign-off and own checks
-----------------------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 147 s
   PASS  drc          3 of 3 items passed, 2337 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsync: 30 passed; not applicable: frozen, levels, faults, record

   FOURSTATE PASS
   flops on chains 3280, flops in the netlist 3280
   SCAN PASS
   gated_share: PASS 94.45% of 3280 flops behind clock gates, target 90%
   power: idle/full 0.095 (limit 0.15), half/full 0.600 (limit 0.60)
   power: half_load standard cells  21.228 mW, clock network   8.615 mW, SRAMs   6.240 mW

The recorded figures equal those of run record 15, so runs/signoff.csv did not change (setup +0.060 ns, hold +0.022 ns, cell area 668,990 um2, 42.436 mW in the command's own power check). The power reports give 35.398, 21.228 and 3.363 mW of standard-cell power at full load, half load and idle (59.97% and 9.5%). ``make signoff`` ended with exit code 0. The mutation check caught 27 of 30 mutants (90%, survivors 11, 27 and 33) and 17 of 20 of the control draw (85%), as in the run of run record 15. All six survivors are proved equivalent by ``make mutant-proofs``.

The breakdown lines of ``make power-estimate`` (unit gates, root nets, load-independent share) are queries for a database without a clock tree (run record 06). On the final database they find no unit gate and read 1.45 mW of load-independent standard-cell power, well below the 2.29 mW that ``make power-reports`` gives for the clock network ahead of every gate alone. Only the ratios of that target are used, and they equal those of the power reports.

Release run
-----------

``signoff run signoff/vsync.toml -j 6 --release`` on the design of run 16 in the main checkout gave ``SIGNOFF PASS vsync: 31 passed``, with ``record`` compared against runs/signoff.csv (18 of 18). It set mutant 33 aside by its own rule and caught 28 of 30 (93.3%). At a release over 10,000 cells the command leaves out the kit's extra DRC rules, so its DRC took 12 minutes. The whole run of the clean clone above ran them and passed.

Not run
-------

The test top of ``make check-views`` ran at the slow and fast corners only. The typical corner was checked afterwards on the same views and passed (15.9 ps setup, -15.8 ps hold, tolerance 25 ps), and ``make check-views`` now runs all three. The capture cycle of scan is not timed and no test patterns exist. The aims of about 57% at half load and 0.40 ns of port-register skew stay missed (59.97% and 0.402 ns, run record 15), inside their limits of 60% and 0.5 ns.
