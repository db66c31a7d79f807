Redondo-BurstAcq floorplan
==========================

The top ``bacq_top`` is a 4:1 rectangle of 844.56 x 211.138 um. The four lane
partitions sit side by side along its north edge in lane order, lane 0 at the west,
all in R0 orientation, with their north edges 3.16 um below the die edge. Four rows
over the partitions hold the buffers of the north ports. An east
column between lane 3 and the east edge holds the output registers and gives the
east pins the whole edge. Below the partitions a southern strip of 112.128 um runs
the full width of the die. The 13 SRAMs stand upright in one row along its south
edge, in the middle of the die, and the strip's logic lies west and east of them.

Every size lives in ``flow/plan.tcl``, which the lane's flow and the top's flow both
read. You change the geometry there and nowhere else.

Main sizes
----------

A partition's utilization is its cells and taps over its core. The top's is its own
cells and taps plus the SRAMs over the die less the partition outlines.

=====================  ======================================================  ====================
quantity               derivation                                              result
=====================  ======================================================  ====================
partition cells        placed lane, 11,306 um2 of cells, taps 0.35% of core    11,370 um2
partition core         195.48 x 94.77 um (351 rows)                            18,526 um2
partition utilization  11,370 / 18,526                                         61.4%
partition outline      core plus 0.54 um on every side                         196.56 x 95.85 um
strip                  SRAM 84 um, 1.392 um below, halo, row band over SRAMs   112.128 um
die height             strip, partition, halo, 4 buffer rows, 0.808 um edge    211.138 um
die width              4 x 211.138, on the 0.432 um grid                       844.56 um
width budget           1.296 margin, 4 partitions, 3 x 7.776 channels, column  33.696 um east column
top cells, placed      156,185 cells with taps, after repair                   18,837 um2
top utilization        (18,837 + 13 x 1,404.5) / (174,688 - 4 x 18,840)        37.3%
=====================  ======================================================  ====================

The table derives the outline from the partition placed before the phase decision.
With the phase decision and the search that runs until the report, the placed
partition fills 75.0% of the same core (run lane_ls_2). The outline was kept, because taller
partitions on the same die missed setup (design review, row D10), and the
utilization stands open.

The strip is taller than the SRAMs need because the row band over the SRAM block
carries the horizontal tracks that the east-bound nets need (see Track count). With
the strip fixed, the 4:1 outline sets the partitions' shape.

Outline at 62% utilization
--------------------------

The die that the measured areas call for at the plan's 62% follows from the
routed top of the integrated build and the partition's placed area. The
partitions count at their outlines and the channels between them at their area.

=====================  ======================================================  ====================
quantity               derivation                                              result
=====================  ======================================================  ====================
partitions             4 x 196.56 x 95.85 um                                   75,364 um2
channels               3 x 7.776 x 95.85 um                                    2,236 um2
top cells and taps     routed top before fill                                  22,083 um2
SRAMs                  13 x 16.72 x 84.0 um                                    18,258 um2
top share at 62%       (22,083 + 18,258) / 0.62                                65,066 um2
die_area_um2           75,364 + 2,236 + 65,066                                 142,666 um2
width x height at 4:1  sqrt(4 x 142,666) by a quarter of that                  755.4 x 188.9 um
=====================  ======================================================  ====================

The implemented die is 174,688 um2, 22% more, and the top's own utilization is
37.3%, because the strip's height is set by the horizontal tracks that the
east-bound nets need over the SRAM block, not by cell area.

Partitions
----------

========  ==================  ===========  ====
instance  origin (um)         orientation  lane
========  ==================  ===========  ====
u_lane0   (1.296, 112.128)    R0           XI
u_lane1   (205.632, 112.128)  R0           XQ
u_lane2   (409.968, 112.128)  R0           YI
u_lane3   (614.304, 112.128)  R0           YQ
========  ==================  ===========  ====

Each partition keeps its southern 30 um of M6 free of its own signals, apart from
its M6 supply straps. The top routes east-bound nets there.

SRAMs
-----

