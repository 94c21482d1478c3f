ECO 2: the saturation count in metal on release 2.0
=====================================================

ECO 2 adds ``SAT_COUNT`` (0x024), the count of saturated quotients of the last symbol whose ``SYMBOL`` event has been raised, to the routed database of release 2.0, in metal and via layers only and with spare cells alone (specification, sections "Saturation count" and "ECO 2"). ``make eco2`` rebuilds it from the patch (eco/eco2.patch) on release 2.0's final database as ``make final`` rebuilds it from the locked sources. This record covers the building of that stage and its runs 28 and 29. Release 2.1 is not yet made: the whole ``make signoff``, its repeat in a clean clone and ``signoff run --release`` are still to run.

Cause and changes
-----------------

The RTL change is a unit of its own on ``clk`` (the count and ``SAT_COUNT``, each behind a gate, as the spare gates and flops are), a saturation flag of the input stage decided from its product registers, and an AND-OR in the register file that joins ``SAT_COUNT`` to bits 9:0 of the response beside release 2.0's read multiplexer. The first layouts showed five faults of the stage, each fixed at its cause:

* Long nets to a single gate broke the antenna rule on Metal3 and Metal4. They came from cells pushed to far islands when the near ones ran out of a master (three-input and and-or gates, two or five an island), and from Metal3 runs whose gate side reached the driver only through a higher layer. The spare mapping leaves those masters out, the assignment takes the cones into the response register first and may use a complement with an inverter, and the patch's nets are routed with Metal2 and Metal3 closed to the global router. Jumpers cannot be placed on a routed database (the global router reads its routes from the detailed routes there).
* Synthesis folded the OR into release 2.0's read multiplexer, so the response paths gained a detour to an island of up to 700 um and missed setup by 1.79 ns. The RTL names the AND-OR cells.
* The plan loaded nets of release 2.0 by equal random words. Some of them, in the input stage's rounding, differ from the saturation flag at the rounding edges alone, and the final netlist of run 28 counted parts that round to exactly -32768: the bench's ``sat_count`` run failed on the netlist with a count of 2 where the model gives 0. Each such net is now proved equal by SAT before it is loaded (eco/cones.py), and old nets with less than 1.5 ns of setup slack are not loaded, since new loads on the register file's decode cost its paths from the request up to 0.9 ns.
* Every path from a used spare flop into a functional one missed hold by up to 0.46 ns, because the spare gates' flops are clocked about 0.5 ns early at the fast corner. Delays on each path took 147 spare buffers from three islands. A chain of 15 ``buf_1`` and one ``buf_4`` ahead of each island's used flops takes 64, and the repair adds about 15 more.
* Ties whose loads all went to used spares were left unconnected, which the sign-off command counts as removed cells (24 in run 28). Each now takes the tied input of an unused spare of its island from another tie, and every island keeps one unused flop on its tie-high cell.

Spare cells
-----------

Run 29 uses 238 of the 1,312 spare cells (``make check-spares`` on its final database, which passes): 20 flops and 4 clock gates in islands 0 to 3, 116 logic cells and 98 buffers (64 in the clock chains, 19 for hold, the rest for fanout and for sources with little slack). The gate of ``SAT_COUNT`` takes islands 0 and 1 beside the register file and the tracker, the count's gate islands 2 and 3 beside the input stage, seven flops and three flops in each pair. Islands 4 to 7 are untouched, and 44 flops, 4 gates, 484 logic cells and 302 buffers remain for later changes. No connection from a cell of release 2.0 to a spare is longer than 361 um (``u_tracker.done`` to the gate of island 0). The plan's cells by master against what each island holds (build/eco/assign.txt, before the buffers of the patch and repair stages):

=========== ======== ======== ======== ======== ====== ======
master      island 0 island 1 island 2 island 3 used   held
=========== ======== ======== ======== ======== ====== ======
a21oi_1     5/5      0/5      0/5      0/5      5      40
and2_1      5/6      0/6      0/6      6/6      11     48
inv_1       10/10    0/10     8/10     8/10     26     80
inv_2       1/4      0/4      0/4      0/4      1      32
mux2_1      3/5      0/5      0/5      2/5      5      40
nand2_1     4/10     0/10     10/10    10/10    24     80
nor2_1      6/10     0/10     10/10    10/10    26     80
or2_1       6/6      0/6      2/6      5/6      13     48
xnor2_1     0/5      0/5      5/5      0/5      5      40
sdfrbpq_1   7/8      3/8      7/8      3/8      20     64
slgcp_1     1/1      1/1      1/1      1/1      4      8
=========== ======== ======== ======== ======== ====== ======

