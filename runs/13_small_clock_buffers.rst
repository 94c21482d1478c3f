Clock tree of smaller buffers, for the half-load ratio: rejected
=================================================================

Run record 12 found every clock buffer of run 11 to be an ``sg13g2_buf_16`` and the clock network at 13.7 mW of 37.3 mW of standard-cell power at full load, 10.8 mW at half load. This run tested whether smaller clock buffers lower the load-independent part enough to bring the half-load ratio under 60%.

Change, tried on the placed and stitched design of run 11 (stages from scan on, 8 threads):

::

   clock_tree_synthesis ... -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
     -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8}

Effects, against run 11 at the same stages:

================================ ============ ============
figure                           run 11       run 13
================================ ============ ============
hold before repair at CTS, ns    -0.86        -1.11
hold buffers at CTS              394          506
setup, global route (est.), ns   -0.44        -0.56
setup, routed, extracted, ns     -0.21        -0.17
hold, routed, extracted, ns      -0.13        -0.16
full load, standard cells, mW    37.338       36.673
half load, standard cells, mW    23.655       23.426
idle, standard cells, mW         5.221        5.572
clock network, full / half, mW   13.7 / 10.8  13.0 / 10.5
idle / full                      14.0%        15.2%
half / full                      63.4%        63.9%
================================ ============ ============

The run 13 power figures are ``make power-estimate`` on its routed database before the ECO, with the extraction of the ECO stage (``eco_before.spef``), so they leave out the ECO's hold buffers. The clock network's internal power fell by only 0.6 mW: the buffers' size is not what costs, but the number of buffers that toggle ahead of the gates and below the unit gates. Idle rose past its 15% and half load did not move, so the change was dropped, and the flow keeps the tree of run 11.

The ECO of this run also stopped once, in the ``repair_design`` after hold repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_096200_/Y' and net '_011564_' at grid (1918800, 543600): found route to 1 pins, expected 2

It did not occur on runs 10 and 11; the flow's ECO script is unchanged, and the error is listed here as a weakness of that step.

What remains for the half-load ratio is structural: 3.1 mW would have to leave the part of the clock network that toggles at half and full load alike, which is more than the 4.25 mW trunk ahead of every gate could give. The registers that still clock at half load (the map reader, the quotient-buffer control, the sequencer and the flops that only a unit gate stops) need finer gating, which is an RTL change with this report as its reason.

Where the load-independent clock power sits (run 11)
----------------------------------------------------

A second trace of the final database of run 11 (typical corner, the same activity files as ``make power-estimate``), which counts the clock gates between each cell and the clock port and charges each buffer to the gate above it, gives the part that does not follow the load:

============================================================ ====== ======= =======
cells                                                        count  full    half
============================================================ ====== ======= =======
clock buffers ahead of every gate                            191    4.25    4.25
buffers below ``u_back_gate`` and ``u_front_gate`` only      70     1.60    1.60
buffers below the map reader's, quotient-buffer control's    ~140   1.0     0.9
and reference loader's gates
flops of the map reader, quotient-buffer control and         ~430   1.7     1.6
reference loader, and the sequencer's ungated flops
============================================================ ====== ======= =======

(mW.) The flops of the rotator, correlator, input stage and accumulator banks sit behind a second gate and follow the load (7.6 mW at full load, 3.9 mW at half). To reach 60%, about 3.1 mW has to leave the part that is alike at both loads. The clock buffers ahead of every gate are the largest part: the tree builder reaches 90 gates and 140 ungated flops spread over the 2.6 mm core from the root. Gates placed near their unit gate and near the root, so that the always-running tree is short and the long branches run only while enabled, and finer enables for the map reader and quotient-buffer control, are the changes that these figures point to. Neither was tried in this run.

Judging clock-tree ideas at the tree stage
------------------------------------------

``make power-estimate`` on the clock-tree database of run 11 (``build/flow/pnr/cts.odb``, placement estimates in place of extraction) gave nearly the routed ratios, so later ideas can be judged there, in about 15 minutes, without routing:

================================ =============== ============ ======================
figure                           run 11, routed  run 11, CTS  CTS, buffers 200 um
================================ =============== ============ ======================
full load, standard cells, mW    37.338          36.196       34.926
half load, standard cells, mW    23.655          22.663       21.758
idle, standard cells, mW         5.221           4.805        4.434
idle / full                      14.0%           13.3%        12.7%
half / full                      63.4%           62.6%        62.3%
================================ =============== ============ ======================

The last column is the same tree with ``-distance_between_buffers 200`` in place of 100 (setup +0.07 ns and hold 0.00 ns after the stage's repairs). It saves 1.3 mW at full load but moves the ratio by only 0.3 points, so buffer spacing is not the lever either; it was not taken into the flow.
