Repair chains at placement
==========================

The first placement of the top ran with the tracker still stubbed, at ``NUM_TX`` of 4. After ``repair_timing`` and detailed placement the slow corner showed a slack of -1.95 ns on an accumulator sum, although the repair itself had ended at -0.69 ns. The path held a chain of about fifty ``sg13g2_buf_1`` cells named ``rebuffer*`` on one net:

::

   0.205    3.899 ^ rebuffer15249/X (sg13g2_buf_1)
   0.141    4.040 ^ rebuffer15248/X (sg13g2_buf_1)
   ...
   0.131    9.522 ^ rebuffer14669/X (sg13g2_buf_1)
   0.000    9.688 ^ g_bank[0].u_acc_bank.slope_q[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  -1.948   slack (VIOLATED)

Every ``rebuffer`` cell that drives or is driven by another one is now removed by name after the first repair, and a second ``repair_timing`` runs with the moves ``unbuffer,sizeup,swap,clone,split`` only. The names are always given to ``remove_buffers``, since without arguments it strips every buffer in the design. A repair with the restricted moves alone was also tried.

============================== ========= ========= ======== ======== ======
repair                          WNS (ns)  TNS (ns)  cells    area um2 time
============================== ========= ========= ======== ======== ======
stock ``repair_timing``         -1.95     -82.9     36,653   489,193  5 min
chains removed, second repair   -0.70     -34.1     36,057   485,528  7 min
restricted moves only           -0.80     -47.6     35,971   484,938  2 min
============================== ========= ========= ======== ======== ======

The second row became the placement stage (593 chained cells removed). Areas exclude the four SRAMs. These runs used the tracker stub, so their cell counts are not the design's. Clocks were ideal, and routing was not attempted.
