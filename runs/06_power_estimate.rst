Power estimate at the first placement
=====================================

The three power runs of the testbench (``workload``, ``halfload`` and ``idle``) were simulated on the netlist written from the placed database (``NUM_TX`` of 2, ideal clocks, no clock tree), and their activity was read into OpenROAD at the typical corner (1.20 V, 25 C) with the functional constraints. Parasitics were estimated from placement, so every figure below is an estimate. The sign-off figures come later from the routed design with extracted parasitics, and ``make power-estimate POWER_DIR=... POWER_SOURCE_DB=... POWER_SPEF=...`` repeats the same steps on it.

Method
------

The netlist was simulated in Verilator with cell models written by Yosys from the typical Liberty, the project's own model of ``sg13g2_slgcp_1`` and the kit's SRAM model. Each run passed the testbench on this netlist (``BENCH PASS``) from a zero start. The activity comes from a second simulation of each run that is dumped by its own wrapper module over ten symbol periods from the second symbol (10,416 ns to 63,747 ns, cycles 1,250 to 7,650), after reset and configuration. The same window is used for ``idle``. Signals with a leading underscore must be traced (``--trace-underscore``), because most nets and cells of the netlist carry such names. A first dump without it annotated only 26,899 of 143,926 pins, and with the rest propagated the full load came out at 132 mW instead of 22.8 mW. With it, ``read_vcd`` annotated every pin:

::

   Annotated 143926 pin activities.
   vcd         143926
   unannotated     0

Results
-------

Standard-cell power excludes the four SRAM macros, which are listed separately.

==================================== ========== ========== ==========
figure (typical corner, mW)          full load  half load  idle
==================================== ========== ========== ==========
standard cells                       22.796     12.490     0.909
SRAM macros, all four                12.079     9.307      0.156
map SRAMs (``u_map0``, ``u_map1``)   6.218      6.217      0.078
ratio to full load (cells)           1.000      0.548      0.040
limit                                           0.60       0.15
==================================== ========== ========== ==========

Both ratios are met on this estimate.

Load-independent power
----------------------

The power that runs regardless of load was taken from the full-load run and split as follows.

================================================================= ======
part at full load                                                 mW
================================================================= ======
root clock nets ``clk`` and ``cfg_clk``                           0.111
unit gates (``u_front_gate``, ``u_back_gate``, ``u_gap_gate``)    0.053
fine gates, clock side (internal and leakage)                     0.187
sequencer (``u_symbol_seq``, ``u_map_reader``, no clock gates)    1.089
map SRAM reads                                                    6.218
total                                                             7.657
================================================================= ======

Against full load with the macros (34.876 mW) this is 22.0%, above the budget of about 20%. The map SRAM reads are 81% of it. Without the map reads the standard-cell part is 1.439 mW, or 6.3% of the standard-cell full load. The macro power comes from the typical Liberty of the SRAM alone and should be taken as an estimate of the read energy. The map is read for every subcarrier whether or not a transmitter is active, which is why half load draws the same 6.2 mW there.

Two of the clock figures were found by query. A unit gate is a clock gate whose output clocks other clock gates, and the root nets have no driving cell before the clock tree, so their switching power is charged from the net capacitance at the clock frequency. The 182 flops clocked straight from ``clk`` or ``cfg_clk`` draw 0.847 mW at full load and are not added to the share, except for those inside the sequencer.

Check on a bad input
--------------------

``make power-estimate-bad`` gives the idle run the activity of full load, and the check must reject it:

::

   power: idle/full 1.000 (limit 0.15), half/full 0.548 (limit 0.60)
   power: FAIL idle/full above 0.15
   power-estimate-bad: rejected, as it must be

What rests on estimates and what was not checked
------------------------------------------------

* Wire parasitics are estimated from placement, and the clocks are ideal. The clock tree is not built yet, so its buffers, which will add to the load-independent power, are missing.
* The SRAM power is the typical Liberty model's.
* The queries for the load-independent parts assume a database without a clock tree. After the tree is built, a unit gate drives clock buffers and no longer clock gates, and the flops leave the root nets, so that part of the script must trace through the tree before it is used on the routed design. The ratios need no change.
* The gate-level simulation ran from a zero start only. From a random start (``+verilator+rand+reset+2``) the ``workload`` run failed in reset (configuration ports ready during reset), which was not investigated here. The sign-off gate-level check covers random starts with its own models.
* The fast and slow corners were not analysed for power.
* The load-independent share is held to its budget in this record and is only flagged by the script, because it is a planning figure and not a limit of the specification.
