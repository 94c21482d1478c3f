Vernonia-SYNC integration notes
===============================

The block is delivered as one flat hard macro of 2,474.40 x 623.70 um for the node's baseband chip. It sits between the FFT engine on its south side and the range-Doppler processor on its north side, and the demodulator, the configuration bus, the clocks and the resets reach it from the west. Its ports, registers and reset behaviour are specified in the interface specification. The RTL contains the lock detection (registers ``LOCK_LIMIT``, ``LOCK_CTRL`` and ``LOCK_STATUS`` and interrupt event ``LOCK``, bit 7), and the layout holds 1,312 spare cells for later metal-only changes.

These notes describe the current design, which is the RTL of release 2.0 with four faults against the specification repaired (run record 24), laid out again at release 2.0's outline, pins and floorplan. It is not a release. The last release is 2.0, and the current design has no release number yet. Unless another source is named, every figure here was taken from the final database of run 30 (``make signoff`` on commit 718b5f8, which gave ``SIGNOFF PASS vsync: 30 passed`` and passed the project's own checks) and from the checks named with each table. A figure that was not retaken on run 30 names the run that made it.

The abstract, the pins and the supply straps are identical to those of release 2.0. The netlist, the GDS, the parasitics, the Liberty models, the hand-off constraints, the clock insertion delays, the scan chains, the scan-port timing and the power differ. A chip planned on release 2.0 therefore keeps its floorplan and supply connections, but it must take the new views, clock its port registers for the new insertion delays (see "Clocks") and take the new chains and scan-port timing (see "Test mode and scan").

Pins
----

Every signal pin is a 0.20 x 0.72 um shape on the die's edge, on Metal3 on the west edge and on Metal2 on the south and north edges. No pin lies on the east edge.

===== ============================================================ ====== ==== ================== ===========
edge  ports                                                        layer  pins span, um           closest, um
===== ============================================================ ====== ==== ================== ===========
west  reference stream, AXI4-Lite, interrupt, clocks, resets, test Metal3 160  4.20 to 420.84     0.84
south FFT input                                                    Metal2 34   815.04 to 846.72   0.96
north corrected output                                             Metal2 38   1710.72 to 1746.24 0.96
===== ============================================================ ====== ==== ================== ===========

The FFT input lies under the map SRAMs and the corrected output just east of the SRAM strip. Positions below are pin centres in um from the die's south-west corner, measured along the edge (y on the west edge, x on the south and north edges). The bits of a bus are not in index order, and the buses of the west edge are interleaved, so each pin must be taken from this table or from the abstract.