Results
-------

Run 28 is the stage of commit 0dadb41 without its last two fixes, run 29 that of the commit that adds this record. Each was signed off with ``signoff run signoff/vsync_eco2.toml --record``, and the own checks of run 29 ran by hand in the order of ``make eco2-signoff``.

=================================== ==================== ==================== ====================
figure                              release 2.0 (run 26) ECO 2, run 28        ECO 2, run 29
=================================== ==================== ==================== ====================
setup, slow corner, extracted       +0.134 ns            -0.031 ns            +0.034 ns
hold, fast corner                   +0.028 ns            +0.030 ns            +0.030 ns
port-register skew                  0.388 ns             0.394 ns             0.394 ns
cells added, removed, moved,        0, 0, 0, 0           0, 1, 0, 0           0, 0, 0, 0
resized
nets rerouted                                            672                  686
clock skew (all registers)          0.92 ns              2.11 ns              2.11 ns
full load, standard cells           24.326 mW                                 24.378 mW (+0.052)
half load / idle                    56.43% / 2.71%                            56.44% / 2.71%
flops behind clock gates            98.65% of 2,897      98.66% of 2,917      98.66% of 2,917
scan chains                         362 or 363 flops     362 to 371 flops     362 to 370 flops, 2,917 on chains
=================================== ==================== ==================== ====================

The sign-off run of run 28 passed 28 checks and failed three:

::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.031426 ns, u_axil_slave.request_write/Q to
                 u_csr.g_transmitter[1].g_byte[0].u_gain_t_gate.u_cell/GATE; 2 of 6144 endpoints miss
   ERROR equiv   17 of 2921 registers' next states are undecided: u_input_stage.sum_q[12] ...
   FAIL  goals   cells_removed: 1 (at most 0)

The setup miss is the delay cell ``hold9213`` on the request's write flag, whose output net took four loads of the select's decode (0.688 to 0.982 ns). Run 29 joins such sources only at nets with at least 1.5 ns of slack, or through a spare buffer on the source's own net. The removed cell is ``spare_3_tielo_27``, whose last load the hold stage took. That stage now gives every tie that it leaves without loads an unused input, as the patch stage does. The undecided registers are the input stage's product registers: the synthesis of the patched RTL maps the input multiplier differently from release 2.0's, and the final netlist keeps release 2.0's. The rtl check, which compares the final netlist with the patched RTL, passes. Run 29 gives the sign-off command ten times the time-outs for it (``patience``).

The sign-off run of run 29 passes 30 checks, the slack (setup +0.034 ns, hold +0.030 ns at both corners in both modes), frozen with the four cell figures at zero, routing, antenna, DRC, LVS, gate simulation of both netlists with run ``sat_count``, rtl, coverage (99.86% of lines, 99.80% of branches) and mutants (90%, control 85%) among them, and fails one:

::

   ERROR equiv   17 of 2921 registers' next states are undecided: u_input_stage.sum_q[12] to [28]
   SIGNOFF FAIL vsync_eco2 (not signed off): 30 passed; failed: equiv

The larger time-outs did not change it: the proof gives up in 436 s, as in run 28. The product registers' logic is release 2.0's in the layout and the patched synthesis's in ``files.synth``, and the two multipliers are mapped differently. A synthesis of the patched RTL that keeps the input stage's mapping, or a saturation flag that the synthesis cannot fold into the multiplier, is the fix to try next. The new and changed paths of run 29, from OpenSTA on the final database and the flow's extraction (``make eco2``), worst slack of each group in ns:

=========================================== ============ =========== ============ ===========
paths                                       setup, slow  hold, slow  setup, fast  hold, fast
=========================================== ============ =========== ============ ===========
into the spare gates' enables               +1.714       +2.510      +5.771       +0.933
into the spare flops' data                  +0.786       +0.584      +5.549       +0.200
into bits 9:0 of the response register      +0.034       +0.679      +5.130       +0.196
from those bits into the ``cfg_clk`` read   +6.144       +0.484      +7.240       +0.154
register
=========================================== ============ =========== ============ ===========

