# Redondo-BurstAcq

Redondo-BurstAcq is the burst-mode acquisition front end of a coherent 100G PON OLT
receiver on ASAP7. Four ADC lanes (XI, XQ, YI, YQ) of 32 eight-bit samples per cycle
enter on their own forwarded clocks. Each lane partition (`bacq_lane`, placed four
times) moves its lane into the 1.40625 GHz core clock through an elastic buffer,
removes skew, DC and gain error, searches the burst preamble and sums what the
estimator needs. The top (`bacq_top`) solves for refined coefficients once per
burst, corrects quadrature error on both polarizations, sends 1,024 corrected bits a
cycle to the equalizer, and keeps a 1,664-bit record for each of 256 ONUs in 13 SRAMs.

![Routed lane partition bacq_lane, run lane_route](runs/bacq_lane_layout.png)

The picture is the routed lane partition (196.56 x 95.85 um) of run `lane_route`.

## Targets and results

Figures are from commit `4eeb3be` (design) and `58314fc` (lane sign-off configuration) and the runs named (`runs/runs.csv`). A figure
marked *placed* or *flow* comes from the layout flow, not from sign-off.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload |
| refine latency | 48 cycles | 46 | bench workload (lane_signoff_1) |
| seed latency | 9 cycles | 9 | bench workload |
| lane setup and hold, SS and FF, both modes | >= 0 | met (sign-off slack, 36 items) | lane_signoff_1 |
| lane clocks (tree, clock slew, port skew) | sign-off bars | met (sign-off clocks) | lane_signoff_1 |
| lane core_clk skew in the partition | 60 ps | 16.6 ps (flow) | lane_cts |
| lane clock skew / insertion | 60 ps / 380 ps | 13.2 ps / 195 ps at the pin (flow) | lane_cts |
| core_clk insertion from the corner pin, skew across the hierarchy | 650 ps, 120 ps | not measured: no top clock tree | open |
| top setup at SS | >= 0 | -151.6 ps *placed* | top_place_upright |
| lane router DRC, DRC deck, LVS | 0 | 0, pass, pass | lane_route, lane_signoff_1 |
| lane power at the workload | | 31.3 mW | lane_signoff_1 |
| lane netlist against RTL, crossings, structure | pass | pass (207 of 35,417 points by 20,000 random cycles) | lane_signoff_1 follow-up |
| utilization, lane | 62% | 61.2% | lane_place |
| channels between partitions | 10 um | 7.776 um | top_place_upright |
| SLVT share | 28% of cells | 15.2% lane, 5.1% top, 12.6% design *placed* | checks on placed data |
| Gray bus bit spread and delay | 250 ps, 711 ps | 4.3 ps, 113 ps *placed, ideal clocks* | checks on placed data |
| static IR drop | 0.8% lane, 1.2% top | 0.93% VDD, 0.98% VSS lane (missed); top not run | lane_signoff_1 |
| placed cells in all | about 315,000 | about 397,000 (72,903 a lane, top estimated) | lane_place, top_synth |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the full
RTL, the reference model and testbench (10 of 12 runs pass), synthesis of both
levels, the lane partition through routing, GDS and views with no router violation,
the lane's proof against its RTL, and the top's floorplan and placement.

Open, and listed in `signoff/pending` where sign-off judges them:

- Bench runs `mixing` and `skew` fail: the lanes' reversal positions differ from the
  reference model's under polarization mixing, and a burst after a saturated refined
  state does not match. Coverage and mutants can't run until every run passes.
- The top misses setup by 152 ps at placement; its clock tree, routing, GDS, views
  and sign-off have not been run. So neither level is signed off, and the RTL is not
  frozen.
- The lane's sign-off run misses the 0.8% IR drop share (0.93% and 0.98%), has no
  buffers at 269 ports (electrical), fails gate simulation from an all-ones start,
  and failed equivalence, structure and crossings on settings that have been added
  since and pass in a follow-up run of those checks; see `runs/lane_signoff_1.rst`.
- The size is about 26% over the first plan's 315,000 placed cells, because
  CORRELATOR_TAPS stays at one template period (45) and the solver came to about
  45,000 cells.

The design is not signed off.

## Using the repository

You need the tools of `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker), OpenROAD, Verilator, KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off: only SIGNOFF PASS from it is signed off. `build/` holds every result and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off bench checks at both levels, synthesis, the lane's proof, the lane through routing, the top through placement, floorplan checks and early sign-off |
| `make synth` | synthesis of both levels |
| `make lane-final`, `make lane-views` | the routed lane, its GDS, abstract and Liberty views |
| `make top-place` | the top's floorplan and placement |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make model` | the store protocol models (needs rumur; not in CI) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.

Documents: `doc/specification.rst` (the plan), `doc/interface.rst`,
`doc/floorplan.rst`, `doc/clocking.rst`, `doc/design_review.rst`,
`doc/verification_plan.rst`, `doc/store_protocol.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