The SRAMs stand upright (16.72 um wide, 84 um tall) from y = 1.392 um. Their pins
are M4 squares on one long edge, reached by horizontal M4 wires. The SRAMs of a pair
are mirrored so that their pin edges face a shared channel of 16.416 um, which holds
the hold buffers and the recall and commit registers. The channel is that wide so
that its rows stay over 14 um inside the 1.08 um macro halo. SRAM 0 has a channel
of its own on its west side and sits at the middle of the die.

=====================  ===============================  =============================
order, west to east    orientation                      content
=====================  ===============================  =============================
12, 11                 MY, R0                           beat 7 (12), beats 6 and 7 (11)
10, 9                  MY, R0                           beat 6 (10), beat 5 (9)
8, 7                   MY, R0                           beats 4 and 5 (8), beat 4 (7)
0                      R0, channel to the west          corrector state
6, 5                   MY, R0                           beat 3 (6), beats 2 and 3 (5)
4, 3                   MY, R0                           beat 2 (4), beat 1 (3)
2, 1                   MY, R0                           beats 0 and 1 (2), beat 0 (1)
=====================  ===============================  =============================

SRAM m (1 to 12) holds tap bits [128m-1:128m-128], so SRAMs 3k+1 to 3k+3 hold beats
2k and 2k+1. Each SRAM is moved by less than one track pitch so that its pin centres
fall on M5 tracks in x and M4 tracks in y. The block is 345.232 um wide, from
x = 249.696 um, with 2.16 um between the backs of neighbouring units.

Pins
----

=====  ======================================  ======  ==========================================
edge   ports                                   layers  place
=====  ======================================  ======  ==========================================
north  adc_dataN, lane_clkN, lane_rst_nN       M5      over partition N's own pins, 0.48 um apart
east   eq_tap_out_*, eq_tap_in_*               M4, M6  y = 2 to 110 um
east   eq_sample_data, _valid, _burst          M4, M6  y = 114 to 207 um
south  core_clk, core_rst_n                    M5      x = 2.988 and 3.468 um
south  hclk, hresetn, ahb_*                    M5      x = 6 to 60 um
south  scan_en, scan_mode, scan_in/out[7:0]    M5      x = 62 to 80 um
south  scan_in/out[8N+15:8N+8]                 M5      95 to 115 um east of partition N's origin
south  mac_grant_*                             M5      x = 120 to 180 um
=====  ======================================  ======  ==========================================

The MAC pins sit beside the burst control in the west part.

Every signal port has a BUFx2 of its own, kept from the repairs. The buffers of the
1,028 north ports stand in the four rows over the partitions, each within a few sites
of its pin, in a region closed to every other cell. Their wires to the pin and to
the partition pin are about 1.5 um long. The other port buffers are placed with the
logic once the scan chains are stitched, because stitching rewires scan_in and
scan_out. The buffer of an output is put beside its driver, and a chain's last flop
can lie hundreds of microns from its scan_out pin, so an output buffer more than
20 um from its pin is moved to the pin before the repairs, which then buffer the
wire in front of it.

Placement
---------

Only registers keep their unit's name after synthesis. ``flow/bacq_top/place.tcl``
holds registers by name in regions for the global placement, and every unnamed cell
takes the part of most cells on its nets. The regions are removed again before the
repairs, so buffers can go anywhere.

=========================  ==============================================================
part                       contents
=========================  ==============================================================
band under partition N     the registers at lane N's ports and its input registers
west (x < 244.7 um)        AHB, burst control, solver
midway (over the SRAMs)    lanes 0 and 1's sample words, half way to the X corrector
east (x > 599.9 um)        both correctors, lanes 2 and 3's samples, the store's tap inputs
tap (east edge, 40 um)     the store's outbound beat pair, its count and read pointers
east column                the output sample port registers
free                       the store, the hops one step from the ports, burst control's
                           coefficient registers, the corrector reset, new buffers
=========================  ==============================================================

Both correctors sit in the east part. Lanes 0 and 1 then send raw samples across the
SRAM block once, and their sample words rest half way. The west and east parts stay
5 um off the ends of the SRAM block, so that wires leaving them climb to M6 in
gcells of their own. The free hops land in the row band over the SRAM block, about
half way along the paths that cross the die. The store's tap output registers
stand within 40 um of the east edge, because eq_tap_out_ready arrives 285 ps into
the cycle and enables them. The AHB sits with the solver and burst
control because its 780 configuration bits and their read-back mux would otherwise
cross the SRAM block.

