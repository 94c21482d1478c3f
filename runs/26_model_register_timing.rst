Reference model: a register write is in the register from H + 4
===============================================================

The reference model applied every register write in cycle H + 5, the cycle in which the engine sees ``CTRL.ENABLE``, while the register file performs a write in H + 3 and holds it from H + 4 (specification, "Lock detection" and "Enable and disable"). The RTL follows the specification. The two disagreed wherever the model reads a register in a given cycle, and most visibly for a gain or ``LOCK_LIMIT`` write whose handshake ends cycle L - 4 of a symbol whose last beat is in cycle L: the register holds it at L, so the RTL runs that symbol's update with it, while the model took it one cycle too late, after the last beat, and used it from the next symbol. No run placed a write there, so every committed vector was right, and the RTL was not changed.

Cause and fix
-------------

One constant, ``CTRL_SEEN = 5``, stood for two delays. It is now two: ``REGISTER_FROM = 4``, from which every register-file write is in its register, and ``ENABLE_SEEN = 5``, which applies only to the engine's copy of ``ENABLE`` and is scheduled one cycle after the ``CTRL`` write. Because the model runs a cycle's register writes ahead of its stream, this one change mends each place where the model reads a register in a given cycle: the gains and the lock rule taken at the last beat, an ``ACTIVE`` bit against the cancel window from the transmitter's slot to the ``SYMBOL`` cycle, ``LOCKED`` after a ``COUNT`` or ``ACTIVE`` write, and the ``TXt_COMB`` refusal, which now sees the mode of cycle H + 3. The ``modes`` run times its ``ENABLE`` writes by ``ENABLE_SEEN``.

The new run ``last_beat_writes`` (``make sim-repair-runs``, in ``make ci`` and ``make signoff``) starts with all gains and the lock limit at 0 and places a ``TX0_GAIN_T`` write of 0xFFFFFFFF and a ``LOCK_LIMIT`` write of 0xFFFFFFFF at last beats of both ``cfg_clk`` phases. For each it places the latest handshake whose write the register holds at L and the earliest whose write it does not, reads ``TX0_SLOPE``, ``TX0_DRIFT`` and ``LOCK_STATUS`` after every update, and undoes the write two symbols later.

========== ==================== ============================= ======================= =====================
last beat  handshake            register holds the write from RTL and corrected model  model before the fix
========== ==================== ============================= ======================= =====================
L even     L - 4                L                             in force                held (wrong)
L even     L - 2                held (performed in L + 1)     held                    held
L odd      L - 5                L - 1                         in force                in force
L odd      L - 3                held (performed in L)         held                    held
========== ==================== ============================= ======================= =====================

Runs
----

``make model-test`` passes 46 model tests and regenerates every committed run exactly, so the vectors of the 26 runs that existed are unchanged. The model tests of the two delays fail on a model with ``REGISTER_FROM`` set to 5 (4 of 46). ECO 2's patch was rebased onto the new generator, where the run list changed, and the vectors of its patched copy are also unchanged, ``last_beat_writes`` aside; ``make eco2-ci`` passes.

::

   make sim-repair-runs (the RTL as of commit b3b2cf6, unchanged)
     PASS test=last_beat_writes  FIGURE subcarriers_per_cycle 1.000 FIGURE latency_cycles 11

   make sim-bad, last_beat_writes on vectors from the model before the fix (spoil late)
     ERROR cycle 1282: read of 10c (script line 22): fffebf81, expected 00000000 under mask ffffffff
     ERROR cycle 5066: read of 020 (script line 55): LOCKED bits 000011, expected 000000
     BENCH FAIL (2589 errors)
     sim-bad: the spoiled last_beat_writes run (late) was rejected, as it must be

The first error is the L - 4 gain write of the table, the second the L - 4 ``LOCK_LIMIT`` write. The other errors follow from the first, since the states of transmitter 0 and its corrected beats differ from there on.

Not run or not checked
----------------------

* The run is made at ``NUM_TX`` of 2 only.
* No run places an ``ACTIVE`` write, a ``COUNT`` write or a ``TXt_COMB`` write at the one cycle that the fix moved. The model takes them from the same delay as the gain and lock writes, and their vectors are unchanged. An activation held from the ``SYMBOL`` cycle itself, which the corrected model cancels, is not run; the cancel rule is proved on the RTL by ``make properties``.
* No layout or sign-off run was made, since the RTL, constraints and flow are unchanged.
