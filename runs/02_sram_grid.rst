Metal5 straps and the SRAM grid
===============================

The grid was first built, on the floorplan at ``NUM_TX`` of 2, with Metal1 rails, Metal5 straps running east-west over the whole core (1.6 um pairs at a pitch of 75.6 um) and TopMetal1 straps running north-south, with the rails connected to TopMetal1. ``pdngen`` stopped on every Metal5 pair:

::

   [WARNING PDN-0178] Remaining channel (4.8000, 14.9000) - (2575.2000, 34.2400) on Metal1 for nets: VSS, VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

The channels followed the straps. They stayed when the straps were placed between two rails, when they were centred on a rail of their own net, and at a pitch of 50.4 um, although the rails' via stacks (TopVia1 pads 2.2 by 1.26 um) leave 0.46 um to the nearest strap in the first case. Without Metal5 in the core grid the grid was built and connected.

The core grid therefore connects the rails straight to TopMetal1, and Metal5 straps run east-west only over the SRAM strip, in a macro grid. There the SRAMs' VDD! stripes end 38.8 um above the lower edge and VDDARRAY! starts at 45.5 um, so pairs every 12.6 um cross both bands, and each macro is also crossed by five or six TopMetal1 pairs. Metal5 stays a signal layer over the logic.

======================================= ======================
core grid                               result
======================================= ======================
Metal5 straps between rails, 75.6 um    PDN-0179, 9 channels
Metal5 straps on rails, 75.6 um         PDN-0179, 9 channels
Metal5 straps on rails, 50.4 um         PDN-0179, 9 channels
no Metal5 in the core grid              built, both nets connected
======================================= ======================

Static IR drop has not been analysed yet, since it needs the routed design and the power of the workload.