Power grid
----------

==============  ======  ==============================  ========================
grid            layer   straps                          joins
==============  ======  ==============================  ========================
rows            M1, M2  rails on the rows               M1 to M2, M2 to M3
rows            M3      0.09 um, one pair per 10.8 um   M3 to M6
whole die       M6      0.288 um, one pair per 21.6 um  M6 to M7
whole die       M7      0.544 um, one pair per 21.6 um  supply pins of the block
each SRAM       M5      0.12 um, one pair per 8.36 um   M4 pins to M5, M5 to M6
each partition  none    its own M6 supply pins          M6 to M7
north rows      M4      0.12 um, one pair               M3 to M4, M4 to M7
==============  ======  ==============================  ========================

The rows over the partitions lie north of every M6 strap, so one M4 pair along them
joins their rails through the M3 straps to the M7 straps that cross the partitions.

The core grid's M6 straps cross the SRAMs and the partitions' free bands. Where
such a strap crosses M7 over a partition, the partition grid would add a second
via array beside the core grid's, and the two break the V6 spacing rule, so the
repeated arrays are removed after the grid is built. Beside each SRAM edge the
via stacks from M3 to M6 are removed too: on a strap a few tens of nanometres
from the edge, their M4 pads shorted the routes into the SRAM pins.

The M5 straps cross the SRAMs' east-west M4 supply pins. The M6 to M7 vias use a cut
pitch of 0.34 x 0.08 um, because the default pitch breaks the kit's V6 spacing rule.

Static drop
-----------

On this grid sign-off reads a static drop of 6.7% on VDD and 7.5% on VSS against
the top's 1.2% share (``top_signoff_2``), with the supply fed only over the M7 straps'
pins. The drop lies below M7: in the rows just south of the partitions, where the
repeaters of the east-bound nets draw up to about 4.7 W/mm2, in the M2 rails and
M3 straps with their via stacks, and in the SRAM M5 straps (sign-off counts each
SRAM at about 7.9 mW). Grid probes, scratch sessions outside the flow that rebuilt
the grid on the routed top of ``top_port_buffers_3`` and solved it with the
instance powers of sign-off's own run (6.98% on VDD where sign-off read 6.69%),
read these drops:

=====  ====================================================  ======  ======
probe  grid                                                  VDD     VSS
=====  ====================================================  ======  ======
0      as drawn above                                        6.98%
1      M6, M7 every 10.8 um; M6 VDD strap; SRAM M5 denser    2.12%   3.99%
2      1, and M3 0.09 um evenly every 5.4 um                 1.30%   1.78%
3      1, and M3 0.234 um pairs every 5.4 um                 1.26%   1.37%
4      1, and M3 0.09 um pairs every 2.7 um                  0.70%   0.87%
=====  ====================================================  ======  ======

In probe 1 the M6 and M7 pairs stand every 10.8 um, one more VDD strap runs on M6
just under the partitions' halo, and the SRAM straps are 0.216 um wide every
4.18 um. Probe 0 was solved for VDD alone; sign-off read 7.51% on VSS.

The probes point at the 0.018 um M2 rails between two M3 straps of one net for most
of what is left: the drop follows that distance more than the straps' width. Two
whole layouts showed what the denser grids cost in timing. Flops find no legal site
under the M3 straps (spread evenly every 1.35 um, the straps left none for all
21,267), and with the grid of probe 4 the core_clk tree came out about 75 ps later
and the post-tree setup repair gave up at -197 ps (``top_grid_1``, -122 ps after the
routed repairs). With the grid of probe 1 the tree still came out about 50 ps later
and post-tree setup was -77 ps, against -36 ps on this grid (``top_grid_2``, stopped
at global routing). The grid stays as drawn, and the static drop is open.

Where the drop lies. Sign-off's voltage map of the ``top_signoff_3`` IR run puts the
worst VDD drop in the rows between the last full-width M6 VDD strap south of the
partitions (y = 99.06 um) and the partitions' south edge (y = 112.13 um). The M3
straps stop at the partitions, so those rows are fed from the south alone: at
x = 270 to 300 um the drop climbs from 2.4% at y = 99 um to 6.76% at y = 108 um, and
it stays over 5% from x = 230 to 370 um, under the east-bound repeaters. The worst
VSS drop (7.23%) sits in the east column, at the output buffers by the east edge.
The rest of the die is not clear either: half of all cells lie over 1.2%, with up to
3.3% in the southernmost rows, so a strap along the partitions' south edge would
cut the peak but not close the share; that takes the denser M3 of probes 2 to 4.

