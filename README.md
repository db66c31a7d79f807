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

The picture is the routed top (844.56 x 211.138 um) of run `top_views_2`, which the
flow at this commit builds, with the four partitions along the north edge and the
SRAM row in the middle of the southern strip. The routed partition alone is in
`runs/bacq_lane_layout.png`.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits. At the top: the flow's `top_views_2`, sign-off's whole run `top_signoff_10`
on it, and the project's checks `checks_final_8`. The lane is rebuilt by the same
flow as before (`lane_rebuild_1`), and its whole run is `lane_signoff_7` (the lane's
sign-off reads every RTL file, since the top's bench tests it). *gate* marks a figure
of the project's routed-level gate, timed from the DEF's extraction, *flow* one from
the layout flow, and *check* one of the project's checks. The rest are sign-off's.
The top's layout and its figures come from the flow at commit `e74102f`, which this
commit builds unchanged; the lane's layout is older and unchanged since.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 11 of 12 at both levels; the run `detection` fails (missed) | top_signoff_10, lane_signoff_7 |
| preamble detection under random rotation, on noise | every lane at its reversal, noise missed | missed at seed 1: rotation 12 of 12 bursts bad, rotation_dc 14 of 30 bad, noise 2 of 10 grants refined | top_signoff_10 (run `detection`); detection_probe_1, detection_limit_1 |
| coverage, lines and branches | 90% | not measured while the detection run fails (open); the other eleven runs reach top 99.4% and 97.9%, lane 100% and 97.9% | top_signoff_10, lane_signoff_7 |
| mutants caught | 85% | not measured while the detection run fails (open); last measured top 29 of 30, lane 27 of 30 | top_signoff_9, lane_signoff_6 |
| lane setup / hold, SS and FF, both modes | >= 0 | +11.6 ps / +4.7 ps | lane_signoff_7 |
| lane static IR drop | 0.8% | 0.62% VDD, 0.46% VSS | lane_signoff_2, passed again in every lane run since |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; bench, coverage, mutants and gatesim open on the detection run | lane_signoff_7 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +1.05 ps / +7.16 ps | top_signoff_10 |
| top slew, load and fanout | Liberty and SDC limits | met | top_signoff_10 |
| mac_grant_ready low at an edge that core_rst_n leads by 550 ps | bounded | 172.9 ps against 174 ps at SS *check* | checks_final_8 |
| top power at the workload | | 305.5 mW with the partitions | top_signoff_10 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; open on pending rows: bench, coverage, mutants, gatesim (the detection run), ir, constrained (a `tool:` row) and levels (the lane's run is open) | top_signoff_10 |
| top routed-level gate | pass | pass: setup +1.1 ps, hold +7.2 ps *gate* | top_views_2 |
| top port buffers, router DRC | every port, 0 | every port, 0 *flow* | top_views_2 |
| top static IR drop | 1.2% | 7.01% VDD, 7.04% VSS (missed) | top_signoff_10 |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup +1.1 ps; hold +4.7 ps at FF in both modes *check* | checks_final_8 |
| core_clk insertion from the corner pin | 650 ps | 629.7 ps *check* | checks_final_8 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 153.3 ps (missed) / 15.7 ps *check* | checks_final_8 |
| lane clock insertion / skew | 380 ps / 60 ps | 200.1 ps / 14.1 ps *check* | checks_final_8 |
| Gray buses, spread / delay | 250 ps / 711 ps | 8.2 ps / 136.3 ps *check* | checks_final_8 |
| SLVT share | 28% | top 16.5%, design 20.7% *check* | checks_final_8 |
| netlists equal to the RTL | proved | top and lane, synthesized and routed | CI `prove_*`; top_signoff_10 and lane_signoff_7 equiv |
| utilization, lane / top | 62% | 62.8% (missed) / 39.8% *check* | checks_final_8 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_8 |
| scan chains | 8 per level, 2,000 flops each | lane 8 of at most 1,464; top 8 of at most 2,762 (missed); every chain shifts *check* | checks_final_8 |
| four-state run after reset | no unknown control output | none *check* | checks_final_8 |
| placed cells in all | about 315,000 | about 462,000 (74,313 a lane, 165,191 the top) | checks_final_8 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the
full RTL, the reference model and testbench, synthesis of both levels, both levels
through clock trees, routing, routed ECOs, fill, GDS and timing views with no router
violation, a buffer on every port of both levels, proofs of both levels' synthesized
and routed netlists against the RTL, and a CI that takes both levels through
detailed routing and gates them. At the ports, hresetn alone does not disturb the
core's side, a commit cut by hresetn loads the configuration that it carried, and
mac_grant_ready is 0 at every edge that core_rst_n leads by 550 ps. The partitions'
views carry their real clock latency, so flat timing of the hierarchy meets setup
and hold at SS and FF in both modes. The top's whole run (`top_signoff_10`) passed
22 checks, among them slack, electrical, sdc, LVS, DRC, equivalence and crossings,
and left open only what the pending rows list. Neither level is signed off: the
lane's whole run (`lane_signoff_7`) passed every check but the four that run the
bench, which stand open on the failing detection run.

Open, and listed in `signoff/pending` where sign-off judges them:

- Preamble detection. Under random polarization rotations some lanes lock to a phase
  other than the template's and reverse away from the end of their inverted period,
  noise alone is refined at the mixing run's threshold, and at a threshold of 1,000
  weak mixes with lane dc are missed. The sign-off bench's run `detection` shows it
  and fails at both levels (`make detection` runs its three parts over more seeds).
  No phase decision that reads only sample signs places every lane: in about 3.5% of
  lanes another phase's sign metric reaches the template phase's even without noise,
  and the best such decision evaluated still misses 1.5 to 1.9% of lanes
  (`runs/detection_limit_1.rst`). While the run fails, sign-off can measure neither
  coverage nor mutants, and its gate-level runs fail on the same run.
- The equalizer ports (eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid,
  eq_sample_burst) are 0 from the second edge of a core reset, not the first: the
  east edge lies about 1 mm from the core_rst_n pin, and a trial layout took 535 ps
  for that path, more than a period with their 285 ps budget (`runs/top_reset_1.rst`).
  mac_grant_ready is 0 at an edge that core_rst_n leads by 550 ps, so a grant
  offered in the cycle in which core_rst_n falls less than 550 ps before the edge
  can still be taken and lost.
- Top static drop: 7.01% on VDD and 7.04% on VSS against 1.2% (`top_signoff_10`). A
  denser grid on the new store (`top_grid_4`, `runs/top_rtl_1.rst`) pushed the clock
  tree 47 ps later and cost about 100 ps across the logic, so the grid stays as
  drawn; the drop needs another approach.
- The 32 scan_out ports of the partitions are untimed in shift mode at the top,
  because sign-off takes one Liberty view per corner for a macro, the partition's
  functional view, whose scan_out pins have no arc (a `tool:` row, tried again with
  signoff 1.6d). The flat timing check times them in shift.
- The core_clk skew across the hierarchy is 153.3 ps against 120 ps. Its earliest
  sinks are the SRAM clock pins, which the flow clocks 80 ps ahead of the mean
  register so that their read data reach the far registers; without them the spread
  is 100.2 ps (`checks_final_8`).
- Two paths keep little margin in flat timing at SS: core_rst_n to mac_grant_ready
  (1.1 ps) and scan_in into the partitions' chain heads (1.8 ps). The flow sees both
  only because it bounds them itself (`runs/top_views_2.rst`).
- The top's scan chains hold up to 2,762 flops against the plan's 2,000, because the
  top has 22,090 flops for its eight chains, 819 of them the held configuration of
  the reset repair. Every chain shifts.
- The lane's utilization is 62.8% against 62%.
- The size is about 47% over the first plan's 315,000 placed cells. CORRELATOR_TAPS
  stays at one template period (45), the solver came to about 45,000 cells, and the
  top's hop and staging registers and the repeaters across the 845 um die add the
  rest.
- The bench cannot follow a burst whose lanes all reverse on noise shortly before the
  search deadline: its model closes the search at the deadline, while the RTL keeps
  it open until the solver answers or its refine limit ends it. In the noise part of
  the detection run this leaves grants unjudged, and with seed 4 the RTL counted 9 misses where the
  bench expected 7. The core_reset run also fails with seed 2 (a search that ends
  before its window), and late_taps, and so the run taps that holds it, with seed 4;
  sign-off runs seed 1.
- The router's own extraction reads long nets at a fraction of their capacitance, so
  the flow times routed wires and judges slew and load from an extraction of the
  DEF (`runs/top_route_1.rst`, `runs/top_rtl_2.rst`), in functional mode in the
  setup ECO, in shift mode in the slew ECO, and for both levels' views.
- The flow's message on the router's violations after each routing step prints an
  empty count, because the check command reports the count without returning it.
  The finish stage and the routed-level gate count the final DRC report instead.
- The [power] entry of the top's locked limits adds 4.0 mW to each SRAM's Liberty
  power (3.9 mW), so sign-off counts about 7.9 mW an SRAM where the requirements give
  4 mW; this raises the top's power and static drop figures.
- At the last measurement (`lane_signoff_6`) one lane mutant (a hit counter that
  reads its neighbour) survived, because the bench's model does not follow detection
  across a lane reset.

The RTL was frozen at commit `7ce1eb9` (`runs/rtl_freeze.rst`); the store's outbound
tap pair (`14e4426`) and the reset repair are the changes since, each for a reason
that the record gives.

## Using the repository

You need the tools of `tools/README.rst` (synthesis, the router, the simulator and
the equivalence checker), OpenROAD, Verilator, KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off: only SIGNOFF PASS from it is signed off. `build/` holds every result and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off bench checks at both levels, synthesis and its proofs, both levels through detailed routing, floorplan checks, early sign-off, the routed-level gates, the proofs of both routed netlists, then coverage and mutants at both levels (about an hour) |
| `make synth` | synthesis of both levels |
| `make lane-final`, `make lane-views` | the routed lane, its GDS, abstract and Liberty views |
| `make top-final`, `make top-views` | the routed top, its GDS, abstract, Liberty views, netlist and SPEF |
| `make views` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off and the project checks |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make model` | the store protocol models (needs rumur; not in CI) |
| `make detection` | the parts of the bench run `detection` (`rotation`, `noise`, `rotation_dc`) alone over several seeds in the simulator, listed misses (not in CI) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.

Documents: `doc/specification.rst` (the plan), `doc/interface.rst`,
`doc/floorplan.rst`, `doc/clocking.rst`, `doc/design_review.rst`,
`doc/verification_plan.rst`, `doc/store_protocol.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
