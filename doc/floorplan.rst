Redondo-BurstAcq floorplan
==========================

The top ``bacq_top`` is a 4:1 rectangle of 614.304 x 153.94 um. The four lane
partitions sit side by side along its north edge in lane order, lane 0 at the west,
all in R0 orientation. An east column between lane 3 and the east edge holds the
output registers and gives the 1,430 east pins the whole edge. Below the partitions
a southern strip runs the full width of the die. It holds the 13 SRAMs in two rows
along the south edge, the 12 um channel between the rows and the logic band under
the partitions.

Every size lives in ``flow/plan.tcl``, which the lane's flow and the top's flow both
read. You change the geometry there and nowhere else.

Main sizes
----------

The outline follows from the areas of both levels at 62% utilization, with taps and
the core inset counted. A partition's utilization is its cells and taps over its
core. The top's utilization is its own cells and taps plus the SRAMs over the die
less the partition outlines.

=====================  ===================================================  ===================
quantity               derivation                                           result
=====================  ===================================================  ===================
partition cells        60,000 cells at 0.12 um2, plus about 45 um2 of taps  7,245 um2
partition core         139.752 x 83.70 um (310 rows)                        11,697 um2
partition utilization  7,245 / 11,697                                       61.9%
partition outline      core plus 0.54 um (two rows) on every side           140.832 x 84.78 um
top cells              75,000 cells at 0.136 um2, plus 71 um2 of taps       10,271 um2
SRAMs                  13 x 16.72 x 84 um                                   18,258 um2
top area at 62%        (10,271 + 18,258) / 0.62                             46,015 um2
die at 4:1             4 x 11,940 + 46,015 um2                              612.4 x 153.1 um
die on the grids       partition row and strip, below                       614.304 x 153.94 um
top utilization        28,529 / (94,566 - 4 x 11,940)                       60.9%
=====================  ===================================================  ===================

The die width is the partition row, 1.296 um of west margin, four outlines of
140.832 um, three channels of 8.208 um and an east column of 25.056 um. The height is
the strip (68.16 um), a partition (84.78 um) and 1 um between the partitions' north
edges and the die edge.

Grids
-----

Partition origins lie on a grid of 0.432 um in x and 0.192 um in y. The partition's
sites (0.054 um) and its M1, M3 and M5 tracks then line up with the top's, and so
do its M4 and M6 tracks. The top's rows lie on the die's 0.27 um row grid, so the
core runs from y = 1.35 um to y = 153.09 um, just above the partitions' north edges.
The core is 1.08 um in from the west and east edges.

Partitions
----------

========  ================  ===========  ====
instance  origin (um)       orientation  lane
========  ================  ===========  ====
u_lane0   (1.296, 68.16)    R0           XI
u_lane1   (150.336, 68.16)  R0           XQ
u_lane2   (299.376, 68.16)  R0           YI
u_lane3   (448.416, 68.16)  R0           YQ
========  ================  ===========  ====

Each partition keeps its southern 30 um of M6 free of its own signals, apart from
its M6 supply straps. The top routes east-bound nets there, so the partition's
abstract must show that band open on M6 except for the straps.

SRAMs
-----

The SRAMs are turned a quarter, so each lies 84 um wide and 16.72 um tall. The south
row (R270) has its pins on its north edge and the north row (R90) on its south edge,
so both face the channel. Columns are 86.016 um apart from x = 1.152 um. Each SRAM is
then moved by less than one track pitch so that its pin centres fall on M5 tracks in
x and on M4 tracks in y. The placer cannot snap a turned macro by itself.

======  ======  =====  ===========  ================================
SRAM    column  row    orientation  content
======  ======  =====  ===========  ================================
0       3       south  R270         corrector state
1, 2    6       both   R270, R90    tap beat 0 and a third of beat 1
3, 4    5       both   R270, R90    beats 1 and 2
5, 6    4       both   R270, R90    beats 2 and 3
7       3       north  R90          beat 4
8, 9    2       both   R270, R90    beats 4 and 5
10, 11  1       both   R270, R90    beats 6 and 7
12      0       south  R270         beat 7
======  ======  =====  ===========  ================================

