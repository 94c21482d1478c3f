Vernonia-SYNC interface
=======================

The block has three AXI4-Stream ports on ``clk``, an AXI4-Lite slave and an interrupt on ``cfg_clk``, two clocks, two active-low resets and the scan pins. Every port is synchronous to its clock except the two reset inputs, which are synchronised inside the block.

Ports
-----

=========================== ===== ========= =================================================
port                        dir   clock     function
=========================== ===== ========= =================================================
``clk``                     in              core clock, 120 MHz
``cfg_clk``                 in              configuration clock, 60 MHz, ``clk`` divided by 2
``rst_n``                   in    async     core reset, active low
``cfg_rst_n``               in    async     configuration port reset, active low
``s_axis_fft_tdata[31:0]``  in    clk       received subcarrier, Q in 31:16, I in 15:0 (Q1.15)
``s_axis_fft_tvalid``       in    clk       beat valid, no ``tready``
``s_axis_fft_tlast``        in    clk       on subcarrier 511
``s_axis_ref_tdata[31:0]``  in    clk       map word (see "Reference stream")
``s_axis_ref_tvalid``       in    clk
``s_axis_ref_tready``       out   clk
``s_axis_ref_tlast``        in    clk       on word 511
``m_axis_corr_tdata[31:0]`` out   clk       corrected quotient, Q in 31:16, I in 15:0
``m_axis_corr_tvalid``      out   clk       no ``tready``, the receiver takes every beat
``m_axis_corr_tlast``       out   clk       on subcarrier 511
``m_axis_corr_tuser[3:0]``  out   clk       index in 2:0, null in 3
``s_axil_awaddr[9:0]``      in    cfg_clk   AXI4-Lite write address (byte address)
``s_axil_awvalid``          in    cfg_clk
``s_axil_awready``          out   cfg_clk
``s_axil_wdata[31:0]``      in    cfg_clk
``s_axil_wstrb[3:0]``       in    cfg_clk
``s_axil_wvalid``           in    cfg_clk
``s_axil_wready``           out   cfg_clk
``s_axil_bresp[1:0]``       out   cfg_clk
``s_axil_bvalid``           out   cfg_clk
``s_axil_bready``           in    cfg_clk
``s_axil_araddr[9:0]``      in    cfg_clk
``s_axil_arvalid``          in    cfg_clk
``s_axil_arready``          out   cfg_clk
``s_axil_rdata[31:0]``      out   cfg_clk
``s_axil_rresp[1:0]``       out   cfg_clk
``s_axil_rvalid``           out   cfg_clk
``s_axil_rready``           in    cfg_clk
``irq``                     out   cfg_clk   level, any enabled cause
``scan_en``                 in              scan shift enable
``test_mode``               in              opens clock gates, bypasses reset synchronisers
``scan_in[7:0]``            in              scan chain inputs
``scan_out[7:0]``           out             scan chain outputs
=========================== ===== ========= =================================================

The AXI4-Lite protection signals are not implemented. ``scan_en`` and ``test_mode`` must be held low in functional operation.

Streams
-------

FFT stream
~~~~~~~~~~

Each symbol is 512 beats on consecutive cycles, in centred order (position k is frequency k - 256), with ``tlast`` on beat 511. Symbols are at least 128 cycles apart, so the period is 640 cycles at full rate. The stream has no backpressure. The rules under which a symbol is received or dropped are given in the specification, section "Symbols".

Reference stream
~~~~~~~~~~~~~~~~

=========== ==================================================
bits        field
=========== ==================================================
11:0        reciprocal, real part (Q2.10)
23:12       reciprocal, imaginary part (Q2.10)
26:24       transmitter index
27          null flag
31:28       ignored
=========== ==================================================

A map is 512 words with ``tlast`` on word 511. The map of symbol n is sent during symbol n-1. Bits 27:24 of every word (index and null flag, the index field of null entries included) may change only while the engine is disabled, because a pass takes them from the map of the symbol beside it. ``tready`` is low while the block holds a committed map that has not yet been taken and has no free SRAM, and during the core reset.

Corrected stream
~~~~~~~~~~~~~~~~

