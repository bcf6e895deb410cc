Calpe-MPT interface
===================

Calpe-MPT is seen from outside through four FFT input streams, the sum-beam output stream, the steering bus, an AHB-Lite slave with an interrupt, two clocks with their resets, and the scan pins. This note gives every port and register, the reset behaviour of each clock domain, and the outcome wherever two requests can meet on one address or resource. The arithmetic behind the values is in the plan (Calpe-MPT plan, section Arithmetic).

Ports
-----

All inputs are sampled on the rising edge of their clock. Outputs leave from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1.0625 GHz (941.176 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute reset, active low, asserted asynchronously
   * - ``fftq_valid`` (q = 0..3)
     - in
     - 1
     - clk
     - Bin valid on quadrant q
   * - ``fftq_first``
     - in
     - 1
     - clk
     - Subcarrier 0 of a symbol
   * - ``fftq_last``
     - in
     - 1
     - clk
     - Subcarrier 1,023 of a symbol
   * - ``fftq_data``
     - in
     - 24
     - clk
     - I in 23:12, Q in 11:0, two's complement
   * - ``sum_valid``
     - out
     - 1
     - clk
     - Sum-beam bin valid
   * - ``sum_first``
     - out
     - 1
     - clk
     - Subcarrier 0 of a played symbol
   * - ``sum_last``
     - out
     - 1
     - clk
     - Subcarrier 1,023 of a played symbol
   * - ``sum_data``
     - out
     - 32
     - clk
     - I in 31:16, Q in 15:0, two's complement
   * - ``steer_valid``
     - out
     - 1
     - clk
     - One-cycle pulse, once per played symbol
   * - ``steer_az``
     - out
     - 20
     - clk
     - Azimuth phase slope, two's complement, held between pulses
   * - ``steer_el``
     - out
     - 20
     - clk
     - Elevation phase slope, two's complement, held between pulses
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, active-high level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in[8:0]``
     - in
     - 9
     -
     - Scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``hclk``)
   * - ``scan_out[8:0]``
     - out
     - 9
     -
     - Scan chain outputs, low in the RTL until chains are stitched

``hburst`` and ``hprot`` are not ports, since the slave does not use them.

FFT streams
-----------

Each stream carries one symbol as 1,024 bins on consecutive cycles, subcarrier k = 0 first. ``first`` is high with bin 0 and ``last`` with bin 1,023. Symbols are separated by at least 128 idle cycles (``valid`` low), so a quadrant delivers one symbol every 1,152 cycles at the full rate. The four first bins of one symbol may arrive up to 16 cycles apart, in any order.

The following are framing errors. Each drops the whole symbol in all four quadrants, which is counted once in ``DROP_COUNT`` and sets ``STATUS.drop``:

* ``first`` while the quadrant is inside a symbol,
* ``last`` on any bin but 1,023 (``first`` and ``last`` on one bin included), or bin 1,023 without ``last``,
* a cycle without ``valid`` inside a symbol,
* ``first`` after fewer than 128 idle cycles since the quadrant's previous ``last`` or stray bin,
* first bins more than 16 cycles apart, that is, a quadrant whose ``first`` is not seen within 16 cycles after the earliest one. First bins exactly 16 cycles apart are accepted.

A bin with ``valid`` outside a symbol and without ``first`` (a stray bin) is ignored. It is not counted, but it restarts the idle count of its quadrant. A dropped symbol is not played and does not update the loop, and it restarts the warm-up (section Warm-up).

A quadrant stops writing its memories at its own first framing error, and the bin that carries the error is not written. It resumes at its next ``first`` that opens or joins a symbol, so a ``first`` that comes while other quadrants are still receiving the dropped symbol is ignored. A quadrant whose ``first`` comes more than 16 cycles after the earliest writes nothing of that symbol. If every quadrant that joined a symbol has stopped at its own error before those 16 cycles have passed, the symbol closes 17 cycles after its earliest first bin. A later ``first`` then opens a new symbol, which advances the input phase and is dropped and counted again unless all four quadrants join it.

