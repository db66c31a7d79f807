Redondo-BurstAcq clocking
=========================

Redondo-BurstAcq runs on six clocks. The core clock drives the lane partitions'
core side, the whole top and the 13 SRAMs. Each ADC lane forwards its own clock,
which drives the capture registers and the write side of that lane's elastic buffer.
The AHB slave's registers run on the fabric clock. The lane clocks share the core's
reference but arrive with an unknown phase that drifts, so the three kinds of clock
are asynchronous to one another and every transfer between them goes through one of
the crossings listed below.

Clocks
------

========================  =================  ================================  ======================================
clock                     source             period                            pin
========================  =================  ================================  ======================================
core_clk                  chip synthesizer   711.1 ps (func), 5.0 ns (shift)   southwest corner of the top, middle of
                                                                               the south edge of each partition
lane_clk0 to lane_clk3    ADC lane N         711.1 ps                          north edge above partition N
                                                                               (lane_clk of the partition)
hclk                      fabric             2.0 ns                            south edge beside the AHB pins
========================  =================  ================================  ======================================

The clock gates (``bacq_clock_gate``) stop the correlator and peak search while no
search is open, the accumulators outside the window, and the solver, the store
buffers and the configuration registers while they are idle. Their test enable is
``scan_en``, so every gate is open in shift.

Clock trees
-----------

The trees must meet these targets:

=================================  ==========================  ====================================
tree                               insertion                   skew
=================================  ==========================  ====================================
core_clk, whole hierarchy          650 ps from the corner pin  120 ps over every core register, SRAM
                                                               clock pin and partition register
core_clk, inside one partition     (part of the above)         60 ps
lane_clkN                          380 ps from the lane pin    60 ps
=================================  ==========================  ====================================

In addition, the registers on port paths of each level must lie within 35 ps of the
mean arrival of all registers on their clock. This is the sign-off rule for ASAP7
(5% of the period), and the port budgets are counted from that mean arrival.

The top's tree leaves the corner pin on M7 and M6 and runs as one trunk to the middle
of the southern strip. From there a balanced H-tree feeds the four partition clock
pins, the SRAM channel and the logic band. A partition pin stands for a subtree
whose latency L\ :sub:`p` the partition's timing view gives, so the top balances its
own sinks to the pin arrival plus L\ :sub:`p`. The SRAM clock pins are joined to
the register tree after clock tree synthesis, and their arrival then counts in the
skew like that of any register.

The tree is built from SLVT buffers. With LVT ones the top's registers sat at a
mean of 640 to 696 ps from the pin, over the 650 ps budget; with SLVT ones they sit
at 569 to 607 ps (mean 582 ps), and the partitions' core_clk pins at about 400 ps.
Each SRAM takes the tree net near it whose latency is nearest the mean register
latency less 100 ps, behind a buffer of its own, so it is clocked about 80 ps ahead
of its registers. Its read data travel far and its address and write data come from
registers beside it, so the early edge gives setup to the long paths. The forwarded
lane clocks keep no buffer between their pins and the partitions, because the ADC
budgets count from the clock at the pin.

After routing, the top's skew ECO may delay single registers that end near their
setup limit by one BUFx4 in front of the clock pin, about 15 ps. It does so only
where the register's own paths out keep 20 ps, its inputs keep 18 ps of hold and
its clock arrives no more than 10 ps after the mean, so the port rule above still
holds. No register is delayed in the present layout (run top_ls_8), since none
ended within 3 ps of its limit there.

The hierarchy's skew target is split between the levels. Inside a partition the
registers spread over at most 60 ps around L\ :sub:`p`. If the top keeps its own
sinks and every partition pin arrival plus L\ :sub:`p` within another 60 ps band, the
spread over the whole hierarchy stays within 120 ps. The insertion budget splits the
same way, so the arrival at a partition pin plus L\ :sub:`p` must not exceed 650 ps.

