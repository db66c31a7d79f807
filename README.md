# Redondo-BurstAcq

Redondo-BurstAcq is the burst-mode acquisition front end of a coherent 100G PON OLT
receiver on ASAP7. Four ADC lanes (XI, XQ, YI, YQ) of 32 eight-bit samples per cycle
enter on their own forwarded clocks. Each lane partition (`bacq_lane`, placed four
times) moves its lane into the 1.40625 GHz core clock through an elastic buffer,
removes skew, DC and gain error, searches the burst preamble and sums what the
estimator needs. The top (`bacq_top`) solves for refined coefficients once per
burst, corrects quadrature error on both polarizations, sends 1,024 corrected bits a
cycle to the equalizer, and keeps a 1,664-bit record for each of 256 ONUs in 13 SRAMs.

![Routed top bacq_top with its four lane partitions, integrated build](runs/bacq_top_layout.png)

The picture is the routed top (835.92 x 208.978 um) of the integrated build
`top_integrated_1`, with the four partitions along the north edge and the SRAM row
in the middle of the southern strip. The routed partition alone is in
`runs/bacq_lane_layout.png`.

## Targets and results

The design figures are from commit `4bb4e9c` (RTL and flow of the integrated build),
the RTL freeze at `7ce1eb9`, and the runs named, which `runs/runs.csv` lists with their commits. *gate* marks a
figure of the project's routed-level gate, timed from the DEF's extraction, and
*flow* one from the layout flow. The rest are sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels | CI `bench_top`, `bench_lane` |
| coverage, lines and branches | 90% | top 99.2% and 97.9%, lane 100% and 97.9% | CI `coverage_*` |
| lane setup / hold, SS and FF, both modes | >= 0 | +11.6 ps / +4.7 ps | lane_signoff_2 |
| lane static IR drop | 0.8% | 0.62% VDD, 0.46% VSS | lane_signoff_2 |
| lane DRC deck, LVS, router DRC | pass, 0 | pass, pass, 0 | lane_signoff_2 |
| lane power at the workload | | 32.7 mW | lane_signoff_2 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +7.2 ps / +7.1 ps | top_integrated_1 (top_signoff_1) |
| top router DRC; grid, placement, macros, crossings, structure, equivalence | 0; pass | 0; pass | top_integrated_1 (top_signoff_1) |
| top port buffers | every port | none (missed) | top_signoff_1 |
| top placed WNS at SS | -36 ps | -5.3 ps *flow* | top_integrated_1 |
| top global route of the placement | no overflow | 0, 413 tracks in hand at every cut *flow*; 52 one-track edges in the integrated build | top_route_rtl3, top_integrated_1 |
| core_clk insertion from the corner pin | 650 ps | 624.5 ps at the latest register of the hierarchy; top registers 569 to 607 ps *flow* | checks_final_1, top_integrated_1 |
| lane core_clk skew, lane clock skew | 60 ps | 13.6 ps, 14.0 ps *flow* | lane_route_2 |
| netlists equal to the RTL | proved | top synthesized and routed, lane synthesized and routed | CI `prove_*` |
| utilization, lane | 62% | 62.8% | lane_signoff_2 |
| channels between partitions | 10 um | 7.776 um | floorplan |
| scan chains | 8 per level, 2,000 flops each | lane 8 of at most 1,464; top 8 of at most 2,658 (missed) | top_integrated_1 |
| mutants caught | 85% | 73% lane, 83% top (missed) | CI `mutants_*` trials |
| placed cells in all | about 315,000 | about 466,600 (74,313 a lane, 169,381 the top) | lane_route_2, top_integrated_1 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the full
RTL, the reference model and testbench (12 of 12 runs pass), synthesis of both
levels, both levels through clock trees, routing, a routed ECO, fill, GDS and
timing views with no router violation, the lane's sign-off apart from the bench
items, the top's setup and hold at sign-off in every mode and corner, coverage at
both levels, proofs of both levels' synthesized and routed netlists against the RTL,
and a CI that takes both levels through detailed routing and gates them.

Open, and listed in `signoff/pending` where sign-off judges them:

- The top's whole sign-off has not run to its end in one run. Its layout, timing,
  logic and structure items pass (`runs/top_signoff_1.rst`) but for port buffers:
  1,037 ports reach logic or a partition with no buffer. Buffering them lost
  172 ps of setup in a trial, so the flow does not do it yet. Power, IR drop, DRC,
  LVS, routing, clocks, constraints and gate simulation have not been judged on the
  top's layout by sign-off.
- Mutants: 22 of 30 caught at the lane and 25 of 30 at the top, against 85%.
- The top's scan chains hold up to 2,658 flops against the plan's 2,000, because the
  top has 21,263 flops for its eight chains.
- The size is about 48% over the first plan's 315,000 placed cells. CORRELATOR_TAPS
  stays at one template period (45), the solver came to about 45,000 cells, and the
  top's hop and staging registers and the repeaters across the 836 um die add the
  rest.
- The integrated build's floorplan global route leaves 52 gcell edges one track over
  the adjusted capacity, at the die edge under the SRAM row; the detailed route is
  clean. An earlier placement of the same floorplan left none (top_route_rtl3).
- The router's own extraction reads long nets at a fraction of their capacitance, so
  the flow times routed wires from an extraction of the DEF instead
  (`runs/top_route_1.rst`).
- Flat timing across the hierarchy fails on port paths, whose budgets it measures
  from the whole hierarchy's mean clock arrival, and the clock report counts the
  partitions' lane_clk registers as core_clk sinks; core_clk insertion (624.5 ps)
  and the lane clocks pass (`runs/checks_final_1.rst`).
- Under polarization mixing the preamble metric often peaks on a template sidelobe,
  which puts the reversal and the refined skew off (`runs/rtl_freeze.rst`).

The design is not signed off. The RTL is frozen at commit `7ce1eb9`
(`runs/rtl_freeze.rst`).

## Using the repository

You need the tools of `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker), OpenROAD, Verilator, KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off: only SIGNOFF PASS from it is signed off. `build/` holds every result and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off bench checks at both levels, synthesis and its proofs, both levels through detailed routing, floorplan checks, early sign-off, the routed-level gates, the proofs of both routed netlists, then coverage and mutants at both levels (about 75 minutes) |
| `make synth` | synthesis of both levels |
| `make lane-final`, `make lane-views` | the routed lane, its GDS, abstract and Liberty views |
| `make top-final`, `make top-views` | the routed top, its GDS, abstract, Liberty views, netlist and SPEF |
| `make views` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off and the project checks |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make model` | the store protocol models (needs rumur; not in CI) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.

Documents: `doc/specification.rst` (the plan), `doc/interface.rst`,
`doc/floorplan.rst`, `doc/clocking.rst`, `doc/design_review.rst`,
`doc/verification_plan.rst`, `doc/store_protocol.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
