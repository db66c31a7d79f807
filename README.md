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

The picture is the routed top (844.56 x 211.138 um) of run `top_ls_8`, which the
flow at this commit builds, with the four partitions along the north edge and the
SRAM row in the middle of the southern strip. The routed partition alone (run
`lane_ls_2`) is in `runs/bacq_lane_layout.png`.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits. The lane is `lane_ls_2` with its whole run `lane_signoff_11`, and the top is
`top_ls_8` with its whole run `top_signoff_17` and the project's checks
`checks_final_10`; the flow builds both from commit `5486800` on. The lane's sign-off
reads every RTL file, since the top's bench tests it. *gate* marks a figure of the
project's routed-level gate, timed from the DEF's extraction, *flow* one from the
layout flow, and *check* one of the project's checks. The rest are sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels, and the lane's 6 unit runs | lane_signoff_11, top_signoff_17 |
| preamble detection under random rotation, after quiet noise, on noise | every owed burst with each lane at its reversal, noise missed | seed 1: rotation 12 of 12 owed bursts exact, rotation_dc 15 of 15, quiet 12 of 12, quiet_long 12 of 12, noise 10 of 10 grants missed; the quiet part at seeds 1 to 12 alike; the edges part's 50 bursts end as built at seeds 1 to 6 | lane_signoff_11, top_signoff_17 (run `detection`); detection_rtl_2 |
| coverage, lines and branches | 90% | lane 99.7% and 99.1%, top 99.2% and 97.8% | lane_signoff_11, top_signoff_17 |
| mutants caught, all / control | 85% / 70% | lane 27 of 30 / 16 of 20 (26 / 18 by the system bench alone, which meets both bars at a release), top 25 of 30 (missed) / 16 of 20 | lane_signoff_11, lane_mutants_2, top_signoff_17 |
| lane setup / hold, SS, TT and FF, both modes | >= 0 | +3.6 ps / +1.2 ps | lane_signoff_11 |
| lane static IR drop | 0.8% | 0.51% VDD, 0.50% VSS | lane_signoff_11 |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 passed | lane_signoff_11 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +4.3 ps (func SS) / +7.0 ps (FF) | top_signoff_17 |
| top slew, load and fanout | Liberty and SDC limits | within every limit; worst slew 273 ps of 320 ps | top_signoff_17 |
| power at the workload | | top 339.7 mW with the partitions; a partition 41.0 mW | top_signoff_17, lane_signoff_11 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open mutants, ir and constrained, each on its pending row | top_signoff_17 |
| top routed-level gate | pass | pass: setup +5.0 ps, hold +7.0 ps *gate* | top_ls_8 |
| top port buffers, router DRC | every port, 0 | every port, 0 *flow* | top_ls_8 |
| top static IR drop | 1.2% | 6.94% VDD, 7.49% VSS (missed) | top_signoff_17 |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup +3.4 ps SS, +74.8 ps FF; hold +6.5 ps SS, +1.2 ps FF (func); shift setup +329.2 / +620.3 ps *check* | checks_final_10 |
| core_clk insertion from the corner pin | 650 ps | 592.6 ps *check* | checks_final_10 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 128.3 ps (missed) / 14.6 ps *check* | checks_final_10 |
| lane clock insertion / skew | 380 ps / 60 ps | 203.8 ps / 9.6 ps *check* | checks_final_10 |
| Gray buses, spread | 250 ps | 62.3 ps at SS *check* | checks_final_10 |
| SLVT share | 28% | 20.8% of the design (lane 18.9%, top 25.0%) *check* | checks_final_10 |
| netlists equal to the RTL | proved | top and lane, synthesized and routed | CI `prove_*`; lane_signoff_11 and top_signoff_17 equiv |
| utilization, lane / top | 62% | lane 76.0% (missed), top 40.6% *check* | checks_final_10 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_10 |
| scan chains | 8 per level, 2,000 flops each | 8 a level, every chain shifts; lane 1,617 to 1,622 flops, top up to 2,771 (missed) *check* | checks_final_10 |
| four-state run after reset | no unknown control output | none unknown *check* | checks_final_10 |
| placed cells in all | about 315,000 | 544,813 (93,526 a partition, 170,709 top) | checks_final_10 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the
full RTL, the reference model and testbench, synthesis of both levels, both levels
through clock trees, routing, routed ECOs, fill, GDS and timing views with no router
violation, a buffer on every port of both levels, proofs of both levels' synthesized
and routed netlists against the RTL, and a CI that takes both levels through
detailed routing and gates them. Preamble detection places every lane of every
burst that the specification owes its reversals, also when the search opens on
quiet noise before the burst: the lane's search runs until its report, and every
reversed word after the detection starts an attempt that ends the one in progress,
so a detection on that noise neither blinds the lane nor commits candidates from it.
No grant of noise alone is refined. At the ports, hresetn alone does not disturb
the core's side, a commit cut by hresetn loads the configuration that it carried,
and mac_grant_ready is 0 at every edge that core_rst_n leads by 550 ps. The lane is
signed off (SIGNOFF PASS), and its system bench alone meets its mutant bars. The
top's whole sign-off is OPEN only on its pending rows: it meets setup and hold at
SS, TT and FF in both modes, passes its bench, the netlists' simulation, coverage,
DRC and LVS, and its control mutants meet their bar. Flat timing of the hierarchy
meets setup and hold at SS and FF in both modes.

