Vernonia-SYNC integration notes
===============================

The block is delivered as one flat hard macro of 2,610.24 x 657.72 um for the node's baseband chip. It sits between the FFT engine on its south side and the range-Doppler processor on its north side, and the demodulator, the configuration bus, the clocks and the resets reach it from the west. Its ports, registers and reset behaviour are specified in the interface specification. These notes describe release 1.2, which is release 1.1 with the lock detection of ECO 1 (registers ``LOCK_LIMIT``, ``LOCK_CTRL`` and ``LOCK_STATUS`` and interrupt event ``LOCK``, bit 7), carried into the routed database of release 1.1 without a new floorplan. ECO 1 adds no port, and the pins and the abstract are those of release 1.1. Unless another source is named, every figure here was taken from ECO 1's final database of run 22 (run record 20, ``make eco1``) and from the checks named with each table. Run 22 is the second build of ECO 1, in which the ECO's clock gates and its bit of the pending events are clocked from gated branches of the ``clk`` tree rather than from its free-running part. A figure that was not retaken on run 22 names the run that made it. Run 18 (run record 18) is the routed design of release 1.1.

Pins
----

Every signal pin is a 0.20 x 0.72 um shape on the die's edge, on Metal3 on the west edge and on Metal2 on the south and north edges. No pin lies on the east edge.

===== ============================================================ ====== ==== ================== ===========
edge  ports                                                        layer  pins span, um           closest, um
===== ============================================================ ====== ==== ================== ===========
west  reference stream, AXI4-Lite, interrupt, clocks, resets, test Metal3 160  4.20 to 454.44     0.84
south FFT input                                                    Metal2 34   815.04 to 846.72   0.96
north corrected output                                             Metal2 38   1710.72 to 1746.24 0.96
===== ============================================================ ====== ==== ================== ===========

The FFT input lies under the map SRAMs and the corrected output east of the SRAM strip. Positions below are pin centres in um from the die's south-west corner, measured along the edge (y on the west edge, x on the south and north edges). The bits of a bus are not in index order, and the buses of the west edge are interleaved, so each pin must be taken from this table or from the abstract.

============================ ====== ====== ===== ========= =========
port                         edge   layer   pins      from        to
============================ ====== ====== ===== ========= =========
``s_axil_rresp[1:0]``        west   Metal3     2      4.20      5.04
``scan_out[7:0]``            west   Metal3     8      5.88     11.76
``s_axil_bresp[1:0]``        west   Metal3     2     12.60    323.40
``s_axis_ref_tdata[31:0]``   west   Metal3    32    287.28    451.08
``s_axil_wdata[31:0]``       west   Metal3    32    288.96    377.16
``s_axil_rready``            west   Metal3     1    291.48    291.48
``s_axil_rdata[31:0]``       west   Metal3    32    292.32    365.40
``s_axil_bvalid``            west   Metal3     1    296.52    296.52
``s_axil_awaddr[9:0]``       west   Metal3    10    297.36    452.76
``s_axil_araddr[9:0]``       west   Metal3    10    299.04    454.44
``clk``                      west   Metal3     1    300.72    300.72
``s_axis_ref_tvalid``        west   Metal3     1    301.56    301.56
``s_axil_wstrb[3:0]``        west   Metal3     4    308.28    378.84
``s_axil_wready``            west   Metal3     1    309.12    309.12
``rst_n``                    west   Metal3     1    320.04    320.04
``s_axil_rvalid``            west   Metal3     1    324.24    324.24
``s_axil_arvalid``           west   Metal3     1    325.92    325.92
``cfg_rst_n``                west   Metal3     1    328.44    328.44
``irq``                      west   Metal3     1    330.12    330.12
``s_axil_arready``           west   Metal3     1    336.84    336.84
``s_axil_awready``           west   Metal3     1    342.72    342.72
``s_axil_awvalid``           west   Metal3     1    343.56    343.56
``s_axil_bready``            west   Metal3     1    344.40    344.40
``s_axil_wvalid``            west   Metal3     1    379.68    379.68
``s_axis_ref_tlast``         west   Metal3     1    394.80    394.80
``s_axis_ref_tready``        west   Metal3     1    395.64    395.64
``test_mode``                west   Metal3     1    396.48    396.48
``cfg_clk``                  west   Metal3     1    397.32    397.32
``scan_in[7:0]``             west   Metal3     8    441.00    446.88
``scan_en``                  west   Metal3     1    447.72    447.72
``s_axis_fft_tdata[31:0]``   south  Metal2    32    815.04    846.72
``s_axis_fft_tvalid``        south  Metal2     1    816.00    816.00
``s_axis_fft_tlast``         south  Metal2     1    816.96    816.96
``m_axis_corr_tdata[31:0]``  north  Metal2    32   1710.72   1746.24
``m_axis_corr_tlast``        north  Metal2     1   1740.48   1740.48
``m_axis_corr_tuser[3:0]``   north  Metal2     4   1741.44   1744.32
``m_axis_corr_tvalid``       north  Metal2     1   1745.28   1745.28
============================ ====== ====== ===== ========= =========