============================ ====== ====== ===== ========= =========
port                         edge   layer   pins      from        to
============================ ====== ====== ===== ========= =========
``s_axil_rresp[1:0]``        west   Metal3     2      4.20      5.04
``scan_out[7:0]``            west   Metal3     8      5.88     11.76
``s_axil_bresp[1:0]``        west   Metal3     2     12.60    327.60
``s_axil_rdata[31:0]``       west   Metal3    32    257.04    345.24
``s_axil_arready``           west   Metal3     1    257.88    257.88
``s_axil_awaddr[9:0]``       west   Metal3    10    258.72    419.16
``s_axis_ref_tdata[31:0]``   west   Metal3    32    259.56    417.48
``s_axil_wdata[31:0]``       west   Metal3    32    260.40    357.84
``s_axil_bready``            west   Metal3     1    261.24    261.24
``clk``                      west   Metal3     1    262.08    262.08
``s_axil_araddr[9:0]``       west   Metal3    10    268.80    420.84
``s_axil_bvalid``            west   Metal3     1    279.72    279.72
``s_axis_ref_tready``        west   Metal3     1    284.76    284.76
``s_axil_wstrb[3:0]``        west   Metal3     4    289.80    360.36
``s_axil_rvalid``            west   Metal3     1    299.04    299.04
``s_axis_ref_tvalid``        west   Metal3     1    304.08    304.08
``cfg_rst_n``                west   Metal3     1    311.64    311.64
``irq``                      west   Metal3     1    313.32    313.32
``rst_n``                    west   Metal3     1    314.16    314.16
``s_axil_arvalid``           west   Metal3     1    320.04    320.04
``s_axil_awready``           west   Metal3     1    325.92    325.92
``s_axil_awvalid``           west   Metal3     1    326.76    326.76
``s_axil_wready``            west   Metal3     1    337.68    337.68
``test_mode``                west   Metal3     1    338.52    338.52
``s_axil_rready``            west   Metal3     1    348.60    348.60
``s_axis_ref_tlast``         west   Metal3     1    352.80    352.80
``s_axil_wvalid``            west   Metal3     1    361.20    361.20
``cfg_clk``                  west   Metal3     1    367.08    367.08
``scan_in[7:0]``             west   Metal3     8    407.40    413.28
``scan_en``                  west   Metal3     1    414.12    414.12
``s_axis_fft_tdata[31:0]``   south  Metal2    32    815.04    846.72
``s_axis_fft_tvalid``        south  Metal2     1    816.00    816.00
``s_axis_fft_tlast``         south  Metal2     1    816.96    816.96
``m_axis_corr_tdata[31:0]``  north  Metal2    32   1710.72   1746.24
``m_axis_corr_tlast``        north  Metal2     1   1740.48   1740.48
``m_axis_corr_tuser[3:0]``   north  Metal2     4   1741.44   1744.32
``m_axis_corr_tvalid``       north  Metal2     1   1745.28   1745.28
============================ ====== ====== ===== ========= =========

``make pin-map`` reads this table and the supply straps below from the final database (scripts/pin_map.tcl), and on run 30 it gave both tables as they stand here.

Clocks
------

``clk`` (120 MHz) and ``cfg_clk`` (60 MHz) must come from one source, and ``cfg_clk`` must rise with every second rising edge of ``clk`` at the block's pins (specification, "Clocks, resets and modes"). Both have a 50% duty cycle. The constraints time every path between the two clocks as synchronous, with an uncertainty between them that is 100 ps larger than within one clock (setup 0.35 ns against 0.25 ns, hold 0.15 ns against 0.05 ns). Those 100 ps are the chip's budget for the alignment, so the rising edges of ``clk`` and ``cfg_clk`` must reach the two pins within 100 ps of each other, in either order and at every corner. Both clocks must run whenever either reset is asserted.

Each clock has its own tree inside the block. The insertion delay below is the clock's arrival at the block's registers after its edge at the pin. ``make clock-arrival`` (scripts/clock_arrival.tcl) measures it with one corner per OpenROAD session on the final database, the extracted SPEF scaled for that corner as ``make views`` scales it, and constraints/func.sdc with ``::clock_tree_built`` set. Each register's arrival is the constraints' own measure, midway between its early and late arrival under the 5% derates, and the mean is the constraints' ``mean_clock_arrival``. Clock gates and the SRAMs' clock pins are not counted. The pin's transition is that of the constraints' driving cell (``sg13g2_buf_2``), applied as a transition as in the Liberty models. The last column keeps that cell in the path, as the constraints and sign-off do, and is later by that cell's delay into the pin.

=========== ======= ========= ======== ======== ====== ====== =================
clock       corner  registers mean, ns earliest latest spread with driving cell
=========== ======= ========= ======== ======== ====== ====== =================
``clk``     slow    2783      2.03     1.47     2.50   1.03   2.09
``clk``     typical 2783      1.30     0.97     1.58   0.61   1.34
``clk``     fast    2783      0.88     0.68     1.07   0.38   0.91
``cfg_clk`` slow    124       2.51     2.12     2.70   0.59   2.56
``cfg_clk`` typical 124       1.55     1.30     1.67   0.37   1.58
``cfg_clk`` fast    124       1.03     0.86     1.11   0.24   1.05
=========== ======= ========= ======== ======== ====== ====== =================

