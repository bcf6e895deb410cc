Calpe-MPT plan
==============

Calpe-MPT is the monopulse pointing tracker of the terminal SoC. It takes the four FFT output streams of the subarray quadrants, estimates each quadrant's channel from the scattered pilots, forms the sum beam and the azimuth and elevation difference beams, and closes a second-order loop on the two phase slopes that steer the array. It is hardened as one flat ASAP7 macro, ``calpe_mpt``, with eight SRAMs, and the SoC places two copies, one per tracked beam. The ports and registers are specified in the Calpe-MPT interface note. This note is the specification of the function and arithmetic, with the floorplan, clocking and the main budgets.

Quadrants are numbered as the array is seen from the front: q0 upper left, q1 upper right, q2 lower left, q3 lower right.

Data flow
---------

Each quadrant has its own front end: port registers with a bin counter and framing check, a pilot extractor, a channel estimator with a 256x64 estimate memory, a frequency interpolator, and a symbol buffer with a 256x128 symbol memory. A symbol is written into both memories while it arrives. When all four quadrants hold the whole symbol, a common playback reads the four symbol memories and the four interpolators in step, one subcarrier a cycle, into the beamformer. The correlator accumulates over the symbol, the divider forms the two angle errors, and the loop filter updates the steering slopes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``mpt_stream_in``
     - 4
     - port registers, bin counter, framing check
   * - ``mpt_pilot_extract``, ``mpt_prbs11``
     - 4
     - pilot position test and sign removal
   * - ``mpt_chan_est``, ``mpt_ram_est``
     - 4
     - estimate memory schedule, clear sweep, pilot update, extrapolation
   * - ``mpt_freq_interp``
     - 4
     - ``TAPS``-tap interpolator, one weight a cycle
   * - ``mpt_sym_buf``, ``mpt_ram_sym``
     - 4
     - packing four bins a word, playback unpacking
   * - ``mpt_playback``
     - 1
     - symbol scheduler, quadrant alignment, input and played phases, warm-up
   * - ``mpt_beamformer``
     - 1
     - W, Σ, Δaz, Δel, three products with conj(W), sum-beam output
   * - ``mpt_correlator``
     - 1
     - three terms, three 40-bit saturating accumulators, dump
   * - ``mpt_angle_div``
     - 1
     - two Q1.15 quotients
   * - ``mpt_loop_filter``, ``mpt_secded_enc``, ``mpt_secded_dec``
     - 1
     - second-order loop, protected state, scrub, steering output
   * - ``mpt_regs``, ``mpt_revision``
     - 1
     - compute-domain registers and counters, revision cells of the version field
   * - ``mpt_ahb_slave``, ``mpt_reg_bridge``
     - 1
     - AHB-Lite slave, request and acknowledge bridge
   * - ``mpt_sync``, ``mpt_reset_sync``, ``mpt_clock_gate``
     - several
     - synchronizer, reset synchronizer and clock-gate wrappers

Arithmetic
----------

Every narrowing rounds to nearest with ties toward plus infinity and saturates. For an integer x and a shift of n bits, rounding is ``(x + 2^(n-1)) >> n`` with an arithmetic shift, and ``sat_b`` clamps to the b-bit two's-complement range. The reference model (``model/mpt_model.py``) uses exactly these formulas and is bit-exact with the RTL. Complex values are written as I and Q pairs of equal width.

Pilots
~~~~~~

A symbol's phase in use is s = (input phase + ``PILOT_PHASE``) mod 4 (interface note, section Pilot phase and seed). Subcarrier k carries a pilot when k mod 16 = 4·s. The pilot position is p = k >> 2, so every position p is refreshed once in four symbols, in the symbols whose phase is p mod 4.

The pilot signs come from an 11-bit Fibonacci LFSR for x^11 + x^2 + 1. Its state r is loaded with the latched seed at the first bin and steps once per subcarrier: ``r' = {r[9:0], r[10] ^ r[1]}``. The sign bit of subcarrier k is r[10] of the state after k steps, and a one means the pilot was sent as −1. A seed of zero gives all signs +1. Sign removal negates the 12-bit I and Q where the sign bit is one, with ``sat_12``, so −2048 becomes +2047.

Channel estimates
~~~~~~~~~~~~~~~~~

