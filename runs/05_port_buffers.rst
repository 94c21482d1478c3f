Test pins and port buffers at placement
=======================================

The first placements of the complete top met setup but left 112 slew violations, all on the net of ``test_mode``, which drives the test enable of every clock gate and the bypass of both reset synchronisers:

::

   g_bank[1].u_acc_bank.u_slope_gate.u_cell/SCE    2.51    5.22   -2.71 (VIOLATED)

The functional constraints hold ``test_mode`` and ``scan_en`` at 0, and ``repair_design`` leaves nets under case analysis alone. The net was also driven straight from its port, and ``repair_design`` buffers no net that a port drives. The placement stage now lifts the case analysis on the two test pins, runs ``buffer_ports`` and ``repair_design``, and then sets the case analysis again before ``repair_timing``, so that timing is repaired in the functional mode. A first attempt read the constraints without the case analysis for the whole stage. It gave ``repair_timing`` the reset bypass as a path, from ``rst_n`` through the synchroniser's multiplexer to ``s_axil_arready``, at -4.73 ns against the 4 ns bound, so that attempt was stopped.

With the fix, ``buffer_ports`` added 124 input and 78 output buffers, and ``repair_design`` mended 42 nets. The report of slew, capacitance and fanout violations is empty at both corners.

=================================== ================ ================
figure at placement                 before (03c)     after (05)
=================================== ================ ================
``NUM_TX``                          4                2
WNS slow, ns                        -0.01            -0.17
TNS slow, ns                        -0.01            -0.19
slew violations                     114              0
placed cells                        50,818           44,320
utilisation (cells and SRAMs)       56%              55%
=================================== ================ ================

The worst path at ``NUM_TX`` of 2 lies in the last rotator stage, from ``u_rotator.g_rotate[7].turn[0]`` through the gain product and the saturation to ``u_rotator.m_axis_corr_tdata[0]``. Its last two gates (``o21ai_1`` and ``nand3_1``) drive 42 to 44 fF and take 1.4 ns. Hold (-0.50 ns at the fast corner with ideal clocks) is left to the clock tree stage, and no global or detailed routing was run.
