Scan chains and clock tree
==========================

The stages after placement stitch the scan chains and build the clock tree. The scan stage orders the flops of each clock by placement: the 3,158 flops on ``clk`` are cut into seven strips from west to east, the 120 flops on ``cfg_clk`` form chain 7, and each strip is stitched in a serpentine over an even number of bands, so that it starts and ends on the west side of its strip. The second stage of each reset synchroniser follows its first stage in the chain. The scan ports, which the RTL ties low, get port buffers, and the scan enable is buffered to all 3,278 flops by ``repair_design``.

===== ========= ===== ===============
chain clock     flops wire, um
===== ========= ===== ===============
0     clk       468   7,931
1     clk       468   7,457
2     clk       468   7,763
3     clk       469   9,849
4     clk       468   8,943
5     clk       468   10,877
6     clk       469   9,764
7     cfg_clk   120   1,842
===== ========= ===== ===============

The first tree, built with clusters of 8 sinks and a buffer distance of 100 um, gave ``clk`` an insertion delay of about 3.3 ns at the slow corner, since its flops sit behind two levels of clock gates. ``cfg_clk``, with 120 flops, arrived 2.39 ns earlier. The crossings between the two clocks are timed as aligned clocks, so the skew appeared as hold and removal failures at the fast corner:

::

   u_axil_slave.event_seen[6]   ->  u_csr.event_pending[6]          -1.167 slack (VIOLATED)
   u_axil_slave.core_reset_hold_n -> u_csr.response_data[31]/RESET_B  -0.941 slack (VIOLATED)  (removal)

That run was stopped before repair. The clock tree stage now inserts ``sg13g2_buf_2`` cells at the root of ``cfg_clk`` until its mean register arrival reaches that of ``clk``, measured by ``mean_clock_arrival`` at the slow corner after each legalisation. Buffers on both trees track across corners, so the fast corner follows.

The second run showed two more faults. The reset inputs had their input delay against ``at_mean_arrival cfg_clk``, so once the tree was built the reference pin's latency (3.77 ns) entered the 4 ns bound of ``set_max_delay -ignore_clock_latency``, which then failed by 0.32 ns on ``rst_n`` to ``u_core_reset_sync``. The resets carry no port budget, so their input delay is now set on the ideal edge of ``cfg_clk``. The hold buffers in front of the quotient buffers' data pins also broke the SRAM's slew limit of 0.6 ns (44 pins at up to 0.80 ns), so ``repair_design`` runs again after hold repair.

The tree builder once left the root buffer of one gated rotator net at a fanout of 16. Any clock buffer above 8 is now split in two by the stage, and in the last run none was found.

================================ ================ ================ ================
figure after the clock tree      first run        second run       third run
================================ ================ ================ ================
``cfg_clk`` delay buffers        none             25               23
``cfg_clk`` mean arrival         2.39 ns early    0.04 ns early    0.14 ns late
WNS slow, ns                     -0.55 (before)   -0.32            -0.14
TNS slow, ns                                      -1.27            -0.37
worst hold, ns                   -2.37 (before)   0.00             -0.07
slew, capacitance, fanout        not reached      45 violations    clean
recovery of ``core_reset_n``     3.44 ns (place)  2.65 ns          2.04 ns
cell area with SRAMs, um2        923,737 (scan)   983,679          979,151
================================ ================ ================ ================

The first run's figures are from before repair, when it was stopped. In the third run the remaining setup paths run from ``u_symbol_seq.clear_all`` through the whole carry chain of the 40-bit accumulators in ``g_bank[1].u_acc_bank`` (about 30 gates), and from ``u_rotator.g_rotate[7].turn[0]`` to the output register ``m_axis_corr_tdata``. The worst hold paths are crossings from ``u_csr`` to ``u_axil_slave`` at the fast corner (-0.03 ns), which the global route stage repairs again.