The estimate memory word at position p holds the newest pilot N and the previous pilot P, each as 16-bit I and Q: bits 63:48 N.I, 47:32 N.Q, 31:16 P.I, 15:0 P.Q. A despread pilot x is stored as N = 4·x (sign extension of x with two zero bits below), which keeps two fraction bits for the extrapolation. A new pilot writes N = 4·x and P = the old N. The clear sweep after a compute reset writes zero to all 256 words.

When a symbol of phase s is played, position p gives the estimate

    Ĥ_p = sat_16( (4·N + d·(N − P) + 2) >> 2 ),   d = (s − p) mod 4,

for I and Q separately. d is the age of the newest pilot in symbols, so this is a linear extrapolation across the four-symbol pilot cycle. In warm-up d is forced to 0 and Ĥ_p = N.

Frequency interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The weight of subcarrier k comes from the ``TAPS`` positions nearest to k/4. With p0 = k >> 2, o = k mod 4 and m = (TAPS − 1) >> 1, the taps are at positions p0 − m + i for i = 0 to TAPS − 1, clamped to 0..255 at the band edges. The coefficients are the Lagrange weights of the nodes n_i = i − m at t = o/4,

    c[o][i] = round( 2^14 · Π_{j≠i} (t − n_j) / (n_i − n_j) ),

rounded half up to 16-bit signed numbers. The weight is

    w_k = sat_16( ( Σ_i c[o][i] · Ĥ_{clamp(p0 − m + i)} + 2^13 ) >> 14 )

for I and Q separately. For o = 0 the weight is exactly Ĥ_{p0}. The coefficient tables for ``TAPS`` = 2 to 6 are written into ``rtl/mpt_coeff_pkg.sv`` by ``model/gen_coeff_pkg.py``. ``TAPS`` is a parameter of ``calpe_mpt`` and changes neither throughput nor the formulas.

The design is built at ``TAPS`` = 2 (section Size). Then m = 0, the taps are at positions p0 and p0 + 1, and the weight is a linear interpolation between them:

.. list-table::
   :header-rows: 1

   * - o
     - c[o][0]
     - c[o][1]
   * - 0
     - 16384
     - 0
   * - 1
     - 12288
     - 4096
   * - 2
     - 8192
     - 8192
   * - 3
     - 4096
     - 12288

Clamping acts only at the upper band edge. For subcarriers 1,020 to 1,023 the second tap reads position 255 in place of 256.

Beams
~~~~~

With the four bins x0 to x3 of subcarrier k (12-bit I and Q) and their weights w0 to w3 (16-bit I and Q):

* W = w0 + w1 + w2 + w3, 18-bit I and Q,
* Σ = x0 + x1 + x2 + x3, 14 bits,
* Δaz = j·((x0 + x2) − (x1 + x3)), 14 bits, where j·(a + jb) = −b + ja,
* Δel = j·((x0 + x1) − (x2 + x3)), 14 bits.

Each beam B is multiplied by conj(W) and narrowed to 16 bits:

    B' = ( sat_16((B.I·W.I + B.Q·W.Q + 2^13) >> 14),  sat_16((B.Q·W.I − B.I·W.Q + 2^13) >> 14) ).

Σ' leaves on ``sum_data`` (I in 31:16, Q in 15:0). The factor j in the difference beams is the quadrature of a phase-comparison monopulse: a phase difference between the halves of the array leaves Δ·conj(Σ) real, where Re{Δ·conj(Σ)} carries the error.

Correlation
~~~~~~~~~~~

For every subcarrier of a played symbol the correlator forms three 33-bit terms,

* T_az = Δaz'.I·Σ'.I + Δaz'.Q·Σ'.Q,
* T_el = Δel'.I·Σ'.I + Δel'.Q·Σ'.Q,
* T_p = Σ'.I² + Σ'.Q²,

and adds each into a 40-bit accumulator with ``sat_40`` after every addition. An accumulator that saturates in any addition of a symbol is marked saturated for that symbol. After subcarrier 1,023 the accumulators A_az, A_el and P are dumped to the divider and cleared, so the next symbol starts from zero.

Angle errors
~~~~~~~~~~~~

A symbol is a low-power symbol when P[39:8] < ``POWER_MIN`` (P = 0 included, whatever the threshold) or any of its three accumulators saturated. It gives e_az = e_el = 0, holds the loop on both axes, and counts in ``LOW_POWER_COUNT``. Otherwise each axis gives

    e = clamp( floor( (A·2^16 + P) / (2·P) ), −32768, 32767 ),