``make pin-map`` reads this table and the supply straps below from the final database (scripts/pin_map.tcl). Run as ``make pin-map FLOW_DIR=build/eco`` on run 22, it gave the same pins and straps as on run 18 and on the first build of ECO 1 (run 20).

Clocks
------

``clk`` (120 MHz) and ``cfg_clk`` (60 MHz) must come from one source, and ``cfg_clk`` must rise with every second rising edge of ``clk`` at the block's pins (specification, "Clocks, resets and modes"). Both have a 50% duty cycle. The constraints time every path between the two clocks as synchronous, with an uncertainty between them that is 100 ps larger than within one clock (setup 0.35 ns against 0.25 ns, hold 0.15 ns against 0.05 ns). Those 100 ps are the chip's budget for the alignment, so the rising edges of ``clk`` and ``cfg_clk`` must reach the two pins within 100 ps of each other, in either order and at every corner. Both clocks must run whenever either reset is asserted.

Each clock has its own tree inside the block. The insertion delay below is the clock's arrival at the block's registers after its edge at the pin. ``make clock-arrival`` (scripts/clock_arrival.tcl) measures it with one corner per OpenROAD session on the final database, the extracted SPEF scaled for that corner as ``make views`` scales it, and constraints/func.sdc with ``::clock_tree_built`` set. Each register's arrival is the constraints' own measure, midway between its early and late arrival under the 5% derates, and the mean is the constraints' ``mean_clock_arrival``. Clock gates and the SRAMs' clock pins are not counted. The pin's transition is that of the constraints' driving cell (``sg13g2_buf_2``), applied as a transition as in the Liberty models. The last column keeps that cell in the path, as the constraints and sign-off do, and is later by that cell's delay into the pin.

=========== ======= ========= ======== ======== ====== ====== =================
clock       corner  registers mean, ns earliest latest spread with driving cell
=========== ======= ========= ======== ======== ====== ====== =================
``clk``     slow    3211      2.06     1.81     2.72   0.91   2.12
``clk``     typical 3211      1.31     1.17     1.70   0.53   1.34
``clk``     fast    3211      0.87     0.79     1.11   0.33   0.90
``cfg_clk`` slow    123       2.31     1.90     2.53   0.63   2.36
``cfg_clk`` typical 123       1.44     1.17     1.57   0.40   1.47
``cfg_clk`` fast    123       0.95     0.78     1.04   0.26   0.97
=========== ======= ========= ======== ======== ====== ====== =================

(ns, ``make clock-arrival FLOW_DIR=build/eco`` on the final database of run 22.) The registers include the 51 ``clk`` and 3 ``cfg_clk`` flops of ECO 1. The lock detection's clock gates and bit 7 of the pending events take their clock below the gap unit's clock gate (``u_gap_gate``), and the clock gates of ``LOCK_LIMIT`` and ``LOCK_CTRL`` take theirs below the register file's response gate. The spread is the block's own skew, which its timing closes, and the chip need not balance it. The latest ``clk`` registers are the 32 flops of ``LOCK_LIMIT``, which arrive at 2.68 to 2.72 ns at the slow corner. In the same database the registers of release 1.1 arrive at 1.81 to 2.54 ns and ECO 1's other ``clk`` flops at 2.03 to 2.53 ns (the same measurement on run 22, split by register). That is why the spread of ``clk`` is larger than in release 1.1. The chip must balance two things. The two clock pins must be aligned with each other within the 100 ps above. Each chip register that launches into a port of the block or captures from one must be clocked at the pin's edge plus the mean insertion delay of its clock at that corner, because the constraints set every port budget against the block's register nearest that mean. The Liberty models carry these delays as clock tree path arcs. The mean of ``cfg_clk`` is 0.26 ns later than that of ``clk`` at the slow corner, 0.13 ns at the typical and 0.08 ns at the fast corner, and the block's timing already counts that difference on every path between the two clocks. A chip tree that balanced the two pins by their insertion delays would therefore break the alignment.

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

