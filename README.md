# Calpe-MPT

Calpe-MPT is the monopulse pointing tracker of a flat-panel OFDM satellite terminal SoC. It takes the four FFT output streams of the subarray quadrants, estimates each quadrant's channel from the scattered pilots, forms the sum beam and the azimuth and elevation difference beams, and closes a second-order loop on the two phase slopes that steer the array. It is hardened as one flat ASAP7 macro, `calpe_mpt`, with eight SRAMs, at a 1.0625 GHz compute clock. The SoC carries two copies, one per tracked beam.

The design is not signed off. No layout exists yet, so there is no layout picture and no measured figure below.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 1.0625 GHz at SS, 0.63 V, 100 C with OCV | not yet run | |
| Fabric clock | 400 MHz | not yet run | |
| Scan shift | 100 MHz | not yet run | |
| Latency, last bin to steering update | at most 1,202 cycles | not yet run | |
| Throughput | 100% of offered bins | not yet run | |
| SLVT share of cells | at most 35% | not yet run | |
| Starting utilization | 52%, 1.6:1 outline | not yet run | |
| Static IR drop | at most 2% per rail | not yet run | |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, clocks, budgets and floorplan.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests meet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test

`make test` is the test command that CI (`.ci/run`) calls. It runs `signoff run signoff/calpe_mpt.toml --only lock,design,bench`. Open items stand in `signoff/pending`, a row each with its reason.

`build/` holds every result and is not committed.
