Redondo-BurstAcq integration
============================

Redondo-BurstAcq is delivered as one hard block, ``bacq_top``. It contains four
placed copies of the lane partition ``bacq_lane`` side by side along its north edge
in lane order (XI, XQ, YI, YQ from the west), and its own logic and 13
fakeram_256x128 SRAMs in the southern strip. The ADC lanes enter from the north, the
2x2 equalizer sits on the east, and the PON MAC and the AHB-Lite fabric connect on the
south. The core clock and reset enter at the southwest corner.

The outline is 844.56 x 211.138 um and holds about 545,000 placed cells, of which
each partition holds about 93,500 (runs lane_ls_2 and top_ls_8). The exact outline, pin positions and pin layers are given in the floorplan document
(Redondo-BurstAcq floorplan). The block uses M1 to M7, so chip wiring can cross it on
M8 and above.

Hand-off views
--------------

``make views`` builds every view from the routed databases of both levels into
``build/bacq_lane/views`` and ``build/bacq_top/views``. None of them is kept in the
repository. Each Liberty view is written in a session of its own corner and mode.
The top's views and SPEF come from an OpenROAD extraction of its final DEF, which
agrees with sign-off's extraction, not from the router's own.

============  ==================================================================
view          content
============  ==================================================================
GDS           bacq_lane alone, and bacq_top with the partitions and SRAMs merged
LEF           abstract of each level, with pins, obstructions and supply pins
Liberty       each level at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
              0 C)
netlist       final Verilog netlist of each level, scan chains included
SPEF          parasitics of each level, extracted from its final layout
              (one set of rules serves every corner)
SDC           each level in func and in shift
Gray report   bit spread and delay of each of the four Gray write pointer buses
============  ==================================================================

You need only the top's views to place and time the block in the chip. The
partition's views serve a flat analysis, in which the top's netlist and SPEF are read
together with each partition's SPEF under its instance name (u_lane0 to u_lane3).
The SRAMs have a typical timing view only, which is derated by 10% at every corner,
so every figure of a path through an SRAM is an estimate.

The partition's Liberty views are timed from the extraction of the routed
partition's final DEF, as sign-off is, and carry its core_clk clock tree path of 191
to 224 ps at SS. A view folds the early clock latency of the register that each
input reaches into that input's setup arc. A bound across a partition pin that
ignores clock latency, such as the one on scan_in, therefore reads about 160 ps
shorter through the views than in flat timing, and the top's flow allows for it
from the latencies that the partition's views stage records. For a figure at the
partition boundary, use the flat analysis above.

The partition's functional views give its scan_out pins no arc, because scan_mode
holds them at 0 in func; its shift views give them their arcs from core_clk. Time
the shift mode with the shift views, or flat. A tool that takes one view per
corner for both modes sees the partitions' 32 scan_out ports as unconstrained in
shift, as sign-off does (``runs/top_signoff_5.rst``).

Pins
----

============  ==============================================  ================================
edge          ports                                           budget
============  ==============================================  ================================
north         lane_clkN, lane_rst_nN and adc_dataN[255:0]     adc_dataN 40 ps min and 285 ps
              above partition N, for N = 0 to 3               max, from lane_clkN at its pin
east          eq_sample_data[1023:0], eq_sample_valid,        285 ps each way
              eq_sample_burst, eq_tap_out_data[191:0],
              eq_tap_out_onu[7:0], eq_tap_out_valid,
              eq_tap_out_ready, eq_tap_in_data[191:0],
              eq_tap_in_onu[7:0], eq_tap_in_valid,
              eq_tap_in_ready
south         mac_grant_data[63:0], mac_grant_valid,          355 ps
              mac_grant_ready
south         hclk, hresetn and the ``ahb_h*`` ports          1 ns
south         scan_en, scan_mode, scan_in[39:0],              1.5 ns, in shift only
              scan_out[39:0]
southwest     core_clk, core_rst_n
============  ==============================================  ================================

A budget is the part of the period that the path outside the block takes, as an
input delay or an output delay. Apart from the ADC inputs, every budget counts from
the mean arrival of the clock at the block's port registers, and every minimum delay
is 0 ps. The registers on the other side of these paths must therefore see the same
clock at that mean arrival, within the chip's own skew budget. In shift every port
but the resets is timed against the 1.5 ns budget. Inputs are timed as driven by a
BUFx4_ASAP7_75t_L and outputs with a 4 fF load. Every input goes straight to a
register and every output comes straight from one, the scan ports aside.
mac_grant_ready also passes an AND with the core_rst_n pin, so core_rst_n has a path
to it (Redondo-BurstAcq clocking, Resets).

