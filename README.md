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

The picture is the routed top (844.56 x 211.138 um) of run `top_rtl_2`, with the four
partitions along the north edge and the SRAM row in the middle of the southern
strip. `top_rtl_2` is what the flow at this commit builds. Since the last landing the
store's outbound tap port became a two-entry buffer read by pointer (commit
`14e4426`, after the RTL freeze, because the eq_tap_out_ready paths were the top's
worst in every layout), the top's functional SDC holds the partitions' scan_out pins
at 0 (`1ff748e`), the setup ECO repairs slew and load from the DEF's extraction
(`d6d3834`) and the threshold ECO takes slack-rich SLVT cells back to LVT
(`34a67de`). The routed partition alone is in `runs/bacq_lane_layout.png`.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits. At the top: the flow's `top_rtl_2` (commit `34a67de`), sign-off's partial
run `top_signoff_8` on it, the whole run `top_signoff_7` on `top_rtl_1` (the same
netlist before the two ECO changes) and the project's checks `checks_final_6` on
`top_rtl_2`. The lane is the rebuild at commit `d298302` (lane flow unchanged since,
and rebuilt byte for byte with the layout hooks), signed off by `lane_signoff_4`
and, after the store's change, `lane_signoff_5`. *gate* marks a figure of the
project's routed-level gate, timed from the DEF's extraction, *flow* one from the
layout flow, and *check* one of the project's checks. The rest are sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels; top bench 20 of 20 items | CI `bench_top`, `bench_lane`; top_signoff_7 |
| coverage, lines and branches | 90% | top 99.4% and 98.1%, lane 100% and 97.9% | top_signoff_7, CI `coverage_*` |
| mutants caught | 85% | top 29 of 30 (96.7%), lane 27 of 30 (90%) | top_signoff_7, CI `mutants_*` |
| lane setup / hold, SS and FF, both modes | >= 0 | +11.6 ps / +4.7 ps | lane_signoff_4, lane_signoff_5 |
| lane static IR drop | 0.8% | 0.62% VDD, 0.46% VSS | lane_signoff_2, passed again in lane_signoff_3 to 5 |
| lane DRC deck, LVS, router DRC | pass, 0 | pass, pass, 0 | lane_signoff_4 |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS | lane_signoff_4; lane_signoff_5 after the store's change |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +4.0 ps / +4.4 ps on top_rtl_2; +11.8 ps / +4.4 ps on top_rtl_1 | top_signoff_8 on top_rtl_2; top_signoff_7 on top_rtl_1 |
| top slew, load and fanout | Liberty and SDC limits | met (37 pins over the slew limit on top_rtl_1, mended in top_rtl_2) | top_signoff_8; top_signoff_7 |
| top power at the workload | | 306.9 mW with the partitions | top_signoff_8 |
| top LVS, macros, grid, placement, routing, parasitics, equivalence | pass | pass | top_signoff_8 |
| top DRC deck, clocks, crossings, sdc, exceptions, rtl, gatesim, levels of the partition, goals | pass | pass on top_rtl_1, apart from levels, which passes on its own after the lane's new run | top_signoff_7; top_levels_1 |
| top constraints, constrained | every endpoint timed | func passes; 32 partition scan_out ports untimed in shift (listed, `tool:`) | top_signoff_7 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on top_rtl_1 (electrical, levels; ir and constrained open); SIGNOFF OPEN on top_fill_1 | top_signoff_7; top_signoff_6 |
| top routed-level gate | pass | pass: setup +6.6 ps, hold +7.2 ps *gate* | top_rtl_2 |
| top port buffers, router DRC | every port, 0 | every port, 0 *flow* | top_rtl_2 |
| top static IR drop | 1.2% | 6.99% VDD, 7.57% VSS (missed) | top_signoff_8 |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup +4.1 ps, hold +3.8 ps *check* | checks_final_6 |
| core_clk insertion from the corner pin | 650 ps | 575.9 ps *check* | checks_final_6 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 158.9 ps (missed; 124.4 ps without the SRAM pins) / 15.7 ps *check* | checks_final_6 |
| lane clock insertion / skew | 380 ps / 60 ps | 200.1 ps / 14.1 ps *check* | checks_final_6 |
| Gray buses, spread / delay | 250 ps / 711 ps | 8.2 ps / 136.3 ps *check* | checks_final_6 |
| SLVT share | 28% | top 27.0%, design 24.4% *check* (33.1% at the top before the threshold recovery) | checks_final_6 |
| netlists equal to the RTL | proved | top synthesized and routed (top_rtl_2), lane synthesized and routed | CI `prove_*`; top_rtl_2 |
| utilization, lane / top | 62% | 62.8% (missed) / 39.7% *check* | checks_final_6 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_6 |
| scan chains | 8 per level, 2,000 flops each | lane 8 of at most 1,464; top 8 of at most 2,660 (missed); every chain shifts *check* | checks_final_6 |
| four-state run after reset | no unknown control output | none *check* | checks_final_6 |
| placed cells in all | about 315,000 | about 460,000 (74,313 a lane, 163,528 the top) | checks_final_6 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the full
RTL, the reference model and testbench, coverage and mutants at both levels,
synthesis of both levels, both levels through clock trees, routing, routed ECOs,
fill, GDS and timing views with no router violation, a buffer on every port of both
levels, proofs of both levels' synthesized and routed netlists against the RTL, and a
CI that takes both levels through detailed routing and gates them. The lane is
signed off: `lane_signoff_5`, a whole run after the store's change (the lane's
sign-off reads every RTL file, since the top's bench tests it), ends SIGNOFF PASS,
and the top's *levels* check passes with it. The top in hand, `top_rtl_2`, meets
setup and hold in every scene in sign-off, passes its electrical, LVS and equivalence checks
(`top_signoff_8`), and passes every project check but three standing misses
(`checks_final_6`). Flat timing of the hierarchy now passes, and the top's SLVT share
is back under its limit. The layout tool's own commands and options now sit
behind the procedures of `tools/layout_hooks.tcl`; the flow rebuilt both levels byte
for byte with them.

