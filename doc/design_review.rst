Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. The first round gave R1 to R13 and a second round on the plan gave S1 to S4. The change of the clock gating and clock structure after the RTL freeze (specification, "Power and clock gating") was reviewed the same way against the requirements and the changed plan, and gave G1 to G8. The rebuilt clock tree of release 1.1 (specification, "Clock structure") was reviewed once more in the same way and gave C1 to C13. The lock detection of ECO 1 (specification, "Lock detection") was reviewed once against the requirements and the changed specification alone, and gave L1 to L12. L13 was found when the bound of the gap clock was written into the specification. The area-recovered derivative of release 2.0 (specification, "Size and floorplan") was reviewed once against the requirements and the changed specification and interface alone, and gave D1 to D9. D1 to D4 needed no change of the RTL. Their rules are now stated in the interface, and each has a run of its own. The saturation count of ECO 2 (specification, "Saturation count") was reviewed once against the requirements and the changed specification and interface alone, and gave E1 to E10. Each fix below is part of the specification, and each case is covered by the testbench run or the flow run named in the last column.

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
   * - G1
     - The plan says that a delay chain feeds one ``sg13g2_buf_4`` driving the register group, but a group has up to 80 flops, ten times the fanout limit of 8.
     - serious as written
     - The chain and its buffer take over the loads of the group's gate output, which after the tree stage are the roots of the group's own leaf tree, so no buffer drives more than 8 sinks. The specification now says so.
     - sign-off electrical check (fanout on clock nets) in run record 15
   * - G2
     - A null entry whose index field names an active transmitter, or an illegal index, could set the write or pass flag and load a payload.
     - serious as written
     - Both flags come from the one-hot transmitter decode, which is zero for a null or illegal entry (``entry_tx`` is cleared by the null flag, which includes the illegal index). The specification's description now states it.
     - bench run ``combs`` (nulls and illegal indices), four-state run after reset
   * - G3
     - One decoded entry serves both the incoming symbol and the pass of the symbol before it, so a comb change between symbols would tag the pass with the new comb.
     - none
     - No change: a comb changes only while the engine is disabled (specification, "Maps", and "Enable and disable"), which the plan already relied on before this change.
     - bench run ``modes``
   * - G4
     - A mask write that lands after entries 0 to 3 were decoded would split a symbol's mask.
     - none
     - No change: the mask of a symbol is taken at its map take, before the pre-read of entries 0 to 3, and a write within 4 cycles of the take acts on that symbol or the next (specification, "Symbol validity"). The payload gate uses the same flags that the consumers used before.
     - bench runs ``halfload``, ``modes`` and ``align``
   * - G5
     - The edges of the unit-gate windows are not stated: beat 0 after idle and the first edge after a unit gate reopens with a stale fine enable.
     - minor
     - No change to the RTL: the unit-gate enables and their drain counts are unchanged by this change. The case is exercised at every symbol start after a pause.
     - bench runs ``workload``, ``maps`` and ``resets``
   * - G6
     - Delay steps of 0.65 ns are coarser than the 0.2 ns window, late branches are never corrected, and the balancing is judged at the slow corner only, so a fast-corner skew between a chain and a wired branch reaches hold and the port-register skew.
     - serious
     - The chain length is rounded to the nearest step and capped so that no group becomes later than the latest register before balancing. The SRAM clocks are left out of the balancing and stay early, which favours the 6.4 ns read. Hold at every corner is repaired after the tree and after routing, and the port-register skew is measured by the sign-off clocks check at every corner.
     - sign-off clocks and slack checks in run record 15
   * - G7
     - The plan's power arithmetic cannot show either ratio: no full-load figure, the gap logic runs for inactive transmitters, and the map reader is listed as load-independent although its payload now follows the load.
     - minor
     - The figures are given by the power reports by unit and by gate level (run records 14 and 15). The tracker and CORDIC take about 0.2 mW at full load, so gating them by transmitter was not done.
     - ``make power-reports`` in run records 14 and 15
   * - G8
     - Stale figures: eight chains for about 4,000 flops date from ``NUM_TX`` of 4, and the floorplan's cell area differs from the frozen RTL's.
     - minor
     - The specification gives 3,280 flops before this change, and the outline stays as frozen.
     - specification text

   * - C1
     - The rebuilt levels have no repeaters: the buffer at the ``clk`` pin drives group buffers up to about 2.4 mm away, about 0.5 to 0.6 pF on one buffer, with an estimated far-end transition of 0.5 ns and 0.24 ns between its nearest and farthest loads. No electromigration check of the clock nets is stated.
     - medium
     - No repeaters. Each rebuilt buffer is sized for its routed load estimate, the skew between the near and far loads of a net is taken up by the balancing, and the transition at every pin is held to the Liberty limits by the sign-off check. Electromigration of the clock nets is not checked by the sign-off command or by the project, and stays a listed weakness.
     - sign-off electrical and clocks checks in run record 18
   * - C2
     - The balancing rounds to 0.65 ns steps, so groups 0.2 to 0.32 ns early get no cell and a group 0.33 ns early ends 0.43 ns late, and the buffer after a chain is never resized.
     - medium
     - No change to the rule: the residual spread is what hold repair and the port-register skew check see, and both are checked at every corner. The text now says earliness and gives the rounding.
     - sign-off clocks and slack checks in run record 18
   * - C3
     - From the rounding alone, port-register groups can sit 0.50 ns from the mean, at the limit.
     - medium
     - No separate target. The sign-off clocks check measures the port-register skew at every corner on the routed design.
     - sign-off clocks check in run record 18
   * - C4
     - Neighbouring groups 0.75 ns apart fail hold between them, in both modes, with a clock-to-Q of 0.35 ns.
     - medium
     - Hold is repaired after the tree with the scan enable free, so shift paths are repaired too, and again on the extracted routes. Sign-off times hold in both modes at every corner.
     - sign-off slack check in run record 18
   * - C5
     - A chain after a fine gate moves the gate's clock pin ahead of its registers and shortens the setup budget of its enable path by the chain's delay.
     - medium
     - No change: the enable paths are timed as clock-gating checks by sign-off at the slow corner, and the gate is placed at its sinks.
     - sign-off slack check in run record 18
   * - C6
     - The SRAM clocks stay early, so the SRAMs' address, data and enable inputs lose the margin that the read gains.
     - medium
     - No change: the SRAM input paths are timed by sign-off like every other path.
     - sign-off slack check in run record 18
   * - C7
     - The alignment of ``cfg_clk`` to ``clk`` is undefined: which mean, which cell, what step, which corner.
     - medium
     - The text now gives it: ``sg13g2_buf_2`` cells of about 0.1 ns at the ``cfg_clk`` pin, until the mean arrival of the ``cfg_clk`` registers agrees with the mean arrival of the ``clk`` registers at the slow corner to about one step. The constraints add 0.35 ns (setup) and 0.15 ns (hold) of uncertainty between the clocks.
     - sign-off slack check in run record 18
   * - C8
     - One chain for each cluster of ungated registers runs at every load: about 15 uW a cluster, 0.6 mW for 41 clusters.
     - medium
     - Chains are shared: where every register below a buffer of the rebuilt levels is early, the shortest chain sits once ahead of that buffer.
     - tree-stage runs x7 and x8 in run record 17
   * - C9
     - Halving until a group has at most 8 sinks leaves groups of 4 to 8, 32 first-level buffers for 150 sinks where 19 would do.
     - low
     - The cut is by whole groups of 8, so all groups but one are full (150 sinks give 19 groups). The text now says so.
     - specification text, run record 17
   * - C10
     - The place of a chain is undefined for a single register driven straight from a rebuilt level.
     - low
     - The text now places it ahead of the buffer that drives the register, on that register's own branch.
     - specification text
   * - C11
     - The sizing text gives no size for a leaf above 120 fF, says wrongly that no trunk stage gets slower, and sizes by loads before routing.
     - low
     - The text now names ``sg13g2_buf_16`` above 120 fF and gives the stage delay of ``sg13g2_buf_8``. Loads after routing are held to the Liberty limits by sign-off.
     - sign-off electrical check in run record 18
   * - C12
     - In shift mode every clock gate is open, the SRAM wrapper gates too, so the SRAMs are written from shifting flops.
     - low
     - No change, and unchanged from release 1.0: the SRAM contents are undefined after shifting, which the integration notes state.
     - integration notes, "Test mode and scan"
   * - C13
     - The balancing is sized at the slow corner only, and no fast-corner skew check follows it.
     - low
     - Sign-off times hold and the port-register skew at the fast corner too, and the integration notes give the insertion delay and spread of each corner.
     - sign-off slack and clocks checks in run record 18
   * - L1
     - A ``LOCK_LIMIT`` or ``LOCK_CTRL`` write held during an update meets a core reset, which must assert by e5, or a configuration reset.
     - high
     - The specification states that the held write meets a reset as a held gain write does: the closing of the port for a core reset releases it and it is performed before the ``clk`` domain's reset. A configuration reset performs it completely when the update is done, the rule for a write whose request has reached the register file. The register file copies a held write's address, data and strobes when it first holds it and performs the write from that copy, acknowledging it only while its own request is still raised, and a later request waits behind it.
     - bench run ``lock_resets``: each register held, with the core reset alone and both resets together at their minimum lengths placed in every ``cfg_clk`` cycle from the write's handshake to gap cycle 112, so the sweep covers the hold for any L and T that meet the gap schedule. It rejects a register file whose closing port does not release the write (``make sim-lock-resets-bad``). Run ``lock_cfg_resets`` places the configuration reset alone from 4 to 112 cycles after the handshake and passes at every place (``make sim-lock-cfg-resets``, outside the sign-off bench). It rejects a register file that discards the copy at a configuration reset, with the write lost at every place from 4 to 38 (``make sim-lock-cfg-resets-bad``). Held gain writes take the same copy and stall condition and are placed against both resets by the runs of D6. Places 0 and 2 are not run, since the model's two timing bounds disagree there on whether the request has reached the register file.
   * - L2
     - ``ACTIVE(t)`` cleared after t's slot and set again before ``SYMBOL`` commits a pass judged on states that the activation has cleared.
     - high
     - A clear or hold of t from the start of its slot to the ``SYMBOL`` cycle cancels t's update, and a pass adds one to the run count held in the ``SYMBOL`` cycle. The RTL keeps a cancel flag for the slot and clears the pending pass.
     - property ``lock-cancel`` (``make properties``), proved on the tracker at ``NUM_TX`` of 2 and 6: a cleared ``ACTIVE`` bit, an activation, an enable or a disable in any cycle from the first cycle of t's slot to the ``SYMBOL`` cycle leaves ``LOCKED(t)`` at 0 and the run count at 0. The window is taken from the tracker's own slot signals, so it follows any change of L and T. The tracker's inputs are held to the sequencer's and register file's rules by assumptions. It rejects a copy whose cancel flag is stuck at 0 (``make properties-bad``). The bench does not place the race, because the model takes the whole update in the ``SYMBOL`` cycle.
   * - L3
     - The cycle in which a held ``LOCK_CTRL`` write acts, and so the ``COUNT`` that forms ``LOCK_STATUS`` in the ``SYMBOL`` cycle, is not given.
     - medium
     - The held write acts after the ``SYMBOL`` cycle. The symbol is judged and its ``LOCK_STATUS`` formed with the old values, and the write then changes ``LOCKED`` like a write outside an update.
     - bench run ``lock_events`` (writes held during an update, chosen so that the result does not depend on the cycle)
   * - L4
     - The cycle in which a register write takes effect, and so the cycle of a ``LOCK`` event from a ``CTRL`` or ``LOCK_CTRL`` write, is not given.
     - medium
     - Any write that is not held is in the register from cycle H + 4, and ``LOCKED`` follows it in that cycle.
     - bench runs ``lock`` and ``lock_events``, which read the result at least 40 cycles later
   * - L5
     - The gap schedule, the size and the gating of the new registers are not stated.
     - medium
     - Lock detection adds no cycle to the gap schedule. The size, gating and scan of the added registers are given in run record 20.
     - every bench run (tracker figure 44, 83 at ``NUM_TX`` 6), ``make gated-share`` and ``make scan-shift`` in run record 20
   * - L6
     - The verification plan has no lock cases.
     - medium
     - Runs ``lock``, ``lock_modes`` and ``lock_events`` were added, and each check is shown failing on vectors from a spoiled model (``make sim-bad``).
     - bench runs ``lock``, ``lock_modes``, ``lock_events``
   * - L7
     - ``LOCK`` can be set with no net change, and the software's own writes raise it, so a handler that reads and then clears can miss a change.
     - low
     - The specification gives the service order: clear ``LOCK``, then read ``LOCK_STATUS`` and compare with the software's copy.
     - specification text
   * - L8
     - It is not said that the run counts go on while ``COUNT`` is 0 or that a ``LOCK_LIMIT`` write leaves them.
     - low
     - Both are stated, and the list of clearing causes is stated to be complete.
     - bench run ``lock`` (``COUNT`` written from 0 after passing updates)
   * - L9
     - A gap of more than 640 cycles, which also clears previous-valid, is not named, nor is ``LOCKED`` during a stopped stream.
     - low
     - Both are stated.
     - bench run ``modes`` (a pause longer than a symbol period, now with ``LOCK_STATUS`` read after every symbol)
   * - L10
     - The event table of the specification has no ``LOCK`` row, the limit fields have no names and the timing limit's unit is unclear.
     - low
     - The ``LOCK`` row was added, the fields are named ``TIMING_LIMIT`` and ``CARRIER_LIMIT``, and the interface gives the units.
     - specification and interface text
   * - L11
     - The row for a read of ``LOCK_STATUS`` during an update ignores an ``ACTIVE`` clear, and a disable cannot meet an update.
     - low
     - The row now returns the bits held before ``SYMBOL`` with any ``ACTIVE`` clear applied, and the disable case was dropped.
     - bench run ``lock_events`` (read during every update)
   * - L12
     - Activation is not defined as a change of the stored bit from 0 to 1.
     - low
     - The specification defines it so, as the register file has always done.
     - bench run ``lock_modes`` (``ACTIVE`` set again while locked)
   * - L13
     - ECO 1 keeps ``u_gap_gate`` open while a ``LOCK`` event is pending, with no bound given. The event is acknowledged only from the ``cfg_clk`` side, so with ``cfg_rst_n`` held low and ``rst_n`` high, an update that changes ``LOCK_STATUS`` keeps the tracker's unit clock running for as long as the configuration reset lasts.
     - medium
     - The specification bounds the gate (section "Power and clock gating"): at most 3 cycles after a ``LOCK`` event is raised or the configuration domain leaves reset, and closed for a pending event while that reset lasts. The pending bit enters the gate's enable only while the configuration domain is out of reset. An event raised during the reset still sets the bit, because the lock detection asks for the gate in the cycle in which ``LOCK_STATUS`` changes.
     - property ``gap-gate-bound`` over the whole design with both resets free and the register file's event raises free, proved in ``make properties``. The cycle of a ``LOCK_STATUS`` change counts as a cause whatever the configuration reset, and the checker holds ``lock_changed`` to such a change. The proof rejects a copy with a pass bit stuck at 1 in 1 step and a copy with the enable of release 1.2 in 17 steps (``make properties-bad``).
   * - D1
     - A gain or lock write held for an update meets a configuration reset. The copy is performed about 87 cycles after the reset at ``NUM_TX`` of 6, and the response register then ticks, so a request made after the reset could take that response, and every later response would be one request behind.
     - high
     - No change to the RTL, which already gives the rule. The interface now states it ("Requests that meet"): no response is given for the copy, and a request made after the reset waits until the copy has been performed and takes a response of its own. The register file raises its acknowledge for the copy only while the copy's own request is still raised, and a configuration reset clears that mark.
     - run ``held_requests`` (``make sim-reset-requests``): the held write is a gain, ``LOCK_LIMIT`` or ``LOCK_CTRL`` write, and the request after the configuration reset, a read of the held register or a refused comb write, is placed in every ``cfg_clk`` cycle from the first handshake after the release to gap cycle 114, at both ``clk`` phases of the update, 200 places in all. It passes. It rejects a register file that acknowledges the copy with 58 errors (zero data and OKAY in place of the new value and SLVERR, ``make sim-reset-requests-bad``). Places after the end of the update are ordinary requests, since the copy has been performed by then.
   * - D2
     - A request accepted at e3 of a core reset ends at H + 4 (e5) and its response can reach the slave at e6, while the interface lets the ``clk`` domain's reset assert at e5 at the latest, which would clear the response.
     - high
     - The interface rule was wrong and is corrected ("Core reset"). The slave asserts the ``clk`` domain's reset at the first ``cfg_clk`` edge from e4 on at which no accepted transfer waits for the register file and the request and acknowledge lines are both low. That is e6 at the latest for one transfer accepted at e3 and e8 for a write and a read both accepted at e3, so every accepted transfer is answered before the reset. The edges were read from the RTL and seen in a directed simulation of the slave, which is not kept.
     - run ``crossing_resets`` (``make sim-reset-requests``): a read of ``CTRL`` or a gain write met by the core reset alone, placed from three ``cfg_clk`` cycles before the handshake to five after, at both phases of the reset input. A read accepted by e3 returns the value of before the reset and a later one the reset value, and a write accepted by e3 is cleared by the reset while a later one is kept. It rejects a slave that asserts the reset at e4 without waiting for the response (``make sim-reset-requests-bad``). The e8 case is not run, since the bench's master has one transfer outstanding at a time.
   * - D3
     - After a reset of one domain alone, the toggles that carry requests and responses between the domains are not stated to be realigned, so by the text a request could be repeated or invented.
     - medium
     - The crossing is a four-phase handshake of two levels, not toggles, and the specification's word is corrected. The interface now states the realignment ("Request crossing"): a configuration reset clears the request right after e2 and the acknowledge falls one or two ``clk`` edges later, and the core reset asserts only while both levels are low and holds the acknowledge low, so the first request after either reset starts from both levels low.
     - run ``crossing_resets``: a register file read met by the configuration reset alone and by both resets in every ``cfg_clk`` cycle from three before its handshake to five after, each release followed by reads of ``PARAMS``, ``CTRL`` and a gain register, and run ``held_requests``, in which the configuration reset meets a request that is held raised. ``held_requests`` rejects a slave whose request line survives the configuration reset (``RVALID`` with no read outstanding, ``make sim-reset-requests-bad``). ``crossing_resets`` alone passes on that slave, because the bench's master never starts a transfer within the two ``cfg_clk`` cycles before a reset input falls, so its short requests are answered before the reset reaches the slave.
   * - D4
     - A held ``LOCK_CTRL`` write released by the closing port of a core reset may change ``LOCK_STATUS`` so late that its ``LOCK`` event is lost or delivered depending on the edge at which the ``clk`` domain's reset asserts.
     - medium
     - The event is delivered, and the interface states it as the rule for every ``LOCK_CTRL`` or ``CTRL`` write performed before that reset ("Requests that meet"). The event flag is set at the edge at which the slave takes the write's response, and the reset asserts no earlier than the next edge, at which ``IRQ_STATUS`` samples the flag. The core reset keeps ``IRQ_STATUS``. The model now delivers such an event too, and its port takes a handshake at e3 as the RTL does.
     - run ``lock_event_resets`` (``make sim-reset-requests``): every transmitter has passed one update with ``COUNT`` at 0, and the held write of ``COUNT`` 1 is met by the core reset in every ``cfg_clk`` cycle from its handshake to gap cycle 112, 57 places. ``IRQ_STATUS.LOCK`` and ``irq`` are 1 after every release. It rejects the slave of D2 that does not wait for the response, with 44 errors on the ``LOCK`` bit and ``irq`` (``make sim-reset-requests-bad``).
   * - D5
     - The eight spare clock gates sit on the free-running ``clk`` tree, which the clock structure keeps free of new sinks because they raise the half-load ratio.
     - medium
     - The gates stay on ``clk``, so that a later change that enables one has a timed clock without a new tree. Their cost on the routed design of run 24 is about 0.06 mW at every load, in their clock pins and in a tree buffer that serves four of them (run record 21).
     - ``make power-reports`` and ``make power-targets`` in ``make signoff``
   * - D6
     - The reset rules of the held write are outside CI and the sign-off bench. No run places a held gain write against a reset, and the bound of the gap clock with both resets free is not proved.
     - medium
     - ``make sim-lock-cfg-resets`` runs in CI and in ``make signoff``. Held gain writes are now placed against both resets. ``make sim-reset-requests`` runs in CI and in ``make signoff``, and its ``-bad`` target outside them. The bound with both resets free is proved (L13).
     - ``make sim-lock-cfg-resets`` and ``sim-lock-cfg-resets-bad``. Run ``gain_resets``: a held ``TXt_GAIN_T`` or ``TXt_GAIN_C`` write with the core reset alone and both resets together, at their minimum lengths, in every ``cfg_clk`` cycle from the handshake to gap cycle 112. Run ``gain_cfg_resets``: the configuration reset alone from 4 to 112 cycles after the handshake, with the gain read back and the next update checked through the corrected beats and a state read. Both pass (``make sim-reset-requests``) and each rejects the register file of its lock run (``make sim-reset-requests-bad``).
   * - D7
     - The specification opens every clock gate in shift mode, though the spare gates have their test enable tied low, and the interface does not require the reset ports to be high in shift mode.
     - low
     - Both are stated: the spare gates stay closed and their flops are on no chain, and ``rst_n`` and ``cfg_rst_n`` are held high in shift mode.
     - ``make scan-shift`` (resets held high), ``make check-spares``
   * - D8
     - The sections quote unit areas from different runs, and the register file's gain of 2,900 um2 disagrees with the unit table.
     - low
     - Every unit area is that of the unit table, taken on the RTL of release 2.0, and the register file's figure gives the saving of its byte gates beside the cost of the copy.
     - specification text
   * - D9
     - The interrupt is said to rise three or four cycles after ``SYMBOL``, against r + 2 or r + 3 of the interface.
     - low
     - Corrected to r + 3 and r + 2 for the two measured transmitter counts.
     - bench runs ``workload`` and ``workload_tx6`` (tracker figures 50 and 101)
   * - E1
     - A symbol that starts early (first beat before gap cycle 46) and is dropped for ``SHORT_GAP`` would restart the count before ``SYMBOL`` stores the count of the received symbol, by the first text, which restarted it at the first beat of every symbol.
     - high
     - Wording only. The count restarts only for a symbol whose reception starts (first beat at gap cycle 128 or later with its map taken in time), which is what the sequencer's start of reception already means. A short-gap or late-map symbol forms no quotient.
     - run ``sat_count`` in the sign-off bench of ECO 2: a symbol dropped for its length after 256 saturated quotients leaves ``SAT_COUNT`` at 170, and the next symbol counts from zero. No run places a short-gap symbol before ``SYMBOL``.
   * - E2
     - The text counted a quotient "in the cycle in which the product registers hold it", and those registers hold their value through null beats and the gap, so a literal count grows each cycle.
     - medium
     - The specification names the valid bit of the input multiplier: each quotient counts once, in the cycle after its product registers load.
     - run ``sat_count``: a saturated beat followed by null subcarriers, and symbols whose beat 511 saturates, give the model's counts
   * - E3
     - The outcome of a read that meets the write is given by the register file's internal cycle, which the interface did not relate to the port.
     - medium
     - The interface states that the register file reads in cycle H + 3 after the address handshake when no write goes first, as the RTL does.
     - run ``sat_count``: thirteen symbols place one read each in every cycle from 6 before the ``SYMBOL`` cycle to 6 after it, at both ``cfg_clk`` phases, with counts of 512 and 511 that differ in every bit. It rejects a copy that writes ``SAT_COUNT`` one cycle late (``make sim-sat-count-bad``).
   * - E4
     - "A read after ``IRQ_STATUS.SYMBOL`` is set returns the new count" has no bound: a core reset at the same edge clears ``SAT_COUNT``, and a later ``SYMBOL`` writes another count.
     - medium
     - The row is bounded by the next core reset and the next ``SYMBOL``.
     - run ``sat_count``: core resets in mid-symbol and at gap cycle 12, before ``SYMBOL``, each read in the first cycle that the port can act
   * - E5
     - The implementation was not stated: detection from the 29-bit products, four islands for two registers with different enables, and the early clock of the spare flops, which shortens setup into the count and exposes hold from ``SAT_COUNT`` into the response register.
     - medium
     - The specification's section "ECO 2" gives the cells by island, the nets tapped, the scan stitching and the routing, and the hold repair with spare buffers.
     - ``make eco2`` and the sign-off run of ``vsync_eco2`` (timing at both corners in both modes)
   * - E6
     - The sign-off bench already held its limit of 12 runs, and no run reads ``SAT_COUNT``.
     - medium
     - The bench of ECO 2 takes run ``sat_count`` and moves run ``idle`` to ``make sim-idle``. No point that ``idle`` alone reached is lost: with ``sat_count`` in the bench, ``idle`` reaches no line, branch or toggle point that the other runs miss (Verilator coverage of the patched RTL).
     - run ``sat_count`` in the sign-off bench of ECO 2, ``make sim-idle``
   * - E7
     - The spare-cell check fails on any used spare, the gated share counts spare flops apart, and the spare flops are said to stay unclocked in shift mode.
     - medium
     - ``make check-spares`` counts used and unused spares and holds each kind to its own rules, ``make gated-share`` counts a used spare flop as functional, ``make scan-shift`` requires it on a chain, and a used spare gate takes ``test_mode`` as its test enable.
     - ``make check-spares``, ``gated-share`` and ``scan-shift`` on the ECO database, and their ``-bad`` targets
   * - E8
     - Software cannot tell release 2.0 from 2.1, since 0 is a legal count and ``PARAMS`` has no feature bit.
     - medium
     - No change. Every register but ``SAT_COUNT`` stays as in release 2.0 by the definition of the change, so the release must be known to software from outside the block.
     - none
   * - E9
     - "The last received symbol" is wrong between a symbol's last beat and its ``SYMBOL``, and "leave with ``tuser[3]`` clear" depends on beats that leave later or never.
     - low
     - The register holds the count of the last symbol whose ``SYMBOL`` has been raised, and the counted subcarriers are defined by the map entry and the active mask.
     - specification and interface text
   * - E10
     - ``SAT_COUNT`` changes one cycle after the tracker states and ``LOCK_STATUS`` that the same ``SYMBOL`` announces.
     - low
     - Kept, as the change defines the write in the cycle of ``SYMBOL``. The interface states the one-cycle difference.
     - run ``sat_count`` (read window)


The budget review could not show a failure of the 60% half-load ratio. It noted that the load-independent share of power (the clock tree up to the fine gates, the map reads and the sequencer) must stay at or below about 20% of full load, and that share is estimated at the first placement. On the routed design the power script read that share as 15.5% (run record 12), yet the half-load ratio came out at 63.4%: once the clock tree is built, the script no longer finds the unit gates behind their buffers, so its share leaves out most of the tree, and the clock tree that toggles at both loads (the trunk ahead of every gate and the branches below the unit gates) took about 5.9 mW at half load (run record 13). The budget in this form did not hold the ratio.
