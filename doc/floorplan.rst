Redondo-BurstAcq floorplan
==========================

The top ``bacq_top`` is a 4:1 rectangle of 835.92 x 208.978 um. The four lane
partitions sit side by side along its north edge in lane order, lane 0 at the west,
all in R0 orientation, with their north edges 1 um below the die edge. An east column
of 25.056 um between lane 3 and the east edge holds the output registers and gives
the east pins the whole edge. Below the partitions a southern strip of 112.128 um
runs the full width of the die. The 13 SRAMs stand upright in one row along its
south edge, in mirrored pairs whose pin edges face a shared channel, and the strip's
logic lies west and east of the SRAM block and in a row band above it.

Every size lives in ``flow/plan.tcl``, which the lane's flow and the top's flow both
read. You change the geometry there and nowhere else. The figures below come from
the lane placed at commit 1158f6f and the top placed at commit 4eeb3be or later
(run records under ``runs/``).

Main sizes
----------

The outline follows from the measured areas at 62% utilization, with taps and the
core inset counted. A partition's utilization is its cells and taps over its core.
The top's utilization is its own cells and taps plus the SRAMs over the die less the
partition outlines.

=====================  ===================================================  ===================
quantity               derivation                                           result
=====================  ===================================================  ===================
lane cells             72,903 placed cells, 11,337 um2 with taps            11,337 um2
partition outline      455 x 0.432 um by 355 rows of 0.27 um                196.56 x 95.85 um
partition utilization  11,337 um2 over its core (placement report)          61.2%
strip height           SRAM height 84 um, halos and a row band above        112.128 um
die height             strip, partition and 1 um north gap                  208.978 um
die width              1.296 margin, 4 x 196.56, 3 x 7.776, 25.056 column   835.92 um
aspect                 835.92 / 208.978                                     4.00
=====================  ===================================================  ===================

The plan's figures (141 x 82 um partitions on a 614 x 154 um die) assumed 60,000
cells a partition and 57,000 at the top. Synthesis gave 69,258 cells a lane (72,903
placed) and 96,797 at the top, so every size above was derived again from those
counts. The placed top reads 65.5% in the placer's own measure, which counts the
partitions and SRAMs; the project's utilization check applies the plan's measure.

Grids
-----

Partition origins lie on a grid of 0.432 um in x and 0.192 um in y. The partition's
sites (0.054 um) and its M1, M3 and M5 tracks then line up with the top's, and so
do its M4 and M6 tracks. The top's rows lie on the die's 0.27 um row grid. The core
is 1.08 um in from the west and east edges.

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

The channels between partitions are 7.776 um. Each partition keeps its southern
30 um of M6 free of its own signals, apart from its M6 supply straps. The top routes
east-bound nets there, so the partition's abstract shows that band open on M6.

SRAMs
-----

The kit's SRAM abstract has its pins as 24 nm M4 squares on the west edge, under an
M4 obstruction over the whole macro. Turned a quarter, as the first plan had it, no
pin can be reached (see SRAM row below), so every SRAM keeps its pin edge vertical:
R0 with its pins on the west edge, or MY with them on the east edge. The SRAMs form
one row of mirrored pairs along the south edge, each pair facing a 16.416 um pin
channel that holds the read registers and the write hold buffers. The block spans
x = 245.376 to 590.608 um, centred on the die, with SRAM 0 alone in the middle.

======  ===============  ===========  ================================
SRAM    west edge (um)   orientation  content
======  ===============  ===========  ================================
12, 11  245.376 278.512  MY, R0       tap beats 7 and 6
10, 9   297.392 330.528  MY, R0       tap beats 6 and 5
8, 7    349.408 382.544  MY, R0       tap beats 5 and 4
0       417.840          R0           corrector state
6, 5    436.720 469.856  MY, R0       tap beats 3 and 2
4, 3    488.736 521.872  MY, R0       tap beats 2 and 1
2, 1    540.752 573.888  MY, R0       tap beats 1 and 0
======  ===============  ===========  ================================

Beat 0 lies at the east end of the block, nearest the tap pins. East-bound nets from
the west part of the strip cross the block on M6, which the SRAMs leave open, and in
the partitions' M6 band.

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

Trial results of the first floorplan
------------------------------------

The results below were taken on the first floorplan, with the SRAMs turned a quarter
in two rows on a 614.304 x 153.94 um die. They decided the present floorplan.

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

- The placed top misses setup by 152 ps at SS (worst path from
  ``u_quad_y.shadow_quad`` to ``u_quad_y.active_quad``), against the -36 ps aimed at
  for placement; the correctors are not yet held under their lane pairs.
- The top's global route, track count and clock tree have not been run on this
  floorplan; the figures under Trial results and First synthesized top belong to
  the earlier turned-SRAM floorplan and are kept as its record.
- The top still places with the provisional partition abstract; the routed lane's
  abstract exists (``build/bacq_lane/views/bacq_lane.lef``) and must replace it.
