Test plan
=========

The self-checking testbench ``calpe_mpt_tb`` plays cases that the reference model (``model/gen_cases.py``) writes into ``tests/cases/``, compares the sum beam and the steering bus with the model bit for bit, and adds directed checks from the interface note. It has eleven runs, each selected by ``+test=NAME``. The bench and the model are written from the specification, apart from the RTL.

Each case holds the per-cycle FFT stimulus, a list of timed operations (AHB reads and writes with expected data, resets of either domain), the expected sum-beam words of every played symbol, and for each played symbol the cycle of its last input bin and the expected steering slopes. The bench measures the latency of every played symbol and prints the largest as ``FIGURE steer_latency_cycles``, and the workload run prints ``FIGURE throughput_pct``.

In every run the bench also checks the framing of the sum beam, a one-cycle ``steer_valid`` with both buses held in between, a latency of at most 1,202 cycles, the two-cycle ERROR response, quiet outputs while either reset is low, and that no control output is unknown. The directed checks of ``reset_compute``, ``reset_phase``, ``reset_fabric`` and ``ahb`` run after the case, with the inputs idle.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review items
   * - ``workload``
     - 16 back-to-back symbols at the full rate on all four streams, with a fixed skew of 0 to 3 cycles and a pointing error. The gains are written at the start, so the loop runs on the last eight symbols after the warm-up. Throughput and latency figures, and the activity for power.
     - R1, R13
   * - ``skew``
     - Twelve symbols with first-bin skews of 0, 1, 2, 3 and 16 cycles in several quadrant orders, at the shortest pitch that keeps 128 idle cycles on every stream, bit-exact.
     - R2
   * - ``phase_seed``
     - A transmitter two symbols ahead of the input phase, ``PILOT_PHASE`` written as an offset inside a symbol, a new seed on the air and in ``PRBS_SEED`` from the same symbol, and skews of up to 16 cycles, over 32 symbols. A rewrite of the held offset in symbol 11 leaves the loop running, and changing writes of 3 (bit 0 alone) in symbol 13 and 1 (bit 1 alone) in symbol 22 each restart the warm-up.
     - R3, S3, E1, E5
   * - ``framing``
     - Seven drops (a first inside a symbol at bin 600, an early last, a missing last, a gap in ``valid``, 127 idle cycles, a skew of 17, a stray bin 127 idle cycles before a first), a first after exactly 128 idle cycles, an ignored stray bin, and a drop during the playback of a symbol that runs the loop. ``DROP_COUNT`` and ``STATUS.drop`` with its write-one-to-clear.
     - R7, R14, S4
   * - ``pointing``
     - A phase of 0.3 rad between the array halves on both axes, reversed after ten symbols. ``ERROR_AZ``, ``ERROR_EL``, the slopes and the integrators are read.
     - R1
   * - ``extremes``
     - Zero input (P = 0), five full-scale symbols that saturate P in warm-up and with the loop running, slopes and an integrator driven into saturation with full-scale gains, the integrator held against a saturated slope, and ``POWER_MIN`` above the symbol power. ``LOW_POWER_COUNT``.
     - R16
   * - ``reset_compute``
     - In the case, a one-cycle ``rst_n`` pulse with a symbol straddling the end of the clear sweep, a 600-cycle pulse during a symbol, and a pulse with the inputs idle, each followed by reads of the reset values. Directed, ten pulses of 1 to 120 cycles at 0 to 30 cycles after the address phase of a write or a read, ERROR while ``rst_n`` is low, polling of ``ID`` until the flag clears (within 60 ns), an exact access after it, the reset values, and ``irq`` low afterwards.
     - R5, R17, S1
   * - ``reset_phase``
     - 245 ``rst_n`` pulses of 0.2 to 60 ns and ``hresetn`` pulses of 1 to 6 cycles across back-to-back reads and writes, at swept phases between the clocks. Every OKAY read returns the register's reset value or its last OKAY write, no write is lost, repeated or performed after the reset, ERROR only within the flag's window, and every OKAY has at least five wait states. The run's clocks (``clk`` 0.94 ns, ``hclk`` 2.1 ns) model a synchronizer capture that falls one edge late, which the stated clocks never give in zero-delay simulation.
     - R5, B2
   * - ``reset_fabric``
     - In the case, ``hresetn`` pulses of 1, 3 and 10 ``hclk`` cycles in mid-traffic, with settings and counters read after each. Directed, ten pulses of 1 to 4 cycles at 0 to 12 cycles after the address phase of a write or a read of ``LOOP_KP``, an access in the first cycle with ``hresetn`` high, ``LOOP_KP`` holding its old or its written value, every other register unchanged, and ``irq`` returning after the release.
     - R6, S2
   * - ``ecc``
     - Single errors on every state word (bit 0, ``bit_b`` alone, an index beyond the codeword), double errors on every word, reads of v_az, v_el and θ_el holding a double error that return the stored data bits uncorrected (θ_el with its sign bit flipped), both in the read that finds the error and once the word is marked bad, the held azimuth axis repeating its last good slope while elevation runs, and rewrites that clear the bad flags. After the last symbol, with the inputs idle, a single error in each state word is left to the scrub (the one in θ_az from an injection that names its bit twice), and ``ECC_CORRECTED`` and ``STATUS`` are read before any of the words. The bench adds integrator writes and injections at offsets spread over the 120 cycles after ``sum_last``, on three symbols of the case and on 35 symbols of its own.
     - R4, R15
   * - ``ahb``
     - Reset values of every register, write and read-back of every register, writes to read-only registers, write-one-to-clear and ``counter_clear``. Directed, ERROR for unmapped and unaligned addresses and for byte, halfword, 64-bit and 128-bit ``hsize``, zero-wait OKAY for IDLE, BUSY and ``hsel`` low, ``irq`` through ``IRQ_ENABLE``, a single error counted once, and a double error read uncorrected, counted once across a scrub period and cleared by a rewrite.
     - R15

Late in ``extremes``, full-scale symbols whose right half lags a quarter turn saturate the azimuth term at its negative limit, and a phase of 2 rad between the halves drives both errors beyond ±1 and both integrators into saturation. The last symbol carries eight data bins and zeros elsewhere (pilots included), so its sum power is low and ``ERROR_AZ`` resolves an azimuth term that is off by 8 in every bin. The directed part of ``reset_compute`` ends with one pulse in ``test_mode``, which bypasses the reset synchronizer and must still refuse accesses and restore every reset value.

The model's own tests (``model/test_model.py``, run with pytest) cover the rounding, the SEC-DED code, the AHB read of a state word with a double error, the interpolator coefficients, the divider and the 127 and 128 idle-cycle rule. ``model/loop_demo.py`` closes the loop through a simple array response and shows both axes converging (R1).

Checks outside the bench
------------------------

- A four-state reset simulation in Icarus, in which no control output is unknown after either reset (R8).
- A scan shift simulation through every chain of the final netlist.
- The floorplan check on the placed design (R9), and the clock-skew, utilization and Vt-mix scripts.

None of these has run yet.
