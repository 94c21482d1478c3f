Vernonia-SYNC specification
===========================

Vernonia-SYNC estimates and removes the timing and carrier errors of the foreign transmitters of a multistatic OFDM radar that share one symbol. It is one flat block in IHP SG13G2, clocked at 120 MHz, with four RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs. The FFT engine delivers 512 subcarriers per symbol, one per cycle, followed by a gap of at least 128 cycles. Each subcarrier belongs to the comb of one transmitter or is a null. The engine divides every received value by the known transmitted value, correlates each quotient with its comb neighbour and with the same subcarrier of the previous symbol, turns the two sums of every transmitter into angles, updates a tracker per transmitter in the gap, and streams the previous symbol out, rotated by each transmitter's phase ramp.

Ports, registers, stream formats and resets are given in the interface specification. This document gives the processing, the control rules and the implementation plan. The reference model in model/ implements every rule here bit-exactly.

Parameters
----------

================ ======= ================================================
name             value   meaning
================ ======= ================================================
``NUM_TX``       2       tracked transmitters, legal from 2 to 6
================ ======= ================================================

``NUM_TX`` was planned at 4 and is set to 2 from the trial synthesis, as the count that comes nearest to the planned 31,000 placed cells (see "Size and floorplan"). A map index of ``NUM_TX`` or more is illegal.

Number formats
--------------

All values are two's complement. Angles are 16 bits with a full turn equal to 2^16, and tracker states are 24 bits with a full turn equal to 2^24. Angle and state arithmetic wraps modulo the full turn.

Two operators are used throughout. ``rnd(v, s)`` divides ``v`` by 2^s and rounds to nearest, ties away from zero. For ``s`` of zero it returns ``v``, and otherwise it equals ``(v + 2^(s-1) - [v < 0]) >> s`` with an arithmetic shift. ``satN(v)`` clamps ``v`` to the range of an N-bit signed number. Every narrowing rounds first and then saturates, so 32767 narrowed to 12 bits gives 2047 and never wraps to -2048.

Processing of one symbol
------------------------

Subcarrier k of symbol n is handled as below. Stream position k is frequency k - 256 (centred order).

Quotient
~~~~~~~~

The received value is ``x = xi + j xq`` (Q1.15) and the map entry holds the reciprocal ``r = ri + j rq`` (Q2.10, 12 bits each). The quotient is

::

   pi = xi*ri - xq*rq
   pq = xi*rq + xq*ri
   qi = sat16(rnd(pi, 10))
   qq = sat16(rnd(pq, 10))

``pi`` and ``pq`` need 29 bits before the rounding, since ``pq`` reaches 2^27 for ``xi = xq = -32768`` and ``ri = rq = -2048``. The quotient is written at address k of the current quotient buffer when the subcarrier belongs to a transmitter that is active in symbol n. Null subcarriers, illegal indices and inactive transmitters write nothing.

Correlator inputs
~~~~~~~~~~~~~~~~~

The correlators take quotients narrowed to 12 bits, ``c = sat12(rnd(q, 4))`` for each component. The conjugate product of two such values ``a`` and ``b`` is

::

   re = ai*bi + aq*bq
   im = aq*bi - ai*bq

Timing slope
~~~~~~~~~~~~

Every transmitter t has a neighbour register holding the 12-bit value and the position of its last subcarrier in this symbol, and a valid bit that is cleared at the start of each symbol. For each subcarrier k of an active transmitter t, if the neighbour is valid and ``k - k_neighbour`` equals the transmitter's spacing ``d``, the conjugate product of ``c(n,k)`` and the neighbour is added to the slope sum of t. The neighbour register then takes ``c(n,k)`` and k, whether or not the pair counted. A null or another transmitter's subcarrier inside the comb therefore restarts the chain, and the first member of a chain adds nothing.

Carrier drift
~~~~~~~~~~~~~

For each subcarrier k of an active transmitter t whose previous-valid bit is set (see "Symbol validity"), the conjugate product of ``c(n,k)`` and ``c(n-1,k)`` is added to the drift sum of t. ``c(n-1,k)`` is the stored quotient of the previous symbol, narrowed to 12 bits.

Accumulators
~~~~~~~~~~~~

Each transmitter has four accumulators (slope I and Q, drift I and Q) in a bank of its own. All four are cleared at the start of every received symbol and when the engine is enabled, and the sums are exact. A product has a magnitude of at most 2^23, which is reached only when all four operands are -2048, and one symbol adds at most 511 slope pairs and 512 drift products to a transmitter. A slope sum is therefore at most 2^32 - 2^23 in magnitude and a drift sum at most 2^32. The bank holds the slope sums in 33 bits and the drift sums in 34, and repeats the sign up to the 40 bits that the normaliser reads. No sum can pass these bounds, because products come only from the beats of a received symbol and every received symbol starts with a clear.

A bank adds a product at the clock edge after the product's cycle at the correlator output, and a sum is complete one cycle after the last product. The slope and drift registers of a bank each have a clock gate, which opens for a product of that kind for the bank's transmitter and for a clear. A clear in the cycle of a product starts the new sum from that product. The clear is a single register in the sequencer. It is loaded with the next value of ``symbol_start | clear_all``, so it equals that term in every cycle, and it drives every bank with no gate in between. It selects after the adders rather than zeroing their input. Its net reaches every bank, and when it fed the carry chains its buffering at placement put it on the worst path of the banks.

==================================== ============== ==============
figure, ``NUM_TX`` of 2              release 1.2    these banks
==================================== ============== ==============
flops per bank                       160            134
logic area per bank, um2             33,570         26,664
worst setup slack in the banks, ns   +0.445         +0.534
==================================== ============== ==============

The areas come from ``make area-units`` with the flow's settings on the RTL of release 2.0, as in the unit table of "Size and floorplan". With only the banks and their clear changed from release 1.2, ``make synth`` gave 41,267 logic cells and 525,231 um2 against 42,485 and 538,062, with 3,271 flops against 3,334. The slack is that of ``make place``, with placement parasitics at the slow corner and ideal clocks. The worst bank path runs from the correlator's transmitter register through the enable of the addend into bit 33 of a drift sum.

Normalisation
~~~~~~~~~~~~~

After the last subcarrier each of the 2 x ``NUM_TX`` sums ``(I, Q)`` is normalised to 16 bits with one shift for both parts. With ``b(v)`` the bit length of ``v`` for ``v`` of zero or more and of ``-v-1`` for negative ``v``,

::

   nb = max(b(I), b(Q))
   s  = max(0, nb - 14)
   x  = rnd(I, s)
   y  = rnd(Q, s)

so that ``|x|`` and ``|y|`` are at most 2^14. A sum that is zero in both parts sets its zero flag, and the tracker skips that loop's update.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

The angle of ``(x, y)`` is found by 14 micro-rotations after a quarter-turn pre-rotation. Micro-rotation ``i`` uses the constant ``A[i]``, which is ``atan(2^-i) / 2 pi x 2^16`` rounded to nearest:

=== ===== === ===== === ===== === =====
i   A[i]  i   A[i]  i   A[i]  i   A[i]
=== ===== === ===== === ===== === =====
0   8192  4   651   8   41    12  3
1   4836  5   326   9   20    13  1
2   2555  6   163   10  10
3   1297  7   81    11  5
=== ===== === ===== === ===== === =====

::

   if x < 0 and y >= 0:  (x, y, z) = (y, -x, 16384)
   elif x < 0:           (x, y, z) = (-y, x, -16384)
   else:                 z = 0
   for i in 0 .. 13:
       if y >= 0:  (x, y, z) = (x + rnd(y, i), y - rnd(x, i), z + A[i])
       else:       (x, y, z) = (x - rnd(y, i), y + rnd(x, i), z - A[i])
   angle = z wrapped to 16 bits

The micro-rotation shifts round like every other narrowing. ``x`` grows to about 2^14 x 1.414 x 1.647, so the arithmetic is 18 bits wide. After the pre-rotation ``x`` is positive and below 2^16, and it is held unsigned in 16 bits.

The unit is iterative and converts one vector at a time. A sum enters in 34 bits, which hold 512 products of magnitude 2^23, so the shift of the normalisation is at most 19. The tracker keeps the selected sum at the input for the first two cycles, and the unit does not register it. A vector passes through these cycles:

======= ==========================================================================
cycle   work
======= ==========================================================================
0       leading-bit detection, the shift is registered
1       the sum is shifted, ``x``, ``y`` and their rounding bits are registered
2       rounding, pre-rotation and micro-rotation 0 load the loop register
3 to 7  one loop pass per cycle, micro-rotations 1 and 2 in the first, 9 and 10 in the last
8       micro-rotations 11 and 12 on ``y`` alone, the direction of 13 and the angle
9       the angle and the zero flag are in the output register
======= ==========================================================================

The angle is in the tracker's state register 10 cycles after its vector entered (L = 10). The loop register is busy from cycle 2 to cycle 8, so a vector can enter every six cycles (P = 6). Each pass does two micro-rotations, because two with exact rounding fit in one clock cycle at the slow corner and three do not. A one-hot pass count selects the shifts ``2j + 1`` and ``2j + 2`` of pass ``j``, so each micro-rotation in the loop is one adder with a multiplexed operand. From micro-rotation 9 on, ``rnd(y, i)`` is zero for every normalised input, so ``x`` keeps its value, and micro-rotations 11 and 12 need only 7 and 6 bits of ``y``.

