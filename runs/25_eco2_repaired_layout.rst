ECO 2 on the repaired layout
============================

ECO 2 (run record 23) adds ``SAT_COUNT`` in metal and via layers with spare cells alone. Its patch was made for release 2.0's layout, which the RTL repair of run record 24 replaced. This record covers the patch taken onto the repaired sources, the faults of the ECO stage that the new base layout showed and their fixes, the sign-off of ECO 2 on the layout of run 30 without a ``[[retimed]]`` entry (run 33), and what its equivalence check leaves undecided. ECO 2 is back in ``make ci`` (``eco2-ci``) and ``make signoff`` (``eco2-signoff``). Release 2.1 is not made.

The patch
---------

Three hunks of eco/eco2.patch failed on the repaired sources: the reference model's ``Reception`` and the run list of the vector generator, which the repair had also changed, and a hunk of scripts/properties.mk that the repair already held. The patch was taken again against the current tree with the same content; the ``sat_count`` run follows the repair runs in the list, so no earlier run changes its vectors. ``make eco2-ci`` (model tests, the bench with ``sat_count``, ``sim-idle`` and the three spoiled copies of ``sim-sat-count-bad``) passed on it. The plan on the new base takes 156 spare cells (20 flops, 4 clock gates and 132 logic cells) from islands 0 to 3, with the count's flops in islands 2 and 3 and the read of ``SAT_COUNT`` in island 0, and the patch and repair stages take 85 spare buffers more.

Builds of the stage
-------------------

Each build ran ``make eco2`` at the flow's fixed 8 threads on the final database of run 30 (commit 718b5f8, rebuilt unchanged in the main build folder). The stage takes about 15 minutes: the incremental route about 5, the repair on the extracted routes under 2, the route of its buffers about 5.

================ ============================================================== ==================================
build            change                                                         result
================ ============================================================== ==================================
33a              the patch as run 29 had it                                     route fails: ``u_input_stage.sum_i[17]`` breaks the antenna rule on Metal3 at ``spare_2_nand2_1_9/A``, ratio 302.97 against 200, unchanged through both antenna rounds
33b              far sources routed as patch nets; touched signal nets made     antenna clean; setup -0.25 ns, hold +0.03 ns (repair stage)
                 again for the global router
33c              no buffer on a rewired net; an isolating buffer on the tree    setup -0.025 ns, hold +0.03 ns
                 net with the most slack
33               the tightest read bits take their island's masters first       setup +0.12 ns, hold +0.04 ns (repair stage); signed off as run 33
================ ============================================================== ==================================

