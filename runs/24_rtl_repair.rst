RTL repair of four faults, laid out again at the frozen outline
===============================================================

Four faults of release 2.0's RTL broke rules of the specification and the interface. Each was mended at its cause (commit b3b2cf6), each has a run of its own whose vectors come from the reference model (``make sim-repair-runs``, in ``make ci`` and ``make signoff``), and the block was laid out again at release 2.0's outline with the flow as it stands. ``make signoff`` on commit 718b5f8 is run 30. It passed the sign-off command and every own check. No release was made from it.

Faults and repairs
------------------

A gain or lock-rule write that the register file performed in the cycle of a received symbol's last beat acted on that symbol and was not held. The register file stalled such writes on ``tracker_busy``, which the sequencer sets at the edge that ends that cycle. The stall now also takes ``received_last``, the sequencer's last beat of a received symbol in the current cycle, so the write is held with its response until the update is done and acts from the next symbol. The run ``held_boundary`` performs a ``TX0_GAIN_T`` write of 0xFFFFFFFF and a ``LOCK_LIMIT`` write in that cycle.

An activation in a transmitter's own tracker slot cleared its four states in one cycle, while the slot went on writing phi in step 3, freq in step 5, tau in step 10 and delta in step 12, so the states read afterwards came partly from the update and partly from the clear. The tracker now holds ``slot_cancelled``, set by the clear of the slot's transmitter and cleared at the next slot start, and it blocks the slot's remaining state writes. The reference model gained the same rule: an activation from the first cycle of t's slot to the ``SYMBOL`` cycle cancels t's part of the update, whose angles are still written. The runs ``slot_activation`` and ``slot_activation_tx6`` (transmitter 5 at ``NUM_TX`` of 6) set ``ACTIVE`` again at seven places from the first cycle of the slot to the cycle before ``SYMBOL``.

An event raised in the ``clk`` cycle that ends with a ``cfg_clk`` edge was cleared at the next ``clk`` edge by the acknowledge of an earlier event of the same bit, which the ``cfg_clk`` side had sampled at that edge, although the new one was never sampled. A write-one-to-clear acting at the edge at which the new event should set the bit then cleared it. A pending bit is now cleared only if it was not raised in the cycle before (``event_fresh``, and ``lock_event_fresh`` for the ``LOCK`` bit on its own clock), so the ``clk`` side clears only what the ``cfg_clk`` side sampled. The run ``event_crossing`` accepts two to four one-word maps in consecutive cycles against such a clear.

A dropped symbol that went on arriving used up every map committed while it arrived, because the discard opened at the drop stayed open until its ``tlast``. It now closes with the map that it uses up, and the sequencer's symbol gate opens for that cycle. The run ``long_drop_maps`` drops a symbol of 1,100 beats and one of 524 beats with two maps committed during each.

::

   release 2.0's RTL (each rule undone alone, make sim-repair-runs-bad)
     held_boundary      BENCH FAIL (176 errors)   read of 10c: fffebf81, expected 00000000
     slot_activation    BENCH FAIL (1215 errors)  read of 12c: ffff2fc0, expected 00000000
     event_crossing     BENCH FAIL (12 errors)    irq 0, expected 1
     long_drop_maps     BENCH FAIL (3358 errors)  mismatch on out.hex beat 1552 (pass 4 beat 16)
   repaired RTL (make sim-repair-runs)
     PASS test=held_boundary, slot_activation, event_crossing, long_drop_maps, slot_activation_tx6

The runs gave the same error counts on release 2.0's RTL as on the copies with one rule undone. Every earlier run, ``make gate-proofs``, ``make properties`` and ``make fourstate`` pass on the repaired RTL. The proof of the register file's handshake gate first left ``event_pending[7]`` unproved while the fresh flags were one vector written under two clocks, which the proof's synthesis merged onto one clock. They are two registers now, and the gate is proved exact over 557 bits.

Mutation draw
-------------

The new text drew new mutants. The check passes with 93.3% caught (control 90%) and survivors 0, 16 and 97, as in release 2.0, and 108 in the control draw (``u_symbol_seq.take_ready`` stuck at 1). ``take_ready`` feeds only the enables of the sequencer's control and map gates, so the mutant holds both open. ``make mutant-proofs`` proves it equivalent at depth 1 in the environment of the gate proofs, with the flops behind both gates held idle while closed (the option ``idle=`` now takes several gates), and ``make mutant-proofs-bad`` rejects ``take_ready`` stuck at 0.

Layout
------

The flow ran unchanged from synthesis at its fixed 8 threads in 30 minutes (route 756 s, the repair on the extracted routes 350 s). The outline, pins, power grid and spare islands are those of release 2.0, and the abstract is identical to release 2.0's.

