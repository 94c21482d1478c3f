Vernonia-SYNC integration notes
===============================

The block is delivered as one flat hard macro for the node's baseband chip. It sits between the FFT engine on its south side and the range-Doppler processor on its north side, with the demodulator and the configuration bus reaching it from the west.

Views
-----

The chip integrator receives the GDS, the LEF abstract, a Liberty view for each corner, the final netlist with its constraints (constraints/func.sdc and constraints/shift.sdc, which source constraints/common.sdc), the SPEF of each corner and the three power reports (full load, half load and idle). The views are written from the routed database, each Liberty view in an OpenROAD session with that corner alone, so that the fast view does not take the slow corner's clock-to-output delays. ``make views`` writes them into build/flow/views: the abstract LEF (``vsync.lef``, 2,610.24 x 657.72 um), ``vsync_slow.lib``, ``vsync_typ.lib`` and ``vsync_fast.lib`` with the SPEF of each corner (capacitance scaled 1.12, 1 and 0.88 as sign-off scales it), the netlist, the GDS and the constraints. The Liberty models take the inputs' transition as zero in place of the constraints' driving cell, so that no arc includes a driver's delay. They come from the design of run record 12, which misses the half-load power target; they will be written again once that is met.

Clocks
------

``clk`` (120 MHz) and ``cfg_clk`` (60 MHz) must come from one source, with ``cfg_clk`` rising at every second rising edge of ``clk`` at the block's pins. The constraints time all paths between them as synchronous and allow 100 ps of skew between the two pins as inter-clock uncertainty, so the chip's clock tree must deliver the two pins within that skew. Both clocks must run whenever either reset is asserted, for at least the minimum reset lengths of the interface specification.

The block's port budgets are set against the mean arrival of its own port registers. The chip's clock tree therefore sees the block's clock pins as ordinary sinks whose insertion delay is given in the timing views.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronised inside the block on ``cfg_clk``. They may be driven straight from the chip's reset controller. The constraints bound their paths to the synchronisers with a maximum delay and no hold check.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run north to south across the whole block. The chip grid must connect them from TopMetal2, which the block leaves free. The static IR drop limit of 3% per rail applies to the whole supply path, so the drop allowed inside the block is 3% less whatever the chip grid drops up to the block's pins. The block's own drop, fed from its TopMetal1 pins, is reported in the sign-off run.

Test
----

``scan_en`` and ``test_mode`` are tied low in functional use. In shift mode both are high, every clock gate is open, the reset synchronisers are bypassed and both clocks run at 25 MHz. Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``cfg_clk``, so no chain mixes clocks.

Pins
----

============================== =========================================
edge                           pins
============================== =========================================
west                           ``s_axis_ref_*``, ``s_axil_*``, ``irq``, clocks, resets, test pins
south, under the map SRAMs     ``s_axis_fft_*``
north, east of the SRAM strip  ``m_axis_corr_*``
============================== =========================================
