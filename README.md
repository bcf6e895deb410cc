# Calpe-MPT

Calpe-MPT is the monopulse pointing tracker of a flat-panel OFDM satellite terminal SoC. It takes the four FFT output streams of the subarray quadrants, estimates each quadrant's channel from the scattered pilots, forms the sum beam and the azimuth and elevation difference beams, and closes a second-order loop on the two phase slopes that steer the array. It is hardened as one flat ASAP7 macro, `calpe_mpt`, with eight SRAMs, at a 1.0625 GHz compute clock. The SoC carries two copies, one per tracked beam.

The design is not signed off. The RTL is not frozen, and no full sign-off run has completed yet.

![Placed layout, run R05](runs/img/place_scan.png)

The picture shows the placed design of run R05: the memory band in the west (symbol and estimate memories of q0 and q2 in the first two columns, q1 and q3 in the next two), the logic channels between them, and the beamformer, correlator, divider and loop filter east of the band.

## Targets

Figures name the run that made them (runs/README.rst). Timing figures are the flow's own, with estimated parasitics, until a sign-off run exists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 1.0625 GHz at SS, 0.63 V, 100 C with 5% OCV | placed: WNS −8 ps, TNS −60 ps; after the clock tree +1.1 ps, hold −7.2 ps at FF | R05, R06 |
| Fabric clock | 400 MHz | met in the same runs | R05, R06 |
| Scan shift | 100 MHz, full scan | 7,018 scan flops in 9 chains; shift simulation passes | R05 |
| Latency, last bin to steering update | at most 1,202 cycles | 1,074 cycles | bench, commit 99a876d |
| Throughput | 100% of offered bins | 100% | bench, commit 99a876d |
| SLVT share of cells | at most 35% | 0.4% after the clock tree | R06 |
| Starting utilization | 52%, 1.6:1 outline | 52.0%, core 229.4 x 143.9 um (1.59:1), not yet frozen | R05 |
| Cells | about 50,000, at most 100,000 | 66,152 synthesized (TAPS 2), 75,531 after the clock tree | R01, R06 |
| Static IR drop | at most 2% per rail | 1.4%, the grid stage's own estimate on the floorplan | grid stage |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, latency, clocks, budgets, size and floorplan.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/test_plan.rst`: the testbench's runs.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`, for the run pictures), Python 3 with pytest, and the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test

`make test` is the test command that CI (`.ci/run`) calls. It runs the model tests, `signoff run signoff/calpe_mpt.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check (`checks/floorplan.tcl`). Open items stand in `signoff/pending`, a row each with its reason.

## Build

`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the stages into `build/calpe_mpt/`, a database after each. A stage is redone when the content of its scripts changes (flow/stamp.sh), not their dates. `make cases` regenerates the bench's cases from the model. `build/` holds every result and is not committed.

The project's own checks, for what `signoff` does not measure, are in `checks/`: the floorplan targets, the scan shift simulation through every chain, the four-state reset simulation, the Vt mix and the clock skew at the port registers.