Open, and listed in `signoff/pending` where sign-off judges them:

- The top is not signed off. No whole run has judged `top_rtl_2` yet; the partial
  run `top_signoff_8` left out the checks that `top_signoff_7` passed on
  `top_rtl_1` (DRC deck, clocks, sdc, exceptions, crossings, rtl, gatesim, bench,
  coverage, mutants) and *levels*, which passes on its own with the lane's new run
  (`top_levels_1`). A whole run takes about two hours.
- Top static drop: 6.99% on VDD and 7.57% on VSS against 1.2% (`top_signoff_8`). A denser grid on the new
  store (`top_grid_4`, `runs/top_rtl_1.rst`) pushed the clock tree 47 ps later and
  cost about 100 ps across the logic, so the grid stays as drawn; the drop needs
  another approach.
- The 32 scan_out ports of the partitions are untimed in shift mode at the top,
  because sign-off takes one Liberty view per corner for a macro, the partition's
  functional view, whose scan_out pins have no arc (a `tool:` row). The flat timing
  check times them in shift.
- The core_clk skew across the hierarchy is 158.9 ps against 120 ps (124.4 ps without
  the SRAM clock pins, which are tapped early on purpose for their read paths). The
  partitions sit about 55 ps late because the lane's timing views, written from the
  layout tool's own extraction, understate its clock latency (`make
  lane-latency-probe`, `runs/top_closure_1.rst`).
- The top's scan chains hold up to 2,660 flops against the plan's 2,000, because the
  top has about 21,270 flops for its eight chains. Every chain shifts.
- The lane's utilization is 62.8% against 62%.
- The size is about 46% over the first plan's 315,000 placed cells. CORRELATOR_TAPS
  stays at one template period (45), the solver came to about 45,000 cells, and the
  top's hop and staging registers and the repeaters across the 845 um die add the
  rest.
- The router's own extraction reads long nets at a fraction of their capacitance, so
  the flow times routed wires and now also judges slew and load from an extraction
  of the DEF (`runs/top_route_1.rst`, `runs/top_rtl_2.rst`).
- The flow's message on the router's violations after each routing step prints an
  empty count, because the check command reports the count without returning it.
  The finish stage and the routed-level gate count the final DRC report instead.
- The [power] entry of the top's locked limits adds 4.0 mW to each SRAM's Liberty
  power (3.9 mW), so sign-off counts about 7.9 mW an SRAM where the requirements give
  4 mW; this raises the top's power and static drop figures.
- Under polarization mixing the preamble metric often peaks on a template sidelobe,
  which puts the reversal and the refined skew off (`runs/rtl_freeze.rst`).
- One lane mutant (a hit counter that reads its neighbour) survives because the
  bench's model does not follow detection across a lane reset.

The top is not signed off. The RTL was frozen at commit `7ce1eb9`
(`runs/rtl_freeze.rst`); the store's outbound tap pair (`14e4426`) is the one change
since, for a reason from the timing reports.

## Using the repository

You need the tools of `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker), OpenROAD, Verilator, KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off: only SIGNOFF PASS from it is signed off. `build/` holds every result and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off bench checks at both levels, synthesis and its proofs, both levels through detailed routing, floorplan checks, early sign-off, the routed-level gates, the proofs of both routed netlists, then coverage and mutants at both levels (about 2 hours 10 minutes) |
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