which is A/P in Q1.15, rounded to nearest with ties toward plus infinity and saturated to [−1, 1 − 2^−15]. ``ERROR_AZ`` and ``ERROR_EL`` show the e of every played symbol, in warm-up too.

Loop filter
~~~~~~~~~~~

For each axis, with the 16-bit unsigned gains Kp and Ki, e in Q1.15, the 32-bit integrator v and the 20-bit slope θ:

* the loop holds, and v and θ keep their values, when the symbol is in warm-up, ``CONTROL.loop_run`` is 0, the symbol is a low-power symbol, or either word of the axis is marked bad or was read with a double error by this update;
* otherwise m_i = Ki·e, and v' = sat_32(v + m_i), except that v' = v when θ = 2^19 − 1 and m_i > 0, or θ = −2^19 and m_i < 0 (no wind-up against a saturated slope);
* u = Kp·e + v', and θ' = sat_20(θ + ((u + 2^15) >> 16)).

Sign convention: a positive e_az means that the right half of the array (q1, q3) leads the left half (q0, q2) in phase, and a positive e_el that the lower half (q2, q3) leads the upper half (q0, q1). The loop raises θ for a positive e. The steering controller applies θ against that phase lead, so with positive gains the loop drives both errors to zero. The reference model closes this loop through a simple array response and shows both axes converging on a pointing error (``model/loop_demo.py``).

SEC-DED code
~~~~~~~~~~~~

v is stored as an extended Hamming (39,32) codeword and θ as a (26,20) codeword. Codeword bit 0 is the overall parity, which makes the XOR of all bits zero. Bits 1 to 38 (or 1 to 25) are the Hamming positions: the check bits stand at the powers of two, and the data bits fill the other positions in increasing order, data bit 0 lowest. Check bit 2^i is the XOR of the data bits whose position has bit i set. On a read, odd overall parity with a syndrome inside the codeword is a single error at the syndrome's position (position 0 when the syndrome is zero), and a non-zero syndrome with even parity is a double error. Odd parity with a syndrome beyond the codeword (39 to 63 for v, 26 to 31 for θ) is also taken as a double error, since only three or more errors give it.

Timing of the stream
~~~~~~~~~~~~~~~~~~~~

A symbol is ready one cycle after the last of its four last bins is sampled. Playback starts ``TAPS`` + 10 cycles after ready, which covers the interpolator's prefill of ``TAPS`` back-to-back estimate reads, and then runs for 1,024 consecutive cycles. Ready symbols are at least 1,136 cycles apart, so a new ready never meets a running playback.

The latency runs from the clock edge that samples the last of the four last bins to the edge at which a receiver samples ``steer_valid``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port registers and framing, to ready
     - 1
   * - ready to the first played subcarrier
     - ``TAPS`` + 10
   * - playback, first to last subcarrier
     - 1,023
   * - beamformer
     - 4
   * - correlator and dump
     - 4
   * - divider
     - 18
   * - loop filter and steering port register
     - 11
   * - steering port to the receiving edge
     - 1
   * - total
     - ``TAPS`` + 1,072

At ``TAPS`` = 2 this is 1,074 cycles against the specification's bound of 1,202, which leaves 128 cycles. The testbench measures 1,074 cycles for every symbol of every run, the workload run included.

Clocks and resets
-----------------

``clk`` (941.176 ps) and ``hclk`` (2.5 ns) are asynchronous. There are no generated or divided clocks. ``rst_n`` is asserted asynchronously and released through a two-flop reset synchronizer in the ``clk`` domain. ``hresetn`` is synchronous to ``hclk`` and is used directly by every fabric register, so that the whole fabric domain leaves reset on one edge and no transfer can meet a partly reset slave. In ``test_mode`` the reset synchronizer is bypassed, so that scan controls the compute reset.

Every control and state register takes a synchronous reset. The reset synchronizers have an asynchronous one, and the bridge's holding registers have none and load only at a request or an acknowledge. Datapath pipeline registers (interpolator windows, coefficients and partial products, the estimator, divider and loop pipelines, the symbol buffer's words) have no reset either, because a valid bit that is reset qualifies every use of their contents. The four-state reset simulation (checks/reset_x.sh) shows that no output is unknown after either reset. Clock gates are ICG cells behind ``mpt_clock_gate``. Their test enable is ``scan_en``, and their enable is forced on while their domain is in reset, so that gated registers see the reset edge.

