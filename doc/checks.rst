Project checks
==============

Sign-off judges each level on its own. These checks cover what it leaves out:
timing and clock trees across the hierarchy, the Gray pointer buses, the plan's
utilization, threshold mix and channels, the scan chains and the top's reset
behaviour. You run them from the repository root with the make rules of
``scripts/checks.mk``, and every result goes to ``build/checks``.

Running the checks
------------------

``make checks`` runs every check and ends with a count of passed and failed
checks. Each check has its own target, which names its input files, so a missing
file stops it with make's own message. ``make checks-selftest`` runs every check
on its bad input and fails if any check passes there.

By default the checks read the final files: each level's DEF
(``build/LEVEL/final.def``), and the netlist and parasitics that sign-off writes
(``build/signoff/LEVEL/layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef``). Until these exist, ``make checks-estimates`` writes netlists and
placement estimates of the parasitics from the placed databases, and
``CHECK_INPUTS=placed`` points the checks at them. Add ``FLAT_IDEAL_CLOCKS=1``
while no level has a clock tree, because propagated clocks are meaningless
without one. Any input can also be set on the command line by its variable
(``LANE_NETLIST``, ``TOP_SPEF_FF`` and so on).

The simulations need the make variable ``run_sim``, which takes a file list and a
top module. Until the tools include defines it, it is read from
``build/checks/run_sim.mk``.

Checks
------

=====================  =======================================================  ===============
target                 what it measures                                         limit
=====================  =======================================================  ===============
``check-flat-timing``  setup and hold WNS and TNS of the whole hierarchy at SS  no negative
                       and FF, in both modes, with the top's SDC of the mode    slack
``check-clocks``       core_clk insertion from the corner pin                   650 ps
                       core_clk skew over the whole hierarchy                   120 ps
                       core_clk skew inside each partition                      60 ps
                       lane_clkN insertion from its pin and skew, at SS         380 ps, 60 ps
``check-gray``         datapath delay of each Gray pointer bit, at SS and FF    711 ps
                       bit spread of each lane's bus                            250 ps
``check-utilization``  cells and taps over the core (partition), own cells,     62%
                       taps and SRAMs over the die less the partitions (top)
``check-vt-mix``       SLVT share of the cells of each level and of the whole   28%
                       design
``check-channels``     width of each channel between neighbouring partitions    10 um
``check-scan-shift``   every chain of both levels shifts a random pattern with  exact
                       the traced length and inversion
``check-four-state``   the top's control outputs are never unknown once the     none unknown
                       resets have been held for 24 hclk cycles
=====================  =======================================================  ===============

Flat timing reads the lane's netlist and parasitics into ``u_lane0`` to
``u_lane3`` by instance path, then the top's, in one session for each mode and
corner. It also fails when a driver with loads has no parasitics. The SDC's port
budgets count from the mean clock arrival at the registers it can see, which in a
flat session includes the partitions' registers, while the top's sign-off sees the
top's own. Once the parasitics are read, the check therefore restates each core_clk
and hclk port budget against the top register nearest the mean of the top's own
registers, and fails if a budget is left on the bare clock edge. The lane_clk budgets
stay at the ADC pins.

The clock report takes each sink's latency from the source edge that triggers it.
Insertion is the late arrival. Skew is the spread of the midpoints of early and late
arrival, so that the 5% derate of the SDC does not count as skew. A register is a sink
of a clock only where the timer carries that clock to its pin in functional mode, so
the partitions' lane_clk registers behind their clock muxes are not core_clk sinks.
The sinks are the flops and the 13 SRAM clock pins. Clock gates are stages of the tree
and do not count.

Routed-level gate
-----------------

