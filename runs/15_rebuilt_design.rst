Rebuilt design with the new clock structure: whole sign-off
===========================================================

The RTL changes of commit b5b5b43 (clock gates in the SRAM wrappers, the map reader's payload gated on active subcarriers) and the flow changes of commits b5b5b43, 2d5e012 and ffecac2 (clock gates placed at their sinks, the tree without the tree builder's delay chains and balanced with delay cells, cfg_clk balanced to clk alone, registers below a unit gate balanced too) were built with ``make final`` at 8 threads into build/flow (run 16). The reason for the change after the RTL freeze is the power reports of run 11 (run records 12, 13 and 14).

A first build without commit ffecac2 left the rotator's valid and last output registers 0.48 ns before the clk mean (port-register skew over the limit), so the tree stage was run again with that fix and everything after it was rebuilt. Its half-load ratio was 59.9% (35.244 and 21.108 mW).

=================================== ============== ==============
figure                              run 11         run 16
=================================== ============== ==============
setup, slow corner, extracted, ns   +0.131         +0.060
hold, worst corner, extracted, ns   +0.036         +0.022
port-register skew, ns              0.498          0.402
clock latency / skew, ns            3.67 / 0.80    3.59 / 0.80
clock slew, ps                      77             125
IR drop                             0.19%          0.07%
placed cells (logic cells)          47,809         47,962 (42,196)
standard-cell area, um2             671,415        668,987
full load, standard cells, mW       37.338         35.398
half load, standard cells, mW       23.655         21.228
idle, standard cells, mW            5.221          3.363
half / full                         63.4%          59.97%
idle / full                         14.0%          9.5%
=================================== ============== ==============

The sign-off run (``signoff run signoff/vsync.toml -j 8 --record``, 40 minutes) gave ``SIGNOFF PASS vsync: 30 passed``, with the outline goal, the three remaining coverage exclusions (100% lines and branches) and the committed views held by ``[[rebuilt]]``. Power figures are ``make power-reports`` on the final database with its extraction, typical corner.

The half-load ratio meets its limit by 0.03 points only, against the aim of about 57%. The power that still does not follow the load is the clock tree ahead of the gates with its balancing cells (2.3 mW), the branches below the unit gates (1.1 mW), and the map reader, reference loader, quotient-buffer control and sequencer with their branches (about 3 mW), which run for every subcarrier of every symbol at both loads. A further attempt, clock gates on the sequencer's counters and masks clocked on change, gave 60.2% at the tree stage and a setup miss of 0.26 ns at the gate's enable, and was dropped. The port-register skew is 0.402 ns against the aim of 0.40 ns.

Not run on this design: a clean clone's rebuild and comparison (started, not finished when this record was written), the own checks scan shift and four-state on the new final netlist, and the release run. `make gated-share` on it passes (94.45%, 3,098 of 3,280 flops).