The register bridge passes a request level from ``hclk`` to ``clk`` and an acknowledge level back, each through a two-flop synchronizer. Address, write data and read data are held stable while they are in flight, so they are qualified by the synchronized request or acknowledge. The fabric's acknowledge synchronizer resets to 1 (busy), and the compute half takes a request only after it has seen the request low since its own reset. The compute-in-reset flag is set asynchronously by ``rst_n`` in a pair of ``hclk`` flops that stretch the event, and the slave uses it only after two further ``hclk`` flops, so that its assertion never lands inside a setup window of the slave's state. After either reset the fabric half sends a probe, a read of ``ID`` whose answer is dropped, before any access. A request that the slave cancels, or that a fabric reset drops, can still be taken by the compute half for three ``clk`` cycles after it falls. Its acknowledge falls one cycle later and needs up to one more ``hclk`` cycle to clear the fabric's synchronizer. The probe therefore starts only at the fifth ``hclk`` edge after the last cancel or reset edge, so that only its own answer can complete it. This holds while four ``clk`` periods and one ``hclk`` period fit in four ``hclk`` periods (6.3 ns against 10 ns). An answer still owed to a state-word read returns within ten ``clk`` periods, before the probe reaches the compute half (12.5 ns). Both bounds are derived for the stated clocks only.

Timing budget
~~~~~~~~~~~~~

At SS, 0.63 V and 100 C the 941 ps period loses 28 ps of uncertainty, about 60 ps of 5% derate on data and clock paths and about 100 ps of scan-flop clock-to-output and setup, which leaves about 750 ps of logic a stage. SRAM read data is registered before any arithmetic, and every multiplier takes two stages. The FFT inputs have 537 ps after their 376 ps input delay and go straight into port registers. The sum beam has 490 ps and the steering bus 395 ps from the mean clock arrival, so both leave from registers near the east edge on ungated branches, within 30 ps of the mean arrival. The AHB ports have 1.175 ns on either side. Hold is met at the fast corner with 8 ps of uncertainty.

Floorplan
---------

The SRAMs stand upright in R0 or MY, so that their M4 pins face a logic channel. They form a memory band in the west: two pairs of columns, each pair facing a channel of logic, each column one 256x128 above or below one 256x64.

.. list-table::
   :header-rows: 1

   * - Column
     - North
     - South
     - Pins face
   * - 1 (MY)
     - q0 symbol memory
     - q2 estimate memory
     - channel 1
   * - 2 (R0)
     - q0 estimate memory
     - q2 symbol memory
     - channel 1
   * - 3 (MY)
     - q1 symbol memory
     - q3 estimate memory
     - channel 2
   * - 4 (R0)
     - q1 estimate memory
     - q3 symbol memory
     - channel 2

A column holds 126 um of SRAM, so it needs a core at least 128 um high with both macros flush with the core's edges and 2 um between them. If the outline comes out lower, the two estimate memories of each channel stack in a column of their own beside the symbol memories. The FFT port registers and pilot extraction lie in a strip along the west edge in pin order. Channel 1 holds q0 (north) and q2 (south), channel 2 holds q1 and q3, so each quadrant's logic sits at the height of its pins. The beamformer and correlator sit just east of the band, where the four quadrant paths meet. The divider, loop filter and the sum and steering port registers lie along the east edge, and the AHB slave, bridge and registers in the north-east, under their pins.

Signals route on M1 to M7. One third of the M7 tracks is kept free for the SoC's routes across the block, as evenly spread vertical routing blockages. The power grid has M1 and M2 rails, M5 and M6 straps, M5 straps over the SRAMs, and M8 and M9 straps with the supply pins on M9. Static IR drop is judged at the typical corner with 2.5 mW for each 256x128 and 1.5 mW for each 256x64 memory, against 2% per rail.

Size
~~~~

The first syntheses of the whole design (flow/synth.tcl, LVT, no scan, at the slow corner) gave these counts, with the synthesis buffers and inverters included:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Flip-flops
     - Area with the SRAMs (um²)
   * - 4
     - 80,564
     - 8,409
     - 18,235
   * - 3
     - 75,286
     - 7,882
     - 17,647
   * - 2
     - 66,152
     - 7,022
     - 16,475

