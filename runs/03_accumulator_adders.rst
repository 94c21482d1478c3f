Accumulator adders and the synthesis script
===========================================

The first placements of the complete top at ``NUM_TX`` of 4 missed the placement goal of -0.42 ns, with 93 of the 94 failing endpoints in the accumulator banks:

::

   g_bank[1].u_acc_bank.drift_i[39]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.73    8.19   -0.46 (VIOLATED)
   g_bank[1].u_acc_bank.slope_i[39]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.74    8.12   -0.39 (VIOLATED)

The path starts at ``u_symbol_seq.clear_all``, which reaches all banks through 1.5 ns of buffering, and then passes about thirty alternating ``nand2`` stages, the carry chain of a ripple adder, into bit 39. The RTL is a plain 40-bit addition behind the clear and enable multiplexers. The adders leave the ``synth`` command of Yosys already mapped by its internal ``abc`` pass, and the final ABC mapping then keeps their ripple structure. With ``SYNTH_ARGS = -noabc`` only the final mapping runs, and the adder part of the same path shrinks from about thirty stages to about twenty ``a21oi`` and ``o21ai`` levels (4.3 ns instead of 6.6 ns). The endpoint then meets timing by 0.06 ns.

What remains on this path is the distribution of ``clear_all``: one register in ``u_symbol_seq`` drives the clear multiplexers of all four banks (160 bits each), and its buffer tree takes 3.0 to 3.4 ns at placement. A copy of the clear registered beside each bank would remove most of it.

=============================== ============ ============
figure                          default      ``-noabc``
=============================== ============ ============
logic cells (no buffers, ties)  42,955       46,855
logic area, um2                 585,970      616,324
global placement WNS, ns        -0.57        -0.35
global placement TNS, ns        -21.7        -4.1
placed WNS, ns                  -0.46        -0.01
placed TNS, ns                  -15.7        -0.01
placed cells                    48,000       50,818
=============================== ============ ============

``-noabc`` is now the flow's setting. It costs 5% of logic area, which the outline absorbs because the outline is derived from the synthesised area. Both runs still showed slew violations on the ``test_mode`` net, which record 04 covers, and hold was not repaired (ideal clocks).