``make gate-lane`` and ``make gate-top`` judge each routed level in CI. OpenROAD
extracts the final DEF (``scripts/extract_spef.tcl``, with the kit's rules and cut
resistances), because the router's own extraction reads long nets at a fraction of
their capacitance: on one routed top it read -21 ps where sign-off read -410 ps,
and this extraction gives sign-off's figure. ``scripts/route_gate.tcl`` then times
each mode in a session of its own at SS and FF, since a session links each
partition to one view. It reads the constraints again after the parasitics, as
sign-off does, because the port budgets count from the register whose clock
arrives at the mean, and the constraints pick that register as they are read. It
prints the unconstrained endpoints, the objects that the
constraints do not match, macros that are not fixed, leave the core or overlap,
supply pins left open and grid parts cut off, signal nets without wires, wiring
faults and the worst slacks. ``scripts/route_gate.py`` fails the level on any of
them, on a router violation in the final DRC report, and on negative slack, unless
``signoff/pending`` lists the level's ``slack`` or ``routing`` item. Unconstrained
endpoints may stand only where ``scripts/route_gate_allowed.txt`` names them with a
reason. Inputs that the design never reads are counted apart. ``make
gate-selftest`` runs the judge on a gate log with negative slack and a router
violation and an empty pending list, which it must fail.

Gray pointer report
~~~~~~~~~~~~~~~~~~~

The Gray report is a hand-off deliverable. ``make check-gray`` writes it as
``build/checks/gray_report.txt``. For every lane it lists each bit of
``u_elastic.write_gray`` into ``u_elastic.u_write_pointer_sync.stage1_q`` with the
launch clock latency, the datapath delay under the 711 ps bound (clock to output
included), the arrival and the slack. The spread compares the late arrivals of the
four bits, each with its launch flop's clock latency.

Scan shift
~~~~~~~~~~

The bench first traces every chain in the netlist from ``scan_out`` back to
``scan_in``, through the scan flops, lockup latches, buffers and the scan_mode
gate. It fails a chain that cannot be traced, holds over 2,000 flops, starts at
another index than it ends, ends on a synchronizer's first stage, or has a lockup
latch in front of a falling-edge flop, and it fails when a scan flop is on no chain
or on two. The trace gives each chain's length in shifts and its inversion. Each
SDFH or SDFL stores its input and drives only QN, so a chain with an odd number of
flops inverts. A chain that starts on falling-edge flops is one shift shorter than
its flop count.

The simulation then sets scan_mode and scan_en to 1 and shifts a random pattern
of the longest chain's length plus 256 bits through every chain at once. Cell
models are written from the kit's Liberty at run time, with 1 ps from clock to
output, so that the zero-delay clock tree cannot race the chain. For a lane
netlist whose scan clock mux lies outside it, pass
``SCAN_LANE_OPTIONS=--shift-clock lane_clk`` so that its lane_clk pin carries
core_clk as the top's mux would.

Bad inputs
----------

=====================  ===============================================================
check                  bad input, in ``tests/cases`` unless noted
=====================  ===============================================================
flat timing            ``flat_timing_tight_setup.sdc``: 400 ps more setup uncertainty
clock report           ``clock_report_late_source.sdc``: 700 ps of source latency
Gray report            ``gray_report_slow_bit.sdc``: one write_gray flop in lane 1
                       derated 20 times
utilization            ``utilization_full_lane.def``: one row filled to 70%
threshold mix          ``vt_mix_lane.v`` and ``vt_mix_top.v``: two of three lane cells
                       SLVT
channels               ``channels_wide_gap.def``: partitions 20.3 um apart
scan shift             the lane netlist with its first SI connection tied to 0, made
                       in ``build/checks/selftest`` by one sed edit
four-state             ``four_state_no_core_reset.f``: core_rst_n never asserted
=====================  ===============================================================

Each of these was seen to fail. The broken scan link failed both the trace and the
simulation (136 of 256 bits wrong on chain 3). With core_rst_n left high,
eq_tap_out_valid, eq_tap_in_ready and mac_grant_ready stayed unknown.

Results
-------

The first run of every check on the routed levels is recorded in
``runs/checks_final_2.rst``, with its data and commit. Flat timing passes in both
modes at SS and FF, and so do the Gray report, the threshold mix, the channels, the
lane's scan chains and the four-state run. The core_clk skew across the hierarchy,
the lane's utilization and the top's chain length fail there.
