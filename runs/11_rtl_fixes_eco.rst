RTL fixes from the sign-off reports, SRAM output registers at their pins, and the ECO stage
==========================================================================================

Run records 09 and 10 left four classes of miss on the routed design: setup (-0.115 ns), hold (-0.101 ns), six SRAM pins over their Liberty limits, and scan chains 0 to 4, which did not shift. This run fixed each at its cause and took the design through the whole flow twice.

Causes and fixes
----------------

* Setup, accumulator clear. Sign-off's worst paths ran from ``u_symbol_seq.clear_all`` through the 40-bit sums of ``g_bank[1].u_acc_bank`` (10 endpoints). The clear zeroed the adders' inputs, so it travelled the whole carry chain, and its register sits on the bare clock, 0.7 ns after the gated bank registers. The RTL now selects after the adders (``clear ? add : sum + add``), which is the same function, and the clear reaches only the last mux.
* Setup, rotator output. The next paths (-0.056 ns) ran from ``u_rotator.g_rotate[7].turn[1]``, which fanned out into the swap, the complement and the rounding bias ahead of the constant multiply of the output scaling. The last rotation stage now registers the swapped and complemented values and the sign that the rounding needs, taking the turn of stage 6, where the micro-rotation paths had 1.0 ns to spare. Two flops were added. The bench passes all eight runs bit-exactly.
* Scan chains. The stitching script traced the clock domains from each clock port through every cell, so the ``clk`` trace went through the SRAMs' clock pins, out of their data pins and into the ``cfg_clk`` flops, which were then stitched into a ``clk`` chain and into chain 7 as well. The trace now follows buffers and clock-gate clock pins only, counts a flop only at its clock pin, and stops when a flop is claimed twice or left out. On the stitched placement of the earlier netlist ``make scan-shift`` then passed all eight chains (3,278 of 3,278 flops).
* Timing figures in the flow. The flow's final timing (+0.54 ns in run record 08) had never read the extracted parasitics back, so it timed without wires. Sign-off extracts once with the kit's rules and scales capacitance by 1.12 at the slow corner and 0.88 at the fast one (its corners check notes this). The flow now does the same, from the SPEF, and then read -0.12 ns of setup and -0.10 ns of hold on run 08, as sign-off had (-0.115 and -0.101).
* ECO stage. A new stage (``make eco``) reads the routed database with that extraction, repairs slew and capacitance with 25% and 10% margins, then setup by sizing and hold with a 0.05 ns margin, with the scan enable free, sizes new buffers again, moves only new and resized cells, and routes the touched nets again with antenna repair. In its first form the repair timed new nets with no wire: on the routed design of the new RTL it fixed hold but took setup from +0.21 to -0.08 ns through a new fanout buffer (``sg13g2_buf_1`` into 111 fF). Placement estimates under the extraction fixed that.
* SRAM pins. ``u_map0.u_macro/A_DOUT[9]`` drove 93 fF against 64 fF because its register stood 240 um away, although the specification places each SRAM output register at the SRAM's pins. Global placement now moves the 120 registers that capture SRAM outputs (bits 31:28 of the maps are not read) to the row under their pin before legalisation. The repairs before routing got 25% capacitance and 10% slew margins.

Runs
----

Both runs used the new RTL (commit 0792448 onwards) and 8 threads. ``10`` kept the earlier global placement; ``11`` added the SRAM output registers at their pins and is the design that the committed flow builds.

======================================== ============== ==============
figure                                   run 10         run 11
======================================== ============== ==============
setup, placed (flow), ns                 +0.13          +0.13
setup, global route (flow estimate), ns  -0.43          -0.44
global route overflow                    0              0
setup, routed and extracted, ns          +0.21          -0.21
hold, routed and extracted, ns           -0.11          -0.13
hold buffers added by the ECO            18 (second)    106
setup after the ECO, ns                  +0.21          +0.13
hold after the ECO, ns                   +0.04          +0.05
slew, capacitance, fanout after the ECO  none over      none over
router violations after the ECO          0              0
cell area, um2                           991,476        990,295
======================================== ============== ==============

The slack figures are the flow's, on the kit's extraction scaled as sign-off scales it. Run 11's routed misses came from ``u_qbuf_ctrl.select_3`` through the multiplexer of the two quotient-buffer output registers, which now stand under their own SRAMs 430 um apart, into the first rotator stage. The ECO's sizing repaired them (worst +0.153 ns by its own count, +0.13 ns after routing). Run 11 went on to the final database and GDS (``make final``, 93 s and 14 s) and to the second whole sign-off run (run record 12).

Tool lines (run 11, ECO):

::

   ECO: before repair
   worst slack max -0.21
   worst slack min -0.13
   [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0046] Found 112 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   ECO: 107 cells added, 5 resized or not movable, 218 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   ECO: after repair
   worst slack max 0.13
   worst slack min 0.05