Open, and listed in `signoff/pending` where sign-off judges them:

- The hierarchy's core_clk skew is 128.3 ps against 120 ps (`checks_final_10`): the
  store's commit beat registers are clocked up to 556.8 ps while the SRAM clock pins
  stay early on purpose (428.4 ps). The layout before met it with 99.8 ps; no clock
  ECO was tried on the present one.
- The top's mutant check catches 25 of 30 against 85% (`top_signoff_17`); control
  logic meets its bar with 16 of 20. Two of the five survivors leave the behaviour
  unchanged (a partition's anchored flag, which a decision never finds clear, and
  the test pin of the AHB slave's configuration clock gate, whose registers have
  their own load enable), and three are not reached by any run: a solver search
  step, a digit of a store slot timer, and a bit of one template's check sum in
  lane 2's reversal test, which the edges part catches in the simulator but which
  survives in sign-off's run.
- Preamble detection keeps limits of its own, stated in the integration guide and
  the design review: the preamble carries 6 to 36 leading periods (row Q1), at K = 1
  it needs 17 more periods, and template sets whose templates agree in nearly every
  phase lose precision in the 6-bit weights (row D7). The MAC must keep the search
  open at least 80 cycles past the burst's first word.
- The equalizer ports (eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid,
  eq_sample_burst) are 0 from the second edge of a core reset, not the first: the
  east edge lies about 1 mm from the core_rst_n pin, and a trial layout took 535 ps
  for that path, more than a period with their 285 ps budget (`runs/top_reset_1.rst`).
  mac_grant_ready is 0 at an edge that core_rst_n leads by 550 ps, so a grant
  offered in the cycle in which core_rst_n falls less than 550 ps before the edge
  can still be taken and lost.
- Top static drop: 6.94% VDD, 7.49% VSS against 1.2% (`top_signoff_17`; 7.01% and
  7.04% before the phase decision, so VSS is worse by 0.45 point).
  A denser grid on the store (`runs/top_rtl_1.rst`, `runs/top_grid_3.rst`) pushed the
  clock tree later and cost setup across the logic, so the grid stays as drawn; the
  drop needs another approach.
- The 32 scan_out ports of the partitions are untimed in shift mode at the top,
  because sign-off takes one Liberty view per corner for a macro, the partition's
  functional view, whose scan_out pins have no arc (a `tool:` row, tried again with
  signoff 1.6d in `top_signoff_17`). The flat timing check times them in shift.
- Thin margins: the lane's hold at FF keeps +1.2 ps, and so does flat timing of the
  hierarchy; the lane's setup keeps +3.6 ps and the top's +4.3 ps.
- The lane's power at the workload rose from 38.2 to 41.0 mW with the new search:
  the search clock now runs until the report for the sign history and the anchor
  test, and the 288 flops of the reversal test's copy of the sign words load from
  the free core clock with an enable (`runs/lane_ls_2.rst`).