(ns, ``make clock-arrival`` on the final database of run 30.) The ``clk`` registers are the block's 2,783 ``clk`` flops. The ``cfg_clk`` registers are its 123 ``cfg_clk`` flops and the lockup latch of scan chain 7 (``scan_lockup_7``). The 64 spare flops carry no clock while their gates' enables are tied, and they are not counted. The spread is the block's own skew, which its timing closes, and the chip need not balance it. The last column equals the sign-off command's clock arrival figures.

Sign-off also holds every port register within 0.5 ns of its clock's mean arrival in functional mode. The furthest of the 282 ``clk`` port registers is ``u_csr.response_data[24]``, clocked 0.474 ns after the mean at the slow corner (0.280 ns at the typical and 0.185 ns at the fast corner). The furthest of the 93 ``cfg_clk`` port registers is ``u_axil_slave.port_open``, clocked 0.387 ns before the mean (0.242 ns and 0.159 ns). The ``clk`` figure misses the release aim of 0.40 ns.

The chip must balance two things. The two clock pins must be aligned with each other within the 100 ps above. Each chip register that launches into a port of the block or captures from one must be clocked at the pin's edge plus the mean insertion delay of its clock at that corner, because the constraints set every port budget against the block's register nearest that mean. The Liberty models carry these delays as clock tree path arcs. The mean of ``cfg_clk`` is 0.48 ns later than that of ``clk`` at the slow corner, 0.25 ns at the typical and 0.14 ns at the fast corner, and the block's timing already counts that difference on every path between the two clocks. A chip tree that balanced the two pins by their insertion delays would therefore break the alignment. In release 2.0 the means at the slow corner were 2.06 ns on ``clk`` and 2.77 ns on ``cfg_clk``, and the offset was 0.71 ns (0.37 ns typical, 0.22 ns fast). A chip whose port registers were clocked for release 2.0 must clock them anew, and it must read the Liberty models of run 30, which carry the new delays.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is sampled by a two-flop synchroniser on ``cfg_clk`` inside the block, so the chip's reset controller may drive them directly and assert or release them at any time relative to the clocks. Both clocks must run while either reset is asserted.

=============== ======================= ===============
reset           minimum length          at 60 MHz
=============== ======================= ===============
``rst_n``       8 ``cfg_clk`` cycles    133.3 ns
``cfg_rst_n``   4 ``cfg_clk`` cycles    66.7 ns
=============== ======================= ===============

At power-up both resets are asserted together with the clocks running and held for at least 8 ``cfg_clk`` cycles. Asserted together they act as ``rst_n`` followed by ``cfg_rst_n``, and the block then holds every reset value with the engine disabled. What each reset does alone, the ``cfg_clk`` edges at which the configuration port closes and reopens, and the first handshake after each release are specified in the interface specification, section "Resets".

The constraints bound only the wire from each reset pin to the first stage of its synchroniser, and in shift mode to the flops' reset pins, at 4 ns in functional mode and 20 ns in shift mode without clock latency. They make no hold or removal check at the pins. In shift mode the synchronisers are bypassed and the reset pins reach the flops directly, so both must be held high while shifting.

Test mode and scan
------------------

``scan_en`` and ``test_mode`` must be tied low in functional use, as the functional constraints assume. In shift mode (constraints/shift.sdc) both are high, every functional clock gate is open through its test enable, the reset synchronisers are bypassed, and ``clk`` and ``cfg_clk`` both run at 25 MHz (40 ns) with aligned rising edges. The eight spare clock gates have their test enable tied low, so the spare flops stay unclocked and are on no chain. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with 363 flops on each of chains 0 to 5 and 364 on chains 6 and 7. Chains 0 to 6 hold ``clk`` flops only. Chain 7 starts with all 123 ``cfg_clk`` flops and ends with 241 ``clk`` flops, and a lockup latch (``scan_lockup_7``, ``sg13g2_dllrq_1``) between the two parts lets the first ``clk`` flop take the bit shifted on the ``cfg_clk`` edge before, whatever the skew between the two trees. Each scan input has 10 ns of the shift period against the clock of its chain's first flop, and each scan output 10 ns against the clock of its last.