Each pass sends 512 beats on consecutive cycles with ``tlast`` on beat 511. ``tuser[2:0]`` is the map's index field and ``tuser[3]`` is set for a null subcarrier or an illegal index. The data is zero for those and for transmitters that were not active in the symbol. Output beat k leaves 11 cycles after incoming beat k of the next symbol.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses, and address bits 1:0 are ignored. Bytes whose ``wstrb`` bit is clear are not written. Reads of unused addresses and of transmitter blocks at or above ``NUM_TX`` return zero. Writes to them and to read-only registers are ignored. All of these take response OKAY. Unused bits read as zero.

============ ================ ====== ========== =========================================
address      name             access reset      fields
============ ================ ====== ========== =========================================
0x000        ``CTRL``         rw     0          0 ``ENABLE``, 13:8 ``ACTIVE`` (one bit per transmitter)
0x004        ``STATUS``       ro     0x1        0 ``DISABLED``, 1 ``RUNNING``, 2 ``FLUSH``
0x008        ``IRQ_STATUS``   w1c    0          event bits, see below
0x00C        ``IRQ_ENABLE``   rw     0          event bits
0x010        ``SYMBOLS``      ro     0          15:0 received symbols, 31:16 dropped symbols
0x014        ``PARAMS``       ro     ``NUM_TX`` 3:0 ``NUM_TX``
0x018        ``LOCK_LIMIT``   rw     0          15:0 ``TIMING_LIMIT``, 31:16 ``CARRIER_LIMIT`` (ECO 1)
0x01C        ``LOCK_CTRL``    rw     0          3:0 ``COUNT``, passing updates needed, 0 turns detection off (ECO 1)
0x020        ``LOCK_STATUS``  ro     0          bit t ``LOCKED`` of transmitter t (ECO 1)
0x024        ``SAT_COUNT``    ro     0          9:0 ``COUNT``, saturated quotients of the last received symbol (ECO 2)
0x100+0x20t  ``TXt_COMB``     rw     0x01000001 5:0 ``SPACING``, 24:16 ``CENTRE``
0x104+0x20t  ``TXt_GAIN_T``   rw     0          15:0 ``K_SLOPE``, 31:16 ``K_DRIFT``
0x108+0x20t  ``TXt_GAIN_C``   rw     0          15:0 ``K_PHASE``, 31:16 ``K_FREQ``
0x10C+0x20t  ``TXt_SLOPE``    ro     0          23:0 ``tau``, sign-extended
0x110+0x20t  ``TXt_DRIFT``    ro     0          23:0 ``delta``, sign-extended
0x114+0x20t  ``TXt_PHASE``    ro     0          23:0 ``phi``, sign-extended
0x118+0x20t  ``TXt_FREQ``     ro     0          23:0 ``freq``, sign-extended
0x11C+0x20t  ``TXt_ANGLES``   ro     0          15:0 last slope angle, 31:16 last drift angle
============ ================ ====== ========== =========================================

``ACTIVE`` bits at or above ``NUM_TX`` are not stored. ``STATUS.RUNNING`` is set from the cycle after the ``tlast`` on which an enabled engine aligns until ``FLUSH`` is set or the engine becomes disabled. After a disable with a symbol pending, ``STATUS.FLUSH`` is set from the second cycle after the cycle in which that symbol's ``SYMBOL`` event is raised, or from the cycle after the one in which the disable is seen if that is later, until ``IDLE`` is raised. With no symbol pending, ``FLUSH`` is never set. The cycle in which a disable is seen is given in the specification, section "Enable and disable". ``SYMBOLS`` counts a received symbol from the second cycle after its last beat, and a dropped one from the second cycle after the beat at which it is dropped. Both counters wrap. ``TXt_ANGLES`` holds the angles of the last tracker run of transmitter t, with zero for a sum that was zero.

``LOCK_LIMIT``, ``LOCK_CTRL`` and ``LOCK_STATUS`` were added by ECO 1 in release 1.2, and release 1.1 reads them as unused addresses. The limits are in units of 2^-16 turn (of phase slope per subcarrier for the timing limit). Their rules are in the specification, section "Lock detection". ``LOCK_STATUS`` bits at or above ``NUM_TX`` read as zero, and bits 31:4 of ``LOCK_CTRL`` are not stored.

