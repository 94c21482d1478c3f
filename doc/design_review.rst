Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. The first round gave R1 to R13 and a second round on the plan gave S1 to S4. Each fix below is part of the specification, and each case is covered by the testbench run or the flow run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Interleaved comb of spacing 4 and a delay of 2 samples: the pairs measure 4 times the slope per subcarrier, and a contiguous comb measures drift at its centroid, not at k = 0.
     - serious
     - Spacing and centre registers per transmitter. Pairs count only at the configured spacing, and the ramp is ``phi + (k - c) x tau`` with the slope per subcarrier.
     - bench run ``combs``
   * - R2
     - Power-up contents of the previous buffer reach the drift sums, a mask change reads the wrong symbol, and a zero sum gives a meaningless CORDIC angle.
     - serious
     - Masks of symbols n and n-1, a previous-valid bit per transmitter, the validity table, no output for a symbol never received, and a zero flag that skips the loop.
     - bench runs ``modes`` and ``combs``, gate-level runs from random starts
   * - R3
     - Natural bin order puts negative frequencies in bins 256 to 511, so a fractional delay rotates the upper half by 90 degrees.
     - serious
     - Centred order at the FFT interface.
     - bench run ``combs``
   * - R4
     - 32767 rounded to 12 bits wraps to -2048 and turns the drift term by half a turn.
     - serious
     - Every narrowing rounds first and then saturates.
     - bench run ``combs``
   * - R5
     - A comb change between disable and enable corrects the last symbol with the new comb, and an old map is used next.
     - serious
     - Disable at a symbol boundary with a flush pass that uses the symbol's own map and mask, pending maps discarded, enable aligned on ``tlast``.
     - bench run ``modes``
   * - R6
     - An asynchronous reset clears the slave inside a handshake and leaves the port open while the register file is in reset. A lone configuration reset corrupts a write.
     - serious
     - Both resets synchronised on ``cfg_clk``. ``rst_n`` closes the port before the core reset, requests are ignored during ``cfg_rst_n``, and the minimum lengths count the synchronisers.
     - bench run ``resets``
   * - R7
     - A late, short or long map, or a reset in mid-map, shifts the map-to-symbol pairing for good.
     - serious
     - A map counts only with ``tlast`` on word 511, the loader resynchronises on ``tlast``, the take point is fixed, and a dropped symbol consumes its map.
     - bench run ``maps``
   * - R8
     - A one-cycle event between ``cfg_clk`` edges is never seen, and a strobe is applied twice.
     - serious
     - Events cross as levels held until acknowledged and requests as toggles acted on once. A new event wins over a write-one-to-clear.
     - bench run ``align``
   * - R9
     - The gap schedule contradicts itself on the CORDIC latency.
     - minor
     - The schedule states L and T and the bound ``10 + L + 1 + NUM_TX x T <= 110`` at ``NUM_TX`` of 6.
     - ``FIGURE tracker_cycles`` in every run, ``make sim-gap``
   * - R10
     - A map index of ``NUM_TX`` or more selects no bank.
     - minor
     - Treated as a null, with cause ``BAD_INDEX``.
     - bench run ``combs``
   * - R11
     - Half load is undefined for ``NUM_TX`` other than 4.
     - minor
     - Half load activates ``NUM_TX / 2`` transmitters, rounded down.
     - bench run ``halfload``
   * - R12
     - The map SRAMs cannot be disabled by a flag that they hold.
     - minor
     - Only the quotient buffers follow the validity table. The maps are idle only between symbols.
     - power runs ``idle`` and ``halfload``
   * - R13
     - The outline arithmetic gives 54.6%, not 53%, and scan flops add 3.6 points.
     - minor
     - Core = (cell area with scan flops + SRAM area) / 0.53 at 4:1.
     - floorplan check in CI
   * - S1
     - Enabled before traffic, the loader holds map 1 while symbol 1 is skipped for alignment, so symbol 2 is divided by map 1.
     - serious
     - While disabled or waiting for alignment ``tready`` stays high and each complete map replaces the last. Map n is sent during symbol n-1.
     - bench run ``modes``
   * - S2
     - At spacing 4 a slope angle that passes half a turn per comb step, divided by the spacing first, becomes a quarter-turn error that the tracker follows.
     - serious
     - The innovation is the angle minus the spacing times the predicted slope, wrapped, then multiplied by the inverse spacing. The multiply is counted in T.
     - bench run ``combs``
   * - S3
     - A dropped next symbol (late map, or one that ends at beat 300) loses the good symbol before it or cuts it without ``tlast``.
     - serious
     - Once due, a pass sends all 512 beats at the sequencer's pace. A pass beside a symbol dropped for a late map uses the map that the engine still owns. A symbol that starts during a pass is dropped.
     - bench run ``maps``
   * - S4
     - Comb registers written right after clearing ``ENABLE`` change the comb under the running symbol and its flush.
     - serious
     - ``STATUS.DISABLED`` is set only after the flush, and comb writes at any other time are refused with SLVERR.
     - bench run ``modes``

The budget review could not show a failure of the 60% half-load ratio. It noted that the load-independent share of power (the clock tree up to the fine gates, the map reads and the sequencer) must stay at or below about 20% of full load, and that share is estimated at the first placement. On the routed design the power script read that share as 15.5% (run record 12), yet the half-load ratio came out at 63.4%: once the clock tree is built, the script no longer finds the unit gates behind their buffers, so its share leaves out most of the tree, and the clock tree that toggles at both loads (the trunk ahead of every gate and the branches below the unit gates) took about 5.9 mW at half load (run record 13). The budget in this form did not hold the ratio.