Beat 0 is at the east end, nearest the tap pins. Column 0 of the north row is left
free for the AHB slave beside its south pins. The south row starts at y = 1.352 um,
the north row at y = 30.24 um, and the logic band runs from y = 46.96 um to the
partitions.

Pins
----

=====  ======================================  ======  ==========================================
edge   ports                                   layers  place
=====  ======================================  ======  ==========================================
north  adc_dataN, lane_clkN, lane_rst_nN       M5      over partition N's own pins, 0.48 um apart
east   eq_tap_out_*, eq_tap_in_* (404)         M4, M6  y = 2 to 46 um
east   eq_sample_data, _valid, _burst (1,026)  M4, M6  y = 48 to 152 um
south  core_clk, core_rst_n                    M5      x = 2.988 and 3.468 um
south  hclk, hresetn, ahb_*                    M5      x = 6 to 60 um
south  scan_en, scan_mode, scan_in/out[7:0]    M5      x = 62 to 80 um
south  scan_in/out[8N+15:8N+8]                 M5      80 to 140 um east of partition N's origin
south  mac_grant_*                             M5      x = 295 to 345 um
=====  ======================================  ======  ==========================================

The north pins sit at the same offsets from the partition origin as the partition's
own, which ``lane_north_pin_x`` in ``flow/plan.tcl`` gives. Sample 0 of a lane is at
the west, and the lane clock and reset sit between samples 15 and 16. The pin placer
orders the east and south pins within their ranges. South pins reach the logic over
the SRAMs on M5 to M7.

Rows and taps
-------------

Rows are cut 0.54 um from the west and east sides of every macro and 1.08 um from
its north and south sides, which leaves room for the pins' wires. A row piece shorter than 14 um is dropped with its taps. This removes the
rows in the channels between partitions, between SRAMs of a row and at the ends of
the SRAM rows, so no cell can stand in a row that gets no tap. Taps are placed every
25 um with the kit's TAPCELL cell, which also closes every row end.

Power grid
----------

==============  ======  ==============================  ========================
grid            layer   straps                          joins
==============  ======  ==============================  ========================
rows            M1, M2  rails on the rows               M1 to M2, M2 to M3
rows            M3      0.09 um, one pair per 10.8 um   M3 to M6
rows            M6      0.288 um, one pair per 21.6 um  M6 to M7
whole die       M7      0.544 um, one pair per 21.6 um  supply pins of the block
each SRAM       M6      0.288 um, one pair per SRAM     M4 pins to M6, M6 to M7
each partition  none    its own M6 supply pins          M6 to M7
==============  ======  ==============================  ========================

The rails climb through M3 straps rather than M5 ones. Their via stacks then stop
below M4, and M4 keeps its tracks across the strip for the east-bound nets. The M6
to M7 vias use a cut pitch of 0.34 x 0.08 um, because the default pitch breaks the
kit's V6 spacing rule. The grid's M7 straps are the block's supply pins.

Routing
-------

The top routes signals and clocks on M1 to M7. Global routing keeps 25% of every
layer from M2 to M7 in reserve for detailed routing, as the kit's own flow does, and
50% of M1, which the cells' pins use.

Running the flow
----------------

The stages read the synthesized top from ``build/synth/bacq_top/synth.v`` and the
partition's abstract from ``build/bacq_lane/views/bacq_lane.lef``. Results go to
``build/bacq_top``. Each stage writes a database and a DEF.

===========================  ==================================================================
target                       what it does
===========================  ==================================================================
``make top-floorplan``       die, macros, taps, grid and pins (``2_floorplan``)
``make top-place``           global placement, buffering of long nets, legalization
                             (``3_place``)
``make top-route``           global route, guides and congestion report (``4_route``)
``make top-route-check``     fails unless no gcell is over its adjusted capacity
``make top-tracks``          track count at every vertical cut (``4_tracks.tsv``)
``make top-picture``         PNG of the placed top (``3_place.png``)
``make top-check``           floorplan check
``make top-check-selftest``  floorplan check on a faulty copy, which must fail
``make top-trial``           all of the above on the trial netlist, in ``build/bacq_top/trial``
``make top-sram-trial``      routed trial of the south SRAM row
``make top-sram-trial-m5``   the same row with the SRAMs' signal pins on M5
===========================  ==================================================================