Note that the idle count is a count of cycles with ``valid`` low, so a ``first`` exactly 128 cycles after a ``last`` follows 127 idle cycles and is an error, and one 129 cycles after it is accepted.

Sum beam
--------

A symbol is ready when all four quadrants have taken its last bin without a framing error. Playback starts a fixed number of cycles later and gives ``sum_valid`` high for 1,024 consecutive cycles, subcarrier k = 0 first, with ``sum_first`` on k = 0 and ``sum_last`` on k = 1,023. ``sum_data`` is the sum beam times the conjugate of the summed weights. ``sum_first``, ``sum_last`` and ``sum_data`` are zero while ``sum_valid`` is low. There is no back-pressure: every accepted symbol is delivered at the input rate.

Steering bus
------------

``steer_valid`` pulses for one cycle once for every played symbol, after the loop update of that symbol. ``steer_az`` and ``steer_el`` change only in the cycle of the pulse and hold in between. They carry the corrected slopes θ_az and θ_el. An axis whose stored slope has an uncorrectable error repeats its last good slope until software rewrites the word.

The latency, from the cycle in which the last of the four last bins is at the ports to the ``steer_valid`` pulse, is at most 1,202 cycles.

AHB-Lite slave
--------------

The slave accepts 32-bit word accesses at word-aligned addresses. Every access crosses into the compute domain through the register bridge, so a transfer takes several wait states (``hclk`` cycles with ``hreadyout`` low) before its OKAY response. The slave answers with a two-cycle ERROR response, and performs nothing, when:

* the address is not in the register map, or ``haddr[1:0]`` is not zero,
* ``hsize`` is not 3'b010,
* the compute domain is in reset, as seen through the compute-in-reset flag (section Resets).

For an address or size that is not accepted, and for an address phase sampled while the compute-in-reset flag is set, the ERROR response begins in the first cycle of the data phase, with no wait state. An access that was already taken when the flag is set, and has not completed, ends with ERROR after its wait states (section Resets).

Writes to read-only registers are ignored with an OKAY response. Reads of write-only fields return zero. ``htrans`` IDLE and BUSY get a zero-wait OKAY response. Only one access is in flight at a time. The master's ``hready`` qualifies the address phase as usual.

The wait states of an OKAY access are:

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - Address phase after an idle bus, or in the cycle that completes an ERROR response to an address or size that is not accepted
     - 5 or 6
   * - Address phase in the cycle that completes the previous OKAY access
     - 6 or 7
   * - Read of ``SLOPE_AZ``, ``SLOPE_EL``, ``INTEG_AZ`` or ``INTEG_EL``
     - one more than the row that applies, and up to two more again while a loop update holds the read port (its cycles 1 to 4, 9 and 10). A write takes none.
   * - First access after a fabric reset, address phase in the first cycle with ``hresetn`` high
     - 15 or 16, also when the reset cut an access in flight
   * - First OKAY access after a compute reset, polled back to back from the release
     - 13 to 15 when ``rst_n`` was low for one ``hclk`` cycle (2.5 ns) or more, and 13 to 16 after a shorter pulse
   * - Any other access that waits for the probe after either reset
     - at most 16

The spread within a row comes from the phase between the two clocks. A back-to-back access waits longer because the request and acknowledge levels must both return to zero first. An ERROR for an address or size that is not accepted raises no request, so an access after it waits as after an idle bus. A read of a loop state word passes three more ``clk`` registers than other reads on its way to the read port of the loop filter and back, so it answers three ``clk`` cycles later. A loop update holds that port for four cycles in a row and then for two, and software goes before the scrub, so the scrub never delays a read.

