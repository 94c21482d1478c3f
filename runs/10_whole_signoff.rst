First whole sign-off run
========================

The routed design of run 08 (its final database, GDS and synthesised netlist) was judged by the whole sign-off command, every check, both modes and all three corners, with the configuration of commit 933e1f9:

::

   signoff run signoff/vsync.toml -j 4 --out build/signoff/whole1

It took 50 minutes; DRC (46 minutes), the gate-level runs (45 minutes) and IR drop (44 minutes) ran side by side. The verdict was ``SIGNOFF FAIL``, but every check marked FAIL failed only on its own pending row, which still said "not run yet": under each of them every item passed. Those rows are removed.

::

   PASS  bench        12 of 12 items passed, 66 s
   FAIL  crossings    3 of 4 items passed, 99 s
           fail pending/*: nothing fails under the pending row vsync:crossings: remove the row
   FAIL  equiv        6 of 7 items passed, 205 s
   OPEN  electrical   11 of 19 items passed, 242 s
   OPEN  slack        32 of 39 items passed, 245 s
   FAIL  lvs          10 of 11 items passed, 927 s
   PASS  routing      6 of 6 items passed, 1149 s
   FAIL  power        4 of 5 items passed, 1940 s
   FAIL  ir           2 of 3 items passed, 2633 s
   FAIL  rtl          6 of 7 items passed, 2718 s
   FAIL  gatesim      16 of 17 items passed, 2724 s
   FAIL  drc          3 of 4 items passed, 2746 s
   PASS  mutants      2 of 2 items passed, 2952 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vsync (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, power, ir, drc, lvs; open: slack, electrical, record

What the run showed for the first time:

* DRC: 0 violations on the GDS (the SRAMs are black boxes, the kit's; density was not checked, as the command notes).
* LVS: clean against the final netlist (SRAMs as black boxes).
* Gate-level simulation: the bench passes on the synthesised and final netlists, from a start of ones and from random starts (seeds 1 to 3). The random-start failure in the power estimate of run record 06 is therefore in the project's own power simulation with cell models written from Liberty, and not in the design; that simulation still starts from zero.
* Equivalence of RTL and netlists, with ``scan_en`` and ``test_mode`` at 0; the scan outputs are not compared.
* Crossings: the two reset inputs and the related clocks ``clk`` and ``cfg_clk`` (shift mode was not searched, as the command notes).
* Power of the workload with extracted parasitics: 47.2 mW, of which clock 13.3 mW and SRAMs 11.6 mW. Glitch power is left out, since the activity comes from a simulation without cell delays.
* IR drop: 0.16% (1.9 mV) static, with the supplies fed ideally at the 35 TopMetal1 pin shapes of each rail, against the limit of 3%.

Still open, the same as in run record 09: setup -0.115 ns (slow), hold -0.101 ns (fast) and -0.024 ns (slow), and six SRAM pins over their capacitance or slew limits. The record check is open until a run with ``--record`` writes runs/signoff.csv.

================================ ==========
figure                           run 08
================================ ==========
die, um                          2,610.24 x 657.72
core, um                         2,600.64 x 650.16
placed cells                     46,741
utilisation                      58.1%
setup slack, slow, ns            -0.115
hold slack, fast, ns             -0.101
clock latency, ns                3.85
port-register skew, ns           0.37
power, workload, mW              47.2
IR drop                          0.16%
DRC violations                   0
================================ ==========
