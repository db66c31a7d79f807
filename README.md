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

The picture is the routed top (844.56 x 211.138 um) of run `top_reset_2`, with the
four partitions along the north edge and the SRAM row in the middle of the southern
strip. `top_reset_2` is what the flow at this commit builds (rebuilt to the same
final DEF after the last change to the shift constraints). Since the last landing
the AHB slave and the top were repaired for three faults at the ports (commits
`52b8ffd`, `2b770b5`, `5f22a70`, after the RTL freeze): hresetn alone no longer
disturbs the core's side, a commit cut by hresetn loads the configuration that was
committed, and mac_grant_ready falls with core_rst_n. The flow gained a slew ECO
in shift mode (`7ca95ca`, `d2cba68`), the documents were corrected where they were
false of the design, and the preamble detection weakness now has runs that show it
(`make detection`, `runs/detection_probe_1.rst`). The routed partition alone is in
`runs/bacq_lane_layout.png`; its layout is unchanged.

## Targets and results

The figures come from the runs named, which `runs/runs.csv` lists with their
commits. At the top: the flow's `top_reset_2`, sign-off's whole run `top_signoff_9`
on it, and the project's checks `checks_final_7`. The lane is rebuilt by the same
flow as before (`lane_rebuild_1`) and signed off by the whole run `lane_signoff_6`
after the repair (the lane's sign-off reads every RTL file, since the top's bench
tests it). *gate* marks a figure of the project's routed-level gate, timed from the
DEF's extraction, *flow* one from the layout flow, and *check* one of the project's
checks. The rest are sign-off's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 128 samples/cycle | 128 | bench workload, every CI run |
| refine latency | 48 cycles | 46 | bench workload |
| seed latency | 9 cycles | 9 | bench workload |
| bench runs | all pass | 12 of 12 at both levels; top bench 20 of 20 items, lane 16 of 16 | top_signoff_9, lane_signoff_6 |
| preamble detection under random rotation, on noise | every lane at its reversal, noise missed | missed: rotation 10 to 12 of 12 bursts bad, noise 0 to 4 of 10 refined, rotation_dc 0 to 20 of 30 bad | detection_probe_1 (`make detection`) |
| coverage, lines and branches | 90% | top 99.4% and 97.9%, lane 100% and 97.9% | top_signoff_9, lane_signoff_6 |
| mutants caught | 85% | top 29 of 30 (96.7%), lane 27 of 30 (90%) | top_signoff_9, lane_signoff_6 |
| lane setup / hold, SS and FF, both modes | >= 0 | +11.6 ps / +4.7 ps | lane_signoff_6 |
| lane static IR drop | 0.8% | 0.62% VDD, 0.46% VSS | lane_signoff_2, passed again in every lane run since |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS | lane_signoff_6 |
| top setup / hold, SS, TT and FF, both modes | >= 0 | +0.1 ps / +5.0 ps | top_signoff_9 |
| top slew, load and fanout | Liberty and SDC limits | met (one scan_out span over the slew limit on top_reset_1, mended by the slew ECO) | top_signoff_9; runs/top_reset_2.rst |
| mac_grant_ready low at an edge that core_rst_n leads by 550 ps | bounded | 150.7 ps against 174 ps at SS | top_signoff_9 |
| top power at the workload | | 304.9 mW with the partitions | top_signoff_9 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on sdc (a 5 ns shift bound over the 711 ps cap, since replaced, not yet judged); ir and constrained open | top_signoff_9 |
| top routed-level gate | pass | pass: setup +6.6 ps, hold +5.0 ps *gate* | top_reset_2 |
| top port buffers, router DRC | every port, 0 | every port, 0 *flow* | top_reset_2 |
| top static IR drop | 1.2% | 6.57% VDD, 7.18% VSS (missed) | top_signoff_9 |
| flat timing of the hierarchy, SS and FF, both modes | >= 0 | setup +0.7 ps; hold -0.8 ps in func and -3.7 ps in shift at FF (missed) *check* | checks_final_7 |
| core_clk insertion from the corner pin | 650 ps | 632.2 ps *check* | checks_final_7 |
| core_clk skew, hierarchy / in a partition | 120 ps / 60 ps | 162.9 ps (missed) / 15.7 ps *check* | checks_final_7 |
| lane clock insertion / skew | 380 ps / 60 ps | 200.1 ps / 14.1 ps *check* | checks_final_7 |
| Gray buses, spread / delay | 250 ps / 711 ps | 8.2 ps / 136.3 ps *check* | checks_final_7 |
| SLVT share | 28% | top 20.8%, design 22.2% *check* | checks_final_7 |
| netlists equal to the RTL | proved | top synthesized and routed (top_reset_1's netlist, the same after the slew ECO but for one buffer size), lane synthesized and routed | CI `prove_*`; top_signoff_9 equiv |
| utilization, lane / top | 62% | 62.8% (missed) / 39.5% *check* | checks_final_7 |
| channels between partitions | 10 um | 7.776 um *check* | checks_final_7 |
| scan chains | 8 per level, 2,000 flops each | lane 8 of at most 1,464; top 8 of at most 2,762 (missed); every chain shifts *check* | checks_final_7 |
| four-state run after reset | no unknown control output | none *check* | checks_final_7 |
| placed cells in all | about 315,000 | about 461,000 (74,313 a lane, 163,629 the top) | checks_final_7 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the store protocol models, the full
RTL, the reference model and testbench, coverage and mutants at both levels,
synthesis of both levels, both levels through clock trees, routing, routed ECOs,
fill, GDS and timing views with no router violation, a buffer on every port of both
levels, proofs of both levels' synthesized and routed netlists against the RTL, and a
CI that takes both levels through detailed routing and gates them. The lane is
signed off (`lane_signoff_6`, SIGNOFF PASS). The reset repair is in: the AHB
side's view of the core after hresetn, commits cut by hresetn, and mac_grant_ready
at the first edge of a core reset, each with a bench case that fails on the RTL
before it, and the crossing of the held configuration now has the reason that
holds. The top's whole run on `top_reset_2` (`top_signoff_9`) passed every
check but three: the static drop and the partitions' scan_out ports in shift stay
open on their pending rows, and *sdc* failed on one bound of the shift constraints
(5 ns from core_rst_n to mac_grant_ready, over sign-off's cap of one core period).
The shift constraints now hold core_rst_n at 1, as shift requires, which no
sign-off run has judged yet, so the top is not signed off.

Open, and listed in `signoff/pending` where sign-off judges them:

- Preamble detection. Under random polarization rotations a lane often reverses on a
  template sidelobe, up to 30 samples from the end of its inverted period, noise
  alone is refined at the mixing run's threshold, and at a threshold of 1,000 weak
  mixes with lane dc are missed. The bench runs `rotation`, `noise` and `rotation_dc`
  show it and fail (`make detection`, listed misses outside the signed-off bench).
  A model evaluation found no rule that picks the phase by the sign metric and meets
  the expectation: in about 7.5% of lanes an off-phase sample's metric reaches the
  template phase's, and still in 2 of 480 with full 8-bit samples. The repair is an
  architecture decision that stays open (`runs/detection_probe_1.rst`).
- The equalizer ports (eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid,
  eq_sample_burst) are 0 from the second edge of a core reset, not the first: the
  east edge lies about 1 mm from the core_rst_n pin, and a trial layout took 535 ps
  for that path, more than a period with their 285 ps budget (`runs/top_reset_1.rst`).
  mac_grant_ready is 0 at an edge that core_rst_n leads by 550 ps, so a grant
  offered in the cycle in which core_rst_n falls less than 550 ps before the edge
  can still be taken and lost.
- Top static drop: 6.57% on VDD and 7.18% on VSS against 1.2% (`top_signoff_9`). A
  denser grid on the new store (`top_grid_4`, `runs/top_rtl_1.rst`) pushed the clock
  tree 47 ps later and cost about 100 ps across the logic, so the grid stays as
  drawn; the drop needs another approach.
- The 32 scan_out ports of the partitions are untimed in shift mode at the top,
  because sign-off takes one Liberty view per corner for a macro, the partition's
  functional view, whose scan_out pins have no arc (a `tool:` row, tried again with
  signoff 1.6d). The flat timing check times them in shift.
- The core_clk skew across the hierarchy is 162.9 ps against 120 ps. The
  partitions sit late because the lane's timing views, written from the layout
  tool's own extraction, understate its clock latency (`make lane-latency-probe`,
  `runs/top_closure_1.rst`). The same shows in flat timing at FF, where two paths
  into the partitions miss hold that the top's repair, timed by the views, saw
  met: the top's reset hop into u_lane1's core_rst_n register by 0.8 ps in func,
  and scan_in[28] into a chain head of u_lane2 by 3.7 ps in shift
  (`checks_final_7`).
- The top's scan chains hold up to 2,762 flops against the plan's 2,000, because the
  top has 22,090 flops for its eight chains, 819 of them the held configuration of
  the reset repair. Every chain shifts.
- The lane's utilization is 62.8% against 62%.
- The size is about 46% over the first plan's 315,000 placed cells. CORRELATOR_TAPS
  stays at one template period (45), the solver came to about 45,000 cells, and the
  top's hop and staging registers and the repeaters across the 845 um die add the
  rest.
- The bench cannot follow a burst whose lanes all reverse on noise shortly before the
  search deadline: its model closes the search at the deadline, while the RTL keeps
  it open until the solver answers or its refine limit ends it. In the noise run
  this leaves grants unjudged, and with seed 4 the RTL counted 9 misses where the
  bench expected 7. The core_reset run also fails with seed 2 (a search that ends
  before its window), on the RTL before the repair as well; sign-off runs seed 1.
- The router's own extraction reads long nets at a fraction of their capacitance, so
  the flow times routed wires and judges slew and load from an extraction of the
  DEF (`runs/top_route_1.rst`, `runs/top_rtl_2.rst`), in functional mode in the
  setup ECO and in shift mode in the slew ECO.
- The flow's message on the router's violations after each routing step prints an
  empty count, because the check command reports the count without returning it.
  The finish stage and the routed-level gate count the final DRC report instead.
- The [power] entry of the top's locked limits adds 4.0 mW to each SRAM's Liberty
  power (3.9 mW), so sign-off counts about 7.9 mW an SRAM where the requirements give
  4 mW; this raises the top's power and static drop figures.
- One lane mutant (a hit counter that reads its neighbour) survives because the
  bench's model does not follow detection across a lane reset.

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
| `make ci` | the test command: sign-off bench checks at both levels, synthesis and its proofs, both levels through detailed routing, floorplan checks, early sign-off, the routed-level gates, the proofs of both routed netlists, then coverage and mutants at both levels (about 2 hours 10 minutes) |
| `make synth` | synthesis of both levels |
| `make lane-final`, `make lane-views` | the routed lane, its GDS, abstract and Liberty views |
| `make top-final`, `make top-views` | the routed top, its GDS, abstract, Liberty views, netlist and SPEF |
| `make views` | the hand-off views of both levels |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off and the project checks |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make model` | the store protocol models (needs rumur; not in CI) |
| `make detection` | the preamble detection runs `rotation`, `noise` and `rotation_dc` in the simulator, listed misses (not in CI) |

CI runs `.ci/run`, which installs what it uses and runs `make ci`.

Documents: `doc/specification.rst` (the plan), `doc/interface.rst`,
`doc/floorplan.rst`, `doc/clocking.rst`, `doc/design_review.rst`,
`doc/verification_plan.rst`, `doc/store_protocol.rst`, `doc/integration.rst`,
`doc/checks.rst`. Run records are in `runs/`.