``scan_en`` and ``test_mode`` must be tied low in functional use, as the functional constraints assume. In shift mode (constraints/shift.sdc) both are high, every clock gate is open through its test enable, the reset synchronisers are bypassed, and ``clk`` and ``cfg_clk`` both run at 25 MHz (40 ns) with aligned rising edges. Each scan input and output has 10 ns of that period against the clock of its chain. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.

===== ============== =============== =========== ===== ========
chain input          output          clock       flops wire, um
===== ============== =============== =========== ===== ========
0     ``scan_in[0]`` ``scan_out[0]`` ``clk``     500   7,935
1     ``scan_in[1]`` ``scan_out[1]`` ``clk``     453   7,711
2     ``scan_in[2]`` ``scan_out[2]`` ``clk``     452   7,433
3     ``scan_in[3]`` ``scan_out[3]`` ``clk``     451   11,139
4     ``scan_in[4]`` ``scan_out[4]`` ``clk``     452   8,523
5     ``scan_in[5]`` ``scan_out[5]`` ``clk``     451   10,453
6     ``scan_in[6]`` ``scan_out[6]`` ``clk``     452   9,261
7     ``scan_in[7]`` ``scan_out[7]`` ``cfg_clk`` 123   1,821
===== ============== =============== =========== ===== ========

(Flops of run 22, counted along each chain of its final netlist from ``scan_in[i]`` to ``scan_out[i]``. Wire of run 18 from the log of its scan stage, run record 18, not retaken.) ECO 1 stitched each of its 54 flops into the chain of its own clock, just ahead of the nearest flop, which put 49 into chain 0, 2 into chain 1 and 3 into chain 7. Chains 2 to 6 hold the same flops in the same order as in release 1.1. The wire was not retaken because the ECO has no scan stage, and its patch report gives only each new flop's distance to the flop that it was stitched ahead of, so the wire of chains 0, 1 and 7 leaves out the connections of the new flops. The longest chain (chain 0) takes 500 shift cycles to load, 20.0 us at 25 MHz. ``make scan-shift`` on the final netlist of run 22 shifted a pseudo-random pattern through every chain at 40 ns and found each chain's length as stitched, with 3,334 of the netlist's 3,334 flops on chains (``SCAN PASS``).

The Liberty models describe functional mode only, so the timing of the scan ports in shift mode is given here. Each figure is taken against the rising edge of the chain's clock at the block's pin (``clk`` or ``cfg_clk``). The setup time of ``scan_in[i]`` is how long before that edge the input must be stable, and a negative setup time means that the input may still change that long after the edge. The hold time is how long after the edge it must stay stable. ``scan_out[i]`` changes between the minimum and the maximum delay after the edge, with the constraints' 15 fF load on the pin.

===== =========== ====== ========= ======== ============== ==============
chain clock       corner setup, ns hold, ns output min, ns output max, ns
===== =========== ====== ========= ======== ============== ==============
0     ``clk``     slow       -0.62     1.34           2.89           3.33
0     ``clk``     fast       -0.11     0.58           1.17           1.34
1     ``clk``     slow       -0.62     1.34           2.85           3.30
1     ``clk``     fast       -0.11     0.58           1.14           1.32
2     ``clk``     slow       -1.05     1.76           3.34           3.95
2     ``clk``     fast       -0.31     0.77           1.30           1.53
3     ``clk``     slow       -1.05     1.76           3.18           3.64
3     ``clk``     fast       -0.31     0.77           1.32           1.50
4     ``clk``     slow       -0.94     1.67           3.32           3.84
4     ``clk``     fast       -0.26     0.72           1.37           1.58
5     ``clk``     slow       -1.05     1.80           3.11           3.55
5     ``clk``     fast       -0.30     0.78           1.32           1.51
6     ``clk``     slow       -0.55     1.31           3.00           3.41
6     ``clk``     fast       -0.10     0.58           1.28           1.45
7     ``cfg_clk`` slow       -1.00     1.74           3.15           3.51
7     ``cfg_clk`` fast       -0.27     0.75           1.27           1.42
===== =========== ====== ========= ======== ============== ==============