The worst setup path of the whole design is now the read into bit 0 of the response register (from ``u_axil_slave.write_address[3]`` through release 2.0's multiplexer and the new and-or), where release 2.0 had 0.765 ns. The ``clk`` to ``cfg_clk`` read path (response register to ``s_axil_rdata``) has its hold at +0.154 ns at the fast corner and its setup at +6.1 ns at the slow one; the ``cfg_clk`` registers arrive 0.70 ns after the ``clk`` registers at the slow corner (sign-off clock arrivals 2.826 and 2.131 ns), as in release 2.0, which eases that setup and is part of that hold. The clock skew over all registers rises to 2.11 ns, because the used spare flops are clocked through their chains at about 1.4 ns against 2.1 ns for the functional flops at the slow corner. The port-register skew, which the clocks check judges, stays at 0.394 ns.

The own checks of run 29 pass: ``make check-spares`` (238 used), ``make gated-share``, ``make scan-shift`` (eight chains of 362 to 370 flops, 2,917 of 2,917 on chains, 1.5% above the mean at most), ``make fourstate`` on the patched RTL, ``make check-handoff-sdc`` and ``make check-views`` on the views of the ECO, ``make power-reports`` and ``make eco2-targets`` (full load 24.378 mW against at most 24.569 mW, half load 56.44% against 57%, idle 2.71% against 10%).

Equivalence of the ECO's function
---------------------------------

Runs 28 and 29 ran with a ``[[retimed]]`` entry in signoff/vsync_eco2.toml for ``u_sat_count.count*`` and ``u_sat_count.sat_count*``, given because those registers sit in renamed spare flops. Nothing was retimed, and the entry took out of the equivalence checks everything that the registers feed: the saturation flag of the input stage with its rounding carry, the count and its clear at the symbol start, ``SAT_COUNT``, and bits 9:0 of the register file's response register, which carry the low ten bits of every register read. That is why the count of quotients that round to exactly -32768 in run 28 was caught only by the gate-level ``sat_count`` run. The entry has since been removed. No sign-off run of ECO 2 has run without it, so its function is not proved equivalent.

Run 31, ECO 2 rebuilt at commit 84405fa
---------------------------------------

Run 31 is ``make views eco2-signoff`` in a clean work tree of commit 84405fa, the last commit whose build includes ECO 2, and the first sign-off run of ECO 2 without the ``[[retimed]]`` entry. The release 2.0 that it rebuilt gave the power of run 26 to the microwatt (24.326, 13.727 and 0.659 mW), and the plan's cells by master and island were those of run 29. The sign-off command gave ``SIGNOFF FAIL vsync_eco2 (not signed off): 28 passed; failed: equiv, slack, rebuilt``:

::

   ERROR equiv   registers: 17 of 2921 registers' next states are undecided: u_input_stage.sum_q[12] ... and 12 more
   FAIL  slack   setup/func/slow_1p08V_125C: -0.5757 ns, spare_3_flop_2/Q to spare_2_flop_1/D; 4 of 6144 endpoints miss
   FAIL  rebuilt views/eco2/vsync_*.lib: 131 to 136 entries differ from build/eco/views/vsync_*.lib
   PASS  rtl     not a full proof: 17 of 9404 compare points rest on 20000 random cycles (u_input_stage.sum_q[12] ...)

Without the entry, both checks match the saturation count's registers in their renamed spare flops and prove them, with the saturation flag, ``SAT_COUNT`` and bits 9:0 of the response register. The equivalence check leaves only the 17 product registers of the input multiplier undecided (points.txt of the check), as in run 29, so the ECO's function is proved and the multiplier's mapping is what still fails it. The stage itself did not reproduce run 29. The failing path runs between the count's flops in islands 3 and 2, with 257 fF on ``spare_3_flop_2/Q`` and about 100 fF on three nets of the count's logic between the two islands, where run 29 had +0.786 ns on the spare flops' data, and the Liberty views differ from those committed from run 29. Why the routes of the same plan differ was not traced. The own checks of ``make eco2-signoff`` passed (spare cells with 237 used, gated share 98.66% of 2,917, scan shift, four-state, hand-off SDC, views, the bench of the patched copy with its spoiled copies, and the ECO's power targets with full load 24.380 mW, half load 56.44% and idle 2.70%).

Not run or not checked
----------------------

* Release 2.1's whole ``make signoff``, the clean-clone repeat, ``make compare-builds`` and ``signoff run --release``.
* The spoiled-input runs of the spare-cell, gated-share and scan-shift checks on the ECO database (they ran on release 2.0's).
* No run places a symbol dropped for a short gap before ``SYMBOL`` (design review E1).
