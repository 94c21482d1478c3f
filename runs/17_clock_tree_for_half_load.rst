Clock tree for the half-load ratio
==================================

Release 1.0 met the half-load limit of 60% by 0.03 points. Its half-load report (``make power-reports`` on the final database of run 16) put about 7 mW of the 21.2 mW into parts that run at both loads, and the largest of them was the clock tree ahead of every gate (2.29 mW for 146 sinks) and below the unit gates (1.14 mW, 0.78 mW of it below ``u_back_gate`` for 12 sinks). A trace of the tree on that database showed why:

- Every clock buffer was an ``sg13g2_buf_16``, 1,262 of them. 650 of them were leaves with 5 sinks on average, and 86% of them drove less than 60 fF. A ``sg13g2_buf_16`` draws about 0.08 pJ of internal energy per transition, four times an ``sg13g2_buf_4``.
- The tree builder grew H-trees from the ``clk`` root and from each unit gate: eight levels of ``sg13g2_buf_16`` from the pin to the first clock gate, 27 buffers below ``u_back_gate`` for its 12 sinks. At 0.11 ns a level these levels also made the registers behind two gates late (3.45 ns at the slow corner), so the flow's balancing had to delay the registers on the root by 1.3 ns: 93 delay cells and 31 of their ``sg13g2_buf_4`` ran at every load, 0.82 mW of the 2.29 mW.
- The ``clk`` port drove 0.14 pF of wire to the first buffer, a 0.46 ns transition at the slow corner through the constraints' driver.

Each idea was judged at the tree stage on the stitched placement, with ``make power-reports`` on the tree database (placement parasitics, clocks propagated). On release 1.0 that estimate was within 0.1 point of the routed ratio (59.9% against 59.97%). Runs x0 to x5 used the placement of run 16. Runs x6 to x8 and x0b used the placement of the register-file change of commit 9c4a7f1, which takes the data selects of the transmitter registers from the offset alone (see below). On that placement the tree of release 1.0 gives 60.3% (x0b), so the register-file change costs the old tree 0.4 point, and the comparison of the new tree is against x0b.

========================================== ======== ======== ========= ========= ========= ============
tree stage, 4 threads                      full, mW half, mW half/full idle/full setup, ns hold buffers
========================================== ======== ======== ========= ========= ========= ============
x0, tree of release 1.0                    35.851   21.477   59.9%     9.4%      -0.08     349
x1, buffer list and sink derate options    35.843   21.469   59.9%     9.4%      -0.08     349
x2, buffers 200 um apart                   34.085   20.197   59.3%     8.5%      +0.07     221
x3, buffers sized for their load           30.435   17.867   58.7%     8.7%      -0.03     360
x4, x2 and x3                              29.455   17.139   58.2%     7.8%      +0.04     232
x5, x4 and a root buffer at the clk pin    29.489   17.173   58.2%     8.0%      +0.03     227
x0b, tree of release 1.0, new placement    35.496   21.394   60.3%     9.7%      -0.20     349
x6, x4 and the upper levels rebuilt        28.964   16.664   57.5%     6.7%      +0.04     343
x7, x6, registers grouped apart at the top 28.745   16.481   57.3%     6.6%      +0.02     152
x8, x7 at every level, shared chains       28.435   16.169   56.9%     5.6%      +0.08     165
========================================== ======== ======== ========= ========= ========= ============

(Standard-cell power at the typical corner. Setup is the worst slack at the slow corner after the stage's repairs; the tree stage repairs with a margin of 0.05 ns. Rows 18a to 18j of runs/runs.csv.)

x1 asked the tree builder for ``sg13g2_buf_4`` sinks (``-sink_buffer_max_cap_derate 1.0`` with a buffer list of three sizes). It reported ``sg13g2_buf_4`` as its sink buffer but built the same tree of ``sg13g2_buf_16``, so the flow sizes the buffers itself after the tree (x3): a buffer that drives only sinks gets ``sg13g2_buf_4`` up to 60 fF and ``sg13g2_buf_8`` up to 120 fF, and a buffer that drives further buffers keeps at least ``sg13g2_buf_8``. That resized 589 buffers to ``sg13g2_buf_4`` and 410 to ``sg13g2_buf_8`` and took 15% off full-load power, yet moved the ratio by only 1.2 points, because most of the saving lies below the fine gates, which follow the load. Buffers 200 um apart (x2), which record 14 had found to cost hold repairs on the placement of run 11, here cut the hold buffers from 349 to 221 and the insertion delay from 3.45 to 2.89 ns. The root buffer at the pin (x5) changes no figure beyond its own buffer and is kept for the clock pin's transition. It became the top buffer of the rebuilt levels in x6.

x6 rebuilds the upper levels from the ``clk`` pin and from the three unit gates: 93 H-tree buffers went, and 46 buffers in groups of 8 at their sinks' centres replaced them. The balancing target fell from 2.93 to 2.53 ns, so fewer registers needed delay. x7 puts registers and clock gates into separate groups at the first level, and x8 at every level, so that whole subtrees hold only registers. The balancing then puts one chain ahead of the highest buffer whose whole subtree is early (7 shared chains), and the delay cells fell from 98 (x6) to 32. In x8 the clock tree ahead of every gate draws 0.61 mW (34 cells) where x0b drew 2.36 mW (208 cells), and the branches below ``u_back_gate`` and ``u_front_gate`` 0.42 mW where they drew 1.08 mW, at both loads. Idle fell to 5.6%.

The three attempts that this job asks for are x3 (buffer sizes), x2 and x4 (buffer spacing) and x6 to x8 (rebuilt upper levels with shared chains). Each was judged by these figures before the next, and the flow (commit 2be983e) combines x8's options. The routed result is in run record 18. The first full build of x6 in the main build folder routed to 57.6% (28.542 and 16.444 mW, extracted), 0.1 point above its tree-stage estimate, before it was stopped for x8.

The register-file change
------------------------

The worst setup path of release 1.0 ran from ``u_axil_slave.request_write`` to ``u_csr.g_transmitter[1].gain_t[19]`` (+0.060 ns at the slow corner, ``cfg_clk`` to ``clk``). It passed a 0.77 ns hold buffer on the strobe and 17 levels of decode, mostly ``_1`` cells driving 8 loads with transitions of 0.7 to 0.9 ns, because the write strobe selected the data input of all 96 bits of each transmitter's three registers. Those registers sit behind their own clock gate, whose enable is the write of one of them, so their data select needs the offset alone. With that change the strobe drives the gate's enable only. The bench passes every run, and the mutation check of ``signoff run --only lock,design,bench,coverage,mutants`` passes, with survivors 11, 27 and 32 of the new draw (mutant 32 is the former 33, ``clear_all`` never reset, which ``make mutant-proofs`` proves equivalent).

Not checked here
----------------

Routing of x1 to x5, x7 and x8 was not run; x8 is routed in run record 18. The skew of the rebuilt levels at the fast corner is read from the sign-off run there. Electromigration of the clock nets is not checked by the sign-off command or by the project.