``SAT_COUNT`` is added by ECO 2 for release 2.1, which is not made. The layout that these sources build without ECO 2, and release 2.0, read it as an unused address. ``COUNT`` is the number of subcarriers of the last symbol whose ``SYMBOL`` event has been raised that leave with ``tuser[3]`` clear and nonzero data and whose quotient saturated in its real or its imaginary part, from 0 to 512. A quotient part saturates when its rounded value lies outside -32768 to 32767, so that ``sat16`` changes it. A part that rounds to exactly -32768 or 32767 has not saturated. A quotient is formed only for a subcarrier with a clear null flag and a legal index whose transmitter is active in the symbol, so a null subcarrier, an illegal index and a subcarrier of an inactive transmitter never count, whatever their received value. ``SAT_COUNT`` is written at the ``clk`` edge that ends the cycle in which the symbol's ``SYMBOL`` event is raised, so a read after ``SYMBOL`` returns the count of the symbol whose tracker states that event announces. A dropped symbol raises no ``SYMBOL`` and leaves ``SAT_COUNT`` unchanged, and so do enabling and disabling the engine. Bits 31:10 read as zero, and a write is ignored with response OKAY. The rules are in the specification, section "Saturation count".

Event bits, in ``IRQ_STATUS`` and ``IRQ_ENABLE``:

===== ============== =======================================================
bit   name           set when
===== ============== =======================================================
0     ``SYMBOL``     the tracker states of a received symbol are all written
1     ``IDLE``       the engine has become disabled, after its flush if one ran
2     ``MAP_ERR``    a map was dropped for its length
3     ``MAP_LATE``   a symbol was dropped because its map was late
4     ``SYM_LEN``    a symbol was dropped for its length
5     ``SHORT_GAP``  a symbol was dropped because it started early
6     ``BAD_INDEX``  a received symbol's map held an illegal index
7     ``LOCK``       a ``LOCK_STATUS`` bit changed (ECO 1)
===== ============== =======================================================

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``.