=========================================== ============================ ============================
figure                                      release 2.0 (run 26)         repaired RTL (run 30)
=========================================== ============================ ============================
flops                                       2,897                        2,906
logic area at synthesis                     418,061 um2                  420,923 um2
cells after synthesis, placed               40,525, 38,600               40,747, 38,625
standard-cell area                          527,818 um2                  529,028 um2
setup, slow corner                          +0.134 ns                    +0.114 ns
hold, all corners                           +0.028 ns                    +0.030 ns
port-register skew (limit 0.5, aim 0.40)    0.388 ns                     0.474 ns
clock insertion delay, skew, slew           2.82 ns, 0.92 ns, 81 ps      2.56 ns, 1.03 ns, 107 ps
``cfg_clk`` mean after ``clk``, slow corner 0.71 ns                      0.48 ns
delay cells in the ``clk`` tree             106                          106
IR drop                                     0.060%                       0.0565%
full load                                   24.326 mW                    24.452 mW
half load, idle                             56.43%, 2.71%                56.33%, 2.56%
flops behind clock gates                    98.65%                       98.66%
line and branch coverage                    99.86%, 99.60%               99.86%, 99.80%
=========================================== ============================ ============================

The worst setup path runs from the sequencer's stream position to the rotator's angle offset (+0.114 ns). The worst port register is the register file's response register (``u_csr.response_data[24]``), clocked 0.474 ns after the mean of the ``clk`` registers at the slow corner. Its gate, ``u_csr.u_response_gate``, hangs two buffers below the ``clk`` pin, so the clock stage found its branch early against the target of the balancing (the registers behind two gates, 2.474 ns on placement estimates) and gave it two ``sg13g2_dlygate4sd3_1`` cells, which arrive at 0.55 and 0.57 ns each on the extracted routes. The long wires of the trunk that most registers hang on come out faster once extracted, while the delay cells do not, so the ``clk`` mean falls from 2.385 ns on placement estimates to 2.093 ns extracted while the response register comes out at 2.567 ns in the sign-off command's figures. This is the mechanism that also sets the ``cfg_clk`` offset. It misses the release aim of 0.40 ns, within the limit of 0.5 ns. Release 2.0 met the aim with 0.388 ns on the same method. No attempt was made here; balancing on the extracted or global-route parasitics would address both.

The sign-off command's ``rtl`` check, which compares the final netlist with the RTL, proves 2,881 of 2,898 registers' next states and leaves the input stage's product registers ``u_input_stage.sum_q[12]`` to ``[28]`` to 20,000 random cycles, which find no difference, so that item is not a full proof. The ``equiv`` check against the synthesised netlist proves all 2,910.

::

   SIGNOFF PASS vsync: 30 passed; not applicable: frozen, levels, faults, record
   power targets: full load 24.452 mW (at most 27.931, margin +3.479 mW) pass
   power targets: half load 13.774 mW, 56.33% of full load (at most 57%, margin +0.67 points) pass
   power targets: idle 0.627 mW, 2.56% of full load (at most 10%, margin +7.44 points) pass
   gated_share: PASS 98.66% of 2906 flops behind clock gates, target 90%
   check_spares: PASS 1312 spare cells (0 used) in 8 islands of build/flow/final/vsync.odb, 0 problems
   SCAN PASS

The own checks of run 30 all passed: the hand-off SDC (0.00 ps at all six files), the views (LEF, pins and test top within 2.2 ps of flat timing), four-state, the reset, pre-read and repair runs, scan shift through the eight chains, gated share, spare cells and the power targets.

Run 32 is ``make signoff`` in a clean clone of commit 5e12937, which holds the same design, flow and views as run 30, at the flow's fixed 8 threads. It gave ``SIGNOFF PASS vsync: 30 passed`` and passed every own check with the same power figures, and ``make compare-builds`` found its results equal to run 30's:

::

   compare_builds: PASS 8 results equal

The whole sign-off run with ``--release`` on commit dc32fcd, whose design, flow and views are those of run 30, gave ``SIGNOFF PASS vsync: 31 passed; not applicable: frozen, levels, faults`` with the record check 18 of 18.

ECO 2
-----

ECO 2 (run record 23) is a metal-only change on release 2.0's routed database. The repair changes the base layers, so its patch, scripts and configuration stay in the tree outside the build and CI, and run at commit 84405fa, where ``make eco2-signoff`` builds release 2.0 and applies the patch.

Not run or not checked
----------------------

* ``make mutant-proofs-bad`` timed out after 900 s in the idle check of ``gap-clock-stuck-bad``, a rejected mutant of the gap clock's proofs, while the machine ran the flow. The same entry timed out the same way on release 2.0's RTL in the same conditions, so the repair is not shown to cause it. Run alone with 1,800 s on the repaired RTL, it timed out again. The other seven rejected mutants were rejected.
* The port-register skew aim is missed, as above.
