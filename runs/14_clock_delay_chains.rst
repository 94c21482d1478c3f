Clock tree without the tree builder's delay chains
==================================================

The power reports by clock-gate level (``make power-reports``) on the final database of run 11 showed where the half-load ratio goes. The tree builder had balanced the gated branches against the ungated ones by chains of ``sg13g2_buf_16`` delay buffers: 184 of them, 141 ahead of every clock gate. They drew 3.36 mW at every load, and 2.53 mW of the 4.29 mW that the clock tree ahead of the gates drew in idle. Smaller clock buffers (run record 13) had left those chains in place.

The tree stage was rerun on the stitched placement of run 11 (``build/flow/pnr/scan.odb``, 4 threads) with one option changed each time, and judged by ``make power-reports`` on the tree database, with placement parasitics and clocks propagated through the tree. On run 11's own tree that estimate gave the routed ratios (63.3% against 63.4%).

================================ ========== ========== ========== ========== ==========
tree stage, run 11 placement     run 11     e1         e2         e3         e4
================================ ========== ========== ========== ========== ==========
hold buffers at the tree stage   394        541        394        680        26
setup after the stage's repair   +0.05      -0.03      +0.05      -0.05      -0.19
full load, standard cells, mW    37.653     34.603     as run 11  33.139     32.690
half load, standard cells, mW    23.818     20.815                19.724     19.359
idle, standard cells, mW         5.210      2.723                 2.443      2.132
half / full                      63.3%      60.2%                 59.5%      59.2%
idle / full                      13.8%      7.9%                  7.4%       6.5%
================================ ========== ========== ========== ========== ==========

The runs changed ``clock_tree_synthesis`` as follows: e1 adds ``-no_insertion_delay``; e2 adds ``-delay_buffer_derate 0``, which left every chain in place, so that option does not govern them; e3 is e1 with buffers 200 um apart; e4 is e1 with ``sg13g2_buf_8`` in the tree and ``sg13g2_buf_4`` at the leaves. They are rows 15a to 15d of runs/runs.csv. Without the chains the registers arrive from 1.67 to 3.93 ns at the slow corner instead of 3.32 to 3.94 ns. The sequencer, map reader, quotient-buffer control, reference loader and register file, which sit behind one gate or none, arrive about 1.3 ns early, and the sequencer and the reference loader hold port registers, which the sign-off clocks check keeps within 0.5 ns of the mean.

The flow therefore balances the tree itself (specification, "Power and clock gating"): a branch that arrives more than 0.2 ns before the mean arrival of the registers behind two gates gets a chain of ``sg13g2_dlygate4sd3_1`` cells on its own branch, after its fine gate or ahead of its leaf buffer on the root. On run 11's placement this took 183 delay cells on 70 branches and gave arrivals of 2.60 to 3.90 ns with a mean of 3.32 ns, the port registers of the sequencer and the reference loader at 3.59 to 3.82 ns. A first version also delayed the unit gates' own branches and every register below them, and ended with a mean of 8.4 ns. It was corrected before any run went on.

The larger buffer spacing (e3) and the smaller buffers (e4) gave another 0.7 and 1.0 point, at 139 more hold buffers or a setup miss of 0.19 ns after the tree stage's repair. They were not taken. The rebuilt design (run record 15) combines e1, the balancing, the clock-gate placement step and the RTL changes named there.

Not checked in this run: routing of e1 to e4, and the fast-corner skew of the balanced tree, which run record 15 reads from the sign-off run.