Event and interrupt timing is counted in ``clk`` cycles, every second one of which ends with a ``cfg_clk`` edge. An error cause other than ``BAD_INDEX`` is raised in the cycle after the beat or map word at which it is detected (``BAD_INDEX``: specification, section "Errors and events"). An event raised in cycle r sets its bit at the first ``cfg_clk`` edge that ends cycle r + 1 or a later cycle, so the bit and ``irq`` change in cycle r + 2 or r + 3, depending on the phase of ``cfg_clk``. A write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` acts at the ``cfg_clk`` edge that follows the edge of the later of its address and data handshakes, unless a read of the register file is still in progress. A read of ``IRQ_STATUS`` or ``IRQ_ENABLE`` returns the value that the register holds in the ``cfg_clk`` cycle after its address handshake, or after a write that goes first.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read and write pending in the same cycle
     - the write is performed first, so a read of the same address returns the new value
   * - write-one-to-clear that acts at the ``cfg_clk`` edge at which a new event sets the same bit
     - the bit stays set
   * - read of a tracker state during its update
     - each register is read in one ``clk`` cycle and returns the old or the new value, never a mix. The four states of a transmitter are consistent with each other when read after ``SYMBOL`` and before gap cycle 10 of the next symbol
   * - ``TXt_COMB`` write while ``DISABLED`` is 0
     - refused with SLVERR, register unchanged
   * - gain write between a symbol's last beat and the end of its tracker update
     - held with its response until the update is done, then acts from the next symbol
   * - ``ACTIVE`` write within 4 cycles of a map take
     - acts on that symbol or on the next
   * - ``ENABLE`` set while a flush runs
     - acts within 3 cycles after ``IDLE`` is raised
   * - ``ENABLE`` cleared and set again before the symbol boundary
     - the engine still flushes and becomes disabled, then enables
   * - map commit in the cycle of the map take
     - the map is taken
   * - ``LOCK_LIMIT`` or ``LOCK_CTRL`` write between a symbol's last beat and the end of its tracker update (ECO 1)
     - held with its response until the update is done, then acts from the next symbol
   * - gain, ``LOCK_LIMIT`` or ``LOCK_CTRL`` write held for a tracker update when a reset is asserted
     - ``rst_n``: the closing of the port releases it, and it is performed before the ``clk`` domain's reset asserts, which then clears the register. ``cfg_rst_n`` alone, asserted after the request has reached the register file: the write is performed completely from the register file's copy, in the same cycle as without the reset, and no response is given for it, neither before nor after the reset
   * - request made after a ``cfg_rst_n`` reset while the register file still holds the copy of a write
     - the request waits until the copy has been performed and then takes a response of its own, so a read returns the value that the held write left and a refused write gets SLVERR. The copy raises no acknowledge once the configuration reset has been seen, so no response is taken twice or shifted to a later request
   * - ``LOCK_CTRL`` or ``CTRL`` write performed before the ``clk`` domain's reset asserts, a held write released by the closing port included
     - its ``LOCK`` event is delivered. The event flag is set at the ``cfg_clk`` edge at which the slave takes the write's response, and ``IRQ_STATUS.LOCK`` samples it at the next edge, which is the edge at which the ``clk`` domain's reset asserts at the earliest. The core reset keeps ``IRQ_STATUS``, and the clearing of ``LOCK_STATUS`` by that reset raises no event. With ``cfg_rst_n`` asserted as well, the event is lost with the rest of ``IRQ_STATUS``
   * - read of ``LOCK_STATUS`` during a tracker update (ECO 1)
     - returns the bits held before ``SYMBOL``, with any clear of an ``ACTIVE`` bit applied. The bits of the symbol take effect together in the cycle in which ``SYMBOL`` is raised
   * - write-one-to-clear of ``LOCK`` that acts at the ``cfg_clk`` edge at which a new ``LOCK`` event sets the bit (ECO 1)
     - the bit stays set, as for every event
   * - ``ACTIVE(t)`` cleared, or t activated, between t's tracker slot and the ``SYMBOL`` cycle (ECO 1)
     - the update of t is cancelled, its run count becomes 0 and ``LOCKED(t)`` is 0
   * - ``LOCK_CTRL`` write outside an update (ECO 1)
     - ``LOCK_STATUS`` follows the new ``COUNT`` at once, against the run counts held, with a ``LOCK`` event if a bit changes
   * - read of ``SAT_COUNT`` that meets the write of a new count (ECO 2)
     - the register file reads ``SAT_COUNT`` in one ``clk`` cycle and returns the old or the new count, never a mix: the old count if it reads in the cycle in which ``SYMBOL`` is raised or earlier, the new count if it reads in any later cycle. ``SAT_COUNT`` thus changes one cycle after the tracker states and ``LOCK_STATUS``. With H the ``clk`` cycle that ends with the ``cfg_clk`` edge of a read's address handshake, the register file reads in cycle H + 3 when no write goes first. A read whose address handshake follows the ``cfg_clk`` edge at which ``IRQ_STATUS.SYMBOL`` is set by that event returns the new count, unless a core reset or the next ``SYMBOL`` event comes between
   * - symbol dropped while transmitters are locked (ECO 1)
     - run counts and ``LOCK_STATUS`` unchanged; the next received symbol skips the carrier loops and clears the run counts of its active transmitters

The slave handles one write and one read at a time. ``AWREADY`` and ``WREADY`` accept the address and the data of a write in either order. ``BVALID`` follows once the register file has performed the write, and ``RVALID`` once it has returned the data.

Resets
------

Both reset inputs are asynchronous and active low, and both clocks must run while either is asserted. Each is sampled by a two-flop synchroniser on ``cfg_clk``.

=================== ========================= =====================================================================
reset               minimum length            effect of this reset alone
=================== ========================= =====================================================================
``rst_n``           8 ``cfg_clk`` cycles      closes the configuration port, then resets the register file, the engine and the map loader. ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values
``cfg_rst_n``       4 ``cfg_clk`` cycles      resets the AXI4-Lite slave, ``IRQ_STATUS`` and ``IRQ_ENABLE``. The engine and the register file run on
=================== ========================= =====================================================================

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

Edges are counted on ``cfg_clk``. Edge e1 is the first at which ``rst_n`` is sampled low, and e2, e3 follow it.

============================================ =================================================================
event                                        edge
============================================ =================================================================
synchroniser output low                      after e2 (sampled at e1, second stage at e2)
``AWREADY``, ``WREADY``, ``ARREADY`` low     after e3. A handshake at e3 is still accepted and performed
``clk`` domain reset asserted                at the first edge from e4 on at which no accepted transfer waits for the register file and the request and acknowledge lines are both low (see "Request crossing"), at latest e6 for one transfer accepted at e3 and e8 for a write and a read both accepted at e3
============================================ =================================================================

A write held for a tracker update is released at the first ``clk`` edge after e3. Every transfer accepted by e3 is therefore performed and answered before the ``clk`` domain's reset asserts, and a transfer presented later is accepted after the port reopens and acts on the reset values.

While the ``clk`` domain is in reset, ``s_axis_ref_tready`` and ``m_axis_corr_tvalid`` are low, FFT beats are discarded, and an event not yet carried to the ``cfg_clk`` domain is lost. A write of which only the address or only the data was accepted before the port closed keeps that half in the slave, takes the other half after the port reopens, and is then performed.

On release, with e1 the first edge at which ``rst_n`` is sampled high, the ``clk`` domain leaves reset at e3 and the first handshake can take place at e4. After the core reset the engine is disabled, every register holds its reset value, and the next map word is word 0.

The ``clk`` domain's reset clears ``SAT_COUNT`` and the count in progress (ECO 2). A symbol in reception when it asserts is not received, so ``SAT_COUNT`` reads zero from the first read after the core reset, the first cycle in which the port can act included, until the ``SYMBOL`` event of the first symbol received after it.

Configuration reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With e1 the first ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low, the slave and the interrupt registers are reset right after e2, and a transfer in flight is dropped without a response, so the master must be reset with it, as AXI requires. A write whose request had reached the register file is performed completely, and any other write not at all. Unless a read of the register file delays it, a write is therefore performed if its later handshake is at the ``cfg_clk`` edge before e1 or earlier, and not at all if it is at e1 or later. The register file ignores the request lines while the reset lasts. ``irq`` is low from right after e2 until the reset ends. Events raised during the reset are delivered when it ends. With e1 the first edge at which ``cfg_rst_n`` is sampled high, they set their bits at e3, and the first handshake can take place at e3.

The configuration reset alone leaves ``SAT_COUNT`` and the count in progress as they are (ECO 2). A symbol whose ``SYMBOL`` event is raised during the reset writes its count as without the reset, so the first read after the reset returns the count of the last symbol received.

Both resets
~~~~~~~~~~~

Asserted together, the two resets act as ``rst_n`` followed by ``cfg_rst_n``, and the block then holds every reset value.

Request crossing
~~~~~~~~~~~~~~~~

A transfer for the register file crosses from ``cfg_clk`` to ``clk`` as a four-phase handshake of two levels. The slave raises its request with the address, data and strobes, the register file raises its acknowledge with the response in the cycle in which it performs the access, the slave lowers the request when it takes the response, and the acknowledge falls in the next ``clk`` cycle. Both levels are low between transfers, and each request is performed once.

A reset of either domain alone leaves the two levels aligned, so no request is repeated or invented after it:

* ``cfg_rst_n`` clears the request right after e2, and the register file ignores the request line while that reset lasts. The acknowledge falls at the next ``clk`` edge, or one edge later if the copy of a held write is performed in that cycle, which is well before the slave leaves the reset.
* ``rst_n`` asserts the ``clk`` domain's reset only while both levels are low and holds the acknowledge low. The port stays closed until that reset has been released, so no request is raised during it.

The first request after either reset therefore starts a new handshake from both levels low.

Integration notes
-----------------

* ``cfg_clk`` must rise with every second rising edge of ``clk`` at the block's pins. The skew between them is budgeted as 100 ps of inter-clock uncertainty in the constraints.
* Both clocks run during reset. The resets may be asserted and released at any time relative to the clocks.
* The block's supplies ``VDD`` and ``VSS`` are pins on its TopMetal1 straps, which run north to south. TopMetal2 is left to the chip.
* ``scan_en`` and ``test_mode`` are tied low in functional use. In shift mode both are high, ``rst_n`` and ``cfg_rst_n`` are held high, and both clocks run at 25 MHz.
* The FFT input pins lie on the south edge, the corrected output on the north edge east of the SRAM strip, and the reference stream, the configuration port, the interrupt, clocks, resets and test pins on the west edge.