* **Antenna (33a).** The product registers' nets gained loads on gates of island 2, 357 to 385 um from their drivers (the base layout sits farther from the islands than release 2.0's did, where no such connection exceeded 361 um). A net of the database that gained a load kept its old guides near its driver, because the route stage only took a pin off and put it back, and the detailed router joined the far gate without guides, in a 362 um run on Metal3. The antenna rounds met it with the same route each time, also with Metal2 and Metal3 closed to the global router, which shows that the global router never routed that connection. The patch stage now lists a net of the database whose driver lies more than 300 um from the spare that it gains with the patch's own nets, which are routed with Metal2 and Metal3 closed, and the route stage makes every touched signal net again, so that the global router routes all of its pins (eco/scripts/patch.tcl, eco/scripts/route.tcl).
* **Register file read paths (33b).** The worst paths ran from ``u_axil_slave.request_write`` to bits 6, 0 and 5 of the response register, which had 0.591 ns of slack in run 30. Two costs came from the patch stage. The OR that joins a ``SAT_COUNT`` bit took the old read value through a spare buffer, because the old net was on the list of nets with little slack, although the rewiring takes that net's only load away, so the buffer only added its delay. And the address multiplexer and decode of the new read took ``request_write`` through a spare buffer on the register's own net, which gained a 120 um wire (the register's delay rose from 0.386 to 0.552 ns and the delay cell behind it from 0.677 to 0.770 ns), while a delay cell of the same tree had 1.06 ns to spare. A net that loses a load to the rewiring now takes the new gate directly, and an isolating buffer joins the net of the source's tree with the most slack.
* **Scarce masters (33c).** Island 0 holds six ``or2_1``; the assignment by regret alone gave them to decode logic and to read bits 6 and 9 (0.591 and 1.219 ns in run 30), and bits 5, 7 and 8 took a ``nor2`` with an inverter. Bit 5, reached from ``u_axil_slave.write_address[2]`` through the base read multiplexer, then missed setup by 0.025 ns. Among the cones into the response register the cell that reads the old net with the least slack now takes its island's master first (eco/assign.py, ``--critical``), so all five read-bit ORs are ``or2_1`` and the decode takes the complements.

The list of nets with little slack (eco/scripts/critical.tcl) names registers with brackets in their names in the database's escaped form, which the patch stage reads as a Tcl list and so unescapes: such registers' output nets are not treated as nets with little slack. For the registers of this plan the isolating buffer would come from the same island as the loads, so it would not shorten the wire; this is listed, not changed.

Run 33
------

Run 33 is ``make eco2-signoff`` on commit 64e8ae3 in the main build folder: the hand-off views of ECO 2, the sign-off command with ``--record``, and every own check of the ECO. The committed views of ECO 2 (views/eco2) were taken from the same build before the run; the abstract is unchanged, the Liberty models are new.

::

   SIGNOFF FAIL vsync_eco2 (not signed off): 30 passed; failed: equiv; not applicable: levels, faults, record
   ERROR equiv   registers: 17 of 2930 registers' next states are undecided: u_input_stage.sum_q[12] ... and 12 more
   PASS  rtl     note: not a full proof: 18 of 9431 compare points rest on 20000 random cycles
                 (u_correlator.drift_imaginary_term[14], u_input_stage.sum_q[12], u_input_stage.sum_q[13] and 15 more)
   PASS  frozen  note: clock_tree: frozen.except allows 84 changes

The row ``vsync_eco2:equiv:registers`` of signoff/pending, a ``tool:`` row, was added after this verdict. Run 34 is the sign-off command alone on the same build with it: ``SIGNOFF OPEN vsync_eco2 (not signed off): 31 passed; open: equiv; not applicable: levels, faults``. Every item came out as in run 33, and the record check, which compares the figures that run 33 recorded in runs/signoff.csv, passed.

=================================== ==================== ==================================
figure                              base layout (run 30) ECO 2 (run 33)
=================================== ==================== ==================================
setup, slow corner, extracted       +0.114 ns            +0.122 ns
hold, all corners                   +0.030 ns            +0.034 ns
registers compared by ``equiv``     2,910                2,930 (17 undecided)
spare cells used                    0                    156, and 70 buffers for fanout and clock chains, 15 for hold
nets touched by the patch                                398
full load, standard cells           24.452 mW            24.520 mW (+0.068)
half load, idle                     56.33%, 2.56%        56.35%, 2.60%
flops behind clock gates            98.66% of 2,906      98.67% of 2,926
scan chains                         363 or 364 flops     363 to 371 flops, 2,926 on chains
=================================== ==================== ==================================

The own checks of run 33: all passed: the hand-off SDC of ECO 2 (0.00 ps at all six files), its views (LEF, pins, and the test top within 2.6 ps of flat timing), ``sim-idle`` of the patched copy and ``sim-sat-count-bad``, which rejects its three spoiled copies, four-state on the patched RTL, scan shift through the eight chains of the final netlist, gated share, the spare cells (241 used, all rules met), the three power reports, the power targets, ``make eco2-targets`` (full load 24.520 mW against at most 24.697 mW, the base plus 1%) and ``make eco2-cone-proofs`` (17 of 17 registers at both links). ``make eco2-cone-proofs-bad`` ran after it and rejected each spoiled input for its own reason.

Equivalence
-----------

Without the ``[[retimed]]`` entry the command matches the saturation count's registers in their renamed spare flops and proves them, with the saturation flag, ``SAT_COUNT`` and bits 9:0 of the response register, in both checks. ``equiv``, which compares the final netlist with the synthesis of the patched RTL (``files.synth``), leaves 17 registers undecided, all of them product registers of the input multiplier that the ECO does not change: ``u_input_stage.sum_q[12]`` to ``[28]``. Runs 28, 29 and 31 on release 2.0 left the same 17.

The cause was traced in scratch builds of the flow's synthesis, with the design saved before ABC's mapping in a copy of the synthesis script (not kept in the tree; its netlists were checked equal to the flow's own). Compared cone by cone with the inputs of commutative gates sorted, the netlists before mapping of the base RTL and of the patched RTL are equal at 9,158 of the 9,187 inputs of the 3,045 sequential cells. The 29 that differ are bits 0 to 9 of the response register, which the ECO changes, and bits 10 to 28 of ``sum_q``, where the tree of additions that synthesis builds from the two Booth products lies in another order. The patched input stage carries the saturation flag, and the elaborated netlist numbers the input stage's internal signals anew; the other multipliers and ``sum_i`` come out in the same order. A miter of the two mapped cones of ``sum_q`` (4,196 AND nodes over 68 register outputs) kept 4,187 nodes after 20 minutes of ABC's SAT sweep, so the two trees share almost no internal points, which is what the command's check needs to decide them; its effort cannot be raised (``patience`` multiplies time-outs only, and run 29's check gave up at the same point with ten times the time-outs). The mapped netlist of each synthesis is proved equal to its own netlist before mapping in under a second.

``make eco2-cone-proofs`` (eco/cone_proofs.py, in ``make eco2-signoff``) stands in for the undecided registers, each of which it reads from the command's points.txt. For each it proves two links by a miter of the register's cone solved by ABC: its next state in ECO 2's final netlist equals that in the base layout's final netlist, which the base layout's own ``equiv`` proves equal to the base synthesis; and its next state in the patched RTL equals that in the base RTL, both elaborated alike and taken to gates without merging additions. In run 33 both links hold for all 17 registers. It does not prove that the two syntheses of the same RTL agree: that link rests on the ``rtl`` check's random cycles, as it does for the base layout. ``make eco2-cone-proofs-bad`` rejects a final netlist in which ``sum_q[12]`` and ``[13]`` take each other's data, a patched input stage with another product offset, and a points list with a line that is not an undecided register, each for its own reason.

Not run or not checked
----------------------

* The command's ``equiv`` is not met for ECO 2, as above; a ``tool:`` row and the own proof stand in.
* Mutation survivors of ECO 2's draw: 26 (``u_input_stage.sum_q[26]`` stuck at 1 in the all-ones test of bits 28 to 26, in the saturation flag with the rounding carry) and, in the control draw, 95 (``incoming & ~held`` stuck at 1 in the register file's read of ``SAT_COUNT``). Both were in run 31's draw too. Neither has a test or a proof yet. The bars pass.
* The ``rtl`` check leaves ``u_correlator.drift_imaginary_term[14]`` to random cycles in run 33, besides the 17 product registers; run 30's check of the base layout proved it.
* ECO 2's sign-off is not repeated in a clean clone, and ``make compare-builds`` has not compared two builds of the stage. Builds 33a to 33c changed the stage between runs, so they say nothing on its repeatability; run 31 did not reproduce run 29 on release 2.0.
* No run places a symbol dropped for a short gap before ``SYMBOL`` (design review E1).