After either reset the bridge sends a probe on its own, a read of ``ID`` whose answer is dropped, and an access that arrives meanwhile waits for it. The compute half answers the first request after its own reset without performing it. We need this because a write raised just before the slave sees a compute reset could otherwise be performed after that reset. The probe is normally the request that gets this empty answer. After an ``rst_n`` pulse shorter than one ``hclk`` cycle, a request raised just before the compute-in-reset flag is set can take it instead, and the probe is then performed as a read of ``ID``. The probe's request rises on the fifth ``hclk`` edge after the flag clears, or on the fourth after the first edge with ``hresetn`` high, so that an acknowledge still owed to a request that the reset dropped has cleared and only the probe's own answer can complete it.

``irq`` is high while any ``STATUS`` sticky bit is set whose bit in ``IRQ_ENABLE`` is set. It is registered on ``clk``, passes a two-flop synchronizer into ``hclk``, and follows a change of either register within three ``hclk`` cycles.

Register map
------------

All registers are in the compute domain and are 32 bits wide. Unused bits read as zero. Reset values hold after a compute reset. ``STATUS.warm_up`` is live and high after a reset, which gives ``STATUS`` its reset value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D50_5402
     - 31:8 block identity 0x4D5054, 7:0 version 0x02
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - 0 ``enable``, 1 ``loop_run``, 2 ``counter_clear`` (write 1 clears every counter, reads 0)
   * - 0x008
     - ``STATUS``
     - RW1C / RO
     - 0x0000_0100
     - Sticky, write 1 to clear: 0 ``drop``, 1 ``low_power``, 2 ``ecc_corrected``, 3 ``ecc_uncorrectable``. Live, read-only: 7:4 ``bad`` (one per state word, order as ``ECC_INJECT.word``), 8 ``warm_up``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - 3:0, one per sticky ``STATUS`` bit
   * - 0x010
     - ``PRBS_SEED``
     - RW
     - 0x0000_07FF
     - 10:0 seed of the pilot sequence
   * - 0x014
     - ``PILOT_PHASE``
     - RW
     - 0x0000_0000
     - 1:0 offset added to the input phase
   * - 0x018
     - ``LOOP_KP``
     - RW
     - 0x0000_0000
     - 15:0 proportional gain, unsigned
   * - 0x01C
     - ``LOOP_KI``
     - RW
     - 0x0000_0000
     - 15:0 integral gain, unsigned
   * - 0x020
     - ``POWER_MIN``
     - RW
     - 0x0000_0001
     - 31:0 sum power threshold, compared with P[39:8]
   * - 0x024
     - ``SLOPE_AZ``
     - RW
     - 0x0000_0000
     - 19:0 θ_az. Bits 31:20 of a write are ignored, and a read is sign-extended from bit 19.
   * - 0x028
     - ``SLOPE_EL``
     - RW
     - 0x0000_0000
     - 19:0 θ_el, as ``SLOPE_AZ``
   * - 0x02C
     - ``INTEG_AZ``
     - RW
     - 0x0000_0000
     - 31:0 v_az
   * - 0x030
     - ``INTEG_EL``
     - RW
     - 0x0000_0000
     - 31:0 v_el
   * - 0x034
     - ``ERROR_AZ``
     - RO
     - 0x0000_0000
     - 15:0 e_az of the last played symbol, Q1.15; reads sign-extended
   * - 0x038
     - ``ERROR_EL``
     - RO
     - 0x0000_0000
     - 15:0 e_el, as ``ERROR_AZ``
   * - 0x03C
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - 31:0 played symbols, wraps
   * - 0x040
     - ``DROP_COUNT``
     - RO
     - 0
     - 15:0 dropped symbols, wraps
   * - 0x044
     - ``LOW_POWER_COUNT``
     - RO
     - 0
     - 15:0 played symbols whose errors were forced to zero, wraps
   * - 0x048
     - ``ECC_CORRECTED``
     - RO
     - 0
     - 15:0 single errors corrected, wraps
   * - 0x04C
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - 15:0 words newly marked bad, wraps
   * - 0x050
     - ``ECC_INJECT``
     - WO
     - 0
     - 5:0 ``bit_a``, 13:8 ``bit_b``, 17:16 ``word`` (0 v_az, 1 v_el, 2 θ_az, 3 θ_el), 20 ``flip_a``, 21 ``flip_b``