Note that ``make top-floorplan`` depends on the synthesized netlist, so it runs
synthesis first when the RTL is newer. Add ``-o build/synth/bacq_top/synth.v`` to
run the layout on the netlist you have.

Until synthesis and the partition's abstract exist, ``make top-trial`` runs on a
trial netlist (``flow/bacq_top/trial_netlist.py``) and a provisional abstract
(``flow/bacq_top/trial_lane_abstract.tcl``). The trial netlist has the top's ports,
the partitions and SRAMs under their RTL names, and about 55,000 cells shaped like
the top's units. The provisional abstract has the partition's outline, its pins in
the partition floorplan's order, its M6 supply straps and obstructions on M1 to M5,
and on M6 north of the free band.

Checks
------

``scripts/check_floorplan_top.tcl`` reads a floorplan database and fails on any of
these faults.

- The die differs from the plan, or the core leaves the plan's margins.
- A partition is off its origin, not R0, not fixed, not 1 um below the die edge, or
  more than 10 um from its neighbour, or the east column is narrower than 25 um.
- An SRAM is out of its slot or orientation, a pin centre is off the M5 or M4
  tracks, or a pin does not face the channel.
- Two macros overlap, or a macro leaves the die.
- A row is shorter than 14 um or lies under a macro.
- A pin is unplaced or on the wrong edge or layer, or a lane pin is not right over
  its partition pin.
- VDD or VSS has no via on some macro.
- The top's utilization is over 62%.

``make top-check-selftest`` moves one SRAM off its tracks, turns another the wrong
way and mirrors one partition, and passes only if the check then fails.

``scripts/count_tracks.tcl`` counts, at a vertical cut every 10 um, the horizontal
tracks on M2, M4 and M6 that no supply wire, macro pin or obstruction closes, and
takes off the router's reserve. It counts the nets whose pins lie on both sides of
the cut, and the nets whose route guides cross it on each layer. It fails when a cut
has fewer usable tracks than nets that must cross.

Trial results
-------------

Track count
~~~~~~~~~~~

These are cuts of the trial's global route (``build/bacq_top/trial/4_tracks.tsv``).
Usable tracks are open tracks less the 25% reserve. The cut at 150 um falls in a
channel between partitions, where the full height is open.

========  =========  =========  =========  ======  ==========  ======  ======
cut (um)  M2 usable  M4 usable  M6 usable  usable  must cross  routed  margin
========  =========  =========  =========  ======  ==========  ======  ======
50        883        818        1,068      2,769   288         323     2,481
100       609        556        1,064      2,229   819         973     1,410
150       2,258      1,881      1,760      5,899   1,018       1,185   4,881
200       609        556        1,064      2,229   1,370       1,532   859
300       609        556        1,064      2,229   1,251       1,410   978
400       609        556        1,064      2,229   1,285       1,407   944
500       609        556        1,064      2,229   1,391       1,492   838
560       609        556        1,064      2,229   1,531       1,658   698
600       2,019      1,881      1,733      5,633   1,559       1,943   4,074
========  =========  =========  =========  ======  ==========  ======  ======

The tightest cut is at 560 um, just west of the east column, where 1,531 nets meet
2,229 usable tracks. Without M2 the same cut has 1,620 usable tracks.

Global route
~~~~~~~~~~~~

The first grid climbed from the rails through M5 straps, had M6 straps every 10.8 um
and two strap pairs over each SRAM, and routing kept 50% of M2 in reserve. Its via
stacks closed M4 across the strip at every strap, and the trial's global route ended
574 tracks over the adjusted capacity. These changes brought it down.

==================================================  =============================
change                                              tracks over adjusted capacity
==================================================  =============================
first grid                                          574
rails through M3 straps                             186
M6 straps every 21.6 um, one strap pair per SRAM    102
25% reserve on M2, as on the other layers           43
buffering after placement, wider row cut at macros  41
==================================================  =============================

