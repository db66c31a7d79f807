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

The picture is the routed top (844.56 x 211.138 um) of run `top_ls_3`, which the
flow at this commit builds, with the four partitions along the north edge and the
SRAM row in the middle of the southern strip. The routed partition alone (run
`lane_ls_1`) is in `runs/bacq_lane_layout.png`.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits. The lane is `lane_ls_1` with its whole run `lane_signoff_10`, and the top is
`top_ls_3` with its whole run `top_signoff_14` and the project's checks
`checks_final_9`. The lane's sign-off reads every RTL file, since the top's bench
tests it. *gate* marks a figure of the project's routed-level gate, timed from the
DEF's extraction, *flow* one from the layout flow, and *check* one of the project's
checks. The rest are sign-off's. Both layouts come from the flow at commit `c5e5d64`,
which this commit builds unchanged: clean checkouts rebuilt both final DEFs byte for
byte (`runs/top_ls_3.rst`).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels, and the lane's 6 unit runs | lane_signoff_10, top_signoff_14 |
| preamble detection under random rotation, on noise | every owed burst with each lane at its reversal, noise missed | seed 1: rotation 12 of 12 owed bursts exact, rotation_dc 15 of 15, noise 10 of 10 grants missed; seeds 2 to 4 alike | lane_signoff_10, top_signoff_14 (run `detection`); detection_rtl_1 |
| coverage, lines and branches | 90% | lane 99.7% and 99.1% (97.7% by the system bench alone), top 99.3% and 97.8% | lane_signoff_10, top_signoff_14 |
| mutants caught, all / control | 85% / 70% | lane 27 of 30 / 16 of 20 (22 / 13 by the system bench alone, missed at a release), top 24 of 30 / 11 of 20 (missed) | lane_signoff_10, top_signoff_14 |
| lane setup / hold, SS, TT and FF, both modes | >= 0 | +9.7 ps / +3.0 ps | lane_signoff_10 |
| lane static IR drop | 0.8% | 0.47% VDD, 0.46% VSS | lane_signoff_10 |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 passed | lane_signoff_10 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +1.2 ps (func SS) / +3.5 ps (FF) | top_signoff_14 |
| top slew, load and fanout | Liberty and SDC limits | within every limit; worst slew 259 ps of 320 ps | top_signoff_14 |
| mac_grant_ready low at an edge that core_rst_n leads by 550 ps | bounded | 171.7 ps against 174 ps at SS *check* | checks_final_9 |
| top power at the workload | | 328.5 mW with the partitions | top_signoff_14 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; failed mutants (since listed); open ir and constrained | top_signoff_14 |
| top routed-level gate | pass | pass: setup +2.1 ps, hold +3.5 ps *gate* | top_ls_3 |
| top port buffers, router DRC | every port, 0 | every port, 0 *flow* | top_ls_3 |
| top static IR drop | 1.2% | 7.04% VDD, 7.46% VSS (missed) | top_signoff_14 |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup +1.4 ps SS, +65.7 ps FF; hold +12.6 ps SS, +2.9 ps FF (func); shift setup +333.2 / +610.6 ps *check* | checks_final_9 |
| core_clk insertion from the corner pin | 650 ps | 566.5 ps *check* | checks_final_9 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 99.8 ps / 17.3 ps *check* | checks_final_9 |
| lane clock insertion / skew | 380 ps / 60 ps | 182.4 ps / 9.4 ps *check* | checks_final_9 |
| Gray buses, spread / delay | 250 ps / 711 ps | 6.1 ps / 126.3 ps at SS *check* | checks_final_9 |
| SLVT share | 28% | 17.1% of the design (lane 17.2%, top 16.9%) *check* | checks_final_9 |
| netlists equal to the RTL | proved | top and lane, synthesized and routed | CI `prove_*`; lane_signoff_10 and top_signoff_14 equiv |
| utilization, lane / top | 62% | lane 74.7% (missed), top 40.5% *check* | checks_final_9 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_9 |
| scan chains | 8 per level, 2,000 flops each | 8 a level, every chain shifts; lane 1,583 to 1,590 flops, top up to 2,771 (missed) *check* | checks_final_9 |
| four-state run after reset | no unknown control output | none unknown *check* | checks_final_9 |
| placed cells in all | about 315,000 | 542,182 (92,518 a partition, 172,110 top) | checks_final_9 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the
full RTL, the reference model and testbench, synthesis of both levels, both levels
through clock trees, routing, routed ECOs, fill, GDS and timing views with no router
violation, a buffer on every port of both levels, proofs of both levels' synthesized
and routed netlists against the RTL, and a CI that takes both levels through
detailed routing and gates them. Preamble detection places every lane of every
burst that the specification owes its reversals: sign detection finds the preamble,
and each lane's phase is then decided by least squares on its 8-bit samples, so no
grant of noise alone is refined in the detection run. At the ports, hresetn alone
does not disturb the core's side, a commit cut by hresetn loads the configuration
that it carried, and mac_grant_ready is 0 at every edge that core_rst_n leads by
550 ps. The lane is signed off (SIGNOFF PASS). The top meets setup and hold at SS, TT and FF in both modes, passes its bench, the netlists' simulation, coverage, DRC and LVS, and flat timing of the hierarchy meets setup and hold with a core_clk skew of 99.8 ps.