``ID[31:8]`` are constants. The version field ``ID[7:0]`` is driven by revision cells, a pair of tie cells per bit of which only the cell of the bit's value is connected. A later release can thus set any version by a change in metal alone. Release 1.1 reads 0x4D50_5401. Releases 1.2 and 2.0 have the same function and read 0x4D50_5402.

A write to ``ECC_INJECT`` inverts codeword bit ``bit_a`` if ``flip_a`` is set, and bit ``bit_b`` if ``flip_b`` is set, of the chosen word. If both name the same bit, that bit is inverted once. A bit index beyond the codeword (39 bits for v, 26 for θ) flips nothing. The injection itself counts nothing. The next read of the word finds the error.

``SYMBOL_COUNT`` counts each symbol that starts playback. ``LOW_POWER_COUNT`` counts each played symbol whose sum power was below the threshold or whose accumulators saturated (plan, section Angle errors). ``ECC_CORRECTED`` counts each single error found by any read, ``ECC_UNCORRECTABLE`` each word that goes from good to bad.

A write to ``CONTROL`` always loads ``enable`` and ``loop_run`` from bits 0 and 1, also when bit 2 clears the counters. A hardware event that sets a ``STATUS`` sticky bit wins over a write-one-to-clear of that bit in the same cycle, so the bit stays set. A ``counter_clear`` wins over an event in the same cycle, so the counter reads zero and the event is lost.

Pilot phase and seed
--------------------

The compute domain keeps an input phase, a two-bit symbol count. A symbol opens at its earliest first bin when no symbol is open and ``CONTROL.enable`` is high. The input phase is latched when a symbol opens and advances by one for the next one, whether that symbol is later played or dropped. A symbol that opens before the clear sweep has ended is ignored and does not advance it (section Resets), so the first symbol to open after the sweep has input phase 0.

While ``CONTROL.enable`` is low a first bin opens no symbol, so its bins are ignored and the input phase holds. A symbol that opened before ``enable`` fell is received and played as usual.

The phase in use for a symbol is (input phase + ``PILOT_PHASE``) mod 4, and it is latched with ``PRBS_SEED`` at the earliest first bin, so all four quadrants use one phase and one seed for the whole symbol.

A write to ``PILOT_PHASE`` changes only the offset and never loads the running input phase, so software can correct the alignment at any time. A write to ``PILOT_PHASE`` or ``PRBS_SEED`` that lands inside a symbol takes effect at the next earliest first bin. A ``PILOT_PHASE`` write whose bits 1:0 differ from the offset held before the write also restarts the warm-up from that next symbol on. A write of the held offset changes nothing, so software can rewrite its settings at intervals without disturbing the loop. The new offset and the restart always reach the same symbol. Software can't tell from the ports which symbol a write reaches when it lands within a few cycles of an earliest first bin, so it should write inside a symbol.

Release 1.1 (``ID`` 0x4D50_5401) restarted the warm-up after every ``PILOT_PHASE`` write, also one of the held offset.

Where a ``PILOT_PHASE`` write meets other requests, the outcome is:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes inside one symbol that both change the offset, 0 to 2 and then 2 to 0
     - The next symbol uses offset 0 again, and it still starts a new warm-up, because the first write changed the offset.
   * - Two writes inside one symbol, 0 to 2 and then 2 to 2
     - The next symbol uses offset 2 and starts a new warm-up. The second write changes nothing.
   * - A write that lands in the cycle of an earliest first bin
     - The new offset, and the restart if the write changes the offset, reach either the symbol that opens there or the next one. Which one is not fixed, but both reach the same symbol. A write of the held offset changes nothing.
   * - A write in the first cycle after a compute reset
     - The access answers ERROR while the compute-in-reset flag is set and performs nothing (section Resets). The first write performed after the reset is compared with the reset value 0, so a write of 0 changes nothing. Any other value reaches the first symbol played after the reset, which is in the warm-up of the reset already, so the warm-up does not last longer.
   * - A write while ``CONTROL.enable`` is low
     - The offset is used from the first symbol that opens after ``enable`` rises. That symbol starts a new warm-up whether or not the write changed the offset, because ``enable`` rose.

