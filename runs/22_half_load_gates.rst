Release 2.0: clock gates for the half-load aim
===============================================

Run 24 met every limit of the specification but missed the release's aim for half load: 59.23% of full load against 57%. About 3.7 mW ran alike at both loads (run record 21). Three RTL changes aimed at that part were designed side by side, each judged alone at the clock-tree stage with ``make power-reports`` on the tree database, and then merged (commit aad070c). ``make signoff`` on that commit is run 26, and run 27 is the same in a clean clone.

Cause and changes
-----------------

The first attempt of run record 21 gated the sequencer's slow registers behind one large gate whose enable compared every next state with the present one. The tree builder places a gate with many sinks near the clock root, so its clock arrives about 1.5 ns before the flops' clock, and its enable came through the next-state logic from ``s_axis_fft_tvalid`` with 3.0 ns of input delay. Setup failed by 0.99 ns. The second attempt forms every enable from registered state, so that a late input enters only the last AND or OR ahead of the gate, and splits each unit's registers into groups of up to about 20 flops:

* Sequencer, reference loader and register file. Every one of their flops is now behind a gate: eight in the sequencer, two new ones and the port gate in the reference loader, and one in the register file. The register file gives the sequencer ``request_open`` (a request or a held write), a registered superset of the activation decoded from a ``cfg_clk`` request, so the activation no longer reaches a gate's enable. With the gates of the map reader and the quotient-buffer control below, no flop is left on the free-running part of the ``clk`` tree, which fed 149 flops and about 30 gate pins in run 24.
* Rotator. The fields that only the port uses (last, null, index) wait in a ring of ten gated entries, written as a beat enters and read as it leaves stage 9, in place of ten stages of six flops loaded on every pass beat. Each stage keeps a live bit, which enables its data gate. The quotient-buffer stages load only on beats that read, write or are correlated, and the map reader's read pipeline and pre-read count have gates.
* Correlator. The neighbour select now holds its last transmitter on beats without one, so its 24-bit multiplexer and Booth encoders stop switching on the null and inactive beats of half load.

Each change passes every bench run bit-exact (``make sim``, ``make sim-gap``, ``make sim-lock-cfg-resets``, ``make sim-reset-requests``, ``make fourstate``, ``make properties``). ``make gate-proofs`` (in CI, 19 s) proves 14 of the new gates exact: with the gate forced open, every register and output of its unit's scope stays equal. The two rules that the sequencer's and the register file's proofs assume (a map available is held, an activation comes with an open request) are proved in their own units. ``make gate-proofs-bad`` rejects ten spoiled enables and rules.

Tree stage
----------

=========================================== ========= ========= ========= ========== ========== ==============
clock-tree stage, placement parasitics      full, mW  half, mW  idle, mW  half/full  idle/full  setup, hold
=========================================== ========= ========= ========= ========== ========== ==============
unchanged design (run record 21)            25.813    15.308    1.779     59.3%      6.9%       +0.04, +0.03
sequencer, loader, register file (26b)      24.896    14.463    0.818     58.1%      3.3%       +0.09, n/a
ring, quotient buffers, map reader (26c)    25.482    14.696    1.623     57.7%      6.4%       +0.11, +0.04
correlator select (26d)                     25.868    15.196    1.814     58.7%      7.0%       +0.03, +0.05
all three (run 26a)                         24.708    13.945    0.688     56.4%      2.8%       +0.04, +0.03
=========================================== ========= ========= ========= ========== ========== ==============

The single runs were each made in their own build folder with 4 threads, run 26a with the flow's 8. In the correlator's own run full load rose by 0.055 mW, all of it in the clock tree of units it did not change, so a different placement rather than the change is the likely cause. No second placement was run to show it.

Routed result
-------------

::

   power targets: full load 24.326 mW (at most 27.931, margin +3.605 mW) pass
   power targets: half load 13.727 mW, 56.43% of full load (at most 57%, margin +0.57 points) pass
   power targets: idle 0.659 mW, 2.71% of full load (at most 10%, margin +7.29 points) pass
   gated_share: PASS 98.65% of 2897 flops behind clock gates, target 90%