Routing
-------

The top routes on M1 to M7. Global routing keeps 25% of M2 to M5 and M7 and 50% of
M1 in reserve, as the kit's own flow does. M6 keeps 10%, because over the SRAM block
it carries long straight wires with no pins.

Track count
-----------

``scripts/count_tracks.tcl`` counts, at a vertical cut every 10 um, the usable
horizontal tracks on M2, M4 and M6 and the nets whose pins lie on both sides. On the
last run every cut has a margin. The cuts over SRAMs are the tightest.

========  =====  =====  =====  ======  ==========  ======
cut (um)  M2     M4     M6     usable  must cross  margin
========  =====  =====  =====  ======  ==========  ======
340       495    453    1,774  2,722   2,205       517
370       495    453    1,774  2,722   2,453       269
580       495    453    1,774  2,722   2,356       366
========  =====  =====  =====  ======  ==========  ======

The table is of the first upright run, when the record read-back was an AND-OR
tree over all 13 SRAMs and about 500 SRAM read-data nets crossed every cut of the
block. The read-back is now chained along the SRAM row, registered after every
second unit, and the run ``top_route_rtl3`` left no gcell over its adjusted
capacity, with at least 413 tracks in hand at every cut.

Fill
----

The finish stage fills the empty rows with the kit's decap cells, widest first
(DECAPx10 to DECAPx1), and closes the gaps with the two-site and one-site fillers,
in every threshold flavour. The top is 40% used, and with fillers alone its rows took
1.8 million two-site cells, which more than doubled the routed database (717 MB);
with the decaps first the fill is 331,779 cells and the database 371 MB (``top_fill_1``).
Decaps carry no Liberty power, so the timing and power figures do not change.

Running the flow
----------------

The stages read ``build/synth/bacq_top/synth.v`` and the partition abstract named by
``TOP_LANE_LEF``. Until the partition's views exist at this outline, the flow makes
a provisional abstract (``flow/bacq_top/trial_lane_abstract.tcl``), and the
floorplan stops on an abstract of another size.

===========================  ==================================================================
target                       what it does
===========================  ==================================================================
``make top-floorplan``       die, macros, taps, grid and pins (``2_floorplan``)
``make top-place``           regions, global placement, repairs, legalization (``3_place``)
``make top-route``           global route, guides and congestion report (``4_route``)
``make top-route-check``     fails unless no gcell is over its adjusted capacity
``make top-tracks``          track count at every vertical cut (``4_tracks.tsv``)
``make top-picture``         PNG of the placed top (``3_place.png``)
``make top-check``           floorplan check
``make top-check-selftest``  floorplan check on a faulty copy, which must fail
===========================  ==================================================================

Add ``-o build/synth/bacq_top/synth.v`` to run the layout on the netlist you have.
``TOP_PLACE_SEED`` picks the placer's seed (2 by default).

Checks
------

``scripts/check_floorplan_top.tcl`` fails when the die or core differ from the plan,
a partition is off its origin, not R0 or not 3.16 um below the die edge, a channel is
over 10 um or the east column under 25 um, an SRAM is out of its slot or orientation,
its pin centres are off the M5 or M4 tracks or its pins do not face its channel,
macros overlap, a row is under 14 um or under a macro, a pin is on the wrong edge or
layer, a macro has no supply via, or the top's utilization is over 62%. The self-test
moves one SRAM, mirrors another about x and one partition, and passes only if the
check then fails.

Status
------

The global route of the synthesized top ends 4 tracks over the adjusted capacity on
4 gcell edges next to SRAM pin edges, all with free tracks, so ``make
top-route-check`` still fails. Setup misses by 217 ps at placement with ideal clocks.
The clock tree, detailed route and GDS have not been run on this floorplan. Every
figure rests on the provisional partition abstract and the SRAMs' typical view. The
run record is ``runs/top_upright_floorplan.rst``.
