Release 2.0 candidate: area recovery, spare cells and the smaller outline
==========================================================================

Release 2.0 is a derivative of release 1.2 with the lock detection in its RTL, the logic area recovered at its causes, 1,312 spare cells and an outline derived again at 53% starting utilisation. Every bench run of release 1.2 passes unchanged on the RTL, the synthesised netlist and the final netlist. ``make signoff`` ran on commit e5c8a8d in the main build folder (run 24) and in a clean clone (run 25), at the flow's fixed 8 threads, and ``make compare-builds`` found the two equal. Run 24a was a trial of the flow on an outline derived before the spare cells and the last RTL fixes.

Logic area
----------

The flow's synthesis of release 1.2's RTL gives 42,485 logic cells and 538,062 um2 (``make synth``, buffers and ties left out). Release 2.0 gives 32,616 and 422,009 um2, 21.6% less, against the target of 10% and the aim of 15%. The unit table of ``make area-units`` is in the specification ("Size and floorplan"). Each step was checked on the bench and at placement before it was merged. The figures are cumulative, and the bank change was not synthesised on its own after its merge (alone on release 1.2's RTL it gave 41,267 cells and 525,231 um2):

========================================================= ============ ============= ============
step (commit)                                             logic cells  logic, um2    flops
========================================================= ============ ============= ============
release 1.2's RTL (15e46d8)                               42,485       538,062       3,334
Booth rows, three-multiply correlator products (261e88a)  36,377       473,361       3,316
banks in 33 and 34 bits, registered clear (762abfd)       not run      not run       not run
iterative CORDIC, folded tracker multiplier (e6591c2)     33,595       428,583       2,856
rotator, register file byte gates (ae56a49)               32,488       420,877       2,844
held-write copy, gap gate fix (d85899f), frozen RTL       32,616       422,009       2,890
========================================================= ============ ============= ============

The first cause was the synthesis script itself. It extends both operands of a signed ``*`` to the full product width and maps every ``+`` as a Kogge-Stone network, so a 12 x 12 product cost about 14,500 um2 against about 9,300 um2 when its radix-4 Booth rows are written out and summed in one tree. The second was the vectoring CORDIC, a ten-stage pipeline that converts only 2 x ``NUM_TX`` vectors in each 640-cycle symbol. It is now iterative, two micro-rotations per pass, and the tracker's 24 x 17 multiplier is folded onto one 24 x 9 pass, so the gap schedule ends at gap cycle 20 + 13 x ``NUM_TX`` (46 at 2, 98 at 6, against 110). Dropping ``SYNTH_ARGS = -noabc`` saved about 25,000 um2 more on the bank change, but left the banks at +0.04 ns at placement, and was not taken (specification, "Accumulators"). ``make sizing`` gives 35,046 logic cells at ``NUM_TX`` of 3, so ``NUM_TX`` of 2 stays nearest to the planned 31,000 placed cells.

Outline, spares and scan
------------------------

The synthesis report derives the core from the frozen RTL: (422,009 + 41,949 scan + 15,190 spares + 318,880 SRAMs) / 0.53, rounded to 163 rows by 5,135 sites. The die is 2,474.40 x 623.70 um (1,543,283 um2), 10.1% below the 1,716,807 um2 of releases 1.x and below the ceiling of 1,660,000 um2. The floorplan, grid, spare and clock scripts find every object by query and needed no change for the new outline, except the clock balancing, which stopped with STA-2204 on the tree builder's dummy loads (``clkload*`` buffers without an output net) in the first trial and now skips them (commit 1fbd630).

Eight spare islands of 164 cells were placed in the logic rows ahead of global placement (``spare cells: 1312 in 8 islands``), and ``make check-spares`` found all of them in their islands and unconnected in the placed and final databases. Scan stitching now makes eight chains of equal length: the 123 ``cfg_clk`` flops head chain 7, behind which a lockup latch leads to the westmost ``clk`` flops. Run 24 has 361 or 362 flops on every chain, where release 1.2 had 500 on chain 0 and 123 on chain 7.

Timing and checks
-----------------

::

   SIGNOFF FAIL vsync (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   fail views/vsync.lef: differs from build/flow/views/vsync.lef
   compare_builds: PASS 8 results equal
   check_views_top: slow: PASS within 25.0 ps
   check_spares: PASS

The only failed item of the sign-off runs of runs 24 and 25 was ``rebuilt``: the committed views were still those of release 1.1. They were committed from run 24 (commit 53fdd70), after which ``make check-views`` was run with its top level fixed (it averaged the clock arrival of the spare flops, which have none). The whole sign-off with the new views is the release run below.

======================================= ================ ================ =============
figure                                  release 1.2      run 24a (trial)  run 24
======================================= ================ ================ =============
die, um2                                1,716,807        1,524,408        1,543,283
placed cells                            48,211           37,107           38,546
standard-cell area, um2                 643,673          507,212          524,599
setup slack, slow corner, ns            +0.093           +0.290           +0.189
hold slack, fast corner, ns             +0.031           +0.050           +0.048
port-register skew, ns (aim 0.40)       0.413            0.384            0.393
clock skew and slew                     0.91 ns, 126 ps                   0.81 ns, 85 ps
IR drop                                 0.07%                             0.072%
mutants caught (control)                90% (85%)                         93.3% (80%)
======================================= ================ ================ =============

Power and the half-load margin
------------------------------

======================================= =============== =============== ===============
standard-cell power, typical corner     release 1.2     run 24          aim
======================================= =============== =============== ===============
full load, mW                           27.931          25.406          at most 27.931
half load, mW                           15.914 (56.98%) 15.047 (59.23%) at most 57%
idle, mW                                1.619 (5.8%)    1.744 (6.9%)    at most 10%
======================================= =============== =============== ===============

::

   power targets: full load 25.406 mW (at most 27.931, margin +2.525 mW) pass
   power targets: half load 15.047 mW, 59.23% of full load (at most 57%, margin -2.23 points) FAIL
   power targets: idle 1.744 mW, 6.86% of full load (at most 10%, margin +3.14 points) pass

Release 1.2 met the half-load aim by 0.02 point, so any power that runs alike at both loads could use it up. In release 2.0 the absolute power falls at full and half load, but the ratio rises by 2.25 points, because the area recovery took power mainly from the datapath that follows the load (rotator, correlators and input stage, 16.6 mW at full load and 8.3 mW at half load), while about 3.7 mW runs alike at both loads: the map reader (0.76 mW at half load), the sequencer (0.52 mW, 0.50 mW even in idle), the reference loader (0.51 mW), the quotient-buffer control (0.44 mW), the clock tree ahead of every gate (0.80 mW), the branches below the unit gates (0.37 mW) and the fine gates (0.30 mW). The eight spare gates and their flops draw 0.014 mW at every load, and the clock buffer that serves only four of the spare gates (``clktree_20``) 0.043 mW more (design review D5). To reach 57% with full load unchanged, the load-independent part must fall by about 1.3 mW. No attempt has been made in this run, and the miss stands in signoff/pending.

Where the load-independent power goes
-------------------------------------

The instance power of run 24 (``report_power`` on the final database and extraction with each of the three activity files, as ``make power-reports`` reads them) and the change counts of every flop in the same activity files give the parts that run alike at both loads:

=================================================================== ========== =====================================================
group                                                               half, mW   why it toggles
=================================================================== ========== =====================================================
``clk`` tree ahead of every gate (34 buffers, 149 flop sinks)       0.710      feeds 149 free-running flops and about 30 root gates
rotator control pipe (10 stage gates, 60 flops)                     0.60       clocked on every pass beat, nulls included
sequencer, 98 flops on the free-running clock                       0.52       71 of them change in 4.4% of cycles together
reference loader port registers (38 flops)                          0.357      every reference word, 512 per symbol
quotient-buffer control stages 1 to 3 (40 flops)                    0.352      every received beat, 80% of cycles, though reads
                                                                               and writes need 37% at half load
map reader pin registers (56 flops) and slot payloads               0.55       every map read, nulls and idle slots included
branches below ``u_back_gate`` and ``u_front_gate``                 0.37       open through the gap and the whole reception
fine-gate cells (117)                                               0.298      clock pins of the gates
=================================================================== ========== =====================================================

About 0.95 mW of it comes from registers on the free-running clock that seldom change (the sequencer's slow flags and counters, and flags of the reference loader, map reader, register file and slave), with their share of the tree ahead of the gates. Three changes are estimated from these figures, none of them tried: gating those registers with enables that are exact by construction (about 0.95 mW at both loads), the rotator's control as a ring of ten entries read at the output stage (about 0.28 mW), and the quotient-buffer stages loaded only on beats that read or write (about 0.15 mW at half load). Together they would bring half load to about 56.6 to 57.1% of full load. Each is an RTL change, which needs its own equivalence check, bench runs, timing of its enable path and a new tree.

First attempt at the half-load aim
----------------------------------

The first of those changes was tried on the sequencer alone, outside the main branch, and judged at the clock-tree stage with ``make power-reports`` on the tree database (placement parasitics, clocks propagated), where the unchanged design reads 59.3% against 59.23% routed. Three new gates with enables that are exact by construction took ``gap``, ``received_gap`` and 59 control, pulse and age flops off the free-running clock. Every bench run passed with the same figures.

=================================== =========== =========== =========== ========== ========== ===================
tree stage                          full, mW    half, mW    idle, mW    half/full  idle/full  setup, slow corner
=================================== =========== =========== =========== ========== ========== ===================
unchanged design                    25.813      15.308      1.779       59.3%      6.9%       +0.04 ns
sequencer gated, activate flops too 25.072      14.667      1.121       58.5%      4.5%       -0.33 ns
sequencer gated                     25.269      14.759      1.194       58.4%      4.7%       -0.99 ns
=================================== =========== =========== =========== ========== ========== ===================

The sequencer's own power at half load fell from 0.519 to 0.159 mW, but the ratio moved by less than one point, and setup failed at the enable of the new control gate: that gate sits near the clock root, so its clock arrives 1.5 ns before the flops', and the comparison of next and present state takes ``s_axis_fft_tvalid`` (3.0 ns input delay) through the next-state logic. The first version also failed through ``activate``, decoded from a ``cfg_clk`` request late in the cycle. Neither version was landed. A next attempt must form the enable from registered state for both values of the late inputs and select with them in one last gate, and must add the other two changes, since the sequencer alone does not reach 57%.

Not done or not checked
-----------------------

* The half-load aim of 57% is missed (59.23%), as above, so release 2.0 is not released.
* ``make signoff`` of runs 24 and 25 was started before ``make power-targets``, ``make sim-lock-cfg-resets`` and ``make check-views`` joined it. Each was run afterwards on run 24 (``sim-lock-cfg-resets`` passes, ``check-views`` passes after its fix, ``power-targets`` fails as above). Run 25 has none of them.
* Design review D1 to D4 (responses and events of requests that meet a reset) are open, survivors 101 and 107 and release 1.1's ``clear_all`` survivor have no proof, and the bound of the gap clock with both resets free is undecided.
* The ``cfg_clk`` registers arrive 0.41 ns later than the ``clk`` registers on average at the slow corner of run 24 (2.56 against 2.16 ns), though the clock stage had balanced them to 0.03 ns at placement estimates. Every path between the two clocks meets timing in the sign-off run, and the cause was not traced.
