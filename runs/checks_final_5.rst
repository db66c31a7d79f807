Project checks on the routed design, fifth run
==============================================

Every project check ran on the routed top of ``top_vt_1`` (``top_splice_1`` with the
threshold ECO of commit ``6ed7775``) with the signed-off lane. The netlists and SPEFs
are those that sign-off wrote: the top's from the whole run ``top_signoff_4``, the
lane's from ``lane_signoff_4``; one file serves both corners. The check scripts are
those of commit ``6ed7775``. The inputs were passed on the command line::

    make checks LANE_NETLIST=<lane_signoff_4>/layout/final.v TOP_NETLIST=<top_signoff_4>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

``make checks`` ended with ``checks: 4 passed, 4 failed`` after 9 minutes.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                -5.0, +87.1 ps      0 ps         fail
               hold WNS, func SS and FF                 +15.1, +4.7 ps      0 ps         pass
               setup WNS, shift SS and FF               +293.9, +488.2 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, +4.7 ps      0 ps         pass
clock report   core_clk insertion                       574.0 ps            650 ps       pass
               core_clk skew, whole hierarchy           186.8 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            200.1 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 63.2 ps      711 ps       pass
               largest bus spread, SS                   8.2 ps              250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      40.5%               62%          pass
threshold mix  SLVT share of the top and design         24.7%, 23.6%        28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,658 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

Flat timing
-----------

One endpoint misses setup at SS in functional mode::

    scan_in -> u_lane3/u_accumulate.delay[0][84]/SI   required 672.6  arrival 677.6  -5.0

The two store paths that missed by 1.3 ps and 0.8 ps in ``checks_final_4`` now pass
(tap_state[0] +6.4 ps, the commit gate's enable +5.1 ps), after the threshold ECO.
The core_clk group's worst end is +5.1 ps.

The scan_in path is bounded to one period with ``-ignore_clock_latency``. At the top
it ends on the partition's scan_in pin, whose setup arc in the lane's timing view
holds the lane's internal clock latency, which a bound without clock latency cannot
take back out, so the top reads the path as met by a wide margin and neither the
layout flow nor sign-off at the top sees the miss. Only flat timing does.

Clocks
------

The clock figures are those of ``checks_final_4``: the threshold ECO changed no clock
cell. The top's registers sit at 419.5 to 477.3 ps, the SRAM clock pins at 349.6 to
464.4 ps and the partitions' registers at 495.1 to 536.4 ps (midpoints of early and
late). The spread of 186.8 ps runs from the earliest SRAM pin, which is tapped about
80 ps ahead of its registers on purpose for its read paths, to the latest partition
register; without the SRAM pins it is 116.9 ps. The partitions sit late because the
lane's views understate its clock latency by about 55 ps (``runs/top_closure_1.rst``);
``checks_final_4`` read that wrongly as a wire estimate of the top's tree.

Scan
----

Every chain of both levels shifts with its traced length and inversion. The top's
eight chains hold up to 2,658 flops against 2,000, because the top has 21,263 flops
for its eight ports.
