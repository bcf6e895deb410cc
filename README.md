# Calpe-MPT

Calpe-MPT is the monopulse pointing tracker of a flat-panel OFDM satellite terminal SoC. It takes the four FFT output streams of the subarray quadrants, estimates each quadrant's channel from the scattered pilots, forms the sum beam and the azimuth and elevation difference beams, and closes a second-order loop on the two phase slopes that steer the array. It is hardened as one flat ASAP7 macro, `calpe_mpt`, with eight SRAMs, at a 1.0625 GHz compute clock. The SoC carries two copies, one per tracked beam.

The full sign-off run R11 gives SIGNOFF PASS (`signoff run signoff/calpe_mpt.toml`, both modes, SS, TT and FF), and the project's own checks pass on the same database. Its stages were started one by one from the committed scripts; `make signoff` from a clean checkout has not been run end to end as one command. Figures that rest on the SRAMs' typical-only views are estimates.

The RTL is frozen at commit d551ef8 (the last change to `rtl/`). The outline is fixed from that netlist, scan-replaced, with the SRAMs at 52% starting utilization and 1.6:1: a die of 231.606 x 146.070 um (33,831 um²) with a core of 229.446 x 143.910 um (33,020 um²), long side east-west. After the freeze an RTL change needs a reason from a report, a review finding or a failing test.

![Routed layout, run R11](runs/img/final.png)

The picture shows the routed design of run R11: the memory band in the west (symbol and estimate memories of q0 and q2 in the first two columns, q1 and q3 in the next two), the logic channels between them, and the beamformer, correlator, divider and loop filter east of the band.

## Targets

Figures name the run that made them (runs/README.rst). Figures that rest on the SRAMs' typical-only views (paths through the SRAMs, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 1.0625 GHz at SS, 0.63 V, 100 C with 5% OCV; hold at FF | setup slack +13.5 ps at SS, hold slack +7.4 ps at FF | R11, sign-off |
| Fabric clock | 400 MHz | met (within the same slack figures) | R11, sign-off |
| Scan shift | 100 MHz, full scan | shift mode setup +305.6 ps at SS, hold met; 7,018 scan flops in 9 chains; shift simulation passes | R11, sign-off and checks/scan_shift.sh |
| Latency, last bin to steering update | at most 1,202 cycles | 1,074 cycles | R11, sign-off goals |
| Throughput | 100% of offered bins | 100% | R11, sign-off goals |
| SLVT share of cells | at most 35% | 2.01% | R11, checks/vt_mix.tcl |
| Starting utilization | 52%, 1.6:1 outline | 52.0%, core 1.59:1; 56.1% after routing | R11, checks/floorplan.tcl |
| Cells | about 50,000, at most 100,000 | 66,346 synthesized (TAPS 2), 79,426 placed | R11, sign-off |
| Static IR drop | at most 2% per rail | 1.25% (8.75 mV) at TT | R11, sign-off |
| Routing layers | M1 to M7, a third of M7 kept | no signal above M7; 1,207 of 3,619 M7 tracks kept, no signal in them | R11, sign-off and checks/floorplan.tcl |
| Port registers | sum and steering within 30 ps of the mean clock arrival | within 16.4 ps (sum) and 8.1 ps (steering) at SS | R11, checks/clock_skew.tcl |
| Slew and capacitance | Liberty limits | met | R11, sign-off |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond the stock classes; LVS passes | R11, sign-off |
| Power | (for the record) | 66.6 mW in the workload, about 40 of it the SRAMs' stated power | R11, sign-off |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, latency, clocks, budgets, size and floorplan.
- `doc/interface.rst`: ports, registers, resets and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/test_plan.rst`: the testbench's runs.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick (`magick`, for the run pictures), Python 3 with pytest, and the ASAP7 platform files of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test

`make test` is the test command that CI (`.ci/run`) calls. It runs the model tests, `signoff run signoff/calpe_mpt.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check (`checks/floorplan.tcl`). Open items would stand in `signoff/pending`, a row each with its reason; there is none at R11.

## Build

`make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the stages into `build/calpe_mpt/`, a database after each. A stage is redone when the content of its scripts changes (flow/stamp.sh), not their dates. `make views` writes the hand-off views into `build/calpe_mpt/views/`: GDS, abstract LEF, Liberty timing models at SS and at FF (each from a session of its own corner), the netlist, SPEF and both SDC files. `make cases` regenerates the bench's cases from the model. `build/` holds every result and is not committed.

The project's own checks, for what `signoff` does not measure, are in `checks/`: the floorplan targets, the scan shift simulation through every chain, the four-state reset simulation, the Vt mix and the clock skew at the port registers.