We build at ``TAPS`` = 2, the size nearest the planned 50,000 cells. The first estimate of 44,000 cells at ``TAPS`` = 4 was low mostly in the arithmetic. Mapped alone, the beamformer's complex products came to about 15,000 cells and the correlator's terms and accumulators to about 8,000, against 8,000 and 4,400 estimated, and synthesis adds about 13,000 buffers and inverters. At ``TAPS`` = 2 the whole design stays below the specification's ceiling of 100,000 cells after scan, the clock tree and repair (run records in runs/).

The outline is fixed at RTL freeze from the scan-replaced netlist and the SRAMs at 52% starting utilization, 1.6 to 1 with the long side east-west. At the freeze (commit d551ef8) the scan-replaced cells take 8,742 um² and the SRAMs 8,427 um², which gives a core of 229.446 x 143.910 um (33,020 um²) inside a die of 231.606 x 146.070 um (33,831 um²). The core is 1.59 to 1, since its height is rounded up to whole rows. The block has one level, so its own timing is its flat timing.

The planned 50,000 cells was an estimate. The frozen netlist has 66,346 cells besides the eight SRAMs, of which 63,865 are logic cells as sign-off counts them (buffers and ties aside), 7,022 of them flops and 23 clock gates. From the freeze on, this is the planned size, and the placed design has 76,045 cells (R17), below the specification's ceiling of 100,000.

The flow synthesizes flat (flow/synth.tcl), so the frozen netlist's cells keep no unit name. A trial synthesis kept hierarchical (flow/unit_cells.tcl: the same RTL, libraries and mapping, with every instance a module of its own) gives the split by unit. Apart, each unit would be mapped by ABC for its own critical delay rather than the whole design's, which with the flow's ABC script unchanged gave 101,630 cells. The trial therefore maps every unit against the critical delay that ABC reached in the flat run (8,404 ps). It then gives 60,194 cells, 57,179 logic cells and 7,122 flops, against the frozen netlist's 66,346, 63,865 and 7,022. Its flops are 100 more, since flat synthesis can merge or remove registers across the units' ports and the trial can't. The table is thus a split of the design by unit, not a count of the frozen netlist.

.. list-table:: Trial synthesis kept hierarchical, ``TAPS`` = 2, totals over the copies
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Logic cells
     - Flops
   * - ``mpt_stream_in``
     - 4
     - 1,024
     - 1,016
     - 328
   * - ``mpt_pilot_extract``, ``mpt_prbs11``
     - 4
     - 1,096
     - 1,028
     - 176
   * - ``mpt_chan_est``
     - 4
     - 5,728
     - 5,256
     - 1,012
   * - ``mpt_freq_interp``
     - 4
     - 8,817
     - 8,634
     - 1,220
   * - ``mpt_sym_buf``
     - 4
     - 3,628
     - 3,468
     - 1,236
   * - ``mpt_playback``
     - 1
     - 520
     - 505
     - 101
   * - ``mpt_beamformer``
     - 1
     - 17,050
     - 16,297
     - 1,019
   * - ``mpt_correlator``
     - 1
     - 9,781
     - 9,346
     - 680
   * - ``mpt_angle_div``
     - 1
     - 3,011
     - 2,881
     - 219
   * - ``mpt_loop_filter``, ``mpt_secded_enc``, ``mpt_secded_dec``
     - 1
     - 7,043
     - 6,484
     - 675
   * - ``mpt_regs``
     - 1
     - 1,656
     - 1,510
     - 272
   * - ``mpt_ahb_slave``, ``mpt_reg_bridge``
     - 1
     - 731
     - 657
     - 174
   * - ``mpt_sync``, ``mpt_reset_sync``, ``mpt_clock_gate``
     - 28
     - 99
     - 97
     - 10
   * - ``calpe_mpt``, ``mpt_front``, ``mpt_back``, ``mpt_quadrant``
     - 
     - 10
     - 0
     - 0
   * - total
     - 
     - 60,194
     - 57,179
     - 7,122

The four quadrant front ends take 20,293 cells (a third) and the arithmetic behind the playback, beamformer to loop filter, 36,885 (three fifths). The beamformer and the correlator come out at 17,050 and 9,781 cells, near the 15,000 and 8,000 that they gave when mapped alone.

