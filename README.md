# Calpe-MPT

Calpe-MPT is the monopulse pointing tracker of a flat-panel OFDM satellite terminal SoC. It takes the four FFT output streams of the subarray quadrants, estimates each quadrant's channel from the scattered pilots, forms the sum beam and the azimuth and elevation difference beams, and closes a second-order loop on the two phase slopes that steer the array. It is hardened as one flat ASAP7 macro, `calpe_mpt`, with eight SRAMs, at a 1.0625 GHz compute clock. The SoC carries two copies, one per tracked beam.

![Routed layout, run R17](runs/img/r17_final.png)

The picture shows the routed design of run R17: the memory band in the west (symbol and estimate memories of q0 and q2 in the first two columns, q1 and q3 in the next two), the logic channels between them, and the beamformer, correlator, divider and loop filter east of the band.

## Release 1.0

This is release 1.0 of the block. Its figures come from run R17, `make signoff` from a clean checkout of commit bad9613 with an empty build folder, as one command. Before its views stage ran, the checkout was brought to commit 6ecd638, which changed only the views script, so every stage up to the GDS ran as committed at bad9613. R17 gives SIGNOFF PASS (`signoff run signoff/calpe_mpt.toml`, both modes, SS, TT and FF) and every own check passes. On R17's database, at commit 5b775ec, which adds the committed views and R17's record, `make signoff SIGNOFF_ARGS=--release` rebuilt nothing, and gives SIGNOFF PASS under the release bars with the lock, the rebuilt views and the record judged too (runs/r17_release_signoff.rst). Figures that rest on the SRAMs' typical-only views are estimates.

The RTL is frozen at commit d551ef8 (the last change to `rtl/`). The outline is fixed from that netlist, scan-replaced, with the SRAMs at 52% starting utilization and 1.6:1: a die of 231.606 x 146.070 um (33,831 um²) with a core of 229.446 x 143.910 um (33,020 um²), long side east-west. The locked limits hold the die area as a goal.

## Targets

Figures name the run that made them (runs/README.rst). Figures that rest on the SRAMs' typical-only views (paths through the SRAMs, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 1.0625 GHz at SS, 0.63 V, 100 C with 5% OCV; hold at FF | setup +13.4 ps at SS; hold +5.4 ps at FF (worst, a `scan_in` port), +10.6 ps between registers | R17, sign-off |
| Fabric clock | 400 MHz | `hclk` setup +789.2 ps at SS, hold +14.1 ps at FF | R17, sign-off |
| Scan shift | 100 MHz, full scan | shift mode setup +7,146.9 ps (`clk`) and +7,157.8 ps (`hclk`) at SS, hold +5.4 ps at FF; 7,018 scan flops in 9 chains; shift simulation passes | R17, sign-off and checks/scan_shift.sh |
| Latency, last bin to steering update | at most 1,202 cycles | 1,074 cycles | R17, sign-off goals |
| Throughput | 100% of offered bins | 100% | R17, sign-off goals |
| SLVT share of cells | at most 35% | 2.34% | R17, checks/vt_mix.tcl |
| Starting utilization | 52%, 1.6:1 outline | 52.0%, core 1.59:1; 55.3% after routing | R17, checks/floorplan.tcl |
| Outline | fixed at RTL freeze | die 33,831 um², within the locked goal | R17, sign-off goals |
| Cells | about 50,000, at most 100,000 | 66,346 synthesized (TAPS 2), 76,045 placed | R17, sign-off |
| Static IR drop | at most 2% per rail | 1.33% (9.28 mV) on VDD at TT | R17, sign-off |
| Routing layers | M1 to M7, a third of M7 kept | no signal above M7; 1,207 of 3,619 M7 tracks kept, no signal in them, open in the abstract LEF | R17, sign-off, checks/floorplan.tcl and checks/lef_abstract.tcl |
| Port registers | sum and steering within 30 ps of the mean clock arrival | within 16.5 ps (sum) and 4.1 ps (steering) at SS | R17, checks/clock_skew.tcl |
| Slew and capacitance | Liberty limits | met | R17, sign-off |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond the stock classes; LVS passes | R17, sign-off |
| Power | (for the record) | 66.6 mW in the workload at TT: 26.5 mW in the standard cells (clock network 4.6, flops 9.3, logic 10.2, buffers 2.4) and 40.0 mW on the SRAMs, their typical-only Liberty power (24.0) plus the specification's 16 mW that sign-off adds to it | R17, sign-off and checks/power_breakdown.py |

