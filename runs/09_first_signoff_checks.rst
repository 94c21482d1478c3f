First sign-off checks on the routed design
==========================================

The routed database of run 08 (``build/flow/final/vsync.odb``, its netlist and GDS) was judged by the sign-off command in two partial runs, one for the timing group and one for the layout group with size and structure. The decks (DRC, LVS), gate-level simulation, equivalence, crossings, power and IR drop were not run, so this is no sign-off run.

::

   signoff run signoff/vsync.toml -j 5 --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/timing
   signoff run signoff/vsync.toml -j 4 --only placement,macros,grid,routing,antenna,size,structure --out build/signoff/layout

Placement, macros, grid, routing, antenna, size, corners, parasitics, clocks, constrained and exceptions passed on their own items. They are reported as FAIL in the runs above only because the pending list still held rows for them, which have since been removed. Structure failed on three constant outputs and eight unread inputs, all of them by design (bit 0 of the AXI4-Lite responses, the two low address bits and bits 31:28 of the map word), which are now listed under ``[[allow]]`` with their reasons. A rerun of structure then passed all 7 items.

Slack missed at every corner:

::

   fail setup/func/slow_1p08V_125C: -0.11547 ns (at least 0), u_symbol_seq.clear_all$_DFF_PN0_/Q to g_bank[1].u_acc_bank.slope_q[35]$_DFF_PN0_/D; 10 of 6813 endpoints miss, by 0.5612 ns in all
   fail hold/func/fast_1p32V_m40C: -0.10118 ns (at least 0), u_tracker.g_state[0].u_state.phi[21]$_DFF_PN0_/Q to u_ref_loader.event_map_error$_DFF_PN0_/SCD; 12 of 6809 endpoints miss, by 0.3058 ns in all

The setup paths are the accumulator clear of run record 03, whose launching register is on the ungated clock and arrives 0.7 ns after the gated bank registers that capture it. The hold misses are scan inputs and SRAM address pins that the flow's repair did not see, because it times with one set of extraction rules at both corners. Electrical found six SRAM pins over their Liberty limits, the worst ``u_map0.u_macro/A_DOUT[9]`` at 93 fF against 64 fF. Its pin register is not placed at the SRAM pins, as the specification asks.

The sdc check failed on the scan ports in the functional mode, which had no ``[[timing.port]]`` entry once the chains were stitched. The early run on the unstitched placement could not see this. An entry with the FFT port's budget was added.

=============================== ===============
figure                          routed design
=============================== ===============
placed cells                    46,741
logic cells (synthesis)         41,131
cell area, um2                  662,842
utilisation                     58.1%
wire length, um                 1,620,859
vias                            289,359
router violations               0
setup slack (slow), ns          -0.115
hold slack (fast), ns           -0.101
clock latency, ns               3.85
clock skew, ns                  0.71
port-register skew, ns          0.37
clock slew (typical), ps        113
=============================== ===============

The next fixes are a registered copy of the accumulator clear beside each bank, pin registers placed at the SRAM pins, hold repair on the extracted parasitics of both corners, and the scan chains 0 to 4, which do not shift in the project's scan simulation of the final netlist.