From synthesis to the placed design the count grows by 9,699 cells in R17. A census of R17's databases after placement, clock tree, routing and the final stage, by master and instance name with taps and fillers left out, gives the steps. R11, the first run to pass sign-off, is given beside it.

.. list-table:: Growth from the frozen netlist to the placed design, R17 and R11
   :header-rows: 1

   * - Step
     - R17
     - Stage in R17
     - R11
   * - frozen netlist
     - 66,346
     - synthesis
     - 66,346
   * - synthesis buffers and ties removed
     - −2,481
     - placement
     - −2,481
   * - scan replacement, 7,018 flops by scan flops
     - 0
     - placement
     - 0
   * - tie cells, one beside each constant load
     - +538
     - placement
     - +538
   * - port buffers (171 input, 120 output and 9 scan-out buffers)
     - +300
     - placement
     - +300
   * - repair buffers for slew, capacitance and wire length
     - +4,057
     - placement 4,048, routing 9 (10 added, 1 removed)
     - +4,618
   * - timing repair buffers on rebuffered nets (in R11 also on cloned and split ones)
     - +170
     - placement 6, clock tree 49, routing 115
     - +199
   * - clock tree buffers, SRAM clock buffers included
     - +748
     - clock tree
     - +536
   * - hold buffers
     - +6,367
     - clock tree 4,237, routing 2,130
     - +9,370
   * - placed design
     - 76,045
     - final
     - 79,426

The synthesized logic itself is unchanged in count (63,865 cells, resized and swapped in Vt only). Scan replacement adds no cell but grows the cell area from 8,230 to 8,742 um². R17's clock tree has 237 buffers in the tree and 269 at its leaves, 8 for the SRAM clocks, 23 tap buffers that feed the clock gates from earlier tree nets, and 211 delay buffers that bring the gates and the early leaves to a common insertion (run R12). That is 212 more than R11's tree.

Hold buffers are still the largest addition, 8.4% of the placed cells in R17 (6,367, against 9,370 in R11). Of them, 3,247 end on a scan input, directly or through further hold buffers, since hold repair sees the scan paths between neighbouring flops when the flow leaves ``scan_en`` free. The next group, 712, ends on SRAM write data. The routing stage repairs hold on global-route wires with a margin of 16 ps, which covers the worst difference of 9.8 ps between these wires and the extracted ones after the wire RC fit (run R13) and the 6 ps that hold loses at the top. Legalizing the buffers of a repair and routing their nets again costs part of that margin, so the stage repairs a second time on the new guides. In R17 the first round added 1,941 hold buffers, after which the worst hold came back from 16.0 to 4.5 ps, and the second round added 189. R11's single round, with a margin of 20 ps on the kit's wire RC, had added 4,421.

Release 1.1 (run R25) places 71,435 cells in 9,357.2 um². Its clock tree has 857 cells. Its 1,572 hold buffers are 2.2% of the placed cells: 91 end on a scan input, since the chains are ordered by clock leaf once the tree is built, 1,052 on SRAM inputs, 429 on other data and none at a port. Hold repair gives the delay with the kit's HB4xp67 delay cell, about twice a BUFx2's at FF, and the routing stage repairs to 12 ps on global-route wires, from the residual against extraction measured on the new tree (run R21).

Power
-----

The testbench's workload run, at full throughput, gives the activity. Sign-off computes each instance's power from it at the typical corner on extracted wires, and reports 66.6 mW for R17, as for R11. By class of cell (checks/power_breakdown.py on the R17 sign-off folder, figures in mW):

.. list-table:: Power in the workload, R17, typical corner
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network (clock tree buffers, clock gates)
     - 771
     - 1.980
     - 2.619
     - 0.002
     - 4.601
   * - sequential (flops, their clock pins included)
     - 7,022
     - 8.238
     - 1.040
     - 0.019
     - 9.296
   * - combinational logic and ties
     - 57,358
     - 5.263
     - 4.888
     - 0.063
     - 10.214
   * - buffers (hold, repair, port)
     - 10,894
     - 0.813
     - 1.614
     - 0.011
     - 2.438
   * - SRAMs, from their Liberty
     - 8
     - 22.948
     - 0.060
     - 1.031
     - 24.039
   * - SRAMs, the specification's figures added by sign-off
     - 
     - 
     - 
     - 
     - 16.000
   * - total
     - 76,053
     - 39.241
     - 10.220
     - 1.127
     - 66.589