================================================= ================ ================
half load, mW (routed, extracted)                 run 24           run 26
================================================= ================ ================
``clk`` tree ahead of every gate                  0.710            0.337
sequencer                                         0.518            0.121
clock below the sequencer's gates                 none             0.064
reference loader                                  0.509            0.438
quotient-buffer control                           0.443            0.323
map reader                                        0.759            0.737
register file                                     0.058            0.009
correlator                                        2.914            2.685
clock below the rotator's fine gates              0.628            0.441
fine-gate cells                                   0.298            0.318
standard cells, half load                         15.047 (59.23%)  13.727 (56.43%)
standard cells, full load                         25.406           24.326
standard cells, idle                              1.744 (6.9%)     0.659 (2.71%)
================================================= ================ ================

Against release 1.2 (run 22 of run record 20, the same power runs on its routed design):

================================ ================== ====================== ================
standard cells, mW               release 1.2        release 2.0 (run 26)   limit or aim
================================ ================== ====================== ================
full load                        27.931             24.326                 at most 27.931
half load                        15.914 (56.98%)    13.727 (56.43%)        at most 57%
idle                             1.619 (5.8%)       0.659 (2.71%)          at most 10%
flops behind gates               94.45% of 3,334    98.65% of 2,897        at least 90%
================================ ================== ====================== ================

The margin of the aim is 0.57 point, about 0.25 mW of power that runs alike at both loads. What still runs alike is the map reads (0.74 mW with 0.20 mW of clock below its gates), the reference loader's port register (0.44 mW with 0.14 mW of clock), the branches below the unit gates (0.38 mW), the fine-gate cells (0.32 mW) and the tree ahead of the gates (0.34 mW).

Sign-off of run 26: setup +0.134 ns and hold +0.028 ns (run 24: +0.189 and +0.048), cell area 527,818 um2 (524,599), 40,525 cells after synthesis. The flow's synthesis of the new RTL gives 418,061 um2 of logic (``make synth``), 22.3% below release 1.2. The outline stays frozen, although the synthesis report would now derive a core of 162 rows by 5,103 sites. The first whole run failed only the rebuilt check, because the committed views were those of run 24. The views of run 26 were committed (c38f3eb) before the release run.

Sign-off of the release
-----------------------

::

   SIGNOFF PASS vsync: 31 passed; not applicable: frozen, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   compare_builds: PASS 8 results equal

The whole sign-off run with ``--release`` on commit c38f3eb (the views of run 26 committed) gave the first two lines. Run 27 is ``make signoff`` in a clean clone of c38f3eb at the flow's fixed 8 threads: the command gave ``SIGNOFF PASS vsync: 30 passed``, every own check passed with the same power figures, and ``make compare-builds`` found its netlist, DEF, extraction, GDS, abstract and Liberty models equal to run 26's.

Mutation draw
-------------