The routed hierarchy misses the 120 ps by 8.3 ps: flat timing with sign-off's
parasitics puts the top's registers at 462.2 to 556.8 ps, the partitions' at 495.7
to 535.6 ps and the SRAM clock pins at 428.4 to 495.7 ps (128.3 ps,
``checks_final_10``). The latest are the store's commit beat registers. On the
layout before (``checks_final_9``) the spread was 99.8 ps. The SRAM
pins are early on purpose, so that their read data reach the far registers in time.
The partition's views are timed from the extraction of its final DEF, as sign-off
is, so L\ :sub:`p` in them is the partition's real latency, and the top's tree
balances its registers against the partitions' own.

Each lane tree starts at its partition's north edge, right under the top's lane pin,
and feeds the capture registers along the north edge and the write side of the
elastic buffer. Its insertion is bounded by the capture's hold margin below.

Lane capture
------------

``adc_data`` is captured on the falling edge of ``lane_clk`` and registered again on
the rising edge. The specification (Redondo-BurstAcq specification, Capture) gives
the setup and hold conditions for a lane tree insertion I and a data path d from the
pin to the capture register. Rearranged, they give these margins, in ps:

=======  ================================
check    margin
=======  ================================
setup    49.6 + (I - d) - t\ :sub:`su`
hold     387.4 - (I - d) - t\ :sub:`h`
=======  ================================