- The top's scan chains hold up to 2,771 flops against the plan's 2,000, because the
  top has over 22,000 flops for its eight chains. Every chain shifts.
- The lane's utilization is 76.0% at sign-off against 62% (75.0% at placement),
  because the phase decision adds about a fifth of the lane's area and the
  reversal test's copy of the sign words 288 flops more. Taller partitions on the
  same die met 62% but missed setup (`runs/lane_outline_1.rst`).
- The size is 544,813 placed cells against the first plan's 315,000; before the
  phase decision it was about 462,000.
- The whole sign-off of the top needs more than the machine's 47 GB at 4 jobs: two
  runs ran out of memory, and `top_signoff_17` ran with 24 GB of swap added by hand
  (it used up to 6 GB).
- Burst control's unit testbench (`tests/unit/burst_tb.sv`) checks the
  configuration chain and the weights against the reference model, but no make
  target runs it; it was run by hand in the simulator.
- The top's mutant check simulates burst control as written and places no mutant
  in it: the mutant model turns the weight normalizer's indexed write into a
  part-select at a negative offset, which the simulator reads as zero, so no run
  passed there with no mutant on. The RTL and the synthesized netlist agree on the
  write (`runs/top_mutants_1.rst`).
- The reference model writes the anchor's sample magnitudes out in line: returned
  from a class function, they were lost in the sign-off bench's build, so every
  run failed there while the other simulator passed.
- The router's own extraction reads long nets at a fraction of their capacitance,
  so the flow times routed wires and judges slew and load from an extraction of the
  DEF (`runs/top_route_1.rst`, `runs/top_rtl_2.rst`). The routed stages read the
  constraints again over that extraction, as sign-off does, since the port budgets
  count from the routed mean clock arrival; the setup ECO keeps its earlier
  budgets, because with the routed ones its repairs did not route clean
  (`runs/top_ls_3.rst`). Buffers that the routed repair puts on long wires can be
  too small once routed, so the skew ECO sizes them up (`runs/top_ls_8.rst`).
- The flow's message on the router's violations after each routing step prints an
  empty count, because the check command reports the count without returning it.
  The finish stage and the routed-level gate count the final DRC report instead.
- The [power] entry of the top's locked limits adds 4.0 mW to each SRAM's Liberty
  power (3.9 mW), so sign-off counts about 7.9 mW an SRAM where the requirements give
  4 mW; this raises the top's power and static drop figures.
- A clean checkout has not rebuilt the present layouts byte for byte in this round.

The RTL was frozen at commit `7ce1eb9` (`runs/rtl_freeze.rst`); the store's outbound
tap pair (`14e4426`), the reset repair, the lanes' phase decision (`8164b39`), the
search that runs until the report (`97d9a71`, `9865d41`) and two changes at the top
for its layout (`007f413`, `21ed44f`) are the changes since, each for a reason that
the record gives.

## Using the repository

You need the tools of `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker), OpenROAD, Verilator, KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off: only SIGNOFF PASS from it is signed off. `build/` holds every result and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off bench checks at both levels, synthesis and its proofs, both levels through detailed routing, floorplan checks, early sign-off, the routed-level gates, the proofs of both routed netlists, then coverage and mutants at both levels (about an hour and a half) |
| `make synth` | synthesis of both levels |
| `make lane-final`, `make lane-views` | the routed lane, its GDS, abstract and Liberty views |
| `make top-final`, `make top-views` | the routed top, its GDS, abstract, Liberty views, netlist and SPEF |
| `make views` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off and the project checks |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make model` | the store protocol models (needs rumur; not in CI) |
| `make detection` | the parts of the bench run `detection` (`rotation`, `rotation_dc`, `quiet`, `quiet_long`, `edges`, `noise`) alone over seeds 1 to 3 in the simulator (not in CI) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.

Documents: `doc/specification.rst` (the plan), `doc/interface.rst`,
`doc/floorplan.rst`, `doc/clocking.rst`, `doc/design_review.rst`,
`doc/verification_plan.rst`, `doc/store_protocol.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