The draw comes from the text of each expression, so the new RTL drew new mutants. The sign-off check passes its bars with four survivors. 0 (``carrier_ok`` never reset) and 16 (the test enable of bank 0's slope gate inverted) are proved by ``make mutant-proofs``. 97 (``u_map_reader.read`` stuck at 1) and 111 (a term of ``front_hold_change`` inverted) change only when the map SRAM is read again at its held address or a unit clock stays open longer, which no port shows, but neither proof is decided (formal/mutants_open.txt, signoff/pending). The earlier draw's survivor 110 (``tracker_pending`` inverted) is no longer equivalent behind its gate: a copy of the RTL with that register inverted fails 10 of the 12 bench runs, and its proof entry now expects a difference.

The gap clock's bound
---------------------

The bound of ``u_gap_gate`` with both resets free (design review L13) had timed out at 900 s in run record 21, and again at 300 s on the new RTL. Its checker cut only the copy of ``lock_changed`` that the register file sees, while the lock detection's own request still used the real signal, so it demanded that a real change of ``LOCK_STATUS`` never open the gate outside the gap window, which the specification allows in the cycle of the change. The checker now counts that cycle as a cause whatever the configuration reset, holds ``lock_changed`` to a real change of ``LOCK_STATUS``, and frees the register file's event raises in place of ``lock_changed``. Property ``gap-gate-bound`` then proves the bound over the whole design with both resets free in about 20 s (``make properties``), and ``make properties-bad`` rejects a pass bit stuck at 1 and the enable of release 1.2. The entry with the configuration port held out of reset and ``make properties-open`` were removed.

The ``cfg_clk`` arrival
-----------------------

Run record 21 left untraced why the ``cfg_clk`` registers arrive about 0.4 ns after the ``clk`` registers at the slow corner. The clock stage balances the two means with a chain of 16 ``sg13g2_buf_2`` at the ``cfg_clk`` port, judged on placement estimates: 2.372 ns for ``clk`` and 0.034 ns later for ``cfg_clk`` in run 24's stage log. The chain's buffers stand within 20 um of each other, so extraction barely changes its delay, while the ``clk`` trunk crosses the die on long wires that the placement estimate makes slower than the extraction does: on run 24's final database ``clk`` arrives at 2.09 ns and ``cfg_clk`` at 2.51 ns. Run 26 shows the same, more strongly: its clock stage read 2.576 ns for ``clk`` with ``cfg_clk`` 0.097 ns later behind 18 buffers, and its final database gives 2.06 and 2.77 ns (``make clock-arrival``), a difference of 0.71 ns. The balancing of run 26 put 106 delay cells into the ``clk`` tree against 38 in run 24, and why the difference grew was not traced further. Balancing after global routing would remove most of the difference. That was not tried, since every path between the two clocks meets timing.

Not done or not checked
-----------------------

* Gates without a proof of their own: the rotator's stage data gates, enabled by the live bits, rest on the bench. After this run the load-enable gates gained proofs of what their registers keep (``formal/load_gates.txt`` in ``make gate-proofs``): the quotient-buffer stages against copies loaded in every cycle, the reference loader against its own copy from before the change, and the rotator's ring against a ten-stage shift, the last by one step of k-induction (property option ``induction``), since PDR did not converge on the pointers.
* The pipeline gate's proof assumes ``test_mode`` low; in test mode its address register loads without a read, which a reset after scan test clears.
* ``write_select`` of the reference loader was merged into ``target_select``, which differs only in cycles in which nothing reads it. The loader's proof against its earlier copy compares the select in every cycle that reads it.
* Survivors 97 and 111 are open, as above, and the unproved survivors of earlier draws stay undecided on the new RTL. After this run, the sequencer's half of 111 was proved with the mutant and the original side by side (``make mutant-properties``, 98 s, outside CI). The other half needs the extra openings of ``u_front_gate`` to change nothing, and that gate is not exact: a disable in the armed window leaves the input stage's ``operand_valid`` set behind the closed gate, so an extra opening loads the product and result registers and changes the quotient in cycles without a quotient-buffer write (``make mutant-proofs-front-gate`` shows the difference in about 20 s). Every write and correlator read of the quotient comes three cycles after a received beat with the original's gate open, so the outputs are expected not to change, but that is not proved.
* Coverage of run 26 is 99.86% of lines and 99.60% of branches, against 100% in run 24: the branches of the map reader's pre-read count for a stream that starts during a pre-read are no longer reached, since that register is now clocked only during a pre-read and the bench never starts a stream inside one. After this run, the run ``preread`` (``make sim-preread``) reaches the arm with late maps; it stays outside the sign-off bench, which holds at most 12 runs, and the arm's implicit else, reached only in test mode, is excluded from coverage with its reason.
* ``make check-views`` passed in run 26, but its log keeps no counts of pins and straps, so the integration notes give those of run 24.