## Closed and open

Closed in this release:

- Function, bench, mutants (27 of 30 and 20 of 20) and coverage (100% of lines and branches), with an AHB read of a state word with a double error checked against the interface note.
- Sign-off of the whole flow from a clean checkout (R17), the project's own checks, the release bars, and the hand-off views: abstract LEF with the kept M7 tracks open, Liberty at SS and FF, netlists, SPEF and SDC (doc/integration.rst).
- The clock tree without the builder's delay buffers taken out by name, the wire RC fitted to the extraction, and hold repair set from that correlation: 9,370 hold buffers in R15 fell to 6,367 in R17, and the skew in `clk` from 74.1 to 54.2 ps (runs/r12_clock_tree.rst, runs/r13_wire_rc.rst).
- The ECO stage on real repairs: R16 and R17 closed setup misses on the extracted wires and routed again with no violation.

Open or not met:

- Skew in `clk` is 54.2 ps at SS (R17), above the aim of 30 ps for this release. Three different attempts in R12 reached 44 to 36 ps on placement parasitics. The ungated tree alone spreads over about 30 ps, later at the west edge behind the memory band, and a gated group lands within half a delay buffer (11 ps) of its target. The specification's own bound, port registers within 30 ps of the mean arrival, is met.
- Hold at the ports at FF is +5.4 ps at `scan_in[5]` and +6.6 ps at `fft3_data[16]` with a minimum input delay of zero, so the SoC's paths to those pins carry the rest. Hold between registers (+10.6 ps) keeps the 4 to 6 ps that flat timing at the top loses.
- Paths through the SRAMs, the SRAMs' power and the IR drop rest on the kit's typical-only SRAM views and are estimates.
- Not run here: a top-level route over the abstract, flat timing of two copies at a top, antenna data in the LEF, and timing models of shift mode. Sign-off's DRC ran on 72 of the die's 360 windows, as it draws them.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, latency, clocks, budgets, size, power, floorplan and how the specification's risks came out.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests meet.
- `doc/integration.rst`: notes for the SoC team on the two copies, placement, pins, power, clocks, budgets, scan and views.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/test_plan.rst`: the testbench's runs.
- `runs/`: the table of runs and a record of each run that decided something.
- `views/`: the abstract LEF and the Liberty models of the release, generated by `make views`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`, for the run pictures), Python 3 with pytest, and the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test

`make test` is the test command that CI (`.ci/run`) calls. It runs the model tests, `signoff run signoff/calpe_mpt.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check (`checks/floorplan.tcl`). Open items would stand in `signoff/pending`, a row each with its reason; there is none at this release.

## Build

`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` and `make final` build the stages into `build/calpe_mpt/`, a database after each. A stage is redone when the content of its scripts changes (flow/stamp.sh), not their dates. `make views` writes the hand-off views into `build/calpe_mpt/views/`: GDS, abstract LEF, Liberty timing models at SS and at FF (each from a session of its own corner), the netlists with and without supplies, SPEF and both SDC files. `make signoff` builds all of it from a clean checkout, runs the sign-off command and then the own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv and `SIGNOFF_ARGS=--release` applies the release bars. `make cases` regenerates the bench's cases from the model. `build/` holds every result and is not committed.

The project's own checks, for what `signoff` does not measure, are in `checks/`: the floorplan targets, the scan shift simulation through every chain, the four-state reset simulation, the Vt mix, the clock skew at the port registers, the abstract LEF against the database, and the power by class of cell.
