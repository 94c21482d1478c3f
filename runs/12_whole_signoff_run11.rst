Second whole sign-off run, on run 11: SIGNOFF PASS; half-load power missed
===========================================================================

The design of run 11 (run record 11: the RTL fixes, SRAM output registers at their pins, the ECO stage; built by the flow of commit 8ba9043, ``make final``) was judged by the whole sign-off command with every check, both modes and all three corners, and its figures were recorded:

::

   signoff run signoff/vsync.toml -j 8 --record --out build/signoff/vsync

It took 50 minutes, 42 of them DRC. A first start of the same run was stopped after five minutes, because the pending list still held rows for slack and electrical, which then passed.

::

   PASS  bench        12 of 12 items passed, 31 s
   PASS  crossings    3 of 3 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  electrical   20 of 20 items passed
   PASS  slack        40 of 40 items passed
   PASS  clocks       16 of 16 items passed, 291 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 489 s
   PASS  gatesim      16 of 16 items passed, 515 s
   PASS  power        4 of 4 items passed, 525 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 634 s
   PASS  lvs          10 of 10 items passed, 744 s
   PASS  drc          3 of 3 items passed, 2524 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(The electrical and slack lines are shortened here; their times were 173 s and 177 s in the stopped start.) The command's notes that bear on what it left out: the SRAMs are black boxes in DRC and LVS (the kit's), density was not checked, equivalence compares with ``scan_en`` and ``test_mode`` at 0 and leaves out the scan outputs, crossings did not search shift mode, power leaves out glitches, and IR drop feeds each rail ideally at its 35 TopMetal1 pin shapes.

================================ ==================
figure                           run 11
================================ ==================
setup slack, slow, ns            +0.131
hold slack, fast, ns             +0.036
hold slack, slow, ns             +0.207
clock latency, ns                3.67
clock skew, ns                   0.80
port-register skew, ns           0.498 (limit with macros 0.5)
clock slew, typical, ps          77
placed cells                     47,809
logic cells (synthesis)          42,149
cell area, um2                   671,415
utilisation                      58.6%
wire length, um                  1,653,119
router violations                0
DRC violations                   0
power, workload, mW              47.15 (clock 13.1, SRAMs 11.5)
IR drop                          0.19%
lines, branches covered          99.8%, 98.9%
mutants caught (control)         93.3% (85.0%)
================================ ==================

Own checks on the same final netlist and database
-------------------------------------------------

``make scan-shift SCAN_NETLIST=build/flow/final/vsync.v``: all eight chains shift (seven of 451 or 452 flops on ``clk``, one of 120 on ``cfg_clk``), 3,280 of 3,280 flops, ``SCAN PASS``.

``make gated-share GATED_SHARE_INPUTS="build/flow/synth/vsync.v build/flow/final/vsync.odb"``: 94.45% of 3,280 flops behind clock gates, on both.

``make fourstate``: no control output unknown after reset over 6,004 cycles, ``FOURSTATE PASS``.

``make power-estimate POWER_DIR=build/power/final POWER_SOURCE_DB=build/flow/final/vsync.odb POWER_SPEF=build/flow/final/vsync.spef`` (typical corner, extraction at nominal capacitance, activity from Verilator runs of the final netlist from a zero start, ten symbol periods from the second symbol):

::

   power: workload  standard cells  37.338 mW, macros  12.079 mW (map  6.218 mW)
   power: halfload  standard cells  23.655 mW, macros   9.307 mW (map  6.217 mW)
   power: idle      standard cells   5.221 mW, macros   0.156 mW (map  0.078 mW)
   power: idle/full 0.140 (limit 0.15), half/full 0.634 (limit 0.60)
   power: load-independent 7.677 mW of 49.418 mW with macros, share 0.155 (budget 0.20)
   power: FAIL half/full above 0.60

Idle meets its target (14.0% against 15%), and half load misses (63.4% against 60%). At placement, without a clock tree, the same runs gave 4.0% and 54.8% (run record 06). The script's split into unit gates and root flops no longer finds them once buffers stand between the gates (it reports 0 unit gates), so only its totals and ratios hold on this netlist.

Diagnosis. The report's groups give the clock network 13.7 mW at full load, 10.8 mW at half load and 4.35 mW in idle. A trace of the clock nets from the ports, counting clock gates on the way, with each cell's power over the three runs, showed that the tree builder had made every one of its 1,135 buffers an ``sg13g2_buf_16``:

======================================= ====== ======= ======= ======
clock cells                             count  full    half    idle
======================================= ====== ======= ======= ======
buffers ahead of every gate             191    4.25    4.25    4.25
buffers below the unit gates only       303    2.67    2.57    0.00
buffers below a second gate             641    6.41    3.55    0.00
clock gates                             90     0.33    0.34    0.04
======================================= ====== ======= ======= ======

(mW, typical corner.) The upper tree toggles whatever the load, and at 79% of its full-load power the clock network holds the half-load ratio above 60%. A tree of smaller buffers was tried next and rejected (run record 13). What remains is the gating of the registers that still clock at half load: the map reader, the quotient-buffer control and the sequencer keep their full-load power.

Reproduction from a clean clone
-------------------------------

A clean clone of commit f297b28 built ``make final`` from nothing in 68 minutes at 8 threads (synthesis, floorplan, grid, global placement 7 min, placement, scan, tree 3 min, global route 10 min, detailed route 34 min, ECO 12 min, final and GDS 1 min). Every stage stamp, the slack figures of every stage, and the routed and final databases were identical to those of run 11 (``final/vsync.odb`` byte for byte); the GDS differs in its bytes only, and was not compared shape by shape. The sign-off command and the own checks were not run on the clone.