Open, and listed in `signoff/pending` where sign-off judges them:

- The top's mutant check misses its bars: 24 of 30 and 11 of 20 caught against 85%
  and 70% (`top_signoff_14`; 29 of 30 and 15 of 20 before the phase decision).
  Most survivors lie in the partitions' phase decision, whose edges the system
  bench's bursts pass with wide margins (`runs/top_signoff_14.rst`).
- Preamble detection keeps limits of its own, stated in the integration guide and
  the design review (rows D6 and D7): a lane that detects on noise is blind for
  about 78 cycles, so a burst whose preamble starts then is missed, and a long
  quiet search before the burst makes that likelier (the model's evaluation,
  `runs/detection_ls_1.rst`); at K = 1 the preamble needs 17 more periods; and
  template sets whose templates agree in nearly every phase lose precision in the
  6-bit weights. The MAC must keep the search open at least 80 cycles past the
  burst's first word.
- The equalizer ports (eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid,
  eq_sample_burst) are 0 from the second edge of a core reset, not the first: the
  east edge lies about 1 mm from the core_rst_n pin, and a trial layout took 535 ps
  for that path, more than a period with their 285 ps budget (`runs/top_reset_1.rst`).
  mac_grant_ready is 0 at an edge that core_rst_n leads by 550 ps, so a grant
  offered in the cycle in which core_rst_n falls less than 550 ps before the edge
  can still be taken and lost.
- Top static drop: 7.04% VDD, 7.46% VSS against 1.2% (`top_signoff_14`). A denser grid on the store
  (`runs/top_rtl_1.rst`, `runs/top_grid_3.rst`) pushed the clock tree later and cost
  setup across the logic, so the grid stays as drawn; the drop needs another
  approach.
- The 32 scan_out ports of the partitions are untimed in shift mode at the top,
  because sign-off takes one Liberty view per corner for a macro, the partition's
  functional view, whose scan_out pins have no arc (a `tool:` row, tried again with
  signoff 1.6d in `top_signoff_14`). The flat timing check times them in shift.
- Thin margins: the top's setup at SS is +1.2 ps and its hold at FF
  +3.5 ps, and flat timing keeps +1.4 ps of setup at SS (eq_tap_in_data into the store's input registers) and +2.9 ps of hold at FF; mac_grant_ready's reset gate keeps 2.3 ps of its 174 ps bound.
- The top's scan chains hold up to 2,771 flops against the plan's 2,000,
  because the top has over 22,000 flops for its eight chains. Every chain shifts.
- The lane's utilization is 74.7% after routing against 62% (73.8% at placement),
  because the phase decision adds about a fifth of the lane's area. Taller partitions on the
  same die met 62% but missed setup (`runs/lane_outline_1.rst`).
- The size is about 542,000 placed cells against the first plan's 315,000.
- Burst control's unit testbench (`tests/unit/burst_tb.sv`) checks the
  configuration chain and the weights against the reference model, but no make
  target runs it; it was run by hand in the simulator.
- The lane meets the mutant bars only with its unit testbench
  (`tests/unit/lane_tb.sv`), which sign-off counts as an extra bench but not at a
  release; the system bench alone catches 22 of 30 and 13 of 20 (73.3% and 65% against 85% and 70%, `lane_signoff_10`), because its bursts lie
  far from the phase decision's edges.
- The top's mutant check simulates burst control as written and places no mutant
  in it: the mutant model turns the weight normalizer's indexed write into a
  part-select at a negative offset, which the simulator reads as zero, so no run
  passed there with no mutant on. The RTL and the synthesized netlist agree on the
  write, and the netlists' simulation passes every run (`runs/top_mutants_1.rst`).
- The reference model writes the anchor's sample magnitudes out in line: returned
  from a class function, they were lost in the sign-off bench's build, so every
  run failed there while the other simulator passed.
- The router's own extraction reads long nets at a fraction of their capacitance,
  so the flow times routed wires and judges slew and load from an extraction of the
  DEF (`runs/top_route_1.rst`, `runs/top_rtl_2.rst`). The routed stages read the
  constraints again over that extraction, as sign-off does, since the port budgets
  count from the routed mean clock arrival; the setup ECO keeps its earlier
  budgets, because with the routed ones its repairs did not route clean
  (`runs/top_ls_3.rst`).
- The flow's message on the router's violations after each routing step prints an
  empty count, because the check command reports the count without returning it.
  The finish stage and the routed-level gate count the final DRC report instead.
- The [power] entry of the top's locked limits adds 4.0 mW to each SRAM's Liberty
  power (3.9 mW), so sign-off counts about 7.9 mW an SRAM where the requirements give
  4 mW; this raises the top's power and static drop figures.

The RTL was frozen at commit `7ce1eb9` (`runs/rtl_freeze.rst`); the store's outbound
tap pair (`14e4426`), the reset repair and the lanes' phase decision (`8164b39`) are
the changes since, each for a reason that the record gives.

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
| `make detection` | the parts of the bench run `detection` (`rotation`, `noise`, `rotation_dc`) alone over seeds 1 to 3 in the simulator (not in CI) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.

Documents: `doc/specification.rst` (the plan), `doc/interface.rst`,
`doc/floorplan.rst`, `doc/clocking.rst`, `doc/design_review.rst`,
`doc/verification_plan.rst`, `doc/store_protocol.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
