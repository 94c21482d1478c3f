CI flow through global placement
================================

``make ci-flow`` synthesises the design, builds the floorplan and the grid, places it globally, and then runs the project's own checks on ``build/flow/pnr/global_place.odb``: ``flow/scripts/ci_checks.tcl`` (unconstrained endpoints, constraints that match nothing, macro legality, supplies), ``scripts/check_floorplan.tcl`` and ``signoff run signoff/vsync.toml --early``. It was run twice with 8 threads, first at ``NUM_TX`` of 4 and then at 2, once the specification had set it.

The first run, from an empty ``build/flow``, failed the floorplan check on the keep-outs:

::

   u_map0.u_macro_42 inside the keep-out of u_map0
   u_qbuf1.u_macro_285 inside the keep-out of u_qbuf1
   FAIL keepouts: 9.60 um beside and 7.56 um below every macro

These are tie cells of the SRAMs' constant inputs and a few rotator flops. Global placement leaves cells off the rows, partly over the cut rows around the macros. The stage now legalises its result with ``detailed_placement`` before it is saved, so that every check after it sees cells on rows.

In the second run, at ``NUM_TX`` of 2, the project's checks passed, and the early sign-off run failed in shift mode only:

::

   CHECK PASS unconstrained_endpoints: 0 unconstrained, 6556 unconnected scan pins left for stitching
   CHECK PASS macro_placement: 4 macros
   CHECK PASS supplies: supply pins and grid of VDD and VSS
   check_floorplan: all 7 checks passed on build/flow/pnr/global_place.odb
   FAIL  sdc          19 of 21 items passed, 38 s
           fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 3] ns as written ...)
           fail output_delay/shift: ... no [[timing.port]] gives output_ns (the SDC has [0, 3] ns as written ...)

The specification's port budgets apply to the functional mode, and the shift constraints repeat them. The sign-off configuration needs port entries for the shift mode before this item can pass, so ``ci-flow`` fails until then.

=================== =============== ===============
step                first run (s)   second run (s)
=================== =============== ===============
synth               122             112
floorplan, grid     11              8
global placement    353             264
own checks          about 40        about 30
early sign-off      not reached     about 40
total               515             439
=================== =============== ===============

The scan inputs of the flops (SCD, SCE) have no driver until the chains are stitched. They are counted apart from the unconstrained endpoints, and the early run allows them too.

The floorplan check was also run on a copy of the same database with ``u_qbuf1`` mirrored to MX and ``irq`` moved to the east edge (``make check-floorplan-bad``), and it failed as it must:

::

   u_qbuf1 has orientation MX
   FAIL sram_strip: 4 macros, strip ends at 1700.16 um
   irq on the east edge at (2579.75, 325.08)
   FAIL pin_sides: west 159, east 1, north 38, south 34
   check_floorplan: 2 of 7 checks failed on build/flow/pnr/spoiled.odb