===== ============== =============== =========== ============ ===== ========
chain input          output          input clock output clock flops wire, um
===== ============== =============== =========== ============ ===== ========
0     ``scan_in[0]`` ``scan_out[0]`` ``clk``     ``clk``      363   6,159
1     ``scan_in[1]`` ``scan_out[1]`` ``clk``     ``clk``      363   6,165
2     ``scan_in[2]`` ``scan_out[2]`` ``clk``     ``clk``      363   6,592
3     ``scan_in[3]`` ``scan_out[3]`` ``clk``     ``clk``      363   8,912
4     ``scan_in[4]`` ``scan_out[4]`` ``clk``     ``clk``      363   7,112
5     ``scan_in[5]`` ``scan_out[5]`` ``clk``     ``clk``      363   6,563
6     ``scan_in[6]`` ``scan_out[6]`` ``clk``     ``clk``      364   7,863
7     ``scan_in[7]`` ``scan_out[7]`` ``cfg_clk`` ``clk``      364   7,242
===== ============== =============== =========== ============ ===== ========

(Flops and wire from the scan stage's chain report of run 30. The wire is the Manhattan distance between successive flops of a chain as placed when it was stitched, without the connections to the pins.) The longest chains (6 and 7) take 364 shift cycles to load, 14.56 us at 25 MHz. ``make scan-shift`` on the final netlist of run 30 shifted a pseudo-random pattern through every chain at 40 ns and found each chain's length as stitched, with 2,906 of the netlist's 2,906 flops on chains (``SCAN PASS``). The spare flops are left out of that count. The chains are stitched after placement, so their order and lengths differ from those of release 2.0 (2,897 flops, 362 or 363 on a chain), and a test program must take them from the netlist of run 30.

The Liberty models describe functional mode only, so the timing of the scan ports in shift mode is given here. Each figure is taken against the rising edge of a clock at the block's pin, that of the chain's first flop for ``scan_in[i]`` and that of its last flop for ``scan_out[i]``. The setup time of ``scan_in[i]`` is how long before that edge the input must be stable, and a negative setup time means that the input may still change that long after the edge. The hold time is how long after the edge it must stay stable. ``scan_out[i]`` changes between the minimum and the maximum delay after the edge, with the constraints' 15 fF load on the pin.

===== ====================== ====== ========= ======== ============== ==============
chain clock                  corner setup, ns hold, ns output min, ns output max, ns
===== ====================== ====== ========= ======== ============== ==============
0     ``clk``                slow       -0.92     1.58           3.54           4.16
0     ``clk``                fast       -0.28     0.72           1.39           1.62
1     ``clk``                slow       -0.89     1.56           3.23           3.72
1     ``clk``                fast       -0.27     0.72           1.33           1.53
2     ``clk``                slow       -0.91     1.61           3.48           4.08
2     ``clk``                fast       -0.30     0.76           1.42           1.66
3     ``clk``                slow       -0.66     1.40           3.11           3.57
3     ``clk``                fast       -0.19     0.66           1.28           1.46
4     ``clk``                slow       -0.90     1.62           3.72           4.31
4     ``clk``                fast       -0.29     0.76           1.55           1.79
5     ``clk``                slow       -0.72     1.44           3.47           3.99
5     ``clk``                fast       -0.22     0.69           1.44           1.65
6     ``clk``                slow       -0.47     1.24           3.14           3.58
6     ``clk``                fast       -0.05     0.54           1.39           1.58
7     ``cfg_clk`` to ``clk`` slow       -1.12     1.88           2.52           2.88
7     ``cfg_clk`` to ``clk`` fast       -0.31     0.80           1.05           1.19
===== ====================== ====== ========= ======== ============== ==============

(ns, from ``make scan-port-timing`` with scripts/scan_ports.tcl on the final database of run 30.) Each corner is timed in its own OpenROAD session with its own libraries, the final extraction scaled for that corner and constraints/shift.sdc with ``::clock_tree_built`` set. The setup time is the latest delay of the data from the input pin to the chain's first flop, plus that flop's setup time and the setup uncertainty, less the earliest arrival of the clock at the flop. The hold time is the latest arrival of the clock, plus the flop's hold time and the hold uncertainty, less the earliest delay of the data. Both therefore include the constraints' 5% OCV derates and their clock uncertainty (0.25 ns for setup, 0.05 ns for hold), and the output delays include the derates. Each input pin's transition is that of the constraints' driving cell, applied as a transition as in the Liberty models, so the clock's edge is taken at the pin itself. The input must be stable for a window of 0.66 to 0.77 ns at the slow corner and 0.44 to 0.49 ns at the fast corner. At both corners the window begins after the pin's edge, because the block's registers are clocked later than the pin by the insertion delay of "Clocks". The table differs from that of release 2.0 at every chain, so a test program written for release 2.0 must take the new values.

The functional models nevertheless carry setup and hold arcs at the scan inputs and clock-to-output arcs at the scan outputs, since the flops' scan inputs are timed in functional mode as well. Those arcs have no derates and no uncertainty, and on the views of run 16 the slow and fast models read 0.31 to 0.47 ns less setup and 0.11 to 0.27 ns less hold at the scan inputs than the scan-port table of that design. That comparison was not retaken on run 30. For shift mode the table applies.

Every functional clock gate is open in shift mode, the SRAM wrappers' gates too, so the SRAMs see accesses from the shifting registers and their contents are undefined after shifting. Only shift is a mode of the constraints. The capture cycle (``test_mode`` high, ``scan_en`` low) has not been timed at any frequency, and no test patterns have been generated for the block.

Supplies and grid
-----------------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run north to south across the whole core. Inside the block they feed the Metal1 rails of the cell rows directly and the SRAMs through Metal5 straps over the SRAM strip (specification, "Size and floorplan").

======= ========= ====== ========= ========= ========= ========= ======= =======
net     layer     straps     width   first x    last x     pitch   low y  high y
======= ========= ====== ========= ========= ========= ========= ======= =======
``VSS`` TopMetal1     33      2.20     18.40   2437.60     75.60    3.15  620.14
``VDD`` TopMetal1     33      2.20     24.60   2443.80     75.60    3.56  620.55
======= ========= ====== ========= ========= ========= ========= ======= =======

TopMetal2 is left to the chip, and the abstract has nothing on it. The chip's grid must reach the straps from TopMetal2, and every strap should be fed, because sign-off computes the block's own drop with each rail fed at all 33 of its straps. Metal1 to TopMetal1 are obstructed over the whole block.

The specification's limit of 3% static IR drop per rail applies to the whole path from the chip's supply to the cells, so the drops of the chip's grid and the block's grid add. The block's own worst static drop, fed from its TopMetal1 pins, is 0.678 mV (0.057%, on ``VSS``) and 0.649 mV (0.054%) on ``VDD`` in the sign-off of run 30, so the chip's grid may drop up to 35.32 mV (2.94%) of the 36 mV (3% of 1.20 V) up to the straps.

Power
-----

The three power reports give the block's power at the typical corner (1.20 V, 25 C) on the routed design with its extracted parasitics. The activity comes from three runs of the testbench on the final netlist: full load (both transmitters active), half load (one of the two active) and idle (clocks running, no symbols), each averaged over ten symbol periods from the second symbol (10,416 ns to 63,747 ns). The clock network (clock buffers and clock gates) is part of the standard-cell figure.

========= ============== ============= ===== ====== ==================
run       standard cells clock network SRAMs block  cells to full load
========= ============== ============= ===== ====== ==================
full load 24.452         4.292         9.461 33.913 100.0%
half load 13.774         3.035         6.238 20.012 56.3%
idle      0.627          0.503         0.001 0.628  2.6%
========= ============== ============= ===== ====== ==================

(mW, ``make power-reports`` on the final database of run 30 and its extraction.) The last column holds half load and idle against the specification's limits of 60% and 15% of full load, and both are met. ``make power-targets`` passes on this summary with full load 3.479 mW below its ceiling of 27.931 mW, half load at 56.33%, 0.67 point below the aim of 57%, and idle at 2.56% (at most 10%). 98.66% of the 2,906 flops sit behind clock gates (``make gated-share``, at least 90%). Against release 2.0 the standard cells draw 0.126 mW more at full load, 0.047 mW more at half load and 0.032 mW less in idle, and the SRAMs draw the same, so a chip power budget made for release 2.0 must allow for the small rise at full and half load. The simulation has no cell delays, so glitch power is left out. The reports (full_load.rpt, half_load.rpt, idle.rpt and summary.rpt) break each run down by unit, clock gate and SRAM, and ``make signoff`` writes them into build/power/final/reports.

Spare cells
-----------

The block holds 1,312 spare cells in eight islands for metal-only changes: 64 flops, 8 clock gates, 600 logic gates, 400 buffers and the 240 tie cells that hold their inputs (specification, "Spare cells"). They take 15,190 um2, 1.0% of the core, and count in its utilisation. They are part of the final netlist, the DEF and the GDS like any other cell, so the chip's LVS netlist must be the block's final netlist with them. The abstract and the pins do not depend on them.

A later ECO that uses them changes the block's metal and via layers only. Its cells stay where they are, so the block's base layers stay those of the layout that the ECO starts from. The tie cells stay too, and a spare pin that the ECO needs is taken off its tie net and joined to the new net. A spare flop is clocked once its island's clock gate gets an enable on its ``GATE`` pin, since the gate's clock pin already sits on the built ``clk`` tree.

Each island is 48.00 x 60.48 um (100 sites by 16 rows) and holds 164 cells, with the clock gate among its eight flops.

====== ================== ==================
island x, um              y, um
====== ================== ==================
0      149.76 to 197.76   181.44 to 241.92
1      495.36 to 543.36   189.00 to 249.48
2      855.36 to 903.36   173.88 to 234.36
3      1229.76 to 1277.76 181.44 to 241.92
4      1632.96 to 1680.96 158.76 to 219.24
5      1877.76 to 1925.76 408.24 to 468.72
6      2247.36 to 2295.36 415.80 to 476.28
7      2165.76 to 2213.76 109.62 to 170.10
====== ================== ==================

(Die coordinates of each island's outline, from the log of the ``spares`` stage of the database of run 30, the same as in release 2.0.) Islands 0 to 4 lie in the band below the SRAM strip, which ends at x = 1,700.16 um, and islands 5 to 7 east of it. ``make check-spares`` in run 30 found all 1,312 cells unused in their islands, by cell and kind, in the placed and in the final database, and none changed between the two (``check_spares: PASS``).

While their enables are tied, the timer carries no clock past the spare gates, so sign-off neither times the spare flops nor counts them among the clock pins. The sign-off of run 30 passed every item that the spare cells touch (structure, equivalence, RTL comparison, gate simulation, parasitics, electrical, clocks, constraints, LVS and DRC) without any entry for them in the sign-off configuration.

A gate whose enable an ECO frees drives the clock pins of its eight flops directly. The transition at those pins with a freed enable has not been measured on run 30, so an ECO that frees a gate must check it, and should add nothing to a gated clock net of an island. The eight spare gates sit on the free-running ``clk`` tree and toggle at every load. The power reports charge the 1,312 spare cells, together with 3 other cells, to no unit, and these draw 0.014 mW at full load, at half load and in idle alike. The part of the ``clk`` tree that feeds the spare gates is not split out.

Views
-----

``make views`` writes the views below from the final database into build/flow/views. The timing views of each corner are written in an OpenROAD session that holds that corner alone, because with several corners loaded the fast model took the slow corner's clock-to-output delays. The abstract and the Liberty models are small text views and are also committed in views/, each with a first line that names its generator. ``make views-commit`` refreshes them, and sign-off compares every committed copy with the one that it builds. The Liberty models in views/ are those of run 30, and the abstract of run 30 is identical to that of release 2.0. In the sign-off of run 30 every committed copy equalled the one that it built (item ``rebuilt``).

============================ ====================================== =========== ===============
view                         files                                  corners     committed
============================ ====================================== =========== ===============
GDS                          ``vsync.gds``                                      no
abstract                     ``vsync.lef``                                      views/
Liberty model                ``vsync_slow.lib`` and so on           slow, typ,  views/
                                                                    fast
Liberty hold model           ``vsync_slow_min.lib`` and so on       slow, typ,  views/
                                                                    fast
netlist with scan chains     ``vsync.v``                                        no
constraints                  ``func.sdc``, ``shift.sdc``,                       constraints/
                             ``common.sdc``
hand-off constraints         ``vsync_func_slow.sdc`` and so on      slow, typ,  no
                                                                    fast
parasitics                   ``vsync_slow.spef`` and so on          slow, typ,  no
                                                                    fast
power reports                full load, half load, idle             typ         no
============================ ====================================== =========== ===============

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C for the cells and -55 C for the SRAM's fast model). The SPEF of each corner is the final extraction with its capacitance scaled by 1.12, 1 and 0.88, as sign-off scales it. The project's constraints source the sign-off command's sdc.tcl (/opt/signoff/sdc.tcl) for the mean clock arrival of the port budgets, so an STA session that reads them needs that file. The hand-off constraints below need nothing else. The power reports come from ``make power-reports`` (see "Power"). The checks below were run on the views of run 30, except where another run is named.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make views`` writes one self-contained file for each mode and corner, ``vsync_<mode>_<corner>.sdc`` for the modes ``func`` and ``shift`` at the slow, typical and fast corners (``vsync_func_slow.sdc``, ``vsync_func_typ.sdc``, ``vsync_func_fast.sdc`` and the same three for ``shift``), from the final database (``make handoff-sdc``, scripts/handoff_sdc.tcl). Each holds its mode's constraints as sign-off reads them at that corner with the clock tree built, written by OpenSTA's ``write_sdc``. Sign-off times only the slow and fast corners, and the typical files are written in the same way with the typical libraries and the unscaled extraction. They source nothing and hold no procedures, variables or expressions, so any STA session can read them with the final netlist and the corner's libraries and SPEF. Every value is a plain number in ns and pF (``set_units``), and each file keeps its mode's case analysis on ``scan_en`` and ``test_mode``. The port budgets count from the mean clock arrival at the block's registers, so every port delay names with ``-reference_pin`` the register clock pin nearest that mean at the file's corner, the pin that sign-off takes there. It differs between corners, hence one file per corner. Names are given with the block as the top design, so a chip-level session adds the block's instance path. The ``set_driving_cell`` and 15 fF ``set_load`` lines describe the outside of the budgets and give way to the chip's own nets. The files name pins of the final netlist of run 30 and hold its clock arrivals, so they replace those of release 2.0.

``make check-handoff-sdc`` reads each of the six files in standalone OpenSTA with ``source`` disabled, at its corner, with the final netlist and that corner's extraction, and compares the worst setup and hold slack per clock and per port group, and each port's own slack, with an OpenROAD session that reads the project's constraints on the final database. The tolerance is 0.01 ps on register slacks, 0.1 ps (the written digits) on port slacks and none on the number of timed ports. In run 30 ``make signoff`` ran it into build/handoff_check, and every figure of the six files agreed to 0.00 ps, with 456 port slacks compared in each file (``check_handoff_sdc: PASS``). ``make check-handoff-sdc-bad`` shows it failing on a copy with the FFT input delays 0.5 ns later, on a copy without the ``irq`` delays and on a copy that sources the sign-off file (run 18, not retaken).

Abstract
~~~~~~~~

The abstract has the block's outline, every pin of "Pins" and the supply straps of "Supplies and grid". It is identical to that of release 2.0. Metal1 to TopMetal1 are obstructed over the whole block, and nothing is drawn on TopMetal2.

Liberty models
~~~~~~~~~~~~~~

Each model is the cell ``vsync`` in functional mode (``scan_en`` and ``test_mode`` low). It has setup and hold arcs from every timed input to ``clk`` or ``cfg_clk``, a clock-to-output arc for every timed output as a table over the output load, and the insertion delay of each clock pin as minimum and maximum clock tree path arcs. Shift mode is not modelled. The arcs of ``scan_in[7]`` refer to ``cfg_clk`` and those of ``scan_out[7]`` to ``clk``, as chain 7 is stitched.

Each input's transition is the one that the constraints' driving cell (``sg13g2_buf_2``) gives it with the constraints' 15 fF outside load, applied as an input transition so that no arc contains the driving cell's delay. No load was placed outside the outputs, and the input pin capacitances hold only the block's own wire and cells, because the chip adds its own load and wire. The models carry no derates, so the chip's on-chip variation applies to them as to any cell.

The clock-to-output arcs of a model hold the longest path to each output only. The hold model holds the shortest, with the same setup, hold and clock tree arcs, and must be read as the minimum library beside the model (in OpenSTA, ``read_liberty -max vsync_fast.lib`` and ``read_liberty -min vsync_fast_min.lib``). With the model alone (the model also read as the minimum library), the test top below read the hold of the AXI4-Lite ready outputs up to 0.46 ns too good at the slow corner and 0.20 ns at the fast corner on the views of run 16. That reading was not retaken on run 30.

A pin capacitance lumps the port's wire. Each clock pin drives one buffer beside the pin. On the views of run 22 the models read the clock at the block's pins within 3 ps of the flat timing. That comparison was not retaken on run 30, and "Checks" compares only the port slacks.

Checks
~~~~~~

``make check-views`` runs three checks on the built views, and ``make check-views-bad`` runs each on spoiled copies, which must fail for the spoiled reason. ``make signoff`` runs ``make check-views``, and in run 30 each of the three checks passed. ``make check-views-bad`` was not run on run 30.

======================== ================================================================= =====================================================
target                   checks                                                            result
======================== ================================================================= =====================================================
``check-views-lef``      every netlist port is a pin on its plan edge and layer, supply    PASS, 232 signal pins (160 west, 34 south, 38 north),
                         pins only on TopMetal1, what the GDS draws on Metal1 to           66 supply straps
                         TopMetal1 covered by obstructions or pins, nothing on TopMetal2
``check-views-pins``     each LEF pin equals a GDS pin shape of its layer and carries      PASS, 234 pins against 298 pin shapes and 234 labels
                         its label there, and every GDS pin shape and label is a LEF pin
``check-views-top``      the models against flat timing of the same test top               PASS, 432 slacks at each corner within 2.6 ps
``check-views-bad``      a pin moved to another edge, a pin renamed, an obstruction on     each spoiled view rejected (run 18, not retaken)
                         TopMetal2, one clock-to-output arc 0.2 ns slower
======================== ================================================================= =====================================================

The test top instances the block with a ``sg13g2_dfrbp_1`` on the chip side of every port except the two clocks and the two test pins, which are held low. Each input is launched through a ``sg13g2_buf_2``, each clock pin is driven by one, and each pin carries 15 fF of outside load. The chip registers are clocked at the mean arrival of the block's own registers, and their clock-to-output (inputs) and setup time (outputs) are set to the port budgets of the constraints, with 0 for hold, so that every slack is measured against the budget. The clocks, their uncertainties and the reset exceptions are those of the constraints, without derates. The same top is timed once with the abstract and the models and once with the final netlist and the corner's SPEF, in which each port's wire joins the top-level net to its chip-side pin, and the worst setup and hold slacks of each port are compared. A difference of up to 25 ps, half the constraints' hold uncertainty of 50 ps, is accepted.

The spare flops sit behind closed gates and have no clock arrival, so the mean leaves them out, and ``scan_out[7]`` is budgeted against ``clk`` like the other scan outputs. On run 30 the worst difference was 2.2 ps at the slow corner, 2.6 ps at the typical and 1.6 ps at the fast corner, each in setup and in hold at ``s_axil_awaddr[4]``, for 432 slacks of 228 ports at each corner.

Shift mode is not checked at the chip level, since the models describe functional mode only.
