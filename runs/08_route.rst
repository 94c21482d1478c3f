Global and detailed routing
===========================

Global routing uses Metal2 to Metal5 with the same layer adjustments as global placement (0.65 on Metal2, 0.5 on Metal3 and 0.15 above). The first global route had no overflow, at 22% of the routing resources, but the estimate on its routes read setup at -0.99 ns (TNS -76 ns) where the clock tree stage had left -0.14 ns:

::

   Startpoint: u_symbol_seq.clear_all$_DFF_PN0_
   Endpoint: g_bank[1].u_acc_bank.slope_q[39]$_DFF_PN0_
                            3.643    3.643   clock network delay (propagated)
   ...
                            2.938   11.271   clock network delay (propagated)
                                    -0.992   slack (VIOLATED)

The path runs from the accumulator clear through the full carry chain of the 40-bit sum, about 30 gates, and the launching flop, which is not gated, is clocked 0.7 ns after the gated accumulator register. The detailed router would not have started on that run in any case, because ``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509), so the stage now relies on ``set_routing_layers``.

The global route stage now repairs timing on the routes before the antenna repair, with sizing, pin swaps and cloning only (as in placement), hold repair with a margin of 0.05 ns, and an incremental reroute of the moved cells. The scan enable is left free for this repair, so that the shift paths get hold repair as well. The repair resized 305 cells and added 82 hold buffers. Antenna repair then inserted 21 jumpers and 7 diodes, and ``check_antennas`` found nothing.

================================= ================ ================
figure at global route            without repair   with repair
================================= ================ ================
overflow                          0                0
wire length, m                    2.30             2.30
WNS slow, ns                      -0.99            -0.76
TNS slow, ns                      -76.0            -27.3
worst hold, ns                    -0.32            -0.05
slew, capacitance, fanout         clean            clean
antenna violations after repair   0                0
stage time                        337 s            541 s
================================= ================ ================

Detailed routing took 16.9 minutes on 8 threads and converged from 7,824 violations after the first pass to none after the fifth. It left 1.62 m of wire (Metal2 0.48 m, Metal3 0.69 m, Metal4 0.17 m, Metal5 0.27 m) and 289,362 vias. ``check_antennas`` then found two nets, which got a diode each and a second detailed route.

The second detailed route took 4.1 minutes and ended with no violations, and ``check_antennas`` was then clean. The final stage placed 72,382 fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap), wrote the database, DEF and netlist, and the GDS was merged with the cells' and the SRAM's layouts by KLayout in 11 s. The stages from synthesis to GDS took 48 minutes in all (global placement 3.2, clock tree 3.0, global route 9.0 and detailed route 27.9).

================================= ================ ================
figure                            global route     routed, extracted
================================= ================ ================
WNS slow, ns                      -0.76            +0.54
TNS slow, ns                      -27.3            0.00
worst hold, fast, ns              +0.34            +0.00
worst hold, slow, ns              -0.05            -0.42
router violations                                  0
antenna violations                0                0
cell area without SRAMs, um2      662,831          662,842
cells without fill                                 46,745
================================= ================ ================

These figures come from ``extract_parasitics`` with the platform's single set of extraction rules, used at both corners, and not from the sign-off run. With them, hold misses at the slow corner:

::

   u_ref_loader.event_map_error$_DFF_PN0_/SCD     2.691    2.276   -0.415 (VIOLATED)
   u_qbuf1.u_macro/A_ADDR[4]                      3.667    3.311   -0.355 (VIOLATED)
   u_map0.u_macro/A_ADDR[1]                       3.554    3.214   -0.339 (VIOLATED)

The SRAMs are clocked later than the flops (their clock pins at about 3.85 ns against a mean of 3.27 ns at the slow corner on the global routes), and the hold repair on estimated parasitics did not cover the extracted skew. The slow-corner hold misses were not repaired in this run. Sign-off, the DRC and LVS decks and the port-register skew check were not run on this database. On the global routes the registers on the ``clk`` port paths arrived up to 0.49 ns after the mean at the slow corner (``u_qbuf_ctrl.drift_1``), and those on the ``s_axil_`` paths up to 0.24 ns after the mean of ``cfg_clk``.
