Test plan
=========

The self-checking testbench ``calpe_mpt_tb`` plays cases that the reference model (``model/gen_cases.py``) writes into ``tests/cases/``, compares the sum beam and the steering bus with the model bit for bit, and adds directed checks from the interface note. It has ten runs, each selected by ``+test=NAME``. The bench and the model are written from the specification, apart from the RTL.

Each case holds the per-cycle FFT stimulus, a list of timed operations (AHB reads and writes with expected data, resets of either domain), the expected sum-beam words of every played symbol, and for each played symbol the cycle of its last input bin and the expected steering slopes. The bench measures the latency of every played symbol and prints the largest as ``FIGURE steer_latency_cycles``, and the workload run prints ``FIGURE throughput_pct``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review items
   * - ``workload``
     - 16 back-to-back symbols on all four streams at the full rate with a small skew and a pointing error; gains set after warm-up; throughput and latency figures; activity for power
     - R13
   * - ``skew``
     - first-bin skews of 0, 1, 2, 3 and 16 cycles in several quadrant orders, bit-exact
     - R2
   * - ``phase_seed``
     - PILOT_PHASE and PRBS_SEED written inside symbols with skew; PILOT_PHASE as an offset to the running input phase; warm-up restart
     - R3, S3
   * - ``framing``
     - each framing error (first inside a symbol, last on a wrong bin, missing last, gap inside a symbol, 127 and 128 idle cycles, skew of 17, stray bin) with good symbols between; a drop while the previous symbol is still played keeps that symbol's extrapolation and loop update; DROP_COUNT
     - R7, R14, S4
   * - ``pointing``
     - a fixed phase between array halves on each axis in both signs; ERROR_AZ and ERROR_EL signs and the slope movement
     - R1
   * - ``extremes``
     - full-scale input saturating the accumulators, zero input, large gains driving θ into saturation; LOW_POWER_COUNT
     - R16
   * - ``reset_compute``
     - rst_n pulses of one cycle and of many cycles in mid-traffic and during AHB reads and writes in flight; gates closed at the reset; a symbol straddling the end of the clear sweep; ERROR during the reset; an access in the first cycle after the compute-in-reset flag clears
     - R5, R8, R17, S1
   * - ``reset_fabric``
     - hresetn pulses in mid-traffic and at several offsets within accesses; an access in the very first hclk cycle after hresetn rises; compute traffic and settings unaffected
     - R6, S2
   * - ``ecc``
     - single and double errors injected into each state word; bad flags, irq, counts once, the held axis repeating its last good slope, the rewrite clearing bad; writes and injections spread over the loop's update window
     - R4, R15
   * - ``ahb``
     - reset values, every RW register, RO writes ignored, ERROR for unmapped, unaligned and narrow accesses, IDLE and BUSY, counter clear, write-one-to-clear, irq
     -

Checks outside the bench
------------------------

- A four-state reset simulation in Icarus, in which no control output is unknown after either reset (R8).
- A scan shift simulation through every chain of the final netlist.
- The floorplan check on the placed design (R9), and the clock-skew, utilization and Vt-mix scripts.

None of these has run yet.