(ns, from ``make scan-port-timing FLOW_DIR=build/eco`` with scripts/scan_ports.tcl on ECO 1's final database of run 22, which is the design of release 1.2. These figures are not those of release 1.1.) Each corner is timed in its own OpenROAD session with its own libraries, the final extraction scaled for that corner and constraints/shift.sdc with ``::clock_tree_built`` set. The setup time is the latest delay of the data from the input pin to the chain's first flop, plus that flop's setup time and the setup uncertainty, less the earliest arrival of the clock at the flop. The hold time is the latest arrival of the clock, plus the flop's hold time and the hold uncertainty, less the earliest delay of the data. Both therefore include the constraints' 5% OCV derates and their clock uncertainty (0.25 ns for setup, 0.05 ns for hold), and the output delays include the derates. Each input pin's transition is that of the constraints' driving cell, applied as a transition as in the Liberty models, so the clock's edge is taken at the pin itself. The input must be stable for a window of 0.71 to 0.76 ns at the slow corner and 0.46 to 0.48 ns at the fast corner. At both corners the window begins after the pin's edge, because the block's registers are clocked later than the pin by the insertion delay of "Clocks". In release 1.2 the window of chains 0 and 1 begins 0.58 to 0.59 ns earlier at the slow corner than in release 1.1 (run 18), and 0.24 to 0.25 ns earlier at the fast corner, because ECO 1's hold repair placed a delay cell (``sg13g2_dlygate4sd3_1``) behind ``scan_in[0]`` and ``scan_in[1]``. Both cells (``hold11417`` and ``hold11416``) are still in the final netlist of run 22.

The functional models nevertheless carry setup and hold arcs at the scan inputs and clock-to-output arcs at the scan outputs, since the flops' scan inputs are timed in functional mode as well. Those arcs have no derates and no uncertainty, and on the views of run 16 the slow and fast models read 0.31 to 0.47 ns less setup and 0.11 to 0.27 ns less hold at the scan inputs than the scan-port table of that design. That comparison was not repeated on run 18, run 20 or run 22. For shift mode the table applies.

Every clock gate is open in shift mode, the SRAM wrappers' gates too, so the SRAMs see accesses from the shifting registers and their contents are undefined after shifting. Only shift is a mode of the constraints. The capture cycle (``test_mode`` high, ``scan_en`` low) has not been timed at any frequency, and no test patterns have been generated for the block.

Supplies and grid
-----------------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run north to south across the whole core. Inside the block they feed the Metal1 rails of the cell rows directly and the SRAMs through Metal5 straps over the SRAM strip (specification, "Size and floorplan").

======= ========= ====== ========= ========= ========= ========= ======= =======
net     layer     straps     width   first x    last x     pitch   low y  high y
======= ========= ====== ========= ========= ========= ========= ======= =======
``VSS`` TopMetal1     35      2.20     18.40   2588.80     75.60    3.15  654.57
``VDD`` TopMetal1     35      2.20     24.60   2595.00     75.60    3.56  654.16
======= ========= ====== ========= ========= ========= ========= ======= =======

TopMetal2 is left to the chip, and the abstract has nothing on it. The chip's grid must reach the straps from TopMetal2, and every strap should be fed, because sign-off computes the block's own drop with each rail fed at all 35 of its straps. Metal1 to TopMetal1 are obstructed over the whole block.

The specification's limit of 3% static IR drop per rail applies to the whole path from the chip's supply to the cells, so the drops of the chip's grid and the block's grid add. The block's own worst static drop, fed from its TopMetal1 pins, is 0.80 mV (0.07%, on ``VSS``) in the sign-off of run 22 (run record 20), so the chip's grid may drop up to 35.2 mV (2.93%) of the 36 mV (3% of 1.20 V) up to the straps.

Power
-----

The three power reports give the block's power at the typical corner (1.20 V, 25 C) on the routed design with its extracted parasitics. The activity comes from three runs of ECO 1's testbench on the final netlist: full load (both transmitters active), half load (one of the two active) and idle (clocks running, no symbols), each averaged over ten symbol periods from the second symbol (10,416 ns to 63,747 ns). The clock network (clock buffers and clock gates) is part of the standard-cell figure.

========= ============== ============= ===== ====== ==================
run       standard cells clock network SRAMs block  cells to full load
========= ============== ============= ===== ====== ==================
full load 27.931         4.574         9.462 37.393 100.0%
half load 15.914         3.336         6.240 22.154 57.0%
idle      1.619          0.760         0.001 1.620  5.8%
========= ============== ============= ===== ====== ==================

(mW, ``make power-reports`` on the final database of run 22 and its extraction, run record 20.) The last column holds half load and idle against the specification's limits of 60% and 15% of full load. Half load is 56.98% of full load, within the specification's limit and within the aim of 57% that release 1.1 met (56.93%), and idle is 5.8%. Against release 1.1 (run 18), ECO 1 adds 0.039 mW at full load, 0.035 mW at half load and 0.020 mW in idle. The simulation has no cell delays, so glitch power is left out. The reports (full_load.rpt, half_load.rpt, idle.rpt and summary.rpt) break each run down by unit, clock gate and SRAM. ``make signoff`` writes them for ECO 1's final database into build/eco/power/final/reports, and those of release 1.1 into build/power/final/reports.

Spare cells
-----------

From release 2.0 the block holds 1,312 spare cells in eight islands for metal-only changes: 64 flops, 8 clock gates, 600 logic gates, 400 buffers and the 240 tie cells that hold their inputs (specification, "Spare cells"). They take 15,197 um2, 0.9% of the core, and count in its utilisation. They are part of the final netlist, the DEF and the GDS like any other cell, so the chip's LVS netlist must be the block's final netlist with them. The abstract and the pins do not change.

A later ECO that uses them changes the block's metal and via layers only. Its cells stay where they are, so the chip's base layers of the block are those of the release that placed them. The tie cells stay too, and a spare pin that the ECO needs is taken off its tie net and joined to the new net. A spare flop is clocked once its island's clock gate gets an enable on its ``GATE`` pin, since the gate's clock pin already sits on the built ``clk`` tree.

The islands below are those of the outline of release 1.x, where the stage was first built. The stage finds them afresh on every outline, so their places will move with the outline of release 2.0.

====== ================== ==================
island x, um              y, um
====== ================== ==================
0      149.76 to 197.76   196.56 to 257.04
1      509.76 to 557.76   196.56 to 257.04
2      917.76 to 965.76   196.56 to 257.04
3      1373.76 to 1421.76 196.56 to 257.04
4      1858.56 to 1906.56 442.26 to 502.74
5      1882.56 to 1930.56 128.52 to 189.00
6      2310.72 to 2358.72 461.16 to 521.64
7      2367.36 to 2415.36 139.86 to 200.34
====== ================== ==================

(Die coordinates of each island's outline, from the log of the ``spares`` stage of that build.) Islands 0 to 3 lie in the band below the SRAM strip and islands 4 to 7 east of it.

While their enables are tied, the timer carries no clock past the spare gates, so sign-off neither times the spare flops nor counts them among the clock pins. On the final database of that build (``signoff run signoff/vsync.toml --only logic,timing,function --out build/signoff/spares``) the items that the spare cells touch passed without any entry in the sign-off configuration: structure, equivalence, RTL comparison, gate simulation, parasitics, electrical, clocks and constraints. The setup slack of that build missed by 0.013 ns on one tracker path, which no spare cell is on.

A gate whose enable an ECO frees drives the clock pins of its eight flops directly. With every enable freed, the worst of those pins sees a rising transition of 145.7 ps at the typical corner on the extraction of that build, against sign-off's limit of 150 ps, so an ECO should add nothing to a gated clock net of an island. The eight spare gates sit on the free-running ``clk`` tree and toggle at every load. Their share of the power has not been measured, since the power reports were not run on that build.

Views
-----

``make eco1-views`` writes the views below from ECO 1's final database into build/eco/views, by the target that writes those of release 1.1 (``make views FLOW_DIR=build/eco``). The timing views of each corner are written in an OpenROAD session that holds that corner alone, because with several corners loaded the fast model took the slow corner's clock-to-output delays. The abstract and the Liberty models are small text views and are also committed, those of release 1.2 in views/eco1/ and those of release 1.1 in views/, each with a first line that names its generator. ``make views-commit`` refreshes them, and the sign-off run of each release compares every committed copy with the one it builds. The seven copies in views/eco1/ are equal, file by file, to the views of run 22. The abstract is the same file as that of release 1.1, and the Liberty models differ from release 1.1's.

============================ ====================================== =========== ===============
view                         files                                  corners     committed
============================ ====================================== =========== ===============
GDS                          ``vsync.gds``                                      no
abstract                     ``vsync.lef``                                      views/eco1/
Liberty model                ``vsync_slow.lib`` and so on           slow, typ,  views/eco1/
                                                                    fast
Liberty hold model           ``vsync_slow_min.lib`` and so on       slow, typ,  views/eco1/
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

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C for the cells and -55 C for the SRAM's fast model). The SPEF of each corner is the final extraction with its capacitance scaled by 1.12, 1 and 0.88, as sign-off scales it. The project's constraints source the sign-off command's sdc.tcl (/opt/signoff/sdc.tcl) for the mean clock arrival of the port budgets, so an STA session that reads them needs that file. The hand-off constraints below need nothing else. The power reports come from ``make power-reports`` (see "Power"). The checks below were run on the views of run 22, except where another run is named.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make views`` writes one self-contained file for each mode and corner, ``vsync_<mode>_<corner>.sdc`` for the modes ``func`` and ``shift`` at the slow, typical and fast corners (``vsync_func_slow.sdc``, ``vsync_func_typ.sdc``, ``vsync_func_fast.sdc`` and the same three for ``shift``), from the final database (``make handoff-sdc``, scripts/handoff_sdc.tcl). For release 1.2 they are in build/eco/views. Each holds its mode's constraints as sign-off reads them at that corner with the clock tree built, written by OpenSTA's ``write_sdc``. Sign-off times only the slow and fast corners, and the typical files are written in the same way with the typical libraries and the unscaled extraction. They source nothing and hold no procedures, variables or expressions, so any STA session can read them with the final netlist and the corner's libraries and SPEF. Every value is a plain number in ns and pF (``set_units``), and each file keeps its mode's case analysis on ``scan_en`` and ``test_mode``. The port budgets count from the mean clock arrival at the block's registers, so every port delay names with ``-reference_pin`` the register clock pin nearest that mean at the file's corner, the pin that sign-off takes there. It differs between corners, hence one file per corner. Names are given with the block as the top design, so a chip-level session adds the block's instance path. The ``set_driving_cell`` and 15 fF ``set_load`` lines describe the outside of the budgets and give way to the chip's own nets.

``make check-handoff-sdc`` reads each of the six files in standalone OpenSTA with ``source`` disabled, at its corner, with the final netlist and that corner's extraction, and compares the worst setup and hold slack per clock and per port group, and each port's own slack, with an OpenROAD session that reads the project's constraints on the final database. The tolerance is 0.01 ps on register slacks, 0.1 ps (the written digits) on port slacks and none on the number of timed ports. For release 1.2 ``make signoff`` runs it as ``make check-handoff-sdc FLOW_DIR=build/eco HANDOFF_CHECK_DIR=build/eco/handoff_check``. On run 22 every figure of the six files agreed to 0.00 ps. ``make check-handoff-sdc-bad`` shows it failing on a copy with the FFT input delays 0.5 ns later, on a copy without the ``irq`` delays and on a copy that sources the sign-off file (run 18, not retaken).

Abstract
~~~~~~~~

The abstract has the block's outline, every pin of "Pins" and the supply straps of "Supplies and grid". Metal1 to TopMetal1 are obstructed over the whole block, and nothing is drawn on TopMetal2.

Liberty models
~~~~~~~~~~~~~~

Each model is the cell ``vsync`` in functional mode (``scan_en`` and ``test_mode`` low). It has setup and hold arcs from every timed input to ``clk`` or ``cfg_clk``, a clock-to-output arc for every timed output as a table over the output load, and the insertion delay of each clock pin as minimum and maximum clock tree path arcs. Shift mode is not modelled.

Each input's transition is the one that the constraints' driving cell (``sg13g2_buf_2``) gives it with the constraints' 15 fF outside load, applied as an input transition so that no arc contains the driving cell's delay. No load was placed outside the outputs, and the input pin capacitances hold only the block's own wire and cells, because the chip adds its own load and wire. The models carry no derates, so the chip's on-chip variation applies to them as to any cell.

The clock-to-output arcs of a model hold the longest path to each output only. The hold model holds the shortest, with the same setup, hold and clock tree arcs, and must be read as the minimum library beside the model (in OpenSTA, ``read_liberty -max vsync_fast.lib`` and ``read_liberty -min vsync_fast_min.lib``). With the model alone (the model also read as the minimum library), the test top below read the hold of the AXI4-Lite ready outputs up to 0.46 ns too good at the slow corner and 0.20 ns at the fast corner on the views of run 16. That reading was not repeated on run 18, run 20 or run 22.

A pin capacitance lumps the port's wire. Each clock pin drives one buffer beside the pin, so that wire is short, and the models read the clock at the block's pins within 3 ps of the flat timing (see "Checks").

Checks
~~~~~~

``make check-views`` runs three checks on the built views, and ``make check-views-bad`` runs each on spoiled copies, which must fail for the spoiled reason. On run 22 the three checks were run as ``make check-views FLOW_DIR=build/eco``, and ``check-views-bad`` was not retaken.

======================== ================================================================= =====================================================
target                   checks                                                            result
======================== ================================================================= =====================================================
``check-views-lef``      every netlist port is a pin on its plan edge and layer, supply    PASS, 232 signal pins (160 west, 34 south, 38 north),
                         pins only on TopMetal1, what the GDS draws on Metal1 to           70 supply straps
                         TopMetal1 covered by obstructions or pins, nothing on TopMetal2
``check-views-pins``     each LEF pin equals a GDS pin shape of its layer and carries      PASS, 234 pins against 302 pin shapes and 234 labels
                         its label there, and every GDS pin shape and label is a LEF pin
``check-views-top``      the models against flat timing of the same test top               PASS at slow, typical and fast, see below
``check-views-bad``      a pin moved to another edge, a pin renamed, an obstruction on     each spoiled view rejected (run 18, not retaken)
                         TopMetal2, one clock-to-output arc 0.2 ns slower
======================== ================================================================= =====================================================

The test top instances the block with a ``sg13g2_dfrbp_1`` on the chip side of every port except the two clocks and the two test pins, which are held low. Each input is launched through a ``sg13g2_buf_2``, each clock pin is driven by one, and each pin carries 15 fF of outside load. The chip registers are clocked at the mean arrival of the block's own registers (2.19 ns on ``clk`` and 2.43 ns on ``cfg_clk`` at the slow corner, 1.39 ns and 1.51 ns at the typical and 0.93 ns and 1.01 ns at the fast corner), and their clock-to-output (inputs) and setup time (outputs) are set to the port budgets of the constraints, with 0 for hold, so that every slack is measured against the budget. The clocks, their uncertainties and the reset exceptions are those of the constraints, without derates. The same top is timed once with the abstract and the models and once with the final netlist and the corner's SPEF, in which each port's wire joins the top-level net to its chip-side pin, and the worst setup and hold slacks of each port are compared.

====== ================= ================================= ================================= =======
corner slacks compared   worst setup difference            worst hold difference             verdict
====== ================= ================================= ================================= =======
slow   432, at 228 ports -2.5 ps (``s_axil_wdata[6]``)     +2.3 ps (``s_axil_wdata[6]``)     PASS
typ    432, at 228 ports -2.6 ps (``s_axil_wdata[6]``)     +1.6 ps (``s_axil_wdata[6]``)     PASS
fast   432, at 228 ports -1.7 ps (``s_axil_wdata[6]``)     +1.6 ps (``s_axil_wdata[6]``)     PASS
====== ================= ================================= ================================= =======

A positive difference means that the model reads more slack than the flat timing. Every port agrees within 2.6 ps. The tolerance is 25 ps, half the constraints' hold uncertainty of 50 ps. Twenty-four slacks are untimed in both views and are not compared: both slacks of the unread inputs (``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axis_ref_tdata[31:28]``) and of the constant outputs (``s_axil_bresp[0]``, ``s_axil_rresp``), and the hold of both resets, which the constraints exclude.

Shift mode is not checked at the chip level, since the models describe functional mode only.