The two margins add up to 437 ps less the register's own setup and hold time. That is
the 466 ps in which the ADC data is stable, less the 21 ps and 8 ps of uncertainty, so
the tree only moves margin from hold to setup. The margins are equal (about 218 ps
each, less the register's times) when I - d is about 169 ps, so the lane tree should
aim for an insertion about that much above the data path. With I at the 380 ps limit
and a short data path, the hold margin is down to about 7 ps less t\ :sub:`h`. The 5%
derate on the clock and data paths takes up to 5% of I + d from the smaller margin.

Both margins assume a 50% duty cycle of the forwarded clock at the pin. Any duty
cycle error moves the falling edge and comes straight off one of the two margins.
The second register of the capture gets half a period, less the 21 ps uncertainty,
for a short path inside the lane tree.

Port paths
----------

The budgets of the port groups are those of the pin table (Redondo-BurstAcq
integration, Pins). Counted from the mean arrival, they leave this much of the
period for the path inside the block:

=====================  ========================  =========
ports                  inside the block          ps
=====================  ========================  =========
equalizer, both ways   711.1 - 285 - 21          405
MAC grants             711.1 - 355 - 21          335
AHB, on hclk           2000 - 1000 - 21          979
scan, in shift         5000 - 1500 - 21          3,479
=====================  ========================  =========

A port register that lies 35 ps from the mean arrival takes up to that much from the
figure above. Every input goes straight to a register and every output comes straight
from one, so these figures cover a wire, a buffer and the register's own times.

Modes
-----

=====  =========  =======  ===========  ====================================================
mode   scan_mode  scan_en  core_clk     clocks of the registers
=====  =========  =======  ===========  ====================================================
func   0          0        711.1 ps     their own trees
shift  1          1        5.0 ns       core_clk for every register but the reset
                                        synchronizers, through a clock mux (bacq_clock_mux)
                                        in front of each lane tree and the hclk tree
=====  =========  =======  ===========  ====================================================

In shift the lane trees and the hclk tree hang below their muxes, so their registers
see core_clk later than the core tree's registers by the path to the mux, the mux
and their own tree. The shift chains are built so that this difference never
reaches a hold check on a chain hop:

- A chain never passes from one tree to another without a lockup latch (DLLx1),
  which is transparent while the clock is low.
- No chain starts or ends on the first stage of a synchronizer.
- At the top, the hclk registers of a chain are spliced into its core_clk run
  between the two core registers nearest their ends, so that both hops across the
  change of tree are short. Each hop is a crossing in functional mode and must stay
  within its 711 ps bound. Put after the core run, the hclk run started about 750 um
  from the core run's last register and missed that bound by 150 ps.

A lockup latch at the end of a segment holds the last bit until the falling edge,
so the first register of the next segment has half a shift period (2.5 ns) of hold
margin against the difference of insertions. The largest difference that the plan
allows is the 650 ps core insertion plus the 380 ps lane insertion and the mux, well
inside that half period.

In shift ``scan_en`` selects the chain input of every scan register, so the
functional paths between the former domains carry no data. Those of them that the
timer still checks are repaired for hold like any other path. The delay that this
adds costs nothing in functional mode, where each of these paths is a crossing that
only has to stay within its 711 ps bound.

Crossings
---------

============================  ======================  ===========================  ============
what                          from, to                per lane or block            scheme
============================  ======================  ===========================  ============
elastic write pointer         lane_clkN, core_clk     4 bits, Gray                 synchronizer
elastic buffer words          lane_clkN, core_clk     8 words of 256 bits          qualified
lane reset                    lane_clkN, core_clk     1                            synchronizer
request and acknowledge       hclk, core_clk, both    1 toggle each way per        synchronizer
                              ways                    handshake
configuration, commands,      hclk, core_clk, both    held registers               qualified
record data, status, counts   ways
core reset                    core_clk, hclk          1                            synchronizer
core_rst_n, lane_rst_nN,      pins                    1 each                       reset
hresetn
============================  ======================  ===========================  ============

Every synchronizer has two stages (``bacq_sync``). A copy of the configuration, the
command and its record data are held in hclk registers from the request toggle until
the core has used them. hresetn does not reset them, and the next request waits for
the acknowledge. The core's read data, status and counts are held while the
acknowledge toggle returns. The status and counts are renewed in this way at least
every 32 hclk cycles, also during hresetn, because only the core reset clears the
handshakes.

Every crossing has ``set_max_delay`` of 711 ps without clock latency and
``set_false_path -hold``. They share one reason. The clocks have no fixed phase, so
a hold check has no edge to refer to, and the bound keeps the data no more than one
core period old when it is used. Each Gray pointer bus must also
land with its bits within 250 ps of each other.

The bounds give these margins:

- The write pointer advances by one word per lane cycle, so its Gray code changes
  in one bit at a time. With a bit spread of 250 ps, a capturing edge can see at most
  one bit in transition, and 461 ps remain before the next change.
- The read register takes a word no earlier than two core edges after the
  synchronizer's first stage has caught the write pointer that covers it. The word's
  path is bounded to one period, so it settles at least one full period before it
  is read.
- Held data of a handshake is launched no later than its toggle, and is used no
  earlier than two edges after the toggle is caught, so the same margin of one
  destination period applies.

Resets
------

Every reset is active low and asynchronous, and may be asserted at any time. Each is
released in its own domain through a reset synchronizer (``bacq_reset_sync``), and
every other register resets synchronously from the synchronized reset of its domain.
The reset synchronizers are the only registers outside the scan chains. The minimum
lengths are those of the interface (Redondo-BurstAcq interface, Resets).

=============  ===================  ======================  ============================================
reset          pin                  synchronized in         also synchronized into
=============  ===================  ======================  ============================================
core_rst_n     southwest corner     core_clk, in the top    hclk, for the AHB handshakes
lane_rst_nN    north, beside        lane_clkN, in the       core_clk, for the read side of the elastic
               lane_clkN            partition               buffer
hresetn        south                hclk                    --
=============  ===================  ======================  ============================================

The top synchronizes core_rst_n once and sends the result to the four partitions
through registers of equal depth, so every lane leaves reset in the same core cycle.
A partition's core_rst_n is therefore a synchronous input, timed like any other
port. Inside each level the synchronized reset is a data signal that reaches every
register through a pipelined tree, and is timed for setup and hold. The raw reset
pins reach only the synchronizers and are bounded like a crossing.

The core_rst_n pin also goes through an AND to mac_grant_ready, so the port falls
before the edge that resets burst control, and the MAC does not see a grant taken
that the reset then loses. The port is low at an edge that core_rst_n leads by
550 ps: the constraints bound the path from the pin to the port so that it leaves
the MAC its 355 ps budget. The release is harmless at any delay, because the flop
behind the gate is still 0 when the reset rises. The equalizer ports lie on the east
edge, about 1 mm from the pin. A path from the pin to them takes over 500 ps in the
layout, which with their 285 ps budget is more than a period, so a gate there could
not act at the first edge. They keep their flops and are 0 from the second edge of a
core reset.