The clock network is taken as the clock tree's buffers and the clock gates. The per-instance figures give each flop one internal power, so the internal power of the flops' clock pins stays in the sequential row. The standard cells draw 26.5 mW and leak 0.1 mW of it. Against R11, the clock network draws 0.35 mW more with its 212 more buffers, and the other buffers 0.45 mW less with 3,593 fewer cells.

The SRAMs take the other 40.0 mW. Their Liberty is typical-only and gives each macro about 2.9 mW of internal power whatever its size, and sign-off adds the specification's figures for analysis (4 x 2.5 + 4 x 1.5 = 16 mW) to it rather than in place of it. Both parts are estimates. With the specification's figures alone for the SRAMs the block would draw 42.5 mW. The activity comes from a simulation without cell delays, so glitch power is left out.

Risks of the specification
--------------------------

The specification names four risks. Each is answered below by a measured figure, at SS with 5% OCV on extracted wires. Sign-off figures are those of R17. Where a path had to be traced further, a short OpenSTA session read the R17 database with sign-off's SS parasitics and the functional constraints, and reproduced sign-off's worst setup slack of +13.4 ps first.

.. list-table::
   :header-rows: 1

   * - Risk
     - Figure
     - Source
   * - Correlation accumulators, one cycle at 1.0625 GHz
     - worst path into the three 40-bit accumulators +139.0 ps, in the power accumulator's own add and saturate (bit 6 to bit 38, 733 ps from clock pin to D). From the term registers +166.9 ps.
     - R17 sign-off timing, and the OpenSTA session for the term registers
   * - Congestion at the centre with two thirds of M7
     - global route without overflow on any layer, use M2 33.0%, M3 23.3%, M4 7.9%, M5 2.3%, M6 7.8%, M7 0.13%. Detailed route without violation. 334 um of signal wire on M7, none in the kept tracks.
     - R17 route log, sign-off routing, floorplan check
   * - Wire delay where the quadrant paths meet
     - worst path from the playback registers into the beamformer's first stage (beams and summed weight) +17.1 ps, with 25.6 ps of wire in its 735 ps of data path. Worst inside the beamformer +13.7 ps, in the correlator +19.4 ps.
     - OpenSTA session, R17 sign-off timing
   * - Eight SRAM read paths under the 35% SLVT cap
     - worst path from any SRAM output +503.6 ps (q1 estimate memory to the estimator's read-data register: 239.8 ps in the SRAM with its 10% derate, then three LVT gates of the register's load enable). Worst from a symbol memory +610.1 ps. The multiplier stage behind the read registers, the interpolator's partial products, +19.6 ps. SLVT share 2.34% (1,777 of 76,045 cells).
     - OpenSTA session, R17 sign-off timing, checks/vt_mix.tcl on R17
   * - Latency of the normalization and loop filter
     - 1,074 cycles from the last bin to the steering update in every symbol of every bench run, against 1,202, with the divider at 18 cycles and the loop filter at 11 (section Timing of the stream). 128 cycles are left.
     - R17 sign-off bench

The accumulator loop stays one cycle, behind its own clock gate and with the clear on the dump edge, and it does not set the frequency. The design's worst setup path (+13.4 ps in R17) runs from the loop filter's step register through the read select and SEC-DED decoder of the integrator words into the integrator register. The SRAM figures rest on the SRAMs' typical-only views and are estimates. Read data is registered at the memory before any arithmetic, so the SRAM paths need no SLVT cell, and the multiplier stages behind them are ordinary register-to-register stages.

Release 2.0
-----------

Release 2.0 is a new base built from RTL, with the same function as release 1.2. Its RTL differs from release 1.1's in two ways.

* ECO 1, which was released as release 1.2, is part of the RTL. A ``PILOT_PHASE`` write restarts the warm-up only when its bits 1:0 differ from the held offset, so that software can rewrite its settings at intervals without holding the loop, and ``ID`` reads 0x4D50_5402 (interface note, sections Pilot phase and seed, Register map). The model, the testbench and its cases follow the same rule.
* The version field ``ID[7:0]`` is driven by revision cells in ``mpt_revision``, one pair of kit tie cells per bit, because the next change after a tape-out must be made in metal alone. Both cells of every pair carry the keep attribute, and the unused one stays unloaded.
