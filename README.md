# Redondo-BurstAcq

Redondo-BurstAcq is the burst-mode acquisition front end of a coherent 100G PON OLT
receiver on ASAP7. Four ADC lanes (XI, XQ, YI, YQ) of 32 eight-bit samples per cycle
enter on their own forwarded clocks. Each lane partition (`bacq_lane`, placed four
times) moves its lane into the 1.40625 GHz core clock through an elastic buffer,
removes skew, DC and gain error, searches the burst preamble and sums what the
estimator needs. The top (`bacq_top`) solves for refined coefficients once per
burst, corrects quadrature error on both polarizations, sends 1,024 corrected bits a
cycle to the equalizer, and keeps a 1,664-bit record for each of 256 ONUs in 13 SRAMs.

![Routed top bacq_top with its four lane partitions and the north port buffers](runs/bacq_top_layout.png)

The picture is the routed top (844.56 x 211.138 um) of run `top_port_buffers_3`,
with the four partitions along the north edge and the SRAM row in the middle of the
southern strip. The routed partition alone is in `runs/bacq_lane_layout.png`.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits: the top of `top_port_buffers_3` (flow of commit `1f79ad8`), the lane of the
rebuild at commit `d298302` (lane flow unchanged since), and the RTL frozen at
`7ce1eb9`. *gate* marks a figure of the project's routed-level gate, timed from the
DEF's extraction, *flow* one from the layout flow, and *check* one of the project's
checks (`runs/checks_final_3.rst`, on the top of `top_port_buffers_3`). The rest are
sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels | CI `bench_top`, `bench_lane` |
| coverage, lines and branches | 90% | top 99.4% and 98.1%, lane 100% and 97.9% | CI `coverage_*` |
| mutants caught | 85% | 27 of 30 (90%) at both levels | CI `mutants_*` |
| lane setup / hold, SS and FF, both modes | >= 0 | +11.6 ps / +4.7 ps | lane_signoff_3 |
| lane static IR drop | 0.8% | 0.62% VDD, 0.46% VSS | lane_signoff_2, passed again in lane_signoff_3 |
| lane DRC deck, LVS, router DRC | pass, 0 | pass, pass, 0 | lane_signoff_3 |
| lane power at the workload | | 32.7 mW | lane_signoff_3 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | -4.2 ps (missed, 3 endpoints) / met; +5.4 ps / +7.1 ps *gate* | top_signoff_2, top_port_buffers_3 |
| top port buffers | every port | every port, 0 without *flow*; 2 scan_out buffers over slew and load | top_port_buffers_3, top_signoff_2 |
| top router DRC | 0 | 0 | top_port_buffers_3 |
| top placed WNS at SS | -36 ps | -98 ps *flow* (solver paths, closed by the routed repairs) | top_port_buffers_3 |
| top global route of the placement | no overflow | 0, 413 tracks in hand at every cut *flow* (top_route_rtl3); 52 one-track edges in top_integrated_1 | top_route_rtl3 |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup -4.0 ps (missed), hold +4.7 ps *check* | checks_final_3 |
| core_clk insertion from the corner pin | 650 ps | 639.3 ps *check* | checks_final_3 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 142.4 ps (missed) / 15.7 ps *check* | checks_final_3 |
| lane clock insertion / skew | 380 ps / 60 ps | 200.1 ps / 14.1 ps *check* | checks_final_3 |
| Gray buses, spread / delay | 250 ps / 711 ps | 8.2 ps / 136.3 ps *check* | checks_final_3 |
| SLVT share | 28% | top 15.1%, design 20.1% *check* | checks_final_3 |
| netlists equal to the RTL | proved | top synthesized and routed, lane synthesized and routed | CI `prove_*` |
| utilization, lane / top | 62% | 62.8% (missed) / 39.9% *check* | checks_final_3 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_3 |
| scan chains | 8 per level, 2,000 flops each | lane 8 of at most 1,464; top 8 of at most 2,658 (missed); every chain shifts *check* | checks_final_3 |
| four-state run after reset | no unknown control output | none *check* | checks_final_3 |
| placed cells in all | about 315,000 | about 477,000 (74,313 a lane, 179,472 the top) | lane rebuild, top_port_buffers_3 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the full
RTL, the reference model and testbench (12 of 12 runs pass), coverage and mutants at
both levels, synthesis of both levels, both levels through clock trees, routing, a
routed ECO, fill, GDS and timing views with no router violation, a buffer on every
port of both levels, the lane's whole sign-off with its record (`lane_signoff_3`, every check passes, figures in `runs/signoff.csv`), proofs of both levels' synthesized and
routed netlists against the RTL, and a CI that
takes both levels through detailed routing and gates them.

Open, and listed in `signoff/pending` where sign-off judges them:

- The top's whole sign-off (`runs/top_signoff_2.rst`) did not end within the
  session. Its logic, structure, placement, grid, macros, power, parasitics, corners,
  crossings, bench, coverage and gate simulation items pass. Setup misses by 4.2 ps
  at SS on three MAC port paths into burst control (the flow's extraction read
  +5.4 ps), two scan_out port buffers break the slew and capacitance limits, and the
  static IR drop is 6.7% on VDD and 7.5% on VSS against 1.2%, with the supply fed
  only at the M7 straps' pins. DRC, routing, clocks and the constraint items were
  not judged.
- Top LVS: the router's GDS merge drew every standard cell twice inside the
  partitions and lost one generated via of the top. `scripts/merge_gds.py` now
  merges the partitions; LVS on its output passes 6 of 7 items and still reports
  704 n-wells without a tap inside partition u_lane3, whose own LVS passes.
- Flat timing across the hierarchy misses setup by 4.0 ps at SS on MAC port and
  scan_in paths that the top alone meets (`runs/checks_final_3.rst`).
- The top's scan chains hold up to 2,658 flops against the plan's 2,000, because the
  top has 21,263 flops for its eight chains. Every chain shifts.
- The core_clk skew across the hierarchy is 142.4 ps against 120 ps. The SRAM clock
  pins are tapped about 80 ps early on purpose, for their read paths, and the
  registers alone spanned 108.7 ps in `runs/checks_final_2.rst`.
- The lane's utilization is 62.8% against 62%.
- The size is about 51% over the first plan's 315,000 placed cells. CORRELATOR_TAPS
  stays at one template period (45), the solver came to about 45,000 cells, and the
  top's hop and staging registers and the repeaters across the 845 um die add the
  rest.
- The global route of the current placement has not been measured against the
  track count; the integrated build left 52 gcell edges one track over the adjusted
  capacity at the die edge under the SRAM row, with a clean detailed route.
- The router's own extraction reads long nets at a fraction of their capacitance, so
  the flow times routed wires from an extraction of the DEF instead
  (`runs/top_route_1.rst`).
- Under polarization mixing the preamble metric often peaks on a template sidelobe,
  which puts the reversal and the refined skew off (`runs/rtl_freeze.rst`).
- One lane mutant (a hit counter that reads its neighbour) survives because the
  bench's model does not follow detection across a lane reset.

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