Inside the block each partition has its lane ports on its north edge, directly under
the top's lane pins, and all other ports on its south edge.

Power
-----

The block has one supply, VDD, and one ground, VSS. The top's supply pins are its M7
straps, which run over the whole block and reach the partitions' M6 supply pins and
the SRAMs through an M6 grid. The chip's grid must connect to these straps.

The static drop allowed on each rail is 2% of the supply, from the block's supply
pins to every cell. Because the drops of the two levels add, the limit is shared:

=================================  ===========  ==================
level                              share        at TT (0.7 V)
=================================  ===========  ==================
partition, from its M6 pins        0.8%         5.6 mV
top, from its M7 pins              1.2%         8.4 mV
whole block                        2%           14 mV
=================================  ===========  ==================

Each SRAM is counted at 4 mW in this analysis. The drop of the chip's own grid up
to the block's pins is outside this budget. Sign-off puts the block's power at
304.9 mW on the workload run at the signed-off period (run top_signoff_9). This is an
estimate, because the SRAMs' model holds the typical corner only.

Clocks and resets
-----------------

=============  ==================================================================
pin            requirement
=============  ==================================================================
core_clk       1.40625 GHz in func and 200 MHz or less in shift, from the chip
               synthesizer.
lane_clkN      1.40625 GHz, forwarded by ADC lane N together with its data. Its
               phase is unknown and may drift. Its duty cycle must be 50%, because
               the data is captured on the falling edge.
hclk           500 MHz, with no relation to core_clk.
resets         Active low and asynchronous, held for the minimum lengths of the
               interface (Redondo-BurstAcq interface, Resets).
=============  ==================================================================

The block's timing allows 21 ps of clock uncertainty for setup and 8 ps for hold at
its pins, and these must cover the jitter of every clock that the chip delivers. The
clock trees, the capture margins and the crossings are described in the clocking
document (Redondo-BurstAcq clocking).

Scan
----

The block has 40 scan chains. Those of the partitions hold at most 1,464 registers
and those of the top at most 2,762, over the plan's 2,000, since the top's registers
share its eight chains (run checks_final_8). In shift every register except the reset synchronizers is
clocked from core_clk. The chains are assigned to
the scan ports as follows:

==================================  ================
scan_in and scan_out bits           chains of
==================================  ================
[7:0]                               top
[15:8]                              u_lane0
[23:16]                             u_lane1
[31:24]                             u_lane2
[39:32]                             u_lane3
==================================  ================

For lane N the bits are [8N+15:8N+8]. To shift, you first apply a functional reset
with every clock running, so that each reset synchronizer has released, and then hold
every reset pin high with scan_mode and scan_en at 1. scan_out is 0 whenever
scan_mode is 0. Shift is the only timed test mode. The capture cycle with scan_en low
is not signed off, and no test patterns are delivered.

Equalizer
---------

The equalizer takes one 1,024-bit word every core cycle while eq_sample_valid is 1,
since the sample bus has no backpressure. eq_sample_burst marks the first word of
each burst.

For every accepted grant that is not closed as missed, the block offers the ONU's
seed taps as one record of 8 beats with the ONU on eq_tap_out_onu. The equalizer
should take the beats promptly. The block buffers one record and accepts no grant
while beats of it are still to be taken, and that wait counts against the next
grant's lead.

The equalizer must return exactly one converged record for each burst, with the tag
it was seeded with, its beats in order and without beats of another record between
them. A record that comes back more than TAP_WAIT cycles after its burst ended is
still committed unless a newer burst of the same ONU is waiting for its taps, and
after twice TAP_WAIT the block stops waiting for it (Redondo-BurstAcq specification,
Store).

MAC
---

The MAC offers one grant at a time and holds it unchanged until it is accepted. The
grant's lead counts from the first cycle in which it is offered, so the time spent
waiting for mac_grant_ready is taken from it. A grant accepted with less lead left
than the seed latency needs is closed as missed at once (Redondo-BurstAcq interface,
MAC grants). The block accepts the next grant
only after the refined coefficients of the current burst are in effect, or after
that burst has been closed as missed. A grant for a burst that follows closely must
therefore be offered with enough lead to cover that wait.