The last route leaves 41 tracks over on 40 gcell edges, at the south edge of the
partitions and at the east end of the logic band, and the router reports free
physical tracks on every one of them. ``make top-route-check`` therefore still
fails. Other seeds, densities and placement settings gave between 18 and 96 tracks,
never zero.

SRAM row
~~~~~~~~

The routed trial places the seven SRAMs of the south row as the floorplan does, and
fills the channel with their read registers, write hold buffers (five an input) and
control registers. It is routed in detail on M1 to M7.

================================  ==================================
SRAMs                             router violations
================================  ==================================
kit abstract, turned (R270)       3,754, of which 1,869 shorts on M4
kit abstract, upright (R0)        4, all supply vias beside one SRAM
signal pins on M5, turned (R270)  0
================================  ==================================

The kit's SRAM pins are 24 nm squares on M4 at the macro edge, under an M4
obstruction that covers the whole macro. Upright, M4 leaves the pin straight out of
the edge. Turned a quarter, the edge runs along M4, so an M4 wire to the pin lies
inside the obstruction, and a via onto the pin overhangs into it by 11 nm on each
side. The kit allows M4 in rectangles on its tracks only, so no stub can leave the
edge at right angles either. The turned floorplan therefore has no clean pin access
with the kit's abstract. The same pins on M5, where the vertical tracks leave the
edge at right angles, route with no violation.

``flow/bacq_top/sram_abstract.tcl`` writes that abstract into the build folder from
the kit's, with every signal pin moved from M4 to M5 in place. The flow uses it when
``TOP_SRAM_LEF`` names it. Sign-off must then read the same abstract for the SRAMs.

First synthesized top
---------------------

The floorplan was also run on the first synthesized top, with the provisional
partition abstract. Its figures are well over the plan's.

================================  ==========  =====================
figure                            plan        first synthesized top
================================  ==========  =====================
synthesized cells                 57,000      96,797
cell area at global placement     10,200 um2  14,040 um2
top utilization at the floorplan  60.9%       69.2%
tracks over adjusted capacity     0           148,343
least margin at a cut             above 0     -257 at x = 390 um
================================  ==========  =====================

Thirteen cuts between x = 300 and 470 um have fewer usable tracks than nets that
must cross, up to 2,486 nets against 2,229 tracks. At x = 380 um, 449 of the
crossing nets are SRAM read data, which the placer takes to registers far from their
SRAMs, and 617 are lane outputs.

A taller strip was tried on the same netlist, with the partitions, SRAM rows and
pins unchanged and only the logic band grown.

==========  =================  ===========  =============================  ================
strip (um)  die (um)           utilization  tracks over adjusted capacity  least cut margin
==========  =================  ===========  =============================  ================
68.16       614.304 x 153.94   69.2%        148,343                        -257
80.256      614.304 x 166.036  59.7%        1,121                          338
86.016      614.304 x 171.796  56.1%        173                            667
92.16       614.304 x 177.94   52.6%        5,066                          855
==========  =================  ===========  =============================  ================

Twelve more micrometres of strip bring this netlist under 62% and give every cut a
margin. What is left over then sits in small areas by the partitions' south pins
and in the SRAM channel, and it does not fall steadily with more height, so it needs
placement work on the real netlist rather than a larger die.

Open points
-----------

- The turned SRAMs need an abstract with their signal pins on M5 (or another
  abstract whose pins can be reached on an edge that runs along M4).
- The top's lane clock muxes (``u_lane_clock_mux0`` to ``3``) have no row near their
  lane pins, because the 1 um north gap and the 8 um channels hold none. The placer
  puts three of them under their partitions, so those lane clocks run about 85 um
  down over the partition on M7 and back up. A mux inside the partition, or rows at
  the north end of the channels, would remove the detour.
- The partitions' M6 supply straps, one pair every 5.4 um, take about a quarter of
  the M6 tracks in the free band.
- The correctors are not held under their lane pairs yet. A region the size of the
  band under a lane pair leaves too little room to the rest of the top.
- The flow has no clock tree, and placement is not timing driven until the top's
  constraints are read.
