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

The picture is the routed top (844.56 x 211.138 um) of run `top_splice_1`, with
the four partitions along the north edge and the SRAM row in the middle of the
southern strip. The top in hand, `top_fill_1`, is that layout after the threshold ECO,
which swapped 128 cells for their SLVT twins and moved no cell and no wire (`top_vt_1`),
and a fill of decaps first and fillers after (331,779 fill cells instead of 1.8
million), so the picture shows it too. The routed partition alone is in
`runs/bacq_lane_layout.png`.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits: the top of `top_fill_1` (flow of commit `3e3e53c`: `top_splice_1`, flow of
`7f28945`, with the threshold ECO and the decap fill; the flow of `e13abab`, with
the top's constraints split, builds it byte for byte) and its whole sign-off
`top_signoff_5`, the lane
of the rebuild at commit `d298302` (lane flow unchanged since) and its sign-offs
`lane_signoff_3` and `lane_signoff_4`, and the RTL frozen at `7ce1eb9`. *gate* marks
a figure of the project's routed-level gate, timed from the DEF's extraction, *flow*
one from the layout flow, and *check* one of the project's checks
(`runs/checks_final_5.rst`, on the top of `top_vt_1`, whose cells and wires `top_fill_1`
keeps). The rest are sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels | CI `bench_top`, `bench_lane` |
| coverage, lines and branches | 90% | top 99.4% and 98.1%, lane 100% and 97.9% | CI `coverage_*` |
| mutants caught | 85% | 27 of 30 (90%) at both levels | CI `mutants_*` |
| lane setup / hold, SS and FF, both modes | >= 0 | +11.6 ps / +4.7 ps | lane_signoff_3, lane_signoff_4 |
| lane static IR drop | 0.8% | 0.62% VDD, 0.46% VSS | lane_signoff_2, passed again in lane_signoff_3 and 4 |
| lane DRC deck, LVS, router DRC | pass, 0 | pass, pass, 0 | lane_signoff_4 |
| lane power at the workload | | 32.7 mW | lane_signoff_3 |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS | lane_signoff_4 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +5.0 ps / +7.0 ps; -6.2 ps / +7.0 ps *gate* (listed) | top_signoff_5, top_fill_1 |
| top slew, load and fanout | Liberty and SDC limits | met | top_signoff_5 |
| top clocks, routing, macros, power, crossings, levels, goals, sdc | pass | pass (power 310.3 mW with the partitions) | top_signoff_5 |
| top constraints: constrained, exceptions | pass | failed: 32 partition scan_out ports unconstrained, 4 exceptions match no path (listed) | top_signoff_5 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (constrained, exceptions; ir open) | top_signoff_5 |
| top DRC deck, LVS | pass | pass (374 of the die's 1,870 windows, as the command draws them), pass | top_signoff_5 |
| top port buffers | every port | every port, 0 without *flow* | top_fill_1 |
| top router DRC | 0 | 0 | top_fill_1 |
| top placed WNS at SS | -36 ps | -105.5 ps *flow* (post-tree -36 ps) | top_splice_1, the placement of top_vt_1 |
| top static IR drop | 1.2% | 6.73% VDD, 7.24% VSS (missed); a denser grid reads 1.35% / 1.17% but costs 135 ps of setup (not landed) | top_signoff_5; top_grid_3_ir |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup -5.0 ps (missed, on the bounded scan_in path into lane 3 alone), hold +4.7 ps *check* | checks_final_5 |
| core_clk insertion from the corner pin | 650 ps | 574.0 ps *check* | checks_final_5 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 186.8 ps (missed; 116.9 ps without the SRAM pins) / 15.7 ps *check* | checks_final_5 |
| lane clock insertion / skew | 380 ps / 60 ps | 200.1 ps / 14.1 ps *check* | checks_final_5 |
| Gray buses, spread / delay | 250 ps / 711 ps | 8.2 ps / 136.3 ps *check* | checks_final_5 |
| SLVT share | 28% | top 24.7%, design 23.6% *check* | checks_final_5 |
| netlists equal to the RTL | proved | top synthesized and routed, lane synthesized and routed | CI `prove_*`; routed top of top_fill_1 |
| utilization, lane / top | 62% | 62.8% (missed) / 40.5% *check* | checks_final_5 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_5 |
| scan chains | 8 per level, 2,000 flops each | lane 8 of at most 1,464; top 8 of at most 2,658 (missed); every chain shifts *check* | checks_final_5 |
| four-state run after reset | no unknown control output | none *check* | checks_final_5 |
| placed cells in all | about 315,000 | about 475,000 (74,313 a lane, 177,684 the top) | lane rebuild, top_fill_1 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the full
RTL, the reference model and testbench (12 of 12 runs pass), coverage and mutants at
both levels, synthesis of both levels, both levels through clock trees, routing,
routed ECOs (a setup ECO, then a threshold ECO that swaps cells on the last near-miss
paths for their SLVT twins), fill, GDS and timing views with no router violation, a
buffer on every port of both levels, proofs of both levels' synthesized and routed
netlists against the RTL (the routed top of `top_fill_1` included), and a CI that takes
both levels through detailed routing and gates them. The lane is signed off: its
fourth whole run ends SIGNOFF PASS against the figures recorded in
`runs/signoff.csv` (`runs/lane_signoff_4.rst`). At the top, the whole run
`top_signoff_5` on `top_fill_1` (`runs/top_signoff_5.rst`) reached its verdict and
recorded the top's figures: 26 checks pass, among them setup and hold in every scene
(worst +5.0 ps and +7.0 ps), clocks, routing, macros, the DRC deck, LVS, power,
crossings, sdc, levels and goals.

Open, and listed in `signoff/pending` where sign-off judges them:

- The top is not signed off: `top_signoff_5` ends SIGNOFF FAIL on two constraint
  checks. *exceptions*: four lane_clk and core_clk bounds of the top's functional
  SDC match no path, because those crossings lie inside the partitions. *constrained*:
  the 32 scan_out ports of the partitions' chains are unconstrained, because the
  partition's functional view gives its scan_out pins no arc, and sign-off times
  both modes with that one view; in shift this stays under a `tool:` row, and the
  flat timing check times all 32 ports (worst setup +2,665 ps, hold +111 ps). The
  four bounds have since moved to `constraints/bacq_top_func_inside.sdc`, which only
  synthesis and the flat check read; synthesis and layout with the split give
  `top_fill_1` byte for byte (`runs/top_sdc_1.rst`), so the pending row for
  exceptions is gone; an early run on the placed top passes exceptions with 14
  exceptions over the same 2,512 endpoints (`top_early_split_1`), and no whole or
  routed run has judged the split yet. Holding the
  partitions' scan_out pins at 0 in func changed the placement (-148.6 ps against
  -105.5 ps) and waits for the next top layout; the pending rows for constrained have
  not yet been judged by a run.
- Top static IR drop: 6.73% on VDD and 7.24% on VSS (`top_signoff_5`) against 1.2%,
  with the supply fed at the M7 straps' pins. Grid probes and a whole layout
  (`runs/top_grid_3.rst`): M3 close pairs every 2.7 um with M6 and M7 every 10.8 um
  and SRAM straps every 4.18 um bring the cells to 0.91% and pass VSS in sign-off,
  with VDD at 1.35% at a partition's pins (`top_grid_3_ir`), but that layout's clock
  tree came out 45 ps later and it ends 134.6 ps short of setup on the eq_tap_out_ready
  paths, so the grid stays as drawn. The eq_tap_out_ready budget (285 ps into the
  cycle, enabling every tap output register) is what leaves no room for the denser
  grid or the later tree of the skew fix below.
- Flat timing across the hierarchy misses setup by 5.0 ps at SS on the scan_in path
  into lane 3's first chain flop, bounded to one period in functional mode. The
  partition's view folds its clock latency into the setup arc at its scan_in pin,
  which a bound without clock latency cannot undo, so neither the layout flow nor
  sign-off at the top sees this miss (`runs/checks_final_5.rst`).
- The core_clk skew across the hierarchy is 186.8 ps against 120 ps (116.9 ps without
  the SRAM clock pins, which are tapped about 80 ps early on purpose for their read
  paths). The partitions sit about 55 ps late because the lane's timing views,
  written from the layout tool's own extraction, put its clock latency at 134.9 ps
  where sign-off's parasitics give 188.5 ps (`make lane-latency-probe`). Views from
  the DEF's extraction balanced the tree but cost 110.6 ps of routed setup in a trial
  (`runs/top_closure_1.rst`), so the views stay as they are for now.
- The routed-level gate reads setup at -6.2 ps on eq_tap_out_ready paths into the
  store's tap output registers, from the DEF's extraction, where sign-off meets them
  (`top_signoff_5`). The gate's reading stands in `signoff/pending` under its own key
  `route_gate:bacq_top:slack`, which sign-off leaves to the project.
- The top's scan chains hold up to 2,658 flops against the plan's 2,000, because the
  top has 21,263 flops for its eight chains. Every chain shifts.
- The lane's utilization is 62.8% against 62%.
- The size is about 51% over the first plan's 315,000 placed cells. CORRELATOR_TAPS
  stays at one template period (45), the solver came to about 45,000 cells, and the
  top's hop and staging registers and the repeaters across the 845 um die add the
  rest.
- The router's own extraction reads long nets at a fraction of their capacitance, so
  the flow times routed wires from an extraction of the DEF instead
  (`runs/top_route_1.rst`).
- The [power] entry of the top's locked limits adds 4.0 mW to each SRAM's Liberty
  power (3.9 mW), so sign-off counts about 7.9 mW an SRAM where the requirements give
  4 mW; this raises the top's power and static drop figures.
- Under polarization mixing the preamble metric often peaks on a template sidelobe,
  which puts the reversal and the refined skew off (`runs/rtl_freeze.rst`).
- One lane mutant (a hit counter that reads its neighbour) survives because the
  bench's model does not follow detection across a lane reset.
- Clock gates on the store's tap output registers were tried against the
  eq_tap_out_ready paths and made them worse (a gate's enable gets a gated branch
  less time); the RTL did not change (`runs/top_closure_1.rst`).

The top is not signed off. The RTL is frozen at commit `7ce1eb9`
(`runs/rtl_freeze.rst`).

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