The search field must reach past the inverted preamble period of the latest lane,
allowing for the uncertainty of the burst's arrival and for the block's pipeline from
the elastic buffer to the reversal report, which waits for the phase decision: the
word that holds the latest lane's last inverted sample must be read by
S0 + search - 80. Set the defaults bit for an ONU whose stored
record should not be used (for example, on its first burst).

AHB host
--------

The host programs the configuration registers (Redondo-BurstAcq interface, Register
map) and then writes CONFIG_COMMIT, which copies them to the core. A core reset
returns the core's copy to its reset values, with GRANT_ENABLE at 0, while the AHB
registers keep theirs, so the host must write CONFIG_COMMIT again after every core
reset. The reset value of THRESHOLD lies above the largest metric of 8,100, so no
lane detects until the host has set it.

The host also computes the solver's matrix. Let v = (1, t_0, t_1, t_2, t_3) hold
the template values (+1 or -1) at one template phase, and let G be 32 K times the
sum of v v\ :sup:`T` over the 45 phases. Each MINV(i, j) is 2\ :sup:`32` times entry (i, j)
of the inverse of G, rounded to the nearest integer. Every entry must fit in 24
signed bits, which rules out sets of templates that are too much alike. The lanes'
phase decision uses the entries of the templates, rounded to 6 bits against the
largest of them (Redondo-BurstAcq specification, Lane control). A set with two
templates that agree in nearly every phase leaves the smaller entries with few bits,
and its phase decision can then reject a clean preamble. Choose templates that
differ in at least a quarter of their phases.

Preamble
--------

Every ONU starts its burst with a preamble built from one pattern of 28 QPSK symbols
in both polarizations. At 28 GBd the pattern lasts 1 ns, exactly 45 samples at
45 GS/s. The signs of its four components, sampled at that rate, are the templates
tpl_0 to tpl_3 that the host programs. The transmitter sends, in order:

===========================  =========================================
periods of 28 symbols        content
===========================  =========================================
6 to 36                      the pattern
1                            the pattern with every symbol negated
43 + 32 K, and 17 more       the pattern
for K = 1
===========================  =========================================

The payload follows at once. The purpose of each part is given in the specification
(Redondo-BurstAcq specification, Templates and the preamble). Extra leading periods
widen the tolerance to the burst's arrival, because a lane detects on any three
successive periods. A lane needs three whole periods of the pattern that end at or
after sample 64 of burst word 0 as deskewed (its first valid correlation) and before
the inverted period. Otherwise the metric, which does not see the sign, can detect on
the inverted period, and the lane then either still finds the inverted period's end
or misses the burst. With P leading periods the preamble may therefore start up to
45 (P - 3) - 20 samples before burst word 0 (115 samples with 6 periods). A burst
that may arrive later is covered by the search field, not by more leading periods.
More than 36 leading periods must not be sent, because a lane that anchors on the
noise just before such a burst can take its probe from the leading periods and
report before the burst's own inverted period arrives (Redondo-BurstAcq
specification, Timing and attempts).

The window ends no later than about 340 + 1,440 K samples after the inverted period
for K of 2 to 4, and 1,110 + 1,440 K for K = 1, whose window starts later so that the
phase is decided in time (Redondo-BurstAcq specification, Accumulators). The 43 + 32 K
periods after the inverted period leave at least 35 periods after the window for K of
2 to 4, and the 17 more periods do the same for K = 1. The 35 periods last about 49.2
core cycles. A lane up to 63 samples ahead of the latest starts its payload about 47.2
cycles after the latest lane's last window word, so the 35 periods cover a refine
latency of up to 47 cycles, which the design's 46 meets. The payload is therefore
always corrected with the refined values. The shortest preamble for each window
length is:

=====  =======  =======  ======
K      periods  symbols  time
=====  =======  =======  ======
1      99       2,772    99 ns
2      114      3,192    114 ns
3      146      4,088    146 ns
4      178      4,984    178 ns
=====  =======  =======  ======

A lane can detect and anchor on the receiver's noise between S0 and the preamble.
The burst's own inverted period ends any such attempt, so the search field can
cover whatever quiet time the burst's arrival needs, as long as the MAC's rule
(S0 + search - 80) holds for the latest lane.