Warm-up
-------

After a compute reset, and after any dropped symbol, a first bin seen while no symbol is open and ``CONTROL.enable`` is low, a ``PILOT_PHASE`` write that changes the offset or a rising ``CONTROL.enable``, the next eight accepted symbols are played in warm-up: the extrapolation age d is forced to 0 and the loop holds, so v and θ do not change, while e is still computed and shown. The warm-up state is latched for each symbol when it is declared ready and travels with it, so a drop or write that occurs while a symbol is being played affects only later symbols. ``STATUS.warm_up`` is high while fewer than eight symbols have been declared ready since the warm-up last restarted. A restart by a ``PILOT_PHASE`` write shows from the next symbol that opens, and one by ``CONTROL.enable`` from its rise or from a first bin seen while it is low and no symbol is open.

Loop state words
----------------

The four state words v_az, v_el, θ_az and θ_el are stored as SEC-DED codewords. Every read decodes and corrects: the loop update, the scrub, an AHB read and the steering output. A single error is corrected, written back in the same cycle and counted once. A double error marks the word bad, is counted once, and sets ``STATUS.ecc_uncorrectable``. The loop then holds that axis and the steering bus repeats its last good slope. A software write to a bad word stores the new value and clears the mark. A read that finds a double error in a word that is already marked bad counts nothing and sets no ``STATUS`` bit. An AHB read of a word with a double error, marked bad or not, answers OKAY with the data bits of the stored codeword as they are, uncorrected.

The loop update of a played symbol takes ten cycles. It reads θ_az, θ_el, v_az and v_el in its cycles 1 to 4, writes back the words of each axis that does not hold in cycle 8, and reads θ_az and θ_el for the steering bus in cycles 9 and 10. Cycle 1 ends 22 cycles after the edge that samples ``sum_last``, and ``steer_valid`` is sampled 32 cycles after that edge. The update reads all four words even for an axis that holds, so every update finds an error in any word. It takes its settings at these points:

.. list-table::
   :header-rows: 1

   * - Setting
     - Taken in
   * - ``POWER_MIN``
     - the accumulator dump, 3 cycles after the edge that samples ``sum_last``
   * - ``LOOP_KI``
     - cycle 1 for azimuth, cycle 2 for elevation
   * - ``LOOP_KP``
     - cycle 3 for azimuth, cycle 4 for elevation
   * - ``CONTROL.loop_run`` and the bad flags
     - cycle 8. An axis also holds when this update's read of one of its words found a double error, even if software rewrote that word in the cycle of that read or later.

A write that lands in the cycle that takes a setting may or may not reach it. A write that lands inside the update can therefore reach one axis and not the other. The warm-up state is taken earlier, when the symbol is declared ready (section Warm-up).

The scrub reads v_az, v_el, θ_az and θ_el, in this order, in the next free cycles of the read port. It runs first 1,152 cycles after the compute reset is released and then every 1,152 cycles, whether or not symbols arrive.

Where requests meet on one word, the outcome is:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Software write to a word in any cycle from the loop's read of that word to its write-back, both included
     - The software value stays. The loop's write-back of that word is cancelled, and the loop's other words are written as usual.
   * - ``ECC_INJECT`` on a word in the same window
     - The write-back of that word is cancelled, so the injected error stays and is found by the next read. An injection that flips nothing cancels the write-back as well.
   * - Software write to a word and a read of it that finds an error, in the same cycle
     - The software value is stored. A single error is still counted. A double error is neither counted nor marked. If the read is the loop update's, that axis holds in this update.
   * - Scrub and any other read of a word in the same cycle
     - The word has one read port. The loop goes first, then software, then the scrub, which waits for the next free cycle. An error found is counted once.
   * - ``ECC_INJECT`` on a word in the cycle of a read that corrects it
     - The injected flips are applied to the corrected word.
   * - Software write and ``ECC_INJECT``
     - Never simultaneous, because the slave carries one access at a time.
   * - Software read of a word during a loop update
     - Returns the stored word before or after the update. Which one is not fixed.