The unit holds 125 flops and synthesises to 32,485 um2 of logic at ``NUM_TX`` of 2, against 56,274 um2 for the ten-stage pipeline of release 1.2, which converted one vector per cycle and registered the 40-bit sums (``make area-units``, the flow's synthesis with the hierarchy kept).

Tracker
~~~~~~~

The tracker is a steady-state Kalman filter with fixed gains, one per transmitter, run in the gap after every received symbol. Its states are 24 bits, in units of 2^-24 turn:

========= =============================================================
state     meaning
========= =============================================================
``tau``   phase slope per subcarrier (timing offset)
``delta`` change of ``tau`` per symbol (timing drift)
``phi``   carrier phase at the comb centre
``freq``  change of ``phi`` per symbol (carrier frequency)
========= =============================================================

The gains ``K_SLOPE``, ``K_DRIFT``, ``K_PHASE`` and ``K_FREQ`` are 16-bit unsigned fractions (value / 2^16), and ``d`` is the spacing. ``inv(d)`` is ``floor(2^16 / d + 1/2)`` for ``d`` of 1 to 63 and 0 for ``d`` of 0. Products of a state and a gain or ``inv(d)`` are rounded by ``rnd(..., 16)``, and every sum wraps to 24 bits. With ``a_s`` and ``a_d`` the slope and drift angles,

::

   timing loop (slope sum not zero):
       tau_p  = tau + delta
       e      = (a_s << 8) - d * tau_p
       e1     = rnd(e * inv(d), 16)              e wrapped to 24 bits first
       tau    = tau_p + rnd(e1 * K_SLOPE, 16)
       delta  = delta + rnd(e1 * K_DRIFT, 16)

   carrier loop (previous-valid and drift sum not zero):
       e      = (a_d << 8) - freq                 wrapped to 24 bits
       phi    = phi + freq + rnd(e * K_PHASE, 16)
       freq   = freq + rnd(e * K_FREQ, 16)

The slope innovation is formed against ``d`` times the predicted slope and wrapped before it is divided by the spacing. A slope angle that passes half a turn per comb step then gives an innovation near zero, as it should, where dividing the angle first would leave a quarter-turn error at a spacing of 4. A loop that is skipped keeps its two states unchanged. A transmitter that was not active in the symbol keeps all four. ``phi + freq`` uses the value of ``freq`` before the update.

All four states of a transmitter are cleared when the engine is enabled and when the transmitter is activated, that is, when a ``CTRL`` write sets its ``ACTIVE`` bit. A loop starts from zero phase, so the carrier correction holds the output phase of every transmitter at the value that it had in the first symbol tracked.

The gains in force for a symbol are those held by the register file at the symbol's last beat. A gain write that arrives between that beat and the end of the symbol's tracker update is held, with its response, until the update is done, and then acts from the next symbol. The register file copies the address, data and strobes of a held write when it first holds it, and performs the write from that copy, because a configuration reset during the update clears the request in the AXI4-Lite slave. The outcome of a held write at each reset is given in the interface specification ("Requests that meet").

The updates run one transmitter at a time on one shared datapath, in a slot of T = 13 cycles each. The datapath has one 24-bit adder, one multiplier pass of 24 x 9 bits and the registers operand a (24 bits), high sum (31 bits), product and addend (24 bits each). A product of a 24-bit value ``a`` and a 17-bit factor ``b`` takes two passes. The high pass forms ``a x b[16:9]`` into the high sum, and the low pass adds ``a x b[8:0]``, the high sum times 2^9 and the rounding term of ``rnd(..., 16)``. A pass sums five radix-4 Booth rows, their sign corrections and one further operand in carry-save form, and resolves them in one 40-bit adder. The Booth digits of the next pass are registered in place of ``b``, which keeps their encoding off the multiplier path. The product ``d * tau_p`` takes no pass of its own: with the digits of ``-d`` and ``a_s << 8`` as the further operand, a single pass gives the timing innovation ``e`` directly.

===== ======================================================================
step  work
===== ======================================================================
0     ``e = (a_d << 8) - freq`` into operand a
1     high pass of ``e * K_PHASE``, addend = ``phi + freq``
2     low pass of ``e * K_PHASE`` into product
3     high pass of ``e * K_FREQ``, ``phi`` = addend + product, addend = ``freq``
4     low pass of ``e * K_FREQ`` into product, ``tau + delta`` into operand a
5     ``e = (a_s << 8) - d * tau_p`` into operand a, ``freq`` = addend + product
6     high pass of ``e * inv(d)``
7     low pass, ``e1 = rnd(e * inv(d), 16)`` into operand a
8     high pass of ``e1 * K_SLOPE``, addend = ``tau + delta``
9     low pass of ``e1 * K_SLOPE`` into product
10    high pass of ``e1 * K_DRIFT``, ``tau`` = addend + product, addend = ``delta``
11    low pass of ``e1 * K_DRIFT`` into product
12    ``delta`` = addend + product
===== ======================================================================

A state is written only when its loop runs. Step 0 reads the drift angle and step 5 the slope angle. The lock detection judges the carrier innovation in step 1 and the timing innovation in step 8, while each is in operand a. Release 1.2 had a 24 x 17 multiplier of two stages and T of 10. The tracker without its CORDIC, state registers and lock detection synthesises to 43,509 um2 of logic at ``NUM_TX`` of 2, against 70,373 um2 in release 1.2 (``make area-units``).

Lock detection
~~~~~~~~~~~~~~

*Added in release 1.2 by ECO 1 and part of the RTL from release 2.0. Release 1.1 has no lock detection, and its register file has no* ``LOCK_*`` *registers.*

The node's software learns from one register, ``LOCK_STATUS``, when the tracker of each transmitter has settled, without reading its four states after every symbol. Two registers set the rule: ``LOCK_LIMIT`` holds a timing limit in bits 15:0 and a carrier limit in bits 31:16, in units of 2^-16 turn, and ``LOCK_CTRL.COUNT`` (bits 3:0) is the number of consecutive passing updates needed. Both reset to 0, and a ``COUNT`` of 0 turns detection off. Each transmitter t has a run count ``run(t)`` of 4 bits, which is internal, and a bit ``LOCKED(t)`` in ``LOCK_STATUS``.

An update of an active transmitter (one that was active in the received symbol, see "Symbol validity") passes when both of its loops ran and both innovations are small. The innovations are ``e1`` of the timing loop, after the multiply by ``inv(d)``, and ``e`` of the carrier loop (section "Tracker"). Each is a 24-bit signed value in the units of its loop's states, and ``|x|`` is the magnitude of such a value (so ``|-2^23|`` is 2^23). ``TIMING_LIMIT`` and ``CARRIER_LIMIT`` are the two fields of ``LOCK_LIMIT``:

::

   pass   = timing loop ran and carrier loop ran
            and |e1| <= TIMING_LIMIT x 256
            and |e|  <= CARRIER_LIMIT x 256
   run(t) = min(run(t) + 1, 15)   after a passing update of t
   run(t) = 0                     after any other update of t
   LOCKED(t) = COUNT != 0 and run(t) >= COUNT and CTRL.ACTIVE(t) = 1 and STATUS.DISABLED = 0

A limit of 0 passes only innovations of exactly zero, and the largest limit, 0xFFFF (0xFFFF00 after the multiply by 256), passes every innovation, since ``|e|`` is at most 2^23. The update of the first symbol received after a transmitter is activated or the engine is enabled never passes, because previous-valid is clear and the carrier loop is skipped. So does the first update after a dropped symbol or a gap of more than 640 cycles. An activation between a symbol's last beat and the transmitter's slot comes before that symbol's update, which then runs on the cleared states with the previous-valid bit of its reception, so that update can pass. A transmitter that was not active in the symbol is not updated, and its run count is unchanged. The run counts go on counting while ``COUNT`` is 0, so a ``COUNT`` written later can give ``LOCKED`` at once, and a ``LOCK_LIMIT`` write leaves them as they are until the next update.

The run count of t is 0 at the core reset, is cleared whenever the states of t are cleared (the engine is enabled, or t is activated, which is a change of the stored ``ACTIVE(t)`` from 0 to 1), and is held at 0 while ``CTRL.ACTIVE(t)`` is 0 and while the engine is disabled (``STATUS.DISABLED`` is 1). Nothing else clears it. The hold wins over an update of t that takes effect in the same cycle. ``LOCKED(t)`` is therefore 0 from the cycle in which ``ACTIVE(t)`` is cleared or ``STATUS.DISABLED`` is set. A symbol that is dropped updates no tracker, so it leaves every run count and ``LOCKED`` bit unchanged: lock describes the tracker states, and a drop leaves those unchanged too. The drop clears every previous-valid bit, so the next received symbol skips the carrier loops, and that update clears the run counts.

Each update is judged in its transmitter's tracker slot, the T cycles of the gap schedule in which the shared datapath updates that transmitter, and the run counts of a symbol's updates take effect together in the cycle in which ``SYMBOL`` is raised, so that ``LOCK_STATUS`` agrees with the tracker states that ``SYMBOL`` announces. A pass adds one to the run count held in that cycle. If ``ACTIVE(t)`` is 0 in any cycle from t's slot to the ``SYMBOL`` cycle, or t is activated in that time, the update of t is cancelled and its run count stays 0, because the states that it judged are gone. A clear of ``ACTIVE(t)`` in that time leaves the state update of t in place. An activation clears all four states, and the cancelled update writes none of them. A read of ``LOCK_STATUS`` during the update returns the bits held before ``SYMBOL``, those of the previous symbol with any clear of an ``ACTIVE`` bit applied. Lock detection adds no cycle to the gap schedule, and ``SYMBOL`` is raised in the same cycle as without it.

A write to ``LOCK_LIMIT`` or ``LOCK_CTRL`` that arrives while a gain write would be held (section "Tracker") is held in the same way, with its response, and acts after the cycle in which ``SYMBOL`` is raised. The symbol's updates are thus judged, and its ``LOCK_STATUS`` formed, with the values of before the write, and every transmitter of one symbol is judged by one limit and count that the software knows. A held write meets a reset as a held gain write does (interface specification, "Requests that meet"). Any write to the register file that is not held is performed in cycle H + 3 and is in the register from cycle H + 4, with H as in "Enable and disable", and ``LOCKED`` follows a new ``COUNT`` or ``ACTIVE`` bit in that same cycle, against the run counts then held, and follows ``STATUS.DISABLED`` in the cycle in which it is set.

Event ``LOCK`` (bit 7 of ``IRQ_STATUS`` and ``IRQ_ENABLE``) is raised in each cycle in which ``LOCK_STATUS`` differs from its value in the cycle before, whatever the cause: an update (then in the cycle of ``SYMBOL``), a ``LOCK_CTRL`` write, an ``ACTIVE`` bit cleared by a ``CTRL`` write (in the cycle in which the new ``CTRL`` value is in the register) or the engine becoming disabled (with ``IDLE``). An activation or an enable never changes ``LOCKED``, since the run count is already 0 then. The core reset clears every bit without an event, since the ``clk`` domain's events are lost during that reset. ``LOCKED`` is kept while the FFT stream stops, since only an update or a clear changes a run count.

``LOCK`` can be set with no net change of ``LOCK_STATUS`` since it was last read, for example when a bit falls and rises again, and the software's own ``CTRL`` and ``LOCK_CTRL`` writes raise it too. An interrupt handler should therefore clear ``LOCK`` first, then read ``LOCK_STATUS`` and compare it with its own copy, so that no change between the two accesses is missed.

Correction
~~~~~~~~~~

During symbol n+1 the stored quotient ``Q(n,k)`` of transmitter t is rotated by minus the angle of its phase ramp, with states updated by symbol n and the transmitter's centre ``c``:

::

   theta = phi + (k - c) * tau                    wrapped to 24 bits, then read as signed
   a     = rnd(theta, 8)                          wrapped to 16 bits
   r     = -a                                     in 17 bits, from -32767 to 32768

The rotation of ``(x, y) = Q(n,k)`` by ``r`` uses the same constants:

::

   if r > 16384:     (x, y, r) = (-y, x, r - 16384)
   elif r < -16384:  (x, y, r) = (y, -x, r + 16384)
   for i in 0 .. 13:
       if r >= 0:  (x, y, r) = (x - rnd(y, i), y + rnd(x, i), r - A[i])
       else:       (x, y, r) = (x + rnd(y, i), y - rnd(x, i), r + A[i])
   out_i = sat16(rnd(x * 19898, 15))
   out_q = sat16(rnd(y * 19898, 15))

19898 is 2^15 divided by the gain of 14 micro-rotations (1.64676), rounded. A null subcarrier, an illegal index or a transmitter that was not active in symbol n leaves as zero. A pass reads the live states, so after an activation of t the remaining beats of t are rotated with the cleared states. Every output beat carries the map's index in ``tuser[2:0]`` and, in ``tuser[3]``, a flag that is set for a null or an illegal index.

Symbol validity
---------------

The sequencer keeps the active mask of every symbol, taken from ``CTRL.ACTIVE`` at the point where the symbol's map is taken (gap cycle 120, see "Maps"), and one previous-valid bit per transmitter. A mask written within 4 cycles of that point may act on that symbol or the next.

The previous-valid bit of t is set at the end of a received symbol in which t was active, and cleared at the end of a received symbol in which it was not. It is also cleared for all transmitters by a reset, by enabling the engine, by a dropped symbol and by a gap of more than 640 cycles, and for t alone by activating t (at the ``CTRL`` write). During a reception this stops the drift products of t within 2 cycles of the write being in the register (the first beat left out may be any beat in that window), and the carrier loop of t is skipped for that symbol. For subcarrier k of transmitter t in symbol n:

======================================== ===========================================
condition                                effect
======================================== ===========================================
active in n-1, or active in n and        the previous quotient buffer is read
previous-valid
active in n                              the current quotient buffer is written
active in n and previous-valid           the drift product is accumulated
active in n and not previous-valid       the carrier loop of t is skipped
not active in n-1                        the corrected beat of symbol n-1 is zero
======================================== ===========================================

Symbols
-------

A symbol is the run of beats from the first beat after a ``tlast`` to the next ``tlast``. Gap cycle 0 is the first cycle after a symbol's last beat. A symbol is received when all of the following hold, and dropped otherwise:

* its first beat arrives at gap cycle 128 or later, and no output pass is running,
* its map was taken at least 8 cycles before its first beat,
* it has exactly 512 beats on consecutive cycles, with ``tlast`` on beat 511.

Each drop raises one error cause, checked in the order above: ``SHORT_GAP``, ``MAP_LATE`` or ``SYM_LEN``. A symbol dropped for its length is detected at the first missing beat, at a ``tlast`` before beat 511, or at beat 511 without ``tlast``. Its remaining beats are discarded up to the next ``tlast``, and its partial sums and quotients are never used. A dropped symbol updates no tracker, leaves no output and clears every previous-valid bit.

After a received symbol the gap schedule runs and the tracker updates every transmitter that was active. The ``SYMBOL`` event is raised once all states are written, at gap cycle 110 or earlier for ``NUM_TX`` of 6. The symbol is then pending output.

Output passes
-------------

The pending symbol leaves in one output pass of 512 beats, in order, with ``tlast`` on beat 511 and ``tvalid`` high on each. A pass starts at the first beat of the next symbol that arrives at gap cycle 128 or later, whether that symbol is then received or dropped, and runs at one beat per cycle from then on, whatever happens to the incoming symbol. Pass cycle k is therefore the cycle of incoming beat k, and output beat k leaves a fixed 11 cycles later (the specification's limit is 12). A pass is also started by a disable (see "Enable and disable"). A symbol that is dropped for a short gap does not start a pass, so the pending symbol waits for the next one.

The correction of a pass reads each stored quotient once. The same read serves the drift correlator of the incoming symbol, so every quotient buffer performs at most one access per cycle.

Maps
----

A map is 512 words on the reference stream, one per subcarrier, with ``tlast`` on word 511. The map of symbol n is sent during symbol n-1. The loader writes maps into whichever map SRAM the engine does not own, and commits a map on the cycle after its word 511 is accepted. A ``tlast`` on an earlier word, or word 511 without ``tlast``, drops the map with cause ``MAP_ERR``. The loader then discards words up to and including the next ``tlast`` (for a long map) or starts again at word 0 (after a short map). After a reset the next word is word 0, so a reset in mid-map leaves a remainder whose ``tlast`` falls early, which is dropped as a short map.

The engine takes the newest committed map at gap cycle 120 after the previous symbol, or on the first cycle after that in which one is committed, and owns that SRAM until it takes another map or is disabled. The taken map serves the next symbol. It also supplies the index and null flag of the output pass that runs beside that symbol, which are the same as those of the symbol being sent because a comb changes only while the engine is disabled. A pass started beside a symbol dropped for a late map reads the map of the symbol that it sends, which the engine still owns. The take does not wait for a pass that runs beside a symbol dropped for its length. The pass reads the index and null flag from the new map from then on, and only the pre-read waits for the pass to end.

A first beat that comes in the 8 cycles after pass cycle 511 (possible only after a symbol with an early ``tlast``) is dropped with ``SHORT_GAP``, because the pre-read of the next map waits for the pass to end. No map is taken in the cycle of a first beat.

Every symbol consumes one map. A dropped symbol uses up the map that it took, or else the committed map that was not yet taken, or else the map committed next while the dropped symbol is still arriving, so that the following map pairs with the following symbol. A map committed after the dropped symbol's last beat is kept, and the pairing can then slip by one symbol until the next disable.

While the engine runs, a committed map that has not been taken holds ``s_axis_ref_tready`` low when the other SRAM is owned by the engine. While the engine is disabled or waiting for alignment, ``tready`` stays high and each complete map replaces the one before, so that the first symbol after an enable gets its own map. From the disable being seen until ``IDLE`` no map is taken, and ``tready`` follows the rule of a running engine.

Enable and disable
------------------

The engine sees a write to ``CTRL.ENABLE`` in cycle H + 5, where H is the ``clk`` cycle that ends with the ``cfg_clk`` edge of the later of the write's address and data handshakes. That is one cycle after ``CTRL`` holds the write, because the engine acts on it through its own mode register. A read of the register file that is still in progress delays the write.

Enabling (``CTRL.ENABLE`` set while ``STATUS.DISABLED`` is 1) clears every tracker state, accumulator and previous-valid bit, clears ``STATUS.DISABLED``, and waits for the first ``tlast`` on the FFT stream in or after the cycle in which the write is seen. The symbol after that ``tlast`` is the first one that can be received, and no beats leave for the symbol that was never received. A set ``ENABLE`` that arrives while a flush runs acts when the flush ends.

Clearing ``CTRL.ENABLE`` takes effect at a symbol boundary. A symbol in reception completes with its tracker update. A symbol whose first beat comes in or after the cycle in which the disable is seen is not received. The pending symbol, if any, then leaves in a flush pass with the map that the engine owns. Pass cycle 0 of the flush is gap cycle 128 of the last received symbol, or the cycle after the one in which the disable is seen if that is later. The second of these is 4 cycles later while a symbol dropped for a short gap has begun since the pending symbol and has not reached its own gap cycle 120, because the first entries of the owned map are read again first. When the flush ends, any committed map that was not taken is discarded, the engine releases its map, the loader returns to replacing maps, and ``STATUS.DISABLED`` is set with event ``IDLE``.

The flush ends, and ``IDLE`` is raised, 12 cycles after pass cycle 511, once the last beat has left the output port, so that an immediate re-enable cannot clear states that the last beats still use. With no symbol pending, the engine becomes disabled without a flush pass, within 2 cycles of the disable being seen or of pass cycle 511 of a pass that is running. A map that commits in the cycle in which ``IDLE`` is raised is kept. After a disable, incoming symbols are neither received nor counted as dropped.

A ``TXt_COMB`` write is refused unless ``STATUS.DISABLED`` is 1 in cycle H + 3, in which the register file performs it. A refused write gets ``SLVERR`` and changes nothing, so a comb never changes under a symbol or a flush that still uses it.

Errors and events
-----------------

================ ============================================================
event            raised when
================ ============================================================
``SYMBOL``       the tracker states of a received symbol are all written
``IDLE``         the engine has become disabled, after its flush if one ran
``MAP_ERR``      a map is dropped for its length
``MAP_LATE``     a symbol is dropped because its map was not taken in time
``SYM_LEN``      a symbol is dropped for its length
``SHORT_GAP``    a symbol is dropped because it started early
``BAD_INDEX``    a received symbol's map holds an index of ``NUM_TX`` or more
                 on a subcarrier whose null flag is clear
``LOCK``         a ``LOCK_STATUS`` bit has changed (see "Lock detection")
================ ============================================================

Events are raised in the ``clk`` domain, carried to the ``cfg_clk`` domain as levels held until acknowledged, and set the matching bit of ``IRQ_STATUS``. ``BAD_INDEX`` is raised in the cycle after the last beat of a received symbol, and a dropped symbol raises none. A bad index is treated as a null.

Saturation count
----------------

*Added by ECO 2 for release 2.1, which is not made, in metal and via layers on the base layers of the layout that these sources build (see "ECO 2"). That layout without ECO 2, and release 2.0, read address 0x024 as unused.*

``SAT_COUNT`` (0x024, read-only, reset value 0) holds in bits 9:0 the saturation count of the last symbol whose ``SYMBOL`` event has been raised. Bits 31:10 read as zero.

The count of a symbol is the number of its subcarriers whose quotient saturated in its real part, its imaginary part or both, so it runs from 0 to 512. A quotient part saturates when ``rnd(p, 10)`` (see "Quotient") lies outside -32768 to 32767, so that ``sat16`` changes it. A part that rounds to exactly -32768 or 32767 has not saturated, even where its unrounded value lay beyond it. A quotient is formed only for a subcarrier whose map entry has its null flag clear and a legal index and whose transmitter is in the symbol's active mask ("Quotient", "Symbol validity"). These are the subcarriers that leave with ``tuser[3]`` clear and nonzero data. A null subcarrier, an illegal index and a subcarrier of an inactive transmitter form no quotient and never count, whatever their received value and reciprocal.

Counting follows the quotient's valid bit through the input multiplier. The count restarts at zero at the edge that ends the cycle after the first beat of each symbol whose reception starts (first beat at gap cycle 128 or later with its map taken in time, see "Symbols"), and it takes each quotient once, at the edge that ends the cycle after its product registers load, two cycles after its beat. Beats that are not received form no quotient. ``SAT_COUNT`` takes the count at the edge that ends the cycle in which the symbol's ``SYMBOL`` event is raised, gap cycle 20 + 13 x ``NUM_TX`` (46 at ``NUM_TX`` of 2). That is long after the symbol's last quotient (gap cycle 1) and before the first beat of the next symbol whose reception starts. A read by the register file in that cycle or earlier returns the count before, and a read in any later cycle the new count. ``SAT_COUNT`` therefore changes one cycle after the tracker states and ``LOCK_STATUS``, which are new in the cycle in which ``SYMBOL`` is raised. A dropped symbol raises no ``SYMBOL``, so ``SAT_COUNT`` keeps the count of the last received symbol. Enabling and disabling the engine leave ``SAT_COUNT`` as it is.

The core reset clears ``SAT_COUNT`` and the count in progress. A symbol in reception when it asserts is not received, so ``SAT_COUNT`` reads zero after the reset until the ``SYMBOL`` event of the next received symbol. The configuration reset alone changes neither.

Pipeline
--------

The map reader presents the address of entry k to the SRAM three cycles before beat k arrives. Entries 0 to 3 are read right after the map is taken, and the stream is contiguous within a symbol, so the address of every later entry is known in advance. The index, null flag and active bit are registered and decoded into one-hot enables, which are registered again near each consumer. No clock-gate enable is driven from an SRAM output or through more than a few gates. The map SRAMs are read for every subcarrier of a symbol or pass and are idle only between them, since the null flag and index are only known once read.

A read passes through three flags on its way to a slot: the request at the SRAM pins, the capture in a pin register and the decode. The flags, and the select and slot that travel with them, are clocked through one gate that is open while the stream steps, while the pre-read runs and while any flag is set, so each flag clears one cycle after the flag ahead of it. The pre-read count and address have a gate of their own, which is open in the cycle in which the pre-read starts and while entries are left. Between symbols the map reader's clock stops at its gates.

The input multiplier takes two stages after its operand registers, which hold the received value and the reciprocal, the reciprocal recoded into six radix-4 Booth digits per part on its way in. The first stage sums the twelve Booth rows of ``xi*ri`` and ``-xq*rq`` in one adder tree with one carry-propagate adder, and those of ``xi*rq`` and ``xq*ri`` in another, giving ``pi`` and ``pq`` in 29 bits. The second stage rounds and saturates. The quotient is written into the current buffer, and the quotient of the previous symbol is read from the other buffer in the same cycle window. Each SRAM output is captured by a register placed at the SRAM's pins, because the SRAM's clock-to-output is about 6.4 ns at the slow corner.

The quotient-buffer control carries each beat through three stages. The read is issued at stage 1 and the write at stage 3, and the write buffer's select travels with the beat, so the buffer swap at the end of a symbol never splits a beat's read from its write. Each stage holds three flags: a read, a write, and a beat of an active transmitter, which is the only kind of beat that the correlator takes. A received beat of a null, an illegal index or an inactive transmitter sets none of them. The payload of a stage (position, select, transmitter and drift enable) loads only when a flag of the stage ahead is set, and is read only while one of its own flags is set. The eight flags share one gate, which is open while any flag or the decision ahead of stage 1 is set.

The correlator narrows its inputs, selects the neighbour and checks the pair ahead of its operand registers, and then takes two stages. Each conjugate product of ``a`` (the current quotient) and ``b`` (the neighbour or the previous quotient) is formed from three real products, which give the parts of "Correlator inputs" exactly:

::

   common = ai*(bi - bq)
   re     = common + bq*(ai + aq)
   im     = common + bi*(aq - ai)

The neighbour value, its expected position and the spacing are selected by the transmitter of the beat. A beat without a transmitter (a null, an illegal index or a subcarrier of an inactive transmitter) keeps the select of the last beat, taken from the transmitter in the operand registers. Nothing is loaded from the selection on such a beat, and holding it keeps the multiplexers, the Booth encoders and the operand register inputs behind them still. The sums and differences are formed ahead of the operand registers in 13 bits, and the factors ``ai``, ``bi`` and ``bq`` are registered as their six Booth digits. The slope and drift products share the digits, sum and difference of the current quotient. The first stage forms the six real products, each as one adder tree with one carry-propagate adder. ``bq*(ai + aq)`` reaches 2^23 and is kept in 25 bits, the other products in 24. The second stage adds them into the 25-bit parts. The product pair is broadcast to all accumulator banks, and only the bank of the subcarrier's transmitter is clocked. The clock-gate enables of both units are those of release 1.2.

The RTL writes every product as its Booth rows, each with its sign bit inverted and one constant for the sign extension of all rows, because the synthesis script extends both operands of a signed ``*`` to the full product width, which about doubles the partial products. The three-product form is not used in the input stage, since its data sum and difference would sit between the FFT input port and the operand registers.

At ``NUM_TX`` of 2, ``make area-units`` (the flow's synthesis with the hierarchy kept, buffers and ties left out) gives 59,173 um2 for the input stage and 92,091 um2 for the correlator on the RTL of release 2.0, against 87,360 and 129,357 um2 for release 1.2's four real products per complex product. At placement (``make place``) the worst setup slack at the slow corner is +0.61 ns on the input stage's paths and +0.89 ns on the correlator's, with ideal clocks.

Gap schedule
~~~~~~~~~~~~

====================== =============================================================================
gap cycles             step
====================== =============================================================================
0 to 9                 the correlator and accumulator pipelines drain
8                      the tracker starts
9 + 6k                 vector k enters the vectoring CORDIC, the drift sum of transmitter t as vector 2t and its slope sum as vector 2t + 1
12                     the output pass of the previous symbol has drained, so states may be written
19 + 6k                the angle of vector k is in its state register
20 + 13t               the slot of transmitter t starts
20 + 13 x ``NUM_TX``   all states are written and ``SYMBOL`` is raised
120                    the next map is taken and entries 0 to 3 are read
128                    first beat of the next symbol at the earliest
====================== =============================================================================

A vector of a transmitter that was not active keeps its place in the sequence but does not enter the CORDIC, and that transmitter's angles keep their values.

The schedule ends in gap cycle 20 + 13 x ``NUM_TX``, which is 46 at ``NUM_TX`` of 2 and 98 at 6, against the limit of 110 at 6. Slot 0 starts in gap cycle 20 so that its step 5 finds the slope angle of transmitter 0, which is in place in gap cycle 25, and its step 0 the drift angle, in place in gap cycle 19. The CORDIC takes 2 x P = 12 cycles per transmitter, one less than T, so the angles of every later transmitter are also in place before its slot reads them. The first state is written in gap cycle 23. In the testbench the interrupt rises 50 cycles after the last beat at ``NUM_TX`` of 2 (``make sim``) and 101 at 6 (``make sim-gap``), that is, in cycle r + 3 and r + 2 after ``SYMBOL`` is raised in gap cycle r, as the phase of ``cfg_clk`` falls (interface specification, event and interrupt timing). A shorter slot alone would end the schedule at most one cycle per transmitter earlier, since the CORDIC needs 12. The gap cannot be shortened by pipelining across symbols, since the correction of symbol n needs the states updated with symbol n.

Correction latency
~~~~~~~~~~~~~~~~~~

Output beat k leaves 11 cycles after pass cycle k. The quotient of the beat is read in the cycles after pass cycle k and reaches the rotator from the pin register of its quotient buffer in cycle k + 3. The angle is formed from the pre-read index in cycles k to k + 2, so the rotation starts with the quotient.

================ ==========================================================================================
cycle            step
================ ==========================================================================================
k                tau, phi and centre of the beat's transmitter are selected by the one-hot index, and the offset k - c (10 bits) is registered with tau and phi
k + 1            phi + (k - c) x tau modulo 2^24, from five radix-4 Booth rows of tau and the row of phi in one carry-save tree and one adder. Bits 23 to 7 and the OR of bits 6 to 0 are registered, which is all that the rounding reads
k + 2            rounding to 16 bits, negation and the choice of the quarter turn, then the start residual and the turn are registered
k + 3 to k + 9   micro-rotations 2j and 2j + 1 in cycle k + 3 + j. Each stage registers x, y, the residual and the turn
k + 10           gain product, rounding and saturation into the output register
k + 11           the corrected beat is at the port
================ ==========================================================================================

Every stage keeps a valid bit and a live bit for its beat on the rotator's unit clock. The live bit is set for a beat that is rotated, and it is the enable of the next stage's data gate, so a beat that leaves as zero clocks no data register, and the port register takes zero from the live bit of the last stage. The output fields of a beat (``tlast``, the null flag and the index) are read only at the port register, so they are not carried through the stages. They wait in a ring of ten entries with a gate each. The entry selected by the write pointer loads with each beat that enters, and the read pointer advances with each beat that leaves the last stage. The stages form a plain ten-cycle delay, so at most ten beats lie between the two pointers. Beat b is read at the edge that ends its cycle in the last stage, and beat b + 10 enters at that edge at the earliest, so every entry is read before it is written again, however the passes are spaced. A pass beat loads five ring flops.

Three micro-rotations with exact rounding take 7.4 to 8.4 ns at the slow corner after placement, which does not fit the 7.8 ns left of the period, so the rotation takes two per stage, and the plan's 10 cycles became 11, one cycle inside the limit of 12.

The x and y values are 18 bits wide in every stage. A quotient has a magnitude of at most 32768 x 1.414 = 46,341, and the 14 micro-rotations grow it by their gain of 1.6468 to 76,313, which needs 18 bits with the sign. The residual is kept inverted, starts at 16 bits and loses 2 bits per stage, down to 4 bits ahead of the last stage. Each stage also holds the inverted sign of its residual in a flop of its own, so that the x and y adders each take half of the sign's fanout.

The quarter turn is applied after micro-rotation 13 and not ahead of the first. The last stage swaps x and y and complements the one that is negated. Because ``rnd`` is odd (``rnd(-v, s) = -rnd(v, s)``), each micro-rotation commutes with a quarter turn, so the result is bit-exact. The +1 of the negation goes into the gain product.

The gain product is the sum of six shifted copies of the operand (19898 = 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1) and a bias row, which holds 2^14 for the rounding, 19898 for the negation, 3 for the three subtracted copies and -1 for a negative product. Five carry-save levels reduce the seven rows to two, and one adder gives the sum. The saturation does not wait for that adder. The operand itself is compared with the two thresholds below, since ``rnd(53961 x 19898, 15)`` is 32767 and ``rnd(-53963 x 19898, 15)`` is -32768.

=============================== ==============================
operand (after the negation)    output
=============================== ==============================
53962 or more                   32767
-53964 or less                  -32768
otherwise                       ``rnd(operand x 19898, 15)``
=============================== ==============================

The adders of the 28 micro-rotations and of the gain product are Sklansky prefix adders written in the RTL. Synthesis maps ``+`` onto a Kogge-Stone network, which has the same depth and nearly twice the prefix cells. The angle's carry-save tree and the residual steps keep the synthesis adder.

The rotator was measured with ``NUM_TX`` of 2. ``make area-units`` gives its logic area with the flow's synthesis settings and the hierarchy kept, and the slack comes from OpenSTA with placement parasitics on the database of ``make place``.

=============================================== =============== ===============
figure                                          release 1.2     this design
=============================================== =============== ===============
logic area (um2)                                112,515         98,401
flops                                           542             529
worst slack into the first stage (ns)           +0.11           +0.37
worst slack between two rotator registers (ns)  +0.27           +0.58
=============================================== =============== ===============

The path into the first stage starts at the select and pin registers of the quotient buffers and crosses the block to the rotator, so its slack depends more on the placement than on the rotator.

Size and floorplan
------------------

Release 2.0 is an area-recovered derivative of release 1.2, with the lock detection in its RTL and every output bit-exact to release 1.2. Its synthesis, with the flow's settings (``make synth``, slow corner, ABC area script after ``SYNTH_ARGS = -noabc``), gives these counts for each transmitter count (``make sizing``). Logic cells and area leave out buffers and ties, which the floorplan removes before placement.

======== ============ ============= ======= ===========
NUM_TX   logic cells  logic, um2    flops   clock gates
======== ============ ============= ======= ===========
2        32,616       422,009       2,890   121
3        35,046       458,125       3,296   142
4        38,040       500,040       3,699   163
5        41,429       567,621       4,105   184
6        44,339       602,056       4,508   205
======== ============ ============= ======= ===========

Each transmitter costs about 2,900 logic cells, and the shared logic about 26,800. ``NUM_TX`` of 2 stays nearest to the planned 31,000 placed cells and is the value built. The generic RTL, the model and the vectors still run at every count from 2 to 6, and ``make sim-gap`` shows the gap schedule holding at 6 (see "Gap schedule").

Release 1.2's RTL gives 42,485 logic cells and 538,062 um2 with the same settings, so release 2.0 has 21.6% less logic area. The table below gives the area of each unit with the hierarchy kept for the measurement (``make area-units``, the flow's settings, buffers and ties left out). Kept boundaries stop some optimisation, so its totals lie above the flat figures.

=================================== ============ ============
unit                                release 1.2  release 2.0
=================================== ============ ============
tracker with its CORDIC and states  143,620      93,452
of which vectoring CORDIC           56,274       32,485
correlator                          129,357      92,091
rotator                             112,515      98,401
input stage                         87,360       59,173
accumulator banks (2)               67,140       53,328
register file                       26,438       26,872
map reader                          13,438       13,416
AXI4-Lite slave                     8,375        8,375
sequencer                           8,154        8,190
quotient buffer control             6,711        6,766
reference loader                    3,680        3,680
resets, unit gates, top level       1,168        1,163
total                               607,956      464,907
=================================== ============ ============

The recovery is made at its causes. The synthesis script extends both operands of a signed multiply to the full product width and builds every adder as a Kogge-Stone network, so the multipliers of the input stage, the correlators, the rotator's angle and the tracker are written as radix-4 Booth rows summed in one tree, and the rotator's micro-rotation and gain adders as Sklansky adders ("Pipeline", "Correction latency"). Each correlator product takes three real multiplies. The vectoring CORDIC, which converts only 2 x ``NUM_TX`` sums in each symbol, is iterative, and the tracker's multiplier is folded onto one 24 x 9 pass ("Vectoring CORDIC", "Tracker", "Gap schedule"). The accumulator banks hold each sum in the width that its bound needs ("Accumulators"). In the register file the byte gates below the response gate save about 2,400 um2 and the copy of a held write ("Tracker") costs about 2,900 um2.

The flow keeps ``SYNTH_ARGS = -noabc``, because the ABC pass of the synthesis script maps every adder as a ripple chain (run record 03). With the accumulator banks of "Accumulators", the pass gave 500,326 um2 against 525,231 um2, but ``make place`` then left 68 endpoints within 0.3 ns of failing against 4, and the banks at +0.04 ns. Han-Carlson adders in place of Kogge-Stone (``SYNTH_OPERATIONS_ARGS``) gave 503,202 um2, with 31 such endpoints and the banks again at +0.04 ns.

The core is a 4:1 rectangle sized for 53% utilisation at the first floorplan, counting the cells with their scan flops, the spare cells and the four SRAMs. The cells take 422,009 um2, the swap to scan flops adds 41,949 um2, the spare cells with their tie cells 15,190 um2 (see "Spare cells") and the SRAMs 318,880 um2 (4 x 416.64 x 191.34 um). The core therefore needs (422,009 + 41,949 + 15,190 + 318,880) / 0.53 = 1,505,713 um2, which is 2,454 x 614 um at 4:1. Rounded up to whole rows of 3.78 um and then to four times that height in sites of 0.48 um, the core is 163 rows by 5,135 sites, 2,464.80 x 616.14 um. The synthesis report (flow/scripts/synth_report.tcl) repeats this derivation for each synthesis.

The four SRAMs form one strip along the north edge of the core, from the west end, in the order ``u_map0``, ``u_map1``, ``u_qbuf0``, ``u_qbuf1``, in orientation R0 so that their pins face south towards the logic. The strip is about 1,700 um long, and the logic fills the band below it and the full height east of it, in data-flow order from west to east. The FFT input pins lie on the south edge under the map SRAMs, the corrected output on the north edge east of the strip, and every other pin on the west edge.

The block grid has Metal1 rails joined straight to TopMetal1 straps that run north to south and carry the block's supply pins. Metal5 straps run east to west over the SRAM strip only, as a macro grid that crosses the SRAMs' Metal4 supply stripes in their lowest 38.8 um and in the array band above. Metal5 straps over the standard-cell rows, as the plan had them, stopped the grid generator (PDN-0179) at every pitch and offset tried, so the cell rows are fed from TopMetal1 alone. Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

RTL freeze
~~~~~~~~~~

The RTL of release 2.0 is frozen from the commit that declares it in the README, after the area recovery and the fixes of design review L1 and L13. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit and run record.

The outline is frozen with it, as derived above from the starting utilisation of 53%, and is 10.1% smaller than that of releases 1.x (2,610.24 x 657.72 um, 1,716,807 um2):

========== ==================== ==============
outline    width x height, um   area, um2
========== ==================== ==============
die        2,474.40 x 623.70    1,543,283
core       2,464.80 x 616.14    1,518,662
========== ==================== ==============

The core is 163 rows of 3.78 um by 5,135 sites of 0.48 um, with a margin of 10 sites (4.80 um) east and west and one row (3.78 um) north and south. The sign-off configuration holds the die's width and height as goals.

Clocks, resets and modes
------------------------

``clk`` (8.333 ns) and ``cfg_clk`` (16.666 ns) come from one source, and ``cfg_clk`` rises with every second rising edge of ``clk`` at the block's pins. Paths between them are timed as ordinary synchronous paths, with the alignment skew added as inter-clock uncertainty. The AXI4-Lite slave and the interrupt register run on ``cfg_clk``. The register file and the engine run on ``clk``. Requests from ``cfg_clk`` cross as a request level that the ``clk`` side answers with an acknowledge level, so each is performed once, and a reset of either domain alone leaves both levels low (interface specification, "Request crossing"). Events cross the other way as levels held until acknowledged, because a pulse of one ``clk`` cycle can fall between two ``cfg_clk`` edges. The ``clk`` side clears a pending bit only once the ``cfg_clk`` side has sampled it, so an event raised in the cycle that ends with a ``cfg_clk`` edge stays pending for the next edge even when an earlier event of its bit was sampled at that edge.

Both reset inputs are sampled by two-flop synchronisers on ``cfg_clk``. ``rst_n`` closes the configuration port first and then asserts the ``clk`` domain's reset on a clock edge, so no register outside the synchronisers sees an asynchronous edge. The effects of each reset alone and their minimum lengths are given in the interface specification.

======== =========== ============= ====================================
mode     ``scan_en`` ``test_mode`` clocks
======== =========== ============= ====================================
func     0           0             ``clk`` 8.333 ns, ``cfg_clk`` 16.666 ns
shift    1           1             both 40 ns (25 MHz)
======== =========== ============= ====================================

In shift mode every clock gate but the spare gates is open through its test enable, and every reset synchroniser is bypassed, so the flops' resets follow the reset ports, which must be held high. The spare gates have their test enable tied low, and their flops are on no chain (see "Spare cells"). The flops are stitched after placement into eight chains of equal length, to within one flop. Chains 0 to 6 hold ``clk`` flops only, in strips from west to east. Chain 7 starts with every ``cfg_clk`` flop and ends with the westmost ``clk`` flops, and a lockup latch (``scan_lockup_7``, ``sg13g2_dllrq_1``) sits between the two parts. The latch is open while the ``cfg_clk`` of the last ``cfg_clk`` flop is low, so the first ``clk`` flop after it takes the bit shifted on the edge before, whatever the skew between the two trees. ``scan_in[7]`` is therefore timed against ``cfg_clk`` and ``scan_out[7]`` against ``clk``. The second stage of each reset synchroniser follows its first stage in the same chain, so no chain ends on a first stage.

Power and clock gating
----------------------

At least 90% of the flops sit behind clock gates. Unit gates stop whole units when no symbol, pass or gap work is in progress. Fine gates stop each register group while it holds, in particular each accumulator bank, which is clocked only on its own transmitter's subcarriers, and the input and correlator operand registers, which are gated off for null and inactive subcarriers. On those subcarriers the correlator also holds its neighbour select, so the logic ahead of its operand registers does not switch either. A transmitter that the active mask disables is treated like a null, which is what makes half load cost well under full load. The quotient buffers are enabled only for the subcarriers that need them (see "Symbol validity"), and every SRAM is disabled between symbols.

Power that does not follow the load sets both ratios. At half load the symbols, passes and map reads run exactly as at full load, so the unit gates are open for the same cycles, and only the fine gates below them see fewer subcarriers. Everything ahead of a fine gate therefore costs the same at both loads: the clock tree ahead of the gates, the branches below the unit gates, the map reader and the sequencer. The clock structure below keeps that part short.

Clock structure
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 42 34

   * - gate level
     - clock
     - gates
     - stops
   * - unit
     - ``clk``
     - ``u_front_gate``, ``u_gap_gate``, ``u_back_gate``
     - the input stage, correlators and accumulator banks outside a symbol and its drain, the tracker outside the gap schedule and the requests of the lock detection, the rotator outside a pass
   * - fine, below a unit gate
     - ``clk``
     - one for each register group of those units (operands, products, results, each bank's slope and drift sums, each rotation stage's data, each entry of the rotator's output ring)
     - each group in cycles without a subcarrier of an active transmitter that needs it, and each ring entry except in the cycle in which its beat enters
   * - fine, on the root
     - ``clk``
     - sequencer (eight groups, see "Sequencer, loader and register file"), map reader (address, read flags, pre-read count, pin registers, four slot flags and four slot payloads), quotient-buffer control (stage flags, three stage payloads, two pin registers), reference loader (port register with the word counter, status), register file (response register, control register, copy of a held write, handshake and events)
     - each group outside its own accesses. A slot's payload (reciprocal and transmitter) loads only for a subcarrier of an active transmitter. The flags come from the one-hot transmitter decode, which is zero for a null or illegal entry. A quotient-buffer stage loads only for a beat that reads, writes or is correlated
   * - fine, below the response register's gate
     - ``clk``
     - one for each written byte of every transmitter's comb and gain registers, and those of ``LOCK_LIMIT`` and ``LOCK_CTRL``
     - each byte outside a write that acts on it
   * - spare
     - ``clk``
     - the eight spare clock gates, enable and test enable tied low
     - their spare flops always (see "Spare cells")
   * - SRAM
     - ``clk``
     - one in each SRAM wrapper, enabled by the access
     - the macro's clock in cycles without an access
   * - fine
     - ``cfg_clk``
     - AXI4-Lite slave groups
     - each group outside its transfers

The gates are placed by a flow step at the end of global placement, which finds them by their cell. Each gate that clocks registers or an SRAM is placed at the mean position of its sinks, so that its gated branch is as short as the group allows. Each unit gate is then placed at the mean position of the gates below it. The tree ahead of a gate thus ends where the gate's own branch starts.

The clock tree is built in four steps. The tree builder first builds every tree through the gates, with leaf clusters of 8 sinks (the Liberty fanout limit) and buffers every 200 um, and without its own latency balancing. That balancing placed about 180 ``sg13g2_buf_16`` in chains ahead of the gates, so that they toggled at every load (run records 13 and 14).

The upper levels of the trees from the ``clk`` pin and from each unit gate run at both loads, and the tree builder grows H-trees of up to eight levels there for 27 to 150 sinks. They are rebuilt. Their sinks (clock gates, leaf clusters and single registers) are cut along the longer side of their bounding box into groups of 8, all but one of them full, and each group gets a buffer at the centre of its sinks. The group buffers are grouped the same way until at most 8 remain. Registers and clock gates are grouped apart at every level, so that a subtree holds only registers or only gates. A buffer at the ``clk`` pin and one after each unit gate drive the top level, so that the pin sees one buffer's input and a gate's weak output drives one short net.

Every clock buffer is then sized for its load at the slow corner. Nearly every clock net carries less than 60 fF, yet the tree builder puts ``sg13g2_buf_16`` at every level, which draws four times the internal power of ``sg13g2_buf_4``. A buffer that drives only sinks gets ``sg13g2_buf_4`` up to 60 fF, ``sg13g2_buf_8`` up to 120 fF and ``sg13g2_buf_16`` above, which keeps its output transition near 0.13 ns. A buffer that drives further buffers keeps at least ``sg13g2_buf_8``, whose stage delay at the usual 45 fF is within 15 ps of ``sg13g2_buf_16``'s (run record 17).

Last, the flow balances the tree itself, with small delay cells on the branches that arrive early. The target is the mean clock arrival of the registers behind two gates (unit and fine) at the slow corner. A register group more than 0.2 ns earlier than the target gets a chain of ``sg13g2_dlygate4sd3_1`` cells, about 0.65 ns each, and the chain length is the group's earliness rounded to the nearest whole cell. After a fine gate the chain feeds one ``sg13g2_buf_4``, which takes over the loads of the branch (the roots of the group's own leaf tree), so no buffer drives more than 8 sinks, and the chain toggles only with the group. Registers without a gate get their chain ahead of the buffer that drives them. Where every register below a buffer of the rebuilt levels is early, the shortest of their chains sits once ahead of that buffer, and the branches below it take only the rest. No chain makes a group later than the latest register was before balancing. The SRAM clocks are left out and stay early, which favours the SRAMs' 6.4 ns read. The root of ``cfg_clk`` is then delayed by ``sg13g2_buf_2`` cells of about 0.1 ns at its pin, until the mean arrival of its registers agrees with that of the ``clk`` registers at the slow corner to about one cell, because the crossings between the two clocks are timed as aligned clocks. That agreement holds on placement estimates only. The long wires of the ``clk`` tree come out faster once extracted, while the short chain at the ``cfg_clk`` pin does not, so on the routed design the ``cfg_clk`` registers arrive later than the ``clk`` registers (0.48 ns at the slow corner in run 30, run record 24). Every path between the two clocks is timed with the extracted arrivals and meets timing.

The lock detection hangs none of its gates or flops of the ``clk`` domain on the free-running part of the ``clk`` tree, since a new sink there draws power at every load and raises the half-load ratio. The byte gates of the register file, those of ``LOCK_LIMIT`` and ``LOCK_CTRL`` among them, take the clock of the register file's response register (``u_csr.u_response_gate``), which ticks only in a cycle in which a request acts, and every write is such a request. The four gates of the lock detection (its innovation checks, the two run counts and the status of the cycle before) and bit 7 of the register file's pending events take the tracker's unit clock behind ``u_gap_gate``. That gate's enable is therefore the sequencer's gap window or a request of the lock detection: a pass or run count of a transmitter that is held at 0 (``ACTIVE`` clear, engine disabled, or its states clearing) that is not yet 0, a ``LOCK_STATUS`` that differs from its value in the cycle before, or a ``LOCK`` event raised, or pending while the configuration domain is out of reset. Bit 7 of ``IRQ_STATUS``, ``IRQ_ENABLE`` and the acknowledge of the ``cfg_clk`` side have no gate, like their bits 0 to 6. The first build of ECO 1 hung its gates on the free-running tree and missed the half-load aim of release 1.1 (run record 19), and the second meets it (run record 20).

Outside the sequencer's gap window ``u_gap_gate`` is open only for the lock detection, and only for a bounded time. A transmitter that becomes held at 0 (its ``ACTIVE`` bit cleared, its activation, an enable or a disable) or a change of ``LOCK_STATUS`` can open the gate only in the cycle in which it happens, and the run counts, pass bits and status of the cycle before are loaded at the edge that ends that cycle, so the request ends there. A ``LOCK`` event raised in cycle r keeps the gate open up to cycle r + 3, because the ``cfg_clk`` side takes the pending bit at the first ``cfg_clk`` edge that ends cycle r + 1 or a later cycle, and the bit is cleared at the next ``clk`` edge. The core reset clears a pending event when the ``clk`` domain's reset asserts, and the gate stays closed until that reset ends. A configuration reset holds off the ``cfg_clk`` side, and an event raised during it is delivered when it ends (interface specification, "Configuration reset"). The gate must then stay closed for a pending event while the configuration reset lasts, and may stay open for it from the cycle in which the configuration domain leaves reset (after e2 of the release) up to 3 cycles later. The pending bit therefore opens the gate only while the configuration domain is out of reset. While that reset lasts the bit keeps its value, and an event raised during it still sets the bit, since the lock detection asks for the gate in the cycle in which ``LOCK_STATUS`` changes.

Sequencer, loader and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer, the reference loader and the register file keep no register on the free-running ``clk``, because their registers hold in most cycles at every load. The sequencer's registers are split into eight groups of 8 to 18 registers at ``NUM_TX`` of 2, each behind its own gate on the root.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - gate
     - registers
     - open in a cycle with
   * - ``u_count_gate``
     - ``gap``, ``in_symbol``
     - a first or ``tlast`` beat, or the gap counter below its limit outside a symbol
   * - ``u_received_gap_gate``
     - ``received_gap``
     - the count below 255, or the ``tlast`` of a received symbol
   * - ``u_position_gate``
     - ``stream_position``
     - a stream running or starting, or a position other than 0
   * - ``u_control_gate``
     - ``armed``, ``pass_armed``, ``receiving``, ``stream_active``, ``pass_running``, the unit clock windows ``front_clock_on`` and ``back_clock_on``, the pulses ``clear_all``, ``accumulator_clear``, ``symbol_start`` and ``tracker_start``, the counts and events
     - a first, ``tlast`` or missing beat, position 511, a pulse or event set, or one of the limits tested by the armed flags and windows about to be crossed
   * - ``u_drain_gate``
     - ``pass_guard``, ``flush_drain``, ``front_hold``, ``back_hold``
     - the end of a pass, a counter other than 0, or a beat that reloads ``front_hold``
   * - ``u_symbol_gate``
     - ``mode``, ``stop``, ``pass_is_flush``, ``discard_open``, ``bad_index_seen``, ``pending``, ``mask_pending``, ``pending_previous_valid``, ``write_buffer``, ``tracker_pending``, ``tracker_busy``
     - a first or ``tlast`` beat, an enable, disable or mode change, the start of a flush, the tracker's start or end, an illegal index in reception, or the map that an open discard uses up
   * - ``u_map_gate``
     - ``map_taken``, ``take_age``, ``preread_request``, ``preread_valid``, ``preread_age``, ``mask_receive``
     - a first or ``tlast`` beat, a map that can be taken, a pre-read that can start or is due, an age below its limit, a mode change or the start of a flush
   * - ``u_activation_gate``
     - ``previous_valid``, ``clear_tx``, ``gap_hold``, ``gap_clock_on``
     - a configuration request raised or a write held, a first, ``tlast`` or missing beat, position 511 in reception, the pause limit of the gap counter, an enable or disable, the tracker's end, or ``gap_hold`` or ``clear_tx`` other than 0

Each gate is open in every cycle in which a register of its group would load a new value, and in a few cycles more. The gates on the root see their clock about 1.4 ns ahead of the registers at the slow corner, since the rebuilt upper levels of the tree group gates apart from registers. The enables are therefore formed from registers, and ``s_axis_fft_tvalid`` and ``s_axis_fft_tlast``, which arrive 3.0 ns into the cycle, enter only the last gates of an enable. Outside the counters a beat changes the sequencer only as a first beat, a ``tlast`` beat or a missing beat in reception, so these are the only terms of the FFT stream. The activation group loads from the register file's ``activate``, which is decoded late in the cycle from the configuration request. Its gate therefore opens for every cycle in which a request is raised or a held write waits, which covers every write of ``CTRL``. At half load the groups are open mainly while the stream position steps and while the two gap counters count.

The reference loader's word counter and skip flag load only on an accepted word, so they take the port register's gate (``u_port_gate``). Its ownership flags and ``s_axis_ref_tready`` are behind ``u_status_gate``, which opens for a take, a release, a discard, a commit, a valid word 511, and in the cycle after reset, in which ``tready`` rises. The write, commit and map-error pulses are behind ``u_pulse_gate``, which opens for a valid word or a pulse still set. Its enable takes ``s_axis_ref_tvalid`` in place of the accept, so that the input, which arrives 4.2 ns into the cycle, reaches the gate through one cell. The SRAM select of a write is the port register's target select, which the loader reads only with the write and the commit that follow an accepted word.

The register file's acknowledge, the flags of a held write and bits 0 to 6 of the pending events are behind ``u_handshake_gate``. It opens while a request is raised or acknowledged, a write is held, a configuration reset meets a live copy, or an event is raised or pending. The ``cfg_clk`` side takes a pending event at its next edge, so outside a configuration reset an event keeps the gate open for at most three cycles.

``make gate-proofs`` proves for the eight gates of the sequencer, ``u_status_gate`` and ``u_pulse_gate`` of the loader, ``u_handshake_gate`` of the register file, ``u_flag_gate`` of the quotient-buffer control and ``u_preread_gate`` and ``u_pipeline_gate`` of the map reader that forcing the gate open changes no register or output of its unit. The sequencer's proofs assume that ``map_available`` implies ``map_holding`` and that a nonzero ``activate`` implies ``request_open``, which the same target proves in the loader and the register file, and the pipeline gate's proof holds ``test_mode`` at 0. The gates that are load enables are proved by what their registers keep. Whenever a read, write or active flag of a quotient-buffer stage is set, the stage's payload behind ``u_stage_1_gate`` to ``u_stage_3_gate`` equals a copy loaded in every cycle, and so do the SRAM pins, the correlator's inputs and the previous quotient of a read. The loader with ``u_port_gate`` gives the same outputs as the loader before its word counter took that gate, with the select, address and data compared only in the cycles that read them (a write, and for the select also a pending commit) and with ``test_mode`` held at 0. The rotator's ring and live bits give the same ``m_axis_corr_tvalid``, ``tlast`` and ``tuser`` as a ten-stage shift of the pass fields, for any pattern of ``pass_valid``, proved by one step of induction on the ring's pointer and entry invariant. The rotator's stage data gates, enabled by the live bits, are proved the same way: whenever a stage's live bit is set, its registers equal those of a copy whose test enable loads every stage in every cycle, and ``m_axis_corr_tdata`` equals the copy's with every valid beat. The arithmetic between the stages (the ramp, the micro-rotations and the gain product) is cut in both copies and held equal where the registers that it reads agree, and formal/rotator_cuts.ys checks in the netlist that those registers are all that each cut reads. One step of induction proves it in about 4 s.

Standard-cell power is measured on the routed design with extracted parasitics at the typical corner for three testbench runs: full load (all transmitters active), half load (``NUM_TX / 2`` transmitters active, rounded down, so one of two) and idle (clocks running, no symbols). Idle must be at most 15% and half load at most 60% of full load.

Spare cells
-----------

From release 2.0 the block carries spare cells for later metal-only changes, sized for a change of the size of the lock detection of ECO 1 (160 logic cells, 54 flops and 6 clock gates). They sit in eight islands of equal content, each with one clock gate and the eight flops behind it. The table gives the cells of the sg13g2 library without their ``sg13g2_`` prefix.

============ ========================================================== ========== =====
kind         cells                                                      per island total
============ ========================================================== ========== =====
flop         ``sdfrbpq_1``                                              8          64
clock gate   ``slgcp_1``                                                1          8
logic        ``inv_1`` 10, ``inv_2`` 4, ``nand2_1`` 10, ``nor2_1`` 10,  75         600
             ``and2_1`` 6, ``or2_1`` 6, ``xor2_1`` 5, ``xnor2_1`` 5,
             ``mux2_1`` 5, ``a21oi_1`` 5, ``o21ai_1`` 5, ``nand3_1`` 2,
             ``nor3_1`` 2
buffer       ``buf_1`` 30, ``buf_2`` 12, ``buf_4`` 8                    50         400
tie          ``tielo`` 29, ``tiehi`` 1                                  30         240
============ ========================================================== ========== =====

Every input of a spare cell is held by a tie cell of its own island, and no tie cell drives more than 8 pins (the Liberty fanout limit). Outputs are left open, apart from the clock gate's, which clocks the island's eight flops and nothing else.

================ ============ =================================================
cell             pin          connection
================ ============ =================================================
clock gate       ``CLK``      ``clk``, as a sink of its tree
clock gate       ``GATE``     tied low
clock gate       ``SCE``      tied low
clock gate       ``GCLK``     ``CLK`` of the island's eight flops
flop             ``CLK``      ``GCLK`` of the island's clock gate
flop             ``D``        tied low
flop             ``SCD``      tied low
flop             ``SCE``      tied low
flop             ``RESET_B``  tied high
flop             ``Q``        open
logic, buffer    inputs       tied low
logic, buffer    output       open
================ ============ =================================================

The clock gates take ``clk`` itself, so an ECO that drives a gate's enable finds a built and timed clock. They hang on the free-running part of the tree beside the functional gates, so their clock pins toggle at every load (see "Clock structure"). Because their test enable is tied low as well, the spare flops stay unclocked in shift mode too. The timer propagates the tied enables through the gates, so the spare flops carry no clock in either mode and are not timed until an ECO frees a gate. Spare flops are on no scan chain. Their scan enable and scan data are tied low, and an ECO that takes one into a chain must stitch it itself.

Names begin with ``spare_`` and the island number, for example ``spare_3_clock_gate``, ``spare_3_flop_5``, ``spare_3_nand2_1_7`` and ``spare_3_tielo_2``. The nets of island 3 are ``spare_3_gated_clock``, ``spare_3_tie_low_N`` and ``spare_3_tie_high_N``, so that no net takes a cell's name, which a Verilog netlist does not allow. The flow and the project's checks recognise spare cells by that prefix.

The flow stage ``spares`` (flow/scripts/spares.tcl) inserts them after the power grid and before global placement. It finds the outline by query, so it works unchanged on a new floorplan. Each island is 100 sites wide and as many rows high as its cells need with a free site after each cell and 30% to spare (16 rows, 48.00 x 60.48 um, on the outline of release 2.0). An island must lie wholly on rows and keep 20 um (rounded up to whole sites and rows) from any row end, which keeps it out of the SRAMs, their halos and the core edges. The islands are spread over the row area by k-means clustering of points along every row, and each takes the legal position nearest its cluster centre that overlaps no other island. The cells are placed row by row, with the clock gate among its flops, and are fixed and dont_touch, so repair, buffering, scan stitching and the clock tree leave them as they are, and they count in the utilisation. The stage records each island's outline in the database as the property ``spare_island_N`` for the checks.

Three later stages must know them. Global placement leaves the spare clock gates where they are. Scan stitching leaves out every spare flop. The clock tree stage lifts dont_touch from the spare gates and detaches their outputs, so that the tree builder takes each gate as a sink of ``clk`` like any other gate and neither the tree builder nor the delay chains reach the spare flops. Once the tree is balanced, the outputs are joined again and dont_touch is set back.

``make check-spares`` holds the placed and the final database to this section. It counts the spare cells of both by cell and island, used and unused, and fails when one is missing, lies outside its island or is not fixed, when an island leaves the rows or meets a macro, when a tie drives more than 8 pins or a pin outside its island, or when a spare of the final database differs from the placed one in cell, place or orientation. A spare logic cell, buffer or flop counts as used once its output is connected to a net, and a spare clock gate once its ``GATE`` is driven by anything other than a tie cell. An unused spare must be dont_touch and connected as in the table above. A tie may be left without loads only in an island with a used spare. A used spare may take no input from a tie and must be the only driver of its output net. A used clock gate takes ``SCE`` from ``test_mode``, a used flop takes ``SCE`` from ``scan_en``, and a used flop's clock gate must be used. ``make check-spares-bad`` runs it on five copies of the final database: one spare removed, one moved 100 um out of its island, one output joined to a functional net, one used nand gate that keeps an input on its tie, and one unused gate with an input on a functional net. Each must fail for its own reason.

ECO 2
-----

ECO 2 adds ``SAT_COUNT`` (section "Saturation count") in metal and via layers only, for release 2.1, to the routed database that these sources build with ``make final`` (the base layout). Every cell of the base layout keeps its master, place and orientation, fill included, the new logic lies in spare cells alone, and the base layers, ``TopVia1`` and ``TopMetal1`` are those of the base layout. The change is kept as a patch of the RTL, model, bench and generator (eco/eco2.patch), and ``make eco2`` applies it to a copy of the sources and carries it into the base layout.

The input stage flags a quotient that saturates from its product registers and qualifies the flag with their valid bit. The flag is decided from bits 28 to 9 of each product without forming the rounded value: without a carry into bit 15 the rounded value lies in range when bits 28 to 25 are all equal, and with it (bits 24 to 10 all set and a round up) when bits 28 to 26 are all set. The count and ``SAT_COUNT`` sit in a unit of their own on ``clk`` itself, as the spare gates and flops do, each behind its own gate. The count's gate opens for the start of a reception and for a saturated quotient, and the gate of ``SAT_COUNT`` for ``SYMBOL``. ``SAT_COUNT`` is read beside the base design's multiplexer, which returns zero at its address, and its bits join bits 9:0 of the response register's input by an OR, so the base design's read path is kept as it was and only extended.

The gate-level patch comes from two syntheses of the patched RTL. The flow's own synthesis gives the netlist that the equivalence check compares. A second one maps the RTL onto the masters of the spare logic cells alone, without the three-input and and-or gates, of which an island holds only two or five. The read of ``SAT_COUNT`` names its and-or cells in the RTL, because synthesis otherwise folds the OR into the base design's read multiplexer, whose paths from the request have the least slack of the register file. eco/cones.py compares the registers of the mapped netlist with the base synthesis by function, with the same random words on every register output and port of both, and finds the new registers and the register inputs whose function changed (bits 9:0 of the register file's response register). It builds their cones from nets of the database where the base netlist has a net with the same values, and from new cells elsewhere. Equal words only suggest equal nets: in the first plans, nets of the input stage's rounding that differ from the saturation flag at the rounding edges alone were taken, and the final netlist then counted parts that round to exactly -32768. Each such net is therefore proved equal by SAT in Yosys before it is used, and rebuilt where the proof fails. A net of the database whose setup slack at the slow corner is below 1.5 ns (eco/scripts/critical.tcl) is rebuilt rather than loaded too, unless the change extends its old value, because new loads on the register file's decode nets cost its paths from the request up to 0.9 ns.

eco/assign.py gives each clock gate of the plan the spare gates of as many islands as its registers need, seven to an island, so that each island keeps an unused flop on its tie-high cell. Every other cell takes a spare of its master, or of the complement with an inverter behind it, in the island nearest the place that its connections pull it to, and the cones into the response register go first. The patch stage takes each used spare's inputs off their ties and joins them. A source joins at the net of its buffer or delay tree that passes nearest, within the Liberty fanout limit of 8, or else through a spare ``buf_4`` that takes over one load. A net of the plan with more loads than 8 hands the rest to a spare buffer. Each used gate takes ``test_mode`` as its test enable, and each used flop the core reset and ``scan_en``. A tie whose loads all went to used spares takes the tied input of an unused spare of its island from another tie, since a cell with nothing connected counts as removed. The used flops of each island join a scan chain in a row, ahead of the nearest ``clk`` flop whose scan input comes from another flop, so no chain end, lockup latch or synchroniser pair changes.

The spare gates hang on the free-running part of the ``clk`` tree, and their flops are not balanced, so they see the clock about 0.5 ns before the functional flops at the fast corner. Every path from a used spare flop into a functional one (``SAT_COUNT`` into the response register, a row's last flop into the chain) missed hold by up to 0.46 ns, and delays on each path took 147 spare buffers from three islands and long wires that broke the antenna rule. The used flops of each island therefore take their clock through a chain of 15 ``buf_1`` and one ``buf_4`` of their island behind their gate, and the few misses that remain get spare buffers ahead of the first load of their path.

The touched nets are routed again by the incremental global router and the detailed router on Metal2 to Metal5, within the Metal1 to Metal5 that the change may use. Nets of the patch, and the reset, scan enable and test mode nets that used spares join, are routed with Metal2 and Metal3 closed to the global router, so their runs take Metal4 and Metal5. Long Metal3 runs of the first routes, to a single gate that reached its driver only through a higher layer, broke the antenna rule, and jumpers cannot be placed on a routed database. Other nets of the database that gained or lost a load are routed with the block's settings. A net that still breaks the antenna rule is routed again with Metal4 made dearer, and a miss that is left fails the stage, since a diode would be a new cell.

A net of the base layout whose driver lies more than 300 um from the spare that it gains is routed with the patch's nets, and every touched signal net is made again for the global router, so that no joint to a far spare is left to the detailed router without guides. A net that the rewiring leaves without its old load takes the new gate directly, and a spare buffer that keeps new loads off a net with little slack joins the net of the source's buffer tree with the most slack. Among the cones into changed inputs, the cell that reads the old net with the least slack takes its island's master first.

The sign-off command compares ECO 2's final netlist with the flow's synthesis of the patched RTL. That synthesis builds the adder tree of the input multiplier's product registers ``u_input_stage.sum_q`` bits 10 to 28 in another order than the base synthesis, and the command leaves bits 12 to 28 undecided. ``make eco2-cone-proofs`` proves each register that it leaves undecided equal in ECO 2's final netlist and the base layout's, and in the patched and the base RTL.

Verification
------------

The reference model (model/vsync_model.py) implements every rule of this specification cycle by cycle, and its generator (model/gen_vectors.py) writes the testbench's vectors into tests/cases. The generator runs each script under an early and a late value of every delay that this specification leaves open, and keeps a script only when both give the same expected results. The self-checking testbench (tb/vsync_tb.sv) replays the vectors, compares every corrected beat, register read and write response, and checks the reset windows, the AXI4-Lite and AXI4-Stream rules and the latency on its own.

=========== ====================================================================================
run         content
=========== ====================================================================================
workload    full load at the full symbol rate, ending with a flush; gives the throughput, latency and tracker figures and the full-load activity
halfload    the same with one of the two transmitters active; half-load activity
idle        enabled with clocks running and no symbols; idle activity
combs       interleaved and contiguous combs, timing offset and drift, a slope that wraps past half a turn at spacing 4, full-scale inputs with reciprocals above 1, illegal indices
modes       mask changes both ways, the first symbol after reset and after enable, a pause longer than a symbol period, disable with flush, refused and accepted comb writes, maps sent while disabled, unused addresses
maps        late, short and long maps, a late map committed in the cycle of the dropped symbol's first beat, a reset in mid-map and over a committed map, symbols that are short, long, one beat long or have a missing beat, a short gap
resets      each reset alone in mid-traffic and both together at their minimum lengths, placed in each cycle of a configuration transfer, with an access at each release
align       symbols starting on both clk phases against cfg_clk, and a write-one-to-clear swept across a new event
lock        lock detection with timing offset, drift and carrier frequency: lock gained after exactly ``COUNT`` updates, lost on a timing step and regained, ``COUNT`` of 15, 1 and 0 written outside an update, saturation, limits of 0 and 0xFFFF
lock_modes  ``ACTIVE`` cleared and set again while locked, a dropped symbol, a disable with its flush and the core reset while locked
lock_events ``LOCK`` on every update and ``LOCK_CTRL`` write, a write-one-to-clear of ``LOCK`` placed from 4 cycles before to 4 after the update's edge at both ``cfg_clk`` phases, ``LOCK_STATUS`` read during every update, ``LOCK_LIMIT`` and ``LOCK_CTRL`` writes held during an update, byte strobes and unstored bits
lock_resets a held ``LOCK_LIMIT`` or ``LOCK_CTRL`` write met by the core reset, alone and together with the configuration reset, each at its minimum length and placed in every ``cfg_clk`` cycle from the write's handshake to gap cycle 112 (design review L1)
=========== ====================================================================================

``make sim-gap`` runs the workload at ``NUM_TX`` of 2 and 6 outside the sign-off bench, and ``make sim-lock-cfg-resets`` runs ``lock_cfg_resets``, the held writes of ``lock_resets`` met by the configuration reset alone, since the sign-off bench holds at most 12 runs. ``make sim-reset-requests`` runs five more reset runs outside the sign-off bench:

================= ====================================================================================
run               content
================= ====================================================================================
held_requests     a gain or lock write held for an update and met by the configuration reset, with a read of the held register or a refused comb write placed in every ``cfg_clk`` cycle from the reset's release to gap cycle 114, at both ``clk`` phases of the update (design review D1)
crossing_resets   a register file read or write met by each reset alone and both together, placed from three ``cfg_clk`` cycles before its handshake to five after at both phases of the reset input, with reads after each release (D2, D3)
lock_event_resets a held ``LOCK_CTRL`` write that sets every ``LOCKED`` bit, met by the core reset in every ``cfg_clk`` cycle from its handshake to gap cycle 112, with ``IRQ_STATUS`` and ``irq`` checked after each release (D4)
gain_resets       ``lock_resets`` with held gain writes (D6)
gain_cfg_resets   ``lock_cfg_resets`` with held gain writes, whose values serve the next update (D6)
preread           late maps taken at gap cycles 124 to 127, so that the next symbol's pass starts while the map reader's pre-read still has one to three reads to issue; the symbol is dropped with ``MAP_LATE`` and its pass goes out (``make sim-preread``)
held_boundary     a ``TX0_GAIN_T`` write and a ``LOCK_LIMIT`` write that the register file would perform in the cycle of a symbol's last beat, which must be held until the update is done (``make sim-repair-runs``, as are the four below)
slot_activation   ``ACTIVE(1)`` cleared after a symbol and set again from the first cycle of slot 1 to the cycle before ``SYMBOL``, at both ``cfg_clk`` phases, after which all four states read 0; ``slot_activation_tx6`` does the same with transmitter 5 at ``NUM_TX`` of 6
event_crossing    two to four one-word maps accepted in consecutive cycles, so that ``MAP_ERR`` is raised in the cycle that ends with a ``cfg_clk`` edge and in the next, against a write-one-to-clear of ``MAP_ERR`` that acts at the edge at which the later event sets the bit
long_drop_maps    a symbol of 1,100 beats and one of 524 beats dropped with ``MAP_LATE``, with two maps committed while each arrives, of which only the first is used up
last_beat_writes  a ``TX0_GAIN_T`` write and a ``LOCK_LIMIT`` write on either side of the last one in force at a symbol's last beat L, for L at both ``cfg_clk`` phases: handshakes at L - 4 and L - 5, in the register at L and in force for the symbol, and at L - 2 and L - 3, held until the update is done
================= ====================================================================================

``make sim-reset-requests-bad`` runs them on spoiled RTL, and each must fail: ``held_requests`` on a register file that acknowledges the copy of a held write and on a slave whose request survives a configuration reset, ``crossing_resets`` and ``lock_event_resets`` on a slave that asserts the ``clk`` domain's reset without waiting for the response, ``gain_resets`` on the register file of ``make sim-lock-resets-bad`` and ``gain_cfg_resets`` on that of ``make sim-lock-cfg-resets-bad``. ``make sim-repair-runs-bad`` runs the four repair runs at ``NUM_TX`` of 2, each on the RTL with its own rule undone: a register file that holds gain and lock writes only from the cycle after the last beat, a tracker whose slot goes on writing the states of a transmitter activated in it, a register file that clears a pending event at the first ``clk`` edge after the ``cfg_clk`` edge whatever it sampled, and a sequencer whose discard stays open until the dropped symbol's ``tlast``. ``make properties`` proves properties of the RTL with SymbiYosys: the cancel rule of "Lock detection" (design review L2) in the tracker's scope at ``NUM_TX`` of 2 and 6, and the bound on the gap clock of "Power and clock gating" over the whole design with both resets free (design review L13). The project's own checks cover what the sign-off command does not: ``make fourstate`` (an Icarus run from an all-unknown start in which no control output may be unknown after the resets), ``make gated-share`` (the share of flops behind clock gates, at least 90%), ``make scan-shift`` (a shift simulation through every chain of the stitched netlist) and ``make check-spares`` (see "Spare cells"). Each has a target ending in ``-bad`` that runs it on a spoiled input and must fail. ``make gated-share`` counts the unused spare flops apart, since their gates never open, and a used spare flop as a functional one. ``make scan-shift`` requires every flop but the unused spare flops on a chain.