Resets
------

The two resets are independent. Every register of a domain takes its reset value while its reset is low.

``rst_n`` asserted alone, for any length down to one ``clk`` cycle, has these effects:

* Every compute register, counter and loop state word returns to its reset value, and ``steer_az`` and ``steer_el`` go to zero. The estimate memories are cleared by a 256-cycle sweep after the release. The symbol memories hold stale data that is never played.
* A symbol in playback is cut short. ``sum_valid`` is low from the first ``clk`` edge after ``rst_n`` falls, the symbol ends without ``sum_last``, and it gets no ``steer_valid``.
* ``sum_valid`` and ``steer_valid`` stay low until a symbol has been received and played after the release.
* The framing check of every quadrant runs from the release, outside a symbol and with its idle count at zero, so the rest of a burst cut by the reset arrives as stray bins. A symbol whose earliest first bin is sampled before the sweep has ended, at or before the 257th ``clk`` edge after ``rst_n`` rises, is ignored. It is not written, played or counted, and it does not advance the input phase. Like any symbol it takes the first bins of other quadrants for 16 cycles, also after the sweep has ended, and stays open while any of them is receiving it. The next ``first`` after it has closed opens a symbol as usual, and the framing check can drop and count that one (after a stray bin fewer than 128 idle cycles before it, for example).
* The AHB slave answers ERROR to every access while the compute-in-reset flag is set. The flag is set 1 to 2 ``hclk`` cycles after ``rst_n`` falls and clears 3 to 4 ``hclk`` cycles after it rises. An access whose acknowledge reaches the slave before the flag is set still completes with OKAY, with ``hreadyout`` high from the second ``hclk`` edge after ``rst_n`` falls at the latest, and its write took effect before the reset. Any other access in flight answers ERROR, whose first cycle follows the third ``hclk`` edge after ``rst_n`` falls, and its write either took effect before the reset or is lost with it.
* The fabric side keeps its state. ``irq`` falls once the cleared ``STATUS`` has crossed.

``hresetn`` asserted alone has these effects:

* The slave and the fabric half of the register bridge return to reset, with ``hreadyout`` high, ``hresp`` OKAY, ``irq`` low and no request in flight.
* The compute domain runs on with its settings, counters, loop state and traffic.
* A write that was in flight either takes effect or is dropped, and a read in flight is dropped. After the release the bridge sends its probe (section AHB-Lite slave) once any acknowledge to the old request has cleared.
* The first access after the release is taken in the first cycle and answered normally after the probe, since every fabric register leaves reset on the same ``hclk`` edge.

``hresetn`` must be released synchronously to ``hclk``, as AHB systems do. ``rst_n`` may be released at any time, because it passes a two-flop synchronizer. The two resets may also overlap or be asserted together. While ``test_mode`` is high, the compute-in-reset flag follows ``rst_n`` without stretching, so ``rst_n`` must then stay low for at least two ``hclk`` cycles. A shorter pulse can reset the compute domain unseen by the slave, and the next access then gets the empty first answer without being performed.

Memory slots
------------

Each quadrant has a single-port estimate memory and a single-port symbol memory. Playback reads take fixed cycles, common to all four quadrants, one read of each memory in every four cycles. A write that falls on a read cycle waits in a one-entry holding register for the next free cycle. Symbol and estimate reads of a played symbol stay at least 90 cycles ahead of the next symbol's writes to the same word or position, so the order of reads and writes is fixed by the stream timing and never by arbitration. None of this is visible at the ports except through the values, which are bit-exact with the reference model.
